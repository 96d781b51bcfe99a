// ============================================================================
// kpn_pe.sv : one processing element of the MAC array
// ============================================================================
module kpn_pe #(
  parameter int         SLOTS        = 7,
  parameter logic [9:0] OWN_SLOTS    = '1,
  parameter logic [9:0] SHARED_SLOTS = '0
) (
  input  logic                   clk,
  input  logic [SLOTS-1:0]       weight_clk,
  input  logic [SLOTS-1:0][7:0]  weight_load,
  input  logic [SLOTS-1:0][7:0]  partner_bank,
  output logic [SLOTS-1:0][7:0]  bank,
  input  logic [SLOTS-1:0]       select,
  input  logic [6:0]             activation,
  output logic signed [14:0]     product
);

  logic        [7:0]  weight;
  logic signed [15:0] full_product;

  // Weight slots
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    if (OWN_SLOTS[s]) begin : g_own
      logic [7:0] weight_q;

      always_ff @(posedge weight_clk[s]) begin
        weight_q <= weight_load[s];
      end

      assign bank[s] = weight_q;
    end else if (SHARED_SLOTS[s]) begin : g_shared
      assign bank[s] = partner_bank[s];
    end else begin : g_none
      assign bank[s] = '0;
    end
  end

  // Weight select
  always_comb begin
    weight = '0;
    for (int s = 0; s < SLOTS; s++) begin
      weight = weight | (bank[s] & {8{select[s]}});
    end
  end

  // Product register
  assign full_product = $signed(weight) * $signed({1'b0, activation});

  always_ff @(posedge clk) begin
    product <= full_product[14:0];
  end

endmodule
