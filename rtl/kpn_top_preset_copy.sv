// Preset write copy beside a tile

module kpn_top_preset_copy (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  output logic        pw_valid,
  output logic [8:0]  pw_address,
  output logic [31:0] pw_data
);

  // Each tile gets its own copy, so keep synthesis from merging the four
  (* keep *) logic        valid;
  (* keep *) logic [8:0]  address;
  (* keep *) logic [31:0] data;
  logic                   copy_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= 1'b0;
    else
      valid <= write_valid;
  end

  kpn_clock_gate gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    address <= write_address;
    data <= write_data;
  end

  assign pw_valid = valid;
  assign pw_address = address;
  assign pw_data = data;

endmodule
