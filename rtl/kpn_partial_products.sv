// ============================================================================
// kpn_partial_products.sv : shifted partial products of an unsigned multiply
// ============================================================================
module kpn_partial_products #(
  parameter int MULTIPLICAND_WIDTH = 16,
  parameter int MULTIPLIER_WIDTH   = 12,
  parameter int WIDTH              = 28
) (
  input  logic [MULTIPLICAND_WIDTH-1:0]          multiplicand,
  input  logic [MULTIPLIER_WIDTH-1:0]            multiplier,
  output logic [MULTIPLIER_WIDTH-1:0][WIDTH-1:0] rows
);

  for (genvar i = 0; i < MULTIPLIER_WIDTH; i++) begin : g_row
    logic [WIDTH-1:0] selected;

    assign selected = WIDTH'(multiplicand & {MULTIPLICAND_WIDTH{multiplier[i]}});
    assign rows[i]  = selected << i;
  end

endmodule
