// ============================================================================
// kpn_pkg.sv : shared constants of the denoiser
// ============================================================================
package kpn_pkg;

  // Tile geometry
  localparam int TILE_SIZE     = 36;
  localparam int OUT_SIZE      = 32;
  localparam int TILE_BEATS    = 648;
  localparam int OUT_BEATS     = 512;
  localparam int IB_WORDS      = 216;
  localparam int PIXELS_PER_IB = 6;
  localparam int PIXELS_PER_FM = 8;

  // Network
  localparam int ROWS          = 8;
  localparam int TAPS          = 25;
  localparam int CHANNELS      = 4;
  localparam int GAIN_WORDS    = 32;

  // Weight word offsets within one gain
  localparam int WM_L1_WEIGHT    = 0;
  localparam int WM_L2_WEIGHT    = 3;
  localparam int WM_LOGIT_WEIGHT = 5;
  localparam int WM_MULT         = 18;
  localparam int WM_SHIFT        = 27;

  // Softmax table, round(65535 x 2^(-j/8))
  localparam logic [15:0] EXP_TABLE [8] = '{
    16'd65535, 16'd60096, 16'd55108, 16'd50534,
    16'd46340, 16'd42494, 16'd38967, 16'd35733
  };

  function automatic int groups(input int columns);
    return (TAPS + columns - 1) / columns;
  endfunction

  // Window rows reach the kernel apply this many cycles after group 0 of a pair
  function automatic int win_row_delay(input int columns);
    return groups(columns) + 10;
  endfunction

endpackage
