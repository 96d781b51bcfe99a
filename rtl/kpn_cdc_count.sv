// ============================================================================
// kpn_cdc_count.sv : counter value crossing by handshake
// ============================================================================
module kpn_cdc_count #(
  parameter int WIDTH = 16
) (
  input  logic             clk,
  input  logic             clear_clk,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] count,
  input  logic             pclk,
  input  logic             clear_pclk,
  output logic [WIDTH-1:0] count_pclk
);

  logic             request_q;
  logic [WIDTH-1:0] snapshot_q;
  logic             ack_sync;
  logic             load;
  logic             snapshot_clk;

  logic             ack_q;
  logic [WIDTH-1:0] value_q;
  logic             request_sync;
  logic             take;
  logic             value_clk;

  // Source: a new snapshot each time the last one is acknowledged
  kpn_sync_bit u_ack_sync (
    .clk      (clk),
    .clear    (clear_clk),
    .async_in (ack_q),
    .sync_out (ack_sync)
  );

  assign load = ~clear_clk & (request_q == ack_sync);

  always_ff @(posedge clk) begin
    if (clear_clk) begin
      request_q <= 1'b0;
    end else if (load) begin
      request_q <= ~request_q;
    end
  end

  kpn_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_q <= count;
  end

  // Destination
  kpn_sync_bit u_request_sync (
    .clk      (pclk),
    .clear    (clear_pclk),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  assign take = ~clear_pclk & (request_sync != ack_q);

  always_ff @(posedge pclk) begin
    if (clear_pclk) begin
      ack_q <= 1'b0;
    end else begin
      ack_q <= request_sync;
    end
  end

  kpn_clock_gate u_value_gate (
    .clk         (pclk),
    .enable      (take | clear_pclk),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    if (clear_pclk) begin
      value_q <= '0;
    end else begin
      value_q <= snapshot_q;
    end
  end

  assign count_pclk = value_q;

endmodule
