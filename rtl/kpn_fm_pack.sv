// ============================================================================
// kpn_fm_pack.sv : packs requantized channels into feature-map words
// ============================================================================
module kpn_fm_pack (
  input  logic            clk,
  input  logic            stall,
  input  logic            scan_en,
  input  logic [3:0][6:0] upper_channels,
  input  logic [3:0][6:0] lower_channels,
  input  logic [3:0]      upper_load,
  input  logic [6:0]      lower_load,
  output logic [255:0]    wdata
);

  logic [6:0][3:0][6:0] slot_q;

  // Pixel slots, the even ones fed by the upper lane in split mode
  for (genvar i = 0; i < 7; i++) begin : g_slot
    logic slot_clk;
    logic from_upper;

    if (i % 2 == 0) begin : g_even
      assign from_upper = upper_load[i/2];
    end else begin : g_odd
      assign from_upper = 1'b0;
    end

    kpn_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      ((from_upper | lower_load[i]) & ~stall),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [3:0][6:0] pixel_q;

    always_ff @(posedge slot_clk) begin
      pixel_q <= from_upper ? upper_channels : lower_channels;
    end

    assign slot_q[i] = pixel_q;
  end

  // Word assembly, pixel 7 straight from the lower lane
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      for (int k = 0; k < 4; k++) begin
        wdata[32*i+8*k +: 8] = {1'b0, (i < 7) ? slot_q[i % 7][k] : lower_channels[k]};
      end
    end
  end

endmodule
