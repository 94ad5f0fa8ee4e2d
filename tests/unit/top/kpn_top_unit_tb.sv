// Top-level unit test: crossings, resets and slot control

`timescale 1ns / 1ps

module kpn_top_unit_tb;

  localparam real CLK_HALF = 0.42085;
  localparam real PCLK_HALF = 5.0;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] APB_STATUS = 12'h004;
  localparam logic [11:0] WIDTH = 12'h010;
  localparam logic [11:0] HEIGHT = 12'h014;
  localparam logic [11:0] PRESET = 12'h018;
  localparam logic [11:0] STATUS = 12'h01C;
  localparam logic [11:0] PRESET_DATA = 12'h800;

  // Pins of the units
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [11:0] paddr = 12'd0;
  logic [31:0] pwdata = 32'd0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;

  logic        luma_tvalid = 1'b0;
  logic        luma_tready;
  logic [9:0]  luma_tdata = 10'd0;
  logic        luma_tlast = 1'b0;
  logic        luma_tuser = 1'b0;
  logic        luma_fetch = 1'b0;
  logic        luma_valid;
  logic [9:0]  luma_data;
  logic        luma_sof;
  logic [9:0]  cfg_width;
  logic [11:0] cfg_height;

  logic        feat_tvalid = 1'b0;
  logic        feat_tready;
  logic [31:0] feat_tdata = 32'd0;
  logic        feat_tlast = 1'b0;
  logic        feat_tuser = 1'b0;
  logic [3:0]       feat_valid;
  logic [3:0]       feat_ready = 4'd0;
  logic [3:0][31:0] feat_data;
  logic [3:0][1:0]  feat_phase;
  logic [3:0][9:0]  feat_column;
  logic [3:0][3:0]  feat_preset;

  logic [3:0]         kern_valid = 4'd0;
  logic [3:0]         kern_ready;
  logic [3:0][199:0]  kern_data = '0;
  logic [3:0][1:0]    kern_phase = '0;
  logic [3:0][9:0]    kern_column = '0;
  logic [1:0]         read_phase [2] = '{2'd0, 2'd0};
  logic [9:0]         read_column [2] = '{10'd0, 10'd0};
  logic               bank_fetch = 1'b0;
  logic [9:0]         bank_fetch_column = 10'd0;
  logic [3:0][199:0]  bank_data;
  logic [3:0][1:0]    written_phase;
  logic [3:0][9:0]    written_column;
  logic               return_valid [2];
  logic [199:0]       return_kernel [2];

  // Internal connections
  logic        core_early_n;
  logic        core_n;
  logic [4:0]  partition_n;
  logic        apb_n;
  logic        core_reset_apb;
  logic        apb_reset_core;
  logic        request;
  logic [9:0]  request_address;
  logic [31:0] request_data;
  logic        request_write;
  logic        acknowledge;
  logic [11:0] response_data;
  logic        response_error;
  logic [9:0]  width;
  logic [11:0] height;
  logic [3:0]  preset;
  logic        pw_valid;
  logic [8:0]  pw_address;
  logic [31:0] pw_data;
  logic        luma_framing_error;
  logic        feat_framing_error;
  logic        injected_feat_error = 1'b0;

  always #(CLK_HALF) clk = ~clk;

  // Run pclk free, or end one low half at a set delay after a clk edge
  bit  pclk_align = 1'b0;
  real pclk_phase = 0.0;

  always begin
    #(PCLK_HALF);
    if (pclk_align) begin
      @(posedge clk);
      #(pclk_phase);
      pclk_align = 1'b0;
    end
    pclk = 1'b1;
    #(PCLK_HALF) pclk = 1'b0;
  end

  kpn_top_reset reset_unit (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_mode      (1'b0),
    .core_early_n   (core_early_n),
    .core_n         (core_n),
    .partition_n    (partition_n),
    .apb_n          (apb_n),
    .core_reset_apb (core_reset_apb),
    .apb_reset_core (apb_reset_core)
  );

  kpn_top_apb apb_unit (
    .pclk            (pclk),
    .rst_n           (apb_n),
    .scan_en         (1'b0),
    .psel            (psel),
    .penable         (penable),
    .pwrite          (pwrite),
    .paddr           (paddr),
    .pwdata          (pwdata),
    .prdata          (prdata),
    .pready          (pready),
    .pslverr         (pslverr),
    .core_reset      (core_reset_apb),
    .request         (request),
    .request_address (request_address),
    .request_data    (request_data),
    .request_write   (request_write),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  kpn_top_registers register_unit (
    .clk                (clk),
    .rst_n              (core_n),
    .scan_en            (1'b0),
    .apb_reset          (apb_reset_core),
    .request            (request),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_write      (request_write),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response_error     (response_error),
    .luma_framing_error (luma_framing_error),
    .feat_framing_error (feat_framing_error | injected_feat_error),
    .width              (width),
    .height             (height),
    .preset             (preset),
    .pw_valid           (pw_valid),
    .pw_address         (pw_address),
    .pw_data            (pw_data)
  );

  kpn_top_luma luma_unit (
    .clk           (clk),
    .rst_early_n   (core_early_n),
    .rst_n         (core_n),
    .s_tvalid      (luma_tvalid),
    .s_tready      (luma_tready),
    .s_tdata       (luma_tdata),
    .s_tlast       (luma_tlast),
    .s_tuser       (luma_tuser),
    .width         (width),
    .height        (height),
    .fetch         (luma_fetch),
    .luma_valid    (luma_valid),
    .luma_data     (luma_data),
    .luma_sof      (luma_sof),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .framing_error (luma_framing_error)
  );

  kpn_top_features feature_unit (
    .clk           (clk),
    .rst_early_n   (core_early_n),
    .rst_n         (core_n),
    .scan_en       (1'b0),
    .s_tvalid      (feat_tvalid),
    .s_tready      (feat_tready),
    .s_tdata       (feat_tdata),
    .s_tlast       (feat_tlast),
    .s_tuser       (feat_tuser),
    .width         (width),
    .height        (height),
    .preset        (preset),
    .feat_valid    (feat_valid),
    .feat_ready    (feat_ready),
    .feat_data     (feat_data),
    .feat_phase    (feat_phase),
    .feat_column   (feat_column),
    .feat_preset   (feat_preset),
    .framing_error (feat_framing_error)
  );

  for (genvar t = 0; t < 4; t++) begin : bank
    kpn_top_bank #(
      .BANK (2'(t))
    ) unit (
      .clk            (clk),
      .rst_n          (core_n),
      .scan_en        (1'b0),
      .kern_valid     (kern_valid[t]),
      .kern_ready     (kern_ready[t]),
      .kern_data      (kern_data[t]),
      .kern_phase     (kern_phase[t]),
      .kern_column    (kern_column[t]),
      .read_phase     (read_phase[t % 2]),
      .read_column    (read_column[t % 2]),
      .fetch          (bank_fetch),
      .fetch_column   (bank_fetch_column),
      .read_data      (bank_data[t]),
      .written_phase  (written_phase[t]),
      .written_column (written_column[t])
    );
  end

  for (genvar s = 0; s < 2; s++) begin : side
    kpn_top_kernel_return #(
      .EAST (1'(s))
    ) unit (
      .clk          (clk),
      .rst_n        (core_n),
      .scan_en      (1'b0),
      .fetch        (bank_fetch),
      .fetch_bank   (bank_fetch_column[1:0]),
      .lower_data   (bank_data[s]),
      .upper_data   (bank_data[s + 2]),
      .kernel_valid (return_valid[s]),
      .kernel       (return_kernel[s])
    );
  end

  int errors = 0;
  bit started = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.3f ns: %s", $realtime, message);
  endfunction

  // ---------------------------------------------------------------------
  // APB master

  // Start the setup phase at once, in a low half of pclk
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output int access_cycles);
    int watchdog;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    access_cycles = 1;
    watchdog = 0;
    while (!pready) begin
      @(negedge pclk);
      access_cycles++;
      watchdog++;
      if (watchdog == 200) begin
        fail($sformatf("APB access to 0x%03h never completes", address));
        break;
      end
    end
    read_data = prdata;
    error = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int access_cycles);
    @(negedge pclk);
    apb_transfer(write, address, data, read_data, error, access_cycles);
  endtask

  task automatic apb_read(input logic [11:0] address, input logic [31:0] expected, input bit expected_error);
    logic [31:0] data;
    bit error;
    int cycles;
    apb_access(1'b0, address, 32'd0, data, error, cycles);
    if (error !== expected_error || data !== expected)
      fail($sformatf("read 0x%03h gave 0x%08h err %0d, expected 0x%08h err %0d",
                     address, data, error, expected, expected_error));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expected_error);
    logic [31:0] unused;
    bit error;
    int cycles;
    apb_access(1'b1, address, data, unused, error, cycles);
    if (error !== expected_error)
      fail($sformatf("write 0x%03h = 0x%08h gave err %0d, expected %0d", address, data, error, expected_error));
  endtask

  // Never complete an access once the APB logic has been reset, and let no
  // access wait while the core is seen in reset
  logic apb_n_before = 1'b0;
  bit   access_pending = 1'b0;

  always @(negedge pclk) begin
    if (started && !apb_n && !apb_n_before && pready)
      fail("PREADY high while the APB logic is in reset");
    if (started && access_pending && apb_n && apb_n_before && core_reset_apb && !pready)
      fail("an access waits while the core is in reset");
    access_pending = psel && !pready && apb_n && core_reset_apb;
    apb_n_before = apb_n;
  end

  // ---------------------------------------------------------------------
  // Reset sequence of the stream TREADYs

  int core_reset_cycles = 0;
  int tready_low_cycles = 0;

  always @(negedge clk) begin
    if (started && !core_n && (luma_tready || feat_tready))
      fail("stream TREADY high in a cycle whose edge resets the top logic");
    if (started && partition_n !== {5{core_n}})
      fail("partition reset differs from the top reset");
  end

  // ---------------------------------------------------------------------
  // Preset write broadcast

  int pw_pulses = 0;
  logic [8:0] last_pw_address;
  logic [31:0] last_pw_data;

  always @(negedge clk) begin
    if (pw_valid) begin
      pw_pulses++;
      last_pw_address = pw_address;
      last_pw_data = pw_data;
    end
  end

  // ---------------------------------------------------------------------
  // Luma stream: driver and cycle model of the position, credit and TREADY

  bit         luma_run = 1'b0;
  int         luma_valid_percent = 100;
  int         luma_fetch_percent = 50;
  int         luma_frame_width = 8;
  int         luma_frame_height = 1;
  int         luma_send_column = 0;
  int         luma_send_row = 0;
  bit         luma_corrupt_user = 1'b0;
  int         model_column = 0;
  int         model_row = 0;
  int         model_width = 960;
  int         model_height = 2160;
  int         model_credit = 0;
  bit         model_fetch_registered = 1'b0;
  bit         expected_luma_tready = 1'b0;
  bit         expected_luma_valid = 1'b0;
  bit         expected_luma_sof = 1'b0;
  logic [9:0] expected_luma_data;
  int         fetches_issued = 0;
  int         completing_accepted = 0;
  int         completing_stalls = 0;
  int         luma_frames_done = 0;
  bit         luma_checks = 1'b0;

  function automatic bit is_completing(int column, int row);
    return column >= 4 && row >= 4;
  endfunction

  // Each block below runs in the middle of a cycle: it checks the outputs of
  // the cycle, drives the inputs for the next edge, then steps its model over
  // that edge with those inputs and the outputs it has just checked.
  bit luma_taken = 1'b0;

  always @(negedge clk) begin
    bit completing;
    bit last_column;
    if (luma_checks) begin
      if (luma_tready !== expected_luma_tready)
        fail($sformatf("luma TREADY %0d, model %0d at (%0d, %0d) credit %0d",
                       luma_tready, expected_luma_tready, model_column, model_row, model_credit));
      if (luma_valid !== expected_luma_valid || luma_valid && (luma_sof !== expected_luma_sof || luma_data !== expected_luma_data))
        fail("luma stage register differs from the accepted beat");
    end

    // Drive the next beat, holding a presented beat until it is taken
    if (luma_taken) begin
      if (luma_send_column == luma_frame_width + 3) begin
        luma_send_column = 0;
        luma_send_row = luma_send_row == luma_frame_height + 3 ? 0 : luma_send_row + 1;
      end else begin
        luma_send_column++;
      end
    end
    if (luma_taken || !luma_tvalid || !luma_run) begin
      luma_tvalid = luma_run && ($urandom_range(99) < luma_valid_percent);
      luma_tdata = 10'($urandom);
      luma_tuser = (luma_send_column == 0 && luma_send_row == 0) ^ luma_corrupt_user;
      luma_tlast = luma_send_column == luma_frame_width + 3;
    end

    // Issue kernel reads ahead, at most eight outstanding
    luma_fetch = luma_run && core_n && (fetches_issued - completing_accepted < 8)
                 && ($urandom_range(99) < luma_fetch_percent);

    // Step over the edge
    luma_taken = luma_tvalid && luma_tready;
    completing = is_completing(model_column, model_row);
    if (luma_tvalid && !luma_tready && completing && core_n)
      completing_stalls++;
    expected_luma_valid = core_n && luma_taken;
    expected_luma_sof = core_n && luma_taken && model_column == 0 && model_row == 0;
    expected_luma_data = luma_tdata;
    if (!core_n) begin
      model_column = 0;
      model_row = 0;
      model_credit = 0;
      model_fetch_registered = 1'b0;
      model_width = 960;
      model_height = 2160;
      fetches_issued = 0;
      completing_accepted = 0;
    end else begin
      if (luma_taken && completing) begin
        completing_accepted++;
        if (completing_accepted > fetches_issued)
          fail("completing luma beat accepted before its kernel read was issued");
      end
      model_credit += int'(model_fetch_registered) - int'(luma_taken && completing);
      model_fetch_registered = luma_fetch;
      if (luma_fetch)
        fetches_issued++;
      if (luma_taken) begin
        if (model_column == 0 && model_row == 0) begin
          model_width = int'(width);
          model_height = int'(height);
        end
        last_column = model_column == model_width + 3;
        if (last_column) begin
          model_column = 0;
          if (model_row == model_height + 3) begin
            model_row = 0;
            luma_frames_done++;
          end else begin
            model_row++;
          end
        end else begin
          model_column++;
        end
      end
    end
    expected_luma_tready = core_early_n && (!is_completing(model_column, model_row) || model_credit > 0);
  end

  // ---------------------------------------------------------------------
  // Feature stream: driver, tile models and per-tile order check

  bit         feat_run = 1'b0;
  int         feat_valid_percent = 100;
  int         tile_ready_percent = 100;
  int         feat_frame_width = 8;
  int         feat_frame_height = 1;
  int         feat_frame_preset = 0;
  int         feat_send_column = 0;
  int         feat_send_row = 0;
  int         feat_send_phase = 0;
  int         feat_beats = 0;
  int         feat_received = 0;
  int         feat_ready_drops = 0;
  bit         feat_corrupt_last = 1'b0;
  logic [47:0] tile_expected [4][$];

  bit feat_taken = 1'b0;

  always @(negedge clk) begin
    logic [47:0] expected;
    // Drive the next beat, holding a presented beat until it is taken
    if (feat_taken) begin
      if (feat_send_column == feat_frame_width - 1) begin
        feat_send_column = 0;
        feat_send_phase++;
        feat_send_row = feat_send_row == feat_frame_height - 1 ? 0 : feat_send_row + 1;
      end else begin
        feat_send_column++;
      end
    end
    if (feat_taken || !feat_tvalid || !feat_run) begin
      feat_tvalid = feat_run && ($urandom_range(99) < feat_valid_percent);
      feat_tdata = $urandom;
      feat_tuser = feat_send_column == 0 && feat_send_row == 0;
      feat_tlast = (feat_send_column == feat_frame_width - 1) ^ feat_corrupt_last;
    end

    // Tiles take their pixels at the edge and compare them with the sent order
    for (int t = 0; t < 4; t++) begin
      feat_ready[t] = $urandom_range(99) < tile_ready_percent;
      if (feat_valid[t] && feat_ready[t] && core_n && started) begin
        feat_received++;
        if (tile_expected[t].size() == 0) begin
          fail($sformatf("tile %0d got an unexpected pixel", t));
        end else begin
          expected = tile_expected[t].pop_front();
          if ({feat_data[t], feat_phase[t], feat_column[t], feat_preset[t]} !== expected)
            fail($sformatf("tile %0d got column %0d phase %0d preset %0d, expected column %0d phase %0d preset %0d",
                           t, feat_column[t], feat_phase[t], feat_preset[t],
                           expected[13:4], expected[15:14], expected[3:0]));
        end
      end
    end

    // Record the beat taken at the edge for its tile
    feat_taken = feat_tvalid && feat_tready;
    if (feat_run && feat_tvalid && !feat_tready && core_n)
      feat_ready_drops++;
    if (feat_taken && core_n) begin
      feat_beats++;
      tile_expected[feat_send_column % 4].push_back({feat_tdata, 2'(feat_send_phase), 10'(feat_send_column),
                                                     4'(feat_frame_preset)});
    end
  end

  // ---------------------------------------------------------------------
  // Kernel banks: tile drivers, read drivers and a model of slot rule and memory

  bit           bank_run = 1'b0;
  bit           bank_checks = 1'b0;
  bit           model_full [4];
  logic [199:0] model_kernel [4];
  logic [1:0]   model_write_phase [4];
  logic [9:0]   model_write_column [4];
  logic [1:0]   model_tag_phase [4];
  logic [9:0]   model_tag_column [4];
  logic [199:0] model_memory [4][256];
  bit           model_known [4][256];
  bit           return_expected [2][3];
  logic [199:0] return_expected_data [2][3];
  bit           return_known [2][3];
  int           bank_writes = 0;
  int           bank_reads = 0;
  int           reads_checked = 0;
  int           read_wins = 0;
  int           writes_refused = 0;
  bit           kern_taken [4];

  function automatic bit slot_free(logic [1:0] write_phase, logic [9:0] write_column,
                                   logic [1:0] phase, logic [9:0] column);
    logic [1:0] lead;
    lead = write_phase - phase;
    return lead == 2'd0 && write_column >= column || lead == 2'd1 && write_column < column;
  endfunction

  function automatic void bank_model_reset();
    for (int t = 0; t < 4; t++) begin
      model_full[t] = 1'b0;
      model_tag_phase[t] = 2'd3;
      model_tag_column[t] = 10'd0;
    end
    for (int s = 0; s < 2; s++)
      for (int d = 0; d < 3; d++)
        return_expected[s][d] = 1'b0;
  endfunction

  always @(negedge clk) begin
    bit read;
    bit write;
    bit free;
    int side_index;
    if (bank_checks) begin
      for (int t = 0; t < 4; t++) begin
        if (kern_ready[t] !== !model_full[t])
          fail($sformatf("bank %0d kern_ready %0d, model %0d", t, kern_ready[t], !model_full[t]));
        if (written_phase[t] !== model_tag_phase[t] || written_column[t] !== model_tag_column[t])
          fail($sformatf("bank %0d written tag (%0d, %0d), model (%0d, %0d)", t, written_phase[t],
                         written_column[t], model_tag_phase[t], model_tag_column[t]));
      end
      for (int s = 0; s < 2; s++) begin
        if (return_valid[s] !== return_expected[s][0])
          fail($sformatf("side %0d kernel valid %0d, model %0d", s, return_valid[s], return_expected[s][0]));
        else if (return_valid[s] && return_known[s][0]) begin
          reads_checked++;
          if (return_kernel[s] !== return_expected_data[s][0])
            fail($sformatf("side %0d returned the wrong kernel", s));
        end
      end
    end

    // Drive the tiles, holding a kernel until it is taken
    for (int t = 0; t < 4; t++) begin
      if (!kern_valid[t] || kern_taken[t]) begin
        kern_valid[t] = bank_run && $urandom_range(99) < 60;
        kern_data[t] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        kern_phase[t] = 2'($urandom);
        kern_column[t] = 10'($urandom_range(239) * 4 + t);
      end
    end

    // Move the read positions and issue reads
    if (bank_run) begin
      for (int s = 0; s < 2; s++) begin
        if ($urandom_range(99) < 30) begin
          read_phase[s] = 2'($urandom);
          read_column[s] = 10'($urandom_range(959));
        end
      end
      bank_fetch = $urandom_range(99) < 50;
      bank_fetch_column = 10'($urandom_range(959));
    end else begin
      bank_fetch = 1'b0;
    end

    // Step the model over the edge
    for (int s = 0; s < 2; s++) begin
      return_expected[s][0] = return_expected[s][1];
      return_expected_data[s][0] = return_expected_data[s][1];
      return_known[s][0] = return_known[s][1];
      return_expected[s][1] = 1'b0;
    end
    for (int t = 0; t < 4; t++)
      kern_taken[t] = kern_valid[t] && kern_ready[t];
    if (!core_n) begin
      bank_model_reset();
    end else begin
      for (int t = 0; t < 4; t++) begin
        side_index = t % 2;
        read = bank_fetch && bank_fetch_column[1:0] == 2'(t);
        free = slot_free(model_write_phase[t], model_write_column[t], read_phase[side_index], read_column[side_index]);
        write = model_full[t] && free && !read;
        if (model_full[t] && free && read)
          read_wins++;
        if (model_full[t] && !free)
          writes_refused++;
        if (read) begin
          bank_reads++;
          return_expected[side_index][1] = 1'b1;
          return_expected_data[side_index][1] = model_memory[t][bank_fetch_column[9:2]];
          return_known[side_index][1] = model_known[t][bank_fetch_column[9:2]];
        end
        if (write) begin
          bank_writes++;
          model_memory[t][model_write_column[t][9:2]] = model_kernel[t];
          model_known[t][model_write_column[t][9:2]] = 1'b1;
          model_tag_phase[t] = model_write_phase[t];
          model_tag_column[t] = model_write_column[t];
          model_full[t] = 1'b0;
        end else if (!model_full[t] && kern_valid[t]) begin
          model_full[t] = 1'b1;
          model_kernel[t] = kern_data[t];
          model_write_phase[t] = kern_phase[t];
          model_write_column[t] = kern_column[t];
        end
      end
    end
  end

  // ---------------------------------------------------------------------
  // Test steps

  task automatic wait_clk(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_pclk(int count);
    repeat (count) @(negedge pclk);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    bit error;
    int cycles;
    int pulses;
    $display("- registers and error responses");
    apb_access(1'b0, ID, 32'd0, data, error, cycles);
    if (data !== 32'h4B504E01 || error || cycles != 1)
      fail($sformatf("ID read 0x%08h err %0d in %0d access cycles", data, error, cycles));
    apb_read(APB_STATUS, 32'd0, 1'b0);
    apb_access(1'b0, WIDTH, 32'd0, data, error, cycles);
    if (data !== 32'd960 || error)
      fail("WIDTH reset value");
    $display("- core register read completes in %0d access cycles", cycles);
    apb_read(HEIGHT, 32'd2160, 1'b0);
    apb_read(PRESET, 32'd0, 1'b0);
    apb_read(STATUS, 32'd0, 1'b0);

    apb_write(WIDTH, 32'd7, 1'b1);
    apb_write(WIDTH, 32'd961, 1'b1);
    apb_write(WIDTH, 32'hFFFF_F000 | 32'd100, 1'b0);
    apb_read(WIDTH, 32'd100, 1'b0);
    apb_write(WIDTH, 32'd8, 1'b0);
    apb_read(WIDTH, 32'd8, 1'b0);
    apb_write(WIDTH, 32'd960, 1'b0);
    apb_read(WIDTH, 32'd960, 1'b0);
    apb_write(HEIGHT, 32'd0, 1'b1);
    apb_write(HEIGHT, 32'd2161, 1'b1);
    apb_read(HEIGHT, 32'd2160, 1'b0);
    apb_write(HEIGHT, 32'd1, 1'b0);
    apb_read(HEIGHT, 32'd1, 1'b0);
    apb_write(PRESET, 32'h1F, 1'b0);
    apb_read(PRESET, 32'hF, 1'b0);
    apb_write(ID, 32'd0, 1'b0);
    apb_write(APB_STATUS, 32'd1, 1'b0);
    apb_read(ID, 32'h4B504E01, 1'b0);
    apb_read(12'h008, 32'd0, 1'b1);
    apb_read(12'h020, 32'd0, 1'b1);
    apb_write(12'h7FC, 32'd5, 1'b1);
    apb_read(12'h7FC, 32'd0, 1'b1);

    // Broadcast one preset lane per PRESET_DATA write
    pulses = pw_pulses;
    apb_write(PRESET_DATA + 12'(4 * 301), 32'hA5C3_0F96, 1'b0);
    wait_clk(4);
    if (pw_pulses != pulses + 1 || last_pw_address !== 9'd301 || last_pw_data !== 32'hA5C3_0F96)
      fail($sformatf("preset write gave %0d pulses, address %0d data 0x%08h", pw_pulses - pulses,
                     last_pw_address, last_pw_data));
    apb_read(PRESET_DATA + 12'h3FC, 32'd0, 1'b0);
    if (pw_pulses != pulses + 1)
      fail("a PRESET_DATA read issued a preset write");
  endtask

  task automatic test_status();
    $display("- STATUS set, clear and set-wins");
    wait_clk(2);
    injected_feat_error = 1'b1;
    wait_clk(1);
    injected_feat_error = 1'b0;
    apb_read(STATUS, 32'd2, 1'b0);
    apb_write(STATUS, 32'd1, 1'b0);
    apb_read(STATUS, 32'd2, 1'b0);
    apb_write(STATUS, 32'd2, 1'b0);
    apb_read(STATUS, 32'd0, 1'b0);

    // Raise an error in the very cycle of the clearing write
    fork
      apb_write(STATUS, 32'd3, 1'b0);
      begin
        @(posedge register_unit.status_write);
        injected_feat_error = 1'b1;
        @(posedge clk);
        #0.1;
        injected_feat_error = 1'b0;
      end
    join
    apb_read(STATUS, 32'd2, 1'b0);
    apb_write(STATUS, 32'd2, 1'b0);
    apb_read(STATUS, 32'd0, 1'b0);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    bit error;
    int cycles;
    int refused;
    int completed;
    $display("- core reset alone, started at each point of a handshake");
    refused = 0;
    completed = 0;
    for (int offset = 0; offset < 120; offset++) begin
      apb_write(WIDTH, 32'd100 + 32'(offset), 1'b0);
      fork
        apb_access(offset % 2 == 1, offset % 3 == 0 ? HEIGHT : WIDTH, 32'd200, data, error, cycles);
        begin
          #(0.37 * offset);
          rst_n = 1'b0;
          #40;
          rst_n = 1'b1;
        end
      join
      if (error) begin
        refused++;
        if (data !== 32'd0)
          fail("a refused access returned data");
      end else begin
        completed++;
      end
      // The core access right after the reset is refused or served, then all is normal
      apb_access(1'b0, WIDTH, 32'd0, data, error, cycles);
      if (!error && data !== 32'd960)
        fail($sformatf("WIDTH 0x%08h after core reset", data));
      wait_pclk(6);
      apb_read(WIDTH, 32'd960, 1'b0);
      apb_read(HEIGHT, 32'd2160, 1'b0);
      apb_write(HEIGHT, 32'd1, 1'b0);
      apb_read(HEIGHT, 32'd1, 1'b0);
    end
    $display("- %0d accesses refused, %0d completed before the reset", refused, completed);
    if (refused == 0 || completed == 0)
      fail("the core reset offsets missed one of the outcomes");

    // Refuse at once while the core is held in reset, and report it
    rst_n = 1'b0;
    wait_pclk(5);
    apb_access(1'b0, WIDTH, 32'd0, data, error, cycles);
    if (!error || cycles != 1)
      fail($sformatf("core access during core reset: err %0d in %0d cycles", error, cycles));
    apb_access(1'b1, PRESET_DATA, 32'd1, data, error, cycles);
    if (!error || cycles != 1)
      fail("PRESET_DATA write during core reset was not refused at once");
    apb_read(APB_STATUS, 32'd1, 1'b0);
    apb_read(ID, 32'h4B504E01, 1'b0);
    rst_n = 1'b1;
    apb_access(1'b0, WIDTH, 32'd0, data, error, cycles);
    wait_pclk(6);
    apb_read(APB_STATUS, 32'd0, 1'b0);
    apb_read(WIDTH, 32'd960, 1'b0);
  endtask

  task automatic test_core_reset_read();
    logic [31:0] data;
    bit error;
    int cycles;
    realtime offset;
    int refused;
    int served;
    int wrong;
    realtime wrong_first;
    realtime wrong_last;
    $display("- WIDTH read cut by a core reset, at each offset and pclk phase");
    for (int idle = 0; idle < 2; idle++) begin
      refused = 0;
      served = 0;
      wrong = 0;
      wrong_first = 1000.0;
      wrong_last = -1.0;
      for (int phase = 0; phase < 8; phase++) begin
        for (int step = 0; step <= 160; step++) begin
          offset = 0.25 * step;
          apb_write(WIDTH, 32'd100, 1'b0);

          // Place the edge that ends the setup phase at the chosen clk phase.
          // Without an idle cycle the request waits one pclk cycle for the
          // write's handshake to return to idle.
          if (idle == 1)
            @(posedge pclk);
          pclk_phase = 2.0 * CLK_HALF * phase / 8;
          pclk_align = 1'b1;
          if (idle == 1)
            @(negedge pclk);
          fork
            apb_transfer(1'b0, WIDTH, 32'd0, data, error, cycles);
            begin
              @(posedge pclk);
              #(offset);
              rst_n = 1'b0;
              #40;
              rst_n = 1'b1;
            end
          join

          // Sort the completion
          if (error && data === 32'd0) begin
            refused++;
          end else if (!error && data === 32'd100) begin
            served++;
          end else begin
            wrong++;
            if (offset < wrong_first)
              wrong_first = offset;
            if (offset > wrong_last)
              wrong_last = offset;
            fail($sformatf("WIDTH read with rst_n falling %0.2f ns after the setup phase, pclk phase %0.3f ns: 0x%08h err %0d",
                           offset, pclk_phase, data, error));
          end

          // Wait for the core to leave reset as the APB side sees it
          while (core_reset_apb)
            @(negedge pclk);
        end
      end
      $display("- %0d reads %0s the write: %0d PSLVERR, %0d OKAY with 100, %0d other",
               refused + served + wrong, idle == 1 ? "one cycle after" : "right after", refused, served, wrong);
      if (wrong > 0)
        $display("- other values with rst_n falling %0.2f to %0.2f ns after the setup phase", wrong_first, wrong_last);
      if (refused == 0 || served == 0)
        fail("the read offsets missed one of the outcomes");
    end
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    bit error;
    int cycles;
    $display("- APB reset alone, started at each point of a handshake");
    for (int offset = 0; offset < 100; offset++) begin
      apb_write(PRESET, 32'd3, 1'b0);
      // The master keeps its access up through the reset, which then completes normally
      fork
        apb_access(1'b1, WIDTH, 32'd16 + 32'(offset), data, error, cycles);
        begin
          #(0.41 * offset);
          presetn = 1'b0;
          #40;
          presetn = 1'b1;
        end
      join
      if (error)
        fail("access across an APB reset completed with an error");
      apb_read(WIDTH, 32'd16 + 32'(offset), 1'b0);
      apb_read(PRESET, 32'd3, 1'b0);
      apb_write(PRESET, 32'd5, 1'b0);
      apb_read(PRESET, 32'd5, 1'b0);
    end

    // A request that rises at the edge where the APB reset acts is not served
    apb_write(WIDTH, 32'd40, 1'b0);
    @(negedge pclk);
    presetn = 1'b0;
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b1;
    paddr = WIDTH;
    pwdata = 32'd41;
    @(negedge pclk);
    psel = 1'b0;
    if (!request || apb_n)
      fail("the request did not rise with the APB reset");
    #40;
    presetn = 1'b1;
    wait_pclk(4);
    apb_read(WIDTH, 32'd40, 1'b0);

    // An access started in the first cycle after the reset pin rises
    presetn = 1'b0;
    #40;
    @(posedge pclk);
    #0.1;
    presetn = 1'b1;
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = PRESET;
    @(negedge pclk);
    penable = 1'b1;
    while (!pready)
      @(negedge pclk);
    if (pslverr || prdata !== 32'd5)
      fail("access in the first cycle after the APB reset");
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    apb_read(WIDTH, 32'd40, 1'b0);
  endtask

  task automatic test_tready_reset();
    int start;
    $display("- stream TREADYs around core resets in mid-traffic");
    rst_n = 1'b0;
    #40;
    rst_n = 1'b1;
    wait_clk(8);
    luma_frame_width = 960;
    luma_frame_height = 2160;
    feat_frame_width = 960;
    feat_frame_height = 2160;
    feat_frame_preset = 0;
    for (int offset = 0; offset < 24; offset++) begin
      luma_run = 1'b1;
      feat_run = 1'b1;
      wait_clk(20 + offset);
      rst_n = 1'b0;
      // Count the clocks from the pin to TREADY low and to the top reset
      start = 0;
      while (core_n) begin
        @(negedge clk);
        start++;
      end
      if (luma_tready || feat_tready)
        fail("TREADY not low when the top reset asserts");
      if (offset == 0)
        $display("- rst_n low to top reset: %0d clocks", start);
      luma_run = 1'b0;
      feat_run = 1'b0;
      #40;
      rst_n = 1'b1;
      start = 0;
      while (!core_n) begin
        @(negedge clk);
        start++;
      end
      if (offset == 0)
        $display("- rst_n high to top reset release: %0d clocks, TREADYs %0d %0d in that cycle",
                 start, luma_tready, feat_tready);
      if (!luma_tready || !feat_tready)
        fail("TREADY not high in the first cycle out of reset");
      // Restart both streams at the first beat of a frame
      luma_send_column = 0;
      luma_send_row = 0;
      feat_send_column = 0;
      feat_send_row = 0;
      feat_send_phase = 0;
      for (int t = 0; t < 4; t++)
        tile_expected[t].delete();
    end
    wait_pclk(4);
  endtask

  task automatic test_luma();
    int frames;
    int stalls;
    $display("- luma credit check over frames with changing geometry");
    apb_write(STATUS, 32'd3, 1'b0);
    apb_write(WIDTH, 32'd8, 1'b0);
    apb_write(HEIGHT, 32'd1, 1'b0);
    luma_frame_width = 8;
    luma_frame_height = 1;
    luma_checks = 1'b1;
    luma_run = 1'b1;
    luma_fetch_percent = 30;
    luma_valid_percent = 100;
    frames = luma_frames_done;
    stalls = completing_stalls;
    while (luma_frames_done < frames + 2)
      @(negedge clk);
    // Write the next geometry in mid-frame; it takes effect at the next first beat
    while (model_row != 2)
      @(negedge clk);
    apb_write(WIDTH, 32'd11, 1'b0);
    apb_write(HEIGHT, 32'd2, 1'b0);
    while (!(model_column == 0 && model_row == 0))
      @(negedge clk);
    luma_frame_width = 11;
    luma_frame_height = 2;
    luma_fetch_percent = 100;
    luma_valid_percent = 70;
    while (luma_frames_done < frames + 5)
      @(negedge clk);
    if (cfg_width !== 10'd11 || cfg_height !== 12'd2)
      fail("luma geometry not taken at the first beat");
    if (completing_stalls == stalls)
      fail("no completing beat waited on a kernel read");
    $display("- %0d frames, %0d completing beats, %0d stalled cycles", luma_frames_done - frames,
             completing_accepted, completing_stalls - stalls);
    // Corrupt TUSER on the next frame and see LUMA_FRAMING
    luma_corrupt_user = 1'b1;
    while (luma_frames_done < frames + 6)
      @(negedge clk);
    luma_corrupt_user = 1'b0;
    luma_run = 1'b0;
    wait_clk(4);
    luma_checks = 1'b0;
    apb_read(STATUS, 32'd1, 1'b0);
    apb_write(STATUS, 32'd1, 1'b0);
    apb_read(STATUS, 32'd0, 1'b0);
  endtask

  task automatic test_features();
    int beats;
    int drops;
    $display("- feature distribution at full rate, then with tile stalls");
    apb_write(WIDTH, 32'd9, 1'b0);
    apb_write(HEIGHT, 32'd3, 1'b0);
    apb_write(PRESET, 32'd6, 1'b0);
    feat_frame_width = 9;
    feat_frame_height = 3;
    feat_frame_preset = 6;
    tile_ready_percent = 100;
    feat_valid_percent = 100;
    beats = feat_beats;
    drops = feat_ready_drops;
    feat_run = 1'b1;
    wait_clk(60);
    if (feat_ready_drops != drops)
      fail($sformatf("feature TREADY dropped %0d times at full rate", feat_ready_drops - drops));
    tile_ready_percent = 30;
    feat_valid_percent = 80;
    wait_clk(300);
    feat_run = 1'b0;
    tile_ready_percent = 100;
    wait_clk(20);
    for (int t = 0; t < 4; t++)
      if (tile_expected[t].size() != 0)
        fail($sformatf("tile %0d is missing %0d pixels", t, tile_expected[t].size()));
    $display("- %0d feature beats distributed", feat_beats - beats);

    // Mark a row end too early and see FEAT_FRAMING
    apb_read(STATUS, 32'd0, 1'b0);
    feat_corrupt_last = 1'b1;
    feat_run = 1'b1;
    wait_clk(3);
    feat_corrupt_last = 1'b0;
    feat_run = 1'b0;
    wait_clk(20);
    apb_read(STATUS, 32'd2, 1'b0);
    apb_write(STATUS, 32'd2, 1'b0);
  endtask

  task automatic test_banks();
    $display("- slot rule, read wins and kernel return, random");
    bank_model_reset();
    bank_checks = 1'b1;
    bank_run = 1'b1;
    wait_clk(20000);
    bank_run = 1'b0;
    wait_clk(4);
    bank_checks = 1'b0;
    $display("- %0d writes, %0d reads (%0d checked), %0d read-wins, %0d refused cycles",
             bank_writes, bank_reads, reads_checked, read_wins, writes_refused);
    if (read_wins == 0 || writes_refused == 0 || reads_checked < 1000)
      fail("the random bank run missed a case");
  endtask

  initial begin
    bank_model_reset();
    $display("- reset both domains");
    #100;
    rst_n = 1'b1;
    presetn = 1'b1;
    started = 1'b1;
    wait_pclk(4);

    test_registers();
    test_status();
    test_core_reset();
    test_core_reset_read();
    test_apb_reset();
    test_tready_reset();
    test_luma();
    test_features();
    test_banks();

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL (%0d errors)", errors);
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("FAIL (watchdog)");
    $finish;
  end

endmodule
