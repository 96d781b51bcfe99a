# ==============================================================================
# settings_kpn_c5.tcl : layout settings of the five-column grade
# ==============================================================================

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------
# The outline was sized for 54% utilization at an aspect ratio of 1.6 from
# the grade's trial synthesis and is frozen.
set core_width         229.23
set core_height        142.56
set core_margin        2.16
set tap_distance       25

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# Row cut around each memory, sideways (pin access) and below, and the
# channels between the memories of the row
set macro_halo_x       4.0
set macro_halo_y       2.0
set input_channel      24.0
set feature_channel    30.0
set weight_channel     13.0
# Shorter row pieces cannot hold their own taps and are dropped
set least_row_gap      14.0

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------
set pin_layer_edge     M4
set pin_layer_south    M5
set apb_span           60.0
set scan_span          40.0

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------
set signal_bottom      M2
set signal_top         M7
set clock_bottom       M4
set supply_top         M9

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# Chains of clk flops; one more chain takes the pclk flops
set core_chains        7

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
set place_density      0.62

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_max_skew     30
set setup_margin       0
set hold_margin        25
set shift_hold_margin  15
set eco_hold_margin    10
set slew_margin        15
