// ============================================================================
// kpn_window_gen.sv : input-buffer reads for L1 taps and window rows
// ============================================================================
module kpn_window_gen #(
  parameter  int COLUMNS = 4,
  localparam int GROUPS  = kpn_pkg::groups(COLUMNS)
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  stall,
  input  logic                  scan_en,

  input  logic                  l1_start,
  input  logic                  l1_buffer,
  input  logic                  window_start,
  input  logic                  window_buffer,

  output logic [1:0]            core_ib_ce,
  output logic [1:0][7:0]       core_ib_addr,
  input  logic [1:0][127:0]     ib_rdata,

  output logic [5:0][6:0]       taps,
  output logic [71:0]           win_row,
  output logic                  win_row_valid,
  output logic                  buf_release,
  output logic                  release_buf
);

  localparam int TARGET_MID0   = 0;
  localparam int TARGET_MID1   = 1;
  localparam int TARGET_TOP    = 2;
  localparam int TARGET_BOTTOM = 3;

  logic                  control_clk;
  logic                  l1_buffer_clk;
  logic                  win_buffer_clk;

  logic                  l1_on_q;
  logic                  l1_buffer_q;
  logic [4:0]            slot_q;
  logic [5:0]            row_q;
  logic [2:0]            phase6_q;
  logic                  parity_q;
  logic                  l1_req;
  logic [3:0]            l1_target;
  logic [5:0]            l1_tile_row;
  logic [2:0]            l1_word;
  logic                  l1_row_ok;
  logic [7:0]            l1_addr;
  logic [3:0]            l1_issue_q;
  logic [3:0]            l1_fill_q;
  logic [127:0]          l1_data;
  logic [3:0]            fill_clk;
  logic [5:0][13:0]      mid0_q;
  logic [5:0][13:0]      mid1_q;
  logic [5:0][6:0]       top_q;
  logic [5:0][6:0]       bottom_q;
  logic [11:0][13:0]     wide;
  logic [6:0]            top_next;
  logic [6:0]            top_delay_q;
  logic                  tap_clk;

  logic                  win_on_q;
  logic                  win_buffer_q;
  logic [8:0]            pair_q;
  logic [2:0]            step_q;
  logic                  win_req;
  logic [2:0]            win_word;
  logic [1:0]            win_mode;
  logic [7:0]            win_addr;
  logic                  win_issue_q;
  logic [2:0]            win_issue_row_q;
  logic [1:0]            win_issue_mode_q;
  logic                  win_issue_last_q;
  logic                  win_data_q;
  logic [2:0]            win_data_row_q;
  logic [1:0]            win_data_mode_q;
  logic                  win_data_last_q;
  logic [5:0][11:0]      fresh;
  logic [3:0][11:0]      stored;
  logic [4:0][3:0][11:0] stored_q;
  logic [5:0][11:0]      assembled;
  logic [71:0]           win_row_q;
  logic                  win_row_valid_q;
  logic                  win_row_clk;
  logic                  release_q;

  logic [1:0]            ib_ce_q;
  logic [1:0][7:0]       ib_addr_q;

  kpn_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (~stall | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // --------------------------------------------------------------------------
  // L1 taps
  // --------------------------------------------------------------------------

  // The centre row streams through two alternating word registers, the rows two
  // above and below through one each. The row above runs a cycle early so that
  // the 18 reads of an output row fall on distinct slots.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      l1_on_q <= 1'b0;
    end else if (l1_start) begin
      l1_on_q <= 1'b1;
    end else if (l1_on_q && slot_q == 5'd31 && row_q == 6'd32) begin
      l1_on_q <= 1'b0;
    end
  end

  kpn_clock_gate u_l1_buffer_gate (
    .clk         (clk),
    .enable      (l1_start & ~stall),
    .test_enable (scan_en),
    .gated_clk   (l1_buffer_clk)
  );

  always_ff @(posedge l1_buffer_clk) begin
    l1_buffer_q <= l1_buffer;
  end

  // Row 0 starts five cycles after the start, so the first rows are read ahead
  always_ff @(posedge control_clk) begin
    if (rst) begin
      slot_q <= '0;
      row_q  <= '0;
    end else if (l1_start) begin
      slot_q <= 5'd27;
      row_q  <= '0;
    end else if (l1_on_q) begin
      slot_q <= slot_q + 5'd1;
      if (slot_q == 5'd31) begin
        row_q <= row_q + 6'd1;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst || slot_q == 5'd31) begin
      phase6_q <= '0;
      parity_q <= 1'b0;
    end else if (l1_on_q && phase6_q == 3'd5) begin
      phase6_q <= '0;
      parity_q <= !parity_q;
    end else if (l1_on_q) begin
      phase6_q <= phase6_q + 3'd1;
    end
  end

  // Read slots. row_q is the output row plus one, and slots 27 to 30 read ahead
  // for the next output row.
  always_comb begin
    l1_target   = '0;
    l1_tile_row = '0;
    l1_word     = '0;
    l1_row_ok   = 1'b0;
    case (slot_q)
      5'd27: begin
        l1_target[TARGET_MID0] = 1'b1;
        l1_tile_row            = row_q + 6'd2;
        l1_row_ok              = row_q <= 6'd31;
      end
      5'd28: begin
        l1_target[TARGET_TOP] = 1'b1;
        l1_tile_row           = row_q;
        l1_row_ok             = row_q <= 6'd31;
      end
      5'd29: begin
        l1_target[TARGET_BOTTOM] = 1'b1;
        l1_tile_row              = row_q + 6'd4;
        l1_row_ok                = row_q <= 6'd31;
      end
      5'd30: begin
        l1_target[TARGET_MID1] = 1'b1;
        l1_tile_row            = row_q + 6'd2;
        l1_word                = 3'd1;
        l1_row_ok              = row_q <= 6'd31;
      end
      5'd4, 5'd10, 5'd16, 5'd22: begin
        l1_word     = 3'((slot_q + 5'd8) / 5'd6);
        l1_tile_row = row_q + 6'd1;
        l1_row_ok   = row_q != 6'd0;
        if (l1_word[0]) begin
          l1_target[TARGET_MID1] = 1'b1;
        end else begin
          l1_target[TARGET_MID0] = 1'b1;
        end
      end
      5'd0, 5'd6, 5'd12, 5'd18, 5'd24: begin
        l1_target[TARGET_TOP] = 1'b1;
        l1_word               = 3'(slot_q / 5'd6) + 3'd1;
        l1_tile_row           = row_q - 6'd1;
        l1_row_ok             = row_q != 6'd0;
      end
      5'd1, 5'd7, 5'd13, 5'd19, 5'd25: begin
        l1_target[TARGET_BOTTOM] = 1'b1;
        l1_word                  = 3'(slot_q / 5'd6) + 3'd1;
        l1_tile_row              = row_q + 6'd3;
        l1_row_ok                = row_q != 6'd0;
      end
      default: begin
      end
    endcase
  end

  assign l1_req  = l1_on_q && l1_row_ok;
  assign l1_addr = 8'(l1_tile_row) * 8'd6 + 8'(l1_word);

  always_ff @(posedge control_clk) begin
    if (rst) begin
      l1_issue_q <= '0;
      l1_fill_q  <= '0;
    end else begin
      l1_issue_q <= l1_req ? l1_target : 4'd0;
      l1_fill_q  <= l1_issue_q;
    end
  end

  // Word registers hold raw >> 5 and noise >> 1 of each pixel
  assign l1_data = ib_rdata[l1_buffer_q];

  for (genvar t = 0; t < 4; t++) begin : g_fill
    kpn_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (l1_fill_q[t] & ~stall),
      .test_enable (scan_en),
      .gated_clk   (fill_clk[t])
    );
  end

  always_ff @(posedge fill_clk[TARGET_MID0]) begin
    for (int v = 0; v < 6; v++) begin
      mid0_q[v] <= {l1_data[20*v+13 +: 7], l1_data[20*v+5 +: 7]};
    end
  end

  always_ff @(posedge fill_clk[TARGET_MID1]) begin
    for (int v = 0; v < 6; v++) begin
      mid1_q[v] <= {l1_data[20*v+13 +: 7], l1_data[20*v+5 +: 7]};
    end
  end

  always_ff @(posedge fill_clk[TARGET_TOP]) begin
    for (int v = 0; v < 6; v++) begin
      top_q[v] <= l1_data[20*v+5 +: 7];
    end
  end

  always_ff @(posedge fill_clk[TARGET_BOTTOM]) begin
    for (int v = 0; v < 6; v++) begin
      bottom_q[v] <= l1_data[20*v+5 +: 7];
    end
  end

  // Taps for output column c, with wide holding tile columns from 6*(c/6)
  assign wide     = parity_q ? {mid0_q, mid1_q} : {mid1_q, mid0_q};
  assign top_next = (slot_q == 5'd31) ? top_q[2] : top_q[(4'(phase6_q) + 4'd3) % 4'd6];

  kpn_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      (l1_on_q & ~stall),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  always_ff @(posedge tap_clk) begin
    top_delay_q <= top_next;
  end

  assign taps[0] = wide[phase6_q + 3'd2][6:0];
  assign taps[1] = top_delay_q;
  assign taps[2] = wide[phase6_q][6:0];
  assign taps[3] = wide[4'(phase6_q) + 4'd4][6:0];
  assign taps[4] = bottom_q[(phase6_q + 3'd2) % 3'd6];
  assign taps[5] = wide[phase6_q + 3'd2][13:7];

  // --------------------------------------------------------------------------
  // Window rows
  // --------------------------------------------------------------------------

  // Step u < 5 of a pair reads tile row r+u. A pair at column c = 6w+2m needs
  // words w and w+1 unless m = 0, so the word read at m = 0 keeps its upper
  // four pixels for the next two pairs and each row costs one read per pair.
  always_ff @(posedge control_clk) begin
    if (rst) begin
      win_on_q <= 1'b0;
    end else if (window_start) begin
      win_on_q <= 1'b1;
    end else if (win_on_q && int'(step_q) == GROUPS - 1 && pair_q == 9'd511) begin
      win_on_q <= 1'b0;
    end
  end

  kpn_clock_gate u_win_buffer_gate (
    .clk         (clk),
    .enable      (window_start & ~stall),
    .test_enable (scan_en),
    .gated_clk   (win_buffer_clk)
  );

  always_ff @(posedge win_buffer_clk) begin
    win_buffer_q <= window_buffer;
  end

  always_ff @(posedge control_clk) begin
    if (rst || window_start) begin
      pair_q <= '0;
      step_q <= '0;
    end else if (win_on_q) begin
      if (int'(step_q) == GROUPS - 1) begin
        step_q <= '0;
        pair_q <= pair_q + 9'd1;
      end else begin
        step_q <= step_q + 3'd1;
      end
    end
  end

  assign win_word = 3'((5'(pair_q[3:0]) + 5'd2) / 5'd3);
  assign win_mode = 2'(pair_q[3:0] % 4'd3);
  assign win_req  = win_on_q && step_q < 3'd5;
  assign win_addr = (8'(pair_q[8:4]) + 8'(step_q)) * 8'd6 + 8'(win_word);

  always_ff @(posedge control_clk) begin
    if (rst) begin
      win_issue_q      <= 1'b0;
      win_issue_last_q <= 1'b0;
      win_data_q       <= 1'b0;
      win_data_last_q  <= 1'b0;
      win_row_valid_q  <= 1'b0;
      release_q        <= 1'b0;
    end else begin
      win_issue_q      <= win_req;
      win_issue_last_q <= win_req && pair_q == 9'd511 && step_q == 3'd4;
      win_data_q       <= win_issue_q;
      win_data_last_q  <= win_issue_last_q;
      win_row_valid_q  <= win_data_q;
      release_q        <= win_data_q && win_data_last_q;
    end
  end

  always_ff @(posedge control_clk) begin
    win_issue_row_q  <= step_q;
    win_issue_mode_q <= win_mode;
    win_data_row_q   <= win_issue_row_q;
    win_data_mode_q  <= win_issue_mode_q;
  end

  // Row assembly from the new word and the kept pixels of the row
  always_comb begin
    for (int v = 0; v < 6; v++) begin
      fresh[v] = ib_rdata[win_buffer_q][20*v +: 12];
    end
    // Steps past row 4 read no kept pixels; the index is held in range so
    // that no read falls outside the array.
    stored = stored_q[(win_data_row_q < 3'd5) ? win_data_row_q : 3'd4];
    for (int v = 0; v < 6; v++) begin
      case (win_data_mode_q)
        2'd1:    assembled[v] = (v < 4) ? stored[v % 4]       : fresh[(v + 2) % 6];
        2'd2:    assembled[v] = (v < 2) ? stored[(v + 2) % 4] : fresh[(v + 4) % 6];
        default: assembled[v] = fresh[v];
      endcase
    end
  end

  kpn_clock_gate u_win_row_gate (
    .clk         (clk),
    .enable      (win_data_q & ~stall),
    .test_enable (scan_en),
    .gated_clk   (win_row_clk)
  );

  always_ff @(posedge win_row_clk) begin
    win_row_q <= assembled;
  end

  for (genvar u = 0; u < 5; u++) begin : g_stored
    logic stored_clk;

    kpn_clock_gate u_stored_gate (
      .clk         (clk),
      .enable      (win_data_q & (win_data_mode_q == 2'd0) & (win_data_row_q == 3'(u)) & ~stall),
      .test_enable (scan_en),
      .gated_clk   (stored_clk)
    );

    logic [3:0][11:0] pixels_q;

    always_ff @(posedge stored_clk) begin
      pixels_q <= fresh[5:2];
    end

    assign stored_q[u] = pixels_q;
  end

  assign win_row       = win_row_q;
  assign win_row_valid = win_row_valid_q;
  assign buf_release   = release_q;
  assign release_buf   = win_buffer_q;

  // --------------------------------------------------------------------------
  // Input-buffer ports
  // --------------------------------------------------------------------------

  always_ff @(posedge control_clk) begin
    if (rst) begin
      ib_ce_q <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        ib_ce_q[b] <= (l1_req && l1_buffer_q == 1'(b)) || (win_req && win_buffer_q == 1'(b));
      end
    end
  end

  always_ff @(posedge control_clk) begin
    for (int b = 0; b < 2; b++) begin
      ib_addr_q[b] <= (l1_req && l1_buffer_q == 1'(b)) ? l1_addr : win_addr;
    end
  end

  assign core_ib_ce   = ib_ce_q;
  assign core_ib_addr = ib_addr_q;

  one_reader : assert property (@(posedge clk) disable iff (rst !== 1'b0)
                                !(l1_req && win_req && l1_buffer_q == win_buffer_q));

endmodule
