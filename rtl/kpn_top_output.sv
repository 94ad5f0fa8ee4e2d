// Filtered luma output register

module kpn_top_output (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       filt_valid,
  input  logic [9:0] filt_data,
  input  logic       filt_sof,
  input  logic       filt_eol,
  output logic       m_tvalid,
  output logic [9:0] m_tdata,
  output logic       m_tlast,
  output logic       m_tuser
);

  always_ff @(posedge clk) begin
    m_tdata <= filt_data;
  end

  // Drive the frame markers only with a pixel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_tvalid <= 1'b0;
      m_tlast <= 1'b0;
      m_tuser <= 1'b0;
    end else begin
      m_tvalid <= filt_valid;
      m_tlast <= filt_valid & filt_eol;
      m_tuser <= filt_valid & filt_sof;
    end
  end

endmodule
