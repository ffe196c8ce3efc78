// Limb by digit multiplier, carry-save output

module digit_multiplier (
  input  logic [63:0] limb,
  input  logic [15:0] negative,
  input  logic [15:0] single,
  input  logic [15:0] double,
  input  logic        top,
  output logic [95:0] sum,
  output logic [95:0] carry
);

  localparam int GROUPS = 16;
  localparam int ROWS   = GROUPS + 2;
  localparam int LEVELS = 4;

  // Sign-extension constant of the sixteen signed rows, -sum(2^(65+2k)) mod 2^96
  localparam logic [95:0] SIGN_CONSTANT = 96'h5555_5556_0000_0000_0000_0000;

  function automatic int rows_after(input int rows);
    return 2 * (rows / 4) + ((rows % 4 == 3) ? 2 : rows % 4);
  endfunction

  function automatic int rows_at(input int level);
    int rows;
    rows = ROWS;
    for (int l = 0; l < level; l++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  logic [64:0] magnitude [GROUPS];
  logic [95:0] partial [ROWS];

  // Build the partial-product rows
  always_comb begin
    logic [95:0] correction;
    correction = SIGN_CONSTANT;
    for (int g = 0; g < GROUPS; g++) begin
      magnitude[g] = ({65{single[g]}} & {1'b0, limb}) | ({65{double[g]}} & {limb, 1'b0});
      partial[g] = {30'd0, ~negative[g], magnitude[g] ^ {65{negative[g]}}} << (2 * g);
      correction[2*g] = negative[g];
    end
    partial[GROUPS] = {32'd0, limb & {64{top}}} << 32;
    partial[GROUPS+1] = correction;
  end

  // Reduce four rows to two per compressor, passing leftovers down
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN_ROWS = rows_at(level);
    localparam int OUT_ROWS = rows_at(level + 1);
    localparam int FULL = IN_ROWS / 4;
    localparam int LEFT = IN_ROWS % 4;

    logic [95:0] in_rows [IN_ROWS];
    logic [95:0] out_rows [OUT_ROWS];

    if (level == 0) begin : g_first
      assign in_rows = partial;
    end else begin : g_next
      assign in_rows = g_level[level-1].out_rows;
    end

    for (genvar group = 0; group < FULL; group++) begin : g_group
      carry_save_compressor #(.WIDTH(96)) u_compressor (
        .in0   (in_rows[4*group]),
        .in1   (in_rows[4*group+1]),
        .in2   (in_rows[4*group+2]),
        .in3   (in_rows[4*group+3]),
        .sum   (out_rows[2*group]),
        .carry (out_rows[2*group+1])
      );
    end

    if (LEFT == 3) begin : g_three
      carry_save_compressor #(.WIDTH(96)) u_compressor (
        .in0   (in_rows[4*FULL]),
        .in1   (in_rows[4*FULL+1]),
        .in2   (in_rows[4*FULL+2]),
        .in3   (96'd0),
        .sum   (out_rows[2*FULL]),
        .carry (out_rows[2*FULL+1])
      );
    end else begin : g_pass
      for (genvar r = 0; r < LEFT; r++) begin : g_row
        assign out_rows[2*FULL+r] = in_rows[4*FULL+r];
      end
    end
  end

  assign sum = g_level[LEVELS-1].out_rows[0];
  assign carry = g_level[LEVELS-1].out_rows[1];

endmodule
