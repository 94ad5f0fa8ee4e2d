// Filter window

module kpn_app_window (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         beat_valid,
  input  logic [9:0]   beat_pixel,
  input  logic [1:0]   beat_offset,
  input  logic [1:0]   beat_quarter,
  input  logic         beat_parity,
  input  logic         beat_complete,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [319:0] line_words,
  output logic [249:0] window,
  output logic         window_valid,
  output logic         window_first,
  output logic         window_last
);

  logic [159:0] words;
  logic [9:0]   line_pixel [4];
  logic [9:0]   column [5];
  logic [9:0]   tap [25];

  // Pick the beat's column from the current words
  assign words = beat_parity ? line_words[319:160] : line_words[159:0];

  for (genvar m = 0; m < 4; m++) begin : pick
    assign line_pixel[m] = words[40 * m + 10 * beat_offset +: 10];
  end

  // Order the memories by row, oldest first
  for (genvar i = 0; i < 4; i++) begin : order
    assign column[i] = line_pixel[2'(beat_quarter + 2'(i))];
  end

  assign column[4] = beat_pixel;

  // Shift the window by one column per beat
  always_ff @(posedge clk) begin
    if (beat_valid) begin
      for (int i = 0; i < 5; i++) begin
        for (int j = 0; j < 4; j++)
          tap[5 * i + j] <= tap[5 * i + j + 1];
        tap[5 * i + 4] <= column[i];
      end
    end
  end

  for (genvar k = 0; k < 25; k++) begin : flatten
    assign window[10 * k +: 10] = tap[k];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      window_first <= 1'b0;
      window_last <= 1'b0;
    end else begin
      window_valid <= beat_complete;
      window_first <= beat_valid && beat_first;
      window_last <= beat_complete && beat_last;
    end
  end

endmodule
