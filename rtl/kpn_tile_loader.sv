// ============================================================================
// kpn_tile_loader.sv : input stream to ping-pong input buffers
// ============================================================================
module kpn_tile_loader (
  input  logic            clk,
  input  logic            rst,
  input  logic            stall,
  input  logic            scan_en,
  input  logic [39:0]     s_axis_tdata,
  input  logic [2:0]      s_axis_tuser,
  input  logic            s_axis_tlast,
  input  logic            s_axis_tvalid,
  output logic            s_axis_tready,
  output logic [1:0]      ib_ce,
  output logic [1:0]      ib_we,
  output logic [1:0][7:0] ib_addr,
  output logic [127:0]    ib_wdata,
  output logic [1:0]      ib_core_owns,
  output logic            tile_valid,
  output logic            tile_buf,
  output logic [2:0]      tile_gain,
  output logic            gain_strobe,
  output logic [2:0]      gain_value,
  input  logic            tile_take,
  input  logic            buf_release,
  input  logic            release_buf,
  output logic            frame_error
);

  import kpn_pkg::TILE_BEATS;

  typedef enum logic [1:0] {
    FREE      = 2'd0,
    FILLING   = 2'd1,
    FULL      = 2'd2,
    COMPUTING = 2'd3
  } buffer_state_t;

  buffer_state_t [1:0] state_q;
  logic [1:0][2:0]     gain_q;
  logic                fill_buf_q;
  logic                take_buf_q;
  logic [9:0]          beat_q;
  logic [1:0]          slot_q;
  logic [7:0]          word_q;
  logic                discard_q;
  logic                write_q;
  logic                write_last_q;
  logic                write_buf_q;
  logic [7:0]          write_addr_q;
  logic                gain_strobe_q;
  logic [2:0]          gain_value_q;
  logic                frame_error_q;
  logic [39:0]         slot0_q;
  logic [39:0]         slot1_q;
  logic [39:0]         slot2_q;

  logic                control_clk;
  logic                slot0_clk;
  logic                slot1_clk;
  logic                slot2_clk;
  logic                buffer_open;
  logic                accept;
  logic                take_beat;
  logic                first_beat;
  logic                last_beat;
  logic                tile_end;
  logic                early_end;
  logic                missing_end;
  logic                frame_bad;
  logic                triple_end;

  // Beat acceptance
  assign buffer_open   = ~state_q[fill_buf_q][1];
  assign s_axis_tready = (discard_q | buffer_open) & ~stall & ~rst;
  assign accept        = s_axis_tvalid & s_axis_tready;
  assign take_beat     = accept & ~discard_q;

  // Framing
  assign first_beat  = beat_q == 10'd0;
  assign last_beat   = beat_q == 10'(TILE_BEATS - 1);
  assign tile_end    = take_beat & s_axis_tlast & last_beat;
  assign early_end   = take_beat & s_axis_tlast & ~last_beat;
  assign missing_end = take_beat & ~s_axis_tlast & last_beat;
  assign frame_bad   = early_end | missing_end;
  assign triple_end  = take_beat & (slot_q == 2'd2);

  // Control registers hold while stalled
  kpn_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (~stall | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // Beat counting
  always_ff @(posedge control_clk) begin
    if (rst) begin
      beat_q     <= '0;
      slot_q     <= '0;
      word_q     <= '0;
      discard_q  <= 1'b0;
      fill_buf_q <= 1'b0;
    end else if (accept) begin
      if (discard_q) begin
        if (s_axis_tlast) begin
          discard_q <= 1'b0;
        end
      end else if (s_axis_tlast | last_beat) begin
        beat_q <= '0;
        slot_q <= '0;
        word_q <= '0;
        if (missing_end) begin
          discard_q <= 1'b1;
        end
        if (tile_end) begin
          fill_buf_q <= ~fill_buf_q;
        end
      end else begin
        beat_q <= beat_q + 10'd1;
        if (slot_q == 2'd2) begin
          slot_q <= '0;
          word_q <= word_q + 8'd1;
        end else begin
          slot_q <= slot_q + 2'd1;
        end
      end
    end
  end

  // Word write, one cycle after the third beat
  always_ff @(posedge control_clk) begin
    if (rst) begin
      write_q      <= 1'b0;
      write_last_q <= 1'b0;
      write_buf_q  <= 1'b0;
      write_addr_q <= '0;
    end else begin
      write_q      <= triple_end & ~frame_bad;
      write_last_q <= tile_end;
      if (triple_end) begin
        write_buf_q  <= fill_buf_q;
        write_addr_q <= word_q;
      end
    end
  end

  // Gain sampling
  always_ff @(posedge control_clk) begin
    if (rst) begin
      gain_strobe_q <= 1'b0;
      gain_value_q  <= '0;
      gain_q        <= '0;
    end else begin
      gain_strobe_q <= take_beat & first_beat;
      if (take_beat & first_beat) begin
        gain_value_q         <= s_axis_tuser;
        gain_q[fill_buf_q]   <= s_axis_tuser;
      end
    end
  end

  // Buffer states
  always_ff @(posedge control_clk) begin
    if (rst) begin
      state_q    <= {FREE, FREE};
      take_buf_q <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (take_beat & first_beat & (fill_buf_q == 1'(i)) & (state_q[i] == FREE)) begin
          state_q[i] <= FILLING;
        end else if (write_q & write_last_q & (write_buf_q == 1'(i))) begin
          state_q[i] <= FULL;
        end else if (tile_take & (take_buf_q == 1'(i))) begin
          state_q[i] <= COMPUTING;
        end else if (buf_release & (release_buf == 1'(i))) begin
          state_q[i] <= FREE;
        end
      end
      if (tile_take) begin
        take_buf_q <= ~take_buf_q;
      end
    end
  end

  // Beat data, one register per slot of a word
  kpn_clock_gate u_slot0_gate (
    .clk         (clk),
    .enable      (take_beat & (slot_q == 2'd0)),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  kpn_clock_gate u_slot1_gate (
    .clk         (clk),
    .enable      (take_beat & (slot_q == 2'd1)),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  kpn_clock_gate u_slot2_gate (
    .clk         (clk),
    .enable      (take_beat & (slot_q == 2'd2)),
    .test_enable (scan_en),
    .gated_clk   (slot2_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0_q <= s_axis_tdata;
  end

  always_ff @(posedge slot1_clk) begin
    slot1_q <= s_axis_tdata;
  end

  always_ff @(posedge slot2_clk) begin
    slot2_q <= s_axis_tdata;
  end

  // Frame error pulse
  // This flop is not clock gated, so the pulse lasts one clock even when a
  // stall follows; the APB side counts it as one event.
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_error_q <= 1'b0;
    end else begin
      frame_error_q <= frame_bad;
    end
  end

  // Buffer ports
  for (genvar i = 0; i < 2; i++) begin : g_port
    assign ib_ce[i]        = write_q & (write_buf_q == 1'(i));
    assign ib_we[i]        = write_q & (write_buf_q == 1'(i));
    assign ib_addr[i]      = write_addr_q;
    assign ib_core_owns[i] = state_q[i][1];
  end

  assign ib_wdata = {8'd0, slot2_q, slot1_q, slot0_q};

  // Core side
  assign tile_valid  = state_q[take_buf_q] == FULL;
  assign tile_buf    = take_buf_q;
  assign tile_gain   = gain_q[take_buf_q];
  assign gain_strobe = gain_strobe_q;
  assign gain_value  = gain_value_q;
  assign frame_error = frame_error_q;

endmodule
