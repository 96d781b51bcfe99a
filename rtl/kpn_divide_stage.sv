// ============================================================================
// kpn_divide_stage.sv : one radix-8 step of the reciprocal division
// ============================================================================
module kpn_divide_stage (
  input  logic [20:0]      remainder,
  input  logic [7:1][23:0] multiple,
  output logic [2:0]       digit,
  output logic [20:0]      next_remainder
);

  logic [23:0]      partial;
  logic [7:1][24:0] difference;
  logic [8:0]       fits;
  logic [7:0]       select;

  assign partial = {remainder, 3'b000};

  // Trial subtractions
  for (genvar q = 1; q <= 7; q++) begin : g_trial
    assign difference[q] = {1'b0, partial} - {1'b0, multiple[q]};
    assign fits[q]       = ~difference[q][24];
  end

  assign fits[0] = 1'b1;
  assign fits[8] = 1'b0;

  // The multiples grow with q, so fits is a thermometer code
  for (genvar q = 0; q <= 7; q++) begin : g_select
    assign select[q] = fits[q] & ~fits[q+1];
  end

  // Digit and remainder
  always_comb begin
    digit          = 3'd0;
    next_remainder = {21{select[0]}} & partial[20:0];
    for (int q = 1; q <= 7; q++) begin
      digit          = digit | ({3{select[q]}} & 3'(q));
      next_remainder = next_remainder | ({21{select[q]}} & difference[q][20:0]);
    end
  end

endmodule
