// Kernel bank wrapper

module kpn_sram_256x256 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic memory_clk;

  // Stop the memory's clock in idle cycles. Its clock pin draws the same
  // energy on every edge, whether the memory is enabled or not.
  kpn_clock_gate gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (memory_clk)
  );

  fakeram7_256x256 memory (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write),
    .wd_in   (write_data),
    .clk     (memory_clk),
    .ce_in   (enable)
  );

endmodule
