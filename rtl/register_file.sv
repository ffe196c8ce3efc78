// Operand register file

module register_file (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read0_en,
  input  logic [6:0]   read0_addr,
  output logic [383:0] read0_data,
  input  logic         read1_en,
  input  logic [6:0]   read1_addr,
  output logic [383:0] read1_data,
  input  logic         write_en,
  input  logic [6:0]   write_addr,
  input  logic [383:0] write_data
);

  // Build copy A for port 0 and copy B for port 1
  for (genvar bank = 0; bank < 6; bank++) begin : g_bank
    regfile_bank u_copy_a (
      .clk        (clk),
      .scan_en    (scan_en),
      .read_en    (read0_en),
      .read_addr  (read0_addr),
      .read_data  (read0_data[64*bank +: 64]),
      .write_en   (write_en),
      .write_addr (write_addr),
      .write_data (write_data[64*bank +: 64])
    );

    regfile_bank u_copy_b (
      .clk        (clk),
      .scan_en    (scan_en),
      .read_en    (read1_en),
      .read_addr  (read1_addr),
      .read_data  (read1_data[64*bank +: 64]),
      .write_en   (write_en),
      .write_addr (write_addr),
      .write_data (write_data[64*bank +: 64])
    );
  end

  // Check read against write
  // Nothing defines the data read from an address in the cycle it is written, so issue must wait.
  // Skip the check while rst_n is low, because the enables are unknown until reset acts.
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && read0_en === 1'b1 && write_en === 1'b1) begin
      assert (read0_addr != write_addr);
    end
    if (rst_n === 1'b1 && read1_en === 1'b1 && write_en === 1'b1) begin
      assert (read1_addr != write_addr);
    end
  end

endmodule
