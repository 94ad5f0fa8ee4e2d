// Softmax unit test

module kpn_gen_softmax_tb;

  import kpn_gen_reference::*;

  localparam int CLOCKS = 4;
  localparam int RANDOM_PIXELS = 4000;

  logic         clk;
  logic         rst_n;
  logic         run;
  logic         logits_fresh;
  logic [449:0] logits;
  logic [7:0]   scale;
  logic [11:0]  tag_in;
  logic         weights_valid;
  logic [199:0] weights;
  logic [11:0]  weights_tag;

  logic [199:0] expected_weights [$];
  logic [11:0]  expected_tag [$];
  int           launched;
  int           checked;
  int           errors;
  int           run_percent;
  int           gap_limit;

  kpn_gen_softmax #(
    .CLOCKS (CLOCKS)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .run           (run),
    .logits_fresh  (logits_fresh),
    .logits        (logits),
    .scale         (scale),
    .tag_in        (tag_in),
    .weights_valid (weights_valid),
    .weights       (weights),
    .weights_tag   (weights_tag)
  );

  initial clk = 1'b0;
  always #1 clk = ~clk;

  // Compare every kernel that leaves at a run edge
  always @(posedge clk) begin
    if (rst_n && run && weights_valid) begin
      if (expected_weights.size() == 0) begin
        $display("FAIL: unexpected kernel, tag %03x", weights_tag);
        errors++;
      end else begin
        if (weights !== expected_weights[0] || weights_tag !== expected_tag[0]) begin
          if (errors < 10)
            $display("FAIL: kernel %0d tag %03x: got %h, expected %h (tag %03x)",
                     checked, weights_tag, weights, expected_weights[0], expected_tag[0]);
          errors++;
        end
        void'(expected_weights.pop_front());
        void'(expected_tag.pop_front());
        checked++;
      end
    end
  end

  // Present one logit set; it stays for CLOCKS run edges at least
  task automatic launch(int logit [25], int scale_value);
    int gap;
    for (int k = 0; k < 25; k++)
      logits[18*k +: 18] = 18'(logit[k]);
    scale = 8'(scale_value);
    tag_in = 12'(launched);
    expected_weights.push_back(softmax(logit, scale_value));
    expected_tag.push_back(12'(launched));
    launched++;
    logits_fresh = 1'b1;
    gap = CLOCKS + $urandom_range(0, gap_limit);
    while (gap > 0) begin
      run = ($urandom_range(99, 0) < run_percent);
      @(posedge clk);
      #0.1;
      if (run) begin
        logits_fresh = 1'b0;
        gap--;
      end
    end
  endtask

  task automatic launch_random(int low, int high, int scale_value);
    int logit [25];
    for (int k = 0; k < 25; k++)
      logit[k] = $urandom_range(high - low, 0) + low;
    launch(logit, scale_value);
  endtask

  initial begin
    int logit [25];
    errors = 0;
    checked = 0;
    launched = 0;
    run = 1'b1;
    run_percent = 100;
    gap_limit = 0;
    logits_fresh = 1'b0;
    logits = '0;
    scale = '0;
    tag_in = '0;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #0.1;
    rst_n = 1'b1;

    $display("softmax: corner cases");
    // all equal, scale 0, one-hot on every tap, ties for the peak
    for (int k = 0; k < 25; k++)
      logit[k] = 0;
    launch(logit, 100);
    launch(logit, 0);
    for (int p = 0; p < 25; p++) begin
      for (int k = 0; k < 25; k++)
        logit[k] = (k == p) ? 98048 : -97792;
      launch(logit, 255);
      launch(logit, 1);
      launch(logit, 0);
    end
    for (int p = 0; p < 25; p++) begin
      for (int k = 0; k < 25; k++)
        logit[k] = (k == p || k == 24 - p || k == (p + 7) % 25) ? 5000 : 4000 - 10 * k;
      launch(logit, 77);
    end
    // extreme logits over the full 18-bit range
    for (int k = 0; k < 25; k++)
      logit[k] = (k % 2 == 0) ? 131071 : -131072;
    launch(logit, 255);
    launch(logit, 1);
    for (int k = 0; k < 25; k++)
      logit[k] = -131072 + k;
    launch(logit, 255);
    launch(logit, 3);
    for (int k = 0; k < 25; k++)
      logit[k] = 131071 - 1000 * k;
    launch(logit, 40);
    $display("softmax: %0d corner kernels launched", launched);

    $display("softmax: random logits at full rate");
    for (int i = 0; i < RANDOM_PIXELS / 2; i++) begin
      case (i % 4)
        0: launch_random(-131072, 131071, $urandom_range(255, 0));
        1: launch_random(-97792, 98048, $urandom_range(255, 0));
        2: launch_random(-3000, 3000, $urandom_range(255, 0));
        default: launch_random(-40, 40, $urandom_range(255, 0));
      endcase
    end
    $display("softmax: %0d kernels launched, %0d checked", launched, checked);

    $display("softmax: random logits with held edges and gaps");
    run_percent = 70;
    gap_limit = 3;
    for (int i = 0; i < RANDOM_PIXELS / 2; i++) begin
      launch_random(-2000 - (i % 97) * 1000, 3000 + (i % 89) * 1000, $urandom_range(255, 0));
    end

    // drain
    run_percent = 100;
    repeat (200) begin
      run = 1'b1;
      @(posedge clk);
      #0.1;
      logits_fresh = 1'b0;
    end
    $display("softmax: %0d kernels launched, %0d checked, %0d errors", launched, checked, errors);
    if (errors == 0 && checked == launched && expected_weights.size() == 0)
      $display("PASS kpn_gen_softmax");
    else
      $display("FAIL kpn_gen_softmax");
    $finish;
  end

endmodule
