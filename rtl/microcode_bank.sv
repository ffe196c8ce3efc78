// Microcode store bank

module microcode_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         chip_en,
  input  logic         write_en,
  input  logic [7:0]   addr,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // Keep the macro quiet during shift
  logic macro_chip_en;
  logic macro_write_en;

  assign macro_chip_en  = chip_en && !scan_en;
  assign macro_write_en = write_en && !scan_en;

  // Clock the bank only in a cycle that accesses it
  // The gate is open in shift, where the macro enables are low.
  logic bank_clk;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (chip_en),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  fakeram_256x128 u_macro (
    .clk     (bank_clk),
    .ce_in   (macro_chip_en),
    .we_in   (macro_write_en),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
