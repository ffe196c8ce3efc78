// Nephrite-PE shared definitions

package nephrite_pkg;

  // Widths
  localparam int WORD_W       = 384;
  localparam int LIMB_W       = 64;
  localparam int REG_ADDR_W   = 7;
  localparam int REG_COUNT    = 128;
  localparam int UCODE_ADDR_W = 10;
  localparam int UCODE_W      = 128;
  localparam int BEAT_W       = 256;

  // Curve select
  localparam logic CURVE_BLS = 1'b0;
  localparam logic CURVE_BN  = 1'b1;

  // Moduli and Montgomery inverses
  localparam logic [WORD_W-1:0] P_BLS = 384'h1a0111ea397fe69a4b1ba7b6434bacd764774b84f38512bf6730d2a0f6b0f6241eabfffeb153ffffb9feffffffffaaab;
  localparam logic [WORD_W-1:0] P_BN  = 384'h30644e72e131a029b85045b68181585d97816a916871ca8d3c208c16d87cfd47;
  localparam logic [31:0] MONT_INV_BLS = 32'hfffcfffd;
  localparam logic [31:0] MONT_INV_BN  = 32'he4866389;

  // Operation codes
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_MUL = 4'd1;
  localparam logic [3:0] OP_ADD = 4'd2;
  localparam logic [3:0] OP_SUB = 4'd3;
  localparam logic [3:0] OP_RED = 4'd4;

  // Adder operation select
  localparam logic [1:0] ADDER_ADD = 2'd0;
  localparam logic [1:0] ADDER_SUB = 2'd1;
  localparam logic [1:0] ADDER_RED = 2'd2;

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

  // Microcode word fields (low bit and width)
  localparam int F_OP_LO     = 0;
  localparam int F_OP_W      = 4;
  localparam int F_PRED_LO   = 4;
  localparam int F_PRED_W    = 2;
  localparam int F_A_OFF_LO  = 6;
  localparam int F_A_BASE_LO = 13;
  localparam int F_B_OFF_LO  = 15;
  localparam int F_B_BASE_LO = 22;
  localparam int F_D_OFF_LO  = 24;
  localparam int F_D_BASE_LO = 31;
  localparam int F_OFF_W     = 7;
  localparam int F_BASE_W    = 2;
  localparam int F_CTL_LO    = 33;
  localparam int F_CTL_W     = 4;
  localparam int F_TARGET_LO = 37;
  localparam int F_TARGET_W  = 10;
  localparam int F_IMM_LO    = 47;
  localparam int F_IMM_W     = 16;

  // SETBASE immediate fields
  localparam int IMM_BASE_OFF_LO = 0;
  localparam int IMM_BASE_DST_LO = 8;
  localparam int IMM_BASE_REL    = 10;
  localparam int IMM_BASE_SRC_LO = 11;

  // Sequencer sizes
  localparam int STACK_DEPTH = 4;
  localparam int LOOP_W      = 16;
  localparam int RESULT_REGS = 12;
  localparam int JOB_BEATS   = 18;

  // Decoded microcode word
  typedef struct packed {
    logic [15:0] imm;
    logic [9:0]  target;
    logic [3:0]  ctl;
    logic [1:0]  d_base;
    logic [6:0]  d_off;
    logic [1:0]  b_base;
    logic [6:0]  b_off;
    logic [1:0]  a_base;
    logic [6:0]  a_off;
    logic [1:0]  pred;
    logic [3:0]  op;
  } ucode_word_t;

endpackage
