// ============================================================================
// kpn_exponent.sv : table exponent of one logit difference
// ============================================================================
module kpn_exponent (
  input  logic [7:0]  difference,
  output logic [15:0] value
);

  logic [15:0] mantissa;

  assign mantissa = kpn_pkg::EXP_TABLE[difference[2:0]];

  // A difference of 128 or more shifts every table bit out
  assign value = difference[7] ? 16'd0 : mantissa >> difference[6:3];

endmodule
