// Truncate and clamp

module kpn_app_clamp (
  input  logic        clk,
  input  logic [22:0] sum,
  output logic [9:0]  pixel
);

  logic [22:8] sum_high;
  (* keep *) logic round_bit;
  (* keep *) logic [9:0] pre_clamp;
  (* keep *) logic overflow;

  // Register the sum, with bit 7 that nothing reads until the respin adds rounding
  always_ff @(posedge clk) begin
    sum_high <= sum[22:8];
    round_bit <= sum[7];
  end

  // Clamp the truncated sum to 1023
  assign pre_clamp = sum_high[17:8];
  assign overflow = |sum_high[22:18];

  always_ff @(posedge clk) begin
    pixel <= overflow ? 10'd1023 : pre_clamp;
  end

endmodule
