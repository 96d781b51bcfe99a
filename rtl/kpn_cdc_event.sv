// ============================================================================
// kpn_cdc_event.sv : sticky event crossing by acknowledged toggle
// ============================================================================
module kpn_cdc_event (
  input  logic clk,
  input  logic clear_clk,
  input  logic event_in,
  input  logic pclk,
  input  logic clear_pclk,
  output logic event_out
);

  logic pending_q;
  logic toggle_q;
  logic ack_sync;
  logic send;

  logic seen_q;
  logic toggle_sync;

  // Source
  // A new toggle waits until the last one has come back, so events closer
  // together than the round trip merge into one instead of cancelling out.
  kpn_sync_bit u_ack_sync (
    .clk      (clk),
    .clear    (clear_clk),
    .async_in (seen_q),
    .sync_out (ack_sync)
  );

  assign send = (pending_q | event_in) & (toggle_q == ack_sync);

  always_ff @(posedge clk) begin
    if (clear_clk) begin
      pending_q <= 1'b0;
      toggle_q  <= 1'b0;
    end else begin
      pending_q <= (pending_q | event_in) & ~send;
      if (send) begin
        toggle_q <= ~toggle_q;
      end
    end
  end

  // Destination edge detect, the seen flag is the acknowledge
  kpn_sync_bit u_toggle_sync (
    .clk      (pclk),
    .clear    (clear_pclk),
    .async_in (toggle_q),
    .sync_out (toggle_sync)
  );

  always_ff @(posedge pclk) begin
    if (clear_pclk) begin
      seen_q <= 1'b0;
    end else begin
      seen_q <= toggle_sync;
    end
  end

  assign event_out = ~clear_pclk & (toggle_sync != seen_q);

endmodule
