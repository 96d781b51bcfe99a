// ============================================================================
// kpn_output_stage.sv : two-entry skid buffer and stream master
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
  logic [1:0]  entries_q;
  logic [24:0] head_q;
  logic [24:0] tail_q;
  logic        tile_done_q;

  logic        head_clk;
  logic        tail_clk;
  logic        occupied;
  logic        push;
  logic        pop;
  logic        head_load;
  logic        tail_load;

  // Stall from two flops
  // The block stalls only while a beat waits here, so a downstream that
  // raises tready in answer to tvalid still sees tvalid.
  assign occupied = entries_q != 2'd0;
  assign stall    = ~ready_q & occupied;

  // Handshakes
  assign push          = out_valid & ~stall;
  assign m_axis_tvalid = occupied & ~rst;
  assign pop           = m_axis_tvalid & m_axis_tready;

  // Entry loads
  assign head_load = (~occupied & push) | (pop & ((entries_q == 2'd2) | push));
  assign tail_load = push & (entries_q == 2'd1) & ~pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q     <= 1'b0;
      entries_q   <= '0;
      tile_done_q <= 1'b0;
    end else begin
      ready_q     <= m_axis_tready;
      entries_q   <= entries_q + 2'(push) - 2'(pop);
      tile_done_q <= pop & head_q[24];
    end
  end

  // Entry data
  kpn_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  kpn_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    head_q <= (entries_q == 2'd2) ? tail_q : {out_last, out_data};
  end

  always_ff @(posedge tail_clk) begin
    tail_q <= {out_last, out_data};
  end

  // Entry check
  // Pairs come at least ceil(25/C) cycles apart, so the stall on ready_q
  // always stops the next pair while a beat waits.
  no_pair_while_waiting : assert property (@(posedge clk) disable iff (rst !== 1'b0)
    !(push && occupied && !pop));

  assign m_axis_tdata = head_q[23:0];
  assign m_axis_tlast = head_q[24];
  assign tile_done    = tile_done_q;

endmodule
