// Microcode store

module microcode_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         read_en,
  input  logic [9:0]   read_addr,
  output logic [127:0] read_data,
  input  logic         write_en,
  input  logic [9:0]   write_addr,
  input  logic [127:0] write_data
);

  logic [9:0]   addr;
  logic [1:0]   read_bank;
  logic [127:0] bank_data [4];

  // Give the write the single port
  assign addr = write_en ? write_addr : read_addr;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic selected;

    assign selected = (addr[9:8] == bank[1:0]);

    microcode_bank u_bank (
      .clk        (clk),
      .scan_en    (scan_en),
      .chip_en    (selected && (read_en || write_en)),
      .write_en   (selected && write_en),
      .addr       (addr[7:0]),
      .write_data (write_data),
      .read_data  (bank_data[bank])
    );
  end

  // Track the bank of the last read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_bank <= '0;
    end else if (read_en && !write_en) begin
      read_bank <= read_addr[9:8];
    end
  end

  assign read_data = bank_data[read_bank];

  // Check single port use
  always_ff @(posedge clk) begin
    if (write_en === 1'b1) begin
      assert (read_en !== 1'b1);
    end
  end

endmodule
