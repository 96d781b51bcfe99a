// ============================================================================
// kpn_reset_sync.sv : reset synchronizer for one clock domain
// ============================================================================
module kpn_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic scan_mode,
  output logic reset
);

  logic stage1_q;
  logic stage2_q;
  logic pin_reset;
  logic functional;

  // Assertion is synchronized too, so the reset, the macro enables and the
  // port gating all change just after a clock edge.
  always_ff @(posedge clk) begin
    stage1_q <= ~reset_n_pin;
    stage2_q <= stage1_q;
  end

  // Scan bypass
  // The bypass is built from kit cells, so that synthesis cannot fold the
  // pin into later logic, where a redundant term would leave it a path to
  // registers in functional mode.
  INVx1_ASAP7_75t_L u_pin_inverter (
    .A (reset_n_pin),
    .Y (pin_reset)
  );

  INVx1_ASAP7_75t_L u_mode_inverter (
    .A (scan_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (pin_reset),
    .B1 (functional),
    .B2 (stage2_q),
    .Y  (reset)
  );

endmodule
