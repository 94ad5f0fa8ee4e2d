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
  logic [3:0]       load;
  logic [3:0]       tile_clk;

  assign accept = s_tvalid & s_tready;

  // Locate the presented beat in the frame
  assign origin = column == 10'd0 && row == 12'd0;
  assign last_column = column == frame_width - 10'd1;
  assign last_row = row == frame_height - 12'd1;
  assign pixel_preset = origin ? preset : frame_preset;

  // Advance the position and the row phase, taking the frame settings at the first beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= 10'd0;
      row <= 12'd0;
      phase <= 2'd0;
      frame_width <= 10'd960;
      frame_height <= 12'd2160;
      frame_preset <= 4'd0;
    end else if (accept) begin
      if (origin) begin
        frame_width <= width;
        frame_height <= height;
        frame_preset <= preset;
      end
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

  // Write the accepted beat and its tag into the two-entry buffer
  always_ff @(posedge clk) begin
    if (accept) begin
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

  // Drain the oldest beat when the register of its tile is free
  assign drain = count != 2'd0 && (~feat_valid[head_column[1:0]] | feat_ready[head_column[1:0]]);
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

  // Hand each beat to the tile of its column through that tile's register
  for (genvar t = 0; t < 4; t++) begin : tile
    logic [31:0] register_data;
    logic [1:0]  register_phase;
    logic [9:0]  register_column;
    logic [3:0]  register_preset;

    assign load[t] = drain && head_column[1:0] == t;

    always_ff @(posedge clk) begin
      if (!rst_n)
        feat_valid[t] <= 1'b0;
      else
        feat_valid[t] <= load[t] | feat_valid[t] & ~feat_ready[t];
    end

    kpn_clock_gate gate (
      .clk         (clk),
      .enable      (load[t]),
      .test_enable (scan_en),
      .gated_clk   (tile_clk[t])
    );

    always_ff @(posedge tile_clk[t]) begin
      register_data <= head_data;
      register_phase <= head_phase;
      register_column <= head_column;
      register_preset <= head_preset;
    end

    assign feat_data[t] = register_data;
    assign feat_phase[t] = register_phase;
    assign feat_column[t] = register_column;
    assign feat_preset[t] = register_preset;
  end

endmodule
