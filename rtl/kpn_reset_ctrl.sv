// ============================================================================
// kpn_reset_ctrl.sv : reset synchronizers for both clock domains
// ============================================================================
module kpn_reset_ctrl (
  input  logic clk,
  input  logic pclk,
  input  logic rst_n,
  input  logic presetn,
  input  logic scan_mode,
  output logic core_reset,
  output logic apb_reset,
  output logic core_reset_pclk,
  output logic apb_reset_clk
);

  // Own domains
  kpn_reset_sync u_core_sync (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .scan_mode   (scan_mode),
    .reset       (core_reset)
  );

  kpn_reset_sync u_apb_sync (
    .clk         (pclk),
    .reset_n_pin (presetn),
    .scan_mode   (scan_mode),
    .reset       (apb_reset)
  );

  // Views of the other domain's reset
  // Both are taken from the pin rather than from the other domain's reset
  // flop, so a domain sees the other's reset no later than any handshake
  // toggle that this reset clears.
  kpn_reset_sync u_core_view_sync (
    .clk         (pclk),
    .reset_n_pin (rst_n),
    .scan_mode   (scan_mode),
    .reset       (core_reset_pclk)
  );

  kpn_reset_sync u_apb_view_sync (
    .clk         (clk),
    .reset_n_pin (presetn),
    .scan_mode   (scan_mode),
    .reset       (apb_reset_clk)
  );

endmodule
