// ============================================================================
// INVx1_ASAP7_75t_L.sv : inverter behaviour for local unit simulations
// ============================================================================
module INVx1_ASAP7_75t_L (
  input  logic A,
  output logic Y
);

  assign Y = ~A;

endmodule
