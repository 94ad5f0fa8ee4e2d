// Tap multiplier

module kpn_app_multiplier (
  input  logic        clk,
  input  logic [9:0]  pixel,
  input  logic [7:0]  weight,
  output logic [17:0] product
);

  logic [9:0]  partial [8];
  logic [13:0] low_product;
  logic [13:0] high_product;

  // Form the partial products
  for (genvar b = 0; b < 8; b++) begin : rows
    assign partial[b] = pixel & {10{weight[b]}};
  end

  // Add the rows of each half of the weight
  // The rows are added as plain sums, which map to a shallower tree than a
  // Booth multiplier at these widths.
  always_ff @(posedge clk) begin
    low_product <= 14'(partial[0]) + (14'(partial[1]) << 1) + (14'(partial[2]) << 2) + (14'(partial[3]) << 3);
    high_product <= 14'(partial[4]) + (14'(partial[5]) << 1) + (14'(partial[6]) << 2) + (14'(partial[7]) << 3);
  end

  // Combine the halves
  always_ff @(posedge clk) begin
    product <= 18'(low_product) + {high_product, 4'd0};
  end

endmodule
