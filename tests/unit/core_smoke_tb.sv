// Core smoke test

module core_smoke_tb #(
  parameter int LANES = 4
);
  import nephrite_pkg::*;

  localparam int ENTRY_ADDR  = 10'h010;
  localparam int SUB_ADDR    = 10'h100;
  localparam int CONST_ADDR  = 10'h300;
  localparam int EMIT_FIRST  = 16;
  localparam int NEST_ADDR   = 10'h200;
  localparam int LEVEL1_ADDR = 10'h240;
  localparam int LEVEL2_ADDR = 10'h250;
  localparam int NEST_FIRST  = 64;
  localparam int TIMEOUT     = 20000;
  localparam int ADDER_TURNS = 30;

  logic         clk;
  logic         cfg_clk;
  logic         rst_n;
  logic         cfg_rst_n;
  logic         op_valid;
  logic         op_ready;
  logic [255:0] op_data;
  logic         op_last;
  logic         op_curve;
  logic         res_valid;
  logic         res_ready;
  logic [255:0] res_data;
  logic         res_last;
  logic         res_is_one;
  logic         res_error;
  logic [15:0]  s_axi_awaddr;
  logic [2:0]   s_axi_awprot;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [15:0]  s_axi_araddr;
  logic [2:0]   s_axi_arprot;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic         irq;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  nephrite_pe #(
    .LANES (LANES)
  ) dut (
    .*
  );

  // Clocks, cfg_clk rising with every second clk edge
  initial begin
    clk     = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #1;
      clk     = 1'b1;
      cfg_clk = !cfg_clk;
      #1;
      clk     = 1'b0;
    end
  end

  longint unsigned cycle;
  int              failures;
  int              passed;
  int              failed;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Reference arithmetic
  function automatic logic [383:0] modulus_of(input logic curve);
    return curve ? P_BN : P_BLS;
  endfunction

  function automatic logic [383:0] mont_mul(input logic [383:0] a, input logic [383:0] b, input logic curve);
    logic [767:0] p;
    logic [767:0] mask;
    logic [767:0] inverse;
    logic [767:0] product;
    logic [767:0] m;
    logic [769:0] sum;
    int           bits;
    bits = curve ? 256 : 384;
    mask = (768'd1 << bits) - 768'd1;
    p    = {384'd0, modulus_of(curve)};
    inverse = 768'd1;
    for (int step = 0; step < 10; step++) begin
      inverse = (inverse * (768'd2 - p * inverse)) & mask;
    end
    product = {384'd0, a} * {384'd0, b};
    m       = ((mask + 768'd1 - (product & mask)) * inverse) & mask;
    sum     = ({2'b0, product} + {2'b0, m * p}) >> bits;
    return sum[383:0];
  endfunction

  function automatic logic [383:0] mod_add(input logic [383:0] a, input logic [383:0] b, input logic curve);
    logic [385:0] sum;
    logic [385:0] twice;
    sum   = {2'b0, a} + {2'b0, b};
    twice = {1'b0, modulus_of(curve), 1'b0};
    return (sum >= twice) ? 384'(sum - twice) : sum[383:0];
  endfunction

  function automatic logic [383:0] mod_sub(input logic [383:0] a, input logic [383:0] b, input logic curve);
    logic [385:0] twice;
    twice = {1'b0, modulus_of(curve), 1'b0};
    return (a < b) ? 384'({2'b0, a} + twice - {2'b0, b}) : a - b;
  endfunction

  function automatic logic [383:0] mod_red(input logic [383:0] a, input logic curve);
    return (a >= modulus_of(curve)) ? a - modulus_of(curve) : a;
  endfunction

  // Microcode words
  function automatic logic [127:0] encode(input logic [3:0] op, input logic [1:0] pred,
                                          input int a, input int a_base, input int b, input int b_base,
                                          input int d, input int d_base, input logic [3:0] ctl,
                                          input int target, input int imm);
    ucode_word_t word;
    word.op     = op;
    word.pred   = pred;
    word.a_off  = 7'(a);
    word.a_base = 2'(a_base);
    word.b_off  = 7'(b);
    word.b_base = 2'(b_base);
    word.d_off  = 7'(d);
    word.d_base = 2'(d_base);
    word.ctl    = ctl;
    word.target = 10'(target);
    word.imm    = 16'(imm);
    return {65'd0, word};
  endfunction

  function automatic logic [127:0] op_word(input logic [3:0] op, input int a, input int a_base,
                                           input int b, input int b_base, input int d, input int d_base);
    return encode(op, PRED_ALWAYS, a, a_base, b, b_base, d, d_base, CTL_NEXT, 0, 0);
  endfunction

  function automatic logic [127:0] ctl_word(input logic [3:0] ctl, input int target, input int imm);
    return encode(OP_NOP, PRED_ALWAYS, 0, 0, 0, 0, 0, 0, ctl, target, imm);
  endfunction

  function automatic int setbase(input int dst, input int relative, input int src, input int offset);
    return (src << 11) | (relative << 10) | (dst << 8) | offset;
  endfunction

  logic [127:0] image [0:1023];
  logic [383:0] constant_value;
  logic [383:0] small_constant;
  logic [383:0] middle_constant;

  task automatic build_image();
    for (int address = 0; address < 1024; address++) begin
      image[address] = '0;
    end
    constant_value = 384'h0d0c0b0a_09080706_05040302_01000f0e_0d0c0b0a_09080706_05040302_01000f0e_1122334455667788_99aabbccddeeff00;

    // Main routine
    image[ENTRY_ADDR + 0]  = ctl_word(CTL_SETBASE, 0, setbase(1, 0, 0, EMIT_FIRST));
    image[ENTRY_ADDR + 1]  = op_word(OP_MUL, 0, 0, 1, 0, 0, 1);
    image[ENTRY_ADDR + 2]  = op_word(OP_MUL, 2, 0, 3, 0, 1, 1);
    image[ENTRY_ADDR + 3]  = op_word(OP_ADD, 4, 0, 5, 0, 2, 1);
    image[ENTRY_ADDR + 4]  = op_word(OP_SUB, 6, 0, 7, 0, 3, 1);
    image[ENTRY_ADDR + 5]  = op_word(OP_MUL, 0, 0, 2, 0, 12, 1);
    image[ENTRY_ADDR + 6]  = op_word(OP_MUL, 1, 0, 3, 0, 13, 1);
    image[ENTRY_ADDR + 7]  = op_word(OP_MUL, 2, 0, 4, 0, 14, 1);
    image[ENTRY_ADDR + 8]  = op_word(OP_MUL, 3, 0, 5, 0, 15, 1);
    image[ENTRY_ADDR + 9]  = encode(OP_NOP, PRED_ALWAYS, 0, 0, 0, 0, 5, 1, CTL_LDC, CONST_ADDR, 0);
    image[ENTRY_ADDR + 10] = op_word(OP_MUL, 0, 1, 2, 1, 6, 1);

    // Keep the adder on the write port while the products finish
    image[ENTRY_ADDR + 11] = ctl_word(CTL_SETLOOP, 0, ADDER_TURNS);
    for (int word = 0; word < 5; word++) begin
      image[ENTRY_ADDR + 12 + word] = op_word(OP_ADD, 6, 0, 7 + word, 0, 50 + word, 0);
    end
    image[ENTRY_ADDR + 17] = encode(OP_ADD, PRED_ALWAYS, 6, 0, 6, 0, 55, 0, CTL_LOOP, ENTRY_ADDR + 12, 0);
    image[ENTRY_ADDR + 18] = op_word(OP_ADD, 14, 1, 15, 1, 4, 1);

    // Loop on one register
    image[ENTRY_ADDR + 19] = ctl_word(CTL_SETLOOP, 0, 3);
    image[ENTRY_ADDR + 20] = op_word(OP_ADD, 9, 0, 10, 0, 7, 1);
    image[ENTRY_ADDR + 21] = encode(OP_ADD, PRED_ALWAYS, 7, 1, 11, 0, 7, 1, CTL_LOOP, ENTRY_ADDR + 21, 0);
    image[ENTRY_ADDR + 22] = op_word(OP_RED, 7, 1, 7, 1, 7, 1);

    // Call, then test bits with the restored counter
    image[ENTRY_ADDR + 23] = ctl_word(CTL_SETLOOP, 0, 16);
    image[ENTRY_ADDR + 24] = ctl_word(CTL_CALL, SUB_ADDR, 0);
    image[ENTRY_ADDR + 25] = op_word(OP_ADD, 12, 1, 13, 1, 8, 1);
    image[ENTRY_ADDR + 26] = ctl_word(CTL_BSET, ENTRY_ADDR + 28, 0);
    image[ENTRY_ADDR + 27] = op_word(OP_ADD, 0, 0, 0, 0, 9, 1);
    image[ENTRY_ADDR + 28] = encode(OP_SUB, PRED_BN, 1, 0, 0, 0, 9, 1, CTL_NEXT, 0, 0);
    image[ENTRY_ADDR + 29] = op_word(OP_SUB, 0, 0, 1, 0, 9, 1);
    image[ENTRY_ADDR + 30] = ctl_word(CTL_BCLR, ENTRY_ADDR + 32, 0);
    image[ENTRY_ADDR + 31] = op_word(OP_ADD, 2, 0, 3, 0, 10, 1);
    image[ENTRY_ADDR + 32] = encode(OP_MUL, PRED_BLS, 4, 0, 5, 0, 11, 1, CTL_NEXT, 0, 0);
    image[ENTRY_ADDR + 33] = encode(OP_NOP, PRED_ALWAYS, 0, 0, 0, 0, 0, 1, CTL_EMIT, 0, 0);
    image[ENTRY_ADDR + 34] = ctl_word(CTL_END, 0, 0);

    // Subroutine that moves the bases and the counter
    image[SUB_ADDR + 0] = ctl_word(CTL_SETBASE, 0, setbase(1, 0, 0, 40));
    image[SUB_ADDR + 1] = ctl_word(CTL_SETLOOP, 0, 0);
    image[SUB_ADDR + 2] = op_word(OP_MUL, 0, 0, 0, 0, 0, 1);
    image[SUB_ADDR + 3] = ctl_word(CTL_SETBASE, 0, setbase(2, 1, 1, 2));
    image[SUB_ADDR + 4] = op_word(OP_ADD, 0, 1, 1, 0, 0, 2);
    image[SUB_ADDR + 5] = ctl_word(CTL_RET, 0, 0);

    // Second routine with nested calls, constants and reserved codes
    small_constant  = 384'h1234567890abcdef_fedcba0987654321_0f1e2d3c4b5a6978;
    middle_constant = 384'h0fedcba987654321_0123456789abcdef_1111222233334444_5555666677778888;
    image[NEST_ADDR + 0]  = ctl_word(CTL_SETBASE, 0, setbase(3, 0, 0, NEST_FIRST));
    image[NEST_ADDR + 1]  = encode(OP_NOP, PRED_ALWAYS, 0, 0, 0, 0, 0, 3, CTL_LDC, CONST_ADDR + 3, 0);
    image[NEST_ADDR + 2]  = encode(OP_NOP, PRED_ALWAYS, 0, 0, 0, 0, 1, 3, CTL_LDC, CONST_ADDR + 6, 0);
    image[NEST_ADDR + 3]  = op_word(OP_ADD, 0, 3, 1, 3, 2, 3);
    image[NEST_ADDR + 4]  = ctl_word(CTL_CALL, LEVEL1_ADDR, 0);
    image[NEST_ADDR + 5]  = op_word(OP_RED, 2, 3, 2, 3, 3, 3);
    image[NEST_ADDR + 6]  = encode(4'd7, PRED_ALWAYS, 0, 0, 1, 0, 2, 0, 4'd13, NEST_ADDR + 9, 16'hffff);
    image[NEST_ADDR + 7]  = encode(OP_NOP, PRED_NEVER, 0, 0, 0, 0, 0, 0, CTL_JUMP, NEST_ADDR + 9, 0);
    image[NEST_ADDR + 8]  = op_word(OP_ADD, 0, 0, 1, 0, 4, 3);
    image[NEST_ADDR + 9]  = ctl_word(CTL_JUMP, NEST_ADDR + 11, 0);
    image[NEST_ADDR + 10] = op_word(OP_ADD, 0, 0, 0, 0, 4, 3);
    image[NEST_ADDR + 11] = ctl_word(CTL_SETLOOP, 0, 0);
    image[NEST_ADDR + 12] = ctl_word(CTL_LOOP, NEST_ADDR + 14, 0);
    image[NEST_ADDR + 13] = op_word(OP_ADD, 0, 0, 0, 0, 5, 3);
    image[NEST_ADDR + 14] = op_word(OP_ADD, 2, 0, 3, 0, 5, 3);
    image[NEST_ADDR + 15] = op_word(OP_SUB, 4, 0, 5, 0, 6, 3);
    image[NEST_ADDR + 16] = op_word(OP_SUB, 5, 0, 4, 0, 7, 3);
    image[NEST_ADDR + 17] = op_word(OP_ADD, 6, 0, 6, 0, 8, 3);
    image[NEST_ADDR + 18] = op_word(OP_MUL, 7, 0, 8, 0, 9, 3);
    image[NEST_ADDR + 19] = encode(OP_NOP, PRED_ALWAYS, 0, 0, 0, 0, 0, 3, CTL_EMIT, 0, 0);
    image[NEST_ADDR + 20] = ctl_word(CTL_END, 0, 0);

    image[LEVEL1_ADDR + 0] = ctl_word(CTL_SETBASE, 0, setbase(3, 1, 3, 10));
    image[LEVEL1_ADDR + 1] = ctl_word(CTL_CALL, LEVEL2_ADDR, 0);
    image[LEVEL1_ADDR + 2] = op_word(OP_ADD, 0, 0, 2, 0, 0, 3);
    image[LEVEL1_ADDR + 3] = ctl_word(CTL_RET, 0, 0);

    image[LEVEL2_ADDR + 0] = ctl_word(CTL_SETBASE, 0, setbase(3, 0, 0, 80));
    image[LEVEL2_ADDR + 1] = op_word(OP_ADD, 1, 0, 2, 0, 0, 3);
    image[LEVEL2_ADDR + 2] = op_word(OP_ADD, 3, 0, 4, 0, 123, 3);
    image[LEVEL2_ADDR + 3] = ctl_word(CTL_RET, 0, 0);

    // Constants in three words each
    image[CONST_ADDR + 0] = constant_value[127:0];
    image[CONST_ADDR + 1] = constant_value[255:128];
    image[CONST_ADDR + 2] = constant_value[383:256];
    image[CONST_ADDR + 3] = middle_constant[127:0];
    image[CONST_ADDR + 4] = middle_constant[255:128];
    image[CONST_ADDR + 5] = middle_constant[383:256];
    image[CONST_ADDR + 6] = small_constant[127:0];
    image[CONST_ADDR + 7] = small_constant[255:128];
    image[CONST_ADDR + 8] = small_constant[383:256];
  endtask

  // Expected registers, kept across jobs like the register file
  logic [383:0] model [0:127];

  task automatic run_model(input logic curve, input logic [11:0][383:0] element);
    logic bit16;
    for (int index = 0; index < 12; index++) begin
      model[index] = element[index];
    end
    bit16 = curve ? 1'b0 : 1'b1;
    model[16] = mont_mul(model[0], model[1], curve);
    model[17] = mont_mul(model[2], model[3], curve);
    model[18] = mod_add(model[4], model[5], curve);
    model[19] = mod_sub(model[6], model[7], curve);
    model[28] = mont_mul(model[0], model[2], curve);
    model[29] = mont_mul(model[1], model[3], curve);
    model[30] = mont_mul(model[2], model[4], curve);
    model[31] = mont_mul(model[3], model[5], curve);
    model[21] = constant_value;
    model[22] = mont_mul(model[16], model[18], curve);
    for (int word = 0; word < 5; word++) begin
      model[50 + word] = mod_add(model[6], model[7 + word], curve);
    end
    model[55] = mod_add(model[6], model[6], curve);
    model[20] = mod_add(model[30], model[31], curve);
    model[23] = mod_add(model[9], model[10], curve);
    for (int turn = 0; turn < 3; turn++) begin
      model[23] = mod_add(model[23], model[11], curve);
    end
    model[23] = mod_red(model[23], curve);
    model[40] = mont_mul(model[0], model[0], curve);
    model[42] = mod_add(model[40], model[1], curve);
    model[24] = mod_add(model[28], model[29], curve);
    if (!bit16) begin
      model[25] = mod_add(model[0], model[0], curve);
    end
    if (curve) begin
      model[25] = mod_sub(model[1], model[0], curve);
    end
    model[25] = mod_sub(model[0], model[1], curve);
    if (bit16) begin
      model[26] = mod_add(model[2], model[3], curve);
    end
    if (!curve) begin
      model[27] = mont_mul(model[4], model[5], curve);
    end
  endtask

  // Step to the settled point before the next edge
  // Inputs change at the falling clk edge and outputs are read shortly after, so the
  // testbench never races the rising edge.
  task automatic clk_step();
    @(negedge clk);
  endtask

  task automatic cfg_step();
    @(negedge clk);
    while (cfg_clk != 1'b0) begin
      @(negedge clk);
    end
  endtask

  task automatic run_nested_model(input logic curve, input logic [11:0][383:0] element);
    for (int index = 0; index < 12; index++) begin
      model[index] = element[index];
    end
    model[64] = middle_constant;
    model[65] = small_constant;
    model[66] = mod_add(model[64], model[65], curve);
    model[80] = mod_add(model[1], model[2], curve);
    model[75] = mod_add(model[3], model[4], curve);
    model[74] = mod_add(model[0], model[2], curve);
    model[67] = mod_red(model[66], curve);
    model[68] = mod_add(model[0], model[1], curve);
    model[69] = mod_add(model[2], model[3], curve);
    model[70] = mod_sub(model[4], model[5], curve);
    model[71] = mod_sub(model[5], model[4], curve);
    model[72] = mod_add(model[6], model[6], curve);
    model[73] = mont_mul(model[7], model[8], curve);
  endtask

  // AXI4-Lite write
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    int wait_cycles;
    cfg_step();
    s_axi_awaddr  = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    s_axi_wvalid  = 1'b1;
    wait_cycles   = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      #0.1;
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken    = s_axi_wvalid && s_axi_wready;
      cfg_step();
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
      end
      wait_cycles++;
      if (wait_cycles > 100) begin
        $fatal(1, "FAIL axi write to %h not accepted", address);
      end
    end
    s_axi_bready = 1'b1;
    #0.1;
    while (!s_axi_bvalid) begin
      cfg_step();
      #0.1;
      wait_cycles++;
      if (wait_cycles > 200) begin
        $fatal(1, "FAIL axi write to %h got no response", address);
      end
    end
    if (s_axi_bresp != 2'b00) begin
      $display("FAIL axi write to %h answered %0d", address, s_axi_bresp);
      failures++;
    end
    cfg_step();
    s_axi_bready = 1'b0;
  endtask

  task automatic load_image();
    int words;
    words = 0;
    for (int address = 0; address < 1024; address++) begin
      if (image[address] != '0) begin
        words++;
        axi_write(16'h0100, 32'(address));
        axi_write(16'h0104, image[address][31:0]);
        axi_write(16'h0108, image[address][63:32]);
        axi_write(16'h010c, image[address][95:64]);
        axi_write(16'h0110, image[address][127:96]);
      end
    end
    axi_write(16'h000c, 32'(ENTRY_ADDR));
    axi_write(16'h0008, 32'd1);
    $display("load image: %0d words written over AXI", words);
  endtask

  // Job stimulus and checks
  longint unsigned first_beat_cycle;
  longint unsigned run_start_cycle;
  longint unsigned emit_start_cycle;
  longint unsigned last_beat_cycle;
  longint unsigned end_cycle;

  // Count write port contention
  int lane_contention;
  int adder_contention;

  always @(posedge clk) begin
    if ($countones(dut.lane_valid) >= 2) begin
      lane_contention <= lane_contention + 1;
    end
    if (dut.adder_valid && (dut.lane_valid != '0)) begin
      adder_contention <= adder_contention + 1;
    end
  end

  // Check that the next job can start in the cycle after END
  logic ended;
  int   late_ready;

  always @(posedge clk) begin
    ended <= dut.u_sequencer.job_end && rst_n && dut.image_valid;
    if (ended && !op_ready) begin
      late_ready <= late_ready + 1;
    end
  end

  always @(posedge clk) begin
    if (dut.u_sequencer.run_start) begin
      run_start_cycle <= cycle;
    end
    if (dut.emit_start) begin
      emit_start_cycle <= cycle;
    end
    if (dut.u_sequencer.job_end) begin
      end_cycle <= cycle;
    end
  end

  task automatic make_elements(input logic curve, input int seed, output logic [11:0][383:0] element);
    logic [383:0] value;
    logic [63:0]  state;
    state = 64'h9e3779b97f4a7c15 ^ 64'(seed);
    for (int index = 0; index < 12; index++) begin
      for (int limb = 0; limb < 6; limb++) begin
        state = state * 64'h5851f42d4c957f2d + 64'h14057b7ef767814f;
        value[64*limb +: 64] = state;
      end
      element[index] = value % modulus_of(curve);
    end
  endtask

  task automatic run_job(input string name, input bit nested, input logic curve, input int seed, input bit throttle,
                         input bit config_reset = 1'b0);
    logic [11:0][383:0] element;
    logic [4607:0] operands;
    logic [4607:0] expected;
    logic [4607:0] received;
    int            beat;
    int            wait_cycles;
    bit            saw_last;
    bit            flag_error;
    int            errors_before;
    bit            taken;

    $display("run %s: curve %s", name, curve ? "BN254" : "BLS12-381");
    make_elements(curve, seed, element);
    if (nested) begin
      run_nested_model(curve, element);
    end else begin
      run_model(curve, element);
    end
    for (int index = 0; index < 12; index++) begin
      operands[384*index +: 384] = element[index];
      expected[384*index +: 384] = model[(nested ? NEST_FIRST : EMIT_FIRST) + index];
    end

    // Send the operand beats
    beat        = 0;
    wait_cycles = 0;
    clk_step();
    while (beat < 18) begin
      op_valid = 1'b1;
      op_data  = operands[256*beat +: 256];
      op_last  = (beat == 17);
      op_curve = curve;
      #0.1;
      taken = op_ready;
      if (taken && beat == 0) begin
        first_beat_cycle = cycle;
      end
      clk_step();
      if (taken) begin
        beat++;
      end
      wait_cycles++;
      if (wait_cycles > TIMEOUT) begin
        $fatal(1, "FAIL %s: operands not taken", name);
      end

      // Pulse the configuration reset halfway through the operands
      if (config_reset && taken && beat == 9) begin
        op_valid = 1'b0;
        cfg_step();
        cfg_rst_n = 1'b0;
        repeat (2) cfg_step();
        cfg_rst_n = 1'b1;
        clk_step();
      end
    end
    op_valid = 1'b0;
    op_last  = 1'b0;

    // Collect the result beats
    beat          = 0;
    saw_last      = 1'b0;
    flag_error    = 1'b0;
    errors_before = failures;
    wait_cycles   = 0;
    received      = '0;
    while (!saw_last) begin
      res_ready = throttle ? ((cycle % 3) != 0) : 1'b1;
      #0.1;
      if (res_valid && res_ready) begin
        received[256*beat +: 256] = res_data;
        if (res_last != (beat == 17)) begin
          $display("FAIL %s: res_last %0d on beat %0d", name, res_last, beat);
          failures++;
        end
        if (!res_last && (res_is_one || res_error)) begin
          $display("FAIL %s: is_one or error high on beat %0d", name, beat);
          failures++;
        end
        if (res_last) begin
          saw_last = 1'b1;
          last_beat_cycle = cycle;
          if (res_is_one || res_error) begin
            $display("FAIL %s: is_one %0d error %0d", name, res_is_one, res_error);
            failures++;
          end
        end
        beat++;
      end
      clk_step();
      wait_cycles++;
      if (wait_cycles > TIMEOUT || beat > 18) begin
        $fatal(1, "FAIL %s: result stream broken after %0d beats", name, beat);
      end
    end
    res_ready = 1'b0;

    // Compare element by element
    for (int index = 0; index < 12; index++) begin
      if (received[384*index +: 384] != expected[384*index +: 384]) begin
        $display("FAIL %s: register %0d is %h, expected %h", name, (nested ? NEST_FIRST : EMIT_FIRST) + index,
                 received[384*index +: 384], expected[384*index +: 384]);
        failures++;
        flag_error = 1'b1;
      end
    end

    if (failures != errors_before) begin
      flag_error = 1'b1;
    end

    // Wait for the job to end
    wait_cycles = 0;
    while (dut.engine_busy) begin
      clk_step();
      wait_cycles++;
      if (wait_cycles > TIMEOUT) begin
        $fatal(1, "FAIL %s: END never completed", name);
      end
    end

    if (flag_error) begin
      failed++;
    end else begin
      passed++;
    end
    $display("run %s: %s, %0d cycles first beat to last result, %0d operand phase, %0d from ENTRY to EMIT, %0d EMIT to last beat",
             name, flag_error ? "mismatch" : "result matches", last_beat_cycle - first_beat_cycle,
             run_start_cycle - first_beat_cycle, emit_start_cycle - run_start_cycle,
             last_beat_cycle - emit_start_cycle);
  endtask

  logic [37+LANES:0] control;

  task automatic abandon_job(input logic curve, input int seed);
    logic [11:0][383:0] element;
    logic [4607:0]      operands;
    int                 beat;
    bit                 taken;
    make_elements(curve, seed, element);
    for (int index = 0; index < 12; index++) begin
      operands[384*index +: 384] = element[index];
    end
    beat = 0;
    clk_step();
    while (beat < 18) begin
      op_valid = 1'b1;
      op_data  = operands[256*beat +: 256];
      op_last  = (beat == 17);
      op_curve = curve;
      #0.1;
      taken = op_ready;
      clk_step();
      if (taken) begin
        beat++;
      end
    end
    op_valid = 1'b0;
    op_last  = 1'b0;
    repeat (60) clk_step();
    $display("reset in mid-job: busy %0d before", dut.engine_busy);
    rst_n = 1'b0;
    repeat (6) clk_step();
    rst_n = 1'b1;
    repeat (4) clk_step();
    if (dut.engine_busy !== 1'b0 || res_valid !== 1'b0) begin
      $display("FAIL reset in mid-job left busy %b res_valid %b", dut.engine_busy, res_valid);
      failures++;
    end
  endtask

  initial begin
    failures      = 0;
    passed        = 0;
    failed        = 0;
    cycle         = 0;
    lane_contention  = 0;
    adder_contention = 0;
    late_ready       = 0;
    rst_n         = 1'b0;
    cfg_rst_n     = 1'b0;
    op_valid      = 1'b0;
    op_data       = '0;
    op_last       = 1'b0;
    op_curve      = 1'b0;
    res_ready     = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_awprot  = '0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = '0;
    s_axi_arprot  = '0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;

    $display("smoke test with %0d lanes", LANES);

    // Reset both domains
    repeat (8) clk_step();

    // Look for unknown control at the end of reset, which only a four-state simulator can show
    control = {op_ready, res_valid, res_last, res_is_one, res_error, irq, s_axi_awready, s_axi_wready,
               s_axi_bvalid, s_axi_arready, s_axi_rvalid, scan_out,
               dut.fetch_en, dut.rf_read0_en, dut.rf_read1_en, dut.rf_write_en, dut.lane_issue,
               dut.adder_issue, dut.emit_start, dut.const_valid, dut.accept, dut.engine_busy,
               dut.ucode_write_en, dut.curve};
    if ($isunknown(control)) begin
      $display("FAIL unknown control after reset: %b", control);
      failures++;
    end else begin
      $display("reset: every control output is known before release");
    end

    rst_n     = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) clk_step();
    if (op_ready !== 1'b0 || res_valid !== 1'b0 || irq !== 1'b0) begin
      $display("FAIL outputs after reset: op_ready %b res_valid %b irq %b", op_ready, res_valid, irq);
      failures++;
    end

    // Load the image over AXI
    build_image();
    load_image();
    $display("load image: done at cycle %0d", cycle);

    // Run the jobs
    run_job("bls", 1'b0, CURVE_BLS, 1, 1'b0);
    run_job("bn", 1'b0, CURVE_BN, 2, 1'b1);
    run_job("bls again", 1'b0, CURVE_BLS, 3, 1'b1);

    // Move ENTRY to the nested routine
    axi_write(16'h000c, 32'(NEST_ADDR));
    run_job("nested bls", 1'b1, CURVE_BLS, 4, 1'b0);
    run_job("nested bn", 1'b1, CURVE_BN, 5, 1'b1);

    // Reset the core in the middle of a job, then run one more
    abandon_job(CURVE_BLS, 6);
    run_job("nested after reset", 1'b1, CURVE_BLS, 7, 1'b0);

    // Keep a job on its ENTRY through a configuration reset, then restore the registers
    run_job("nested through config reset", 1'b1, CURVE_BN, 8, 1'b0, 1'b1);
    axi_write(16'h000c, 32'(NEST_ADDR));
    axi_write(16'h0008, 32'd1);
    run_job("nested after config reset", 1'b1, CURVE_BLS, 9, 1'b0);

    $display("write port: %0d cycles with two or more lane results waiting, %0d with the adder over a lane",
             lane_contention, adder_contention);
    if (late_ready != 0) begin
      $display("FAIL op_ready was low in the cycle after END %0d times", late_ready);
      failures++;
    end

    // Only four or more lanes finish close enough together in this program to meet at the port
    if (LANES >= 4 && lane_contention == 0) begin
      $display("FAIL the lane priority was never exercised");
      failures++;
    end
    if (failures != 0 && failed == 0) begin
      failed = 1;
    end
    $display("smoke: %0d passed, %0d failed", passed, failed);
    if (failures != 0) begin
      $fatal(1, "FAIL core smoke test, %0d errors", failures);
    end
    $finish;
  end

endmodule
