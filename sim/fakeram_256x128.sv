// ============================================================================
// fakeram_256x128.sv : simulation model of the 256x128 macro
// ============================================================================
module fakeram_256x128 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]    addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  kpn_sram_model #(.BITS(128)) u_model (.*);

endmodule
