// Softmax of the 25 logits

module kpn_gen_softmax #(
  parameter int CLOCKS = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         run,
  input  logic         logits_fresh,
  input  logic [449:0] logits,
  input  logic [7:0]   scale,
  input  logic [11:0]  tag_in,
  output logic         weights_valid,
  output logic [199:0] weights,
  output logic [11:0]  weights_tag
);

  localparam int LANES = (25 + CLOCKS - 1) / CLOCKS;
  localparam int GROUP_BITS = (CLOCKS > 4) ? 3 : 2;

  // Stage offsets, in run edges after the edge that loaded the logits. A lane
  // stage at offset S handles group g (taps LANES*g to LANES*g+LANES-1) at S+g.
  localparam int FETCH = 1;
  localparam int PAIR = 2;
  localparam int PEAK = 3;
  localparam int SCALE = 4;
  localparam int EXPONENT_END = CLOCKS + 6;
  localparam int GROUP = 8;
  localparam int SUM = 9;
  localparam int INVERT = SUM + CLOCKS;
  localparam int SHIFT = INVERT + 1;
  localparam int NORMALIZE_END = INVERT + CLOCKS + 1;
  localparam int GATHER = INVERT + 3;
  localparam int FINISH = GATHER + CLOCKS;

  // The exponents wait in a delay line from the group sum to the normalize lanes
  localparam int DELAY = INVERT - GROUP;

  // The peak tap and the tag move through registers that each hold for CLOCKS
  // edges. CARRY_GATHER reads the register loaded at CARRY_THIRD, which holds
  // across its load edge for 4 <= CLOCKS <= 7.
  localparam int CARRY_SECOND = PEAK + CLOCKS;
  localparam int CARRY_THIRD = PEAK + 2 * CLOCKS;
  localparam int CARRY_GATHER = GATHER - 1;
  localparam int CARRY_FINISH = FINISH - 1;

  // Number the taps for the maximum tree
  function automatic logic [124:0] numbered();
    logic [124:0] taps;
    for (int k = 0; k < 25; k++) begin
      taps[5*k +: 5] = 5'(k);
    end
    return taps;
  endfunction

  // Find the group in flight within a window of stage bits
  function automatic logic [GROUP_BITS-1:0] group_of(logic [CLOCKS-1:0] window);
    logic [GROUP_BITS-1:0] group;
    group = '0;
    for (int g = 0; g < CLOCKS; g++) begin
      if (window[g]) begin
        group = GROUP_BITS'(g);
      end
    end
    return group;
  endfunction

  logic [FINISH:2]    live;
  logic [FINISH:1]    stage;
  logic [GROUP_BITS-1:0] fetch_group;
  logic [CLOCKS-1:0]  group_window;
  logic [CLOCKS-1:0]  gather_window;

  logic               max_clk;
  logic               pair_clk;
  logic               peak_clk;
  logic               exponent_clk;
  logic               store_clk;
  logic               group_clk;
  logic               sum_clk;
  logic               invert_clk;
  logic               normalize_clk;
  logic               gather_clk;
  logic               second_clk;
  logic               third_clk;
  logic               gather_carry_clk;
  logic               finish_carry_clk;

  logic [125:0]       candidate_value;
  logic [34:0]        candidate_tap;
  logic [125:0]       held_value;
  logic [34:0]        held_tap;
  logic [35:0]        pair_value;
  logic [9:0]         pair_tap;
  logic [35:0]        held_pair_value;
  logic [9:0]         held_pair_tap;
  logic [17:0]        peak_value;
  logic [4:0]         peak_tap;
  logic signed [17:0] maximum;
  logic [7:0]         scale_held;

  logic [16:0]        carry_peak;
  logic [16:0]        carry_second;
  logic [16:0]        carry_third;
  logic [16:0]        carry_gather;
  logic [16:0]        carry_finish;

  logic signed [17:0] fetch_logit [LANES];
  logic [11:0]        exponent [LANES];
  logic [11:0]        counted_exponent [LANES];
  logic [LANES*12-1:0] exponent_row;
  logic [LANES*12-1:0] store [DELAY];
  logic [14:0]        group_sum;
  logic [14:0]        group_next;
  logic [15:0]        exponent_sum;
  logic [2:0]         shift;
  logic [12:0]        reciprocal;
  logic [2:0]         shift_normalize;
  logic [2:0]         shift_held;
  logic [12:0]        reciprocal_held;

  logic [7:0]         weight [LANES];
  logic [7:0]         counted_weight [LANES];
  logic [LANES*8-1:0] weight_row;
  logic [LANES*8-1:0] gathered [CLOCKS];
  logic [7:0]         total;
  logic [7:0]         total_next;
  logic [7:0]         peak_weight;
  logic [7:0]         peak_next;
  logic [199:0]       normalized;

  // Track the pixels in flight, one bit for each run edge
  assign stage = {live, logits_fresh};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      live <= '0;
    end else if (run) begin
      live <= stage[FINISH-1:1];
    end
  end

  assign fetch_group = group_of(stage[FETCH +: CLOCKS]);
  assign group_window = stage[GROUP +: CLOCKS];
  assign gather_window = stage[GATHER +: CLOCKS];
  assign weights_valid = stage[FINISH];

  // Gate each stage group to the edges that load it
  kpn_clock_gate max_gate (
    .clk         (clk),
    .enable      (run && stage[FETCH]),
    .test_enable (scan_en),
    .gated_clk   (max_clk)
  );

  kpn_clock_gate pair_gate (
    .clk         (clk),
    .enable      (run && stage[PAIR]),
    .test_enable (scan_en),
    .gated_clk   (pair_clk)
  );

  kpn_clock_gate peak_gate (
    .clk         (clk),
    .enable      (run && stage[PEAK]),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  kpn_clock_gate exponent_gate (
    .clk         (clk),
    .enable      (run && (stage[EXPONENT_END:FETCH] != '0)),
    .test_enable (scan_en),
    .gated_clk   (exponent_clk)
  );

  kpn_clock_gate store_gate (
    .clk         (clk),
    .enable      (run && (stage[INVERT+CLOCKS-2:GROUP] != '0)),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  kpn_clock_gate group_gate (
    .clk         (clk),
    .enable      (run && (group_window != '0)),
    .test_enable (scan_en),
    .gated_clk   (group_clk)
  );

  kpn_clock_gate sum_gate (
    .clk         (clk),
    .enable      (run && (stage[SUM+CLOCKS-1:SUM] != '0)),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  kpn_clock_gate invert_gate (
    .clk         (clk),
    .enable      (run && stage[INVERT]),
    .test_enable (scan_en),
    .gated_clk   (invert_clk)
  );

  kpn_clock_gate normalize_gate (
    .clk         (clk),
    .enable      (run && (stage[NORMALIZE_END:INVERT] != '0)),
    .test_enable (scan_en),
    .gated_clk   (normalize_clk)
  );

  kpn_clock_gate gather_gate (
    .clk         (clk),
    .enable      (run && (gather_window != '0)),
    .test_enable (scan_en),
    .gated_clk   (gather_clk)
  );

  kpn_clock_gate second_gate (
    .clk         (clk),
    .enable      (run && stage[CARRY_SECOND]),
    .test_enable (scan_en),
    .gated_clk   (second_clk)
  );

  kpn_clock_gate third_gate (
    .clk         (clk),
    .enable      (run && stage[CARRY_THIRD]),
    .test_enable (scan_en),
    .gated_clk   (third_clk)
  );

  kpn_clock_gate gather_carry_gate (
    .clk         (clk),
    .enable      (run && stage[CARRY_GATHER]),
    .test_enable (scan_en),
    .gated_clk   (gather_carry_clk)
  );

  kpn_clock_gate finish_carry_gate (
    .clk         (clk),
    .enable      (run && stage[CARRY_FINISH]),
    .test_enable (scan_en),
    .gated_clk   (finish_carry_clk)
  );

  // Reduce the 25 logits to seven candidates, then to two, then to the
  // maximum and its tap, two compare levels at most in each stage
  kpn_gen_maximum #(
    .INPUTS  (25),
    .OUTPUTS (7)
  ) first_levels (
    .value_in  (logits),
    .tap_in    (numbered()),
    .value_out (candidate_value),
    .tap_out   (candidate_tap)
  );

  always_ff @(posedge max_clk) begin
    held_value <= candidate_value;
    held_tap <= candidate_tap;
  end

  kpn_gen_maximum #(
    .INPUTS  (7),
    .OUTPUTS (2)
  ) middle_levels (
    .value_in  (held_value),
    .tap_in    (held_tap),
    .value_out (pair_value),
    .tap_out   (pair_tap)
  );

  always_ff @(posedge pair_clk) begin
    held_pair_value <= pair_value;
    held_pair_tap <= pair_tap;
  end

  kpn_gen_maximum #(
    .INPUTS  (2),
    .OUTPUTS (1)
  ) last_level (
    .value_in  (held_pair_value),
    .tap_in    (held_pair_tap),
    .value_out (peak_value),
    .tap_out   (peak_tap)
  );

  always_ff @(posedge peak_clk) begin
    maximum <= peak_value;
    carry_peak <= {peak_tap, tag_in};
  end

  // Carry the peak tap and the tag to the residual stage
  always_ff @(posedge second_clk) begin
    carry_second <= carry_peak;
  end

  always_ff @(posedge third_clk) begin
    carry_third <= carry_second;
  end

  always_ff @(posedge gather_carry_clk) begin
    carry_gather <= carry_third;
  end

  always_ff @(posedge finish_carry_clk) begin
    carry_finish <= carry_gather;
  end

  // Hold the scale beside the partial products
  always_ff @(posedge clk) begin
    if (run && stage[SCALE]) begin
      scale_held <= scale;
    end
  end

  // Exponent lanes, one group of taps per edge
  for (genvar l = 0; l < LANES; l++) begin : exponent_lane
    logic signed [17:0] candidate [CLOCKS];

    for (genvar g = 0; g < CLOCKS; g++) begin : group
      if (LANES * g + l < 25) begin : tap
        assign candidate[g] = logits[18*(LANES*g+l) +: 18];
      end else begin : spare
        assign candidate[g] = '0;
      end
    end

    assign fetch_logit[l] = candidate[fetch_group];

    kpn_gen_exponent lane (
      .clk      (exponent_clk),
      .logit    (fetch_logit[l]),
      .maximum  (maximum),
      .scale    (scale_held),
      .exponent (exponent[l])
    );

    assign exponent_row[12*l +: 12] = exponent[l];

    // Leave the spare lanes of the last group out of the sum
    if (LANES * (CLOCKS - 1) + l < 25) begin : counted
      assign counted_exponent[l] = exponent[l];
    end else begin : spare
      assign counted_exponent[l] = group_window[CLOCKS-1] ? 12'd0 : exponent[l];
    end
  end

  // Delay the exponents until the reciprocal is known. The line moves at every
  // run edge while a pixel is between the group sum and the normalize lanes.
  always_ff @(posedge store_clk) begin
    for (int d = 0; d < DELAY - 1; d++) begin
      store[d] <= store[d+1];
    end
    store[DELAY-1] <= exponent_row;
  end

  // Sum each group, then accumulate the group sums
  always_comb begin
    group_next = '0;
    for (int l = 0; l < LANES; l++) begin
      group_next = group_next + 15'(counted_exponent[l]);
    end
  end

  always_ff @(posedge group_clk) begin
    group_sum <= group_next;
  end

  always_ff @(posedge sum_clk) begin
    exponent_sum <= (stage[SUM] ? 16'd0 : exponent_sum) + 16'(group_sum);
  end

  // Look up the reciprocal of the sum
  kpn_gen_reciprocal inverse (
    .sum        (exponent_sum[15:5]),
    .shift      (shift),
    .reciprocal (reciprocal)
  );

  always_ff @(posedge invert_clk) begin
    reciprocal_held <= reciprocal;
    shift_normalize <= shift;
  end

  always_ff @(posedge clk) begin
    if (run && stage[SHIFT]) begin
      shift_held <= shift_normalize;
    end
  end

  // Normalize lanes read the head of the store
  for (genvar l = 0; l < LANES; l++) begin : normalize_lane
    kpn_gen_normalize lane (
      .clk        (normalize_clk),
      .exponent   (store[0][12*l +: 12]),
      .reciprocal (reciprocal_held),
      .shift      (shift_held),
      .weight     (weight[l])
    );

    assign weight_row[8*l +: 8] = weight[l];

    if (LANES * (CLOCKS - 1) + l < 25) begin : counted
      assign counted_weight[l] = weight[l];
    end else begin : spare
      assign counted_weight[l] = gather_window[CLOCKS-1] ? 8'd0 : weight[l];
    end
  end

  // Total the weights in eight bits, because their sum never exceeds 255, and
  // pick out the weight of the peak tap
  always_comb begin
    total_next = gather_window[0] ? 8'd0 : total;
    peak_next = peak_weight;
    for (int l = 0; l < LANES; l++) begin
      total_next = total_next + counted_weight[l];
    end
    for (int g = 0; g < CLOCKS; g++) begin
      for (int l = 0; l < LANES; l++) begin
        if (gather_window[g] && carry_gather[16:12] == 5'(LANES * g + l)) begin
          peak_next = weight[l];
        end
      end
    end
  end

  always_ff @(posedge gather_clk) begin
    for (int g = 0; g < CLOCKS - 1; g++) begin
      gathered[g] <= gathered[g+1];
    end
    gathered[CLOCKS-1] <= weight_row;
    total <= total_next;
    peak_weight <= peak_next;
  end

  // Line the gathered weights up by tap
  always_comb begin
    for (int k = 0; k < 25; k++) begin
      normalized[8*k +: 8] = gathered[k/LANES][8*(k%LANES) +: 8];
    end
  end

  // Hand the residual to the peak tap
  kpn_gen_residual finish (
    .normalized (normalized),
    .total      (total),
    .peak       (peak_weight),
    .tap        (carry_finish[16:12]),
    .weights    (weights)
  );

  assign weights_tag = carry_finish[11:0];

endmodule
