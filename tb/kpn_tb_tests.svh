// Kellyite-KPN testbench runs

// Workload: full-rate stripe and throughput figure
task automatic test_workload();
  kpn_frame frame;
  load_preset(0, random_preset(1));
  frame = new_frame(960, 16, 0, 1);
  frame.measure = 1;
  $display("workload: W 960, H 16, both streams always valid");
  schedule(frame);
  wait_idle();
  if (measured_clocks == 0)
    fail("workload: no row was measured");
  else
    $display("FIGURE pixels_per_kclock %0d", (measured_pixels * 1000 + measured_clocks / 2) / measured_clocks);
  if (measured_clocks != measured_pixels)
    fail($sformatf("workload: %0d pixels of the measured rows left over %0d clocks, not one per clock",
                   measured_pixels, measured_clocks));
  $display("workload: luma waited %0d clocks, features %0d", luma_waits, feat_waits);
endtask

// Random TVALID gaps on both sources
task automatic test_stalls();
  load_preset(1, random_preset(0));
  load_preset(2, random_preset(2));
  $display("stalls: luma 70%%, features 45%% valid, two frames of 40 x 10");
  luma_valid_percent = 70;
  feat_valid_percent = 45;
  schedule(new_frame(40, 10, 1, 0));
  schedule(new_frame(40, 10, 2, 3));
  wait_idle();
  $display("stalls: luma 35%%, features 95%% valid, 23 x 6 and 8 x 4");
  luma_valid_percent = 35;
  feat_valid_percent = 95;
  schedule(new_frame(23, 6, 1, 1));
  schedule(new_frame(8, 4, 2, 2));
  wait_idle();
  luma_valid_percent = 100;
  feat_valid_percent = 100;
endtask

// Stripe geometry back to back
task automatic test_geometry();
  int widths [7] = '{957, 960, 100, 960, 8, 8, 13};
  int heights [7] = '{16, 16, 16, 16, 135, 2160, 1};
  load_preset(3, random_preset(2));
  load_preset(4, random_preset(4));
  for (int index = 0; index < 7; index++) begin
    $display("geometry: frame W %0d, H %0d", widths[index], heights[index]);
    schedule(new_frame(widths[index], heights[index], 3 + index % 2, index));
  end
  wait_idle();
  if (schedule_gaps != 0)
    fail($sformatf("geometry: %0d frames did not follow the previous one back to back", schedule_gaps));
endtask

// Feature pauses mid-row and at frame start
task automatic test_pauses();
  kpn_frame frames [3];
  load_preset(5, random_preset(1));
  for (int index = 0; index < 3; index++)
    frames[index] = new_frame(128, 8, 5, index);
  frames[0].feat_pause[0] = 20;
  frames[0].feat_pause[2 * 128 + 50] = 200;
  frames[0].feat_pause[5 * 128 + 100] = 1000;
  frames[1].feat_pause[0] = 1000;
  frames[1].feat_pause[3 * 128 + 17] = 20;
  frames[2].feat_pause[0] = 200;
  frames[2].feat_pause[6 * 128 + 127] = 200;
  $display("pauses: features paused 20, 200 and 1000 clocks, three frames of 128 x 8");
  for (int index = 0; index < 3; index++)
    schedule(frames[index]);
  wait_idle();
  $display("pauses: luma waited %0d clocks on kernels", luma_waits);
  if (luma_waits < 500)
    fail("pauses: the luma source hardly waited, so the pauses did not reach the kernel check");
endtask

// Tie presets
// Pair q of a level is taps i and i + 2^level with i = q * 2^(level+1), the two taps that
// a pairwise maximum compares first at that level. Both take projection weight 1 from the
// features set in the bits of q + 1, and every other tap has weight 0.
function automatic int tie_pairs(int level);
  return (TAPS - 1 - (1 << level)) / (2 << level) + 1;
endfunction

