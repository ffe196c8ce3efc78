// Limb by digit multiplier, carry-save output

module digit_multiplier (
  input  logic [63:0] limb,
  input  logic [15:0] negative,
  input  logic [15:0] single,
  input  logic [15:0] double,
  input  logic        top,
  output logic [95:0] row0,
  output logic [95:0] row1,
  output logic [95:0] row2
);

  localparam int GROUPS = 16;
  localparam int ROWS   = GROUPS + 1;
  localparam int LEVELS = 3;

  // Sign-extension constant of the sixteen signed rows, -sum(2^(65+2k)) mod 2^96, less its
  // bits 65 and 66, which are folded into the sign bits of the first row
  localparam logic [95:0] HIGH_CONSTANT = 96'h5555_5550_0000_0000_0000_0000;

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
  logic [64:0] signed_magnitude [GROUPS];
  logic [95:0] partial [ROWS];

  // Build the partial-product rows; the +1 of a negative row goes into a free bit of the next row
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      magnitude[g] = ({65{single[g]}} & {1'b0, limb}) | ({65{double[g]}} & {limb, 1'b0});
      signed_magnitude[g] = magnitude[g] ^ {65{negative[g]}};
    end
    partial[0] = HIGH_CONSTANT | {28'd0, ~negative[0], negative[0], negative[0], signed_magnitude[0]};
    for (int g = 1; g < GROUPS; g++) begin
      partial[g] = ({30'd0, ~negative[g], signed_magnitude[g]} << (2 * g))
                 | ({95'd0, negative[g-1]} << (2 * g - 2));
    end
    partial[GROUPS] = ({32'd0, limb & {64{top}}} << 32) | ({95'd0, negative[GROUPS-1]} << 30);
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

  // Three rows are left, and the add stage sums them
  assign row0 = g_level[LEVELS-1].out_rows[0];
  assign row1 = g_level[LEVELS-1].out_rows[1];
  assign row2 = g_level[LEVELS-1].out_rows[2];

endmodule
