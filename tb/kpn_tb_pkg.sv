// Kellyite-KPN testbench reference model
package kpn_tb_pkg;

  localparam int TAPS = 25;
  localparam int MAX_WIDTH = 960;

  typedef logic [199:0] kernel_t;
  typedef logic [1023:0] preset_t;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_APB_STATUS = 12'h004;
  localparam logic [11:0] ADDR_WIDTH = 12'h010;
  localparam logic [11:0] ADDR_HEIGHT = 12'h014;
  localparam logic [11:0] ADDR_PRESET = 12'h018;
  localparam logic [11:0] ADDR_STATUS = 12'h01C;
  localparam logic [11:0] ADDR_PRESET_DATA = 12'h800;
  localparam logic [31:0] ID_VALUE = 32'h4B504E01;

  // Random numbers
  // The bench keeps its own generator so that a seed gives the same stimulus
  // in every simulator and is not disturbed by reseeding of $urandom.
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic void random_seed(int unsigned seed);
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[47:16];
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  // Kernel generation
  function automatic int exponent_table(int index);
    case (index)
      0: return 2048;
      1: return 1961;
      2: return 1878;
      3: return 1798;
      4: return 1722;
      5: return 1649;
      6: return 1579;
      7: return 1512;
      8: return 1448;
      9: return 1387;
      10: return 1328;
      11: return 1272;
      12: return 1218;
      13: return 1166;
      14: return 1117;
      default: return 1069;
    endcase
  endfunction

  function automatic int signed8(logic [7:0] value);
    return int'($signed(value));
  endfunction

  function automatic int preset_weight(preset_t preset, int feature, int tap);
    return signed8(preset[256 * feature + 8 * tap +: 8]);
  endfunction

  function automatic int preset_bias(preset_t preset, int tap);
    int word = tap / 7;
    int slot = tap % 7;
    return signed8(preset[256 * word + 200 + 8 * slot +: 8]);
  endfunction

  function automatic int preset_scale(preset_t preset);
    return int'(preset[768 + 232 +: 8]);
  endfunction

  function automatic int kernel_weight(kernel_t kernel, int tap);
    return int'(kernel[8 * tap +: 8]);
  endfunction

  function automatic int kernel_sum(kernel_t kernel);
    int total = 0;
    for (int k = 0; k < TAPS; k++)
      total += kernel_weight(kernel, k);
    return total;
  endfunction

  function automatic kernel_t generate_kernel(logic [31:0] features, preset_t preset);
    int feature [4];
    int logit [TAPS];
    int exponent [TAPS];
    int normalized [TAPS];
    int weight [TAPS];
    int maximum;
    int anchor;
    int scale;
    int step;
    int total;
    int lead;
    int quotient;
    int reciprocal;
    int residual;
    int overflow;
    int overflow_tap;
    kernel_t kernel;

    // project features to logits
    for (int j = 0; j < 4; j++)
      feature[j] = signed8(features[8 * j +: 8]);
    for (int k = 0; k < TAPS; k++) begin
      logit[k] = 256 * preset_bias(preset, k);
      for (int j = 0; j < 4; j++)
        logit[k] += feature[j] * preset_weight(preset, j, k);
    end

    // find the maximum and its first tap
    maximum = logit[0];
    anchor = 0;
    for (int k = 1; k < TAPS; k++) begin
      if (logit[k] > maximum) begin
        maximum = logit[k];
        anchor = k;
      end
    end

    // exponents
    scale = preset_scale(preset);
    total = 0;
    for (int k = 0; k < TAPS; k++) begin
      step = ((maximum - logit[k]) * scale) / 1024;
      if (step > 255)
        step = 255;
      exponent[k] = exponent_table(step % 16) >> (step / 16);
      total += exponent[k];
    end

    // reciprocal of the sum
    lead = 0;
    for (int bit_index = 0; bit_index < 20; bit_index++)
      if (total >= (1 << bit_index))
        lead = bit_index;
    quotient = total >> (lead - 6);
    reciprocal = (1 << 19) / (quotient + 1);

    // normalize and place the residual
    residual = 256;
    for (int k = 0; k < TAPS; k++) begin
      normalized[k] = int'((longint'(exponent[k]) * reciprocal) >> (lead + 5));
      residual -= normalized[k];
      weight[k] = normalized[k];
    end
    weight[anchor] = normalized[anchor] + residual;
    if (weight[anchor] > 255)
      weight[anchor] = 255;
    overflow = normalized[anchor] + residual - weight[anchor];
    overflow_tap = (anchor == 12) ? 13 : 12;
    weight[overflow_tap] += overflow;

    for (int k = 0; k < TAPS; k++)
      kernel[8 * k +: 8] = 8'(weight[k]);
    return kernel;
  endfunction

  // Filtering
  function automatic logic [9:0] filter_sum(longint total);
    longint shifted = total >>> 8;
    if (shifted > 1023)
      shifted = 1023;
    return 10'(shifted);
  endfunction

  // Preset contents
  function automatic preset_t random_preset(int flavour);
    preset_t preset;
    int weight_range;
    int bias_range;
    int scale;
    for (int index = 0; index < 32; index++)
      preset[32 * index +: 32] = random32();
    case (flavour % 5)
      0: begin
        weight_range = 128;
        bias_range = 128;
        scale = random_range(0, 255);
      end
      1: begin
        weight_range = 16;
        bias_range = 8;
        scale = random_range(1, 64);
      end
      2: begin
        weight_range = 128;
        bias_range = 128;
        scale = random_range(1, 6);
      end
      3: begin
        weight_range = 4;
        bias_range = 4;
        scale = random_range(100, 255);
      end
      default: begin
        weight_range = 2;
        bias_range = 2;
        scale = 255;
      end
    endcase
    for (int j = 0; j < 4; j++)
      for (int k = 0; k < TAPS; k++)
        preset[256 * j + 8 * k +: 8] = 8'(random_range(-weight_range, weight_range - 1));
    for (int k = 0; k < TAPS; k++)
      preset[256 * (k / 7) + 200 + 8 * (k % 7) +: 8] = 8'(random_range(-bias_range, bias_range - 1));
    // give the one-hot flavour a centre tap far above the rest
    if (flavour % 5 == 4)
      preset[256 * 1 + 200 + 8 * 5 +: 8] = 8'd127;
    preset[768 + 232 +: 8] = 8'(scale);
    return preset;
  endfunction

  // Frames
  class kpn_frame;
    int id;
    int width;
    int height;
    int preset;
    logic [15:0] luma [];
    logic [31:0] feat [];
    logic [9:0] filt [];

    // framing faults, as beat numbers or -1
    int luma_flip_user = -1;
    int luma_flip_last = -1;
    int feat_flip_user = -1;
    int feat_flip_last = -1;
    int luma_user_from = -1;
    int luma_user_to = -1;
    int feat_user_from = -1;
    int feat_user_to = -1;

    // source pauses, beat number to clocks
    int luma_pause [int];
    int feat_pause [int];

    bit luma_started = 0;
    bit feat_started = 0;
    bit luma_done = 0;
    bit feat_done = 0;
    bit measure = 0;

    function new(int id, int width, int height, int preset);
      this.id = id;
      this.width = width;
      this.height = height;
      this.preset = preset;
      luma = new[(width + 4) * (height + 4)];
      feat = new[width * height];
      filt = new[width * height];
    endfunction

    function int luma_beats();
      return (width + 4) * (height + 4);
    endfunction

    function int feat_beats();
      return width * height;
    endfunction

    // Fill luma and features
    function void fill(int flavour);
      int level;
      logic [31:0] noise;
      for (int index = 0; index < luma_beats(); index++) begin
        noise = random32();
        case (flavour % 4)
          0: level = int'(noise[9:0]);
          1: level = ((index % (width + 4)) * 7 + (index / (width + 4)) * 29 + int'(noise[5:0])) % 1024;
          2: level = noise[10] ? 1023 : 0;
          default: level = (noise[11:10] == 0) ? int'(noise[9:0]) : 1023;
        endcase
        luma[index] = {noise[31:26], 10'(level)};
      end
      for (int index = 0; index < feat_beats(); index++) begin
        feat[index] = random32();
        noise = random32();
        if (flavour % 4 == 3 && noise[2:0] == 0)
          feat[index] = noise[3] ? 32'h80808080 : 32'h7F7F7F7F;
      end
    endfunction

    // Predict filtered pixels
    function void predict(preset_t words);
      kernel_t kernel;
      longint total;
      int stride = width + 4;
      for (int y = 0; y < height; y++) begin
        for (int x = 0; x < width; x++) begin
          kernel = generate_kernel(feat[y * width + x], words);
          if (kernel_sum(kernel) != 256)
            $fatal(1, "BENCH FAIL: model kernel of frame %0d (%0d, %0d) sums to %0d",
                   id, x, y, kernel_sum(kernel));
          total = 0;
          for (int i = 0; i < 5; i++)
            for (int j = 0; j < 5; j++)
              total += longint'(kernel_weight(kernel, 5 * i + j)) * longint'(luma[(y + i) * stride + x + j][9:0]);
          filt[y * width + x] = filter_sum(total);
        end
      end
    endfunction

    // Beat fields as presented by the source
    function logic [18:0] luma_beat(int index);
      logic user = (index == 0);
      logic last = ((index % (width + 4)) == width + 3);
      if (index == luma_flip_user)
        user = !user;
      if (index == luma_flip_last)
        last = !last;
      if (index >= luma_user_from && index <= luma_user_to)
        user = 1'b1;
      return {user, last, 1'b0, luma[index]};
    endfunction

    function logic [33:0] feat_beat(int index);
      logic user = (index == 0);
      logic last = ((index % width) == width - 1);
      if (index == feat_flip_user)
        user = !user;
      if (index == feat_flip_last)
        last = !last;
      if (index >= feat_user_from && index <= feat_user_to)
        user = 1'b1;
      return {user, last, feat[index]};
    endfunction
  endclass

endpackage
