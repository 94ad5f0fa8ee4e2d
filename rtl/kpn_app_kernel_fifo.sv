// Kernel FIFO

module kpn_app_kernel_fifo (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         west_valid,
  input  logic [199:0] west_kernel,
  input  logic         east_valid,
  input  logic [199:0] east_kernel,
  input  logic         consume,
  output logic [199:0] kernel
);

  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [3:0]   stored;
  logic [3:0]   stored_next;
  logic         vacant;
  logic         arrival;
  logic [199:0] incoming;
  logic [7:0]   entry_clk;
  logic [199:0] entry [8];

  assign arrival = west_valid || east_valid;
  assign incoming = west_valid ? west_kernel : east_kernel;

  assign stored_next = stored + 4'(arrival) - 4'(consume);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      stored <= 4'd0;
      vacant <= 1'b1;
    end else begin
      if (arrival)
        write_pointer <= write_pointer + 3'd1;
      if (consume)
        read_pointer <= read_pointer + 3'd1;
      stored <= stored_next;
      vacant <= stored_next != 4'd8;
    end
  end

  // Gate each entry, which loads once in eight kernels at most
  // The entry at the write pointer loads on every clock while it is free, so
  // that the gate enables come from flops and not from the valid inputs, which
  // arrive late in the cycle. A word loaded without a valid kernel is written
  // again before the entry is read.
  for (genvar e = 0; e < 8; e++) begin : store
    logic [199:0] content;

    kpn_clock_gate gate (
      .clk         (clk),
      .enable      (vacant && write_pointer == 3'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    always_ff @(posedge entry_clk[e]) begin
      content <= incoming;
    end

    assign entry[e] = content;
  end

  // Register the head at the edge that loads the window
  always_ff @(posedge clk) begin
    kernel <= entry[read_pointer];
  end

endmodule
