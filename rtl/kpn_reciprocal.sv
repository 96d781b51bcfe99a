// ============================================================================
// kpn_reciprocal.sv : pipelined radix-8 reciprocal of two exponent sums
// ============================================================================
module kpn_reciprocal (
  input  logic             clk,
  input  logic             stall,
  input  logic             scan_en,
  input  logic [5:0]       stage_valid,
  input  logic [1:0][20:0] total,
  output logic [1:0][16:0] reciprocal
);

  localparam int STAGES = 6;

  // The sum is at least 2^16 - 1, so the first digit of 2^32 / S comes from 2^17 alone
  localparam logic [22:0] FIRST_PARTIAL = 23'd131072;

  logic [STAGES-1:0] stage_clk;

  for (genvar s = 0; s < STAGES; s++) begin : g_gate
    kpn_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_valid[s] & ~stall),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  for (genvar l = 0; l < 2; l++) begin : g_lane

    // First digit and odd multiples
    logic [22:0] single;
    logic [22:0] single_difference;
    logic [22:0] double_difference;
    logic [1:0]  first_digit;
    logic [20:0] first_remainder;
    logic [23:0] triple;
    logic [23:0] quintuple;
    logic [23:0] septuple;

    assign single            = 23'(total[l]);
    assign single_difference = FIRST_PARTIAL - single;
    assign double_difference = FIRST_PARTIAL - (single << 1);

    always_comb begin
      if (!double_difference[22]) begin
        first_digit     = 2'd2;
        first_remainder = double_difference[20:0];
      end else if (!single_difference[22]) begin
        first_digit     = 2'd1;
        first_remainder = single_difference[20:0];
      end else begin
        first_digit     = 2'd0;
        first_remainder = FIRST_PARTIAL[20:0];
      end
    end

    assign triple    = 24'(total[l]) + (24'(total[l]) << 1);
    assign quintuple = 24'(total[l]) + (24'(total[l]) << 2);
    assign septuple  = (24'(total[l]) << 3) - 24'(total[l]);

    // Multiples held for the remaining stages
    logic [20:0]      divisor_q;
    logic [22:0]      triple_q;
    logic [22:0]      quintuple_q;
    logic [23:0]      septuple_q;
    logic [7:1][23:0] multiple;

    always_ff @(posedge stage_clk[0]) begin
      divisor_q   <= total[l];
      triple_q    <= triple[22:0];
      quintuple_q <= quintuple[22:0];
      septuple_q  <= septuple;
    end

    assign multiple[1] = 24'(divisor_q);
    assign multiple[2] = 24'(divisor_q) << 1;
    assign multiple[3] = 24'(triple_q);
    assign multiple[4] = 24'(divisor_q) << 2;
    assign multiple[5] = 24'(quintuple_q);
    assign multiple[6] = 24'(triple_q) << 1;
    assign multiple[7] = septuple_q;

    // Digit stages
    for (genvar s = 0; s < STAGES; s++) begin : g_stage
      localparam int BITS = 2 + 3 * s;

      logic [BITS-1:0] quotient;
      logic [20:0]     remainder;
      logic [BITS-1:0] quotient_q;

      if (s == 0) begin : g_first
        assign quotient  = first_digit;
        assign remainder = first_remainder;
      end else begin : g_next
        logic [2:0] digit;

        kpn_divide_stage u_stage (
          .remainder      (g_stage[s-1].g_carry.remainder_q),
          .multiple       (multiple),
          .digit          (digit),
          .next_remainder (remainder)
        );

        assign quotient = {g_stage[s-1].quotient_q, digit};
      end

      always_ff @(posedge stage_clk[s]) begin
        quotient_q <= quotient;
      end

      // The last stage passes on no remainder
      if (s < STAGES - 1) begin : g_carry
        logic [20:0] remainder_q;

        always_ff @(posedge stage_clk[s]) begin
          remainder_q <= remainder;
        end
      end
    end

    assign reciprocal[l] = g_stage[STAGES-1].quotient_q;
  end

endmodule
