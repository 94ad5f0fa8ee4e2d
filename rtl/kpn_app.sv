// Application partition

module kpn_app (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [9:0]   cfg_width,
  input  logic [11:0]  cfg_height,
  input  logic         luma_valid,
  input  logic [9:0]   luma_data,
  input  logic         luma_sof,
  output logic         filt_valid,
  output logic [9:0]   filt_data,
  output logic         filt_sof,
  output logic         filt_eol,
  output logic         krd_west_fetch,
  output logic         krd_east_fetch,
  output logic [9:0]   krd_west_fetch_column,
  output logic [9:0]   krd_east_fetch_column,
  output logic [1:0]   krd_west_phase,
  output logic [9:0]   krd_west_column,
  output logic [1:0]   krd_east_phase,
  output logic [9:0]   krd_east_column,
  input  logic [7:0]   krd_written_phase,
  input  logic [39:0]  krd_written_column,
  input  logic         krd_west_kernel_valid,
  input  logic [199:0] krd_west_kernel,
  input  logic         krd_east_kernel_valid,
  input  logic [199:0] krd_east_kernel,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         beat_valid;
  logic [9:0]   beat_pixel;
  logic [1:0]   beat_offset;
  logic [1:0]   beat_quarter;
  logic         beat_parity;
  logic         beat_complete;
  logic         beat_first;
  logic         beat_last;
  logic         frame_start;
  logic [9:0]   last_column;
  logic [11:0]  last_row;
  logic [319:0] line_words;

  logic [249:0] window;
  logic         window_valid;
  logic         window_first;
  logic         window_last;
  logic [199:0] kernel;
  logic [449:0] products;
  logic [22:0]  sum;
  logic [9:0]   pixel;

  logic [2:0]   stage_flags [5];

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  kpn_app_luma luma (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .luma_valid    (luma_valid),
    .luma_data     (luma_data),
    .luma_sof      (luma_sof),
    .beat_valid    (beat_valid),
    .beat_pixel    (beat_pixel),
    .beat_offset   (beat_offset),
    .beat_quarter  (beat_quarter),
    .beat_parity   (beat_parity),
    .beat_complete (beat_complete),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .frame_start   (frame_start),
    .last_column   (last_column),
    .last_row      (last_row),
    .line_words    (line_words)
  );

  kpn_app_window window_stage (
    .clk           (clk),
    .rst_n         (rst_n),
    .beat_valid    (beat_valid),
    .beat_pixel    (beat_pixel),
    .beat_offset   (beat_offset),
    .beat_quarter  (beat_quarter),
    .beat_parity   (beat_parity),
    .beat_complete (beat_complete),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .line_words    (line_words),
    .window        (window),
    .window_valid  (window_valid),
    .window_first  (window_first),
    .window_last   (window_last)
  );

  kpn_app_fetch kernel_read (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .frame_start           (frame_start),
    .last_column           (last_column),
    .last_row              (last_row),
    .consume               (beat_complete),
    .krd_written_phase     (krd_written_phase),
    .krd_written_column    (krd_written_column),
    .krd_west_fetch        (krd_west_fetch),
    .krd_east_fetch        (krd_east_fetch),
    .krd_west_fetch_column (krd_west_fetch_column),
    .krd_east_fetch_column (krd_east_fetch_column),
    .krd_west_phase        (krd_west_phase),
    .krd_west_column       (krd_west_column),
    .krd_east_phase        (krd_east_phase),
    .krd_east_column       (krd_east_column)
  );

  kpn_app_kernel_fifo kernels (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .west_valid  (krd_west_kernel_valid),
    .west_kernel (krd_west_kernel),
    .east_valid  (krd_east_kernel_valid),
    .east_kernel (krd_east_kernel),
    .consume     (beat_complete),
    .kernel      (kernel)
  );

  for (genvar k = 0; k < 25; k++) begin : tap
    kpn_app_multiplier multiplier (
      .clk     (clk),
      .pixel   (window[10 * k +: 10]),
      .weight  (kernel[8 * k +: 8]),
      .product (products[18 * k +: 18])
    );
  end

  kpn_app_adder adder (
    .clk      (clk),
    .products (products),
    .sum      (sum)
  );

  kpn_app_clamp clamp (
    .clk   (clk),
    .sum   (sum),
    .pixel (pixel)
  );

  // Carry valid, first and last beside the datapath
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 5; s++)
        stage_flags[s] <= 3'd0;
    end else begin
      stage_flags[0] <= {window_last, window_first, window_valid};
      for (int s = 1; s < 5; s++)
        stage_flags[s] <= stage_flags[s - 1];
    end
  end

  // Register the outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filt_valid <= 1'b0;
      filt_sof <= 1'b0;
      filt_eol <= 1'b0;
    end else begin
      filt_valid <= stage_flags[4][0];
      filt_sof <= stage_flags[4][1];
      filt_eol <= stage_flags[4][2];
    end
  end

  always_ff @(posedge clk) begin
    filt_data <= pixel;
  end

endmodule
