// ============================================================================
// kpn_output_stage.sv : one-entry output register and stream master
// ============================================================================
module kpn_output_stage (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        out_valid,
  input  logic [23:0] out_data,
  input  logic        out_last,
  output logic [23:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        stall,
  output logic        tile_done
);

  logic        ready_q;
  logic        full_q;
  logic [24:0] beat_q;
  logic        tile_done_q;

  logic        beat_clk;
  logic        push;
  logic        pop;

  // Stall from two flops
  // The block stalls only while a beat waits here, so a downstream that
  // raises tready in answer to tvalid still sees tvalid.
  assign stall = ~ready_q & full_q;

  // Handshakes
  assign push          = out_valid & ~stall;
  assign m_axis_tvalid = full_q & ~rst;
  assign pop           = m_axis_tvalid & m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q     <= 1'b0;
      full_q      <= 1'b0;
      tile_done_q <= 1'b0;
    end else begin
      ready_q     <= m_axis_tready;
      full_q      <= push | (full_q & ~pop);
      tile_done_q <= pop & beat_q[24];
    end
  end

  // Beat data
  kpn_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_q <= {out_last, out_data};
  end

  // Entry check
  // The stall follows tready a cycle late, so only a pair in the cycle right
  // after a beat arrives could find that beat waiting unstalled. Pairs come at
  // least ceil(25/C) cycles apart, so one entry is enough.
  no_pair_while_waiting : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(push && full_q && !pop));

  assign m_axis_tdata = beat_q[23:0];
  assign m_axis_tlast = beat_q[24];
  assign tile_done    = tile_done_q;

endmodule
