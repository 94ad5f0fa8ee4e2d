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
  logic        ready_next;
  logic        accept;
  logic [9:0]  end_column;
  logic [11:0] end_row;
  logic        at_origin;
  logic        column_end;
  logic        column_before_end;
  logic        row_end;
  logic        staged_completing;
  logic [9:0]  next_column;
  logic [11:0] next_row;
  logic        origin;
  logic        last_column;
  logic        completing;
  logic        following_completing;
  logic        beat_first;
  logic        beat_last;

  assign accept = s_tvalid & s_tready;

  // Derive the last column and row one clock after the geometry. They are
  // late only while the position is in column 0, which never ends a row.
  always_ff @(posedge clk) begin
    end_column <= cfg_width + 10'd3;
    end_row <= cfg_height + 12'd3;
  end

  // Step the position past the staged beat. The position registers lag the
  // stream by one clock and catch up through the registered accept
  // (luma_valid), which keeps TVALID off their carry chains.
  assign at_origin = column == 10'd0 && row == 12'd0;
  assign column_end = column == end_column;
  assign column_before_end = column + 10'd1 == end_column;
  assign row_end = row == end_row;

  always_comb begin
    next_column = column;
    next_row = row;
    if (luma_valid) begin
      if (column_end) begin
        next_column = 10'd0;
        next_row = row_end ? 12'd0 : row + 12'd1;
      end else begin
        next_column = column + 10'd1;
      end
    end
  end

  // Locate the presented beat in the frame. After a row end it is in
  // column 0, which never ends a row.
  assign origin = luma_valid ? column_end & row_end : at_origin;
  assign last_column = luma_valid ? column_before_end : column_end;
  assign completing = |next_column[9:2] & |next_row[11:2];

  // Count kernel reads issued against completing beats accepted. The count
  // lags by the staged beat as the position does.
  assign staged_completing = luma_valid & |column[9:2] & |row[11:2];
  assign credit_kept = credit + {3'd0, fetch_issued} - {3'd0, staged_completing};
  assign credit_taken = credit_kept - {3'd0, completing};

  // Let a completing beat in only when its kernel read has been issued
  assign following_completing = ~last_column & (|next_column[9:2] | &next_column[1:0]) & |next_row[11:2];
  assign ready_taken = ~following_completing | credit_taken != 4'd0;
  assign ready_kept = ~completing | credit_kept != 4'd0;

  // Select the outcome with TVALID last. TVALID arrives 380 ps into the
  // cycle, and the select sits in a module of its own so that synthesis
  // cannot fold it into the compares.
  kpn_top_take #(
    .WIDTH (1)
  ) take (
    .take  (accept),
    .taken (ready_taken),
    .kept  (ready_kept),
    .next  (ready_next)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= 10'd0;
      row <= 12'd0;
      fetch_issued <= 1'b0;
      credit <= 4'd0;
    end else begin
      column <= next_column;
      row <= next_row;
      fetch_issued <= fetch;
      credit <= credit_kept;
    end
  end

  // Take the geometry in every cycle at the origin. The last load is at the
  // edge that accepts the first beat, in time for luma_sof, and loading
  // without TVALID keeps these flops off the input budget.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_width <= 10'd960;
      cfg_height <= 12'd2160;
    end else if (origin) begin
      cfg_width <= width;
      cfg_height <= height;
    end
  end

  // Drop TREADY one clock before the position resets
  always_ff @(posedge clk) begin
    s_tready <= rst_early_n & ready_next;
  end

  // Register the accepted beat with its TUSER and TLAST
  always_ff @(posedge clk) begin
    luma_data <= s_tdata;
    beat_first <= s_tuser;
    beat_last <= s_tlast;
  end

  // Check the framing one clock after the accept, when the position
  // registers hold the position of the staged beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      luma_valid <= 1'b0;
      luma_sof <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      luma_valid <= accept;
      luma_sof <= accept & origin;
      framing_error <= luma_valid & (beat_first != at_origin || beat_last != column_end);
    end
  end

endmodule
