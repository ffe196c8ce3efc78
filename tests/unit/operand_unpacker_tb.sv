// Operand unpacker testbench

`timescale 1ns/1ps

module operand_unpacker_tb;
  import nephrite_pkg::*;

  typedef struct {
    logic [BEAT_W-1:0] data;
    logic              last;
    logic              curve;
  } beat_t;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  accept = 1'b0;
  logic                  op_valid = 1'b0;
  logic                  op_ready;
  logic [BEAT_W-1:0]     op_data = '0;
  logic                  op_last = 1'b0;
  logic                  op_curve = 1'b0;
  logic                  job_start;
  logic                  job_curve;
  logic                  operands_done;
  logic                  job_error;
  logic                  write_valid;
  logic [REG_ADDR_W-1:0] write_addr;
  logic [WORD_W-1:0]     write_data;

  operand_unpacker dut (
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
    .write_valid   (write_valid),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .modulus_bls   (P_BLS),
    .modulus_bn    (P_BN)
  );

  always #0.5 clk = ~clk;

  // Track the bench state
  int     errors = 0;
  int     passed = 0;
  int     failed = 0;
  int     cycle = 0;
  int     jobs_checked = 0;
  int     valid_percent = 100;
  int     run_cycles_max = 4;
  bit     accept_enable = 1'b1;
  int     engine_phase = 0;
  int     run_count = 0;
  beat_t  send_queue[$];

  typedef enum {
    MON_IDLE,
    MON_OPEN,
    MON_WAIT
  } monitor_state_t;

  monitor_state_t        monitor_state = MON_IDLE;
  beat_t                 job_beats[$];
  logic [REG_ADDR_W-1:0] seen_addr[$];
  logic [WORD_W-1:0]     seen_data[$];
  logic [WORD_W-1:0]     expect_data[RESULT_REGS];
  logic                  expect_error;
  logic                  last_error;
  bit                    last_error_known = 1'b0;
  logic                  latched_curve;
  bit                    curve_known = 1'b0;
  bit                    prev_accept = 1'b0;
  bit                    prev_rst_n = 1'b1;
  bit                    open_after_start = 1'b0;
  int                    reset_handshakes = 0;
  bit                    known_check = 1'b0;
  int                    last_cycle = 0;
  int                    done_latency = -1;

  // Step to just past a clock edge. Verilator lets a process that wakes on an edge drive flops on that edge,
  // so every drive is made a little later and lands on the following edge.
  task automatic tick();
    @(posedge clk);
    #0.1;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("  error at cycle %0d: %s", cycle, message);
  endtask

  // Make random values
  function automatic logic [WORD_W-1:0] random_word();
    logic [WORD_W-1:0] value;
    for (int i = 0; i < WORD_W / 32; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  function automatic logic [WORD_W-1:0] modulus_of(input logic curve);
    return (curve == CURVE_BN) ? P_BN : P_BLS;
  endfunction

  function automatic logic [WORD_W-1:0] random_element(input logic curve);
    return random_word() % modulus_of(curve);
  endfunction

  // Predict the writes of a closed job
  task automatic compute_expected();
    logic [LIMB_W-1:0] limbs[JOB_BEATS*4];
    logic [WORD_W-1:0] value;
    logic              curve;
    int                frame;
    int                beats;
    bit                complete;
    bit                in_range;
    beats = job_beats.size();
    frame = (beats < JOB_BEATS) ? beats : JOB_BEATS;
    curve = job_beats[0].curve;
    for (int i = 0; i < JOB_BEATS * 4; i++) begin
      limbs[i] = '0;
    end
    for (int b = 0; b < frame; b++) begin
      for (int i = 0; i < 4; i++) begin
        limbs[4*b + i] = job_beats[b].data[64*i +: 64];
      end
    end
    expect_error = beats != JOB_BEATS;
    for (int e = 0; e < RESULT_REGS; e++) begin
      for (int i = 0; i < 6; i++) begin
        value[64*i +: 64] = limbs[6*e + i];
      end
      complete = ((6*e + 5) / 4) < frame;
      in_range = value < modulus_of(curve);
      if (curve == CURVE_BN && value[WORD_W-1:BEAT_W] != '0) begin
        in_range = 1'b0;
      end
      expect_data[e] = (complete && in_range) ? value : '0;
      if (complete && !in_range) begin
        expect_error = 1'b1;
      end
    end
  endtask

  task automatic check_job();
    compute_expected();
    if (seen_addr.size() != RESULT_REGS) begin
      fail($sformatf("job of %0d beats made %0d writes, expected %0d", job_beats.size(), seen_addr.size(), RESULT_REGS));
    end else begin
      for (int e = 0; e < RESULT_REGS; e++) begin
        if (seen_addr[e] != REG_ADDR_W'(e)) begin
          fail($sformatf("write %0d went to register %0d", e, seen_addr[e]));
        end else if (seen_data[e] !== expect_data[e]) begin
          fail($sformatf("register %0d written with %h, expected %h", e, seen_data[e], expect_data[e]));
        end
      end
    end
    if (job_error !== expect_error) begin
      fail($sformatf("job of %0d beats gave job_error %b, expected %b", job_beats.size(), job_error, expect_error));
    end
    last_error = expect_error;
    last_error_known = 1'b1;
    jobs_checked++;
  endtask

  // Send operand beats
  always @(posedge clk) begin
    if (op_valid && op_ready) begin
      void'(send_queue.pop_front());
    end
    if (!(op_valid && !op_ready)) begin
      if (send_queue.size() > 0 && ($urandom_range(99) < valid_percent)) begin
        op_valid <= 1'b1;
        op_data  <= send_queue[0].data;
        op_last  <= send_queue[0].last;
        op_curve <= send_queue[0].curve;
      end else begin
        op_valid <= 1'b0;
        op_data  <= random_word()[BEAT_W-1:0];
        op_last  <= 1'($urandom_range(1));
        op_curve <= 1'($urandom_range(1));
      end
    end
  end

  // Stand in for the engine's accept
  always @(posedge clk) begin
    if (!rst_n) begin
      engine_phase <= 0;
      run_count    <= 0;
      accept       <= 1'b0;
    end else begin
      case (engine_phase)
        0: begin
          if (job_start) begin
            engine_phase <= 1;
            accept       <= 1'b0;
          end else begin
            accept <= accept_enable;
          end
        end
        1: begin
          if (operands_done) begin
            engine_phase <= 2;
            run_count    <= $urandom_range(run_cycles_max);
          end
        end
        default: begin
          if (run_count == 0) begin
            engine_phase <= 0;
            accept       <= accept_enable;
          end else begin
            run_count <= run_count - 1;
          end
        end
      endcase
    end
  end

  // Check every cycle
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (!prev_rst_n) begin
        if (op_ready) begin
          fail("op_ready high after the first cycle of rst_n low");
        end
        if (write_valid) begin
          fail("write_valid high after the first cycle of rst_n low");
        end
        if (operands_done) begin
          fail("operands_done high while rst_n is low");
        end
      end
      if (job_start) begin
        fail("job_start while rst_n is low");
      end
      if (op_valid && op_ready) begin
        reset_handshakes++;
      end
      monitor_state = MON_IDLE;
      job_beats.delete();
      seen_addr.delete();
      seen_data.delete();
      last_error_known = 1'b0;
      curve_known = 1'b0;
    end else begin
      if (known_check && $isunknown({op_ready, job_start, job_curve, operands_done, job_error, write_valid})) begin
        fail("control output unknown");
      end
      if (write_valid && $isunknown({write_addr, write_data})) begin
        fail("register write with unknown address or data");
      end
      if (monitor_state == MON_WAIT && op_ready) begin
        fail("op_ready high after op_last was accepted");
      end

      // Collect accepted beats
      if (op_valid && op_ready) begin
        if (monitor_state == MON_IDLE) begin
          if (!job_start) begin
            fail("first beat accepted without job_start");
          end
          if (!prev_accept) begin
            fail("first beat accepted although accept was low in the previous cycle");
          end
          if (job_curve !== op_curve) begin
            fail("job_curve differs from op_curve on the first beat");
          end
          latched_curve = op_curve;
          curve_known = 1'b1;
          seen_addr.delete();
          seen_data.delete();
          job_beats.delete();
          monitor_state = MON_OPEN;
          open_after_start = 1'b0;
        end else if (monitor_state == MON_OPEN) begin
          if (job_start) begin
            fail("job_start on a later beat");
          end
        end else begin
          fail("beat accepted while the job waits for operands_done");
        end
        job_beats.push_back('{data: op_data, last: op_last, curve: latched_curve});
        if (op_last) begin
          monitor_state = MON_WAIT;
          last_cycle    = cycle;
        end
      end else begin
        if (job_start) begin
          fail("job_start without an accepted beat");
        end
        if (monitor_state == MON_OPEN && open_after_start && !op_ready) begin
          fail("op_ready low in the middle of a job");
        end
      end
      if (monitor_state == MON_OPEN) begin
        open_after_start = 1'b1;
      end
      // Collect register writes
      if (write_valid) begin
        if (monitor_state == MON_IDLE) begin
          fail("register write outside a job");
        end
        seen_addr.push_back(write_addr);
        seen_data.push_back(write_data);
      end

      // Check the job at operands_done
      if (operands_done) begin
        if (monitor_state != MON_WAIT) begin
          fail("operands_done before op_last");
        end else begin
          check_job();
          if (done_latency < 0) begin
            done_latency = cycle - last_cycle;
            $display("  operands_done %0d cycles after the op_last handshake", done_latency);
          end else if (cycle - last_cycle != done_latency) begin
            fail($sformatf("operands_done %0d cycles after op_last in a job of %0d beats, %0d before",
                           cycle - last_cycle, job_beats.size(), done_latency));
          end
        end
        monitor_state = MON_IDLE;
      end

      // Check that the job outputs hold
      if (monitor_state == MON_IDLE && !job_start && last_error_known && job_error !== last_error) begin
        fail("job_error changed after operands_done");
      end
      if (curve_known && !job_start && job_curve !== latched_curve) begin
        fail("job_curve changed within a job");
      end
    end
    prev_rst_n  = rst_n;
    prev_accept = accept;
  end

  // Build jobs
  task automatic push_beats(input logic curve, input logic [WORD_W-1:0] elements[RESULT_REGS], input int beats);
    logic [LIMB_W-1:0] limbs[JOB_BEATS*4];
    beat_t             beat;
    for (int e = 0; e < RESULT_REGS; e++) begin
      for (int i = 0; i < 6; i++) begin
        limbs[6*e + i] = elements[e][64*i +: 64];
      end
    end
    for (int b = 0; b < beats; b++) begin
      if (b < JOB_BEATS) begin
        for (int i = 0; i < 4; i++) begin
          beat.data[64*i +: 64] = limbs[4*b + i];
        end
      end else begin
        beat.data = random_word()[BEAT_W-1:0];
      end
      beat.last  = b == beats - 1;
      beat.curve = curve;
      send_queue.push_back(beat);
    end
  endtask

  task automatic push_random_job(input logic curve, input int beats);
    logic [WORD_W-1:0] elements[RESULT_REGS];
    for (int e = 0; e < RESULT_REGS; e++) begin
      elements[e] = random_element(curve);
    end
    push_beats(curve, elements, beats);
  endtask

  task automatic wait_quiet(input int limit);
    int waited = 0;
    while ((send_queue.size() > 0 || monitor_state != MON_IDLE || op_valid) && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit) begin
      fail("bench timed out waiting for the jobs to finish");
    end
    repeat (3) tick();
  endtask

  task automatic apply_reset(input int length);
    rst_n <= 1'b0;
    repeat (length) tick();
    rst_n <= 1'b1;
  endtask

  task automatic finish_test(input string name, input int errors_before);
    if (errors == errors_before) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, errors - errors_before);
    end
  endtask

  // Run the tests
  initial begin
    int          mark;
    int          jobs_before;
    logic [WORD_W-1:0] elements[RESULT_REGS];

    $display("operand unpacker bench");
    apply_reset(4);
    tick();
    known_check = 1'b1;

    // Send valid jobs, one beat a cycle
    mark = errors;
    jobs_before = jobs_checked;
    valid_percent = 100;
    for (int j = 0; j < 10; j++) begin
      push_random_job(CURVE_BLS, JOB_BEATS);
      push_random_job(CURVE_BN, JOB_BEATS);
    end
    wait_quiet(5000);
    if (jobs_checked - jobs_before != 20) begin
      fail($sformatf("%0d of 20 jobs checked", jobs_checked - jobs_before));
    end
    finish_test("valid jobs, back to back", mark);

    // Send valid jobs with gaps
    mark = errors;
    jobs_before = jobs_checked;
    valid_percent = 40;
    for (int j = 0; j < 10; j++) begin
      push_random_job(1'($urandom_range(1)), JOB_BEATS);
    end
    wait_quiet(10000);
    if (jobs_checked - jobs_before != 10) begin
      fail($sformatf("%0d of 10 jobs checked", jobs_checked - jobs_before));
    end
    finish_test("valid jobs with op_valid gaps", mark);

    // Try the range boundaries
    mark = errors;
    valid_percent = 100;
    for (int c = 0; c < 2; c++) begin
      for (int e = 0; e < RESULT_REGS; e++) begin
        elements[e] = random_element(1'(c));
      end
      elements[0]  = '0;
      elements[1]  = modulus_of(1'(c)) - 1;
      push_beats(1'(c), elements, JOB_BEATS);
      elements[1]  = modulus_of(1'(c));
      push_beats(1'(c), elements, JOB_BEATS);
      elements[1]  = random_element(1'(c));
      elements[11] = modulus_of(1'(c)) + 1;
      push_beats(1'(c), elements, JOB_BEATS);
      elements[11] = '1;
      push_beats(1'(c), elements, JOB_BEATS);
      elements[11] = random_element(1'(c));
      elements[6]  = 2 * modulus_of(1'(c)) - 1;
      push_beats(1'(c), elements, JOB_BEATS);
    end
    for (int e = 0; e < RESULT_REGS; e++) begin
      elements[e] = random_element(CURVE_BN);
    end
    elements[3] = {64'h0, 64'h1, elements[3][BEAT_W-1:0]};
    push_beats(CURVE_BN, elements, JOB_BEATS);
    elements[3] = {64'h1, 64'h0, 64'h0, 64'h0, 64'h0, 64'h0};
    push_beats(CURVE_BN, elements, JOB_BEATS);
    wait_quiet(5000);
    finish_test("element range checks on both curves", mark);

    // End jobs early on every beat
    mark = errors;
    for (int b = 1; b < JOB_BEATS; b++) begin
      valid_percent = (b % 2 == 0) ? 100 : 60;
      push_random_job(1'(b % 2), b);
      push_random_job(CURVE_BLS, JOB_BEATS);
    end
    wait_quiet(20000);
    finish_test("early op_last on beats 1 to 17", mark);

    // End jobs late
    mark = errors;
    valid_percent = 100;
    push_random_job(CURVE_BLS, 19);
    push_random_job(CURVE_BN, 20);
    push_random_job(CURVE_BLS, 27);
    push_random_job(CURVE_BN, JOB_BEATS);
    wait_quiet(5000);
    finish_test("late op_last, extra beats dropped", mark);

    // Hold accept low
    mark = errors;
    accept_enable = 1'b0;
    repeat (4) tick();
    push_random_job(CURVE_BLS, JOB_BEATS);
    repeat (40) tick();
    if (send_queue.size() != JOB_BEATS) begin
      fail("beats accepted while accept was low");
    end
    accept_enable = 1'b1;
    wait_quiet(5000);
    finish_test("no beat accepted while accept is low", mark);

    // Reset in mid-transfer
    mark = errors;
    for (int b = 1; b < JOB_BEATS; b += 2) begin
      valid_percent = 100;
      reset_handshakes = 0;
      push_random_job(CURVE_BLS, JOB_BEATS);
      push_random_job(CURVE_BN, JOB_BEATS);
      while (!(monitor_state == MON_OPEN && job_beats.size() >= b)) begin
        tick();
      end
      apply_reset(4 + b % 3);
      wait_quiet(5000);
      if (reset_handshakes > 1) begin
        fail($sformatf("%0d beats taken while rst_n was low", reset_handshakes));
      end
    end
    finish_test("rst_n in mid-transfer, leftover beats end at op_last", mark);

    // Reset during the zero fill and the last writes
    mark = errors;
    for (int d = 0; d < 16; d += 2) begin
      push_random_job(CURVE_BLS, 2);
      while (monitor_state != MON_WAIT) begin
        tick();
      end
      repeat (d) tick();
      apply_reset(4);
      push_random_job(CURVE_BN, JOB_BEATS);
      wait_quiet(5000);
    end
    finish_test("rst_n during the zero fill", mark);

    // Reset as a job starts
    mark = errors;
    for (int d = 0; d < 4; d++) begin
      valid_percent = 100;
      while (!(op_ready && monitor_state == MON_IDLE && send_queue.size() == 0)) begin
        tick();
      end
      push_random_job(CURVE_BN, JOB_BEATS);
      repeat (d / 2) tick();
      if (d % 2 == 1) begin
        #0.1;
      end
      apply_reset(4);
      wait_quiet(5000);
    end
    finish_test("rst_n as the first beat arrives", mark);

    // Report the totals
    $display("%0d jobs checked", jobs_checked);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // Stop a hung run
  initial begin
    #2000000;
    $display("FAIL watchdog expired");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
