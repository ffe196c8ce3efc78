// Nephrite-PE testbench package

package nephrite_pe_tb_pkg;

  typedef logic [383:0] element_t;
  typedef logic [127:0] uword_t;
  typedef logic [255:0] beat_t;
  typedef beat_t beat_queue_t [$];
  typedef uword_t word_queue_t [$];

  // Curves
  localparam bit CURVE_BLS = 1'b0;
  localparam bit CURVE_BN  = 1'b1;

  localparam element_t PRIME_BLS = 384'h1a0111ea397fe69a4b1ba7b6434bacd764774b84f38512bf6730d2a0f6b0f6241eabfffeb153ffffb9feffffffffaaab;
  localparam element_t PRIME_BN  = 384'h30644e72e131a029b85045b68181585d97816a916871ca8d3c208c16d87cfd47;
  localparam logic [31:0] PRIME_INV_BLS = 32'hfffcfffd;
  localparam logic [31:0] PRIME_INV_BN  = 32'he4866389;

  // Bit strings of the bit tests
  localparam element_t X_ABS       = 384'hd201000000010000;
  localparam element_t NAF_NONZERO = 384'h2a28a904a428a44a8;
  localparam element_t NAF_NEGATIVE = 384'h82889008420a0480;
  localparam element_t U_BN        = 384'h44e992b44a6909f1;

  // Operation codes
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_MUL = 4'd1;
  localparam logic [3:0] OP_ADD = 4'd2;
  localparam logic [3:0] OP_SUB = 4'd3;
  localparam logic [3:0] OP_RED = 4'd4;

  // Predicates
  localparam logic [1:0] PRED_ALWAYS = 2'd0;
  localparam logic [1:0] PRED_BLS    = 2'd1;
  localparam logic [1:0] PRED_BN     = 2'd2;
  localparam logic [1:0] PRED_NEVER  = 2'd3;

  // Control codes
  localparam logic [3:0] CTL_NEXT    = 4'd0;
  localparam logic [3:0] CTL_JUMP    = 4'd1;
  localparam logic [3:0] CTL_LOOP    = 4'd2;
  localparam logic [3:0] CTL_CALL    = 4'd3;
  localparam logic [3:0] CTL_RET     = 4'd4;
  localparam logic [3:0] CTL_BSET    = 4'd5;
  localparam logic [3:0] CTL_BCLR    = 4'd6;
  localparam logic [3:0] CTL_SETLOOP = 4'd7;
  localparam logic [3:0] CTL_SETBASE = 4'd8;
  localparam logic [3:0] CTL_LDC     = 4'd9;
  localparam logic [3:0] CTL_EMIT    = 4'd10;
  localparam logic [3:0] CTL_END     = 4'd11;

  // Configuration registers
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_STATUS      = 16'h0004;
  localparam logic [15:0] ADDR_CONTROL     = 16'h0008;
  localparam logic [15:0] ADDR_ENTRY       = 16'h000c;
  localparam logic [15:0] ADDR_IRQ_STATUS  = 16'h0010;
  localparam logic [15:0] ADDR_IRQ_ENABLE  = 16'h0014;
  localparam logic [15:0] ADDR_UCODE_ADDR  = 16'h0100;
  localparam logic [15:0] ADDR_UCODE_DATA0 = 16'h0104;
  localparam logic [15:0] ADDR_UCODE_DATA1 = 16'h0108;
  localparam logic [15:0] ADDR_UCODE_DATA2 = 16'h010c;
  localparam logic [15:0] ADDR_UCODE_DATA3 = 16'h0110;

  localparam logic [31:0] ID_VALUE = 32'h4e504541;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  localparam int RESULT_BEATS = 18;
  localparam int ELEMENTS = 12;

  // Field arithmetic
  function automatic element_t prime_of(bit curve);
    /* verilator no_inline_task */
    return curve ? PRIME_BN : PRIME_BLS;
  endfunction

  function automatic int r_bits(bit curve);
    /* verilator no_inline_task */
    return curve ? 256 : 384;
  endfunction

  // Compute -p^-1 mod R by Newton iteration
  function automatic logic [1151:0] neg_inverse(bit curve);
    /* verilator no_inline_task */
    logic [1151:0] prime;
    logic [1151:0] mask;
    logic [1151:0] inverse;
    logic [1151:0] factor;
    prime = {768'b0, prime_of(curve)};
    mask = (1152'b1 << r_bits(curve)) - 1'b1;
    inverse = prime;
    for (int step = 0; step < 9; step++) begin
      factor = (1152'd2 - ((prime * inverse) & mask)) & mask;
      inverse = (inverse * factor) & mask;
    end
    return (~inverse + 1'b1) & mask;
  endfunction

  function automatic element_t mont_mul(element_t a, element_t b, bit curve);
    /* verilator no_inline_task */
    logic [1151:0] prime;
    logic [1151:0] mask;
    logic [1151:0] product;
    logic [1151:0] quotient;
    prime = {768'b0, prime_of(curve)};
    mask = (1152'b1 << r_bits(curve)) - 1'b1;
    product = {768'b0, a} * {768'b0, b};
    quotient = ((product & mask) * neg_inverse(curve)) & mask;
    product = (product + quotient * prime) >> r_bits(curve);
    return product[383:0];
  endfunction

  function automatic element_t mod_add(element_t a, element_t b, bit curve);
    /* verilator no_inline_task */
    logic [385:0] sum;
    logic [385:0] twice;
    sum = {2'b0, a} + {2'b0, b};
    twice = {2'b0, prime_of(curve)} << 1;
    if (sum >= twice)
      sum = sum - twice;
    return sum[383:0];
  endfunction

  function automatic element_t mod_sub(element_t a, element_t b, bit curve);
    /* verilator no_inline_task */
    logic [385:0] twice;
    logic [385:0] difference;
    twice = {2'b0, prime_of(curve)} << 1;
    if (a >= b)
      difference = {2'b0, a} - {2'b0, b};
    else
      difference = {2'b0, a} + twice - {2'b0, b};
    return difference[383:0];
  endfunction

  function automatic element_t mod_red(element_t a, bit curve);
    /* verilator no_inline_task */
    return (a >= prime_of(curve)) ? a - prime_of(curve) : a;
  endfunction

  function automatic bit string_bit(logic [1:0] select, logic [15:0] index, bit curve);
    /* verilator no_inline_task */
    element_t value;
    case (select)
      2'd0: value = curve ? NAF_NONZERO : X_ABS;
      2'd1: value = curve ? NAF_NEGATIVE : '0;
      2'd2: value = curve ? U_BN : X_ABS;
      default: value = prime_of(curve) - 2;
    endcase
    return (index < 384) ? value[index] : 1'b0;
  endfunction

  // Microcode words
  // A register reference is {base, offset}.
  function automatic logic [8:0] reg_ref(int offset, int base = 0);
    /* verilator no_inline_task */
    return {base[1:0], offset[6:0]};
  endfunction

  function automatic uword_t make_word(logic [3:0] op, logic [8:0] dest, logic [8:0] src_a, logic [8:0] src_b,
                                       logic [3:0] ctl = CTL_NEXT, int target = 0, int imm = 0,
                                       logic [1:0] pred = PRED_ALWAYS);
    /* verilator no_inline_task */
    uword_t word;
    word = '0;
    word[3:0] = op;
    word[5:4] = pred;
    word[12:6] = src_a[6:0];
    word[14:13] = src_a[8:7];
    word[21:15] = src_b[6:0];
    word[23:22] = src_b[8:7];
    word[30:24] = dest[6:0];
    word[32:31] = dest[8:7];
    word[36:33] = ctl;
    word[46:37] = target[9:0];
    word[62:47] = imm[15:0];
    return word;
  endfunction

  function automatic uword_t op_word(logic [3:0] op, logic [8:0] dest, logic [8:0] src_a, logic [8:0] src_b,
                                     logic [1:0] pred = PRED_ALWAYS);
    /* verilator no_inline_task */
    return make_word(op, dest, src_a, src_b, CTL_NEXT, 0, 0, pred);
  endfunction

  function automatic uword_t ctl_word(logic [3:0] ctl, int target = 0, int imm = 0, logic [1:0] pred = PRED_ALWAYS);
    /* verilator no_inline_task */
    return make_word(OP_NOP, '0, '0, '0, ctl, target, imm, pred);
  endfunction

  function automatic uword_t setbase_word(int base, int offset, bit relative = 0, int source = 0,
                                          logic [1:0] pred = PRED_ALWAYS);
    /* verilator no_inline_task */
    int imm;
    imm = (offset & 'h7f) | ((base & 3) << 8) | (int'(relative) << 10) | ((source & 3) << 11);
    return make_word(OP_NOP, '0, '0, '0, CTL_SETBASE, 0, imm, pred);
  endfunction

  function automatic uword_t ldc_word(logic [8:0] dest, int constant_address, logic [1:0] pred = PRED_ALWAYS);
    /* verilator no_inline_task */
    return make_word(OP_NOP, dest, '0, '0, CTL_LDC, constant_address, 0, pred);
  endfunction

  function automatic uword_t emit_word(logic [8:0] first, logic [1:0] pred = PRED_ALWAYS);
    /* verilator no_inline_task */
    return make_word(OP_NOP, first, '0, '0, CTL_EMIT, 0, 0, pred);
  endfunction

  function automatic uword_t end_word(logic [1:0] pred = PRED_ALWAYS);
    /* verilator no_inline_task */
    return make_word(OP_NOP, '0, '0, '0, CTL_END, 0, 0, pred);
  endfunction

  // Jobs and files
  function automatic element_t random_bits();
    /* verilator no_inline_task */
    element_t value;
    for (int part = 0; part < 12; part++)
      value[32 * part +: 32] = $urandom();
    return value;
  endfunction

  function automatic element_t random_element(bit curve);
    /* verilator no_inline_task */
    element_t value;
    value = random_bits();
    if (curve == CURVE_BN)
      value[383:256] = '0;
    return value % prime_of(curve);
  endfunction

  function automatic beat_queue_t beats_of(element_t elements [ELEMENTS]);
    /* verilator no_inline_task */
    beat_queue_t beats;
    for (int beat = 0; beat < RESULT_BEATS; beat++)
      beats.push_back(beat_of(elements, beat));
    return beats;
  endfunction

  function automatic beat_queue_t random_job(bit curve);
    /* verilator no_inline_task */
    element_t elements [ELEMENTS];
    for (int element = 0; element < ELEMENTS; element++)
      elements[element] = random_element(curve);
    return beats_of(elements);
  endfunction

  function automatic uword_t probe_word(bit variant);
    /* verilator no_inline_task */
    return variant ? op_word(OP_SUB, reg_ref(12), reg_ref(0), reg_ref(1))
                   : op_word(OP_ADD, reg_ref(12), reg_ref(0), reg_ref(1));
  endfunction

  function automatic bit file_present(string path);
    /* verilator no_inline_task */
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  // Store image as the bench wrote it
  uword_t store [1024];
  bit store_known [1024];

  // Instruction-set model state
  element_t registers [128];
  bit register_known [128];
  element_t emitted [ELEMENTS];
  int emit_count;
  string model_error;

  function automatic void clear_store();
    for (int address = 0; address < 1024; address++) begin
      store[address] = '0;
      store_known[address] = 1'b0;
    end
  endfunction

  function automatic beat_t beat_of(element_t elements [ELEMENTS], int index);
    /* verilator no_inline_task */
    beat_t beat;
    int limb;
    for (int part = 0; part < 4; part++) begin
      limb = 4 * index + part;
      beat[64 * part +: 64] = elements[limb / 6][64 * (limb % 6) +: 64];
    end
    return beat;
  endfunction

  function automatic uword_t fetch(int address);
    if (!store_known[address % 1024] && model_error == "")
      model_error = $sformatf("the model fetched unwritten word %0d", address % 1024);
    return store[address % 1024];
  endfunction

  function automatic element_t model_read(int address);
    if (!register_known[address] && model_error == "")
      model_error = $sformatf("the model read unwritten register %0d", address);
    return registers[address];
  endfunction

  // Run a job's microcode from entry on the unpacked elements
  function automatic bit run_model(int entry, bit curve, element_t elements [ELEMENTS], int step_limit = 500000);
    int pc;
    logic [15:0] counter;
    logic [6:0] bases [4];
    int stack_pc [4];
    logic [15:0] stack_counter [4];
    logic [6:0] stack_bases [4][4];
    int depth;
    int top;
    int steps;
    uword_t word;
    logic [3:0] op;
    logic [3:0] ctl;
    logic [1:0] pred;
    int address_a;
    int address_b;
    int address_d;
    int target;
    logic [15:0] imm;
    bit taken;
    element_t value;

    for (int index = 0; index < 128; index++) begin
      register_known[index] = (index < ELEMENTS);
      registers[index] = (index < ELEMENTS) ? elements[index] : '0;
    end
    for (int index = 0; index < ELEMENTS; index++)
      emitted[index] = '0;
    emit_count = 0;
    model_error = "";
    pc = entry;
    counter = '0;
    for (int index = 0; index < 4; index++)
      bases[index] = '0;
    depth = 0;
    top = 0;

    for (steps = 0; steps < step_limit; steps++) begin
      word = fetch(pc);
      op = word[3:0];
      pred = word[5:4];
      ctl = word[36:33];
      target = int'(word[46:37]);
      imm = word[62:47];
      address_a = int'((bases[word[14:13]] + word[12:6]) & 7'h7f);
      address_b = int'((bases[word[23:22]] + word[21:15]) & 7'h7f);
      address_d = int'((bases[word[32:31]] + word[30:24]) & 7'h7f);

      // Skip words whose predicate is false
      if (pred == PRED_NEVER || (pred == PRED_BLS && curve != CURVE_BLS) || (pred == PRED_BN && curve != CURVE_BN)) begin
        pc = (pc + 1) % 1024;
        continue;
      end

      // Issue the operation
      case (op)
        OP_MUL: value = mont_mul(model_read(address_a), model_read(address_b), curve);
        OP_ADD: value = mod_add(model_read(address_a), model_read(address_b), curve);
        OP_SUB: value = mod_sub(model_read(address_a), model_read(address_b), curve);
        OP_RED: value = mod_red(model_read(address_a), curve);
        default: value = '0;
      endcase
      if (op inside {OP_MUL, OP_ADD, OP_SUB, OP_RED}) begin
        registers[address_d] = value;
        register_known[address_d] = 1'b1;
      end

      // Act on the control code
      case (ctl)
        CTL_JUMP: pc = target;
        CTL_LOOP: begin
          counter = counter - 1'b1;
          pc = (counter != 0) ? target : (pc + 1) % 1024;
        end
        CTL_CALL: begin
          stack_pc[top] = (pc + 1) % 1024;
          stack_counter[top] = counter;
          for (int index = 0; index < 4; index++)
            stack_bases[top][index] = bases[index];
          top = (top + 1) % 4;
          depth = (depth < 4) ? depth + 1 : 4;
          pc = target;
        end
        CTL_RET: begin
          if (depth == 0) begin
            model_error = $sformatf("return with an empty stack at word %0d", pc);
            return 1'b0;
          end
          top = (top + 3) % 4;
          depth = depth - 1;
          pc = stack_pc[top];
          counter = stack_counter[top];
          for (int index = 0; index < 4; index++)
            bases[index] = stack_bases[top][index];
        end
        CTL_BSET, CTL_BCLR: begin
          taken = (string_bit(imm[1:0], counter, curve) == (ctl == CTL_BSET));
          pc = taken ? target : (pc + 1) % 1024;
        end
        CTL_SETLOOP: begin
          counter = imm;
          pc = (pc + 1) % 1024;
        end
        CTL_SETBASE: begin
          bases[imm[9:8]] = ((imm[10] ? bases[imm[12:11]] : 7'd0) + imm[6:0]) & 7'h7f;
          pc = (pc + 1) % 1024;
        end
        CTL_LDC: begin
          registers[address_d] = {fetch(target + 2), fetch(target + 1), fetch(target)};
          register_known[address_d] = 1'b1;
          pc = (pc + 1) % 1024;
        end
        CTL_EMIT: begin
          if (emit_count == 0)
            for (int index = 0; index < ELEMENTS; index++)
              emitted[index] = model_read((address_d + index) % 128);
          emit_count++;
          pc = (pc + 1) % 1024;
        end
        CTL_END: return (model_error == "");
        default: pc = (pc + 1) % 1024;
      endcase
      if (model_error != "")
        return 1'b0;
    end
    model_error = $sformatf("no END after %0d words", step_limit);
    return 1'b0;
  endfunction

endpackage
