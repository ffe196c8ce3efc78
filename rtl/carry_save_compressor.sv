// Four-to-two carry-save compressor

module carry_save_compressor #(
  parameter int WIDTH = 96
) (
  input  logic [WIDTH-1:0] in0,
  input  logic [WIDTH-1:0] in1,
  input  logic [WIDTH-1:0] in2,
  input  logic [WIDTH-1:0] in3,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  logic [WIDTH-1:0] pair_low;
  logic [WIDTH-1:0] pair_high;
  logic [WIDTH-1:0] parity;
  logic [WIDTH-1:0] chain_out;
  logic [WIDTH-1:0] chain;
  logic [WIDTH-1:0] carry_out;

  // Keep the column-to-column chain off the parity path, so that one level costs three XOR delays
  assign pair_low = in0 ^ in1;
  assign pair_high = in2 ^ in3;
  assign parity = pair_low ^ pair_high;
  assign chain_out = (pair_low & in2) | (~pair_low & in0);
  assign sum = parity ^ chain;
  assign carry_out = (parity & chain) | (~parity & in3);

  // Drop the carries out of the top column, because callers keep their rows' sum below 2^WIDTH
  assign chain = {chain_out[WIDTH-2:0], 1'b0};
  assign carry = {carry_out[WIDTH-2:0], 1'b0};

endmodule
