// Microcode sequencer

module sequencer
  import nephrite_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst_n,

  // Job control
  input  logic               image_valid,
  input  logic [9:0]         entry,
  output logic               accept,
  input  logic               job_start,
  input  logic               job_curve,
  input  logic               operands_done,
  output logic               engine_busy,
  output logic               curve,
  output logic [LANES:0]     unit_curve,

  // Microcode fetch
  output logic               fetch_en,
  output logic [9:0]         fetch_addr,
  input  logic [127:0]       fetch_data,

  // Register file reads
  output logic               read_en,
  output logic [6:0]         read0_addr,
  output logic [6:0]         read1_addr,

  // Issue to lanes and adder
  output logic [6:0]         issue_dest,
  input  logic [LANES-1:0]   lane_ready,
  input  logic [LANES-1:0]   lane_idle,
  output logic [LANES-1:0]   lane_issue,
  output logic               adder_issue,
  output logic [1:0]         adder_op,
  input  logic               adder_idle,

  // Write port, seen for the scoreboard
  input  logic               write_en,
  input  logic [6:0]         write_addr,

  // Constant load
  output logic               const_valid,
  output logic [383:0]       const_data,
  output logic [6:0]         const_dest,
  input  logic               const_grant,

  // Parameter strings
  output logic [1:0]         string_sel,
  output logic [15:0]        bit_index,
  input  logic               string_bit,

  // Result output
  output logic               emit_start,
  output logic [6:0]         emit_base,
  input  logic               emit_done
);

  typedef enum logic [1:0] {
    PHASE_IDLE     = 2'd0,
    PHASE_OPERANDS = 2'd1,
    PHASE_RUN      = 2'd2
  } phase_t;

  typedef struct packed {
    logic [9:0]  pc;
    logic [15:0] counter;
    logic [3:0][6:0] bases;
  } frame_t;

  phase_t     phase;
  logic [9:0] job_entry;

  // Fetch state
  logic [9:0]  fetch_pc;
  logic        pending_word;
  logic        pending_const;
  logic [1:0]  pending_slice;
  logic [1:0]  const_reads_left;
  logic [1:0]  const_slice;
  logic [9:0]  const_addr;

  // Word queue, entry 0 is the issue register
  ucode_word_t [2:0] queue_word;
  logic [2:0]  queue_valid;
  logic [1:0]  queue_count;

  // Issue state
  logic [9:0]  issue_pc;
  logic        op_done;
  logic        emitting;

  // Architectural state
  logic [3:0][6:0] bases;
  logic [15:0]     counter;
  frame_t          stack [STACK_DEPTH];
  logic [1:0]      stack_ptr;
  logic [127:0]    busy;

  // Constant holding register
  logic            const_busy;
  logic            const_full;

  // Decode the issue register
  ucode_word_t word;
  logic        word_valid;
  logic        pred_ok;
  logic        has_op;
  logic        is_mul;
  logic        is_adder_op;
  logic        is_ldc;
  logic        is_emit;
  logic        is_end;
  logic [6:0]  addr_a;
  logic [6:0]  addr_b;
  logic [6:0]  addr_d;

  assign word       = queue_word[0];
  assign word_valid = queue_valid[0];

  always_comb begin
    case (word.pred)
      PRED_ALWAYS: pred_ok = 1'b1;
      PRED_BLS:    pred_ok = (curve == CURVE_BLS);
      PRED_BN:     pred_ok = (curve == CURVE_BN);
      default:     pred_ok = 1'b0;
    endcase
  end

  assign is_mul      = (word.op == OP_MUL);
  assign is_adder_op = (word.op == OP_ADD) || (word.op == OP_SUB) || (word.op == OP_RED);
  assign has_op      = is_mul || is_adder_op;
  assign is_ldc      = (word.ctl == CTL_LDC);
  assign is_emit     = (word.ctl == CTL_EMIT);
  assign is_end      = (word.ctl == CTL_END);

  // Resolve register addresses when a word is loaded
  // The next head's addresses and SETBASE result are computed with the bases as they are and as the
  // current SETBASE leaves them, and one set is picked late. This keeps the base adders out of the
  // cycle that looks up the scoreboard. A RET needs no set of its own because it flushes the queue.
  typedef struct packed {
    logic [6:0] a;
    logic [6:0] b;
    logic [6:0] d;
    logic [6:0] base_value;
  } resolved_t;

  function automatic resolved_t resolve(input ucode_word_t next_word, input logic [3:0][6:0] base_regs);
    resolved_t result;
    logic [6:0] source;
    source = next_word.imm[IMM_BASE_REL] ? base_regs[next_word.imm[IMM_BASE_SRC_LO +: 2]] : 7'd0;
    result.a          = base_regs[next_word.a_base] + next_word.a_off;
    result.b          = base_regs[next_word.b_base] + next_word.b_off;
    result.d          = base_regs[next_word.d_base] + next_word.d_off;
    result.base_value = source + next_word.imm[6:0];
    return result;
  endfunction

  ucode_word_t     next_head;
  frame_t          stack_top;
  logic [3:0][6:0] bases_after_set;
  resolved_t       resolved;
  resolved_t       resolved_keep;
  resolved_t       resolved_set;

  always_comb begin
    bases_after_set = bases;
    bases_after_set[word.imm[IMM_BASE_DST_LO +: 2]] = resolved.base_value;
  end

  assign stack_top     = stack[stack_ptr - 2'd1];
  assign resolved_keep = resolve(next_head, bases);
  assign resolved_set  = resolve(next_head, bases_after_set);

  assign addr_a = resolved.a;
  assign addr_b = resolved.b;
  assign addr_d = resolved.d;

  // Check the interlock
  logic            checks_registers;
  logic            hazard;
  logic            lane_blocked;
  logic            const_blocked;
  logic            issue_ok;
  logic            drained;
  logic            op_settled;
  logic            control_ready;
  logic            fire;
  logic            act;
  logic            op_go;
  logic [LANES-1:0] lane_choice;

  assign checks_registers = has_op && !op_done;
  assign hazard           = (checks_registers && (busy[addr_a] || busy[addr_b]))
                         || ((checks_registers || is_ldc) && busy[addr_d]);
  assign lane_blocked     = is_mul && !op_done && !(|lane_ready);
  assign const_blocked    = is_ldc && const_busy;
  assign issue_ok         = !hazard && !lane_blocked && !const_blocked;

  assign drained    = !(|busy) && (&lane_idle) && adder_idle && !const_busy;
  assign op_settled = !has_op || op_done;

  always_comb begin
    case (word.ctl)
      CTL_EMIT: control_ready = emitting && emit_done;
      CTL_END:  control_ready = drained && op_settled;
      default:  control_ready = 1'b1;
    endcase
  end

  // A false predicate retires the word at once, with no wait and no effect
  assign fire  = word_valid && (!pred_ok || (issue_ok && control_ready));
  assign act   = fire && pred_ok;
  assign op_go = word_valid && pred_ok && has_op && !op_done && issue_ok;

  // Pick the lowest ready lane
  always_comb begin
    lane_choice = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_ready[lane]) begin
        lane_choice = '0;
        lane_choice[lane] = 1'b1;
      end
    end
  end

  // Drive reads and issue
  assign read_en     = op_go;
  assign read0_addr  = addr_a;
  assign read1_addr  = addr_b;
  assign issue_dest  = addr_d;
  assign lane_issue  = (op_go && is_mul) ? lane_choice : '0;
  assign adder_issue = op_go && is_adder_op;

  always_comb begin
    case (word.op)
      OP_SUB:  adder_op = ADDER_SUB;
      OP_RED:  adder_op = ADDER_RED;
      default: adder_op = ADDER_ADD;
    endcase
  end

  // Start the result stream
  assign emit_start = word_valid && pred_ok && is_emit && !emitting && op_settled && drained;
  assign emit_base  = addr_d;

  // Select the tested bit
  assign string_sel = word.imm[1:0];
  assign bit_index  = counter;

  // Decode the control action
  logic [15:0] counter_decremented;
  logic        taken;
  logic [9:0]  taken_pc;
  logic        redirect;
  logic        job_end;

  assign counter_decremented = counter - 16'd1;

  always_comb begin
    taken    = 1'b0;
    taken_pc = word.target;
    case (word.ctl)
      CTL_JUMP: taken = 1'b1;
      CTL_LOOP: taken = (counter_decremented != 16'd0);
      CTL_CALL: taken = 1'b1;
      CTL_RET: begin
        taken    = 1'b1;
        taken_pc = stack_top.pc;
      end
      CTL_BSET: taken = string_bit;
      CTL_BCLR: taken = !string_bit;
      default:  taken = 1'b0;
    endcase
  end

  assign redirect = act && taken;
  assign job_end  = act && is_end;

  // Request fetches
  logic fetch_word;
  logic fetch_const;
  logic fetching;

  assign fetching    = (phase == PHASE_RUN);
  assign fetch_const = fetching && (const_reads_left != 2'd0);
  assign fetch_word  = fetching && !fetch_const && ({1'b0, queue_count} + {2'b0, pending_word} <= 3'd2);

  assign fetch_en   = fetch_word || fetch_const;
  assign fetch_addr = fetch_const ? const_addr : fetch_pc;

  always_comb begin
    case (queue_valid)
      3'b001:  queue_count = 2'd1;
      3'b011:  queue_count = 2'd2;
      3'b111:  queue_count = 2'd3;
      default: queue_count = 2'd0;
    endcase
  end

  // Track the job phase and curve
  logic run_start;

  assign run_start   = (phase == PHASE_OPERANDS) && operands_done;
  assign engine_busy = (phase != PHASE_IDLE);
  assign accept      = image_valid && ((phase == PHASE_IDLE) || job_end);

  // Lanes and the adder each get their own copy of the curve, because it selects every modulus bit.
  // ENTRY is taken with the first beat, so that a configuration reset during the operands cannot
  // move the job.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase      <= PHASE_IDLE;
      job_entry  <= '0;
      curve      <= CURVE_BLS;
      unit_curve <= '0;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (job_start) begin
            phase     <= PHASE_OPERANDS;
            job_entry <= entry;
          end
        end
        PHASE_OPERANDS: begin
          curve      <= job_curve;
          unit_curve <= {(LANES + 1){job_curve}};
          if (operands_done) begin
            phase <= PHASE_RUN;
          end
        end
        PHASE_RUN: begin
          if (job_end) begin
            phase <= PHASE_IDLE;
          end
        end
        default: phase <= PHASE_IDLE;
      endcase
    end
  end

  // Step the fetch address and constant reads
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_pc         <= '0;
      pending_word     <= 1'b0;
      pending_const    <= 1'b0;
      pending_slice    <= '0;
      const_reads_left <= '0;
      const_slice      <= '0;
      const_addr       <= '0;
    end else begin
      pending_word  <= fetch_word && !redirect && !job_end;
      pending_const <= fetch_const;
      pending_slice <= const_slice;

      if (fetch_word) begin
        fetch_pc <= fetch_pc + 10'd1;
      end

      if (fetch_const) begin
        const_addr       <= const_addr + 10'd1;
        const_slice      <= const_slice + 2'd1;
        const_reads_left <= const_reads_left - 2'd1;
      end

      if (run_start) begin
        fetch_pc <= job_entry;
      end else if (redirect) begin
        fetch_pc <= taken_pc;
      end

      // Borrow the fetch port for the constant, words already fetched still issue
      if (act && is_ldc) begin
        const_addr       <= word.target;
        const_slice      <= 2'd0;
        const_reads_left <= 2'd3;
      end
    end
  end

  // Queue fetched words
  ucode_word_t incoming;
  ucode_word_t [2:0] kept_word;
  logic [2:0]  kept_valid;

  assign incoming  = ucode_word_t'(fetch_data[62:0]);
  assign next_head = queue_valid[1] ? queue_word[1] : incoming;

  always_comb begin
    if (fire) begin
      kept_word[0] = queue_word[1];
      kept_word[1] = queue_word[2];
      kept_word[2] = queue_word[2];
      kept_valid   = {1'b0, queue_valid[2:1]};
    end else begin
      kept_word  = queue_word;
      kept_valid = queue_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else if (redirect || job_end || run_start) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= kept_valid;
      if (pending_word) begin
        if (!kept_valid[0]) begin
          queue_valid[0] <= 1'b1;
        end else if (!kept_valid[1]) begin
          queue_valid[1] <= 1'b1;
        end else begin
          queue_valid[2] <= 1'b1;
        end
      end
    end
  end

  // Load the words whatever the redirect decision
  // A flush clears only the valid bits, which keeps the loop counter and the bit-string lookup off the
  // load enable of 189 word bits. A word without its valid bit has no effect.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_word <= '0;
    end else begin
      queue_word <= kept_word;
      if (pending_word) begin
        if (!kept_valid[0]) begin
          queue_word[0] <= incoming;
        end else if (!kept_valid[1]) begin
          queue_word[1] <= incoming;
        end else begin
          queue_word[2] <= incoming;
        end
      end
    end
  end

  // Load the head's addresses
  // The choice between the two sets rests on the decode alone, and only the load enable waits for
  // the issue decision.
  logic head_sets_base;

  assign head_sets_base = word_valid && pred_ok && (word.ctl == CTL_SETBASE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resolved <= '0;
    end else if (fire || !word_valid) begin
      resolved <= head_sets_base ? resolved_set : resolved_keep;
    end
  end

  // Track the issue position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_pc <= '0;
      op_done  <= 1'b0;
      emitting <= 1'b0;
    end else begin
      if (run_start) begin
        issue_pc <= job_entry;
      end else if (act && taken) begin
        issue_pc <= taken_pc;
      end else if (fire) begin
        issue_pc <= issue_pc + 10'd1;
      end

      if (fire || run_start) begin
        op_done <= 1'b0;
      end else if (op_go) begin
        op_done <= 1'b1;
      end

      if (fire || run_start) begin
        emitting <= 1'b0;
      end else if (emit_start) begin
        emitting <= 1'b1;
      end
    end
  end

  // Update bases, counter and call stack
  frame_t frame_now;

  assign frame_now.pc      = issue_pc + 10'd1;
  assign frame_now.counter = counter;
  assign frame_now.bases   = bases;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bases     <= '0;
      counter   <= '0;
      stack_ptr <= '0;
      for (int level = 0; level < STACK_DEPTH; level++) begin
        stack[level] <= '0;
      end
    end else if (run_start) begin
      bases     <= '0;
      counter   <= '0;
      stack_ptr <= '0;
    end else if (act) begin
      case (word.ctl)
        CTL_LOOP: begin
          counter <= counter_decremented;
        end
        CTL_CALL: begin
          stack[stack_ptr] <= frame_now;
          stack_ptr        <= stack_ptr + 2'd1;
        end
        CTL_RET: begin
          counter   <= stack_top.counter;
          bases     <= stack_top.bases;
          stack_ptr <= stack_ptr - 2'd1;
        end
        CTL_SETLOOP: begin
          counter <= word.imm;
        end
        CTL_SETBASE: begin
          bases <= bases_after_set;
        end
        default: begin
        end
      endcase
    end
  end

  // Set and clear busy bits
  logic [127:0] busy_set;
  logic [127:0] busy_clear;

  always_comb begin
    busy_set   = '0;
    busy_clear = '0;
    if (op_go || (act && is_ldc)) begin
      busy_set[addr_d] = 1'b1;
    end
    if (write_en) begin
      busy_clear[write_addr] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      busy <= '0;
    end else begin
      busy <= (busy | busy_set) & ~busy_clear;
    end
  end

  // Hold the constant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      const_busy  <= 1'b0;
      const_full  <= 1'b0;
      const_dest  <= '0;
    end else begin
      if (act && is_ldc) begin
        const_busy <= 1'b1;
        const_dest <= addr_d;
      end else if (const_grant) begin
        const_busy <= 1'b0;
      end

      if (pending_const && pending_slice == 2'd2) begin
        const_full <= 1'b1;
      end else if (const_grant) begin
        const_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pending_const) begin
      case (pending_slice)
        2'd0:    const_data[127:0]   <= fetch_data;
        2'd1:    const_data[255:128] <= fetch_data;
        default: const_data[383:256] <= fetch_data;
      endcase
    end
  end

  assign const_valid = const_full;

  // Count call depth for the checks
  logic [2:0] call_depth;

  always_ff @(posedge clk) begin
    if (!rst_n || run_start) begin
      call_depth <= '0;
    end else if (act && word.ctl == CTL_CALL) begin
      call_depth <= call_depth + 3'd1;
    end else if (act && word.ctl == CTL_RET) begin
      call_depth <= call_depth - 3'd1;
    end
  end

  // Check scoreboard, queue and stack use
  always_ff @(posedge clk) begin
    if (rst_n === 1'b1 && act === 1'b1 && word.ctl == CTL_CALL) begin
      assert (call_depth < 3'(STACK_DEPTH));
    end
    if (rst_n === 1'b1 && act === 1'b1 && word.ctl == CTL_RET) begin
      assert (call_depth != 3'd0);
    end
    if (rst_n === 1'b1 && phase == PHASE_RUN && write_en === 1'b1) begin
      assert (busy[write_addr]);
    end
    if (rst_n === 1'b1 && pending_word === 1'b1) begin
      assert (!kept_valid[2]);
    end
  end

endmodule
