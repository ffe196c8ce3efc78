// Nephrite-PE four-state reset check

`timescale 1ns / 1ps

module reset_x_tb;

  localparam real PERIOD_NS = 0.851;
  localparam int CHECK_CYCLES = 400;

  // Clocks and resets
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  // Inputs, every one defined from the start
  logic op_valid = 1'b0;
  logic [255:0] op_data = '0;
  logic op_last = 1'b0;
  logic op_curve = 1'b0;
  logic res_ready = 1'b0;
  logic [15:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_rready = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;

  // Outputs
  logic op_ready;
  logic res_valid;
  logic [255:0] res_data;
  logic res_last;
  logic res_is_one;
  logic res_error;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic irq;
  logic [15:0] scan_out;

  nephrite_pe dut (.*);

  bit checking = 1'b0;
  int failures = 0;
  int checked = 0;

  // Generate clk and cfg_clk
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      cfg_clk = ~cfg_clk;
      clk = 1'b1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  function automatic void check_outputs(string edge_name);
    logic [41:0] control;
    control = {op_ready, res_valid, res_last, res_is_one, res_error, s_axi_awready, s_axi_wready, s_axi_bresp,
               s_axi_bvalid, s_axi_arready, s_axi_rresp, s_axi_rvalid, irq, scan_out, 8'h0};
    checked++;
    if ($isunknown(control)) begin
      failures++;
      $error("%s edge %0d: a control output is X or Z: op_ready %b res_valid %b res_last %b res_is_one %b res_error %b awready %b wready %b bresp %b bvalid %b arready %b rresp %b rvalid %b irq %b scan_out %b",
             edge_name, checked, op_ready, res_valid, res_last, res_is_one, res_error, s_axi_awready, s_axi_wready,
             s_axi_bresp, s_axi_bvalid, s_axi_arready, s_axi_rresp, s_axi_rvalid, irq, scan_out);
    end
  endfunction

  // Check on both edges of clk once both resets have acted
  always @(posedge clk)
    if (checking)
      check_outputs("rising");

  always @(negedge clk)
    if (checking)
      check_outputs("falling");

  initial begin
    $display("reset_x: holding rst_n for 4 clk cycles and cfg_rst_n for 2 cfg_clk cycles");

    // Hold both resets for their minimum lengths
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    cfg_rst_n <= 1'b1;
    checking = 1'b1;

    // Read two registers and offer a beat without an image
    repeat (8) @(posedge cfg_clk);
    s_axi_araddr <= 16'h0004;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;
    @(posedge cfg_clk);
    while (s_axi_arready !== 1'b1)
      @(posedge cfg_clk);
    s_axi_arvalid <= 1'b0;
    op_valid <= 1'b1;
    res_ready <= 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk);

    $display("reset_x: checked %0d clk edges after reset", checked);
    if (failures == 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL: %0d edges with X or Z", failures);
    $finish;
  end

endmodule
