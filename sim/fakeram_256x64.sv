// ============================================================================
// fakeram_256x64.sv : simulation model of the 256x64 macro
// ============================================================================
module fakeram_256x64 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]    addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  kpn_sram_model #(.BITS(64)) u_model (.*);

endmodule
