// Generator tile

module kpn_gen #(
  parameter int MULTIPLIERS = 25
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         feat_valid,
  output logic         feat_ready,
  input  logic [31:0]  feat_data,
  input  logic [1:0]   feat_phase,
  input  logic [9:0]   feat_column,
  input  logic [3:0]   feat_preset,
  input  logic         pw_valid,
  input  logic [8:0]   pw_address,
  input  logic [31:0]  pw_data,
  output logic         kern_valid,
  input  logic         kern_ready,
  output logic [199:0] kern_data,
  output logic [1:0]   kern_phase,
  output logic [9:0]   kern_column,
  input  logic         scan_en,
  input  logic [9:0]   scan_in,
  output logic [9:0]   scan_out
);

  localparam int CLOCKS = (100 + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam int SLOT_BITS = (CLOCKS > 4) ? 3 : 2;
  localparam int WORDS = 4;

  logic                 input_clk;
  logic                 kernel_clk;

  logic                 accept;
  logic                 waiting;
  logic [31:0]          waiting_data;
  logic [11:0]          waiting_tag;
  logic [3:0]           waiting_preset;

  logic                 run;
  logic                 hold;
  logic                 start;
  logic [SLOT_BITS-1:0] slot;
  logic [SLOT_BITS-1:0] next_slot;
  logic                 fetched;
  logic                 active;
  logic [3:0]           active_preset;
  logic                 request;
  logic                 granted;
  logic [3:0]           read_preset;
  logic [1:0]           read_word;
  logic [255:0]         read_data;

  logic                 logits_fresh;
  logic [449:0]         logits;
  logic [7:0]           scale;
  logic [11:0]          tag;
  logic                 weights_valid;
  logic [199:0]         weights;
  logic [11:0]          weights_tag;
  logic                 load_kernel;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Take a pixel into the input register whenever it is empty
  assign accept = feat_valid && feat_ready;

  kpn_clock_gate input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    waiting_data <= feat_data;
    waiting_tag <= {feat_phase, feat_column};
    waiting_preset <= feat_preset;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      feat_ready <= 1'b0;
    end else begin
      waiting <= accept || (waiting && !start);
      feat_ready <= !(accept || (waiting && !start));
    end
  end

  // The whole tile moves only at run edges. A preset write takes two of them
  // away, and a finished kernel that finds the output register full stops
  // every stage until the top takes the waiting one.
  assign run = !hold && !(kern_valid && weights_valid);

  // Slot counts the clocks of a pixel and names the word captured at the next
  // run edge. A pixel starts only when word 0 was read for it.
  assign next_slot = !run ? slot : (slot == SLOT_BITS'(CLOCKS - 1)) ? '0 : slot + 1'b1;
  assign start = run && fetched && slot == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= '0;
      fetched <= 1'b0;
      active <= 1'b0;
    end else begin
      slot <= next_slot;
      fetched <= request && granted;
      if (run && slot == '0) begin
        active <= fetched;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      active_preset <= waiting_preset;
    end
  end

  // Read at every edge the word for the slot of the next run edge; a held
  // edge repeats the read. The fifth clock of a pixel reads word 3 again.
  assign request = (next_slot == '0) ? waiting : (slot == '0) ? fetched : active;
  assign read_preset = (next_slot == '0 || slot == '0) ? waiting_preset : active_preset;
  if (CLOCKS > WORDS) begin : repeat_last
    assign read_word = (next_slot >= SLOT_BITS'(WORDS)) ? 2'd3 : next_slot[1:0];
  end else begin : one_each
    assign read_word = next_slot;
  end

  kpn_gen_preset preset (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .pw_valid     (pw_valid),
    .pw_address   (pw_address),
    .pw_data      (pw_data),
    .read_request (request),
    .read_address ({read_preset, read_word}),
    .read_granted (granted),
    .hold         (hold),
    .read_data    (read_data)
  );

  kpn_gen_projection #(
    .MULTIPLIERS (MULTIPLIERS)
  ) projection (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .run          (run),
    .start        (start),
    .features     (waiting_data),
    .tag_in       (waiting_tag),
    .capture      (fetched),
    .capture_slot (slot),
    .read_data    (read_data),
    .logits_fresh (logits_fresh),
    .logits       (logits),
    .scale        (scale),
    .tag          (tag)
  );

  kpn_gen_softmax #(
    .CLOCKS (CLOCKS)
  ) softmax (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .run           (run),
    .logits_fresh  (logits_fresh),
    .logits        (logits),
    .scale         (scale),
    .tag_in        (tag),
    .weights_valid (weights_valid),
    .weights       (weights),
    .weights_tag   (weights_tag)
  );

  // Hold the kernel until the top takes it
  assign load_kernel = run && weights_valid;

  kpn_clock_gate kernel_gate (
    .clk         (clk),
    .enable      (load_kernel),
    .test_enable (scan_en),
    .gated_clk   (kernel_clk)
  );

  always_ff @(posedge kernel_clk) begin
    kern_data <= weights;
    kern_phase <= weights_tag[11:10];
    kern_column <= weights_tag[9:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kern_valid <= 1'b0;
    end else begin
      kern_valid <= load_kernel || (kern_valid && !kern_ready);
    end
  end

endmodule
