// Application partition unit test

`timescale 1ns / 1ps

module kpn_app_unit_tb;

  // Frames run back to back, each with its own share of luma gaps (percent)
  // and pace of the tiles (largest delay between two kernels of a tile). A
  // pace above 16 leaves the generator behind the luma, so reads wait on
  // kernels of their own row.
  localparam int FRAMES = 11;
  localparam int FULL_RATE_FRAME = 5;

  int frame_width  [FRAMES] = '{8, 9, 960, 13, 10, 960, 11, 8, 957, 12, 41};
  int frame_height [FRAMES] = '{1, 3, 1, 6, 4, 3, 5, 1, 2, 8, 4};
  int luma_gap     [FRAMES] = '{30, 0, 10, 60, 5, 0, 25, 0, 15, 0, 10};
  int tile_pace    [FRAMES] = '{3, 0, 6, 12, 1, 0, 4, 0, 2, 40, 24};

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [9:0]   cfg_width = 10'd0;
  logic [11:0]  cfg_height = 12'd0;
  logic         luma_valid = 1'b0;
  logic [9:0]   luma_data = 10'd0;
  logic         luma_sof = 1'b0;
  logic         filt_valid;
  logic [9:0]   filt_data;
  logic         filt_sof;
  logic         filt_eol;
  logic         krd_west_fetch;
  logic         krd_east_fetch;
  logic [9:0]   krd_west_fetch_column;
  logic [9:0]   krd_east_fetch_column;
  logic [1:0]   krd_west_phase;
  logic [9:0]   krd_west_column;
  logic [1:0]   krd_east_phase;
  logic [9:0]   krd_east_column;
  logic [7:0]   krd_written_phase = 8'hff;
  logic [39:0]  krd_written_column = 40'd0;
  logic         krd_west_kernel_valid = 1'b0;
  logic [199:0] krd_west_kernel = 200'd0;
  logic         krd_east_kernel_valid = 1'b0;
  logic [199:0] krd_east_kernel = 200'd0;
  logic [7:0]   scan_out;

  kpn_app dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .cfg_width             (cfg_width),
    .cfg_height            (cfg_height),
    .luma_valid            (luma_valid),
    .luma_data             (luma_data),
    .luma_sof              (luma_sof),
    .filt_valid            (filt_valid),
    .filt_data             (filt_data),
    .filt_sof              (filt_sof),
    .filt_eol              (filt_eol),
    .krd_west_fetch        (krd_west_fetch),
    .krd_east_fetch        (krd_east_fetch),
    .krd_west_fetch_column (krd_west_fetch_column),
    .krd_east_fetch_column (krd_east_fetch_column),
    .krd_west_phase        (krd_west_phase),
    .krd_west_column       (krd_west_column),
    .krd_east_phase        (krd_east_phase),
    .krd_east_column       (krd_east_column),
    .krd_written_phase     (krd_written_phase),
    .krd_written_column    (krd_written_column),
    .krd_west_kernel_valid (krd_west_kernel_valid),
    .krd_west_kernel       (krd_west_kernel),
    .krd_east_kernel_valid (krd_east_kernel_valid),
    .krd_east_kernel       (krd_east_kernel),
    .scan_en               (1'b0),
    .scan_in               (8'd0),
    .scan_out              (scan_out)
  );

  always #1 clk = ~clk;

  // Test state
  int unsigned seed = 1;
  int advance = 3;
  int errors = 0;
  int reset_at = 0;
  int reset_end = 0;
  int epoch = 0;
  int most_outstanding = 0;
  int cycle = 0;

  int frame_kernel_base [FRAMES + 1];
  int frame_row_base [FRAMES + 1];
  int total_kernels;
  int kernel_frame [];
  int kernel_row [];
  int kernel_column [];
  int tile_list [4][$];

  // Bank side of the top
  logic [199:0] bank [4][256];
  int bank_owner [4][256];
  int tile_next [4];
  int tile_ready_at [4];
  int last_phase [4];
  int last_column [4];
  logic stage_valid = 1'b0;
  int stage_bank = 0;
  logic [199:0] stage_data = 200'd0;
  int reads_done = 0;
  int fetched [3] = '{0, 0, 0};

  // Luma source
  int source_frame = 0;
  int source_column = 0;
  int source_row = 0;
  int sof_cycle [FRAMES];
  int consumed = 0;
  int consume_pipe [3] = '{0, 0, 0};

  // Expected outputs
  int expect_due [$];
  int expect_data [$];
  bit expect_sof [$];
  bit expect_eol [$];
  int expect_frame [$];
  int expect_row [$];
  int checked = 0;
  int row_first [$];
  int row_last [$];
  int last_progress = 0;

  // Draw a pseudo-random number
  function automatic int unsigned draw();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  // Mix a position into a repeatable value
  function automatic int unsigned mix(int unsigned a, int unsigned b, int unsigned c);
    int unsigned h;
    h = a * 32'h9e3779b1 ^ b * 32'h85ebca77 ^ c * 32'hc2b2ae3d;
    h = h ^ (h >> 15);
    h = h * 32'h2c1b3c6d;
    h = h ^ (h >> 12);
    h = h * 32'h297a2d39;
    h = h ^ (h >> 15);
    return h;
  endfunction

  function automatic logic [9:0] luma(int f, int c, int r);
    return 10'(mix(32'(f) + 1, 32'(c), 32'(r) + 5000 + 32'(epoch) * 7919));
  endfunction

  // Most kernels resemble normalized ones, some reach or pass the clamp
  function automatic logic [7:0] weight(int g, int k);
    int unsigned h;
    h = mix(32'(g) + 77, 32'(k), 32'd12345 + 32'(epoch) * 104729);
    if (g % 9 == 4)
      return 8'(h);
    if (g % 11 == 2)
      return 8'(h % 61);
    if (g % 13 == 6)
      return (k == 12) ? 8'd255 : ((k == 13) ? 8'd1 : 8'd0);
    return 8'(h % 21);
  endfunction

  function automatic logic [199:0] kernel(int g);
    logic [199:0] data;
    for (int k = 0; k < 25; k++)
      data[8 * k +: 8] = weight(g, k);
    return data;
  endfunction

  function automatic int phase_of(int g);
    if (g >= total_kernels)
      return (kernel_row[total_kernels - 1] + 1) % 4;
    return kernel_row[g] % 4;
  endfunction

  function automatic int column_of(int g);
    if (g >= total_kernels)
      return 0;
    return kernel_column[g];
  endfunction

  function automatic int filtered(int f, int x, int y, int g);
    longint sum;
    sum = 0;
    for (int i = 0; i < 5; i++)
      for (int j = 0; j < 5; j++)
        sum += longint'(weight(g, 5 * i + j)) * longint'(luma(f, x + j, y + i));
    sum = sum / 256;
    return (sum > 1023) ? 1023 : int'(sum);
  endfunction

  function automatic int tile_delay(int g);
    int pace;
    pace = tile_pace[kernel_frame[g]];
    if (pace == 0)
      return 0;
    if (g % 700 == 350)
      return 200;
    return int'(draw() % 32'(pace));
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $display("cycle %0d: ERROR %s", cycle, message);
  endfunction

  // Return the model to its state after reset
  function automatic void restart();
    for (int t = 0; t < 4; t++) begin
      tile_next[t] = 0;
      tile_ready_at[t] = 0;
      last_phase[t] = 3;
      last_column[t] = 0;
      for (int a = 0; a < 256; a++)
        bank_owner[t][a] = -1;
    end
    for (int f = 0; f < FRAMES; f++)
      sof_cycle[f] = -1;
    stage_valid = 1'b0;
    reads_done = 0;
    fetched = '{0, 0, 0};
    consumed = 0;
    consume_pipe = '{0, 0, 0};
    source_frame = 0;
    source_column = 0;
    source_row = 0;
    expect_due.delete();
    expect_data.delete();
    expect_sof.delete();
    expect_eol.delete();
    expect_frame.delete();
    expect_row.delete();
    row_first.delete();
    row_last.delete();
    checked = 0;
  endfunction

  // Build the kernel order and the tiles' shares
  initial begin
    if ($value$plusargs("seed=%d", seed))
      $display("seed %0d", seed);
    if ($value$plusargs("advance=%d", advance))
      $display("kernel advance %0d clocks", advance);
    if ($value$plusargs("reset_at=%d", reset_at))
      $display("reset in clock %0d", reset_at);
    frame_kernel_base[0] = 0;
    frame_row_base[0] = 0;
    for (int f = 0; f < FRAMES; f++) begin
      frame_kernel_base[f + 1] = frame_kernel_base[f] + frame_width[f] * frame_height[f];
      frame_row_base[f + 1] = frame_row_base[f] + frame_height[f];
    end
    total_kernels = frame_kernel_base[FRAMES];
    kernel_frame = new[total_kernels];
    kernel_row = new[total_kernels];
    kernel_column = new[total_kernels];
    for (int f = 0; f < FRAMES; f++)
      for (int y = 0; y < frame_height[f]; y++)
        for (int x = 0; x < frame_width[f]; x++) begin
          int g;
          g = frame_kernel_base[f] + y * frame_width[f] + x;
          kernel_frame[g] = f;
          kernel_row[g] = frame_row_base[f] + y;
          kernel_column[g] = x;
          tile_list[x % 4].push_back(g);
        end
    restart();
    $display("%0d frames, %0d kernels", FRAMES, total_kernels);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    int next_read;
    int present_bank;
    logic present_valid;
    logic [199:0] present_data;
    logic [7:0] written_phase;
    logic [39:0] written_column;

    cycle++;

    // Check the outputs of the clock that ends here
    if (rst_n) begin
      if (filt_valid) begin
        if (expect_due.size() == 0) begin
          fail("unexpected filtered pixel");
        end else begin
          if (expect_due[0] != cycle)
            fail($sformatf("pixel due in cycle %0d came in cycle %0d", expect_due[0], cycle));
          if (filt_data != 10'(expect_data[0]) || filt_sof != expect_sof[0] || filt_eol != expect_eol[0])
            fail($sformatf("frame %0d row %0d: got %0d sof %0b eol %0b, expected %0d sof %0b eol %0b",
                           expect_frame[0], expect_row[0], filt_data, filt_sof, filt_eol,
                           expect_data[0], expect_sof[0], expect_eol[0]));
          if (expect_frame[0] == FULL_RATE_FRAME) begin
            if (expect_sof[0] || row_first.size() == row_last.size())
              row_first.push_back(cycle);
            if (expect_eol[0])
              row_last.push_back(cycle);
          end
          void'(expect_due.pop_front());
          void'(expect_data.pop_front());
          void'(expect_sof.pop_front());
          void'(expect_eol.pop_front());
          void'(expect_frame.pop_front());
          void'(expect_row.pop_front());
          checked++;
          last_progress = cycle;
        end
      end else if (expect_due.size() != 0 && expect_due[0] <= cycle) begin
        fail($sformatf("pixel due in cycle %0d is missing", expect_due[0]));
        void'(expect_due.pop_front());
        void'(expect_data.pop_front());
        void'(expect_sof.pop_front());
        void'(expect_eol.pop_front());
        void'(expect_frame.pop_front());
        void'(expect_row.pop_front());
      end

      // Compare the two copies and the read position
      if (krd_west_fetch != krd_east_fetch || krd_west_fetch_column != krd_east_fetch_column)
        fail("west and east fetch copies differ");
      if (krd_west_phase != krd_east_phase || krd_west_column != krd_east_column)
        fail("west and east read positions differ");
      // The position moves at the edge that issues the fetch
      next_read = reads_done + (krd_west_fetch ? 1 : 0);
      if (int'(krd_west_phase) != phase_of(next_read) || int'(krd_west_column) != column_of(next_read))
        fail($sformatf("read position (%0d, %0d), expected (%0d, %0d)", krd_west_phase, krd_west_column,
                       phase_of(next_read), column_of(next_read)));
    end

    // Serve a fetch from the bank it names
    present_valid = stage_valid;
    present_bank = stage_bank;
    present_data = stage_data;
    stage_valid = 1'b0;
    if (rst_n && krd_west_fetch) begin
      int t;
      int address;
      t = int'(krd_west_fetch_column) % 4;
      address = int'(krd_west_fetch_column) / 4;
      if (reads_done >= total_kernels) begin
        fail("fetch after the last kernel");
      end else begin
        if (int'(krd_west_fetch_column) != kernel_column[reads_done])
          fail($sformatf("fetched column %0d, expected %0d", krd_west_fetch_column, kernel_column[reads_done]));
        if (bank_owner[t][address] != reads_done)
          fail($sformatf("fetched kernel %0d before it was written (slot holds %0d)", reads_done,
                         bank_owner[t][address]));
        if (sof_cycle[kernel_frame[reads_done]] < 0)
          fail($sformatf("fetched frame %0d before its first luma beat", kernel_frame[reads_done]));
      end
      stage_valid = 1'b1;
      stage_bank = t;
      stage_data = bank[t][address];
      reads_done++;
    end
    fetched[2] = fetched[1];
    fetched[1] = fetched[0];
    fetched[0] = reads_done;
    krd_west_kernel_valid <= present_valid && present_bank % 2 == 0;
    krd_east_kernel_valid <= present_valid && present_bank % 2 == 1;
    krd_west_kernel <= present_valid && present_bank % 2 == 0 ? present_data : 200'd0;
    krd_east_kernel <= present_valid && present_bank % 2 == 1 ? present_data : 200'd0;

    // Keep at most eight kernels fetched and not consumed
    // A beat presented in clock n is consumed at the edge that ends clock n + 1
    consumed += consume_pipe[2];
    consume_pipe[2] = consume_pipe[1];
    consume_pipe[1] = consume_pipe[0];
    consume_pipe[0] = 0;
    if (reads_done - consumed > 8)
      fail($sformatf("%0d kernels outstanding", reads_done - consumed));
    if (reads_done - consumed > most_outstanding)
      most_outstanding = reads_done - consumed;

    // Write each tile's next kernel when the slot rule allows it
    for (int t = 0; t < 4; t++) begin
      if (rst_n && tile_next[t] < tile_list[t].size() && cycle >= tile_ready_at[t]) begin
        int g;
        int pw;
        int xw;
        int pr;
        int xr;
        bit allowed;
        g = tile_list[t][tile_next[t]];
        pw = phase_of(g);
        xw = kernel_column[g];
        pr = (t % 2 == 0) ? int'(krd_west_phase) : int'(krd_east_phase);
        xr = (t % 2 == 0) ? int'(krd_west_column) : int'(krd_east_column);
        allowed = (pw == pr && xw >= xr) || (pw == (pr + 1) % 4 && xw < xr);
        if (stage_valid && stage_bank == t)
          allowed = 1'b0;
        if (allowed) begin
          if (bank_owner[t][xw / 4] >= reads_done)
            fail($sformatf("kernel %0d overwritten before it was read", bank_owner[t][xw / 4]));
          bank[t][xw / 4] = kernel(g);
          bank_owner[t][xw / 4] = g;
          last_phase[t] = pw;
          last_column[t] = xw;
          tile_next[t]++;
          if (tile_next[t] < tile_list[t].size())
            tile_ready_at[t] = cycle + 1 + tile_delay(tile_list[t][tile_next[t]]);
        end
      end
    end
    for (int t = 0; t < 4; t++) begin
      written_phase[2 * t +: 2] = 2'(last_phase[t]);
      written_column[10 * t +: 10] = 10'(last_column[t]);
    end
    krd_written_phase <= written_phase;
    krd_written_column <= written_column;

    // Present the next luma beat once its kernel can be there a clock early
    luma_valid <= 1'b0;
    luma_sof <= 1'b0;
    if (rst_n && source_frame < FRAMES && int'(draw() % 100) >= luma_gap[source_frame]) begin
      int f;
      int w;
      int g;
      bit complete;
      bit ready;
      f = source_frame;
      w = frame_width[f];
      complete = source_column >= 4 && source_row >= 4;
      g = frame_kernel_base[f] + (source_row - 4) * w + (source_column - 4);
      ready = !complete || fetched[advance - 1] > g;
      if (ready) begin
        luma_valid <= 1'b1;
        luma_data <= luma(f, source_column, source_row);
        if (source_column == 0 && source_row == 0) begin
          luma_sof <= 1'b1;
          cfg_width <= 10'(w);
          cfg_height <= 12'(frame_height[f]);
          sof_cycle[f] = cycle + 1;
          $display("cycle %0d: frame %0d starts, W %0d H %0d, %0d pixels checked so far", cycle + 1, f, w,
                   frame_height[f], checked);
        end
        if (complete) begin
          expect_due.push_back(cycle + 1 + 8);
          expect_data.push_back(filtered(f, source_column - 4, source_row - 4, g));
          expect_sof.push_back(source_column == 4 && source_row == 4);
          expect_eol.push_back(source_column == w + 3);
          expect_frame.push_back(f);
          expect_row.push_back(source_row - 4);
          consume_pipe[0] = 1;
        end
        source_column++;
        if (source_column == w + 4) begin
          source_column = 0;
          source_row++;
          if (source_row == frame_height[f] + 4) begin
            source_row = 0;
            source_frame++;
          end
        end
      end
    end

    // Reset in mid-traffic and start again from the first frame
    if (reset_at != 0 && cycle == reset_at) begin
      $display("cycle %0d: reset with %0d pixels checked", cycle, checked);
      rst_n <= 1'b0;
      reset_end = cycle + 6;
      epoch++;
      restart();
      luma_valid <= 1'b0;
      luma_sof <= 1'b0;
      krd_west_kernel_valid <= 1'b0;
      krd_east_kernel_valid <= 1'b0;
      krd_written_phase <= 8'hff;
      krd_written_column <= 40'd0;
    end
    if (reset_end != 0 && cycle == reset_end) begin
      rst_n <= 1'b1;
      last_progress = cycle;
    end

    // Stop when everything has drained, or when nothing moves
    if (source_frame == FRAMES && expect_due.size() == 0) begin
      if (reads_done != total_kernels)
        fail($sformatf("%0d of %0d kernels read", reads_done, total_kernels));
      if (checked != total_kernels)
        fail($sformatf("%0d of %0d pixels checked", checked, total_kernels));
      for (int r = 0; r < row_first.size() && r < row_last.size(); r++)
        if (row_last[r] - row_first[r] != frame_width[FULL_RATE_FRAME] - 1)
          fail($sformatf("full-rate row %0d took %0d clocks", r, row_last[r] - row_first[r] + 1));
      if (row_last.size() != frame_height[FULL_RATE_FRAME])
        fail($sformatf("full-rate frame gave %0d rows", row_last.size()));
      $display("%0d pixels checked in %0d clocks, at most %0d kernels outstanding, %0d errors", checked, cycle,
               most_outstanding, errors);
      $display("%s", errors == 0 ? "PASS" : "FAIL");
      $finish;
    end
    if (rst_n && cycle - last_progress > 5000 && cycle > 5000) begin
      fail("no progress for 5000 clocks");
      $display("%0d pixels checked, %0d kernels read", checked, reads_done);
      $display("FAIL");
      $finish;
    end
  end

endmodule
