// Montgomery multiplier lane

module montgomery_lane
  import nephrite_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  curve,
  input  logic [WORD_W-1:0]     modulus,
  input  logic [31:0]           mont_inv,
  output logic                  ready,
  input  logic                  issue,
  input  logic [REG_ADDR_W-1:0] issue_dest,
  input  logic [WORD_W-1:0]     operand_a,
  input  logic [WORD_W-1:0]     operand_b,
  output logic                  result_valid,
  output logic [WORD_W-1:0]     result_data,
  output logic [REG_ADDR_W-1:0] result_dest,
  input  logic                  result_grant,
  output logic                  idle
);

  localparam int LIMBS = WORD_W / 64;

  // The accumulator holds t + a*b_i + q_i*p < (a + p) * 2^32 for any 384-bit a
  localparam int ACC_W = WORD_W + 33;

  // Curve sizes
  logic [2:0] limb_last;
  logic [3:0] digit_last;
  logic [2:0] take_step;

  assign limb_last = (curve == CURVE_BN) ? 3'd3 : 3'd5;
  assign digit_last = (curve == CURVE_BN) ? 4'd7 : 4'd11;

  // The next product's first row reaches the accumulator four cycles after its take,
  // so the take can come at resolution step limbs - 4
  assign take_step = (curve == CURVE_BN) ? 3'd0 : 3'd2;

  // Lane clock
  logic lane_clk;
  logic clock_enable;

  // Keep the clock running in reset, because the control registers reset synchronously
  assign clock_enable = issue | ~idle | ~rst_n;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // Issues in flight
  logic                  issue_read;
  logic                  issue_capture;
  logic [REG_ADDR_W-1:0] dest_read;
  logic [REG_ADDR_W-1:0] dest_capture;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      issue_read <= 1'b0;
      issue_capture <= 1'b0;
    end else begin
      issue_read <= issue;
      issue_capture <= issue_read;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (issue) begin
      dest_read <= issue_dest;
    end
    if (issue_read) begin
      dest_capture <= dest_read;
    end
  end

  // Staging registers, written in cycle 3
  logic [WORD_W-1:0]     staging_a;
  logic [WORD_W-1:0]     staging_b;
  logic [REG_ADDR_W-1:0] staging_dest;
  logic                  staged;
  logic                  take;

  always_ff @(posedge lane_clk) begin
    if (issue_capture) begin
      staging_a <= operand_a;
      staging_b <= operand_b;
      staging_dest <= dest_capture;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      staged <= 1'b0;
    end else begin
      staged <= issue_capture | (staged & ~take);
    end
  end

  // Working operands
  logic [WORD_W-1:0]     working_a;
  logic [WORD_W-1:0]     working_b;
  logic [REG_ADDR_W-1:0] working_dest;

  always_ff @(posedge lane_clk) begin
    if (take) begin
      working_a <= staging_a;
      working_b <= staging_b;
      working_dest <= staging_dest;
    end
  end

  // Product sequence: per digit, the a*b limbs, then the p*q limbs
  logic       front_active;
  logic [3:0] digit_index;
  logic       phase;
  logic [2:0] limb_index;
  logic       limb_end;
  logic       digit_start;
  logic       digit_end;
  logic       product_end;

  assign limb_end = (limb_index == limb_last);
  assign digit_start = ~phase & (limb_index == 3'd0);
  assign digit_end = phase & limb_end;
  assign product_end = digit_end & (digit_index == digit_last);

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      front_active <= 1'b0;
      digit_index <= '0;
      phase <= 1'b0;
      limb_index <= '0;
    end else if (take) begin
      front_active <= 1'b1;
      digit_index <= '0;
      phase <= 1'b0;
      limb_index <= '0;
    end else if (front_active) begin
      if (limb_end) begin
        limb_index <= '0;
        phase <= ~phase;
        if (phase) begin
          digit_index <= digit_index + 4'd1;
        end
        if (product_end) begin
          front_active <= 1'b0;
        end
      end else begin
        limb_index <= limb_index + 3'd1;
      end
    end
  end

  // Radix-4 Booth groups of a 32-bit digit: {top bit, double, single, negative}
  function automatic logic [48:0] recode(input logic [31:0] value);
    logic [34:0] bits;
    logic [15:0] negative;
    logic [15:0] single;
    logic [15:0] double;
    bits = {2'b00, value, 1'b0};
    for (int g = 0; g < 16; g++) begin
      negative[g] = bits[2*g+2] & ~(bits[2*g+1] & bits[2*g]);
      single[g] = bits[2*g+1] ^ bits[2*g];
      double[g] = (bits[2*g+2] & ~bits[2*g+1] & ~bits[2*g]) | (~bits[2*g+2] & bits[2*g+1] & bits[2*g]);
    end
    return {value[31], double, single, negative};
  endfunction

  // Operand fetch
  logic [63:0] limb_operand;
  logic [63:0] a_limb;
  logic [63:0] p_limb;
  logic [31:0] b_digit;
  logic [31:0] low_word;
  logic [31:0] low_next;
  logic [31:0] q_value;
  logic [31:0] next_digit;
  logic [15:0] digit_negative;
  logic [15:0] digit_single;
  logic [15:0] digit_double;
  logic        digit_top;

  // Select the limbs and the digit, with zero for index values past the word
  always_comb begin
    a_limb = '0;
    p_limb = '0;
    b_digit = '0;
    for (int l = 0; l < LIMBS; l++) begin
      if (limb_index == 3'(l)) begin
        a_limb = working_a[64*l +: 64];
        p_limb = modulus[64*l +: 64];
      end
    end
    for (int d = 0; d < 2 * LIMBS; d++) begin
      if (digit_index == 4'(d)) begin
        b_digit = working_b[32*d +: 32];
      end
    end
  end
  assign next_digit = phase ? q_value : b_digit;

  // Recode the digit before it is registered, to keep the recoding off the multiplier path
  always_ff @(posedge lane_clk) begin
    if (front_active) begin
      limb_operand <= phase ? p_limb : a_limb;
    end
    if (front_active & (limb_index == 3'd0)) begin
      {digit_top, digit_double, digit_single, digit_negative} <= recode(next_digit);
    end
  end

  // q_i = t_0 * (-1/p) mod 2^32 comes from a second digit multiplier with a zero upper limb, of which
  // synthesis keeps the low 32 columns. Its rows are summed in the fetch of the first p*q row.
  logic [15:0] inverse_negative;
  logic [15:0] inverse_single;
  logic [15:0] inverse_double;
  logic        inverse_top;
  logic [95:0] q_partial_row0;
  logic [95:0] q_partial_row1;
  logic [95:0] q_partial_row2;
  logic [31:0] q_row0;
  logic [31:0] q_row1;
  logic [31:0] q_row2;

  always_ff @(posedge lane_clk) begin
    {inverse_top, inverse_double, inverse_single, inverse_negative} <= recode(mont_inv);
  end

  digit_multiplier u_q_multiplier (
    .limb     ({32'd0, low_word}),
    .negative (inverse_negative),
    .single   (inverse_single),
    .double   (inverse_double),
    .top      (inverse_top),
    .row0     (q_partial_row0),
    .row1     (q_partial_row1),
    .row2     (q_partial_row2)
  );

  always_ff @(posedge lane_clk) begin
    q_row0 <= q_partial_row0[31:0];
    q_row1 <= q_partial_row1[31:0];
    q_row2 <= q_partial_row2[31:0];
  end

  assign q_value = q_row0 + q_row1 + q_row2;

  // Stage flags: multiply, add, accumulate
  logic       multiply_valid;
  logic [2:0] multiply_limb;
  logic       multiply_digit_start;
  logic       multiply_digit_end;
  logic       multiply_product_start;
  logic       multiply_product_end;
  logic       multiply_second_pq;
  logic       add_valid;
  logic [2:0] add_limb;
  logic       add_digit_start;
  logic       add_digit_end;
  logic       add_product_start;
  logic       add_product_end;
  logic       add_second_pq;
  logic       acc_valid;
  logic [LIMBS-1:0] acc_select;
  logic       acc_digit_end;
  logic       acc_product_end;
  logic       acc_second_pq;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      multiply_limb <= '0;
      multiply_digit_start <= 1'b0;
      multiply_digit_end <= 1'b0;
      multiply_product_start <= 1'b0;
      multiply_product_end <= 1'b0;
      multiply_second_pq <= 1'b0;
      add_valid <= 1'b0;
      add_limb <= '0;
      add_digit_start <= 1'b0;
      add_digit_end <= 1'b0;
      add_product_start <= 1'b0;
      add_product_end <= 1'b0;
      add_second_pq <= 1'b0;
      acc_valid <= 1'b0;
      acc_select <= '0;
      acc_digit_end <= 1'b0;
      acc_product_end <= 1'b0;
      acc_second_pq <= 1'b0;
    end else begin
      multiply_valid <= front_active;
      multiply_limb <= limb_index;
      multiply_digit_start <= front_active & digit_start;
      multiply_digit_end <= front_active & digit_end;
      multiply_product_start <= front_active & digit_start & (digit_index == 4'd0);
      multiply_product_end <= front_active & product_end;
      multiply_second_pq <= front_active & phase & (limb_index == 3'd1);
      add_valid <= multiply_valid;
      add_limb <= multiply_limb;
      add_digit_start <= multiply_digit_start;
      add_digit_end <= multiply_digit_end;
      add_product_start <= multiply_product_start;
      add_product_end <= multiply_product_end;
      add_second_pq <= multiply_second_pq;
      acc_valid <= add_valid;
      for (int l = 0; l < LIMBS; l++) begin
        acc_select[l] <= add_valid & (add_limb == 3'(l));
      end
      acc_digit_end <= add_digit_end;
      acc_product_end <= add_product_end;
      acc_second_pq <= add_second_pq;
    end
  end

  // Multiply: limb by digit into three carry-save rows
  logic [95:0] partial_row0;
  logic [95:0] partial_row1;
  logic [95:0] partial_row2;
  logic [95:0] product_row0;
  logic [95:0] product_row1;
  logic [95:0] product_row2;
  logic [95:0] product;

  digit_multiplier u_digit_multiplier (
    .limb     (limb_operand),
    .negative (digit_negative),
    .single   (digit_single),
    .double   (digit_double),
    .top      (digit_top),
    .row0     (partial_row0),
    .row1     (partial_row1),
    .row2     (partial_row2)
  );

  // Load the product registers every cycle to keep enables off the multiplier path
  always_ff @(posedge lane_clk) begin
    product_row0 <= partial_row0;
    product_row1 <= partial_row1;
    product_row2 <= partial_row2;
  end

  // Add: resolve the 96-bit product
  always_ff @(posedge lane_clk) begin
    product <= product_row0 + product_row1 + product_row2;
  end

  // Low word t_0 of a digit: the low 32 bits of a_0*b_i plus those of t, which are known since
  // the p_0*q row of the previous digit, so that q_i has a cycle of its own
  always_ff @(posedge lane_clk) begin
    if (add_digit_start) begin
      low_word <= product_row0[31:0] + product_row1[31:0] + product_row2[31:0]
                + (add_product_start ? 32'd0 : low_next);
    end
  end

  // Accumulate
  logic [ACC_W-1:0] acc_sum;
  logic [ACC_W-1:0] acc_carry;
  logic             carry_pending;
  logic [ACC_W-1:0] placed;
  logic [ACC_W-1:0] next_sum;
  logic [ACC_W-1:0] next_carry;
  logic [64:0]      resolve_sum;
  logic             resolving;

  // Place the product at limb j: its low 64 bits in limb j, its top 32 bits in limb j+1
  always_comb begin
    for (int k = 0; k < ACC_W; k++) begin
      placed[k] = 1'b0;
      if (k / 64 < LIMBS) begin
        placed[k] = acc_select[k/64] & product[k%64];
      end
      if (k / 64 >= 1 && k % 64 < 32) begin
        placed[k] = placed[k] | (acc_select[k/64-1] & product[k%64+64]);
      end
    end
  end

  // Add one row in carry-save form, with the pending carry in the free slot at bit 0
  always_comb begin
    next_sum = acc_sum ^ acc_carry ^ placed;
    next_carry = {(acc_sum[ACC_W-2:0] & acc_carry[ACC_W-2:0])
                  | (acc_sum[ACC_W-2:0] & placed[ACC_W-2:0])
                  | (acc_carry[ACC_W-2:0] & placed[ACC_W-2:0]),
                  carry_pending};
  end

  assign resolve_sum = {1'b0, acc_sum[63:0]} + {1'b0, acc_carry[63:0]} + {64'd0, carry_pending};

  // Clear the accumulator while the first row of a product is in the add stage, so it needs no reset.
  // The low 32 bits are zero as a value at a digit end, so they carry out exactly when any sum bit is set.
  always_ff @(posedge lane_clk) begin
    if (add_product_start) begin
      acc_sum <= '0;
      acc_carry <= '0;
      carry_pending <= 1'b0;
    end else if (acc_digit_end) begin
      acc_sum <= next_sum >> 32;
      acc_carry <= next_carry >> 32;
      carry_pending <= |next_sum[31:0];
    end else if (resolving) begin
      acc_sum <= acc_sum >> 64;
      acc_carry <= acc_carry >> 64;
      carry_pending <= resolve_sum[64];
    end else begin
      acc_sum <= next_sum;
      acc_carry <= next_carry;
      carry_pending <= 1'b0;
    end
  end

  // Bits 63:32 of t + a*b_i + q_i*p are final once the p_0*q_i row is in, and they are the low word
  // of t for the next digit
  always_ff @(posedge lane_clk) begin
    if (acc_second_pq) begin
      low_next <= resolve_sum[63:32];
    end
  end

  // Resolution, one limb a cycle into the result register
  logic       final_ready;
  logic       resolve_active;
  logic [2:0] resolve_step;
  logic [2:0] resolve_index;
  logic       resolve_last;

  assign resolving = resolve_active | (final_ready & ~result_valid);
  assign resolve_index = resolve_active ? resolve_step : 3'd0;
  assign resolve_last = (resolve_index == limb_last);

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      final_ready <= 1'b0;
      resolve_active <= 1'b0;
      resolve_step <= '0;
      result_valid <= 1'b0;
    end else begin
      if (acc_product_end) begin
        final_ready <= 1'b1;
      end else if (resolving) begin
        final_ready <= 1'b0;
      end
      if (resolving) begin
        resolve_active <= ~resolve_last;
        resolve_step <= resolve_index + 3'd1;
      end
      if (resolving & resolve_last) begin
        result_valid <= 1'b1;
      end else if (result_grant) begin
        result_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    for (int l = 0; l < LIMBS; l++) begin
      if (resolving & (resolve_index == 3'(l))) begin
        result_data[64*l +: 64] <= resolve_sum[63:0];
      end else if (resolving & (resolve_index == 3'd0) & (3'(l) > limb_last)) begin
        result_data[64*l +: 64] <= '0;
      end
    end
    // A take comes at step 0 at the earliest, so working_dest still belongs to this product
    if (resolving & (resolve_index == 3'd0)) begin
      result_dest <= working_dest;
    end
  end

  // Take the staged operands once the accumulator will be free for their first row
  logic pipe_empty;
  logic back_empty;
  logic last_row_near;
  logic [1:0] reserved;

  assign pipe_empty = ~(front_active | multiply_valid | add_valid | acc_valid);
  assign back_empty = pipe_empty & ~final_ready & ~resolve_active;
  assign take = staged & (back_empty | (pipe_empty & resolving & (resolve_index >= take_step)));

  // Accept an issue only if its operands can be staged in its cycle 3. A result_grant in this
  // cycle is not counted, to keep the grant off the ready path.
  assign last_row_near = (curve == CURVE_BN) & ~result_valid & ~front_active & ~multiply_valid
                       & ((add_valid & add_product_end) | (~add_valid & acc_valid & acc_product_end));
  assign reserved = 2'(staged) + 2'(issue_read) + 2'(issue_capture);
  assign ready = (reserved == 2'd0)
               | ((reserved == 2'd1) & (back_empty | (pipe_empty & resolving) | last_row_near));
  assign idle = (reserved == 2'd0) & back_empty & ~result_valid;

  // Checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!issue || ready);
      assert (!result_grant || result_valid);
      assert (!issue_capture || !staged || take);
      assert (!(acc_valid && resolving));
    end
  end

endmodule
