// Montgomery lane testbench

module montgomery_lane_tb;
  import nephrite_pkg::*;

  localparam int WIDE = 1024;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  typedef logic [WIDE-1:0] wide_t;

  typedef struct {
    logic [WORD_W-1:0]     a;
    logic [WORD_W-1:0]     b;
    logic [REG_ADDR_W-1:0] dest;
    logic [WORD_W-1:0]     expected;
    longint                issued;
    longint                take;
    longint                resolve;
    longint                granted;
  } product_t;

  logic                  clk;
  logic                  rst_n;
  logic                  scan_en;
  logic                  curve;
  logic [WORD_W-1:0]     modulus;
  logic [31:0]           mont_inv;
  logic                  ready;
  logic                  issue;
  logic [REG_ADDR_W-1:0] issue_dest;
  logic [WORD_W-1:0]     operand_a;
  logic [WORD_W-1:0]     operand_b;
  logic                  result_valid;
  logic [WORD_W-1:0]     result_data;
  logic [REG_ADDR_W-1:0] result_dest;
  logic                  result_grant;
  logic                  idle;

  montgomery_lane dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .curve        (curve),
    .modulus      (modulus),
    .mont_inv     (mont_inv),
    .ready        (ready),
    .issue        (issue),
    .issue_dest   (issue_dest),
    .operand_a    (operand_a),
    .operand_b    (operand_b),
    .result_valid (result_valid),
    .result_data  (result_data),
    .result_dest  (result_dest),
    .result_grant (result_grant),
    .idle         (idle)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // Run state
  longint   cycle;
  int       passed;
  int       failed;
  int       messages;
  product_t products [$];
  int       head;
  wide_t    radix;
  int       radix_bits;
  wide_t    neg_inverse;
  longint   limbs;
  longint   digits;
  longint   take_step;
  longint   grant_at;

  function automatic void fail(input string text);
    failed++;
    messages++;
    if (messages <= 20) begin
      $display("FAIL cycle %0d: %s", cycle, text);
    end
  endfunction

  // Exact CIOS result: d = (a*b + m*p) / R, m = -a*b/p mod R, kept below R as the lane keeps it
  function automatic logic [WORD_W-1:0] montgomery(input logic [WORD_W-1:0] a, input logic [WORD_W-1:0] b);
    wide_t a_wide;
    wide_t b_wide;
    wide_t product;
    wide_t m;
    wide_t d;
    a_wide = wide_t'(a) % radix;
    b_wide = wide_t'(b) % radix;
    product = a_wide * b_wide;
    m = ((product % radix) * neg_inverse) % radix;
    d = ((product + m * wide_t'(modulus)) >> radix_bits) % radix;
    return WORD_W'(d);
  endfunction

  // Set up the curve and -p^-1 mod R by Newton steps
  task automatic select_curve(input logic which);
    wide_t inverse;
    curve = which;
    modulus = (which == CURVE_BN) ? P_BN : P_BLS;
    mont_inv = (which == CURVE_BN) ? MONT_INV_BN : MONT_INV_BLS;
    radix_bits = (which == CURVE_BN) ? 256 : 384;
    radix = wide_t'(1) << radix_bits;
    limbs = (which == CURVE_BN) ? 4 : 6;
    digits = (which == CURVE_BN) ? 8 : 12;
    take_step = limbs - 4;
    inverse = 1;
    for (int step = 0; step < 10; step++) begin
      inverse = inverse * (wide_t'(2) - wide_t'(modulus) * inverse);
    end
    neg_inverse = (radix - (inverse % radix)) % radix;
    if (neg_inverse[31:0] !== mont_inv) begin
      fail("the Montgomery inverse does not match the package");
    end
  endtask

  // Timing model: take cycle, first resolution cycle and grant cycle of every product
  int head_of_run;

  function automatic void update_model();
    longint earliest;
    longint last_row;
    for (int k = head_of_run; k < products.size(); k++) begin
      if (products[k].take == NEVER) begin
        earliest = products[k].issued + 3;
        if (k == head_of_run) begin
          products[k].take = earliest;
        end else if (products[k-1].resolve != NEVER) begin
          products[k].take = max(earliest, products[k-1].resolve + take_step);
        end
      end
      if (products[k].take != NEVER && products[k].resolve == NEVER) begin
        last_row = products[k].take + 2 * limbs * digits + 4;
        if (k == head_of_run) begin
          products[k].resolve = last_row;
        end else if (products[k-1].granted != NEVER) begin
          products[k].resolve = max(last_row, products[k-1].granted + 1);
        end
      end
    end
  endfunction

  function automatic longint max(input longint x, input longint y);
    return (x > y) ? x : y;
  endfunction

  // Ready must rise exactly when the one waiting product is sure to be taken by cycle 3 of a new issue
  function automatic logic expected_ready(input longint now);
    int waiting;
    int last;
    waiting = 0;
    last = -1;
    for (int k = head_of_run; k < products.size(); k++) begin
      if (products[k].take >= now) begin
        waiting++;
        last = k;
      end
    end
    if (waiting == 0) begin
      return 1'b1;
    end
    return (waiting == 1) && (products[last].take <= now + 2);
  endfunction

  // One run: count products, issue chance in percent, grant delay pattern
  task automatic run(input string name, input int count, input int issue_percent, input int grant_mode,
                     input int operand_mode, input logic check_period);
    int     issued;
    longint previous_valid;
    longint first_latency;
    int     checked_period;
    head_of_run = products.size();
    head = head_of_run;
    issued = 0;
    previous_valid = -1;
    first_latency = -1;
    checked_period = 0;
    grant_at = NEVER;
    while (head < head_of_run + count) begin
      @(negedge clk);
      update_model();

      // Check the outputs of this cycle
      if (ready !== expected_ready(cycle)) begin
        fail($sformatf("%s: ready %b, expected %b", name, ready, expected_ready(cycle)));
      end
      if (idle !== (head == products.size())) begin
        fail($sformatf("%s: idle %b with %0d products outstanding", name, idle, products.size() - head));
      end
      result_grant = 1'b0;
      if (head < products.size() && grant_at == NEVER && !result_valid) begin
        if (products[head].resolve != NEVER && cycle == products[head].resolve + limbs) begin
          fail($sformatf("%s: product %0d missing", name, head - head_of_run));
        end
      end
      if (result_valid && head >= products.size()) begin
        fail($sformatf("%s: result with no product outstanding", name));
      end else if (result_valid) begin
        longint start;
        start = products[head].resolve;
        if (grant_at == NEVER) begin
          grant_at = cycle + grant_wait(grant_mode);
          if (start + limbs != cycle) begin
            fail($sformatf("%s: product %0d valid at cycle %0d, expected %0d", name, head - head_of_run,
                           cycle, start + limbs));
          end
          if (check_period && previous_valid >= 0) begin
            checked_period++;
            if (cycle - previous_valid != longint'(2 * limbs * digits + limbs)) begin
              fail($sformatf("%s: %0d cycles between results", name, cycle - previous_valid));
            end
          end
          previous_valid = cycle;
          if (first_latency < 0) begin
            first_latency = cycle - products[head].issued;
          end
        end
        if (cycle >= grant_at) begin
          result_grant = 1'b1;
          products[head].granted = cycle;
          if (result_data === products[head].expected && result_dest === products[head].dest) begin
            passed++;
          end else begin
            fail($sformatf("%s: product %0d a=%h b=%h gave %h to %0d, expected %h to %0d", name,
                           head - head_of_run, products[head].a, products[head].b, result_data, result_dest,
                           products[head].expected, products[head].dest));
          end
          head++;
          grant_at = NEVER;
        end
      end

      // Drive this cycle's operands and the next issue
      operand_a = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                   $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      operand_b = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                   $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      for (int k = head_of_run; k < products.size(); k++) begin
        if (products[k].issued + 2 == cycle) begin
          operand_a = products[k].a;
          operand_b = products[k].b;
        end
      end
      issue = 1'b0;
      issue_dest = 7'($urandom);
      if (ready && issued < count && ($urandom % 100) < issue_percent) begin
        product_t next;
        next.a = pick_operand(operand_mode, issued, 0);
        next.b = pick_operand(operand_mode, issued, 1);
        next.dest = issue_dest;
        next.expected = montgomery(next.a, next.b);
        next.issued = cycle;
        next.take = NEVER;
        next.resolve = NEVER;
        next.granted = NEVER;
        products.push_back(next);
        issue = 1'b1;
        issued++;
      end
      if (cycle > 2000000) begin
        fail($sformatf("%s: stopped at cycle %0d with %0d products left", name, cycle,
                       head_of_run + count - head));
        break;
      end
    end
    @(negedge clk);
    issue = 1'b0;
    result_grant = 1'b0;
    if (check_period) begin
      $display("%s: %0d products, %0d back-to-back intervals of %0d cycles checked", name, count, checked_period,
               2 * limbs * digits + limbs);
    end else begin
      $display("%s: %0d products, the first valid %0d cycles after its issue", name, count, first_latency);
    end
  endtask

  function automatic longint grant_wait(input int mode);
    case (mode)
      0: return 0;
      1: return longint'($urandom) % 4;
      default: begin
        int choice;
        choice = $urandom % 10;
        if (choice < 3) return 0;
        if (choice < 8) return longint'($urandom) % 40;
        return 100 + longint'($urandom) % 300;
      end
    endcase
  endfunction

  // Operands: 0 random below 2p, 1 edge values, 2 near the top of the word
  function automatic logic [WORD_W-1:0] pick_operand(input int mode, input int index, input int side);
    logic [WORD_W-1:0] p;
    logic [WORD_W-1:0] top;
    logic [WORD_W-1:0] edges [12];
    wide_t random_value;
    p = modulus;
    top = (curve == CURVE_BN) ? {128'd0, {256{1'b1}}} : '1;
    edges[0] = '0;
    edges[1] = 1;
    edges[2] = 2;
    edges[3] = p - 1;
    edges[4] = p;
    edges[5] = p + 1;
    edges[6] = 2 * p - 2;
    edges[7] = 2 * p - 1;
    edges[8] = top;
    edges[9] = top - 1;
    edges[10] = top - p;
    edges[11] = top ^ (top >> 1);
    random_value = wide_t'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                            $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
    case (mode)
      1: return (side == 0) ? edges[(index / 12) % 12] : edges[index % 12];
      2: return top - WORD_W'(random_value % 64'h1_0000_0000);
      default: return WORD_W'(random_value % (wide_t'(2) * wide_t'(p)));
    endcase
  endfunction

  // Reset with products in flight: the lane must come back idle and drop them
  task automatic reset_in_flight(input string name, input int wait_cycles);
    int   issued;
    logic clean;
    issued = 0;
    while (issued < 2) begin
      @(negedge clk);
      result_grant = 1'b0;
      issue = 1'b0;
      if (ready) begin
        product_t next;
        next.a = pick_operand(0, 0, 0);
        next.b = pick_operand(0, 0, 1);
        next.dest = 7'($urandom);
        next.expected = '0;
        next.issued = cycle;
        next.take = NEVER;
        next.resolve = NEVER;
        next.granted = NEVER;
        products.push_back(next);
        issue_dest = next.dest;
        issue = 1'b1;
        issued++;
      end
    end
    repeat (wait_cycles) begin
      @(negedge clk);
      issue = 1'b0;
      result_grant = 1'b0;
    end
    rst_n = 1'b0;
    issue = 1'b0;
    result_grant = 1'b0;
    head_of_run = products.size();
    head = head_of_run;
    clean = 1'b1;
    for (int k = 0; k < 300; k++) begin
      @(negedge clk);
      if (k == 3) begin
        rst_n = 1'b1;
      end
      if (clean && (result_valid || !ready || !idle)) begin
        clean = 1'b0;
        fail($sformatf("%s: after the reset edge valid %b ready %b idle %b", name, result_valid, ready, idle));
      end
    end
    if (clean) begin
      passed++;
    end
    $display("%s: reset after %0d cycles", name, wait_cycles);
  endtask

  task automatic reset_lane();
    rst_n = 1'b0;
    issue = 1'b0;
    result_grant = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  endtask

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  initial begin
    cycle = 0;
    passed = 0;
    failed = 0;
    messages = 0;
    scan_en = 1'b0;
    issue_dest = '0;
    operand_a = '0;
    operand_b = '0;
    select_curve(CURVE_BLS);
    reset_lane();

    $display("BLS12-381");
    run("BLS12-381 edge operands", 144, 100, 1, 1, 1'b0);
    run("BLS12-381 near 2^384", 20, 100, 0, 2, 1'b0);
    run("BLS12-381 back to back", 30, 100, 0, 0, 1'b1);
    run("BLS12-381 random issue and grant", 150, 30, 2, 0, 1'b0);
    reset_in_flight("BLS12-381 reset in flight", 40);
    reset_in_flight("BLS12-381 reset while resolving", 152);
    run("BLS12-381 after reset", 10, 100, 0, 0, 1'b0);

    repeat (5) @(negedge clk);
    select_curve(CURVE_BN);
    reset_lane();
    $display("BN254");
    run("BN254 edge operands", 144, 100, 1, 1, 1'b0);
    run("BN254 near 2^256", 20, 100, 0, 2, 1'b0);
    run("BN254 back to back", 30, 100, 0, 0, 1'b1);
    run("BN254 random issue and grant", 200, 30, 2, 0, 1'b0);
    scan_en = 1'b1;
    run("BN254 with the clock gate held open", 40, 50, 2, 0, 1'b0);
    scan_en = 1'b0;
    reset_in_flight("BN254 reset in flight", 70);
    run("BN254 after reset", 10, 100, 0, 0, 1'b0);

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
