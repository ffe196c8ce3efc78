// Result packer testbench

`timescale 1ns/1ps

module result_packer_tb;
  import nephrite_pkg::*;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  emit_start = 1'b0;
  logic [REG_ADDR_W-1:0] emit_base = '0;
  logic                  job_error = 1'b0;
  logic                  read_en;
  logic [REG_ADDR_W-1:0] read_addr;
  logic [WORD_W-1:0]     read_data;
  logic                  res_valid;
  logic                  res_ready = 1'b0;
  logic [BEAT_W-1:0]     res_data;
  logic                  res_last;
  logic                  res_is_one;
  logic                  res_error;
  logic                  emit_done;

  result_packer dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .emit_start (emit_start),
    .emit_base  (emit_base),
    .job_error  (job_error),
    .read_en    (read_en),
    .read_addr  (read_addr),
    .read_data  (read_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .res_last   (res_last),
    .res_is_one (res_is_one),
    .res_error  (res_error),
    .emit_done  (emit_done)
  );

  always #0.5 clk = ~clk;

  // Track the bench state
  int                errors = 0;
  int                passed = 0;
  int                failed = 0;
  int                cycle = 0;
  int                emits_checked = 0;
  int                ready_percent = 100;
  int                stall_length = 0;
  logic [WORD_W-1:0] registers[REG_COUNT];
  logic [WORD_W-1:0] read_stage;
  bit                emitting = 1'b0;
  bit                done_expected = 1'b0;
  bit                prev_rst_n = 1'b1;
  bit                held_valid = 1'b0;
  logic [BEAT_W-1:0] held_data;
  logic              held_last;
  logic [BEAT_W-1:0] expect_beats[JOB_BEATS];
  logic              expect_one;
  logic              expect_error;
  int                beat_count = 0;
  bit                known_check = 1'b0;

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

  function automatic logic [WORD_W-1:0] random_word();
    logic [WORD_W-1:0] value;
    for (int i = 0; i < WORD_W / 32; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  // Stand in for the register file, with two cycles of read latency
  always @(posedge clk) begin
    read_stage <= read_en ? registers[read_addr] : random_word();
    read_data  <= read_stage;
  end

  // Take result beats
  always @(posedge clk) begin
    if (stall_length > 0) begin
      res_ready    <= 1'b0;
      stall_length <= stall_length - 1;
    end else if ($urandom_range(999) < 3) begin
      res_ready    <= 1'b0;
      stall_length <= $urandom_range(30);
    end else begin
      res_ready <= $urandom_range(99) < ready_percent;
    end
  end

  // Predict the beats from the registers
  task automatic compute_expected(input logic [REG_ADDR_W-1:0] base, input logic error);
    logic [LIMB_W-1:0] limbs[JOB_BEATS*4];
    logic [WORD_W-1:0] value;
    expect_one = !error;
    for (int e = 0; e < RESULT_REGS; e++) begin
      value = registers[REG_ADDR_W'(base + e)];
      for (int i = 0; i < 6; i++) begin
        limbs[6*e + i] = value[64*i +: 64];
      end
      if (value != ((e == 0) ? WORD_W'(1) : WORD_W'(0))) begin
        expect_one = 1'b0;
      end
    end
    for (int b = 0; b < JOB_BEATS; b++) begin
      for (int i = 0; i < 4; i++) begin
        expect_beats[b][64*i +: 64] = error ? '0 : limbs[4*b + i];
      end
    end
    expect_error = error;
  endtask

  // Check every cycle
  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (!prev_rst_n) begin
        if (res_valid) begin
          fail("res_valid high after the first cycle of rst_n low");
        end
        if (read_en) begin
          fail("read_en high after the first cycle of rst_n low");
        end
      end
      if (emit_done && !prev_rst_n) begin
        fail("emit_done while rst_n is low");
      end
      emitting = 1'b0;
      done_expected = 1'b0;
      held_valid = 1'b0;
      beat_count = 0;
    end else begin
      if (known_check && $isunknown({read_en, read_addr, res_valid, res_data, res_last, res_is_one, res_error,
                                     emit_done})) begin
        fail("output unknown");
      end

      // Check the read port use
      if (read_en && !emitting) begin
        fail("read_en outside an emit");
      end

      // Check beats held under backpressure
      if (held_valid) begin
        if (!res_valid) begin
          fail("res_valid dropped before the beat was taken");
        end else if (res_data !== held_data || res_last !== held_last) begin
          fail("beat changed while res_ready was low");
        end
      end
      held_valid = res_valid && !res_ready;
      held_data  = res_data;
      held_last  = res_last;

      // Check the flags on other beats
      if (res_valid && !res_last && (res_is_one || res_error)) begin
        fail("res_is_one or res_error high on a beat other than the last");
      end

      // Check the beats taken
      if (res_valid && res_ready) begin
        if (!emitting) begin
          fail("beat outside an emit");
        end else if (beat_count >= JOB_BEATS) begin
          fail("more than 18 beats");
        end else begin
          if (res_data !== expect_beats[beat_count]) begin
            fail($sformatf("beat %0d is %h, expected %h", beat_count, res_data, expect_beats[beat_count]));
          end
          if (res_last !== (beat_count == JOB_BEATS - 1)) begin
            fail($sformatf("res_last is %b on beat %0d", res_last, beat_count));
          end
          if (beat_count == JOB_BEATS - 1) begin
            if (res_is_one !== expect_one) begin
              fail($sformatf("res_is_one is %b, expected %b", res_is_one, expect_one));
            end
            if (res_error !== expect_error) begin
              fail($sformatf("res_error is %b, expected %b", res_error, expect_error));
            end
          end
          beat_count++;
        end
      end

      // Check the completion pulse
      if (emit_done) begin
        if (!done_expected) begin
          fail("emit_done without a completed emit");
        end
        done_expected = 1'b0;
        emitting = 1'b0;
        emits_checked++;
      end else if (done_expected) begin
        fail("emit_done missing in the cycle after the last beat");
        done_expected = 1'b0;
        emitting = 1'b0;
      end
      if (res_valid && res_ready && res_last) begin
        done_expected = 1'b1;
      end
    end
    prev_rst_n = rst_n;
  end

  task automatic start_emit(input logic [REG_ADDR_W-1:0] base, input logic error);
    tick();
    compute_expected(base, error);
    emit_start <= 1'b1;
    emit_base  <= base;
    job_error  <= error;
    emitting   = 1'b1;
    beat_count = 0;
    tick();
    emit_start <= 1'b0;
    emit_base  <= REG_ADDR_W'($urandom());
  endtask

  task automatic wait_emit(input int limit);
    int waited = 0;
    while (emitting && waited < limit) begin
      tick();
      waited++;
    end
    if (waited >= limit) begin
      fail("bench timed out waiting for emit_done");
      emitting = 1'b0;
    end
    if (beat_count != JOB_BEATS) begin
      fail($sformatf("%0d beats taken, expected 18", beat_count));
    end
  endtask

  task automatic fill_registers();
    for (int r = 0; r < REG_COUNT; r++) begin
      registers[r] = random_word();
    end
  endtask

  task automatic write_result(input logic [REG_ADDR_W-1:0] base, input int kind);
    for (int e = 0; e < RESULT_REGS; e++) begin
      registers[REG_ADDR_W'(base + e)] = '0;
    end
    registers[base] = WORD_W'(1);
    case (kind)
      1: registers[REG_ADDR_W'(base + 11)] = WORD_W'(1) << 200;
      2: registers[base] = WORD_W'(3);
      3: registers[base] = '0;
      4: registers[REG_ADDR_W'(base + 5)] = WORD_W'(1) << 383;
      default: ;
    endcase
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
    int mark;
    int cycles;

    $display("result packer bench");
    fill_registers();
    repeat (4) tick();
    rst_n <= 1'b1;
    repeat (2) tick();
    known_check = 1'b1;

    // Send random results with the sink ready
    mark = errors;
    ready_percent = 100;
    for (int j = 0; j < 8; j++) begin
      fill_registers();
      cycles = cycle;
      start_emit(REG_ADDR_W'($urandom_range(REG_COUNT - RESULT_REGS)), 1'b0);
      wait_emit(2000);
      $display("  emit %0d took %0d cycles", j, cycle - cycles);
    end
    finish_test("random results with res_ready high", mark);

    // Vary the backpressure
    mark = errors;
    for (int j = 0; j < 30; j++) begin
      fill_registers();
      ready_percent = (j % 3 == 0) ? 10 : ((j % 3 == 1) ? 50 : 90);
      start_emit(REG_ADDR_W'($urandom_range(REG_COUNT - RESULT_REGS)), 1'b0);
      wait_emit(20000);
    end
    ready_percent = 100;
    finish_test("random res_ready patterns", mark);

    // Send one and near misses
    mark = errors;
    for (int kind = 0; kind < 5; kind++) begin
      for (int j = 0; j < 3; j++) begin
        fill_registers();
        write_result(7'(16 * kind + j), kind);
        ready_percent = (j == 0) ? 100 : 40;
        start_emit(7'(16 * kind + j), 1'b0);
        wait_emit(20000);
      end
    end
    ready_percent = 100;
    finish_test("res_is_one on exactly one only", mark);

    // Send failed jobs
    mark = errors;
    fill_registers();
    start_emit(7'd20, 1'b1);
    wait_emit(20000);
    write_result(7'd40, 0);
    start_emit(7'd40, 1'b1);
    wait_emit(20000);
    write_result(7'd40, 0);
    start_emit(7'd40, 1'b0);
    wait_emit(20000);
    finish_test("job_error gives zero beats and res_error", mark);

    // Wrap the base past register 127
    mark = errors;
    fill_registers();
    start_emit(7'd120, 1'b0);
    wait_emit(20000);
    finish_test("base near the top of the register file", mark);

    // Reset in mid-emit
    mark = errors;
    for (int d = 1; d < 60; d += 7) begin
      fill_registers();
      ready_percent = 60;
      start_emit(REG_ADDR_W'($urandom_range(REG_COUNT - RESULT_REGS)), 1'b0);
      repeat (d) tick();
      rst_n <= 1'b0;
      repeat (4) tick();
      rst_n <= 1'b1;
      tick();
      if (emitting) begin
        fail("emit still open after reset");
      end
      fill_registers();
      start_emit(REG_ADDR_W'($urandom_range(REG_COUNT - RESULT_REGS)), 1'b0);
      wait_emit(20000);
    end
    ready_percent = 100;
    finish_test("rst_n in mid-emit, next emit complete", mark);

    $display("%0d emits checked", emits_checked);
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
