// Macro clock gate unit bench

`timescale 1ns / 1ps

module macro_clocks_tb;

  logic         clk = 1'b0;
  logic         scan_en;
  logic         read_en;
  logic         write_en;
  logic [6:0]   read_addr;
  logic [6:0]   write_addr;
  logic [63:0]  write_data;
  logic [63:0]  read_data;
  logic         chip_en;
  logic         bank_write_en;
  logic [7:0]   bank_addr;
  logic [127:0] bank_write_data;
  logic [127:0] bank_read_data;

  int passed = 0;
  int failed = 0;

  regfile_bank u_regfile (
    .clk        (clk),
    .scan_en    (scan_en),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data),
    .write_en   (write_en),
    .write_addr (write_addr),
    .write_data (write_data)
  );

  microcode_bank u_bank (
    .clk        (clk),
    .scan_en    (scan_en),
    .chip_en    (chip_en),
    .write_en   (bank_write_en),
    .addr       (bank_addr),
    .write_data (bank_write_data),
    .read_data  (bank_read_data)
  );

  always #0.5 clk = ~clk;

  // Count the macro clock edges of each cycle
  int read_edges;
  int write_edges;
  int bank_edges;

  always @(posedge u_regfile.u_macro.rclk) read_edges++;
  always @(posedge u_regfile.u_macro.wclk) write_edges++;
  always @(posedge u_bank.u_macro.clk) bank_edges++;

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %0t: %s", $time, what);
    end
  endtask

  // Drive the ports as registers would
  task automatic drive(input bit shift);
    scan_en         <= shift;
    read_en         <= ($urandom_range(0, 3) == 0);
    write_en        <= ($urandom_range(0, 3) == 0);
    read_addr       <= 7'($urandom);
    write_addr      <= 7'($urandom);
    write_data      <= {$urandom, $urandom};
    chip_en         <= ($urandom_range(0, 2) == 0);
    bank_write_en   <= ($urandom_range(0, 4) == 0);
    bank_addr       <= 8'($urandom);
    bank_write_data <= {4{$urandom}};
  endtask

  // Check one cycle against the enables that its edge sampled
  task automatic run_cycles(input int count, input bit shift);
    bit sampled_shift, sampled_read, sampled_write, sampled_chip;
    for (int cycle = 0; cycle < count; cycle++) begin
      @(negedge clk);
      sampled_shift = scan_en;
      sampled_read  = read_en;
      sampled_write = write_en;
      sampled_chip  = chip_en;
      check(u_regfile.u_macro.ren_in == (read_en && !scan_en), "register-file read enable pin");
      check(u_regfile.u_macro.wen_in == (write_en && !scan_en), "register-file write enable pin");
      check(u_bank.u_macro.ce_in == (chip_en && !scan_en), "microcode chip enable pin");
      check(u_bank.u_macro.we_in == (bank_write_en && !scan_en), "microcode write enable pin");
      read_edges  = 0;
      write_edges = 0;
      bank_edges  = 0;
      @(posedge clk);
      drive(shift);
      #0.25;
      check(read_edges == int'(sampled_read || sampled_shift), $sformatf("read clock: %0d edges, enable %0b, scan_en %0b",
        read_edges, sampled_read, sampled_shift));
      check(write_edges == int'(sampled_write || sampled_shift), $sformatf("write clock: %0d edges, enable %0b, scan_en %0b",
        write_edges, sampled_write, sampled_shift));
      check(bank_edges == int'(sampled_chip || sampled_shift), $sformatf("bank clock: %0d edges, enable %0b, scan_en %0b",
        bank_edges, sampled_chip, sampled_shift));
    end
  endtask

  initial begin
    scan_en = 1'b0;
    read_en = 1'b0;
    write_en = 1'b0;
    chip_en = 1'b0;
    bank_write_en = 1'b0;
    read_addr = '0;
    write_addr = '0;
    write_data = '0;
    bank_addr = '0;
    bank_write_data = '0;
    repeat (2) @(posedge clk);
    drive(1'b0);

    // Functional mode, then shift, then functional again
    run_cycles(400, 1'b0);
    run_cycles(50, 1'b1);
    run_cycles(400, 1'b0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
