// ============================================================================
// kpn_core.sv : compute core of the denoiser network
// ============================================================================
module kpn_core #(
  parameter int COLUMNS = 4
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           stall,
  input  logic                           scan_en,

  input  logic                           tile_valid,
  input  logic                           tile_buf,
  input  logic [2:0]                     tile_gain,
  input  logic                           gain_strobe,
  input  logic [2:0]                     gain_value,
  output logic                           tile_take,
  output logic                           buf_release,
  output logic                           release_buf,

  output logic [1:0]                     core_ib_ce,
  output logic [1:0][7:0]                core_ib_addr,
  input  logic [1:0][127:0]              ib_rdata,

  output logic                           fm0_ce,
  output logic                           fm0_we,
  output logic [7:0]                     fm0_addr,
  output logic [255:0]                   fm0_wdata,
  input  logic [255:0]                   fm0_rdata,
  output logic                           fm1_ce,
  output logic                           fm1_we,
  output logic [7:0]                     fm1_addr,
  output logic [255:0]                   fm1_wdata,
  input  logic [255:0]                   fm1_rdata,

  output logic                           wl_req,
  output logic [7:0]                     wl_addr,
  input  logic [63:0]                    wl_data,

  output logic [1:0]                     lane_valid,
  output logic [1:0][2:0]                lane_group,
  output logic [1:0][COLUMNS*8-1:0]      lane_logits,
  output logic [1:0]                     lane_last,

  output logic [71:0]                    win_row,
  output logic                           win_row_valid
);

  localparam int GROUPS = kpn_pkg::groups(COLUMNS);
  localparam int SLOTS  = GROUPS + 2;

  logic [63:0]              load_data;
  logic [31:0]              word_clk;
  logic                     l1_start;
  logic                     l1_buffer;
  logic                     window_start;
  logic                     window_buffer;
  logic                     pipe_active;
  logic [8:0]               row_select;
  logic                     row_load;
  logic                     lower_load;
  logic [SLOTS-1:0]         weight_select_upper;
  logic [SLOTS-1:0]         weight_select_lower;
  logic                     full_mode;
  logic [SLOTS-1:0]         requant_select_upper;
  logic [SLOTS-1:0]         requant_select_lower;
  logic                     relu_upper;
  logic                     relu_lower;
  logic [3:0]               slot_upper_load;
  logic [6:0]               slot_lower_load;
  logic [5:0][6:0]          taps;
  logic [COLUMNS-1:0][16:0] upper_sum;
  logic [COLUMNS-1:0][17:0] lower_sum;
  logic [COLUMNS-1:0][7:0]  upper_result;
  logic [COLUMNS-1:0][7:0]  lower_result;
  logic [3:0][6:0]          upper_channels;
  logic [3:0][6:0]          lower_channels;
  logic [255:0]             fm_wdata;

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  kpn_sequencer #(
    .COLUMNS (COLUMNS)
  ) u_sequencer (
    .clk                  (clk),
    .rst                  (rst),
    .stall                (stall),
    .scan_en              (scan_en),
    .tile_valid           (tile_valid),
    .tile_buf             (tile_buf),
    .tile_gain            (tile_gain),
    .gain_strobe          (gain_strobe),
    .gain_value           (gain_value),
    .tile_take            (tile_take),
    .wl_req               (wl_req),
    .wl_addr              (wl_addr),
    .wl_data              (wl_data),
    .load_data            (load_data),
    .word_clk             (word_clk),
    .l1_start             (l1_start),
    .l1_buffer            (l1_buffer),
    .window_start         (window_start),
    .window_buffer        (window_buffer),
    .pipe_active          (pipe_active),
    .row_select           (row_select),
    .row_load             (row_load),
    .lower_load           (lower_load),
    .weight_select_upper  (weight_select_upper),
    .weight_select_lower  (weight_select_lower),
    .full_mode            (full_mode),
    .requant_select_upper (requant_select_upper),
    .requant_select_lower (requant_select_lower),
    .relu_upper           (relu_upper),
    .relu_lower           (relu_lower),
    .fm0_ce               (fm0_ce),
    .fm0_we               (fm0_we),
    .fm0_addr             (fm0_addr),
    .fm1_ce               (fm1_ce),
    .fm1_we               (fm1_we),
    .fm1_addr             (fm1_addr),
    .slot_upper_load      (slot_upper_load),
    .slot_lower_load      (slot_lower_load),
    .lane_valid           (lane_valid),
    .lane_group           (lane_group),
    .lane_last            (lane_last)
  );

  // --------------------------------------------------------------------------
  // Window generator
  // --------------------------------------------------------------------------

  kpn_window_gen #(
    .COLUMNS (COLUMNS)
  ) u_window_gen (
    .clk           (clk),
    .rst           (rst),
    .stall         (stall),
    .scan_en       (scan_en),
    .l1_start      (l1_start),
    .l1_buffer     (l1_buffer),
    .window_start  (window_start),
    .window_buffer (window_buffer),
    .core_ib_ce    (core_ib_ce),
    .core_ib_addr  (core_ib_addr),
    .ib_rdata      (ib_rdata),
    .taps          (taps),
    .win_row       (win_row),
    .win_row_valid (win_row_valid),
    .buf_release   (buf_release),
    .release_buf   (release_buf)
  );

  // --------------------------------------------------------------------------
  // MAC array
  // --------------------------------------------------------------------------

  kpn_mac_array #(
    .COLUMNS (COLUMNS)
  ) u_mac_array (
    .clk                 (clk),
    .stall               (stall),
    .scan_en             (scan_en),
    .pipe_active         (pipe_active),
    .taps                (taps),
    .fm0_rdata           (fm0_rdata),
    .fm1_rdata           (fm1_rdata),
    .row_select          (row_select),
    .row_load            (row_load),
    .lower_load          (lower_load),
    .weight_select_upper (weight_select_upper),
    .weight_select_lower (weight_select_lower),
    .full_mode           (full_mode),
    .word_clk            (word_clk),
    .load_data           (load_data),
    .upper_sum           (upper_sum),
    .lower_sum           (lower_sum)
  );

  // --------------------------------------------------------------------------
  // Requantizers
  // --------------------------------------------------------------------------

  // Scale index of a slot in the multiplier and shift lists, or -1 if unused
  function automatic int scale_index(input int slot, input int column);
    int logit;
    if (slot < 2) begin
      return (column < kpn_pkg::CHANNELS) ? 4 * slot + column : -1;
    end
    logit = (slot - 2) * COLUMNS + column;
    return (logit < kpn_pkg::TAPS) ? 8 + logit : -1;
  endfunction

  function automatic logic [9:0] scale_slots(input int column);
    logic [9:0] mask;
    mask = '0;
    for (int s = 0; s < SLOTS; s++) begin
      mask[s] = (scale_index(s, column) >= 0);
    end
    return mask;
  endfunction

  for (genvar k = 0; k < COLUMNS; k++) begin : g_requant
    logic [SLOTS-1:0]       mult_clk;
    logic [SLOTS-1:0]       shift_clk;
    logic [SLOTS-1:0][15:0] mult_load;
    logic [SLOTS-1:0][4:0]  shift_load;
    logic [SLOTS-1:0][20:0] lower_bank;
    logic [SLOTS-1:0][20:0] upper_bank;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      if (scale_index(s, k) >= 0) begin : g_used
        localparam int INDEX = scale_index(s, k);

        assign mult_clk[s]   = word_clk[kpn_pkg::WM_MULT + INDEX / 4];
        assign shift_clk[s]  = word_clk[kpn_pkg::WM_SHIFT + INDEX / 8];
        assign mult_load[s]  = load_data[16*(INDEX % 4) +: 16];
        assign shift_load[s] = load_data[8*(INDEX % 8) +: 5];
      end else begin : g_unused
        assign mult_clk[s]   = 1'b0;
        assign shift_clk[s]  = 1'b0;
        assign mult_load[s]  = '0;
        assign shift_load[s] = '0;
      end
    end

    // Scales live in the lower requantizer, which alone runs L1
    kpn_requant #(
      .SLOTS        (SLOTS),
      .ACC_BITS     (18),
      .OWN_SLOTS    (scale_slots(k)),
      .SHARED_SLOTS ('0)
    ) u_lower (
      .clk          (clk),
      .stall        (stall),
      .scan_en      (scan_en),
      .pipe_active  (pipe_active),
      .mult_clk     (mult_clk),
      .shift_clk    (shift_clk),
      .mult_load    (mult_load),
      .shift_load   (shift_load),
      .partner_bank ('0),
      .bank         (lower_bank),
      .select       (requant_select_lower),
      .relu         (relu_lower),
      .acc          (lower_sum[k]),
      .result       (lower_result[k])
    );

    kpn_requant #(
      .SLOTS        (SLOTS),
      .ACC_BITS     (17),
      .OWN_SLOTS    ('0),
      .SHARED_SLOTS (10'h3FE)
    ) u_upper (
      .clk          (clk),
      .stall        (stall),
      .scan_en      (scan_en),
      .pipe_active  (pipe_active),
      .mult_clk     ('0),
      .shift_clk    ('0),
      .mult_load    ('0),
      .shift_load   ('0),
      .partner_bank (lower_bank),
      .bank         (upper_bank),
      .select       (requant_select_upper),
      .relu         (relu_upper),
      .acc          (upper_sum[k]),
      .result       (upper_result[k])
    );

    assign lane_logits[0][8*k +: 8] = upper_result[k];
    assign lane_logits[1][8*k +: 8] = lower_result[k];
  end

  // --------------------------------------------------------------------------
  // Feature-map words
  // --------------------------------------------------------------------------

  for (genvar c = 0; c < kpn_pkg::CHANNELS; c++) begin : g_channel
    assign upper_channels[c] = upper_result[c][6:0];
    assign lower_channels[c] = lower_result[c][6:0];
  end

  kpn_fm_pack u_fm_pack (
    .clk            (clk),
    .stall          (stall),
    .scan_en        (scan_en),
    .upper_channels (upper_channels),
    .lower_channels (lower_channels),
    .upper_load     (slot_upper_load),
    .lower_load     (slot_lower_load),
    .wdata          (fm_wdata)
  );

  assign fm0_wdata = fm_wdata;
  assign fm1_wdata = fm_wdata;

endmodule
