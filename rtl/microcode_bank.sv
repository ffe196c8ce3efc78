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

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_chip_en),
    .we_in   (macro_write_en),
    .addr_in (addr),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
