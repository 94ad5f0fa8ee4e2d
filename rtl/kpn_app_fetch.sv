// Kernel read position

module kpn_app_fetch (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_start,
  input  logic [9:0]  last_column,
  input  logic [11:0] last_row,
  input  logic        consume,
  input  logic [7:0]  krd_written_phase,
  input  logic [39:0] krd_written_column,
  output logic        krd_west_fetch,
  output logic        krd_east_fetch,
  output logic [9:0]  krd_west_fetch_column,
  output logic [9:0]  krd_east_fetch_column,
  output logic [1:0]  krd_west_phase,
  output logic [9:0]  krd_west_column,
  output logic [1:0]  krd_east_phase,
  output logic [9:0]  krd_east_column
);

  logic [7:0]  tag_phase;
  logic [39:0] tag_column;

  logic        running;
  logic [1:0]  phase;
  logic [9:0]  column;
  logic [1:0]  next_phase;
  logic [9:0]  next_column;
  logic        row_end;
  logic [11:0] row;
  logic [3:0]  pending;
  logic        ready;

  logic        fetch;
  logic        next_row_end;
  logic        frame_end;

  // Check one position against the tag of its bank
  // The columns of a bank differ only above bit 1, so the word addresses are compared.
  function automatic logic written(input logic [1:0] read_phase, input logic [9:0] read_column,
                                   input logic [7:0] phases, input logic [39:0] columns);
    logic [1:0] last_phase;
    logic [7:0] last_word;
    last_phase = phases[2 * read_column[1:0] +: 2];
    last_word = columns[10 * read_column[1:0] + 2 +: 8];
    return (last_phase == read_phase && last_word >= read_column[9:2])
        || last_phase == 2'(read_phase + 2'd1);
  endfunction

  // Register the bank tags
  always_ff @(posedge clk) begin
    tag_phase <= krd_written_phase;
    tag_column <= krd_written_column;
  end

  // Decide a clock ahead whether the kernel at the read position is written
  // The check runs on the position that the read position will hold next
  // clock, so the fetch itself is only an AND of flops.
  always_ff @(posedge clk) begin
    if (!rst_n)
      ready <= 1'b0;
    else if (fetch)
      ready <= written(next_phase, next_column, tag_phase, tag_column);
    else
      ready <= written(phase, column, tag_phase, tag_column);
  end

  // Fetch while fewer than eight kernels are outstanding
  assign fetch = running && !pending[3] && ready;

  // Advance the read position and keep its successor
  assign next_row_end = next_column == last_column;
  assign frame_end = row_end && row == last_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      phase <= 2'd0;
      column <= 10'd0;
      next_phase <= 2'd0;
      next_column <= 10'd1;
      row_end <= 1'b0;
      row <= 12'd0;
    end else if (!running) begin
      running <= frame_start;
    end else if (fetch) begin
      phase <= next_phase;
      column <= next_column;
      row_end <= next_row_end;
      next_phase <= next_row_end ? next_phase + 2'd1 : next_phase;
      next_column <= next_row_end ? 10'd0 : next_column + 10'd1;
      if (frame_end) begin
        running <= 1'b0;
        row <= 12'd0;
      end else if (row_end) begin
        row <= row + 12'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      pending <= 4'd0;
    else if (fetch && !consume)
      pending <= pending + 4'd1;
    else if (!fetch && consume)
      pending <= pending - 4'd1;
  end

  // Drive the west and east copies from their own flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      krd_west_fetch <= 1'b0;
      krd_east_fetch <= 1'b0;
      krd_west_fetch_column <= 10'd0;
      krd_east_fetch_column <= 10'd0;
      krd_west_phase <= 2'd0;
      krd_west_column <= 10'd0;
      krd_east_phase <= 2'd0;
      krd_east_column <= 10'd0;
    end else begin
      krd_west_fetch <= fetch;
      krd_east_fetch <= fetch;
      krd_west_fetch_column <= column;
      krd_east_fetch_column <= column;
      if (fetch) begin
        krd_west_phase <= next_phase;
        krd_west_column <= next_column;
        krd_east_phase <= next_phase;
        krd_east_column <= next_column;
      end
    end
  end

endmodule
