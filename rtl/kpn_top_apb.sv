// APB slave

module kpn_top_apb (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        core_reset,
  output logic        request,
  output logic [9:0]  request_address,
  output logic [31:0] request_data,
  output logic        request_write,
  input  logic        acknowledge,
  input  logic [11:0] response_data,
  input  logic        response_error
);

  localparam logic [31:0] IDENTITY = 32'h4B50_4E01;

  logic        acknowledge_seen;
  logic        busy;
  logic        start;
  logic        identity_access;
  logic        status_access;
  logic        core_access;
  logic        local_done;
  logic        core_refused;
  logic        core_done;
  logic        handshake_idle;
  logic        issue;
  logic [31:0] local_data;
  logic        request_clk;

  // Synchronize the acknowledge
  kpn_sync #(
    .STAGES (2)
  ) acknowledge_sync (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  // Decode the address
  assign identity_access = paddr[11:2] == 10'd0;
  assign status_access = paddr[11:2] == 10'd1;
  assign core_access = paddr[11] | (paddr[11:4] == 8'h01);

  // Take an access in its setup phase, or later if it began during reset.
  // PENABLE is not read, because PREADY rises only after the setup phase.
  assign start = psel & ~pready & ~busy;

  // Complete local and unmapped accesses at once
  assign local_done = start & ~core_access;
  assign local_data = identity_access ? IDENTITY : {31'd0, status_access & core_reset};

  // Refuse core accesses while the core is in reset, also one already waiting
  assign core_refused = (start & core_access | busy) & core_reset;

  // Request once the previous handshake has returned to idle
  assign handshake_idle = ~request & ~acknowledge_seen;
  assign issue = (start & core_access | busy & ~request) & ~core_reset & handshake_idle;
  assign core_done = busy & request & acknowledge_seen & ~core_reset;

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      request <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
    end else begin
      busy <= (start & core_access | busy) & ~core_reset & ~core_done;
      request <= issue | request & ~acknowledge_seen & ~core_reset;
      pready <= local_done | core_refused | core_done;
      pslverr <= local_done & ~identity_access & ~status_access | core_refused | core_done & response_error;
    end
  end

  // Load the read data with the completion
  always_ff @(posedge pclk) begin
    if (local_done)
      prdata <= local_data;
    else if (core_refused)
      prdata <= 32'd0;
    else if (core_done)
      prdata <= {20'd0, response_data};
  end

  // Hold the request data for the core while the handshake runs
  kpn_clock_gate request_gate (
    .clk         (pclk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= paddr[11:2];
    request_data <= pwdata;
    request_write <= pwrite;
  end

endmodule
