// Register file bank

module regfile_bank (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data
);

  // Keep the macro quiet during shift
  logic macro_read_en;
  logic macro_write_en;

  assign macro_read_en  = read_en && !scan_en;
  assign macro_write_en = write_en && !scan_en;

  // Clock each port only in a cycle that uses it
  // The gates are open in shift, where the macro enables are low.
  logic read_clk;
  logic write_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_en),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_en),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (read_clk),
    .wclk      (write_clk),
    .ren_in    (macro_read_en),
    .raddr_in  (read_addr),
    .rdata_out (read_data),
    .wen_in    (macro_write_en),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