function automatic preset_t tie_preset(int level, int scale);
  preset_t preset = '0;
  logic [3:0] pattern;
  int tap;
  for (int q = 0; q < tie_pairs(level); q++) begin
    pattern = 4'(q + 1);
    for (int side = 0; side < 2; side++) begin
      tap = q * (2 << level) + side * (1 << level);
      for (int j = 0; j < 4; j++)
        preset[256 * j + 8 * tap +: 8] = {7'd0, pattern[j]};
    end
  end
  preset[768 + 232 +: 8] = 8'(scale);
  return preset;
endfunction

// Make pair q the maximum
// The tie lies at 64 n + 32 for n selected features. Bit 5 is set so that a compare that
// loses a low bit picks the wrong tap.
function automatic logic [31:0] tie_features(int q);
  logic [3:0] pattern = 4'(q + 1);
  logic [31:0] features;
  int top = 0;
  for (int j = 0; j < 4; j++) begin
    features[8 * j +: 8] = pattern[j] ? 8'sd64 : -8'sd64;
    if (pattern[j])
      top = j;
  end
  features[8 * top +: 8] = 8'sd96;
  return features;
endfunction

// Frame on a tie preset, cycling through its pairs, on luma of 0 and 1023
function automatic kpn_frame tie_frame(int preset, int level);
  kpn_frame frame = new(frame_counter, 48, 4, preset);
  frame_counter++;
  frame.fill(2);
  foreach (frame.feat[index])
    frame.feat[index] = tie_features(index % tie_pairs(level));
  frame.predict(preset_contents(preset));
  return frame;
endfunction

// Load all presets while streaming, then switch preset
task automatic test_presets();
  bit loaded = 0;
  real started;
  kpn_frame first;
  load_preset(0, random_preset(3));
  first = new_frame(480, 16, 0, 0);
  first.measure = 1;
  schedule(first);
  $display("presets: loading all 16 presets during 480 x 16 frames with preset 0");
  started = $realtime;
  fork
    begin
      kpn_frame frame;
      while (!loaded) begin
        if (luma_queue.size() == 0) begin
          frame = new_frame(480, 16, 0, frame_counter);
          frame.measure = 1;
          schedule(frame);
        end
        @(negedge clk);
      end
    end
    begin
      for (int preset = 0; preset < 16; preset++) begin
        if (preset == 0)
          load_preset(0, preset_contents(0));
        else
          load_preset(preset, random_preset(preset));
      end
      loaded = 1;
    end
  join
  $display("presets: 512 preset writes took %0.0f ns, %0d pixels per kclock meanwhile", $realtime - started,
           measured_clocks == 0 ? 0 : (measured_pixels * 1000 + measured_clocks / 2) / measured_clocks);
  $display("presets: switching to preset 9, then 15");
  begin
    kpn_frame frame = new_frame(480, 8, 9, 1);
    schedule(frame);
    frame = new_frame(480, 8, 15, 2);
    schedule(frame);
  end
  wait_idle();

  // the smallest tap must win every tie at the maximum
  $display("presets: logits tied at the maximum, on pairs of taps 1, 2 and 4 apart");
  for (int level = 0; level < 3; level++)
    load_preset(1 + level, tie_preset(level, 32 + 96 * level));
  for (int level = 0; level < 3; level++)
    schedule(tie_frame(1 + level, level));
  wait_idle();
endtask

function automatic string outcome(apb_result_t result);
  string how = "normally";
  if (result.aborted)
    return "was abandoned";
  if (result.error)
    how = "with PSLVERR";
  return $sformatf("completed %s after %0d waits", how, result.waits);
endfunction

// Restart after a core reset with a frame of its own
task automatic restart_frame(int preset);
  schedule(new_frame(random_range(8, 40), random_range(1, 6), preset, random_range(0, 3)));
  wait_idle();
endtask

// Core reset alone
task automatic test_core_reset();
  kpn_frame frame;
  kpn_frame next;
  apb_result_t result;
  bit landed;
  bit checks_done;
  int offset;
  load_preset(6, random_preset(0));
  load_preset(7, random_preset(3));

  // WIDTH writes from 2 pclk cycles after rst_n falls to 4 cycles before it, then a HEIGHT read
  for (int round = 0; round < 8; round++) begin
    offset = (round == 7) ? 2 : round - 2;
    frame = new_frame(48, 8, 6, round);
    schedule(frame);
    wait_luma_beat(frame, random_range(150, 500));
    @(negedge pclk);
    fork
      begin
        repeat (offset < 0 ? -offset : 0) @(negedge pclk);
        if (round == 7)
          apb_access(1'b0, ADDR_HEIGHT, 32'd0, result);
        else
          apb_access(1'b1, ADDR_WIDTH, 32'd200, result);
      end
      begin
        repeat (offset < 0 ? 1 : offset + 1) @(negedge pclk);
        #(real'(random_range(0, 9000)) / 1000.0);
        core_reset_pulse(40.0);
      end
    join
    if (offset < 0)
      $display("core_reset: WIDTH write %0d pclk cycles after rst_n falls, mid-traffic, which %s", -offset,
               outcome(result));
    else
      $display("core_reset: rst_n %0d pclk cycles into a %s mid-traffic, which %s", offset,
               round == 7 ? "HEIGHT read" : "WIDTH write", outcome(result));
    if (round == 7 && !result.error && result.data != 32'd8 && result.data != 32'd2160)
      fail($sformatf("core_reset: HEIGHT read across rst_n returned %0d", result.data));
    flush_after_core_reset();
    wait_core_ready();
    check_reset_values();
    restart_frame(7);
  end

  // accesses while the pclk side sees the reset, and in the first cycle after it
  $display("core_reset: accesses during rst_n and in the first cycle after it");
  frame = new_frame(48, 8, 6, 1);
  schedule(frame);
  wait_luma_beat(frame, random_range(150, 500));
  checks_done = 0;
  fork
    core_reset_pulse(160.0);
    begin
      #40.0;
      apb_check(ADDR_APB_STATUS, 32'd1);
      apb_access(1'b1, ADDR_HEIGHT, 32'd7, result);
      if (!result.error || result.waits != 0)
        fail($sformatf("core_reset: HEIGHT write in reset gave PSLVERR %b after %0d waits",
                       result.error, result.waits));
      apb_access(1'b0, ADDR_PRESET, 32'd0, result);
      if (!result.error || result.waits != 0)
        fail("core_reset: PRESET read in reset did not complete at once with PSLVERR");
      checks_done = 1;
    end
    begin
      @(posedge rst_n);
      if (!checks_done)
        fail("core_reset: accesses in reset still running at the end of the reset");
      apb_chained = 1;
      apb_access(1'b1, ADDR_WIDTH, 32'd300, result);
      landed = !result.error;
    end
  join
  flush_after_core_reset();
  wait_core_ready();
  apb_check(ADDR_WIDTH, landed ? 32'd300 : 32'd960);
  apb_check(ADDR_HEIGHT, 32'd2160);
  $display("core_reset: write in the first cycle after rst_n %s", outcome(result));
  reg_width = landed ? 300 : 960;
  restart_frame(6);

  // reset in the last row while the next frame's features are accepted
  $display("core_reset: rst_n in the last row with the next frame's features accepted");
  frame = new_frame(64, 6, 7, 2);
  next = new_frame(64, 6, 7, 3);
  schedule(frame);
  schedule(next);
  wait_luma_beat(frame, 9 * 68 + 20);
  while (!next.feat_started)
    @(negedge clk);
  if (frame.luma_done)
    fail("core_reset: the luma frame ended before the features of the next one were taken");
  core_reset_pulse(40.0);
  flush_after_core_reset();
  wait_core_ready();
  check_reset_values();
  restart_frame(7);
  restart_frame(6);
endtask

// APB reset alone, streams running
task automatic test_apb_reset();
  kpn_frame frame;
  apb_result_t result;
  logic [31:0] value;
  load_preset(8, random_preset(1));
  frame = new_frame(64, 60, 8, 0);
  schedule(frame);
  wait_luma_beat(frame, 300);
  for (int offset = 0; offset < 5; offset++) begin
    @(negedge pclk);
    fork
      apb_access(1'b1, ADDR_HEIGHT, 32'd2000 + offset, result);
      begin
        repeat (offset + 1) @(negedge pclk);
        #(real'(random_range(0, 9000)) / 1000.0);
        apb_reset_pulse(40.0);
      end
    join
    $display("apb_reset: presetn %0d pclk cycles into a HEIGHT write, streams running, which %s",
             offset, outcome(result));

    // access in the first cycle after the reset
    apb_chained = 1;
    case (offset)
      0: apb_check(ADDR_ID, ID_VALUE);
      1: apb_write(ADDR_PRESET, 32'd8);
      4: apb_check(ADDR_STATUS, 32'd0);
      default: begin
        apb_read(ADDR_HEIGHT, value);
        if (value != 32'(reg_height) && value != 32'd2000 + offset)
          fail($sformatf("apb_reset: HEIGHT reads %0d after an interrupted write", value));
      end
    endcase
    apb_write(ADDR_HEIGHT, reg_height);
    apb_check(ADDR_HEIGHT, reg_height);
  end

  $display("apb_reset: access started while presetn is low");
  fork
    apb_reset_pulse(40.0);
    begin
      #15.0;
      apb_check(ADDR_WIDTH, reg_width);
    end
  join
  if (frame.luma_done)
    fail("apb_reset: the frame ended before the resets were done");
  wait_idle();
  restart_frame(8);
endtask

// Random activity on the APB while the streams run
bit background_stop = 0;

task automatic background_apb();
  apb_result_t result;
  int choice;
  while (!background_stop) begin
    choice = random_range(0, 5);
    case (choice)
      0: apb_access(1'b0, ADDR_ID, 32'h0, result);
      1: apb_access(1'b0, ADDR_STATUS, 32'h0, result);
      2: apb_access(1'b0, ADDR_WIDTH, 32'h0, result);
      3: apb_access(1'b1, ADDR_WIDTH, reg_width, result);
      4: apb_access(1'b1, ADDR_PRESET, reg_preset, result);
      default: apb_access(1'b0, ADDR_PRESET_DATA + 12'(4 * random_range(0, 511)), 32'h0, result);
    endcase
    repeat (random_range(0, 3)) @(negedge pclk);
  end
endtask

// Both resets together at minimum length
task automatic test_both_resets();
  kpn_frame frame;
  load_preset(9, random_preset(2));
  for (int round = 0; round < 4; round++) begin
    frame = new_frame(random_range(16, 80), random_range(4, 10), 9, round);
    $display("both_resets: round %0d, frame %0d x %0d", round, frame.width, frame.height);
    schedule(frame);
    background_stop = 0;
    fork
      background_apb();
      begin
        wait_luma_beat(frame, random_range(0, frame.luma_beats() - 1));
        #(real'(random_range(0, 20000)) / 1000.0);
        background_stop = 1;
        fork
          core_reset_pulse(40.0);
          apb_reset_pulse(40.0);
        join
      end
    join
    flush_after_core_reset();
    wait_core_ready();
    check_reset_values();
    restart_frame(9);
  end
endtask

// Framing errors
task automatic framing_case(string name, int stream, kpn_frame frame);
  logic [31:0] bit_mask = (stream == 0) ? 32'd1 : 32'd2;
  logic [31:0] other_mask = (stream == 0) ? 32'd2 : 32'd1;
  $display("framing: %s", name);
  schedule(frame);
  wait_idle();
  apb_check(ADDR_STATUS, bit_mask);
  apb_write(ADDR_STATUS, other_mask | 32'd4);
  apb_check(ADDR_STATUS, bit_mask);
  apb_write(ADDR_STATUS, bit_mask);
  apb_check(ADDR_STATUS, 32'd0);
endtask

task automatic test_framing();
  kpn_frame frame;
  load_preset(10, random_preset(1));
  apb_check(ADDR_STATUS, 32'd0);

  frame = new_frame(16, 4, 10, 0);
  frame.luma_flip_user = 0;
  framing_case("luma TUSER missing on the first beat", 0, frame);
  frame = new_frame(16, 4, 10, 1);
  frame.luma_flip_user = 20 * 3 + 7;
  framing_case("luma TUSER on a later beat", 0, frame);
  frame = new_frame(16, 4, 10, 2);
  frame.luma_flip_last = 20 * 5 + 19;
  framing_case("luma TLAST missing at a row end", 0, frame);
  frame = new_frame(16, 4, 10, 3);
  frame.luma_flip_last = 20 * 2 + 4;
  framing_case("luma TLAST early", 0, frame);

  frame = new_frame(16, 4, 10, 0);
  frame.feat_flip_user = 0;
  framing_case("feature TUSER missing on the first beat", 1, frame);
  frame = new_frame(16, 4, 10, 1);
  frame.feat_flip_user = 16 * 2 + 3;
  framing_case("feature TUSER on a later beat", 1, frame);
  frame = new_frame(16, 4, 10, 2);
  frame.feat_flip_last = 16 * 4 - 1;
  framing_case("feature TLAST missing at the last row end", 1, frame);
  frame = new_frame(16, 4, 10, 3);
  frame.feat_flip_last = 16 * 1 + 9;
  framing_case("feature TLAST early", 1, frame);

  // clear while errors keep coming on both streams
  $display("framing: W1C while every beat carries TUSER");
  frame = new_frame(32, 40, 10, 0);
  frame.luma_user_from = 40;
  frame.luma_user_to = 1400;
  frame.feat_user_from = 40;
  frame.feat_user_to = 1000;
  schedule(frame);
  wait_luma_beat(frame, 200);
  apb_check(ADDR_STATUS, 32'd3);
  apb_write(ADDR_STATUS, 32'd3);
  apb_check(ADDR_STATUS, 32'd3);
  wait_idle();
  apb_write(ADDR_STATUS, 32'd3);
  apb_check(ADDR_STATUS, 32'd0);

  // clean frame leaves the bits clear
  schedule(new_frame(16, 4, 10, 1));
  wait_idle();
  apb_check(ADDR_STATUS, 32'd0);
endtask

// Register map
task automatic test_registers();
  logic [11:0] unmapped [7] = '{12'h008, 12'h00C, 12'h020, 12'h024, 12'h100, 12'h400, 12'h7FC};
  apb_result_t result;
  load_preset(11, random_preset(0));

  $display("registers: identity, reset values and ranges");
  apb_access(1'b0, ADDR_ID, 32'h0, result);
  if (result.data !== ID_VALUE || result.error || result.waits != 0)
    fail($sformatf("registers: ID read %h, PSLVERR %b, %0d waits", result.data, result.error, result.waits));
  apb_access(1'b0, ADDR_APB_STATUS, 32'h0, result);
  if (result.data !== 32'd0 || result.error || result.waits != 0)
    fail($sformatf("registers: APB_STATUS read %h, PSLVERR %b, %0d waits", result.data, result.error, result.waits));
  check_reset_values();

  apb_write(ADDR_WIDTH, 32'd8);
  apb_check(ADDR_WIDTH, 32'd8);
  apb_write(ADDR_WIDTH, 32'd7, 1);
  apb_write(ADDR_WIDTH, 32'd961, 1);
  apb_write(ADDR_WIDTH, 32'd0, 1);
  apb_write(ADDR_WIDTH, 32'd1023, 1);
  apb_check(ADDR_WIDTH, 32'd8);
  apb_write(ADDR_WIDTH, 32'd960);
  apb_check(ADDR_WIDTH, 32'd960);
  apb_write(ADDR_WIDTH, 32'hFFFF_FC00 | 32'd100);
  apb_check(ADDR_WIDTH, 32'd100);

  apb_write(ADDR_HEIGHT, 32'd1);
  apb_check(ADDR_HEIGHT, 32'd1);
  apb_write(ADDR_HEIGHT, 32'd0, 1);
  apb_write(ADDR_HEIGHT, 32'd2161, 1);
  apb_write(ADDR_HEIGHT, 32'd4095, 1);
  apb_check(ADDR_HEIGHT, 32'd1);
  apb_write(ADDR_HEIGHT, 32'd2160);
  apb_check(ADDR_HEIGHT, 32'd2160);
  apb_write(ADDR_HEIGHT, 32'hFFFF_F000 | 32'd5);
  apb_check(ADDR_HEIGHT, 32'd5);

  apb_write(ADDR_PRESET, 32'hFFFF_FFF7);
  apb_check(ADDR_PRESET, 32'd7);
  apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
  apb_check(ADDR_STATUS, 32'd0);
  apb_write(ADDR_ID, 32'h1234_5678);
  apb_check(ADDR_ID, ID_VALUE);
  apb_write(ADDR_APB_STATUS, 32'hFFFF_FFFF);
  apb_check(ADDR_APB_STATUS, 32'd0);

  $display("registers: unmapped addresses and PRESET_DATA reads");
  foreach (unmapped[index]) begin
    apb_check(unmapped[index], 32'd0, 1);
    apb_write(unmapped[index], 32'hFFFF_FFFF, 1);
  end
  apb_check(12'h800, 32'd0);
  apb_check(12'hFFC, 32'd0);
  apb_check(12'hA44, 32'd0);
  apb_check(ADDR_WIDTH, 32'd100);
  apb_check(ADDR_HEIGHT, 32'd5);
  apb_check(ADDR_PRESET, 32'd7);
  apb_check(ADDR_WIDTH | 12'h3, 32'd100);
  apb_write(ADDR_HEIGHT | 12'h2, 32'd6);
  apb_check(ADDR_HEIGHT, 32'd6);

  $display("registers: back-to-back core accesses");
  apb_write(ADDR_WIDTH, 32'd77, 0, 1);
  apb_write(ADDR_HEIGHT, 32'd3, 0, 1);
  apb_write(ADDR_PRESET, 32'd11, 0, 1);
  apb_check(ADDR_WIDTH, 32'd77, 0, 1);
  apb_write(ADDR_WIDTH, 32'd5, 1, 1);
  apb_check(ADDR_HEIGHT, 32'd3, 0, 1);
  apb_check(ADDR_ID, ID_VALUE, 0, 1);
  apb_check(ADDR_PRESET, 32'd11, 0, 1);
  apb_check(ADDR_STATUS, 32'd0, 0, 1);
  apb_check(ADDR_WIDTH, 32'd77);
  reg_width = 77;
  reg_height = 3;
  reg_preset = 11;

  $display("registers: frames with the written geometry");
  schedule(new_frame(77, 3, 11, 0));
  schedule(new_frame(8, 2, 11, 1));
  wait_idle();
endtask

// Random frames, geometry, presets and source gaps
task automatic test_random();
  kpn_frame frame;
  int width;
  int height;
  int percents [4] = '{100, 90, 60, 30};
  load_preset(12, random_preset(0));
  load_preset(13, random_preset(2));
  load_preset(14, random_preset(4));
  for (int index = 0; index < 8; index++) begin
    if (index == 0 || index == 4) begin
      width = (index == 0) ? 960 : random_range(940, 959);
      height = random_range(3, 5);
    end else begin
      width = random_range(8, 200);
      height = random_range(1, 12);
    end
    frame = new_frame(width, height, 12 + random_range(0, 2), random_range(0, 3));
    if (random_range(0, 1) == 1)
      frame.feat_pause[random_range(0, frame.feat_beats() - 1)] = random_range(1, 300);
    if (random_range(0, 1) == 1)
      frame.luma_pause[random_range(0, frame.luma_beats() - 1)] = random_range(1, 100);
    luma_valid_percent = percents[random_range(0, 3)];
    feat_valid_percent = percents[random_range(0, 2)];
    $display("random: frame %0d x %0d, preset %0d, luma %0d%%, features %0d%% valid",
             width, height, frame.preset, luma_valid_percent, feat_valid_percent);
    schedule(frame);
  end
  wait_idle();
  luma_valid_percent = 100;
  feat_valid_percent = 100;
endtask
