// Projection of the features through the preset

module kpn_gen_projection #(
  parameter int MULTIPLIERS = 25,
  localparam int CLOCKS = (100 + MULTIPLIERS - 1) / MULTIPLIERS,
  localparam int SLOT_BITS = (CLOCKS > 4) ? 3 : 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 run,
  input  logic                 start,
  input  logic [31:0]          features,
  input  logic [11:0]          tag_in,
  input  logic                 capture,
  input  logic [SLOT_BITS-1:0] capture_slot,
  input  logic [255:0]         read_data,
  output logic                 logits_fresh,
  output logic [449:0]         logits,
  output logic [7:0]           scale,
  output logic [11:0]          tag
);

  localparam int WORDS = 4;

  // Slots that complete a logit: product (3, k) is number 75 + k
  localparam int FINISH_FIRST = 75 / MULTIPLIERS;

  logic                 pixel_clk;
  logic                 word_clk;
  logic                 product_clk;
  logic                 accumulate_clk;
  logic                 scale_clk;

  logic [31:0]          pixel_features;
  logic [11:0]          pixel_tag;
  logic [255:0]         current_word;
  logic [SLOT_BITS-1:0] word_slot;
  logic                 word_valid;
  logic signed [16:0]   product [MULTIPLIERS];
  logic [SLOT_BITS-1:0] product_slot;
  logic                 product_valid;
  logic [7:0]           scale_held;
  logic [11:0]          tag_held;
  logic signed [17:0]   accumulator [25];
  logic signed [17:0]   sum [25];

  // Gate each register group to the run edges that load it
  kpn_clock_gate pixel_gate (
    .clk         (clk),
    .enable      (run && start),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  kpn_clock_gate word_gate (
    .clk         (clk),
    .enable      (run && capture),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  kpn_clock_gate product_gate (
    .clk         (clk),
    .enable      (run && word_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  kpn_clock_gate accumulate_gate (
    .clk         (clk),
    .enable      (run && product_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  kpn_clock_gate scale_gate (
    .clk         (clk),
    .enable      (run && word_valid && word_slot == SLOT_BITS'(WORDS - 1)),
    .test_enable (scan_en),
    .gated_clk   (scale_clk)
  );

  // Track the slots in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      product_valid <= 1'b0;
      logits_fresh <= 1'b0;
    end else if (run) begin
      word_valid <= capture;
      product_valid <= word_valid;
      logits_fresh <= product_valid && product_slot == SLOT_BITS'(CLOCKS - 1);
    end
  end

  always_ff @(posedge pixel_clk) begin
    pixel_features <= features;
    pixel_tag <= tag_in;
  end

  always_ff @(posedge product_clk) begin
    product_slot <= word_slot;
  end

  // Register the memory word before any use
  always_ff @(posedge word_clk) begin
    current_word <= read_data;
    word_slot <= capture_slot;
  end

  // Keep the scale and the tag once the last word has arrived
  always_ff @(posedge scale_clk) begin
    scale_held <= current_word[239:232];
    tag_held <= pixel_tag;
  end

  if (MULTIPLIERS == 25) begin : direct
    // Multiplier k forms f(j) * w(j,k) in clock j, plus 256 * b(k) in clock k / 7
    for (genvar k = 0; k < 25; k++) begin : lane
      logic signed [7:0]  weight;
      logic signed [15:0] bias;

      // Give every multiplier its own copy of the feature. One shared copy
      // drives about 200 partial-product gates and costs over 100 ps at SS.
      (* keep *) logic signed [7:0] factor;

      // Pick the feature of the word beside it; word 0 arrives with the pixel
      always_ff @(posedge word_clk) begin
        factor <= (capture_slot == '0) ? features[7:0] : pixel_features[8*capture_slot +: 8];
      end

      assign weight = current_word[8*k +: 8];
      assign bias = (word_slot == SLOT_BITS'(k / 7)) ? {current_word[200+8*(k%7) +: 8], 8'd0} : 16'sd0;

      always_ff @(posedge product_clk) begin
        product[k] <= factor * weight + bias;
      end

      assign sum[k] = ((product_slot == '0) ? 18'sd0 : accumulator[k]) + product[k];
    end
  end else begin : shared
    logic [255:0] held_word;

    // Keep the previous word for clocks that span two words, and for the fifth
    // clock, which takes word 3 from its first read so that a preset write
    // between the two reads cannot split it
    always_ff @(posedge word_clk) begin
      held_word <= current_word;
    end

    // Product n = 25 j + k goes to multiplier n mod MULTIPLIERS in clock n / MULTIPLIERS
    for (genvar i = 0; i < MULTIPLIERS; i++) begin : lane
      logic signed [7:0]  factor;
      logic signed [7:0]  weight;
      logic signed [15:0] bias;

      always_comb begin
        int j;
        int k;
        logic [255:0] source;
        factor = '0;
        weight = '0;
        bias = '0;
        for (int c = 0; c < CLOCKS; c++) begin
          j = (MULTIPLIERS * c + i) / 25;
          k = (MULTIPLIERS * c + i) % 25;
          source = (c < WORDS && j == c) ? current_word : held_word;
          if (word_slot == SLOT_BITS'(c) && j < WORDS) begin
            factor = pixel_features[8*j +: 8];
            weight = source[8*k +: 8];
            if (j == k / 7) begin
              bias = {source[200+8*(k-7*j) +: 8], 8'd0};
            end
          end
        end
      end

      always_ff @(posedge product_clk) begin
        product[i] <= factor * weight + bias;
      end
    end

    // Tap k adds the multiplier that formed (j, k) in this clock
    for (genvar k = 0; k < 25; k++) begin : tap
      logic signed [16:0] addend;

      always_comb begin
        addend = '0;
        for (int c = 0; c < CLOCKS; c++) begin
          for (int j = 0; j < WORDS; j++) begin
            if (product_slot == SLOT_BITS'(c) && 25 * j + k >= MULTIPLIERS * c && 25 * j + k < MULTIPLIERS * (c + 1)) begin
              addend = product[25*j+k-MULTIPLIERS*c];
            end
          end
        end
      end

      assign sum[k] = ((product_slot == SLOT_BITS'(k / MULTIPLIERS)) ? 18'sd0 : accumulator[k]) + addend;
    end
  end

  always_ff @(posedge accumulate_clk) begin
    for (int k = 0; k < 25; k++) begin
      accumulator[k] <= sum[k];
    end
  end

  // Move each finished logit out, so the accumulators can start the next pixel
  for (genvar c = FINISH_FIRST; c < CLOCKS; c++) begin : finish
    logic finish_clk;

    kpn_clock_gate gate (
      .clk         (clk),
      .enable      (run && product_valid && product_slot == SLOT_BITS'(c)),
      .test_enable (scan_en),
      .gated_clk   (finish_clk)
    );

    for (genvar k = 0; k < 25; k++) begin : tap
      if ((75 + k) / MULTIPLIERS == c) begin : load
        logic signed [17:0] logit;

        always_ff @(posedge finish_clk) begin
          logit <= sum[k];
        end

        assign logits[18*k +: 18] = logit;
      end
    end

    if (c == CLOCKS - 1) begin : last
      always_ff @(posedge finish_clk) begin
        scale <= scale_held;
        tag <= tag_held;
      end
    end
  end

endmodule
