// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int MARGIN = 200;
  localparam int SEARCH = 8;
  localparam realtime PERIOD = 10.0;

  logic clock = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int parity [CHAINS];
  int longest;
  int cycles;
  logic [MAX_CYCLES-1:0] pattern [CHAINS];
  logic [MAX_CYCLES-1:0] observed [CHAINS];

  // Both clock ports on one test clock
  nephrite_pe dut (
    .clk(clock),
    .rst_n(1'b1),
    .cfg_clk(clock),
    .cfg_rst_n(1'b1),
    .op_valid(1'b0),
    .op_ready(),
    .op_data('0),
    .op_last(1'b0),
    .op_curve(1'b0),
    .res_valid(),
    .res_ready(1'b0),
    .res_data(),
    .res_last(),
    .res_error(),
    .res_is_one(),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(),
    .s_axi_awaddr('0),
    .s_axi_awprot('0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(),
    .s_axi_wdata('0),
    .s_axi_wstrb('0),
    .s_axi_bvalid(),
    .s_axi_bready(1'b0),
    .s_axi_bresp(),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(),
    .s_axi_araddr('0),
    .s_axi_arprot('0),
    .s_axi_rvalid(),
    .s_axi_rready(1'b0),
    .s_axi_rdata(),
    .s_axi_rresp(),
    .irq(),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(PERIOD / 2) clock = ~clock;

  // Read the chain table
  task automatic read_chains(input string path);
    int file;
    int chain;
    int chain_length;
    int chain_parity;
    int found;
    string line;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "scan: cannot open chain table %s", path);
    end
    for (int index = 0; index < CHAINS; index++) begin
      length[index] = -1;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      found = $sscanf(line, "%d %d %d", chain, chain_length, chain_parity);
      if (found != 3 || chain < 0 || chain >= CHAINS || chain_length < 1 || chain_length + MARGIN > MAX_CYCLES) begin
        $fatal(1, "scan: bad line in %s: %s", path, line);
      end
      length[chain] = chain_length;
      parity[chain] = chain_parity;
    end
    $fclose(file);
    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] < 0) begin
        $fatal(1, "scan: chain %0d missing from %s", index, path);
      end
      if (length[index] > longest) begin
        longest = length[index];
      end
    end
  endtask

  // Fill each input's pattern from its own xorshift state
  task automatic make_patterns(input int seed);
    int unsigned state;
    for (int input_index = 0; input_index < CHAINS; input_index++) begin
      state = 32'h9e37_79b9 * (input_index + 1) + seed;
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[input_index][cycle] = state[16];
      end
    end
  endtask

  // Count the bits of an output that differ from an input delayed and inverted
  function automatic int mismatches(int chain, int source, int delay, int inversion, int first);
    int count = 0;
    for (int cycle = first; cycle < cycles; cycle++) begin
      if (observed[chain][cycle] !== (pattern[source][cycle - delay] ^ inversion[0])) begin
        count++;
      end
    end
    return count;
  endfunction

  // Name the input, delay and parity that the output does carry
  function automatic string diagnose(int chain);
    int first = length[chain] + SEARCH;
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = length[chain] - SEARCH; delay <= length[chain] + SEARCH; delay++) begin
        for (int inversion = 0; inversion < 2; inversion++) begin
          if (mismatches(chain, source, delay, inversion, first) == 0) begin
            return $sformatf("carries scan_in[%0d] after %0d cycles with parity %0d", source, delay, inversion);
          end
        end
      end
    end
    return $sformatf("matches no scan input within %0d cycles of its length", SEARCH);
  endfunction

  initial begin
    string chain_table;
    int seed;
    int passed;
    int failed;
    int errors;
    int unknown;
    int filling;

    if (!$value$plusargs("chains=%s", chain_table)) begin
      $fatal(1, "scan: no +chains=FILE given");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_chains(chain_table);
    make_patterns(seed);
    cycles = longest + MARGIN;
    $display("scan: %0d chains of %0d flops at most, %0d shift cycles at %.0f MHz", CHAINS, longest, cycles,
             1000.0 / PERIOD);

    // Sample and drive in the low phase, a quarter period before each rising edge
    #(PERIOD / 4);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 250 == 0) begin
        $display("scan: cycle %0d of %0d at %0t", cycle, cycles, $time);
      end
      #(PERIOD);
    end

    // Judge each chain against its own input
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = mismatches(chain, chain, length[chain], parity[chain], length[chain]);
      unknown = 0;
      filling = 0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if ($isunknown(observed[chain][cycle])) begin
          if (cycle < length[chain]) begin
            filling++;
          end else begin
            unknown++;
          end
        end
      end
      if (errors == 0 && mismatches(chain, chain, length[chain] - 1, parity[chain], length[chain]) > 0 &&
          mismatches(chain, chain, length[chain] + 1, parity[chain], length[chain] + 1) > 0) begin
        passed++;
        $display("scan: chain %2d pass, %0d flops, parity %0d, %0d bits compared, %0d unknown while filling", chain,
                 length[chain], parity[chain], cycles - length[chain], filling);
      end else begin
        failed++;
        $display("scan: chain %2d FAIL, %0d flops, parity %0d, %0d of %0d bits wrong (%0d unknown), %s", chain,
                 length[chain], parity[chain], errors, cycles - length[chain], unknown, diagnose(chain));
      end
    end

    if (failed > 0) begin
      $error("scan: %0d chains failed", failed);
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
