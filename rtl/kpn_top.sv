// Kellyite-KPN top level

module kpn_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        s_axis_luma_tvalid,
  output logic        s_axis_luma_tready,
  input  logic [15:0] s_axis_luma_tdata,
  input  logic        s_axis_luma_tlast,
  input  logic        s_axis_luma_tuser,
  input  logic        s_axis_feat_tvalid,
  output logic        s_axis_feat_tready,
  input  logic [31:0] s_axis_feat_tdata,
  input  logic        s_axis_feat_tlast,
  input  logic        s_axis_feat_tuser,
  output logic        m_axis_filt_tvalid,
  output logic [15:0] m_axis_filt_tdata,
  output logic        m_axis_filt_tlast,
  output logic        m_axis_filt_tuser,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [53:0] scan_in,
  output logic [53:0] scan_out
);

  // Resets
  logic                core_early_n;
  logic                core_n;
  logic [4:0]          partition_n;
  logic                apb_n;
  logic                core_reset_apb;
  logic                apb_reset_core;

  // Register access crossing
  logic                request;
  logic [9:0]          request_address;
  logic [31:0]         request_data;
  logic                request_write;
  logic                acknowledge;
  logic [11:0]         response_data;
  logic                response_error;

  // Configuration and preset writes
  logic [9:0]          width;
  logic [11:0]         height;
  logic [3:0]          preset;
  logic                pw_valid;
  logic [8:0]          pw_address;
  logic [31:0]         pw_data;
  logic [3:0]          tile_pw_valid;
  logic [3:0][8:0]     tile_pw_address;
  logic [3:0][31:0]    tile_pw_data;

  // Luma
  logic                luma_valid;
  logic [9:0]          luma_data;
  logic                luma_sof;
  logic [9:0]          cfg_width;
  logic [11:0]         cfg_height;
  logic                luma_framing_error;

  // Features
  logic [3:0]          feat_valid;
  logic [3:0]          feat_ready;
  logic [3:0][31:0]    feat_data;
  logic [3:0][1:0]     feat_phase;
  logic [3:0][9:0]     feat_column;
  logic [3:0][3:0]     feat_preset;
  logic                feat_framing_error;

  // Kernels from the tiles
  logic [3:0]          kern_valid;
  logic [3:0]          kern_ready;
  logic [3:0][199:0]   kern_data;
  logic [3:0][1:0]     kern_phase;
  logic [3:0][9:0]     kern_column;

  // Kernel reads
  logic                krd_west_fetch;
  logic                krd_east_fetch;
  logic [9:0]          krd_west_fetch_column;
  logic [9:0]          krd_east_fetch_column;
  logic [1:0]          krd_west_phase;
  logic [9:0]          krd_west_column;
  logic [1:0]          krd_east_phase;
  logic [9:0]          krd_east_column;
  logic [3:0][1:0]     written_phase;
  logic [3:0][9:0]     written_column;
  logic [3:0][199:0]   bank_data;
  logic                west_kernel_valid;
  logic [199:0]        west_kernel;
  logic                east_kernel_valid;
  logic [199:0]        east_kernel;

  // Filtered luma
  logic                filt_valid;
  logic [9:0]          filt_data;
  logic                filt_sof;
  logic                filt_eol;

  // The top's own chains are stitched after synthesis
  assign scan_out[53:48] = 6'd0;

  kpn_top_reset u_reset (
    .clk            (clk),
    .rst_n          (rst_n),
    .pclk           (pclk),
    .presetn        (presetn),
    .scan_mode      (scan_mode),
    .core_early_n   (core_early_n),
    .core_n         (core_n),
    .partition_n    (partition_n),
    .apb_n          (apb_n),
    .core_reset_apb (core_reset_apb),
    .apb_reset_core (apb_reset_core)
  );

  kpn_top_apb u_apb (
    .pclk            (pclk),
    .rst_n           (apb_n),
    .scan_en         (scan_en),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .core_reset      (core_reset_apb),
    .request         (request),
    .request_address (request_address),
    .request_data    (request_data),
    .request_write   (request_write),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error)
  );

  kpn_top_registers u_registers (
    .clk                (clk),
    .rst_n              (core_n),
    .scan_en            (scan_en),
    .apb_reset          (apb_reset_core),
    .request            (request),
    .request_address    (request_address),
    .request_data       (request_data),
    .request_write      (request_write),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .response_error     (response_error),
    .luma_framing_error (luma_framing_error),
    .feat_framing_error (feat_framing_error),
    .width              (width),
    .height             (height),
    .preset             (preset),
    .pw_valid           (pw_valid),
    .pw_address         (pw_address),
    .pw_data            (pw_data)
  );

  kpn_top_luma u_luma (
    .clk           (clk),
    .rst_early_n   (core_early_n),
    .rst_n         (core_n),
    .s_tvalid      (s_axis_luma_tvalid),
    .s_tready      (s_axis_luma_tready),
    .s_tdata       (s_axis_luma_tdata[9:0]),
    .s_tlast       (s_axis_luma_tlast),
    .s_tuser       (s_axis_luma_tuser),
    .width         (width),
    .height        (height),
    .fetch         (krd_west_fetch),
    .luma_valid    (luma_valid),
    .luma_data     (luma_data),
    .luma_sof      (luma_sof),
    .cfg_width     (cfg_width),
    .cfg_height    (cfg_height),
    .framing_error (luma_framing_error)
  );

  kpn_top_features u_features (
    .clk           (clk),
    .rst_early_n   (core_early_n),
    .rst_n         (core_n),
    .scan_en       (scan_en),
    .s_tvalid      (s_axis_feat_tvalid),
    .s_tready      (s_axis_feat_tready),
    .s_tdata       (s_axis_feat_tdata),
    .s_tlast       (s_axis_feat_tlast),
    .s_tuser       (s_axis_feat_tuser),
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

  // Copy the preset write beside each tile. One register set cannot drive
  // the four corners within a clock.
  for (genvar t = 0; t < 4; t++) begin : preset_copy
    kpn_top_preset_copy u_copy (
      .clk           (clk),
      .rst_n         (core_n),
      .scan_en       (scan_en),
      .write_valid   (pw_valid),
      .write_address (pw_address),
      .write_data    (pw_data),
      .pw_valid      (tile_pw_valid[t]),
      .pw_address    (tile_pw_address[t]),
      .pw_data       (tile_pw_data[t])
    );
  end

  kpn_gen u_gen0 (
    .clk         (clk),
    .rst_n       (partition_n[0]),
    .feat_valid  (feat_valid[0]),
    .feat_ready  (feat_ready[0]),
    .feat_data   (feat_data[0]),
    .feat_phase  (feat_phase[0]),
    .feat_column (feat_column[0]),
    .feat_preset (feat_preset[0]),
    .pw_valid    (tile_pw_valid[0]),
    .pw_address  (tile_pw_address[0]),
    .pw_data     (tile_pw_data[0]),
    .kern_valid  (kern_valid[0]),
    .kern_ready  (kern_ready[0]),
    .kern_data   (kern_data[0]),
    .kern_phase  (kern_phase[0]),
    .kern_column (kern_column[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:0]),
    .scan_out    (scan_out[9:0])
  );

  kpn_gen u_gen1 (
    .clk         (clk),
    .rst_n       (partition_n[1]),
    .feat_valid  (feat_valid[1]),
    .feat_ready  (feat_ready[1]),
    .feat_data   (feat_data[1]),
    .feat_phase  (feat_phase[1]),
    .feat_column (feat_column[1]),
    .feat_preset (feat_preset[1]),
    .pw_valid    (tile_pw_valid[1]),
    .pw_address  (tile_pw_address[1]),
    .pw_data     (tile_pw_data[1]),
    .kern_valid  (kern_valid[1]),
    .kern_ready  (kern_ready[1]),
    .kern_data   (kern_data[1]),
    .kern_phase  (kern_phase[1]),
    .kern_column (kern_column[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:10]),
    .scan_out    (scan_out[19:10])
  );

  kpn_gen u_gen2 (
    .clk         (clk),
    .rst_n       (partition_n[2]),
    .feat_valid  (feat_valid[2]),
    .feat_ready  (feat_ready[2]),
    .feat_data   (feat_data[2]),
    .feat_phase  (feat_phase[2]),
    .feat_column (feat_column[2]),
    .feat_preset (feat_preset[2]),
    .pw_valid    (tile_pw_valid[2]),
    .pw_address  (tile_pw_address[2]),
    .pw_data     (tile_pw_data[2]),
    .kern_valid  (kern_valid[2]),
    .kern_ready  (kern_ready[2]),
    .kern_data   (kern_data[2]),
    .kern_phase  (kern_phase[2]),
    .kern_column (kern_column[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[29:20]),
    .scan_out    (scan_out[29:20])
  );

  kpn_gen u_gen3 (
    .clk         (clk),
    .rst_n       (partition_n[3]),
    .feat_valid  (feat_valid[3]),
    .feat_ready  (feat_ready[3]),
    .feat_data   (feat_data[3]),
    .feat_phase  (feat_phase[3]),
    .feat_column (feat_column[3]),
    .feat_preset (feat_preset[3]),
    .pw_valid    (tile_pw_valid[3]),
    .pw_address  (tile_pw_address[3]),
    .pw_data     (tile_pw_data[3]),
    .kern_valid  (kern_valid[3]),
    .kern_ready  (kern_ready[3]),
    .kern_data   (kern_data[3]),
    .kern_phase  (kern_phase[3]),
    .kern_column (kern_column[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[39:30]),
    .scan_out    (scan_out[39:30])
  );

  kpn_top_bank #(
    .BANK (2'd0)
  ) u_bank0 (
    .clk            (clk),
    .rst_n          (core_n),
    .scan_en        (scan_en),
    .kern_valid     (kern_valid[0]),
    .kern_ready     (kern_ready[0]),
    .kern_data      (kern_data[0]),
    .kern_phase     (kern_phase[0]),
    .kern_column    (kern_column[0]),
    .read_phase     (krd_west_phase),
    .read_column    (krd_west_column),
    .fetch          (krd_west_fetch),
    .fetch_column   (krd_west_fetch_column),
    .read_data      (bank_data[0]),
    .written_phase  (written_phase[0]),
    .written_column (written_column[0])
  );

  kpn_top_bank #(
    .BANK (2'd1)
  ) u_bank1 (
    .clk            (clk),
    .rst_n          (core_n),
    .scan_en        (scan_en),
    .kern_valid     (kern_valid[1]),
    .kern_ready     (kern_ready[1]),
    .kern_data      (kern_data[1]),
    .kern_phase     (kern_phase[1]),
    .kern_column    (kern_column[1]),
    .read_phase     (krd_east_phase),
    .read_column    (krd_east_column),
    .fetch          (krd_east_fetch),
    .fetch_column   (krd_east_fetch_column),
    .read_data      (bank_data[1]),
    .written_phase  (written_phase[1]),
    .written_column (written_column[1])
  );

  kpn_top_bank #(
    .BANK (2'd2)
  ) u_bank2 (
    .clk            (clk),
    .rst_n          (core_n),
    .scan_en        (scan_en),
    .kern_valid     (kern_valid[2]),
    .kern_ready     (kern_ready[2]),
    .kern_data      (kern_data[2]),
    .kern_phase     (kern_phase[2]),
    .kern_column    (kern_column[2]),
    .read_phase     (krd_west_phase),
    .read_column    (krd_west_column),
    .fetch          (krd_west_fetch),
    .fetch_column   (krd_west_fetch_column),
    .read_data      (bank_data[2]),
    .written_phase  (written_phase[2]),
    .written_column (written_column[2])
  );

  kpn_top_bank #(
    .BANK (2'd3)
  ) u_bank3 (
    .clk            (clk),
    .rst_n          (core_n),
    .scan_en        (scan_en),
    .kern_valid     (kern_valid[3]),
    .kern_ready     (kern_ready[3]),
    .kern_data      (kern_data[3]),
    .kern_phase     (kern_phase[3]),
    .kern_column    (kern_column[3]),
    .read_phase     (krd_east_phase),
    .read_column    (krd_east_column),
    .fetch          (krd_east_fetch),
    .fetch_column   (krd_east_fetch_column),
    .read_data      (bank_data[3]),
    .written_phase  (written_phase[3]),
    .written_column (written_column[3])
  );

  kpn_top_kernel_return #(
    .EAST (1'b0)
  ) u_west_return (
    .clk          (clk),
    .rst_n        (core_n),
    .scan_en      (scan_en),
    .fetch        (krd_west_fetch),
    .fetch_bank   (krd_west_fetch_column[1:0]),
    .lower_data   (bank_data[0]),
    .upper_data   (bank_data[2]),
    .kernel_valid (west_kernel_valid),
    .kernel       (west_kernel)
  );

  kpn_top_kernel_return #(
    .EAST (1'b1)
  ) u_east_return (
    .clk          (clk),
    .rst_n        (core_n),
    .scan_en      (scan_en),
    .fetch        (krd_east_fetch),
    .fetch_bank   (krd_east_fetch_column[1:0]),
    .lower_data   (bank_data[1]),
    .upper_data   (bank_data[3]),
    .kernel_valid (east_kernel_valid),
    .kernel       (east_kernel)
  );

  kpn_app u_app (
    .clk                   (clk),
    .rst_n                 (partition_n[4]),
    .cfg_width             (cfg_width),
    .cfg_height            (cfg_height),
    .luma_valid            (luma_valid),
    .luma_data             (luma_data),
    .luma_sof              (luma_sof),
    .filt_valid            (filt_valid),
    .filt_data             (filt_data),
    .filt_sof              (filt_sof),
    .filt_eol              (filt_eol),
    .krd_west_fetch        (krd_west_fetch),
    .krd_east_fetch        (krd_east_fetch),
    .krd_west_fetch_column (krd_west_fetch_column),
    .krd_east_fetch_column (krd_east_fetch_column),
    .krd_west_phase        (krd_west_phase),
    .krd_west_column       (krd_west_column),
    .krd_east_phase        (krd_east_phase),
    .krd_east_column       (krd_east_column),
    .krd_written_phase     (written_phase),
    .krd_written_column    (written_column),
    .krd_west_kernel_valid (west_kernel_valid),
    .krd_west_kernel       (west_kernel),
    .krd_east_kernel_valid (east_kernel_valid),
    .krd_east_kernel       (east_kernel),
    .scan_en               (scan_en),
    .scan_in               (scan_in[47:40]),
    .scan_out              (scan_out[47:40])
  );

  kpn_top_output u_output (
    .clk        (clk),
    .rst_n      (core_n),
    .filt_valid (filt_valid),
    .filt_data  (filt_data),
    .filt_sof   (filt_sof),
    .filt_eol   (filt_eol),
    .m_tvalid   (m_axis_filt_tvalid),
    .m_tdata    (m_axis_filt_tdata[9:0]),
    .m_tlast    (m_axis_filt_tlast),
    .m_tuser    (m_axis_filt_tuser)
  );

  assign m_axis_filt_tdata[15:10] = 6'd0;

endmodule
