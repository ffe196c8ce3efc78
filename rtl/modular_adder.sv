// Modular adder

module modular_adder
  import nephrite_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  curve,
  input  logic [WORD_W-1:0]     modulus,
  input  logic                  issue,
  input  logic [1:0]            issue_op,
  input  logic [REG_ADDR_W-1:0] issue_dest,
  input  logic [WORD_W-1:0]     operand_a,
  input  logic [WORD_W-1:0]     operand_b,
  output logic                  result_valid,
  output logic [WORD_W-1:0]     result_data,
  output logic [REG_ADDR_W-1:0] result_dest,
  output logic                  idle
);

  // Operation pipeline, cycles 2 to 5
  logic                  valid_read;
  logic                  valid_select;
  logic                  valid_sum;
  logic                  valid_correct;
  logic [1:0]            op_read;
  logic [1:0]            op_select;
  logic [1:0]            op_sum;
  logic [1:0]            op_correct;
  logic [REG_ADDR_W-1:0] dest_read;
  logic [REG_ADDR_W-1:0] dest_select;
  logic [REG_ADDR_W-1:0] dest_sum;
  logic [REG_ADDR_W-1:0] dest_correct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_read <= 1'b0;
      valid_select <= 1'b0;
      valid_sum <= 1'b0;
      valid_correct <= 1'b0;
      result_valid <= 1'b0;
      op_read <= ADDER_ADD;
      op_select <= ADDER_ADD;
      op_sum <= ADDER_ADD;
      op_correct <= ADDER_ADD;
    end else begin
      valid_read <= issue;
      valid_select <= valid_read;
      valid_sum <= valid_select;
      valid_correct <= valid_sum;
      result_valid <= valid_correct;
      if (issue) begin
        op_read <= issue_op;
      end
      if (valid_read) begin
        op_select <= op_read;
      end
      op_sum <= op_select;
      op_correct <= op_sum;
    end
  end

  // Only the first stage holds on an enable. The later stages reload from held values and keep still.
  always_ff @(posedge clk) begin
    if (issue) begin
      dest_read <= issue_dest;
    end
    if (valid_read) begin
      dest_select <= dest_read;
    end
    dest_sum <= dest_select;
    dest_correct <= dest_sum;
    result_dest <= dest_correct;
  end

  // Cycle 3: select the second operand
  logic [WORD_W-1:0] addend_a;
  logic [WORD_W-1:0] addend_b;
  logic              subtract;

  always_ff @(posedge clk) begin
    if (valid_select) begin
      addend_a <= operand_a;
      unique case (op_select)
        ADDER_SUB: addend_b <= ~operand_b;
        ADDER_RED: addend_b <= '0;
        default:   addend_b <= operand_b;
      endcase
      subtract <= (op_select == ADDER_SUB);
    end
  end

  // Cycle 4: a + b or a - b
  logic [WORD_W:0]   first_sum;
  logic [WORD_W-1:0] sum;
  logic              sum_carry;

  assign first_sum = {1'b0, addend_a} + {1'b0, addend_b} + {{WORD_W{1'b0}}, subtract};

  always_ff @(posedge clk) begin
    sum <= first_sum[WORD_W-1:0];
    sum_carry <= first_sum[WORD_W];
  end

  // Select the correction in cycle 4 as well
  // It is registered beside the sum, so that the operation decode and its fanout to 384 bits stay out
  // of the correction add.
  logic [WORD_W-1:0] twice_modulus;
  logic [WORD_W-1:0] correction;
  logic              correction_carry_in;

  assign twice_modulus = {modulus[WORD_W-2:0], 1'b0};

  always_ff @(posedge clk) begin
    unique case (op_sum)
      ADDER_SUB: correction <= twice_modulus;
      ADDER_RED: correction <= ~modulus;
      default:   correction <= ~twice_modulus;
    endcase
    correction_carry_in <= (op_sum != ADDER_SUB);
  end

  // Cycle 5: correct by 2p, or by p for RED
  logic [WORD_W:0]   corrected;
  logic              use_corrected;

  assign corrected = {1'b0, sum} + {1'b0, correction} + {{WORD_W{1'b0}}, correction_carry_in};

  // A carry out of the sum also means a + b >= 2p, which only operands above the value range reach
  always_comb begin
    unique case (op_correct)
      ADDER_SUB: use_corrected = ~sum_carry;
      ADDER_RED: use_corrected = corrected[WORD_W];
      default:   use_corrected = corrected[WORD_W] | sum_carry;
    endcase
  end

  always_ff @(posedge clk) begin
    result_data <= use_corrected ? corrected[WORD_W-1:0] : sum;
  end

  assign idle = ~(valid_read | valid_select | valid_sum | valid_correct | result_valid);

endmodule
