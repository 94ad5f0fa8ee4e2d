// Feature input stage and distributor

module kpn_top_features (
  input  logic             clk,
  input  logic             rst_early_n,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             s_tvalid,
  output logic             s_tready,
  input  logic [31:0]      s_tdata,
  input  logic             s_tlast,
  input  logic             s_tuser,
  input  logic [9:0]       width,
  input  logic [11:0]      height,
  input  logic [3:0]       preset,
  output logic [3:0]       feat_valid,
  input  logic [3:0]       feat_ready,
  output logic [3:0][31:0] feat_data,
  output logic [3:0][1:0]  feat_phase,
  output logic [3:0][9:0]  feat_column,
  output logic [3:0][3:0]  feat_preset,
  output logic             framing_error
);

  logic [9:0]       column;
  logic [11:0]      row;
  logic [1:0]       phase;
  logic             accepted;
  logic             column_end;
  logic             row_end;
  logic [9:0]       next_column;
  logic [11:0]      next_row;
  logic [1:0]       next_phase;
  logic [9:0]       frame_last_column;
  logic [11:0]      frame_last_row;
  logic [3:0]       frame_preset;
  logic             accept;
  logic             origin;
  logic [3:0]       pixel_preset;
  logic             beat_first;
  logic             beat_last;

  logic [1:0][31:0] entry_data;
  logic [1:0][1:0]  entry_phase;
  logic [1:0][9:0]  entry_column;
  logic [1:0][3:0]  entry_preset;
  logic             write_pointer;
  logic             read_pointer;
  logic [1:0]       count;
  logic [1:0]       count_next;
  logic             drain;
  logic [31:0]      head_data;
  logic [1:0]       head_phase;
  logic [9:0]       head_column;
  logic [3:0]       head_preset;
  logic [3:0]       free;

  assign accept = s_tvalid & s_tready;

  // Locate the presented beat in the frame. The position registers lag the
  // stream by one clock and catch up through the registered accept, which
  // keeps TVALID off their carry chains.
  assign column_end = column == frame_last_column;
  assign row_end = row == frame_last_row;

  always_comb begin
    next_column = column;
    next_row = row;
    next_phase = phase;
    if (accepted) begin
      if (column_end) begin
        next_column = 10'd0;
        next_row = row_end ? 12'd0 : row + 12'd1;
        next_phase = phase + 2'd1;
      end else begin
        next_column = column + 10'd1;
      end
    end
  end

  // Decode the presented beat from the registered position, one compare
  // deep. A step never wraps a counter, and no frame is one column wide.
  assign origin = accepted ? column_end & row_end : column == 10'd0 && row == 12'd0;
  assign pixel_preset = origin ? preset : frame_preset;

  // Take the frame settings in every cycle at the origin. The last load is at
  // the edge that accepts the first beat, and loading without TVALID keeps
  // these flops off the input budget. An early load changes nothing at the
  // origin, since no frame is narrower than 8 columns.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_last_column <= 10'd959;
      frame_last_row <= 12'd2159;
      frame_preset <= 4'd0;
    end else if (origin) begin
      frame_last_column <= width - 10'd1;
      frame_last_row <= height - 12'd1;
      frame_preset <= preset;
    end
  end

  // Advance the position and the row phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted <= 1'b0;
      column <= 10'd0;
      row <= 12'd0;
      phase <= 2'd0;
    end else begin
      accepted <= accept;
      column <= next_column;
      row <= next_row;
      phase <= next_phase;
    end
  end

  // Register the accepted beat's TUSER and TLAST, and check its framing one
  // clock after the accept, when the position registers hold the position
  // of that beat. Comparing at the accept put TLAST into a compare behind
  // the decode of the presented beat.
  always_ff @(posedge clk) begin
    beat_first <= s_tuser;
    beat_last <= s_tlast;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      framing_error <= 1'b0;
    else
      framing_error <= accepted & (beat_first != (column == 10'd0 && row == 12'd0) || beat_last != column_end);
  end

  // Write the presented beat and its tag into the free entry. While TREADY
  // is high the entry under the write pointer holds no waiting beat, so the
  // write does not wait for TVALID, which keeps the input budget off the
  // enables of the whole buffer.
  always_ff @(posedge clk) begin
    if (s_tready) begin
      entry_data[write_pointer] <= s_tdata;
      entry_phase[write_pointer] <= next_phase;
      entry_column[write_pointer] <= next_column;
      entry_preset[write_pointer] <= pixel_preset;
    end
  end

  assign head_data = entry_data[read_pointer];
  assign head_phase = entry_phase[read_pointer];
  assign head_column = entry_column[read_pointer];
  assign head_preset = entry_preset[read_pointer];

  // Drain the oldest beat when its tile has room for it
  assign drain = count != 2'd0 && free[head_column[1:0]];
  assign count_next = count + {1'b0, accept} - {1'b0, drain};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ drain;
      count <= count_next;
    end
  end

  // Stay ready while an entry will be free. The early reset drops TREADY one
  // clock before the buffer resets.
  always_ff @(posedge clk) begin
    s_tready <= rst_early_n & count_next != 2'd2;
  end

  // Stage the drained beat and its strobe once for the west tiles (0 and 2)
  // and once for the east tiles (1 and 3), so that no copy drives both sides
  // of the die. Keep synthesis from merging the two.
  for (genvar s = 0; s < 2; s++) begin : side
    (* keep *) logic        drained;
    (* keep *) logic [31:0] transit_data;
    (* keep *) logic [1:0]  transit_phase;
    (* keep *) logic [9:0]  transit_column;
    (* keep *) logic [3:0]  transit_preset;

    always_ff @(posedge clk) begin
      if (!rst_n)
        drained <= 1'b0;
      else
        drained <= drain;
    end

    always_ff @(posedge clk) begin
      transit_data <= head_data;
      transit_phase <= head_phase;
      transit_column <= head_column;
      transit_preset <= head_preset;
    end
  end

  // Hand each beat to the tile of its column through a register and a skid
  // register beside that tile. Only the staged beat with its strobe and the
  // take count run between the buffer and a tile, each from a flop. A
  // take frees its room two clocks after the tile took the beat, so a tile
  // has room for two beats in flight, which keeps two beats in a row for the
  // same tile (at the end of a row whose width is not a multiple of 4) from
  // stalling the stream.
  for (genvar t = 0; t < 4; t++) begin : tile
    logic [1:0]  sent_count;
    logic [1:0]  taken_count;
    logic [1:0]  taken_seen;
    logic        skid_valid;
    logic        register_free;
    logic        register_load;
    logic        skid_load;
    logic        register_clk;
    logic        skid_clk;
    logic [31:0] register_data;
    logic [1:0]  register_phase;
    logic [9:0]  register_column;
    logic [3:0]  register_preset;
    logic [31:0] skid_data;
    logic [1:0]  skid_phase;
    logic [9:0]  skid_column;
    logic [3:0]  skid_preset;
    logic [31:0] transit_data;
    logic [1:0]  transit_phase;
    logic [9:0]  transit_column;
    logic [3:0]  transit_preset;
    logic        send;

    assign transit_data = side[t % 2].transit_data;
    assign transit_phase = side[t % 2].transit_phase;
    assign transit_column = side[t % 2].transit_column;
    assign transit_preset = side[t % 2].transit_preset;

    // Count the beats sent beside the buffer and the beats taken beside the
    // tile, both modulo 4. The buffer reads the take count through a register
    // of its own, and the tile's side decodes its beats from the staged
    // strobe and column, so the send count and its loop through the drain
    // share no net with the tile's side.
    assign free[t] = sent_count - taken_seen != 2'd2;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sent_count <= 2'd0;
        taken_seen <= 2'd0;
      end else begin
        sent_count <= sent_count + {1'b0, drain && head_column[1:0] == t};
        taken_seen <= taken_count;
      end
    end

    assign send = side[t % 2].drained && transit_column[1:0] == t;

    // Fill the register from the skid register first, else from the staged
    // beat, and park a sent beat in the skid register while the tile holds
    // the register
    assign register_free = ~feat_valid[t] | feat_ready[t];
    assign register_load = register_free & (skid_valid | send);
    assign skid_load = send & (~register_free | skid_valid);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        feat_valid[t] <= 1'b0;
        skid_valid <= 1'b0;
        taken_count <= 2'd0;
      end else begin
        feat_valid[t] <= register_load | ~register_free;
        skid_valid <= skid_load | skid_valid & ~register_free;
        taken_count <= taken_count + {1'b0, feat_valid[t] & feat_ready[t]};
      end
    end

    kpn_clock_gate register_gate (
      .clk         (clk),
      .enable      (register_load),
      .test_enable (scan_en),
      .gated_clk   (register_clk)
    );

    always_ff @(posedge register_clk) begin
      if (skid_valid) begin
        register_data <= skid_data;
        register_phase <= skid_phase;
        register_column <= skid_column;
        register_preset <= skid_preset;
      end else begin
        register_data <= transit_data;
        register_phase <= transit_phase;
        register_column <= transit_column;
        register_preset <= transit_preset;
      end
    end

    kpn_clock_gate skid_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge skid_clk) begin
      skid_data <= transit_data;
      skid_phase <= transit_phase;
      skid_column <= transit_column;
      skid_preset <= transit_preset;
    end

    assign feat_data[t] = register_data;
    assign feat_phase[t] = register_phase;
    assign feat_column[t] = register_column;
    assign feat_preset[t] = register_preset;
  end

endmodule
