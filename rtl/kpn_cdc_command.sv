// ============================================================================
// kpn_cdc_command.sv : weight command handshake from pclk to clk
// ============================================================================
module kpn_cdc_command (
  input  logic        pclk,
  input  logic        apb_reset,
  input  logic        core_reset_pclk,
  input  logic        scan_en,
  input  logic        accept,
  input  logic        accept_write,
  input  logic [7:0]  accept_addr,
  input  logic [63:0] accept_wdata,
  output logic        busy,
  output logic        cancel,
  output logic [63:0] read_word,
  input  logic        clk,
  input  logic        core_reset,
  input  logic        apb_reset_clk,
  output logic        cmd_valid,
  output logic        cmd_write,
  output logic [7:0]  cmd_addr,
  output logic [63:0] cmd_wdata,
  input  logic        cmd_done,
  input  logic [63:0] cmd_rdata
);

  // pclk side
  logic        request_q;
  logic        busy_q;
  logic        held_write_q;
  logic [7:0]  held_addr_q;
  logic [63:0] held_wdata_q;
  logic [63:0] read_word_q;
  logic        clear_pclk;
  logic        ack_sync;
  logic        complete;
  logic        held_clk;
  logic        read_word_clk;

  // clk side
  logic        ack_q;
  logic        cmd_valid_q;
  logic        cmd_write_q;
  logic [7:0]  cmd_addr_q;
  logic [63:0] cmd_wdata_q;
  logic [63:0] return_q;
  logic        clear_clk;
  logic        request_sync;
  logic        start;
  logic        finish;
  logic        capture_clk;
  logic        return_clk;

  // ==========================================================================
  // pclk side
  // ==========================================================================

  // Either reset clears this side. A core reset that arrives with a command
  // outstanding cancels it, and the acknowledge it may still bring is lost
  // with the cleared synchronizer.
  assign clear_pclk = apb_reset | core_reset_pclk;

  kpn_sync_bit u_ack_sync (
    .clk      (pclk),
    .clear    (clear_pclk),
    .async_in (ack_q),
    .sync_out (ack_sync)
  );

  assign complete = ~clear_pclk & busy_q & (ack_sync == request_q);

  // Request toggle and busy flag
  always_ff @(posedge pclk) begin
    if (clear_pclk) begin
      request_q <= 1'b0;
      busy_q    <= 1'b0;
    end else if (accept) begin
      request_q <= ~request_q;
      busy_q    <= 1'b1;
    end else if (complete) begin
      busy_q <= 1'b0;
    end
  end

  // Held command
  // No reset: these change only on an accepted command, so whatever the clk
  // side captures after any reset sequence is a command that was accepted.
  kpn_clock_gate u_held_gate (
    .clk         (pclk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_write_q <= accept_write;
    held_addr_q  <= accept_addr;
    held_wdata_q <= accept_wdata;
  end

  // Read-back word
  kpn_clock_gate u_read_word_gate (
    .clk         (pclk),
    .enable      ((complete & ~held_write_q) | apb_reset),
    .test_enable (scan_en),
    .gated_clk   (read_word_clk)
  );

  always_ff @(posedge read_word_clk) begin
    if (apb_reset) begin
      read_word_q <= '0;
    end else begin
      read_word_q <= return_q;
    end
  end

  assign busy      = busy_q;
  assign cancel    = core_reset_pclk & ~apb_reset & busy_q;
  assign read_word = read_word_q;

  // ==========================================================================
  // clk side
  // ==========================================================================

  assign clear_clk = core_reset | apb_reset_clk;

  kpn_sync_bit u_request_sync (
    .clk      (clk),
    .clear    (clear_clk),
    .async_in (request_q),
    .sync_out (request_sync)
  );

  assign start  = ~clear_clk & ~cmd_valid_q & (request_sync != ack_q);
  assign finish = cmd_valid_q & cmd_done;

  // Command valid and acknowledge toggle
  always_ff @(posedge clk) begin
    if (clear_clk) begin
      cmd_valid_q <= 1'b0;
      ack_q       <= 1'b0;
    end else if (finish) begin
      cmd_valid_q <= 1'b0;
      ack_q       <= ~ack_q;
    end else if (start) begin
      cmd_valid_q <= 1'b1;
    end
  end

  // Command capture
  kpn_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    cmd_write_q <= held_write_q;
    cmd_addr_q  <= held_addr_q;
    cmd_wdata_q <= held_wdata_q;
  end

  // Returned word, held until the next read
  kpn_clock_gate u_return_gate (
    .clk         (clk),
    .enable      (finish & ~cmd_write_q),
    .test_enable (scan_en),
    .gated_clk   (return_clk)
  );

  always_ff @(posedge return_clk) begin
    return_q <= cmd_rdata;
  end

  assign cmd_valid = cmd_valid_q;
  assign cmd_write = cmd_write_q;
  assign cmd_addr  = cmd_addr_q;
  assign cmd_wdata = cmd_wdata_q;

endmodule
