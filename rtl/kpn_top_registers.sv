// Core register file

module kpn_top_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        apb_reset,
  input  logic        request,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_data,
  input  logic        request_write,
  output logic        acknowledge,
  output logic [11:0] response_data,
  output logic        response_error,
  input  logic        luma_framing_error,
  input  logic        feat_framing_error,
  output logic [9:0]  width,
  output logic [11:0] height,
  output logic [3:0]  preset,
  output logic        pw_valid,
  output logic [8:0]  pw_address,
  output logic [31:0] pw_data
);

  logic        request_seen;
  logic        access;
  logic        preset_data_access;
  logic        width_access;
  logic        height_access;
  logic        preset_access;
  logic        status_access;
  logic        width_valid;
  logic        height_valid;
  logic        width_write;
  logic        height_write;
  logic        preset_write;
  logic        status_write;
  logic        preset_data_write;
  logic [1:0]  status;
  logic        status_tie;
  (* keep *) logic status_reserved;
  logic [11:0] read_data;
  logic        pw_clk;

  // Synchronize the request
  kpn_sync #(
    .STAGES (3)
  ) request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  // Act once per request. Neither side takes a request in its reset, so the
  // response word keeps its value while the core is in reset.
  assign access = request_seen & ~acknowledge & ~apb_reset & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n)
      acknowledge <= 1'b0;
    else
      acknowledge <= (access | acknowledge) & request_seen & ~apb_reset;
  end

  // Decode the held address. The APB side forwards only core addresses, so
  // bit 9 and the two low bits tell them apart.
  assign preset_data_access = request_address[9];
  assign width_access = ~request_address[9] & (request_address[1:0] == 2'd0);
  assign height_access = ~request_address[9] & (request_address[1:0] == 2'd1);
  assign preset_access = ~request_address[9] & (request_address[1:0] == 2'd2);
  assign status_access = ~request_address[9] & (request_address[1:0] == 2'd3);

  // Check the geometry
  assign width_valid = request_data[9:0] >= 10'd8 && request_data[9:0] <= 10'd960;
  assign height_valid = request_data[11:0] >= 12'd1 && request_data[11:0] <= 12'd2160;

  assign width_write = access & request_write & width_access & width_valid;
  assign height_write = access & request_write & height_access & height_valid;
  assign preset_write = access & request_write & preset_access;
  assign status_write = access & request_write & status_access;
  assign preset_data_write = access & request_write & preset_data_access;

  // Update the configuration
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width <= 10'd960;
      height <= 12'd2160;
      preset <= 4'd0;
    end else begin
      if (width_write)
        width <= request_data[9:0];
      if (height_write)
        height <= request_data[11:0];
      if (preset_write)
        preset <= request_data[3:0];
    end
  end

  // Collect framing errors; an error in the clearing cycle wins
  always_ff @(posedge clk) begin
    if (!rst_n)
      status <= 2'd0;
    else
      status <= status & ~({2{status_write}} & request_data[1:0]) | {feat_framing_error, luma_framing_error};
  end

  // Hold STATUS bit 2 for the respin. It is driven by a kept tie cell so that
  // synthesis leaves the flop and its read term in place.
  (* keep *) TIELOx1_ASAP7_75t_R status_reserved_tie (
    .L (status_tie)
  );

  always_ff @(posedge clk) begin
    status_reserved <= status_tie;
  end

  // Select the read data
  always_comb begin
    if (preset_data_access)
      read_data = 12'd0;
    else if (width_access)
      read_data = {2'd0, width};
    else if (height_access)
      read_data = height;
    else if (preset_access)
      read_data = {8'd0, preset};
    else
      read_data = {9'd0, status_reserved, status};
  end

  // Hold the response while the acknowledge is high
  always_ff @(posedge clk) begin
    if (access) begin
      response_data <= read_data;
      response_error <= request_write & (width_access & ~width_valid | height_access & ~height_valid);
    end
  end

  // Broadcast a preset word lane to the tiles
  always_ff @(posedge clk) begin
    if (!rst_n)
      pw_valid <= 1'b0;
    else
      pw_valid <= preset_data_write;
  end

  kpn_clock_gate pw_gate (
    .clk         (clk),
    .enable      (preset_data_write),
    .test_enable (scan_en),
    .gated_clk   (pw_clk)
  );

  always_ff @(posedge pw_clk) begin
    pw_address <= request_address[8:0];
    pw_data <= request_data;
  end

endmodule
