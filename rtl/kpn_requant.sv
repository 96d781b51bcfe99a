// ============================================================================
// kpn_requant.sv : scale, round, saturate and clamp one column sum
// ============================================================================
module kpn_requant #(
  parameter int         SLOTS        = 7,
  parameter int         ACC_BITS     = 18,
  parameter logic [9:0] OWN_SLOTS    = '1,
  parameter logic [9:0] SHARED_SLOTS = '0
) (
  input  logic                        clk,
  input  logic                        stall,
  input  logic                        scan_en,
  input  logic                        pipe_active,
  input  logic [SLOTS-1:0]            mult_clk,
  input  logic [SLOTS-1:0]            shift_clk,
  input  logic [SLOTS-1:0][15:0]      mult_load,
  input  logic [SLOTS-1:0][4:0]       shift_load,
  input  logic [SLOTS-1:0][20:0]      partner_bank,
  output logic [SLOTS-1:0][20:0]      bank,
  input  logic [SLOTS-1:0]            select,
  input  logic                        relu,
  input  logic signed [ACC_BITS-1:0]  acc,
  output logic signed [7:0]           result
);

  localparam int PART_BITS = ACC_BITS + 9;
  localparam int SUM_BITS  = ACC_BITS + 18;

  logic                        pipe_clk;
  logic [15:0]                 mult;
  logic [4:0]                  shift;
  logic signed [PART_BITS-1:0] low_q;
  logic signed [PART_BITS-1:0] high_q;
  logic                        negative_q;
  logic [4:0]                  shift1_q;
  logic                        relu1_q;
  logic signed [SUM_BITS-1:0]  product;
  logic signed [SUM_BITS-1:0]  rounding;
  logic signed [SUM_BITS-1:0]  sum_q;
  logic [4:0]                  shift2_q;
  logic                        relu2_q;
  logic signed [SUM_BITS-1:0]  scaled;
  logic [SUM_BITS-1:0]         upper_mask;
  logic                        overflow;
  logic signed [7:0]           clamped;

  // Scale slots
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    if (OWN_SLOTS[s]) begin : g_own
      logic [15:0] mult_q;
      logic [4:0]  shift_q;

      always_ff @(posedge mult_clk[s]) begin
        mult_q <= mult_load[s];
      end

      always_ff @(posedge shift_clk[s]) begin
        shift_q <= shift_load[s];
      end

      assign bank[s] = {mult_q, shift_q};
    end else if (SHARED_SLOTS[s]) begin : g_shared
      assign bank[s] = partner_bank[s];
    end else begin : g_none
      assign bank[s] = '0;
    end
  end

  // Scale select
  always_comb begin
    mult  = '0;
    shift = '0;
    for (int s = 0; s < SLOTS; s++) begin
      mult  = mult  | (bank[s][20:5] & {16{select[s]}});
      shift = shift | (bank[s][4:0]  & {5{select[s]}});
    end
  end

  kpn_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_active & ~stall),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Partial products of the multiplier halves
  always_ff @(posedge pipe_clk) begin
    low_q      <= acc * $signed({1'b0, mult[7:0]});
    high_q     <= acc * $signed({1'b0, mult[15:8]});
    negative_q <= acc[ACC_BITS-1] & (mult != 16'd0);
    shift1_q   <= shift;
    relu1_q    <= relu;
  end

  // Product and rounding constant
  assign product  = SUM_BITS'(low_q) + (SUM_BITS'(high_q) <<< 8);
  assign rounding = (shift1_q == 5'd0) ? '0
                  : (SUM_BITS'(1) << (shift1_q - 5'd1)) - SUM_BITS'(negative_q);

  always_ff @(posedge pipe_clk) begin
    sum_q    <= product + rounding;
    shift2_q <= shift1_q;
    relu2_q  <= relu1_q;
  end

  // Only the low byte of the shifted sum is formed. The sum overflows the byte
  // unless its bits from s+7 up all match the sign.
  assign scaled     = sum_q >>> shift2_q;
  assign upper_mask = {SUM_BITS{1'b1}} << (6'(shift2_q) + 6'd7);
  assign overflow   = |((sum_q ^ {SUM_BITS{sum_q[SUM_BITS-1]}}) & upper_mask);

  always_comb begin
    if (overflow) begin
      clamped = sum_q[SUM_BITS-1] ? -8'sd127 : 8'sd127;
    end else if (scaled[7:0] == 8'h80) begin
      clamped = -8'sd127;
    end else begin
      clamped = scaled[7:0];
    end
    if (relu2_q && clamped[7]) begin
      clamped = 8'sd0;
    end
  end

  always_ff @(posedge pipe_clk) begin
    result <= clamped;
  end

endmodule
