// ============================================================================
// kpn_wm_port.sv : weight memory arbiter for loads and commands
// ============================================================================
module kpn_wm_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        wl_req,
  input  logic [7:0]  wl_addr,
  output logic [63:0] wl_data,
  input  logic        cmd_valid,
  input  logic        cmd_write,
  input  logic [7:0]  cmd_addr,
  input  logic [63:0] cmd_wdata,
  output logic        cmd_done,
  output logic [63:0] cmd_rdata,
  output logic        wm_ce,
  output logic        wm_we,
  output logic [7:0]  wm_addr,
  output logic [63:0] wm_wdata,
  input  logic [63:0] wm_rdata
);

  logic issued_q;
  logic cmd_issue;

  // Command slot
  // The issue decision includes the stall and reset, which the macro wrapper
  // would otherwise hide, so that the done pulse follows a real access.
  assign cmd_issue = cmd_valid & ~issued_q & ~wl_req & ~stall & ~rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_q <= 1'b0;
    end else begin
      issued_q <= cmd_issue;
    end
  end

  // Macro port, weight loads first
  assign wm_ce    = wl_req | cmd_issue;
  assign wm_we    = ~wl_req & cmd_write;
  assign wm_addr  = wl_req ? wl_addr : cmd_addr;
  assign wm_wdata = cmd_wdata;

  // Read data
  assign wl_data   = wm_rdata;
  assign cmd_rdata = wm_rdata;
  assign cmd_done  = issued_q;

endmodule
