// ============================================================================
// kpn_softmax.sv : two-lane softmax from logits to kernel taps
// ============================================================================
module kpn_softmax #(
  parameter int COLUMNS = 4
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      stall,
  input  logic                      scan_en,
  input  logic [1:0]                lane_valid,
  input  logic [1:0][2:0]           lane_group,
  input  logic [1:0][COLUMNS*8-1:0] lane_logits,
  input  logic [1:0]                lane_last,
  output logic                      tap_valid,
  output logic                      tap_first,
  output logic                      tap_final,
  output logic                      tap_last,
  output logic [1:0][4:0][15:0]     tap_values
);

  localparam int GROUPS = kpn_pkg::groups(COLUMNS);
  localparam int TAPS   = kpn_pkg::TAPS;
  localparam int KERNEL = 5;

  // Stages, counted from the cycle lane 1 carries its last group
  localparam int DIFFERENCE_STAGE = 1;
  localparam int SUM_STAGE        = 2;
  localparam int TOTAL_STAGE      = 3;
  localparam int DIVIDE_STAGE     = 4;
  localparam int EXPAND_STAGE     = 9;
  localparam int MULTIPLY_STAGE   = 10;
  localparam int TAP_STAGE        = 11;
  localparam int OUTPUT_STAGE     = 12;
  localparam int DEPTH            = OUTPUT_STAGE + KERNEL - 1;

  localparam int SUM_WIDTH   = 21;
  localparam int SUM_VECTORS = 4;
  localparam int TAP_WIDTH   = 32;

  // Pad columns of the last group carry no logit
  localparam int LAST_COLUMNS = TAPS - (GROUPS - 1) * COLUMNS;

  // Storage stage that row u of the differences sits in when it is expanded
  function automatic int row_store(input int u);
    return (EXPAND_STAGE + u - DIFFERENCE_STAGE - 1) / GROUPS;
  endfunction

  localparam int STORES = row_store(KERNEL - 1) + 1;

  logic [1:0][COLUMNS*8-1:0] group_logits;
  logic                      in_valid;
  logic [2:0]                in_group;
  logic                      in_final;
  logic [DEPTH:1]            valid_q;
  logic [DEPTH:1]            last_q;
  logic                      control_clk;

  assign in_valid = lane_valid[1];
  assign in_group = lane_group[1];
  assign in_final = in_valid & (in_group == 3'(GROUPS - 1));

  // ==========================================================================
  // Control pipeline
  // ==========================================================================
  kpn_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (~stall | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      valid_q <= '0;
      last_q  <= '0;
    end else begin
      valid_q <= {valid_q[DEPTH-1:1], in_final};
      last_q  <= {last_q[DEPTH-1:1], in_final & lane_last[1]};
    end
  end

  // ==========================================================================
  // Logit capture
  // ==========================================================================

  // Lane 0 runs one cycle behind its input so that both lanes share one pipeline
  logic [COLUMNS*8-1:0] early_logits_q;
  logic                 early_clk;

  kpn_clock_gate u_early_gate (
    .clk         (clk),
    .enable      (lane_valid[0] & ~stall),
    .test_enable (scan_en),
    .gated_clk   (early_clk)
  );

  always_ff @(posedge early_clk) begin
    early_logits_q <= lane_logits[0];
  end

  assign group_logits[0] = early_logits_q;
  assign group_logits[1] = lane_logits[1];

  // Group registers
  logic [1:0][TAPS-1:0][7:0] logit;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int COUNT = (g == GROUPS - 1) ? LAST_COLUMNS : COLUMNS;

    logic                       group_clk;
    logic [1:0][COUNT-1:0][7:0] logit_q;

    kpn_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid & (in_group == 3'(g)) & ~stall),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int l = 0; l < 2; l++) begin
        logit_q[l] <= group_logits[l][COUNT*8-1:0];
      end
    end

    for (genvar l = 0; l < 2; l++) begin : g_lane
      for (genvar k = 0; k < COUNT; k++) begin : g_column
        assign logit[l][g*COLUMNS+k] = logit_q[l][k];
      end
    end
  end

  // ==========================================================================
  // Running maximum
  // ==========================================================================
  function automatic logic signed [7:0] larger(input logic signed [7:0] first,
                                               input logic signed [7:0] second);
    return (first > second) ? first : second;
  endfunction

  logic [1:0][7:0] maximum_q;
  logic            maximum_clk;
  logic [1:0][7:0] running;

  for (genvar l = 0; l < 2; l++) begin : g_maximum
    logic signed [7:0] candidate [8];

    // Balanced tree over the new columns and the running value
    always_comb begin
      for (int k = 0; k < 8; k++) begin
        candidate[k] = -8'sd128;
      end
      for (int k = 0; k < COLUMNS; k++) begin
        if (k < LAST_COLUMNS || in_group != 3'(GROUPS - 1)) begin
          candidate[k] = group_logits[l][8*k+:8];
        end
      end
      if (in_group != 3'd0) begin
        candidate[COLUMNS] = maximum_q[l];
      end
      for (int width = 4; width >= 1; width = width / 2) begin
        for (int k = 0; k < width; k++) begin
          candidate[k] = larger(candidate[2*k], candidate[2*k+1]);
        end
      end
      running[l] = candidate[0];
    end
  end

  kpn_clock_gate u_maximum_gate (
    .clk         (clk),
    .enable      (in_valid & ~stall),
    .test_enable (scan_en),
    .gated_clk   (maximum_clk)
  );

  always_ff @(posedge maximum_clk) begin
    maximum_q <= running;
  end

  // ==========================================================================
  // Differences and their storage
  // ==========================================================================
  logic [KERNEL-1:0][1:0][KERNEL-1:0][7:0] difference;
  logic [STORES-1:0]                       store_clk;

  // The difference is at most 254, so 8 bits hold it without sign
  for (genvar u = 0; u < KERNEL; u++) begin : g_difference
    for (genvar l = 0; l < 2; l++) begin : g_lane
      for (genvar v = 0; v < KERNEL; v++) begin : g_column
        assign difference[u][l][v] = maximum_q[l] - logit[l][KERNEL*u+v];
      end
    end
  end

  for (genvar s = 0; s < STORES; s++) begin : g_store_gate
    kpn_clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_q[DIFFERENCE_STAGE+s*GROUPS] & ~stall),
      .test_enable (scan_en),
      .gated_clk   (store_clk[s])
    );
  end

  // Each row stays only until its expand stage
  logic [KERNEL-1:0][1:0][KERNEL-1:0][7:0] stored;
  logic [KERNEL-1:0][1:0][KERNEL-1:0][7:0] expand_source;

  for (genvar u = 0; u < KERNEL; u++) begin : g_row
    for (genvar s = 0; s <= row_store(u); s++) begin : g_store
      logic [1:0][KERNEL-1:0][7:0] row_q;

      if (s == 0) begin : g_first
        always_ff @(posedge store_clk[0]) begin
          row_q <= difference[u];
        end
      end else begin : g_next
        always_ff @(posedge store_clk[s]) begin
          row_q <= g_store[s-1].row_q;
        end
      end
    end

    assign stored[u]        = g_store[0].row_q;
    assign expand_source[u] = g_store[row_store(u)].row_q;
  end

  // ==========================================================================
  // Exponent sum
  // ==========================================================================
  logic [1:0][SUM_VECTORS-1:0][SUM_WIDTH-1:0] sum_q;
  logic [1:0][SUM_WIDTH-1:0]                  total_q;
  logic                                       sum_clk;
  logic                                       total_clk;

  kpn_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (valid_q[SUM_STAGE] & ~stall),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  kpn_clock_gate u_total_gate (
    .clk         (clk),
    .enable      (valid_q[TOTAL_STAGE] & ~stall),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  for (genvar l = 0; l < 2; l++) begin : g_sum
    logic [TAPS-1:0][SUM_WIDTH-1:0]        exponent;
    logic [SUM_VECTORS-1:0][SUM_WIDTH-1:0] partial;
    logic [1:0][SUM_WIDTH-1:0]             pair;

    for (genvar u = 0; u < KERNEL; u++) begin : g_row
      for (genvar v = 0; v < KERNEL; v++) begin : g_column
        logic [15:0] value;

        kpn_exponent u_exponent (
          .difference (stored[u][l][v]),
          .value      (value)
        );

        assign exponent[KERNEL*u+v] = SUM_WIDTH'(value);
      end
    end

    kpn_csa_tree #(
      .INPUTS  (TAPS),
      .WIDTH   (SUM_WIDTH),
      .OUTPUTS (SUM_VECTORS)
    ) u_first_tree (
      .operands (exponent),
      .vectors  (partial)
    );

    always_ff @(posedge sum_clk) begin
      sum_q[l] <= partial;
    end

    kpn_csa_tree #(
      .INPUTS  (SUM_VECTORS),
      .WIDTH   (SUM_WIDTH),
      .OUTPUTS (2)
    ) u_second_tree (
      .operands (sum_q[l]),
      .vectors  (pair)
    );

    always_ff @(posedge total_clk) begin
      total_q[l] <= pair[0] + pair[1];
    end
  end

  // ==========================================================================
  // Reciprocal
  // ==========================================================================
  logic [1:0][16:0] reciprocal;

  kpn_reciprocal u_reciprocal (
    .clk         (clk),
    .stall       (stall),
    .scan_en     (scan_en),
    .stage_valid (valid_q[DIVIDE_STAGE+5:DIVIDE_STAGE]),
    .total       (total_q),
    .reciprocal  (reciprocal)
  );

  // ==========================================================================
  // Taps, one kernel row per cycle
  // ==========================================================================
  logic [KERNEL-1:0]                              expand_select;
  logic [1:0][KERNEL-1:0][7:0]                    expand_row;
  logic [1:0][KERNEL-1:0][15:0]                   expand_q;
  logic [1:0][KERNEL-1:0][1:0][TAP_WIDTH-1:0]     multiply_q;
  logic [1:0][KERNEL-1:0][15:0]                   tap_q;
  logic                                           expand_clk;
  logic                                           multiply_clk;
  logic                                           tap_clk;

  assign expand_select = valid_q[EXPAND_STAGE+KERNEL-1:EXPAND_STAGE];

  always_comb begin
    expand_row = '0;
    for (int u = 0; u < KERNEL; u++) begin
      expand_row = expand_row | ({$bits(expand_row){expand_select[u]}} & expand_source[u]);
    end
  end

  kpn_clock_gate u_expand_gate (
    .clk         (clk),
    .enable      ((|expand_select) & ~stall),
    .test_enable (scan_en),
    .gated_clk   (expand_clk)
  );

  kpn_clock_gate u_multiply_gate (
    .clk         (clk),
    .enable      ((|valid_q[MULTIPLY_STAGE+KERNEL-1:MULTIPLY_STAGE]) & ~stall),
    .test_enable (scan_en),
    .gated_clk   (multiply_clk)
  );

  kpn_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      ((|valid_q[TAP_STAGE+KERNEL-1:TAP_STAGE]) & ~stall),
    .test_enable (scan_en),
    .gated_clk   (tap_clk)
  );

  for (genvar l = 0; l < 2; l++) begin : g_tap_lane
    for (genvar v = 0; v < KERNEL; v++) begin : g_column
      logic [15:0]                value;
      logic [15:0][TAP_WIDTH-1:0] rows;
      logic [1:0][TAP_WIDTH-1:0]  pair;
      logic [TAP_WIDTH-1:0]       product;

      // Expand
      kpn_exponent u_exponent (
        .difference (expand_row[l][v]),
        .value      (value)
      );

      always_ff @(posedge expand_clk) begin
        expand_q[l][v] <= value;
      end

      // Multiply, first cycle to carry-save form
      kpn_partial_products #(
        .MULTIPLICAND_WIDTH (17),
        .MULTIPLIER_WIDTH   (16),
        .WIDTH              (TAP_WIDTH)
      ) u_products (
        .multiplicand (reciprocal[l]),
        .multiplier   (expand_q[l][v]),
        .rows         (rows)
      );

      kpn_csa_tree #(
        .INPUTS  (16),
        .WIDTH   (TAP_WIDTH),
        .OUTPUTS (2)
      ) u_tree (
        .operands (rows),
        .vectors  (pair)
      );

      always_ff @(posedge multiply_clk) begin
        multiply_q[l][v] <= pair;
      end

      // Second cycle, carry resolve and truncate
      assign product = multiply_q[l][v][0] + multiply_q[l][v][1];

      always_ff @(posedge tap_clk) begin
        tap_q[l][v] <= product[TAP_WIDTH-1:16];
      end
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  assign tap_valid  = |valid_q[DEPTH:OUTPUT_STAGE];
  assign tap_first  = valid_q[OUTPUT_STAGE];
  assign tap_final  = valid_q[DEPTH];
  assign tap_last   = last_q[DEPTH];
  assign tap_values = tap_q;

endmodule
