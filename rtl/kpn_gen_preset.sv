// Preset memory with lane writes

module kpn_gen_preset (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pw_valid,
  input  logic [8:0]   pw_address,
  input  logic [31:0]  pw_data,
  input  logic         read_request,
  input  logic [5:0]   read_address,
  output logic         read_granted,
  output logic         hold,
  output logic [255:0] read_data
);

  logic         request_clk;
  logic         merge_clk;
  logic [3:0]   step;
  logic [5:0]   word;
  logic [2:0]   lane;
  logic [31:0]  data;
  logic [255:0] old_word;
  logic [255:0] new_word;
  logic         busy;
  logic         enable;
  logic [5:0]   address;

  // Step through read, capture, write and a spare edge after each request.
  // The memory serves the write's read and write at the ends of steps 0 and
  // 2, so the projection captures nothing at the ends of steps 1 and 3.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
    end else begin
      step <= {step[2:0], pw_valid};
    end
  end

  kpn_clock_gate request_gate (
    .clk         (clk),
    .enable      (pw_valid),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    word <= pw_address[8:3];
    lane <= pw_address[2:0];
    data <= pw_data;
  end

  kpn_clock_gate merge_gate (
    .clk         (clk),
    .enable      (step[1]),
    .test_enable (scan_en),
    .gated_clk   (merge_clk)
  );

  always_ff @(posedge merge_clk) begin
    old_word <= read_data;
  end

  // Replace the addressed lane of the old word
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      new_word[32*l +: 32] = (lane == 3'(l)) ? data : old_word[32*l +: 32];
    end
  end

  assign busy = step[0] || step[2];
  assign read_granted = !busy;
  assign hold = step[1] || step[3];
  assign enable = busy || read_request;
  assign address = busy ? word : read_address;

  kpn_sram_64x256 memory (
    .clk        (clk),
    .enable     (enable),
    .write      (step[2]),
    .address    (address),
    .write_data (new_word),
    .read_data  (read_data)
  );

endmodule
