// ============================================================================
// fakeram7_256x256.sv : simulation model of the 256x256 macro
// ============================================================================
module fakeram7_256x256 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [7:0]    addr_in,
  input  logic [255:0] wd_in,
  output logic [255:0] rd_out
);

  kpn_sram_model #(.BITS(256)) u_model (.*);

endmodule
