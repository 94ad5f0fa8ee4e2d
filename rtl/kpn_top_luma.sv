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
  logic [3:0]  credit_next;
  logic        accept;
  logic        origin;
  logic        last_column;
  logic        last_row;
  logic        completing;
  logic        following_completing;
  logic        next_completing;

  assign accept = s_tvalid & s_tready;

  // Locate the presented beat in the frame
  assign origin = column == 10'd0 && row == 12'd0;
  assign last_column = column == cfg_width + 10'd3;
  assign last_row = row == cfg_height + 12'd3;
  assign completing = |column[9:2] & |row[11:2];

  // Advance the position, taking the geometry at the first beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= 10'd0;
      row <= 12'd0;
      cfg_width <= 10'd960;
      cfg_height <= 12'd2160;
    end else if (accept) begin
      if (origin) begin
        cfg_width <= width;
        cfg_height <= height;
      end
      if (last_column) begin
        column <= 10'd0;
        row <= last_row ? 12'd0 : row + 12'd1;
      end else begin
        column <= column + 10'd1;
      end
    end
  end

  // Count kernel reads issued against completing beats accepted
  assign credit_next = credit + {3'd0, fetch_issued} - {3'd0, accept & completing};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_issued <= 1'b0;
      credit <= 4'd0;
    end else begin
      fetch_issued <= fetch;
      credit <= credit_next;
    end
  end

  // Let a completing beat in only when its kernel read has been issued.
  // The early reset drops TREADY one clock before the position resets.
  assign following_completing = ~last_column & (|column[9:2] | &column[1:0]) & |row[11:2];
  assign next_completing = accept ? following_completing : completing;

  always_ff @(posedge clk) begin
    s_tready <= rst_early_n & (~next_completing | credit_next != 4'd0);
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
