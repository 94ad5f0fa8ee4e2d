// Four-state reset check of kpn_top
`timescale 1ns/100fs

module xprop_tb;

  // Clocks and reset timing
  localparam real CLK_HALF_NS = 0.84170 / 2.0;
  localparam real PCLK_HALF_NS = 5.0;
  localparam real RESET_NS = 40.0;
  localparam real AFTER_NS = 400.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_HALF_NS) clk = ~clk;
  always #(PCLK_HALF_NS) pclk = ~pclk;

  // Every input held at a known value
  wire        luma_tready;
  wire        feat_tready;
  wire        filt_tvalid;
  wire [15:0] filt_tdata;
  wire        filt_tlast;
  wire        filt_tuser;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire [53:0] scan_out;

  kpn_top dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .pclk               (pclk),
    .presetn            (presetn),
    .s_axis_luma_tvalid (1'b0),
    .s_axis_luma_tready (luma_tready),
    .s_axis_luma_tdata  (16'd0),
    .s_axis_luma_tlast  (1'b0),
    .s_axis_luma_tuser  (1'b0),
    .s_axis_feat_tvalid (1'b0),
    .s_axis_feat_tready (feat_tready),
    .s_axis_feat_tdata  (32'd0),
    .s_axis_feat_tlast  (1'b0),
    .s_axis_feat_tuser  (1'b0),
    .m_axis_filt_tvalid (filt_tvalid),
    .m_axis_filt_tdata  (filt_tdata),
    .m_axis_filt_tlast  (filt_tlast),
    .m_axis_filt_tuser  (filt_tuser),
    .apb_psel           (1'b0),
    .apb_penable        (1'b0),
    .apb_pwrite         (1'b0),
    .apb_paddr          (12'd0),
    .apb_pwdata         (32'd0),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .scan_en            (1'b0),
    .scan_mode          (1'b0),
    .scan_in            (54'd0),
    .scan_out           (scan_out)
  );

  // Control outputs by clock domain
  // The handshakes, the frame markers, the APB completion and the scan outputs are
  // control. TDATA and PRDATA are data: they come from registers without reset and
  // are read only while TVALID or PREADY is high.
  wire [4:0] core_controls = {luma_tready, feat_tready, filt_tvalid, filt_tlast, filt_tuser};
  wire [1:0] apb_controls = {apb_pready, apb_pslverr};
  string core_names [5] = '{"s_axis_luma_tready", "s_axis_feat_tready", "m_axis_filt_tvalid",
                            "m_axis_filt_tlast", "m_axis_filt_tuser"};
  string apb_names [2] = '{"apb_pready", "apb_pslverr"};

  bit checking = 1'b0;
  int samples = 0;
  int failures = 0;
  int outputs = 0;
  bit core_reported [5];
  bit scan_reported [54];
  bit apb_reported [2];

  task automatic sample(input string name, input logic value, inout bit reported);
    samples++;
    if ($isunknown(value)) begin
      failures++;
      if (!reported) begin
        reported = 1'b1;
        outputs++;
        $display("xprop: %s is %b at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  // Sample each output in the middle of its clock's low phase
  always @(negedge clk) begin
    if (checking) begin
      for (int i = 0; i < 5; i++)
        sample(core_names[i], core_controls[4 - i], core_reported[i]);
      for (int i = 0; i < 54; i++)
        sample($sformatf("scan_out[%0d]", i), scan_out[i], scan_reported[i]);
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      for (int i = 0; i < 2; i++)
        sample(apb_names[i], apb_controls[1 - i], apb_reported[i]);
    end
  end

  // Hold both resets for their minimum length, release, then watch
  initial begin
    $display("xprop: rst_n and presetn low for %0.1f ns, clk %0.4f ns, pclk %0.1f ns",
             RESET_NS, 2.0 * CLK_HALF_NS, 2.0 * PCLK_HALF_NS);
    #(RESET_NS);
    rst_n = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    $display("xprop: resets released at %0.3f ns", $realtime);
    #(AFTER_NS);
    checking = 1'b0;
    $display("xprop: %0d samples of 61 control outputs over %0.1f ns after release", samples, AFTER_NS);
    if (failures == 0)
      $display("xprop: PASS");
    else
      $display("xprop: FAIL, %0d unknown samples on %0d outputs", failures, outputs);
    $finish;
  end

endmodule
