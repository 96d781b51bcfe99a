// ============================================================================
// kpn_sequencer.sv : tile schedule, weight loads and pipeline control
// ============================================================================
module kpn_sequencer #(
  parameter  int COLUMNS = 4,
  localparam int GROUPS  = kpn_pkg::groups(COLUMNS),
  localparam int SLOTS   = GROUPS + 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  stall,
  input  logic                  scan_en,

  input  logic                  tile_valid,
  input  logic                  tile_buf,
  input  logic [2:0]            tile_gain,
  input  logic                  gain_strobe,
  input  logic [2:0]            gain_value,
  output logic                  tile_take,

  output logic                  wl_req,
  output logic [7:0]            wl_addr,
  input  logic [63:0]           wl_data,
  output logic [63:0]           load_data,
  output logic [31:0]           word_clk,

  output logic                  l1_start,
  output logic                  l1_buffer,
  output logic                  window_start,
  output logic                  window_buffer,

  output logic                  pipe_active,
  output logic [8:0]            row_select,
  output logic                  row_load,
  output logic                  lower_load,
  output logic [SLOTS-1:0]      weight_select_upper,
  output logic [SLOTS-1:0]      weight_select_lower,
  output logic                  full_mode,
  output logic [SLOTS-1:0]      requant_select_upper,
  output logic [SLOTS-1:0]      requant_select_lower,
  output logic                  relu_upper,
  output logic                  relu_lower,

  output logic                  fm0_ce,
  output logic                  fm0_we,
  output logic [7:0]            fm0_addr,
  output logic                  fm1_ce,
  output logic                  fm1_we,
  output logic [7:0]            fm1_addr,
  output logic [3:0]            slot_upper_load,
  output logic [6:0]            slot_lower_load,

  output logic [1:0]            lane_valid,
  output logic [1:0][2:0]       lane_group,
  output logic [1:0]            lane_last
);

  // Record stages run from two cycles before the rows take an input to six after
  localparam int DEPTH = 9;

  localparam int LOGIT_LOAD_PIXEL = 8;
  localparam int L12_FREE_PAIR    = 2;
  localparam int WINDOW_LEAD      = GROUPS + 13;
  localparam int WINDOW_PAIR      = WINDOW_LEAD / GROUPS;
  localparam int WINDOW_GROUP     = WINDOW_LEAD % GROUPS;

  typedef enum logic [1:0] {
    PHASE_A = 2'd0,
    PHASE_B = 2'd1,
    PHASE_C = 2'd2
  } phase_t;

  logic                  control_clk;
  logic                  take_clk;
  logic                  strobe_clk;
  logic                  launch_clk;
  logic                  data_clk;

  logic [3:0]            lead_q;
  logic                  take_buffer_q;
  logic [2:0]            take_gain_q;
  logic                  take_now;
  logic                  stream_ending;

  logic                  stream_on_q;
  phase_t                phase_q;
  logic [9:0]            position_q;
  logic [2:0]            group_q;
  logic                  stream_a;
  logic                  stream_b;
  logic                  stream_c;
  logic [2:0]            stream_sub;

  logic [DEPTH-1:0]      rec_a_q;
  logic [DEPTH-1:0]      rec_b_q;
  logic [DEPTH-1:0]      rec_c_q;
  logic [DEPTH-1:0]      rec_last_q;
  logic [DEPTH-1:0][2:0] rec_sub_q;
  logic [1:0]            rec_slot_q;

  logic [8:0]            row_select_q;
  logic                  row_load_q;
  logic [SLOTS-1:0]      weight_select_upper_q;
  logic [SLOTS-1:0]      weight_select_lower_q;
  logic [SLOTS-1:0]      requant_select_upper_q;
  logic [SLOTS-1:0]      requant_select_lower_q;
  logic [SLOTS-1:0]      weight_select_next;

  logic                  read0;
  logic                  read1;
  logic                  write0;
  logic                  write1;
  logic [6:0]            read_address_q;
  logic [6:0]            write_address_q;
  logic                  fm0_ce_q;
  logic                  fm0_we_q;
  logic [7:0]            fm0_addr_q;
  logic                  fm1_ce_q;
  logic                  fm1_we_q;
  logic [7:0]            fm1_addr_q;

  logic                  l12_pending_q;
  logic [2:0]            l12_gain_q;
  logic                  l12_run_q;
  logic [2:0]            l12_index_q;
  logic [2:0]            l12_load_gain_q;
  logic                  l12_launch;
  logic                  tile_in_ab_q;
  logic                  logit_run_q;
  logic [4:0]            logit_index_q;
  logic                  logit_launch;
  logic                  wl_req_q;
  logic [7:0]            wl_addr_q;
  logic                  load_valid_q;
  logic [4:0]            load_word_q;
  logic                  load_valid2_q;
  logic [4:0]            load_word2_q;
  logic [63:0]           wl_data_q;
  logic                  window_start_q;

  kpn_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (~stall | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  // --------------------------------------------------------------------------
  // Tile take and phase counters
  // --------------------------------------------------------------------------

  // A tile is taken four cycles before the previous stream ends, so phase A
  // follows the last phase-C input without a gap
  assign stream_ending = stream_on_q && phase_q == PHASE_C && position_q == 10'd511
                      && int'(group_q) >= GROUPS - 5;
  assign take_now      = tile_valid && (!stream_on_q || stream_ending) && lead_q == 4'd0
                      && !l12_pending_q && !l12_run_q;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      lead_q <= '0;
    end else begin
      lead_q <= {lead_q[2:0], take_now};
    end
  end

  kpn_clock_gate u_take_gate (
    .clk         (clk),
    .enable      (take_now & ~stall),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge take_clk) begin
    take_buffer_q <= tile_buf;
    take_gain_q   <= tile_gain;
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      stream_on_q <= 1'b0;
      phase_q     <= PHASE_A;
      position_q  <= '0;
      group_q     <= '0;
    end else if (lead_q[3]) begin
      stream_on_q <= 1'b1;
      phase_q     <= PHASE_A;
      position_q  <= '0;
      group_q     <= '0;
    end else if (stream_on_q) begin
      case (phase_q)
        PHASE_A: begin
          position_q <= position_q + 10'd1;
          if (position_q == 10'd1023) begin
            phase_q <= PHASE_B;
          end
        end
        PHASE_B: begin
          position_q <= position_q + 10'd1;
          if (position_q == 10'd511) begin
            phase_q    <= PHASE_C;
            position_q <= '0;
          end
        end
        default: begin
          group_q <= group_q + 3'd1;
          if (int'(group_q) == GROUPS - 1) begin
            group_q    <= '0;
            position_q <= position_q + 10'd1;
            if (position_q == 10'd511) begin
              stream_on_q <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  assign stream_a   = stream_on_q && phase_q == PHASE_A;
  assign stream_b   = stream_on_q && phase_q == PHASE_B;
  assign stream_c   = stream_on_q && phase_q == PHASE_C;
  assign stream_sub = stream_a ? position_q[2:0] : stream_b ? {1'b0, position_q[1:0]} : group_q;

  assign tile_take = lead_q[0];
  assign l1_start  = lead_q[0];
  assign l1_buffer = take_buffer_q;

  // --------------------------------------------------------------------------
  // Pipeline records
  // --------------------------------------------------------------------------

  always_ff @(posedge control_clk) begin
    if (rst) begin
      rec_a_q <= '0;
      rec_b_q <= '0;
      rec_c_q <= '0;
    end else begin
      rec_a_q <= {rec_a_q[DEPTH-2:0], stream_a};
      rec_b_q <= {rec_b_q[DEPTH-2:0], stream_b};
      rec_c_q <= {rec_c_q[DEPTH-2:0], stream_c};
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      rec_last_q <= '0;
      rec_sub_q  <= '0;
    end else begin
      rec_last_q <= {rec_last_q[DEPTH-2:0], stream_c && position_q == 10'd511};
      rec_sub_q  <= {rec_sub_q[DEPTH-2:0], stream_sub};
    end
  end

  always_ff @(posedge control_clk) begin
    rec_slot_q <= position_q[1:0];
  end

  assign pipe_active = |{rec_a_q, rec_b_q, rec_c_q};

  // Row sources, one cycle before the rows take the input
  always_ff @(posedge control_clk) begin
    if (rst) begin
      row_select_q <= '0;
      row_load_q   <= 1'b0;
    end else begin
      row_select_q[0] <= rec_a_q[0];
      for (int j = 0; j < 4; j++) begin
        row_select_q[1+j] <= rec_b_q[0] && rec_slot_q == 2'(j);
        row_select_q[5+j] <= rec_c_q[0] && rec_slot_q == 2'(j);
      end
      row_load_q <= rec_a_q[0] || rec_b_q[0] || (rec_c_q[0] && rec_sub_q[0] == 3'd0);
    end
  end

  assign row_select = row_select_q;
  assign row_load   = row_load_q;
  assign lower_load = rec_a_q[2] || rec_b_q[2] || (rec_c_q[2] && rec_sub_q[2] == 3'd0);

  // Weight and scale selects
  always_comb begin
    weight_select_next    = '0;
    weight_select_next[0] = rec_a_q[1];
    weight_select_next[1] = rec_b_q[1];
    for (int g = 0; g < GROUPS; g++) begin
      weight_select_next[2+g] = rec_c_q[1] && rec_sub_q[1] == 3'(g);
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      weight_select_upper_q  <= '0;
      weight_select_lower_q  <= '0;
      requant_select_upper_q <= '0;
      requant_select_lower_q <= '0;
    end else begin
      weight_select_upper_q  <= weight_select_next;
      weight_select_lower_q  <= weight_select_upper_q;
      requant_select_upper_q <= weight_select_lower_q;
      requant_select_lower_q <= requant_select_upper_q;
    end
  end

  assign weight_select_upper  = weight_select_upper_q;
  assign weight_select_lower  = weight_select_lower_q;
  assign requant_select_upper = requant_select_upper_q;
  assign requant_select_lower = requant_select_lower_q;
  assign full_mode            = rec_a_q[4];
  assign relu_upper           = !rec_c_q[4];
  assign relu_lower           = !rec_c_q[5];

  // Logit lanes
  assign lane_valid = {rec_c_q[8], rec_c_q[7]};
  assign lane_group = {rec_sub_q[8], rec_sub_q[7]};
  assign lane_last  = {rec_last_q[8], rec_last_q[7]};

  // --------------------------------------------------------------------------
  // Feature-map ports
  // --------------------------------------------------------------------------

  // Reads fall two cycles before the rows take the word and writes six cycles
  // after, so within a tile reads and writes of one macro never share a cycle
  assign read0  = stream_b && position_q[1:0] == 2'd0;
  assign read1  = stream_c && position_q[1:0] == 2'd0 && group_q == 3'd0;
  assign write0 = rec_a_q[7] && rec_sub_q[7] == 3'd7;
  assign write1 = rec_b_q[7] && rec_sub_q[7][1:0] == 2'd3;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      read_address_q  <= '0;
      write_address_q <= '0;
      fm0_ce_q        <= 1'b0;
      fm0_we_q        <= 1'b0;
      fm1_ce_q        <= 1'b0;
      fm1_we_q        <= 1'b0;
    end else begin
      read_address_q  <= read_address_q + 7'(read0 || read1);
      write_address_q <= write_address_q + 7'(write0 || write1);
      fm0_ce_q        <= read0 || write0;
      fm0_we_q        <= write0;
      fm1_ce_q        <= read1 || write1;
      fm1_we_q        <= write1;
    end
  end

  always_ff @(posedge control_clk) begin
    fm0_addr_q <= {1'b0, write0 ? write_address_q : read_address_q};
    fm1_addr_q <= {1'b0, write1 ? write_address_q : read_address_q};
  end

  assign fm0_ce   = fm0_ce_q;
  assign fm0_we   = fm0_we_q;
  assign fm0_addr = fm0_addr_q;
  assign fm1_ce   = fm1_ce_q;
  assign fm1_we   = fm1_we_q;
  assign fm1_addr = fm1_addr_q;

  for (genvar j = 0; j < 4; j++) begin : g_upper_slot
    assign slot_upper_load[j] = rec_b_q[7] && rec_sub_q[7][1:0] == 2'(j);
  end

  for (genvar i = 0; i < 7; i++) begin : g_lower_slot
    if (i % 2 == 1) begin : g_odd
      assign slot_lower_load[i] = (rec_a_q[8] && rec_sub_q[8] == 3'(i))
                               || (rec_b_q[8] && rec_sub_q[8][1:0] == 2'(i / 2));
    end else begin : g_even
      assign slot_lower_load[i] = rec_a_q[8] && rec_sub_q[8] == 3'(i);
    end
  end

  // --------------------------------------------------------------------------
  // Weight loads
  // --------------------------------------------------------------------------

  function automatic logic [4:0] l12_offset(input logic [2:0] index);
    case (index)
      3'd5:    return 5'(kpn_pkg::WM_MULT);
      3'd6:    return 5'(kpn_pkg::WM_MULT + 1);
      3'd7:    return 5'(kpn_pkg::WM_SHIFT);
      default: return {2'b00, index};
    endcase
  endfunction

  // Logit words skip the L1 and L2 multipliers (word 19) and shifts (word 27)
  function automatic logic [4:0] logit_offset(input logic [4:0] index);
    if (index < 5'd13) begin
      return index + 5'(kpn_pkg::WM_LOGIT_WEIGHT);
    end else if (index < 5'd20) begin
      return index + 5'd7;
    end
    return index + 5'd8;
  endfunction

  // L1 and L2 set waits until the computing tile has left phase B
  assign l12_launch   = l12_pending_q && !l12_run_q && !tile_in_ab_q;
  assign logit_launch = stream_a && position_q == 10'(LOGIT_LOAD_PIXEL);

  always_ff @(posedge control_clk) begin
    if (rst) begin
      l12_pending_q <= 1'b0;
      l12_run_q     <= 1'b0;
      l12_index_q   <= '0;
      tile_in_ab_q  <= 1'b0;
      logit_run_q   <= 1'b0;
      logit_index_q <= '0;
    end else begin
      if (gain_strobe) begin
        l12_pending_q <= 1'b1;
      end else if (l12_launch) begin
        l12_pending_q <= 1'b0;
      end

      if (l12_launch) begin
        l12_run_q   <= 1'b1;
        l12_index_q <= '0;
      end else if (l12_run_q) begin
        l12_index_q <= l12_index_q + 3'd1;
        if (l12_index_q == 3'd7) begin
          l12_run_q <= 1'b0;
        end
      end

      if (take_now) begin
        tile_in_ab_q <= 1'b1;
      end else if (stream_c && position_q == 10'(L12_FREE_PAIR) && group_q == 3'd0) begin
        tile_in_ab_q <= 1'b0;
      end

      if (logit_launch) begin
        logit_run_q   <= 1'b1;
        logit_index_q <= '0;
      end else if (logit_run_q) begin
        logit_index_q <= logit_index_q + 5'd1;
        if (logit_index_q == 5'd23) begin
          logit_run_q <= 1'b0;
        end
      end
    end
  end

  kpn_clock_gate u_strobe_gate (
    .clk         (clk),
    .enable      (gain_strobe & ~stall),
    .test_enable (scan_en),
    .gated_clk   (strobe_clk)
  );

  always_ff @(posedge strobe_clk) begin
    l12_gain_q <= gain_value;
  end

  kpn_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (l12_launch & ~stall),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    l12_load_gain_q <= l12_gain_q;
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      wl_req_q      <= 1'b0;
      load_valid_q  <= 1'b0;
      load_valid2_q <= 1'b0;
    end else begin
      wl_req_q      <= l12_run_q || logit_run_q;
      load_valid_q  <= wl_req_q;
      load_valid2_q <= load_valid_q;
    end
  end

  always_ff @(posedge control_clk) begin
    wl_addr_q    <= l12_run_q ? {l12_load_gain_q, l12_offset(l12_index_q)}
                              : {take_gain_q, logit_offset(logit_index_q)};
    load_word_q  <= wl_addr_q[4:0];
    load_word2_q <= load_word_q;
  end

  assign wl_req  = wl_req_q;
  assign wl_addr = wl_addr_q;

  // Weight word staging, then one clock gate per word offset
  kpn_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (load_valid_q & ~stall),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wl_data_q <= wl_data;
  end

  assign load_data = wl_data_q;

  for (genvar w = 0; w < kpn_pkg::GAIN_WORDS; w++) begin : g_word
    kpn_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (load_valid2_q & (load_word2_q == 5'(w)) & ~stall),
      .test_enable (scan_en),
      .gated_clk   (word_clk[w])
    );
  end

  // --------------------------------------------------------------------------
  // Window rows
  // --------------------------------------------------------------------------

  always_ff @(posedge control_clk) begin
    if (rst) begin
      window_start_q <= 1'b0;
    end else begin
      window_start_q <= stream_c && position_q == 10'(WINDOW_PAIR) && group_q == 3'(WINDOW_GROUP);
    end
  end

  assign window_start  = window_start_q;
  assign window_buffer = take_buffer_q;

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  fm0_port_free : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read0 && write0));
  fm1_port_free : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(read1 && write1));
  one_load      : assert property (@(posedge clk) disable iff (rst !== 1'b0) !(l12_run_q && logit_run_q));

endmodule
