// Curve constants and parameter strings

module curve_constants
  import nephrite_pkg::*;
(
  input  logic         curve,
  input  logic [1:0]   string_sel,
  input  logic [15:0]  bit_index,
  output logic [383:0] modulus,
  output logic [31:0]  mont_inv,
  output logic         string_bit
);

  // Parameter strings
  localparam logic [383:0] BLS_X_ABS       = 384'hd201000000010000;
  localparam logic [383:0] BN_NAF_NONZERO  = 384'h2a28a904a428a44a8;
  localparam logic [383:0] BN_NAF_NEGATIVE = 384'h82889008420a0480;
  localparam logic [383:0] BN_U            = 384'h44e992b44a6909f1;

  logic [383:0] string_value;

  // Select the modulus
  assign modulus  = (curve == CURVE_BN) ? P_BN : P_BLS;
  assign mont_inv = (curve == CURVE_BN) ? MONT_INV_BN : MONT_INV_BLS;

  // Select the string
  always_comb begin
    case (string_sel)
      2'd0:    string_value = (curve == CURVE_BN) ? BN_NAF_NONZERO : BLS_X_ABS;
      2'd1:    string_value = (curve == CURVE_BN) ? BN_NAF_NEGATIVE : '0;
      2'd2:    string_value = (curve == CURVE_BN) ? BN_U : BLS_X_ABS;
      default: string_value = modulus - 384'd2;
    endcase
  end

  // Read one bit, zero past the top
  assign string_bit = (bit_index < 16'd384) ? string_value[bit_index[8:0]] : 1'b0;

endmodule
