// Reciprocal of the exponent sum

module kpn_gen_reciprocal (
  input  logic [15:5] sum,
  output logic [2:0]  shift,
  output logic [12:0] reciprocal
);

  // Fill floor(2^19 / (q + 1)) for q = 64 to 127, entry q - 64 in bits [13(q-64)+12 : 13(q-64)]
  function automatic logic [64*13-1:0] fill();
    logic [64*13-1:0] entry;
    for (int i = 0; i < 64; i++) begin
      entry[13*i +: 13] = 13'((1 << 19) / (i + 65));
    end
    return entry;
  endfunction

  localparam logic [64*13-1:0] RECIPROCAL = fill();

  logic [5:0] index;

  // Find the leading one n (11 to 15) and index the table by the six bits below it
  always_comb begin
    if (sum[15]) begin
      shift = 3'd4;
      index = sum[14:9];
    end else if (sum[14]) begin
      shift = 3'd3;
      index = sum[13:8];
    end else if (sum[13]) begin
      shift = 3'd2;
      index = sum[12:7];
    end else if (sum[12]) begin
      shift = 3'd1;
      index = sum[11:6];
    end else begin
      shift = 3'd0;
      index = sum[10:5];
    end
  end

  assign reciprocal = RECIPROCAL[13*index +: 13];

endmodule
