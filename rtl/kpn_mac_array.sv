// ============================================================================
// kpn_mac_array.sv : weight-stationary 8-row MAC array with split mode
// ============================================================================
module kpn_mac_array #(
  parameter int COLUMNS = 4
) (
  input  logic                                                clk,
  input  logic                                                stall,
  input  logic                                                scan_en,
  input  logic                                                pipe_active,
  input  logic [5:0][6:0]                                     taps,
  input  logic [255:0]                                        fm0_rdata,
  input  logic [255:0]                                        fm1_rdata,
  input  logic [8:0]                                          row_select,
  input  logic                                                row_load,
  input  logic                                                lower_load,
  input  logic [kpn_pkg::groups(COLUMNS)+1:0]                 weight_select_upper,
  input  logic [kpn_pkg::groups(COLUMNS)+1:0]                 weight_select_lower,
  input  logic                                                full_mode,
  input  logic [31:0]                                         word_clk,
  input  logic [63:0]                                         load_data,
  output logic [COLUMNS-1:0][16:0]                            upper_sum,
  output logic [COLUMNS-1:0][17:0]                            lower_sum
);

  localparam int GROUPS = kpn_pkg::groups(COLUMNS);
  localparam int SLOTS  = GROUPS + 2;

  // --------------------------------------------------------------------------
  // Weight placement in the weight words
  // --------------------------------------------------------------------------

  // Byte index of a weight within the L1, L2 or logit list, or -1 if unused
  function automatic int weight_byte(input int slot, input int row, input int column);
    int logit;
    if (slot == 0) begin
      return (row < 6 && column < kpn_pkg::CHANNELS) ? 6 * column + row : -1;
    end
    if (row >= 4) begin
      return -1;
    end
    if (slot == 1) begin
      return (column < kpn_pkg::CHANNELS) ? 4 * column + row : -1;
    end
    logit = (slot - 2) * COLUMNS + column;
    return (logit < kpn_pkg::TAPS) ? 4 * logit + row : -1;
  endfunction

  function automatic int weight_word(input int slot, input int row, input int column);
    int first;
    first = (slot == 0) ? kpn_pkg::WM_L1_WEIGHT :
            (slot == 1) ? kpn_pkg::WM_L2_WEIGHT : kpn_pkg::WM_LOGIT_WEIGHT;
    return first + weight_byte(slot, row, column) / 8;
  endfunction

  function automatic logic [9:0] own_slots(input int row, input int column);
    logic [9:0] mask;
    mask = '0;
    for (int s = 0; s < SLOTS; s++) begin
      mask[s] = (weight_byte(s, row, column) >= 0);
    end
    return mask;
  endfunction

  // --------------------------------------------------------------------------
  // Row broadcast registers
  // --------------------------------------------------------------------------

  logic [3:0][6:0] upper_next;
  logic [3:0][6:0] stage_next;
  logic [3:0][6:0] upper_row_q;
  logic [3:0][6:0] stage_q;
  logic [3:0][6:0] lower_row_q;
  logic            row_clk;
  logic            lower_row_clk;

  // Row sources
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      upper_next[i] = taps[i] & {7{row_select[0]}};
      stage_next[i] = (i < 2) ? taps[4+i] & {7{row_select[0]}} : '0;
      for (int j = 0; j < 4; j++) begin
        upper_next[i] = upper_next[i]
                      | (fm0_rdata[64*j+8*i +: 7] & {7{row_select[1+j]}})
                      | (fm1_rdata[64*j+8*i +: 7] & {7{row_select[5+j]}});
        stage_next[i] = stage_next[i]
                      | (fm0_rdata[64*j+32+8*i +: 7] & {7{row_select[1+j]}})
                      | (fm1_rdata[64*j+32+8*i +: 7] & {7{row_select[5+j]}});
      end
    end
  end

  kpn_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load & ~stall),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    upper_row_q <= upper_next;
    stage_q     <= stage_next;
  end

  // Rows 4-7 run one cycle behind rows 0-3
  kpn_clock_gate u_lower_row_gate (
    .clk         (clk),
    .enable      (lower_load & ~stall),
    .test_enable (scan_en),
    .gated_clk   (lower_row_clk)
  );

  always_ff @(posedge lower_row_clk) begin
    lower_row_q <= stage_q;
  end

  // --------------------------------------------------------------------------
  // Columns
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < COLUMNS; k++) begin : g_column
    logic                          upper_clk;
    logic                          lower_clk;
    logic signed [14:0]            product [kpn_pkg::ROWS];
    logic [3:0][SLOTS-1:0][7:0]    upper_bank;
    logic signed [16:0]            cut_q;
    logic signed [17:0]            lower_q;
    logic signed [16:0]            upper_total;
    logic signed [17:0]            lower_total;

    kpn_clock_gate u_upper_gate (
      .clk         (clk),
      .enable      (pipe_active & ~stall),
      .test_enable (scan_en),
      .gated_clk   (upper_clk)
    );

    kpn_clock_gate u_lower_gate (
      .clk         (clk),
      .enable      (pipe_active & ~stall),
      .test_enable (scan_en),
      .gated_clk   (lower_clk)
    );

    // Processing elements
    for (genvar i = 0; i < kpn_pkg::ROWS; i++) begin : g_row
      logic [SLOTS-1:0]      weight_clk;
      logic [SLOTS-1:0][7:0] weight_load;
      logic [SLOTS-1:0][7:0] bank;

      for (genvar s = 0; s < SLOTS; s++) begin : g_slot
        if (weight_byte(s, i, k) >= 0) begin : g_used
          assign weight_clk[s]  = word_clk[weight_word(s, i, k)];
          assign weight_load[s] = load_data[8*(weight_byte(s, i, k) % 8) +: 8];
        end else begin : g_unused
          assign weight_clk[s]  = 1'b0;
          assign weight_load[s] = '0;
        end
      end

      if (i < 4) begin : g_upper
        kpn_pe #(
          .SLOTS        (SLOTS),
          .OWN_SLOTS    (own_slots(i, k)),
          .SHARED_SLOTS ('0)
        ) u_pe (
          .clk          (upper_clk),
          .weight_clk   (weight_clk),
          .weight_load  (weight_load),
          .partner_bank ('0),
          .bank         (bank),
          .select       (weight_select_upper),
          .activation   (upper_row_q[i]),
          .product      (product[i])
        );

        assign upper_bank[i] = bank;
      end else begin : g_lower
        // L2 and logit weights are those of the PE four rows up
        kpn_pe #(
          .SLOTS        (SLOTS),
          .OWN_SLOTS    (own_slots(i, k)),
          .SHARED_SLOTS (10'h3FE)
        ) u_pe (
          .clk          (lower_clk),
          .weight_clk   (weight_clk),
          .weight_load  (weight_load),
          .partner_bank (upper_bank[i-4]),
          .bank         (bank),
          .select       (weight_select_lower),
          .activation   (lower_row_q[i-4]),
          .product      (product[i])
        );
      end
    end

    // Upper half-column sum into the cut register
    assign upper_total = 17'(product[0]) + 17'(product[1]) + 17'(product[2]) + 17'(product[3]);

    always_ff @(posedge upper_clk) begin
      cut_q <= upper_total;
    end

    // Lower half-column sum, joined to the cut in full mode
    assign lower_total = (full_mode ? 18'(cut_q) : 18'sd0)
                       + 18'(product[4]) + 18'(product[5]) + 18'(product[6]) + 18'(product[7]);

    always_ff @(posedge lower_clk) begin
      lower_q <= lower_total;
    end

    assign upper_sum[k] = cut_q;
    assign lower_sum[k] = lower_q;
  end

endmodule
