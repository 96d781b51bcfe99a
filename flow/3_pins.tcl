# ==============================================================================
# 3_pins.tcl : ports by interface and edge
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_stage 2_macros
setup_timing

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width   [ord::dbu_to_microns [$die xMax]]
set centre      [expr {$die_width / 2}]

# The edge pins stay below the memory row, level with the logic band.
set band_top 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set band_top [expr {min($band_top, [ord::dbu_to_microns [[$inst getBBox] yMin]])}]
    }
}
set band_top    [expr {$band_top - $macro_halo_y}]
set band_bottom [ord::dbu_to_microns [$core yMin]]

# ------------------------------------------------------------------------------
# Clock and reset, south centre
# ------------------------------------------------------------------------------
set south [ord::dbu_to_microns [$die yMin]]
place_pin -pin_name clk     -layer $pin_layer_south -location [list $centre $south] -force_to_die_boundary
place_pin -pin_name rst_n   -layer $pin_layer_south -location [list [expr {$centre + 1.0}] $south] -force_to_die_boundary
place_pin -pin_name pclk    -layer $pin_layer_south -location [list [expr {$centre - 3.0}] $south] -force_to_die_boundary
place_pin -pin_name presetn -layer $pin_layer_south -location [list [expr {$centre - 4.0}] $south] -force_to_die_boundary

# ------------------------------------------------------------------------------
# Input stream, west
# ------------------------------------------------------------------------------
set_io_pin_constraint -region left:$band_bottom-$band_top -group -order -pin_names \
    [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid s_axis_tready}]

# ------------------------------------------------------------------------------
# Output stream, east
# ------------------------------------------------------------------------------
set_io_pin_constraint -region right:$band_bottom-$band_top -group -order -pin_names \
    [get_ports {m_axis_tdata[*] m_axis_tlast m_axis_tvalid m_axis_tready}]

# ------------------------------------------------------------------------------
# APB, south west of the clocks
# ------------------------------------------------------------------------------
set apb_left  [expr {$centre - 6.0 - $apb_span}]
set apb_right [expr {$centre - 6.0}]
set_io_pin_constraint -region bottom:$apb_left-$apb_right -pin_names \
    [get_ports {psel penable pwrite paddr[*] pwdata[*] prdata[*] pready pslverr irq}]

# ------------------------------------------------------------------------------
# Scan, south east of the clocks
# ------------------------------------------------------------------------------
set scan_left  [expr {$centre + 4.0}]
set scan_right [expr {$centre + 4.0 + $scan_span}]
set_io_pin_constraint -region bottom:$scan_left-$scan_right -pin_names \
    [get_ports {scan_en scan_mode scan_in[*] scan_out[*]}]

place_pins -hor_layers $pin_layer_edge -ver_layers $pin_layer_south

save_stage 3_pins
