// Generator tile unit test

module kpn_gen_tb;

  import kpn_gen_reference::*;

  parameter int MULTIPLIERS = 25;
  localparam int CLOCKS = (100 + MULTIPLIERS - 1) / MULTIPLIERS;

  // Presets of small weights, for which the kernel shows a change of any tap
  localparam int SPLIT_PRESET [4] = '{1, 2, 5, 6};

  typedef struct {
    logic [199:0] kernel;
    logic [199:0] alternative;
    logic [11:0]  tag;
    int           preset;
    int           accepted_at;
    bit           split;
  } entry_t;

  logic         clk;
  logic         rst_n;
  logic         feat_valid;
  logic         feat_ready;
  logic [31:0]  feat_data;
  logic [1:0]   feat_phase;
  logic [9:0]   feat_column;
  logic [3:0]   feat_preset;
  logic         pw_valid;
  logic [8:0]   pw_address;
  logic [31:0]  pw_data;
  logic         kern_valid;
  logic         kern_ready;
  logic [199:0] kern_data;
  logic [1:0]   kern_phase;
  logic [9:0]   kern_column;
  logic [9:0]   scan_out;

  // Stimulus settings, changed by the test phases
  int           feat_percent;
  int           ready_percent;
  bit           writes_on;
  int           write_gap;

  logic [255:0] shadow [64];
  int           outstanding [16];
  bit           usable [16];
  entry_t       expected [$];
  int           cycle;
  int           accepted;
  int           delivered;
  int           errors;
  int           last_write;
  int           last_delivery;
  int           latency_min;
  bit           was_held;
  bit           took_pixel;
  int           presented;
  logic [199:0] held_data;

  // Write-split cases, whose pixel may take the old or the new word 3
  bit           splitting;
  int           split_preset;
  logic [199:0] split_kernel [2];
  int           split_taken_at;
  byte          split_result;
  int           split_cases;
  int           split_old;
  int           split_new;

  kpn_gen #(
    .MULTIPLIERS (MULTIPLIERS)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .feat_valid  (feat_valid),
    .feat_ready  (feat_ready),
    .feat_data   (feat_data),
    .feat_phase  (feat_phase),
    .feat_column (feat_column),
    .feat_preset (feat_preset),
    .pw_valid    (pw_valid),
    .pw_address  (pw_address),
    .pw_data     (pw_data),
    .kern_valid  (kern_valid),
    .kern_ready  (kern_ready),
    .kern_data   (kern_data),
    .kern_phase  (kern_phase),
    .kern_column (kern_column),
    .scan_en     (1'b0),
    .scan_in     (10'd0),
    .scan_out    (scan_out)
  );

  initial clk = 1'b0;
  always #0.5 clk = ~clk;

  function automatic void fail(string message);
    if (errors < 10)
      $display("FAIL at cycle %0d: %s", cycle, message);
    errors++;
  endfunction

  // Watch the ports at every edge
  always @(posedge clk) begin
    logic [255:0] words [4];
    entry_t       entry;
    cycle++;
    took_pixel = feat_valid && feat_ready;
    if (!rst_n) begin
      was_held = 1'b0;
    end else begin
      if (was_held && (!kern_valid || kern_data !== held_data))
        fail("kernel changed before it was taken");
      was_held = kern_valid && !kern_ready;
      held_data = kern_data;

      if (feat_valid && feat_ready) begin
        for (int j = 0; j < 4; j++)
          words[j] = shadow[4 * feat_preset + j];
        entry.kernel = kernel(words, feat_data);
        entry.split = splitting && feat_preset == 4'(split_preset);
        if (entry.split) begin
          entry.kernel = split_kernel[0];
          entry.alternative = split_kernel[1];
          split_taken_at = cycle;
        end
        entry.tag = {feat_phase, feat_column};
        entry.preset = feat_preset;
        entry.accepted_at = cycle;
        expected.push_back(entry);
        outstanding[feat_preset]++;
        accepted++;
      end

      if (kern_valid && kern_ready) begin
        if (expected.size() == 0) begin
          fail("kernel without a pixel");
        end else begin
          entry = expected.pop_front();
          if (entry.split) begin
            split_result = (kern_data === entry.kernel) ? "o" : (kern_data === entry.alternative) ? "n" : "x";
            if (split_result == "x")
              fail($sformatf("kernel %0d of preset %0d matches neither word 3: got %h, old word gives %h, new word gives %h",
                             delivered, entry.preset, kern_data, entry.kernel, entry.alternative));
          end
          if ((!entry.split && kern_data !== entry.kernel) || {kern_phase, kern_column} !== entry.tag)
            fail($sformatf("kernel %0d tag %03x: got %h, expected %h tag %03x", delivered,
                           {kern_phase, kern_column}, kern_data, entry.kernel, entry.tag));
          if (cycle - entry.accepted_at < latency_min)
            latency_min = cycle - entry.accepted_at;
          outstanding[entry.preset]--;
          delivered++;
          last_delivery = cycle;
        end
      end

      if (pw_valid) begin
        shadow[pw_address[8:3]][32*pw_address[2:0] +: 32] = pw_data;
        last_write = cycle;
      end
    end
  end

  // Pick a preset that pixels may use
  function automatic int usable_preset();
    int p;
    do
      p = $urandom_range(15, 0);
    while (!usable[p]);
    return p;
  endfunction

  // Fill a preset word lane, with a style that keeps the softmax away from one-hot
  function automatic logic [31:0] lane_data(int word, int lane);
    logic [31:0] value;
    value = $urandom();
    case ((word / 4) % 4)
      1: value = value & 32'h0707_0707;
      2: value = value & 32'h0303_0303;
      default: ;
    endcase
    if (word % 4 == 3 && lane == 7)
      value[15:8] = 8'($urandom_range(((word / 4) % 4 == 0) ? 255 : 12, 0));
    return value;
  endfunction

  // Issue one preset write
  task automatic write_lane(int word, int lane);
    pw_valid = 1'b1;
    pw_address = {6'(word), 3'(lane)};
    pw_data = lane_data(word, lane);
    @(posedge clk);
    #0.1;
    pw_valid = 1'b0;
    pw_address = 'x;
    pw_data = 'x;
  endtask

  // Present pixels, kernel ready and preset writes for a number of cycles
  task automatic traffic(int cycles);
    repeat (cycles) begin
      if (!feat_valid || took_pixel) begin
        feat_valid = ($urandom_range(99, 0) < feat_percent);
        feat_data = $urandom();
        feat_preset = 4'(usable_preset());
        {feat_phase, feat_column} = 12'(presented);
        presented += int'(feat_valid);
      end
      kern_ready = ($urandom_range(99, 0) < ready_percent);
      if (writes_on && cycle - last_write >= write_gap) begin
        int p;
        p = $urandom_range(15, 0);
        if (!usable[p] && outstanding[p] == 0) begin
          pw_valid = 1'b1;
          pw_address = {6'(4 * p + $urandom_range(3, 0)), 3'($urandom_range(7, 0))};
          pw_data = lane_data(int'(pw_address[8:3]), int'(pw_address[2:0]));
        end
      end
      @(posedge clk);
      #0.1;
      pw_valid = 1'b0;
      if (cycle - last_delivery > 5000 && expected.size() != 0 && ready_percent > 0) begin
        fail("no kernel for 5000 cycles");
        break;
      end
    end
  endtask

  // Let every pixel in the tile leave
  task automatic drain();
    feat_valid = 1'b0;
    kern_ready = 1'b1;
    repeat (200) begin
      @(posedge clk);
      #0.1;
      if (expected.size() == 0)
        break;
    end
    if (expected.size() != 0)
      fail($sformatf("%0d kernels missing after drain", expected.size()));
  endtask

  // Change the presets that pixels may use once no write is in flight
  task automatic use_presets(int first, int last);
    while (cycle - last_write < 8) begin
      pw_valid = 1'b0;
      @(posedge clk);
      #0.1;
    end
    for (int p = 0; p < 16; p++)
      usable[p] = (p >= first && p <= last);
  endtask

  // Take one pixel of preset p and write a lane of its word 3 at an offset.
  // An idle tile takes the pixel at the edge it is presented, so the offset
  // counts from the take, and the delay moves the take through the clocks of
  // the tile's pixel cycle. A busy tile takes it a few edges later, so the
  // offset counts from the first edge it is presented.
  task automatic write_split(int p, int lane, int offset, int delay, bit busy, output int written_after);
    logic [255:0] words [4];
    logic [31:0]  old_lane;
    logic [31:0]  new_lane;
    logic [31:0]  features;
    bit           alike;
    int           bytes;
    int           tries;
    logic [199:0] mixed;
    int           word;
    int           filler;
    int           leading;
    int           trailing;
    int           origin;
    bit           shown;
    int           written_at;

    word = 4 * p + 3;
    filler = p + 8;
    for (int j = 0; j < 4; j++)
      words[j] = shadow[4 * p + j];
    old_lane = words[3][32*lane +: 32];

    // Draw new data for which the old word, the new word and every mix of
    // their used bytes give different kernels, so that any split shows
    bytes = (lane == 7) ? 2 : 4;
    tries = 0;
    do begin
      tries++;
      features = $urandom();
      new_lane = lane_data(word, lane);
      split_kernel[0] = kernel(words, features);
      words[3][32*lane +: 32] = new_lane;
      split_kernel[1] = kernel(words, features);
      alike = (split_kernel[0] === split_kernel[1]);
      for (int mix = 1; mix < (1 << bytes) - 1; mix++) begin
        for (int b = 0; b < bytes; b++)
          words[3][32*lane+8*b +: 8] = mix[b] ? new_lane[8*b +: 8] : old_lane[8*b +: 8];
        mixed = kernel(words, features);
        alike |= (mixed === split_kernel[0] || mixed === split_kernel[1]);
      end
      words[3][32*lane +: 32] = old_lane;
    end while (alike && tries < 1000);
    if (alike)
      fail($sformatf("no data found that shows a split of lane %0d", lane));

    // Start from an empty tile with no write in flight
    drain();
    while (cycle - last_write < 8) begin
      @(posedge clk);
      #0.1;
    end
    split_preset = p;
    split_result = "-";
    split_taken_at = -1;
    splitting = 1'b1;
    origin = busy ? -1 : cycle + 1 + delay + ((offset < 0) ? -offset : 0);
    shown = 1'b0;
    written_at = -1;
    leading = busy ? 3 : 0;
    trailing = 0;

    // Present the pixel, fillers of another preset around it when busy, and the write
    while (written_at < 0 || split_taken_at < 0 || trailing < 2) begin
      if (!feat_valid || took_pixel) begin
        feat_valid = 1'b0;
        if (leading > 0) begin
          feat_valid = 1'b1;
          feat_preset = 4'(filler);
          leading--;
        end else if (!shown && (busy || cycle + 1 == origin)) begin
          feat_valid = 1'b1;
          feat_preset = 4'(p);
          shown = 1'b1;
          origin = cycle + 1;
          if (!busy && feat_ready !== 1'b1)
            fail("idle tile not ready for the pixel");
        end else if (shown) begin
          feat_valid = busy;
          feat_preset = 4'(filler);
          trailing++;
        end
        feat_data = (feat_preset == 4'(p)) ? features : $urandom();
        {feat_phase, feat_column} = 12'(presented);
        presented += int'(feat_valid);
      end
      if (written_at < 0 && origin >= 0 && cycle + 1 == origin + offset) begin
        pw_valid = 1'b1;
        pw_address = {6'(word), 3'(lane)};
        pw_data = new_lane;
      end
      @(posedge clk);
      #0.1;
      if (pw_valid)
        written_at = cycle;
      pw_valid = 1'b0;
    end

    drain();
    splitting = 1'b0;
    written_after = written_at - split_taken_at;
    split_cases++;
    split_old += int'(split_result == "o");
    split_new += int'(split_result == "n");
  endtask

  initial begin
    int count;
    int start_cycle;
    string line;
    int written_after;
    errors = 0;
    cycle = 0;
    accepted = 0;
    delivered = 0;
    latency_min = 1 << 30;
    last_write = -100;
    last_delivery = 0;
    was_held = 1'b0;
    took_pixel = 1'b0;
    presented = 0;
    splitting = 1'b0;
    split_cases = 0;
    split_old = 0;
    split_new = 0;
    for (int p = 0; p < 16; p++) begin
      outstanding[p] = 0;
      usable[p] = 1'b0;
    end
    feat_valid = 1'b0;
    feat_data = '0;
    feat_phase = '0;
    feat_column = '0;
    feat_preset = '0;
    pw_valid = 1'b0;
    pw_address = '0;
    pw_data = '0;
    kern_ready = 1'b0;
    feat_percent = 0;
    ready_percent = 100;
    writes_on = 1'b0;
    write_gap = 8;
    rst_n = 1'b0;
    repeat (5) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    $display("tile: %0d multipliers, %0d clocks a pixel", MULTIPLIERS, CLOCKS);

    $display("tile: loading 16 presets through lane writes");
    for (int w = 0; w < 64; w++) begin
      for (int l = 0; l < 8; l++) begin
        write_lane(w, l);
        repeat (7) @(posedge clk);
        #0.1;
      end
    end

    $display("tile: full-rate stream without back-pressure");
    use_presets(0, 7);
    feat_percent = 100;
    ready_percent = 100;
    traffic(100);
    count = accepted;
    start_cycle = cycle;
    traffic(400);
    $display("tile: %0d pixels accepted in %0d cycles", accepted - count, cycle - start_cycle);
    if ((accepted - count) * CLOCKS < cycle - start_cycle - CLOCKS)
      fail("stream slower than one pixel per CLOCKS cycles");
    drain();
    $display("tile: shortest accept-to-take latency %0d cycles", latency_min);

    $display("tile: lane writes to word 3 of the pixel's preset around its take");

    // Set the scale of these presets to 12, the top of their range, so that
    // small logit changes reach the kernel
    for (int n = 0; n < 4; n++) begin
      int p;
      p = SPLIT_PRESET[n];
      pw_valid = 1'b1;
      pw_address = {6'(4 * p + 3), 3'd7};
      pw_data = {shadow[4 * p + 3][255:240], 8'd12, shadow[4 * p + 3][231:224]};
      @(posedge clk);
      #0.1;
      pw_valid = 1'b0;
      repeat (7) @(posedge clk);
      #0.1;
    end

    // Report each case as the write's edge less the pixel's take, then o or n
    // for the word that the kernel matched
    for (int lane = 0; lane < 8; lane++) begin
      for (int delay = 0; delay < CLOCKS; delay++) begin
        line = "";
        for (int offset = -3; offset <= 12; offset++) begin
          write_split(SPLIT_PRESET[(offset + 3) % 4], lane, offset, delay, 1'b0, written_after);
          line = {line, $sformatf(" %0d%c", written_after, split_result)};
        end
        $display("tile: idle, lane %0d, delay %0d:%s", lane, delay, line);
      end
      line = "";
      for (int offset = 0; offset <= 20; offset++) begin
        write_split(SPLIT_PRESET[offset % 4], lane, offset, 0, 1'b1, written_after);
        line = {line, $sformatf(" %0d%c", written_after, split_result)};
      end
      $display("tile: busy, lane %0d:%s", lane, line);
    end
    $display("tile: %0d write cases, %0d kernels of the old word, %0d of the new word",
             split_cases, split_old, split_new);

    $display("tile: random stream, back-pressure and writes to unused presets");
    feat_percent = 70;
    ready_percent = 60;
    writes_on = 1'b1;
    write_gap = 8;
    traffic(6000);
    use_presets(8, 15);
    ready_percent = 30;
    traffic(6000);
    $display("tile: %0d accepted, %0d delivered, %0d errors", accepted, delivered, errors);

    $display("tile: kernel ready low for 600 cycles");
    feat_percent = 100;
    ready_percent = 0;
    traffic(600);
    if (feat_ready !== 1'b0)
      fail("feat_ready still high under long back-pressure");
    $display("tile: %0d pixels held in the tile", expected.size());
    ready_percent = 100;
    traffic(200);

    $display("tile: full-rate stream with a write every 8 cycles");
    feat_percent = 100;
    ready_percent = 100;
    use_presets(0, 7);
    count = accepted;
    start_cycle = cycle;
    writes_on = 1'b1;
    write_gap = 8;
    traffic(800);
    $display("tile: %0d pixels accepted in %0d cycles", accepted - count, cycle - start_cycle);
    writes_on = 1'b0;

    $display("tile: reset in mid-traffic");
    feat_percent = 80;
    ready_percent = 50;
    traffic(300);
    rst_n = 1'b0;
    feat_valid = 1'b0;
    @(posedge clk);
    #0.1;
    expected.delete();
    for (int p = 0; p < 16; p++)
      outstanding[p] = 0;
    repeat (3) begin
      @(posedge clk);
      #0.1;
      if (kern_valid !== 1'b0 || feat_ready !== 1'b0)
        fail("handshake active during reset");
    end
    rst_n = 1'b1;
    repeat (40) begin
      @(posedge clk);
      #0.1;
      if (kern_valid !== 1'b0)
        fail("kernel after reset without a pixel");
    end
    traffic(2000);
    drain();

    $display("tile: %0d accepted, %0d delivered, %0d errors", accepted, delivered, errors);
    if (errors == 0 && expected.size() == 0 && delivered > 2000)
      $display("PASS kpn_gen MULTIPLIERS=%0d", MULTIPLIERS);
    else
      $display("FAIL kpn_gen MULTIPLIERS=%0d", MULTIPLIERS);
    $finish;
  end

endmodule
