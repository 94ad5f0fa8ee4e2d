// Luma input and line memories

module kpn_app_luma (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [9:0]   cfg_width,
  input  logic [11:0]  cfg_height,
  input  logic         luma_valid,
  input  logic [9:0]   luma_data,
  input  logic         luma_sof,
  output logic         beat_valid,
  output logic [9:0]   beat_pixel,
  output logic [1:0]   beat_offset,
  output logic [1:0]   beat_quarter,
  output logic         beat_parity,
  output logic         beat_complete,
  output logic         beat_first,
  output logic         beat_last,
  output logic         frame_start,
  output logic [9:0]   last_column,
  output logic [11:0]  last_row,
  output logic [319:0] line_words
);

  logic [9:0]  width;
  logic [11:0] height;
  logic [9:0]  last_luma_column;

  logic [9:0]  next_column;
  logic [1:0]  next_quarter;
  logic [2:0]  next_rows;
  logic        word_parity;
  logic        row_wrap;
  logic        starts_word;

  logic [9:0]  beat_column;
  logic [2:0]  beat_rows;
  logic        beat_sof;

  logic        word_read;
  logic        row_read;
  logic        read_request;
  logic        write_request;
  logic [7:0]  read_address;

  logic        read_issued;
  logic        read_parity;
  logic        landing;
  logic        landing_parity;
  logic [3:0]  memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [9:0]  assembly [4];
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data [4];
  logic [1:0]  buffer_clk;

  // Capture the frame geometry with its first beat
  // The reset values are those of the registers, so that the compares below
  // are defined before the first frame.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width <= 10'd960;
      height <= 12'd2160;
    end else if (luma_valid && luma_sof) begin
      width <= cfg_width;
      height <= cfg_height;
    end
  end

  // Derive the compare values one clock later
  always_ff @(posedge clk) begin
    last_luma_column <= width + 10'd3;
    last_column <= width - 10'd1;
    last_row <= height - 12'd1;
  end

  // Count the position of the next beat
  // Rows are counted up to 5, which is enough to tell row 4 from later rows.
  assign row_wrap = next_column == last_luma_column;
  assign starts_word = luma_sof || next_column[1:0] == 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_column <= 10'd0;
      next_quarter <= 2'd0;
      next_rows <= 3'd0;
      word_parity <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= luma_valid;
      if (luma_valid) begin
        word_parity <= word_parity ^ starts_word;
        if (luma_sof) begin
          next_column <= 10'd1;
          next_quarter <= 2'd0;
          next_rows <= 3'd0;
        end else if (row_wrap) begin
          next_column <= 10'd0;
          next_quarter <= next_quarter + 2'd1;
          if (next_rows != 3'd5)
            next_rows <= next_rows + 3'd1;
        end else begin
          next_column <= next_column + 10'd1;
        end
      end
    end
  end

  // Register the beat with its position
  always_ff @(posedge clk) begin
    beat_pixel <= luma_data;
    beat_sof <= luma_sof;
    beat_column <= luma_sof ? 10'd0 : next_column;
    beat_quarter <= luma_sof ? 2'd0 : next_quarter;
    beat_rows <= luma_sof ? 3'd0 : next_rows;
    beat_parity <= word_parity ^ starts_word;
  end

  assign beat_offset = beat_column[1:0];
  assign beat_complete = beat_valid && beat_column[9:2] != 8'd0 && beat_rows >= 3'd4;
  assign beat_first = beat_column == 10'd4 && beat_rows == 3'd4;
  assign beat_last = beat_column == last_luma_column;
  assign frame_start = beat_valid && beat_sof;

  // Plan the reads from the beat on the input
  // All four memories are read a word ahead, at offset 1 of the word before.
  // The first word of the next row is read at offset 3 of the second-to-last
  // word, into the buffer that this word has just released. A write takes the
  // clock after the last beat of a word, when the luma register can only hold
  // a beat at offset 0, so a read and a write never meet on the single port.
  assign word_read = next_column[1:0] == 2'd1 && next_column[9:2] != last_luma_column[9:2];
  assign row_read = next_column[1:0] == 2'd3 && next_column[9:2] == last_column[9:2];
  assign read_request = luma_valid && !luma_sof && (word_read || row_read);
  assign read_address = word_read ? next_column[9:2] + 8'd1 : 8'd0;

  // Write each finished word in the clock after its last beat
  assign write_request = beat_valid && (beat_column[1:0] == 2'd3 || beat_last);

  always_ff @(posedge clk) begin
    if (beat_valid)
      assembly[beat_column[1:0]] <= beat_pixel;
  end

  // Drive the memory pins from flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      memory_enable <= 4'd0;
      read_issued <= 1'b0;
      landing <= 1'b0;
    end else begin
      for (int m = 0; m < 4; m++)
        memory_enable[m] <= read_request || (write_request && beat_quarter == 2'(m));
      read_issued <= read_request;
      landing <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    memory_write <= write_request;
    memory_address <= read_request ? read_address : beat_column[9:2];
    read_parity <= word_read ? !word_parity : word_parity;
    landing_parity <= read_parity;
  end

  assign memory_write_data = {24'd0, assembly[3], assembly[2], assembly[1], assembly[0]};

  for (genvar m = 0; m < 4; m++) begin : line
    kpn_sram_256x64 memory (
      .clk        (clk),
      .enable     (memory_enable[m]),
      .write      (memory_write),
      .address    (memory_address),
      .write_data (memory_write_data),
      .read_data  (memory_read_data[m])
    );
  end

  // Register the read words into two alternating buffers
  for (genvar p = 0; p < 2; p++) begin : words
    logic [159:0] buffer;

    kpn_clock_gate gate (
      .clk         (clk),
      .enable      (landing && landing_parity == 1'(p)),
      .test_enable (scan_en),
      .gated_clk   (buffer_clk[p])
    );

    always_ff @(posedge buffer_clk[p]) begin
      buffer <= {memory_read_data[3][39:0], memory_read_data[2][39:0],
                 memory_read_data[1][39:0], memory_read_data[0][39:0]};
    end
  end

  assign line_words = {words[1].buffer, words[0].buffer};

endmodule
