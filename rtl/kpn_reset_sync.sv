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

  // Assertion is synchronized too, so the reset, the macro enables and the
  // port gating all change just after a clock edge.
  always_ff @(posedge clk) begin
    stage1_q <= ~reset_n_pin;
    stage2_q <= stage1_q;
  end

  // Scan test takes the reset straight from the pin
  assign reset = scan_mode ? ~reset_n_pin : stage2_q;

endmodule
