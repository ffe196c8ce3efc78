// Gated macro clock

module gate_test (clk, scan_en, read_in, write_in);
  input clk;
  input scan_en;
  input read_in;
  input write_in;

  wire read_n;
  wire read_en;
  wire write_n;
  wire write_en;
  wire read_clk;
  wire read_clk_buffered;
  wire write_clk;

  DFFHQNx1_ASAP7_75t_R read_reg (.CLK(clk), .D(read_in), .QN(read_n));
  INVx1_ASAP7_75t_R read_inv (.A(read_n), .Y(read_en));
  DFFHQNx1_ASAP7_75t_R write_reg (.CLK(clk), .D(write_in), .QN(write_n));
  INVx1_ASAP7_75t_R write_inv (.A(write_n), .Y(write_en));

  ICGx1_ASAP7_75t_R read_gate (.CLK(clk), .ENA(read_en), .SE(scan_en), .GCLK(read_clk));
  BUFx4_ASAP7_75t_R read_clk_buffer (.A(read_clk), .Y(read_clk_buffered));
  ICGx1_ASAP7_75t_R write_gate (.CLK(clk), .ENA(write_en), .SE(scan_en), .GCLK(write_clk));

  fakeregfile_128x64 u_macro (
    .rclk(read_clk_buffered),
    .wclk(write_clk),
    .ren_in(read_en),
    .wen_in(write_en)
  );
endmodule
