// Kernel bank with slot control

module kpn_top_bank #(
  parameter logic [1:0] BANK = 2'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         kern_valid,
  output logic         kern_ready,
  input  logic [199:0] kern_data,
  input  logic [1:0]   kern_phase,
  input  logic [9:0]   kern_column,
  input  logic [1:0]   read_phase,
  input  logic [9:0]   read_column,
  input  logic         fetch,
  input  logic [9:0]   fetch_column,
  output logic [199:0] read_data,
  output logic [1:0]   written_phase,
  output logic [9:0]   written_column
);

  logic [199:0] write_kernel;
  logic [1:0]   write_phase;
  logic [9:0]   write_column;
  logic         write_clk;
  logic         load;
  logic [1:0]   phase_lead;
  logic         column_ahead;
  logic         slot_free;
  logic         read;
  logic         write;
  logic [255:0] memory_data;

  // Take a kernel into the empty write register
  assign load = kern_valid & kern_ready;

  kpn_clock_gate write_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_kernel <= kern_data;
    write_phase <= kern_phase;
    write_column <= kern_column;
  end

  // Compare the waiting kernel's tag with the read position. The position
  // comes straight from the application's flops and the result drives the
  // bank in the same cycle, so keep this to a compare, a decode and an enable.
  assign phase_lead = write_phase - read_phase;
  assign column_ahead = write_column >= read_column;
  assign slot_free = phase_lead == 2'd0 && column_ahead || phase_lead == 2'd1 && !column_ahead;

  // Write when the slot is free and the application does not read this bank
  assign read = fetch && fetch_column[1:0] == BANK;
  assign write = ~kern_ready & slot_free & ~read;

  // Empty the register in reset. The tile is held in reset over the same edges.
  always_ff @(posedge clk) begin
    if (!rst_n)
      kern_ready <= 1'b1;
    else
      kern_ready <= kern_ready ? ~kern_valid : write;
  end

  kpn_sram_256x256 sram (
    .clk        (clk),
    .enable     (read | write),
    .write      (write),
    .address    (read ? fetch_column[9:2] : write_column[9:2]),
    .write_data ({56'd0, write_kernel}),
    .read_data  (memory_data)
  );

  assign read_data = memory_data[199:0];

  // Keep the tag of the last kernel written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_phase <= 2'd3;
      written_column <= 10'd0;
    end else if (write) begin
      written_phase <= write_phase;
      written_column <= write_column;
    end
  end

endmodule
