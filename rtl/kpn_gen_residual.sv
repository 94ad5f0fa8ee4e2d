// Residual and overflow taps

module kpn_gen_residual (
  input  logic [199:0] normalized,
  input  logic [7:0]   total,
  input  logic [7:0]   peak,
  input  logic [4:0]   tap,
  output logic [199:0] weights
);

  logic [7:0] residual;
  logic [8:0] raised;
  logic [7:0] capped;
  logic [7:0] overflow;
  logic [7:0] spill_base;
  logic [7:0] spill;

  // Take 256 minus the total in eight bits, because the total lies between 228 and 255
  assign residual = 8'd0 - total;

  // Give the residual to the peak tap, capped at 255
  assign raised = {1'b0, peak} + {1'b0, residual};
  assign capped = raised[8] ? 8'd255 : raised[7:0];
  assign overflow = raised[8] ? raised[7:0] + 8'd1 : 8'd0;

  // Add the overflow to tap 12, or to tap 13 when the peak is tap 12
  assign spill_base = (tap == 5'd12) ? normalized[111:104] : normalized[103:96];
  assign spill = spill_base + overflow;

  always_comb begin
    for (int k = 0; k < 25; k++) begin
      if (tap == 5'(k)) begin
        weights[8*k +: 8] = capped;
      end else if (k == 12 || (k == 13 && tap == 5'd12)) begin
        weights[8*k +: 8] = spill;
      end else begin
        weights[8*k +: 8] = normalized[8*k +: 8];
      end
    end
  end

endmodule
