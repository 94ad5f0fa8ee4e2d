// Luma input stage

module kpn_top_luma (
  input  logic        clk,
  input  logic        rst_early_n,
  input  logic        rst_n,
  input  logic        s_tvalid,
  output logic        s_tready,
  input  logic [9:0]  s_tdata,
  input  logic        s_tlast,
  input  logic        s_tuser,
  input  logic [9:0]  width,
  input  logic [11:0] height,
  input  logic        fetch,
  output logic        luma_valid,
  output logic [9:0]  luma_data,
  output logic        luma_sof,
  output logic [9:0]  cfg_width,
  output logic [11:0] cfg_height,
  output logic        framing_error
);

  logic [9:0]  column;
  logic [11:0] row;
  logic        fetch_issued;
  logic [3:0]  credit;
  logic [3:0]  credit_kept;
  logic [3:0]  credit_taken;
  logic        ready_kept;
  logic        ready_taken;
  logic        accept;
  logic        origin;
  logic        last_column;
  logic        last_row;
  logic        completing;
  logic        following_completing;
  logic [9:0]  column_taken;
  logic [11:0] row_taken;
  logic [9:0]  width_taken;
  logic [11:0] height_taken;
  logic [48:0] state_kept;
  logic [48:0] state_taken;
  logic [48:0] state_next;

  assign accept = s_tvalid & s_tready;

  // Locate the presented beat in the frame
  assign origin = column == 10'd0 && row == 12'd0;
  assign last_column = column == cfg_width + 10'd3;
  assign last_row = row == cfg_height + 12'd3;
  assign completing = |column[9:2] & |row[11:2];

  // Form the position after the beat, taking the geometry at the first beat
  assign column_taken = last_column ? 10'd0 : column + 10'd1;
  assign row_taken = !last_column ? row : last_row ? 12'd0 : row + 12'd1;
  assign width_taken = origin ? width : cfg_width;
  assign height_taken = origin ? height : cfg_height;

  // Count kernel reads issued against completing beats accepted
  assign credit_kept = credit + {3'd0, fetch_issued};
  assign credit_taken = credit_kept - {3'd0, completing};

  // Let a completing beat in only when its kernel read has been issued
  assign following_completing = ~last_column & (|column[9:2] | &column[1:0]) & |row[11:2];
  assign ready_taken = ~following_completing | credit_taken != 4'd0;
  assign ready_kept = ~completing | credit_kept != 4'd0;

  // Select the outcome with TVALID last. TVALID arrives 380 ps into the
  // cycle, and the select sits in a module of its own so that synthesis
  // cannot fold it into the counters' carry chains.
  assign state_taken = {ready_taken, credit_taken, height_taken, width_taken, row_taken, column_taken};
  assign state_kept = {ready_kept, credit_kept, cfg_height, cfg_width, row, column};

  kpn_top_take #(
    .WIDTH (49)
  ) take (
    .take  (accept),
    .taken (state_taken),
    .kept  (state_kept),
    .next  (state_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= 10'd0;
      row <= 12'd0;
      cfg_width <= 10'd960;
      cfg_height <= 12'd2160;
      fetch_issued <= 1'b0;
      credit <= 4'd0;
    end else begin
      column <= state_next[9:0];
      row <= state_next[21:10];
      cfg_width <= state_next[31:22];
      cfg_height <= state_next[43:32];
      fetch_issued <= fetch;
      credit <= state_next[47:44];
    end
  end

  // Drop TREADY one clock before the position resets
  always_ff @(posedge clk) begin
    s_tready <= rst_early_n & state_next[48];
  end

  // Register the accepted beat and check its framing
  always_ff @(posedge clk) begin
    luma_data <= s_tdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_valid <= 1'b0;
      luma_sof <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      luma_valid <= accept;
      luma_sof <= accept & origin;
      framing_error <= accept & (s_tuser != origin || s_tlast != last_column);
    end
  end

endmodule
