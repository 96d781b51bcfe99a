// ============================================================================
// kpn_sram.sv : 256-word macro wrapper with read-data hold
// ============================================================================
module kpn_sram #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             stall,
  input  logic             scan_en,
  input  logic             ce,
  input  logic             we,
  input  logic [7:0]       addr,
  input  logic [WIDTH-1:0] wdata,
  output logic [WIDTH-1:0] rdata
);

  logic             macro_ce;
  logic [WIDTH-1:0] macro_rdata;
  logic             read_q;
  logic [WIDTH-1:0] hold_q;
  logic             hold_clk;

  // No access while stalled or in reset, so the contents survive a reset
  assign macro_ce = ce & ~stall & ~rst;

  // Macro
  if (WIDTH == 256) begin : g_w256
    fakeram7_256x256 u_macro (
      .clk     (clk),
      .ce_in   (macro_ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (macro_rdata)
    );
  end else if (WIDTH == 128) begin : g_w128
    fakeram_256x128 u_macro (
      .clk     (clk),
      .ce_in   (macro_ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (macro_rdata)
    );
  end else begin : g_w64
    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (macro_ce),
      .we_in   (we),
      .addr_in (addr),
      .wd_in   (wdata),
      .rd_out  (macro_rdata)
    );
  end

  // Read tracking
  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
    end else begin
      read_q <= macro_ce & ~we;
    end
  end

  // Hold register: the macro output is only valid in the cycle after a read
  kpn_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (read_q),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= macro_rdata;
  end

  assign rdata = read_q ? macro_rdata : hold_q;

endmodule
