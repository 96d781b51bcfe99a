// ============================================================================
// kpn_kernel_apply.sv : two-lane kernel products, sum and rounding
// ============================================================================
module kpn_kernel_apply #(
  parameter int COLUMNS = 4
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  stall,
  input  logic                  scan_en,
  input  logic                  tap_valid,
  input  logic                  tap_first,
  input  logic                  tap_final,
  input  logic                  tap_last,
  input  logic [1:0][4:0][15:0] tap_values,
  input  logic [71:0]           win_row,
  input  logic                  win_row_valid,
  output logic                  out_valid,
  output logic [23:0]           out_data,
  output logic                  out_last
);

  localparam int KERNEL          = 5;
  localparam int PIXEL_WIDTH     = 12;
  localparam int WIDTH           = 28;
  localparam int PRODUCT_VECTORS = 6;

  // Tap row 0 leaves the softmax this many cycles after lane 1's last group
  localparam int TAP_DELAY    = 12;
  localparam int WINDOW_DELAY = kpn_pkg::groups(COLUMNS) + TAP_DELAY
                                - kpn_pkg::win_row_delay(COLUMNS);

  localparam logic [WIDTH-1:0] ROUNDING = WIDTH'(1) << 15;

  logic                    control_clk;
  logic [WINDOW_DELAY-1:0] window_valid;
  logic                    product_valid_q;
  logic                    product_first_q;
  logic                    product_final_q;
  logic                    product_last_q;
  logic                    sum_ready_q;
  logic                    sum_last_q;
  logic                    out_valid_q;
  logic                    out_last_q;

  // ==========================================================================
  // Control pipeline
  // ==========================================================================
  kpn_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (~stall | rst),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  assign window_valid[0] = win_row_valid;

  if (WINDOW_DELAY > 1) begin : g_window_valid
    logic [WINDOW_DELAY-1:1] window_valid_q;

    assign window_valid[WINDOW_DELAY-1:1] = window_valid_q;

    always_ff @(posedge control_clk) begin
      if (rst) begin
        window_valid_q <= '0;
      end else begin
        window_valid_q <= window_valid[WINDOW_DELAY-2:0];
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      product_valid_q <= 1'b0;
      product_first_q <= 1'b0;
      product_final_q <= 1'b0;
      product_last_q  <= 1'b0;
      sum_ready_q     <= 1'b0;
      sum_last_q      <= 1'b0;
      out_valid_q     <= 1'b0;
      out_last_q      <= 1'b0;
    end else begin
      product_valid_q <= tap_valid;
      product_first_q <= tap_first;
      product_final_q <= tap_final;
      product_last_q  <= tap_final & tap_last;
      sum_ready_q     <= product_final_q;
      sum_last_q      <= product_last_q;
      out_valid_q     <= sum_ready_q;
      out_last_q      <= sum_last_q;
    end
  end

  // ==========================================================================
  // Window rows, delayed to meet their taps
  // ==========================================================================
  for (genvar k = 0; k < WINDOW_DELAY; k++) begin : g_window
    logic        window_clk;
    logic [71:0] row_q;

    kpn_clock_gate u_gate (
      .clk         (clk),
      .enable      (window_valid[k] & ~stall),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    if (k == 0) begin : g_first
      always_ff @(posedge window_clk) begin
        row_q <= win_row;
      end
    end else begin : g_next
      always_ff @(posedge window_clk) begin
        row_q <= g_window[k-1].row_q;
      end
    end
  end

  logic [71:0] window;

  assign window = g_window[WINDOW_DELAY-1].row_q;

  // ==========================================================================
  // Products, sum and rounding
  // ==========================================================================
  logic product_clk;
  logic sum_clk;
  logic out_clk;

  kpn_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (tap_valid & ~stall),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  kpn_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (product_valid_q & ~stall),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  kpn_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (sum_ready_q & ~stall),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  logic [1:0][PIXEL_WIDTH-1:0] result_q;

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [KERNEL*PIXEL_WIDTH-1:0][WIDTH-1:0] rows;
    logic [PRODUCT_VECTORS-1:0][WIDTH-1:0]    products;
    logic [PRODUCT_VECTORS-1:0][WIDTH-1:0]    product_q;
    logic [1:0][WIDTH-1:0]                    carried;
    logic [1:0][WIDTH-1:0]                    accumulated;
    logic [1:0][WIDTH-1:0]                    sum_q;
    logic [WIDTH-1:0]                         total;

    // Lane 0 takes window pixels 0 to 4, lane 1 pixels 1 to 5
    for (genvar v = 0; v < KERNEL; v++) begin : g_tap
      kpn_partial_products #(
        .MULTIPLICAND_WIDTH (16),
        .MULTIPLIER_WIDTH   (PIXEL_WIDTH),
        .WIDTH              (WIDTH)
      ) u_products (
        .multiplicand (tap_values[l][v]),
        .multiplier   (window[PIXEL_WIDTH*(l+v)+:PIXEL_WIDTH]),
        .rows         (rows[PIXEL_WIDTH*v+:PIXEL_WIDTH])
      );
    end

    kpn_csa_tree #(
      .INPUTS  (KERNEL * PIXEL_WIDTH),
      .WIDTH   (WIDTH),
      .OUTPUTS (PRODUCT_VECTORS)
    ) u_product_tree (
      .operands (rows),
      .vectors  (products)
    );

    always_ff @(posedge product_clk) begin
      product_q <= products;
    end

    // Row 0 starts from the rounding constant instead of the previous sum
    assign carried[0] = product_first_q ? ROUNDING : sum_q[0];
    assign carried[1] = product_first_q ? '0 : sum_q[1];

    kpn_csa_tree #(
      .INPUTS  (PRODUCT_VECTORS + 2),
      .WIDTH   (WIDTH),
      .OUTPUTS (2)
    ) u_sum_tree (
      .operands ({carried, product_q}),
      .vectors  (accumulated)
    );

    always_ff @(posedge sum_clk) begin
      sum_q <= accumulated;
    end

    // No clamp is needed: the truncated taps add up to at most 2^16, so the
    // rounded result never exceeds 4095
    assign total = sum_q[0] + sum_q[1];

    always_ff @(posedge out_clk) begin
      result_q[l] <= total[WIDTH-1:16];
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================
  assign out_valid = out_valid_q;
  assign out_data  = {result_q[1], result_q[0]};
  assign out_last  = out_last_q;

endmodule
