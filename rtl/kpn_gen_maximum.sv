// Logit maximum tree

module kpn_gen_maximum #(
  parameter int INPUTS  = 25,
  parameter int OUTPUTS = 4
) (
  input  logic [INPUTS*18-1:0]  value_in,
  input  logic [INPUTS*5-1:0]   tap_in,
  output logic [OUTPUTS*18-1:0] value_out,
  output logic [OUTPUTS*5-1:0]  tap_out
);

  // Count the entries left after a number of halving levels
  function automatic int entries(int levels);
    int count;
    count = INPUTS;
    for (int l = 0; l < levels; l++) begin
      count = (count + 1) / 2;
    end
    return count;
  endfunction

  // Count the levels down to OUTPUTS entries
  function automatic int depth();
    int levels;
    levels = 0;
    while (entries(levels) > OUTPUTS) begin
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = depth();

  logic signed [17:0] value [INPUTS];
  logic [4:0]         tap [INPUTS];

  // Halve the list level by level. Neighbours keep their order, so the left
  // entry always has the smaller tap and wins a tie.
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      value[i] = value_in[18*i +: 18];
      tap[i] = tap_in[5*i +: 5];
    end
    for (int l = 0; l < LEVELS; l++) begin
      for (int p = 0; p < INPUTS / 2; p++) begin
        if (2 * p + 1 < entries(l)) begin
          if (value[2*p+1] > value[2*p]) begin
            value[p] = value[2*p+1];
            tap[p] = tap[2*p+1];
          end else begin
            value[p] = value[2*p];
            tap[p] = tap[2*p];
          end
        end
      end
      if (entries(l) % 2 == 1) begin
        value[entries(l)/2] = value[entries(l)-1];
        tap[entries(l)/2] = tap[entries(l)-1];
      end
    end
    for (int o = 0; o < OUTPUTS; o++) begin
      value_out[18*o +: 18] = value[o];
      tap_out[5*o +: 5] = tap[o];
    end
  end

endmodule
