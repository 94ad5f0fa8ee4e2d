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
  logic [9:0]       frame_width;
  logic [11:0]      frame_height;
  logic [3:0]       frame_preset;
  logic             accept;
  logic             origin;
  logic             last_column;
  logic             last_row;
  logic [3:0]       pixel_preset;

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
  logic [3:0]       taken;
  logic [3:0]       send;
  logic [31:0]      transit_data;
  logic [1:0]       transit_phase;
  logic [9:0]       transit_column;
  logic [3:0]       transit_preset;

  assign accept = s_tvalid & s_tready;

  // Locate the presented beat in the frame
  assign origin = column == 10'd0 && row == 12'd0;
  assign last_column = column == frame_width - 10'd1;
  assign last_row = row == frame_height - 12'd1;
  assign pixel_preset = origin ? preset : frame_preset;

  // Take the frame settings in every cycle at the origin. The last load is at
  // the edge that accepts the first beat, and loading without TVALID keeps
  // these flops off the input budget. An early load changes nothing at the
  // origin, since no frame is narrower than 8 columns.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_width <= 10'd960;
      frame_height <= 12'd2160;
      frame_preset <= 4'd0;
    end else if (origin) begin
      frame_width <= width;
      frame_height <= height;
      frame_preset <= preset;
    end
  end

  // Advance the position and the row phase
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= 10'd0;
      row <= 12'd0;
      phase <= 2'd0;
    end else if (accept) begin
      if (last_column) begin
        column <= 10'd0;
        row <= last_row ? 12'd0 : row + 12'd1;
        phase <= phase + 2'd1;
      end else begin
        column <= column + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      framing_error <= 1'b0;
    else
      framing_error <= accept & (s_tuser != origin || s_tlast != last_column);
  end

  // Write the presented beat and its tag into the free entry. While TREADY
  // is high the entry under the write pointer holds no waiting beat, so the
  // write does not wait for TVALID, which keeps the input budget off the
  // enables of the whole buffer.
  always_ff @(posedge clk) begin
    if (s_tready) begin
      entry_data[write_pointer] <= s_tdata;
      entry_phase[write_pointer] <= phase;
      entry_column[write_pointer] <= column;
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

  // Stage the drained beat beside the buffer
  always_ff @(posedge clk) begin
    transit_data <= head_data;
    transit_phase <= head_phase;
    transit_column <= head_column;
    transit_preset <= head_preset;
  end

  // Hand each beat to the tile of its column through a register and a skid
  // register beside that tile. The buffer sees only flops of the tile side,
  // and the tile side only the send strobe and the staged beat, so no path
  // goes from a corner to the buffer and back in one clock. A take reaches
  // the buffer one clock late, so a tile has room for two beats in flight,
  // which keeps two beats in a row for the same tile (at the end of a row
  // whose width is not a multiple of 4) from stalling the stream.
  for (genvar t = 0; t < 4; t++) begin : tile
    logic [1:0]  in_flight;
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

    // Count the beats sent and not yet seen taken
    assign free[t] = in_flight != 2'd2 || taken[t];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_flight <= 2'd0;
        send[t] <= 1'b0;
      end else begin
        in_flight <= in_flight + {1'b0, drain && head_column[1:0] == t} - {1'b0, taken[t]};
        send[t] <= drain && head_column[1:0] == t;
      end
    end

    // Fill the register from the skid register first, else from the staged
    // beat, and park a sent beat in the skid register while the tile holds
    // the register
    assign register_free = ~feat_valid[t] | feat_ready[t];
    assign register_load = register_free & (skid_valid | send[t]);
    assign skid_load = send[t] & (~register_free | skid_valid);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        feat_valid[t] <= 1'b0;
        skid_valid <= 1'b0;
        taken[t] <= 1'b0;
      end else begin
        feat_valid[t] <= register_load | ~register_free;
        skid_valid <= skid_load | skid_valid & ~register_free;
        taken[t] <= feat_valid[t] & feat_ready[t];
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
