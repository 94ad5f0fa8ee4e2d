// Kernel return register

module kpn_top_kernel_return #(
  parameter logic EAST = 1'b0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         fetch,
  input  logic [1:0]   fetch_bank,
  input  logic [199:0] lower_data,
  input  logic [199:0] upper_data,
  output logic         kernel_valid,
  output logic [199:0] kernel
);

  logic read;
  logic upper;
  logic kernel_clk;

  // Note which bank of this side is read
  always_ff @(posedge clk) begin
    if (!rst_n)
      read <= 1'b0;
    else
      read <= fetch && fetch_bank[0] == EAST;
  end

  always_ff @(posedge clk) begin
    upper <= fetch_bank[1];
  end

  // Register the bank output in the cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n)
      kernel_valid <= 1'b0;
    else
      kernel_valid <= read;
  end

  kpn_clock_gate kernel_gate (
    .clk         (clk),
    .enable      (read),
    .test_enable (scan_en),
    .gated_clk   (kernel_clk)
  );

  always_ff @(posedge kernel_clk) begin
    kernel <= upper ? upper_data : lower_data;
  end

endmodule
