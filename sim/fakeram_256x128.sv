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

  // Access counts for the testbench
  int probe_port;

  initial probe_port = kpn_read_probe::attach();

  always @(posedge clk) begin
    if (ce_in === 1'b1) kpn_read_probe::access(probe_port, we_in !== 1'b0);
  end

endmodule
