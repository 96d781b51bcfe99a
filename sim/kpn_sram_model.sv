// ============================================================================
// kpn_sram_model.sv : behaviour of a single-port 256-word macro
// ============================================================================
module kpn_sram_model #(
  parameter int BITS = 128
) (
  input  logic            clk,
  input  logic            ce_in,
  input  logic            we_in,
  input  logic [7:0]      addr_in,
  input  logic [BITS-1:0] wd_in,
  output logic [BITS-1:0] rd_out
);

  logic [BITS-1:0] mem [256];

  // Contents start unknown
  initial begin
    for (int i = 0; i < 256; i++) begin
      mem[i] = 'x;
    end
  end

  // Write overwrites; a read gives the old word; output is unknown when idle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
