// Kellyite-KPN top-level testbench
`timescale 1ns/1ps

module kpn_tb;
  import kpn_tb_pkg::*;

  // Clocks
  real clk_period_ns = 0.8417;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    forever #(clk_period_ns / 2.0) clk = !clk;
  end

  always #5.0 pclk = !pclk;

  longint cycle = 0;
  longint pclk_cycle = 0;

  always @(posedge clk)
    cycle = cycle + 1;

  always @(posedge pclk)
    pclk_cycle = pclk_cycle + 1;

  // Device under test
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic luma_tvalid = 1'b0;
  wire luma_tready;
  logic [15:0] luma_tdata = '0;
  logic luma_tlast = 1'b0;
  logic luma_tuser = 1'b0;
  logic feat_tvalid = 1'b0;
  wire feat_tready;
  logic [31:0] feat_tdata = '0;
  logic feat_tlast = 1'b0;
  logic feat_tuser = 1'b0;
  wire filt_tvalid;
  wire [15:0] filt_tdata;
  wire filt_tlast;
  wire filt_tuser;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [53:0] scan_out;

  kpn_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .s_axis_luma_tvalid(luma_tvalid),
    .s_axis_luma_tready(luma_tready),
    .s_axis_luma_tdata(luma_tdata),
    .s_axis_luma_tlast(luma_tlast),
    .s_axis_luma_tuser(luma_tuser),
    .s_axis_feat_tvalid(feat_tvalid),
    .s_axis_feat_tready(feat_tready),
    .s_axis_feat_tdata(feat_tdata),
    .s_axis_feat_tlast(feat_tlast),
    .s_axis_feat_tuser(feat_tuser),
    .m_axis_filt_tvalid(filt_tvalid),
    .m_axis_filt_tdata(filt_tdata),
    .m_axis_filt_tlast(filt_tlast),
    .m_axis_filt_tuser(filt_tuser),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(54'd0),
    .scan_out(scan_out)
  );

  // Failures
  int errors = 0;
  longint last_progress = 0;
  real watchdog_ns = 3.0e5;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns, clock %0d: %s", $realtime, cycle, message);
    if (errors >= 5)
      $fatal(1, "BENCH FAIL: stopping after %0d errors", errors);
  endfunction

  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns)
        $fatal(1, "BENCH FAIL: watchdog, test still running at %0.0f ns", $realtime);
      if (cycle - last_progress > 20000)
        $fatal(1, "BENCH FAIL: no beat or APB transfer for %0d clocks", cycle - last_progress);
    end
  end

  // Reset state seen by the checkers
  bit judge_outputs = 0;
  bit core_reset_low = 1;
  longint core_fall_cycle = 0;
  longint core_rise_cycle = -100;
  bit apb_reset_low = 1;
  longint apb_fall_cycle = 0;
  longint apb_rise_cycle = -100;

  // Scoreboard
  typedef struct {
    int frame;
    int x;
    int y;
    logic [9:0] value;
    bit last;
    bit first;
    bit measure;
    longint accepted;
  } pixel_t;

  pixel_t expected [$];
  bit reset_window = 0;
  bit dropping = 0;
  int dropped = 0;
  longint pixels_checked = 0;
  int latency_min = 1000;
  int latency_max = 0;
  longint measured_pixels = 0;
  longint measured_clocks = 0;
  longint row_first = -1;
  longint row_last = -1;
  int row_pixels = 0;
  longint luma_waits = 0;
  longint feat_waits = 0;

  function automatic void luma_accepted(kpn_frame frame, int index);
    int column = index % (frame.width + 4);
    int row = index / (frame.width + 4);
    pixel_t pixel;
    last_progress = cycle;
    if (index == 0)
      frame.luma_started = 1;
    if (column >= 4 && row >= 4) begin
      pixel.frame = frame.id;
      pixel.x = column - 4;
      pixel.y = row - 4;
      pixel.value = frame.filt[pixel.y * frame.width + pixel.x];
      pixel.last = (pixel.x == frame.width - 1);
      pixel.first = (pixel.x == 0 && pixel.y == 0);
      pixel.measure = frame.measure && pixel.y >= 8;
      pixel.accepted = cycle;
      expected.push_back(pixel);
    end
  endfunction

  function automatic void measure_pixel(pixel_t pixel);
    if (pixel.x == 0) begin
      row_first = cycle;
      row_pixels = 0;
    end
    row_pixels++;
    if (pixel.last && row_first >= 0) begin
      measured_pixels += row_pixels;
      measured_clocks += cycle - row_first + 1;
      row_first = -1;
    end
  endfunction

  always @(negedge clk) begin : filtered_monitor
    pixel_t pixel;
    int latency;
    if (judge_outputs) begin
      if ($isunknown(filt_tvalid)) begin
        fail("m_axis_filt_tvalid is unknown");
      end else if (filt_tvalid) begin
        if ($isunknown({filt_tdata, filt_tlast, filt_tuser}))
          fail($sformatf("filtered beat has unknown bits: data %h last %b user %b",
                         filt_tdata, filt_tlast, filt_tuser));
        if (core_reset_low && cycle >= core_fall_cycle + 8)
          fail("m_axis_filt_tvalid high while the core is in reset");
        if (expected.size() == 0 || dropping) begin
          fail($sformatf("extra filtered pixel %h", filt_tdata));
        end else begin
          pixel = expected.pop_front();
          latency = int'(cycle - pixel.accepted);
          if (filt_tdata !== {6'd0, pixel.value} || filt_tlast !== pixel.last || filt_tuser !== pixel.first)
            fail($sformatf("frame %0d pixel (%0d, %0d): expected data %h last %b user %b, got %h %b %b",
                           pixel.frame, pixel.x, pixel.y, pixel.value, pixel.last, pixel.first,
                           filt_tdata, filt_tlast, filt_tuser));
          if (latency > 10)
            fail($sformatf("frame %0d pixel (%0d, %0d) presented %0d clocks after its completing beat",
                           pixel.frame, pixel.x, pixel.y, latency));
          if (latency < latency_min)
            latency_min = latency;
          if (latency > latency_max)
            latency_max = latency;
          pixels_checked++;
          if (pixel.measure)
            measure_pixel(pixel);
        end
      end

      // find missing pixels
      while (expected.size() > 0 && cycle > expected[0].accepted + 10) begin
        pixel = expected.pop_front();
        if (reset_window && pixel.accepted + 10 >= core_fall_cycle) begin
          dropped++;
          dropping = 1;
        end else begin
          fail($sformatf("frame %0d pixel (%0d, %0d) missing %0d clocks after its completing beat",
                         pixel.frame, pixel.x, pixel.y, cycle - pixel.accepted));
        end
      end
    end
  end

  // Stream sources
  kpn_frame luma_queue [$];
  kpn_frame feat_queue [$];
  kpn_frame luma_frame;
  kpn_frame feat_frame;
  int luma_index = 0;
  int feat_index = 0;
  logic luma_ready_seen = 1'b0;
  logic feat_ready_seen = 1'b0;
  int luma_valid_percent = 100;
  int feat_valid_percent = 100;
  longint luma_hold_until = 0;
  longint feat_hold_until = 0;

  always @(negedge clk) begin : luma_source
    logic [18:0] beat;
    if (luma_tvalid && luma_ready_seen === 1'b1 && luma_frame != null) begin
      luma_accepted(luma_frame, luma_index);
      luma_index++;
      if (luma_index == luma_frame.luma_beats()) begin
        luma_frame.luma_done = 1;
        luma_frame = null;
      end
      luma_tvalid = 1'b0;
    end else if (luma_tvalid) begin
      luma_waits++;
    end
    if (!luma_tvalid) begin
      if (luma_frame == null && luma_queue.size() > 0) begin
        luma_frame = luma_queue.pop_front();
        luma_index = 0;
      end
      if (luma_frame != null && cycle >= luma_hold_until) begin
        if (luma_frame.luma_pause.exists(luma_index)) begin
          luma_hold_until = cycle + luma_frame.luma_pause[luma_index];
          luma_frame.luma_pause.delete(luma_index);
        end else if (luma_valid_percent >= 100 || random_range(0, 99) < luma_valid_percent) begin
          beat = luma_frame.luma_beat(luma_index);
          luma_tuser = beat[18];
          luma_tlast = beat[17];
          luma_tdata = beat[15:0];
          luma_tvalid = 1'b1;
        end
      end
    end
    luma_ready_seen = luma_tready;
  end

  always @(negedge clk) begin : feat_source
    logic [33:0] beat;
    if (feat_tvalid && feat_ready_seen === 1'b1 && feat_frame != null) begin
      last_progress = cycle;
      if (feat_index == 0)
        feat_frame.feat_started = 1;
      feat_index++;
      if (feat_index == feat_frame.feat_beats()) begin
        feat_frame.feat_done = 1;
        feat_frame = null;
      end
      feat_tvalid = 1'b0;
    end else if (feat_tvalid) begin
      feat_waits++;
    end
    if (!feat_tvalid) begin
      if (feat_frame == null && feat_queue.size() > 0) begin
        feat_frame = feat_queue.pop_front();
        feat_index = 0;
      end
      if (feat_frame != null && cycle >= feat_hold_until) begin
        if (feat_frame.feat_pause.exists(feat_index)) begin
          feat_hold_until = cycle + feat_frame.feat_pause[feat_index];
          feat_frame.feat_pause.delete(feat_index);
        end else if (feat_valid_percent >= 100 || random_range(0, 99) < feat_valid_percent) begin
          beat = feat_frame.feat_beat(feat_index);
          feat_tuser = beat[33];
          feat_tlast = beat[32];
          feat_tdata = beat[31:0];
          feat_tvalid = 1'b1;
        end
      end
    end
    feat_ready_seen = feat_tready;
  end

  // Stream and reset rules
  always @(negedge clk) begin : stream_rules
    bit held;
    if (cycle >= 6) begin
      held = (core_reset_low && cycle >= core_fall_cycle + 6) ||
             (!core_reset_low && cycle <= core_rise_cycle + 2);
      if (judge_outputs && ($isunknown(luma_tready) || $isunknown(feat_tready)))
        fail("stream TREADY unknown after reset");
      if (held && luma_tready !== 1'b0)
        fail("s_axis_luma_tready high while the core is in reset");
      if (held && feat_tready !== 1'b0)
        fail("s_axis_feat_tready high while the core is in reset");
    end
  end

  always @(negedge pclk) begin : apb_rules
    bit held;
    if (pclk_cycle >= 3) begin
      held = (apb_reset_low && pclk_cycle >= apb_fall_cycle + 4) ||
             (!apb_reset_low && pclk_cycle <= apb_rise_cycle + 1);
      if (held && apb_pready !== 1'b0)
        fail("apb_pready high while the APB logic is in reset");
      if (!apb_reset_low && pclk_cycle > apb_rise_cycle + 1 && $isunknown(apb_pready))
        fail("apb_pready unknown after reset");
    end
  end

  // APB master
  typedef struct {
    logic [31:0] data;
    bit error;
    int waits;
    bit aborted;
  } apb_result_t;

  bit apb_chained = 0;
  int apb_resets = 0;
  longint apb_accesses = 0;

  // Drive the setup phase at the next falling edge, or at once after a chained access.
  // An access that is under way when presetn falls is abandoned, as by a master in that domain.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output apb_result_t result, input bit chain = 0);
    int resets = apb_resets;
    result.data = '0;
    result.error = 0;
    result.waits = 0;
    result.aborted = 0;
    if (!apb_chained)
      @(negedge pclk);
    apb_chained = 0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    while (apb_pready !== 1'b1 && resets == apb_resets) begin
      @(negedge pclk);
      result.waits++;
      if (result.waits > 400) begin
        fail($sformatf("APB access to %h never completed", address));
        break;
      end
    end
    if (resets != apb_resets) begin
      result.aborted = 1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      return;
    end
    result.data = apb_prdata;
    result.error = apb_pslverr;
    if (!write && !result.error && $isunknown(result.data))
      fail($sformatf("APB read of %h returned unknown bits %h", address, result.data));
    if ($isunknown(apb_pslverr))
      fail($sformatf("APB access to %h has an unknown PSLVERR", address));
    apb_accesses++;
    last_progress = cycle;
    @(negedge pclk);
    if (chain) begin
      apb_chained = 1;
    end else begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0,
                           input bit chain = 0);
    apb_result_t result;
    apb_access(1'b1, address, data, result, chain);
    if (!result.aborted && result.error != expect_error)
      fail($sformatf("APB write %h to %h: PSLVERR %b, expected %b", data, address, result.error, expect_error));
  endtask

  task automatic apb_check(input logic [11:0] address, input logic [31:0] value, input bit expect_error = 0,
                           input bit chain = 0);
    apb_result_t result;
    apb_access(1'b0, address, 32'h0, result, chain);
    if (result.aborted)
      fail($sformatf("APB read of %h abandoned by presetn", address));
    else if (result.error != expect_error)
      fail($sformatf("APB read of %h: PSLVERR %b, expected %b", address, result.error, expect_error));
    else if (result.data !== value)
      fail($sformatf("APB read of %h: got %h, expected %h", address, result.data, value));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] value);
    apb_result_t result;
    apb_access(1'b0, address, 32'h0, result);
    if (result.error)
      fail($sformatf("APB read of %h refused", address));
    value = result.data;
  endtask

  // Configuration and presets as the bench believes the core holds them
  int reg_width = 960;
  int reg_height = 2160;
  int reg_preset = 0;
  logic [255:0] preset_words [64];
  logic [7:0] preset_lanes [64];
  int frame_counter = 0;
  kpn_frame last_scheduled;

  initial
    for (int word = 0; word < 64; word++)
      preset_lanes[word] = '0;

  function automatic preset_t preset_contents(int preset);
    for (int j = 0; j < 4; j++)
      if (preset_lanes[4 * preset + j] != 8'hFF)
        $fatal(1, "BENCH FAIL: preset %0d used before it was loaded", preset);
    return {preset_words[4 * preset + 3], preset_words[4 * preset + 2],
            preset_words[4 * preset + 1], preset_words[4 * preset]};
  endfunction

  task automatic load_preset(input int preset, input preset_t contents);
    int word;
    for (int j = 0; j < 4; j++) begin
      word = 4 * preset + j;
      for (int lane = 0; lane < 8; lane++) begin
        apb_write(ADDR_PRESET_DATA + 12'(32 * word + 4 * lane), contents[256 * j + 32 * lane +: 32], 0,
                  !(j == 3 && lane == 7));
        preset_words[word][32 * lane +: 32] = contents[256 * j + 32 * lane +: 32];
        preset_lanes[word][lane] = 1'b1;
      end
    end
  endtask

  function automatic kpn_frame new_frame(int width, int height, int preset, int flavour);
    kpn_frame frame = new(frame_counter, width, height, preset);
    frame_counter++;
    frame.fill(flavour);
    frame.predict(preset_contents(preset));
    return frame;
  endfunction

  int schedule_gaps = 0;

  // Hand a frame to both sources once the registers hold its geometry and preset.
  task automatic schedule(kpn_frame frame);
    if (frame.width != reg_width || frame.height != reg_height || frame.preset != reg_preset) begin
      while (last_scheduled != null && !(last_scheduled.luma_started && last_scheduled.feat_started))
        @(negedge clk);
      if (frame.width != reg_width)
        apb_write(ADDR_WIDTH, frame.width);
      if (frame.height != reg_height)
        apb_write(ADDR_HEIGHT, frame.height);
      if (frame.preset != reg_preset)
        apb_write(ADDR_PRESET, frame.preset);
      reg_width = frame.width;
      reg_height = frame.height;
      reg_preset = frame.preset;
    end
    if (last_scheduled != null && (last_scheduled.luma_done || last_scheduled.feat_done))
      schedule_gaps++;
    luma_queue.push_back(frame);
    feat_queue.push_back(frame);
    last_scheduled = frame;
  endtask

  function automatic bit streams_idle();
    return luma_queue.size() == 0 && feat_queue.size() == 0 && luma_frame == null && feat_frame == null;
  endfunction

  task automatic wait_idle();
    while (!streams_idle() || expected.size() > 0)
      @(negedge clk);
    repeat (16) @(negedge clk);
  endtask

  task automatic wait_luma_beat(kpn_frame frame, int index);
    while (!(frame.luma_done || (luma_frame == frame && luma_index >= index)))
      @(negedge clk);
  endtask

  // Stop both sources and forget the frames in flight.
  function automatic void abort_streams();
    luma_queue.delete();
    feat_queue.delete();
    luma_frame = null;
    feat_frame = null;
    luma_tvalid = 1'b0;
    feat_tvalid = 1'b0;
    luma_hold_until = 0;
    feat_hold_until = 0;
    last_scheduled = null;
  endfunction

  // Resets
  task automatic core_reset_pulse(input real low_ns);
    rst_n = 1'b0;
    core_reset_low = 1;
    core_fall_cycle = cycle;
    reset_window = 1;
    #(low_ns);
    rst_n = 1'b1;
    core_reset_low = 0;
    core_rise_cycle = cycle;
    abort_streams();
  endtask

  task automatic apb_reset_pulse(input real low_ns);
    presetn = 1'b0;
    apb_reset_low = 1;
    apb_fall_cycle = pclk_cycle;
    apb_resets++;
    apb_chained = 0;
    #(low_ns);
    presetn = 1'b1;
    apb_reset_low = 0;
    apb_rise_cycle = pclk_cycle;
  endtask

  // Forget expected pixels after a core reset; each must have been droppable.
  task automatic flush_after_core_reset();
    repeat (4) @(negedge clk);
    while (expected.size() > 0) begin
      if (expected[0].accepted + 10 < core_fall_cycle)
        fail($sformatf("frame %0d pixel (%0d, %0d) accepted well before the reset never left",
                       expected[0].frame, expected[0].x, expected[0].y));
      void'(expected.pop_front());
      dropped++;
    end
    reset_window = 0;
    dropping = 0;
    reg_width = 960;
    reg_height = 2160;
    reg_preset = 0;
  endtask

  task automatic wait_core_ready();
    logic [31:0] value;
    for (int poll = 0; poll < 100; poll++) begin
      apb_read(ADDR_APB_STATUS, value);
      if (value == 32'd0)
        return;
    end
    fail("APB_STATUS still shows the core in reset");
  endtask

  task automatic check_reset_values();
    apb_check(ADDR_WIDTH, 32'd960);
    apb_check(ADDR_HEIGHT, 32'd2160);
    apb_check(ADDR_PRESET, 32'd0);
    apb_check(ADDR_STATUS, 32'd0);
  endtask

  // Model check against the vectors of the Python model
  task automatic check_model_vectors();
    string path = "tests/cases/kernel_vectors.hex";
    logic [1255:0] vectors [0:511];
    kernel_t kernel;
    int count = 0;
    int errors_before = errors;
    void'($value$plusargs("vectors=%s", path));
    for (int index = 0; index < 512; index++)
      vectors[index] = '1;
    $readmemh(path, vectors);
    for (int index = 0; index < 512; index++) begin
      if (vectors[index] === '1)
        break;
      kernel = generate_kernel(vectors[index][1255 -: 32], vectors[index][1223 -: 1024]);
      if (kernel !== vectors[index][199:0])
        fail($sformatf("model vector %0d: kernel %h, expected %h", index, kernel, vectors[index][199:0]));
      if (kernel_sum(kernel) != 256)
        fail($sformatf("model vector %0d sums to %0d", index, kernel_sum(kernel)));
      count++;
    end
    if (count < 100)
      fail($sformatf("only %0d kernel vectors read from %s", count, path));
    $display("model: %0d kernel vectors of the Python model checked, %0d differ", count, errors - errors_before);
  endtask

  // Tests
  `include "kpn_tb_tests.svh"

  initial begin
    automatic string test = "workload";
    automatic int seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    random_seed(seed);
    $display("test %s, seed %0d, clk period %0.4f ns", test, seed, clk_period_ns);
    check_model_vectors();

    // hold both resets from time zero
    #50.0;
    presetn = 1'b1;
    apb_reset_low = 0;
    apb_rise_cycle = pclk_cycle;
    rst_n = 1'b1;
    core_reset_low = 0;
    core_rise_cycle = cycle;
    judge_outputs = 1;
    apb_check(ADDR_ID, ID_VALUE);
    wait_core_ready();

    case (test)
      "workload": test_workload();
      "stalls": test_stalls();
      "geometry": test_geometry();
      "pauses": test_pauses();
      "presets": test_presets();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "both_resets": test_both_resets();
      "framing": test_framing();
      "registers": test_registers();
      "random": test_random();
      default: fail({"unknown test ", test});
    endcase

    wait_idle();
    $display("checked %0d pixels, latency %0d to %0d clocks, %0d dropped by resets, %0d APB transfers",
             pixels_checked, latency_min, latency_max, dropped, apb_accesses);
    if (pixels_checked == 0)
      fail("no pixel was checked");
    if (errors != 0)
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    $display("BENCH PASS");
    $finish(0);
  end

endmodule
