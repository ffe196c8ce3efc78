// Modular adder testbench

module modular_adder_tb;
  import nephrite_pkg::*;

  typedef logic [WORD_W+1:0] wide_t;

  typedef struct {
    logic [1:0]            op;
    logic [WORD_W-1:0]     a;
    logic [WORD_W-1:0]     b;
    logic [REG_ADDR_W-1:0] dest;
    logic [WORD_W-1:0]     expected;
    longint                issued;
  } operation_t;

  logic                  clk;
  logic                  rst_n;
  logic                  curve;
  logic [WORD_W-1:0]     modulus;
  logic                  issue;
  logic [1:0]            issue_op;
  logic [REG_ADDR_W-1:0] issue_dest;
  logic [WORD_W-1:0]     operand_a;
  logic [WORD_W-1:0]     operand_b;
  logic                  result_valid;
  logic [WORD_W-1:0]     result_data;
  logic [REG_ADDR_W-1:0] result_dest;
  logic                  idle;

  modular_adder dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .curve        (curve),
    .modulus      (modulus),
    .issue        (issue),
    .issue_op     (issue_op),
    .issue_dest   (issue_dest),
    .operand_a    (operand_a),
    .operand_b    (operand_b),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_dest  (result_dest),
    .idle         (idle)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  longint     cycle;
  int         passed;
  int         failed;
  int         messages;
  operation_t operations [$];
  int         head;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(input string text);
    failed++;
    messages++;
    if (messages <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, text);
    end
  endfunction

  // Exact results, kept to 384 bits
  function automatic logic [WORD_W-1:0] expected_result(input logic [1:0] op, input logic [WORD_W-1:0] a,
                                                        input logic [WORD_W-1:0] b);
    wide_t p;
    wide_t s;
    p = wide_t'(modulus);
    case (op)
      ADDER_ADD: begin
        s = wide_t'(a) + wide_t'(b);
        if (s >= 2 * p) begin
          s = s - 2 * p;
        end
      end
      ADDER_SUB: begin
        if (a >= b) begin
          s = wide_t'(a) - wide_t'(b);
        end else begin
          s = wide_t'(a) + 2 * p - wide_t'(b);
        end
      end
      default: begin
        s = wide_t'(a);
        if (s >= p) begin
          s = s - p;
        end
      end
    endcase
    return s[WORD_W-1:0];
  endfunction

  function automatic logic [WORD_W-1:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
            $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  // Operands: 0 random below 2p, 1 edge values, 2 any 384-bit word
  function automatic logic [WORD_W-1:0] pick_operand(input int mode, input int index, input int side);
    logic [WORD_W-1:0] p;
    logic [WORD_W-1:0] edges [12];
    p = modulus;
    edges[0] = '0;
    edges[1] = 1;
    edges[2] = p - 1;
    edges[3] = p;
    edges[4] = p + 1;
    edges[5] = 2 * p - 2;
    edges[6] = 2 * p - 1;
    edges[7] = 2 * p;
    edges[8] = '1;
    edges[9] = '1 - p;
    edges[10] = '1 - 2 * p;
    edges[11] = (curve == CURVE_BN) ? {128'd0, {256{1'b1}}} : {1'b1, 383'd0};
    case (mode)
      1: return (side == 0) ? edges[(index / 12) % 12] : edges[index % 12];
      2: return random_word();
      default: return WORD_W'({random_word(), random_word()} % (2 * {384'd0, p}));
    endcase
  endfunction

  // One run: count operations, issue chance in percent, operand mode
  task automatic run(input string name, input int count, input int issue_percent, input int operand_mode);
    int issued;
    int start;
    start = operations.size();
    issued = 0;
    while (head < start + count) begin
      @(negedge clk);

      // Check the outputs of this cycle
      if (idle !== (head == operations.size())) begin
        fail($sformatf("%s: idle %b with %0d operations outstanding", name, idle, operations.size() - head));
      end
      if (head < operations.size() && operations[head].issued + 5 == cycle) begin
        if (!result_valid) begin
          fail($sformatf("%s: operation %0d missing", name, head - start));
        end else if (result_data === operations[head].expected && result_dest === operations[head].dest) begin
          passed++;
        end else begin
          fail($sformatf("%s: op %0d a=%h b=%h gave %h to %0d, expected %h to %0d", name, operations[head].op,
                         operations[head].a, operations[head].b, result_data, result_dest,
                         operations[head].expected, operations[head].dest));
        end
        head++;
      end else if (result_valid) begin
        fail($sformatf("%s: result with no operation due", name));
      end

      // Drive this cycle's operands and the next issue
      operand_a = random_word();
      operand_b = random_word();
      for (int k = start; k < operations.size(); k++) begin
        if (operations[k].issued + 2 == cycle) begin
          operand_a = operations[k].a;
          operand_b = operations[k].b;
        end
      end
      issue = 1'b0;
      issue_op = (operand_mode == 1) ? 2'((issued / 144) % 3) : 2'($urandom % 3);
      issue_dest = 7'($urandom);
      if (issued < count && ($urandom % 100) < issue_percent) begin
        operation_t next;
        next.op = issue_op;
        next.a = pick_operand(operand_mode, issued, 0);
        next.b = pick_operand(operand_mode, issued, 1);
        next.dest = issue_dest;
        next.expected = expected_result(next.op, next.a, next.b);
        next.issued = cycle;
        operations.push_back(next);
        issue = 1'b1;
        issued++;
      end
    end
    @(negedge clk);
    issue = 1'b0;
    $display("%s: %0d operations", name, count);
  endtask

  task automatic reset_adder();
    rst_n = 1'b0;
    issue = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Reset with every stage full: from the first reset edge on, no result and nothing in flight
  task automatic reset_in_flight(input string name);
    logic clean;
    repeat (6) begin
      @(negedge clk);
      issue = 1'b1;
      issue_op = 2'($urandom % 3);
      issue_dest = 7'($urandom);
    end
    @(negedge clk);
    issue = 1'b0;
    rst_n = 1'b0;
    clean = 1'b1;
    for (int k = 0; k < 12; k++) begin
      @(negedge clk);
      if (k == 3) begin
        rst_n = 1'b1;
      end
      if (result_valid || !idle) begin
        clean = 1'b0;
      end
    end
    if (clean) begin
      passed++;
    end else begin
      fail($sformatf("%s: a result or a busy stage after the reset edge", name));
    end
    $display("%s: no result after the reset edge", name);
  endtask

  task automatic select_curve(input logic which);
    curve = which;
    modulus = (which == CURVE_BN) ? P_BN : P_BLS;
  endtask

  initial begin
    cycle = 0;
    passed = 0;
    failed = 0;
    messages = 0;
    head = 0;
    issue_op = '0;
    issue_dest = '0;
    operand_a = '0;
    operand_b = '0;
    select_curve(CURVE_BLS);
    reset_adder();

    for (int which = 0; which < 2; which++) begin
      string name;
      select_curve(which[0]);
      name = (which == 0) ? "BLS12-381" : "BN254";
      $display("%s", name);
      run({name, " edge operands"}, 3 * 144, 100, 1);
      run({name, " random below 2p, every cycle"}, 3000, 100, 0);
      run({name, " random below 2p, sparse"}, 1000, 30, 0);
      run({name, " any 384-bit word"}, 1000, 70, 2);
      reset_in_flight({name, " reset in flight"});
      repeat (3) @(negedge clk);
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
