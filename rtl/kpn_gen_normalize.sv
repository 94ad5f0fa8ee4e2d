// Normalize lane

module kpn_gen_normalize (
  input  logic        clk,
  input  logic [11:0] exponent,
  input  logic [12:0] reciprocal,
  input  logic [2:0]  shift,
  output logic [7:0]  weight
);

  logic [11:0] fetched;
  logic [16:0] product_low;
  logic [15:0] product_middle;
  logic [15:0] product_high;
  logic [7:0]  scaled;

  // Combine the three parts and drop 16 of the n + 5 fraction bits
  assign scaled = 8'(({8'b0, product_low} + {4'b0, product_middle, 5'b0} + {product_high, 9'b0}) >> 16);

  always_ff @(posedge clk) begin
    fetched <= exponent;
    product_low <= fetched * reciprocal[4:0];
    product_middle <= fetched * reciprocal[8:5];
    product_high <= fetched * reciprocal[12:9];
    weight <= scaled >> shift;
  end

endmodule
