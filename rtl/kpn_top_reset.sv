// Reset synchronizers and reset-state crossings

module kpn_top_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pclk,
  input  logic       presetn,
  input  logic       scan_mode,
  output logic       core_early_n,
  (* keep *)
  output logic       core_n,
  output logic [4:0] partition_n,
  output logic       apb_n,
  output logic       core_reset_apb,
  output logic       apb_reset_core
);

  logic core_sync_n;
  logic apb_sync_n;
  logic core_running_apb;
  logic apb_running_core;

  // Synchronize the core reset in assertion and release
  kpn_sync #(
    .STAGES (3)
  ) core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  // Bypass the synchronizers with the pins in test mode
  assign core_early_n = scan_mode ? rst_n : core_sync_n;

  // Register the top's copy one clock after the early reset. It is kept
  // apart from the partition copies below, which have the same input.
  always_ff @(posedge clk) begin
    core_n <= core_early_n;
  end

  // Give each partition a copy of its own, since one flop cannot reach the
  // four corners within a clock
  for (genvar p = 0; p < 5; p++) begin : partition
    (* keep *) logic copy_n;

    always_ff @(posedge clk) begin
      copy_n <= core_early_n;
    end

    assign partition_n[p] = copy_n;
  end

  // Synchronize the APB reset
  kpn_sync #(
    .STAGES (2)
  ) apb_sync (
    .clk (pclk),
    .d   (presetn),
    .q   (apb_sync_n)
  );

  assign apb_n = scan_mode ? presetn : apb_sync_n;

  // Pass each domain's reset state to the other
  kpn_sync #(
    .STAGES (2)
  ) core_state_sync (
    .clk (pclk),
    .d   (core_n),
    .q   (core_running_apb)
  );

  kpn_sync #(
    .STAGES (3)
  ) apb_state_sync (
    .clk (clk),
    .d   (apb_n),
    .q   (apb_running_core)
  );

  assign core_reset_apb = ~core_running_apb;
  assign apb_reset_core = ~apb_running_core;

endmodule
