// Operand crossbar and write-back

module operand_crossbar #(
  parameter int LANES = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Read addresses
  input  logic                    seq_read_en,
  input  logic [6:0]              seq_read0_addr,
  input  logic [6:0]              seq_read1_addr,
  input  logic                    packer_read_en,
  input  logic [6:0]              packer_read_addr,
  output logic                    rf_read0_en,
  output logic [6:0]              rf_read0_addr,
  output logic                    rf_read1_en,
  output logic [6:0]              rf_read1_addr,

  // Read data
  input  logic [383:0]            rf_read0_data,
  input  logic [383:0]            rf_read1_data,
  output logic [LANES-1:0][383:0] lane_operand_a,
  output logic [LANES-1:0][383:0] lane_operand_b,
  output logic [383:0]            adder_operand_a,
  output logic [383:0]            adder_operand_b,
  output logic [383:0]            packer_data,

  // Write sources
  input  logic                    adder_valid,
  input  logic [6:0]              adder_dest,
  input  logic [383:0]            adder_data,
  input  logic                    const_valid,
  input  logic [6:0]              const_dest,
  input  logic [383:0]            const_data,
  output logic                    const_grant,
  input  logic [LANES-1:0]        lane_valid,
  input  logic [LANES-1:0][6:0]   lane_dest,
  input  logic [LANES-1:0][383:0] lane_data,
  output logic [LANES-1:0]        lane_grant,
  input  logic                    unpacker_valid,
  input  logic [6:0]              unpacker_addr,
  input  logic [383:0]            unpacker_data,

  // Write port
  output logic                    rf_write_en,
  output logic [6:0]              rf_write_addr,
  output logic [383:0]            rf_write_data
);

  // Share port 0 with the packer
  // The sequencer issues nothing while the packer streams, so the two never read together.
  assign rf_read0_en   = seq_read_en || packer_read_en;
  assign rf_read0_addr = packer_read_en ? packer_read_addr : seq_read0_addr;
  assign rf_read1_en   = seq_read_en;
  assign rf_read1_addr = seq_read1_addr;

  // Register read data per consumer group
  // Two neighbouring lanes share a copy, and the adder shares one with the packer, so that every
  // register drives one side of the die. The copies are clocked only in the cycle after a read.
  localparam int LANE_GROUPS = (LANES + 1) / 2;

  logic read0_seen;
  logic read1_seen;
  logic copy_clk_a;
  logic copy_clk_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read0_seen <= 1'b0;
      read1_seen <= 1'b0;
    end else begin
      read0_seen <= rf_read0_en;
      read1_seen <= rf_read1_en;
    end
  end

  clock_gate u_gate_a (
    .clk         (clk),
    .enable      (read0_seen),
    .test_enable (scan_en),
    .gated_clk   (copy_clk_a)
  );

  clock_gate u_gate_b (
    .clk         (clk),
    .enable      (read1_seen),
    .test_enable (scan_en),
    .gated_clk   (copy_clk_b)
  );

  (* keep *) logic [LANE_GROUPS-1:0][383:0] lane_copy_a;
  (* keep *) logic [LANE_GROUPS-1:0][383:0] lane_copy_b;
  (* keep *) logic [383:0]                  adder_copy_a;
  (* keep *) logic [383:0]                  adder_copy_b;

  always_ff @(posedge copy_clk_a) begin
    for (int group = 0; group < LANE_GROUPS; group++) begin
      lane_copy_a[group] <= rf_read0_data;
    end
    adder_copy_a <= rf_read0_data;
  end

  always_ff @(posedge copy_clk_b) begin
    for (int group = 0; group < LANE_GROUPS; group++) begin
      lane_copy_b[group] <= rf_read1_data;
    end
    adder_copy_b <= rf_read1_data;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_operand_a[lane] = lane_copy_a[lane / 2];
      lane_operand_b[lane] = lane_copy_b[lane / 2];
    end
  end

  assign adder_operand_a = adder_copy_a;
  assign adder_operand_b = adder_copy_b;
  assign packer_data     = adder_copy_a;

  // Arbitrate the write port
  logic lanes_blocked;

  always_comb begin
    const_grant   = const_valid && !adder_valid;
    lane_grant    = '0;
    lanes_blocked = adder_valid || const_valid;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane] && !lanes_blocked) begin
        lane_grant[lane] = 1'b1;
        lanes_blocked    = 1'b1;
      end
    end
  end

  // Select the write data from one-hot grants
  logic unpacker_grant;

  assign unpacker_grant = unpacker_valid && !adder_valid && !const_valid && !(|lane_valid);

  always_comb begin
    rf_write_en   = adder_valid || const_valid || (|lane_valid) || unpacker_valid;
    rf_write_addr = ({7{adder_valid}} & adder_dest)
                  | ({7{const_grant}} & const_dest)
                  | ({7{unpacker_grant}} & unpacker_addr);
    rf_write_data = ({384{adder_valid}} & adder_data)
                  | ({384{const_grant}} & const_data)
                  | ({384{unpacker_grant}} & unpacker_data);
    for (int lane = 0; lane < LANES; lane++) begin
      rf_write_addr = rf_write_addr | ({7{lane_grant[lane]}} & lane_dest[lane]);
      rf_write_data = rf_write_data | ({384{lane_grant[lane]}} & lane_data[lane]);
    end
  end

  // Check write port sharing
  logic             unit_writing;
  logic [LANES-1:0] lane_waiting;
  logic [LANES-1:0][6:0] lane_dest_held;

  assign unit_writing = adder_valid || const_valid || (|lane_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_waiting <= '0;
    end else begin
      lane_waiting <= lane_valid & ~lane_grant;
    end
    lane_dest_held <= lane_dest;
  end

  always_ff @(posedge clk) begin
    if (rst_n === 1'b1) begin
      if (unpacker_valid === 1'b1) begin
        assert (!unit_writing);
      end
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_waiting[lane] === 1'b1) begin
          assert (lane_valid[lane] && lane_dest[lane] == lane_dest_held[lane]);
        end
      end
    end
  end

endmodule
