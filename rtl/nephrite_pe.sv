// Nephrite-PE pairing engine

module nephrite_pe
  import nephrite_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,

  // Operand stream
  input  logic         op_valid,
  output logic         op_ready,
  input  logic [255:0] op_data,
  input  logic         op_last,
  input  logic         op_curve,

  // Result stream
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,
  output logic         res_last,
  output logic         res_is_one,
  output logic         res_error,

  // Configuration
  input  logic [15:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic         irq,

  // Test
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Tie off scan until the chains are stitched
  assign scan_out = '0;

  // Job control
  logic         image_valid;
  logic [9:0]   entry;
  logic         accept;
  logic         job_start;
  logic         job_curve;
  logic         operands_done;
  logic         job_error;
  logic         engine_busy;
  logic         curve;
  logic [LANES:0] unit_curve;

  // Microcode
  logic         fetch_en;
  logic [9:0]   fetch_addr;
  logic [127:0] fetch_data;
  logic         ucode_write_en;
  logic [9:0]   ucode_write_addr;
  logic [127:0] ucode_write_data;

  // Register file
  logic         seq_read_en;
  logic [6:0]   seq_read0_addr;
  logic [6:0]   seq_read1_addr;
  logic         rf_read0_en;
  logic [6:0]   rf_read0_addr;
  logic [383:0] rf_read0_data;
  logic         rf_read1_en;
  logic [6:0]   rf_read1_addr;
  logic [383:0] rf_read1_data;
  logic         rf_write_en;
  logic [6:0]   rf_write_addr;
  logic [383:0] rf_write_data;

  // Issue and results
  logic [6:0]              issue_dest;
  logic [LANES-1:0]        lane_ready;
  logic [LANES-1:0]        lane_idle;
  logic [LANES-1:0]        lane_issue;
  logic [LANES-1:0][383:0] lane_operand_a;
  logic [LANES-1:0][383:0] lane_operand_b;
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0][6:0]   lane_dest;
  logic [LANES-1:0][383:0] lane_data;
  logic [LANES-1:0]        lane_grant;
  logic                    adder_issue;
  logic [1:0]              adder_op;
  logic                    adder_idle;
  logic [383:0]            adder_operand_a;
  logic [383:0]            adder_operand_b;
  logic                    adder_valid;
  logic [6:0]              adder_dest;
  logic [383:0]            adder_data;

  // Constant load
  logic         const_valid;
  logic [383:0] const_data;
  logic [6:0]   const_dest;
  logic         const_grant;

  // Parameter strings
  logic [1:0]   string_sel;
  logic [15:0]  bit_index;
  logic         string_bit;

  // Unpacker writes
  logic         unpacker_valid;
  logic [6:0]   unpacker_addr;
  logic [383:0] unpacker_data;

  // Result packer
  logic         emit_start;
  logic [6:0]   emit_base;
  logic         emit_done;
  logic         packer_read_en;
  logic [6:0]   packer_read_addr;
  logic [383:0] packer_data;

  config_port #(
    .LANES (LANES)
  ) u_config_port (
    .cfg_clk          (cfg_clk),
    .cfg_rst_n        (cfg_rst_n),
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_awprot     (s_axi_awprot),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_arprot     (s_axi_arprot),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .irq              (irq),
    .engine_busy      (engine_busy),
    .job_starting     (job_start),
    .image_valid      (image_valid),
    .entry            (entry),
    .ucode_write_en   (ucode_write_en),
    .ucode_write_addr (ucode_write_addr),
    .ucode_write_data (ucode_write_data),
    .job_done         (emit_done),
    .job_done_error   (job_error)
  );

  operand_unpacker u_operand_unpacker (
    .clk           (clk),
    .rst_n         (rst_n),
    .accept        (accept),
    .op_valid      (op_valid),
    .op_ready      (op_ready),
    .op_data       (op_data),
    .op_last       (op_last),
    .op_curve      (op_curve),
    .job_start     (job_start),
    .job_curve     (job_curve),
    .operands_done (operands_done),
    .job_error     (job_error),
    .write_valid   (unpacker_valid),
    .write_addr    (unpacker_addr),
    .write_data    (unpacker_data),
    .modulus_bls   (P_BLS),
    .modulus_bn    (P_BN)
  );

  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk           (clk),
    .rst_n         (rst_n),
    .image_valid   (image_valid),
    .entry         (entry),
    .accept        (accept),
    .job_start     (job_start),
    .job_curve     (job_curve),
    .operands_done (operands_done),
    .engine_busy   (engine_busy),
    .curve         (curve),
    .unit_curve    (unit_curve),
    .fetch_en      (fetch_en),
    .fetch_addr    (fetch_addr),
    .fetch_data    (fetch_data),
    .read_en       (seq_read_en),
    .read0_addr    (seq_read0_addr),
    .read1_addr    (seq_read1_addr),
    .issue_dest    (issue_dest),
    .lane_ready    (lane_ready),
    .lane_idle     (lane_idle),
    .lane_issue    (lane_issue),
    .adder_issue   (adder_issue),
    .adder_op      (adder_op),
    .adder_idle    (adder_idle),
    .write_en      (rf_write_en),
    .write_addr    (rf_write_addr),
    .const_valid   (const_valid),
    .const_data    (const_data),
    .const_dest    (const_dest),
    .const_grant   (const_grant),
    .string_sel    (string_sel),
    .bit_index     (bit_index),
    .string_bit    (string_bit),
    .emit_start    (emit_start),
    .emit_base     (emit_base),
    .emit_done     (emit_done)
  );

  curve_constants u_curve_constants (
    .curve      (curve),
    .string_sel (string_sel),
    .bit_index  (bit_index),
    .modulus    (),
    .mont_inv   (),
    .string_bit (string_bit)
  );

  microcode_store u_microcode_store (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read_en    (fetch_en),
    .read_addr  (fetch_addr),
    .read_data  (fetch_data),
    .write_en   (ucode_write_en),
    .write_addr (ucode_write_addr),
    .write_data (ucode_write_data)
  );

  register_file u_register_file (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .read0_en   (rf_read0_en),
    .read0_addr (rf_read0_addr),
    .read0_data (rf_read0_data),
    .read1_en   (rf_read1_en),
    .read1_addr (rf_read1_addr),
    .read1_data (rf_read1_data),
    .write_en   (rf_write_en),
    .write_addr (rf_write_addr),
    .write_data (rf_write_data)
  );

  operand_crossbar #(
    .LANES (LANES)
  ) u_operand_crossbar (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .seq_read_en      (seq_read_en),
    .seq_read0_addr   (seq_read0_addr),
    .seq_read1_addr   (seq_read1_addr),
    .packer_read_en   (packer_read_en),
    .packer_read_addr (packer_read_addr),
    .rf_read0_en      (rf_read0_en),
    .rf_read0_addr    (rf_read0_addr),
    .rf_read1_en      (rf_read1_en),
    .rf_read1_addr    (rf_read1_addr),
    .rf_read0_data    (rf_read0_data),
    .rf_read1_data    (rf_read1_data),
    .lane_operand_a   (lane_operand_a),
    .lane_operand_b   (lane_operand_b),
    .adder_operand_a  (adder_operand_a),
    .adder_operand_b  (adder_operand_b),
    .packer_data      (packer_data),
    .adder_valid      (adder_valid),
    .adder_dest       (adder_dest),
    .adder_data       (adder_data),
    .const_valid      (const_valid),
    .const_dest       (const_dest),
    .const_data       (const_data),
    .const_grant      (const_grant),
    .lane_valid       (lane_valid),
    .lane_dest        (lane_dest),
    .lane_data        (lane_data),
    .lane_grant       (lane_grant),
    .unpacker_valid   (unpacker_valid),
    .unpacker_addr    (unpacker_addr),
    .unpacker_data    (unpacker_data),
    .rf_write_en      (rf_write_en),
    .rf_write_addr    (rf_write_addr),
    .rf_write_data    (rf_write_data)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [383:0] modulus;
    logic [31:0]  mont_inv;

    curve_constants u_constants (
      .curve      (unit_curve[lane]),
      .string_sel (2'd0),
      .bit_index  (16'd0),
      .modulus    (modulus),
      .mont_inv   (mont_inv),
      .string_bit ()
    );

    montgomery_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .curve        (unit_curve[lane]),
      .modulus      (modulus),
      .mont_inv     (mont_inv),
      .ready        (lane_ready[lane]),
      .issue        (lane_issue[lane]),
      .issue_dest   (issue_dest),
      .operand_a    (lane_operand_a[lane]),
      .operand_b    (lane_operand_b[lane]),
      .result_valid (lane_valid[lane]),
      .result_data  (lane_data[lane]),
      .result_dest  (lane_dest[lane]),
      .result_grant (lane_grant[lane]),
      .idle         (lane_idle[lane])
    );
  end

  logic [383:0] adder_modulus;

  curve_constants u_adder_constants (
    .curve      (unit_curve[LANES]),
    .string_sel (2'd0),
    .bit_index  (16'd0),
    .modulus    (adder_modulus),
    .mont_inv   (),
    .string_bit ()
  );

  modular_adder u_modular_adder (
    .clk          (clk),
    .rst_n        (rst_n),
    .curve        (unit_curve[LANES]),
    .modulus      (adder_modulus),
    .issue        (adder_issue),
    .issue_op     (adder_op),
    .issue_dest   (issue_dest),
    .operand_a    (adder_operand_a),
    .operand_b    (adder_operand_b),
    .result_valid (adder_valid),
    .result_data  (adder_data),
    .result_dest  (adder_dest),
    .idle         (adder_idle)
  );

  result_packer u_result_packer (
    .clk        (clk),
    .rst_n      (rst_n),
    .emit_start (emit_start),
    .emit_base  (emit_base),
    .job_error  (job_error),
    .read_en    (packer_read_en),
    .read_addr  (packer_read_addr),
    .read_data  (packer_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_last   (res_last),
    .res_is_one (res_is_one),
    .res_error  (res_error),
    .emit_done  (emit_done)
  );

endmodule
