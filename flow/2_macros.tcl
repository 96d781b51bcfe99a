# ==============================================================================
# 2_macros.tcl : memory row along the north edge, halos and taps
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_stage 1_floorplan
setup_timing

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_left   [ord::dbu_to_microns [$core xMin]]
set core_right  [ord::dbu_to_microns [$core xMax]]
set core_top    [ord::dbu_to_microns [$core yMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]

# ------------------------------------------------------------------------------
# Memories by data flow
# ------------------------------------------------------------------------------
# Each memory is found as the macro inside its wrapper instance.
proc find_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "$wrapper.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} { error "macro of $wrapper: found [llength $found]" }
    return [lindex $found 0]
}

proc width_of {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc height_of {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

set input_0   [find_macro u_ib0]
set input_1   [find_macro u_ib1]
set feature_0 [find_macro u_fm0]
set feature_1 [find_macro u_fm1]
set weights   [find_macro u_wm]

# The fakeram pins all lie on the west edge of the LEF, so R0 faces them west
# and MY faces them east. Both keep the top edge on the core's north edge.
set input_0_left   $core_left
set input_1_left   [expr {$input_0_left + [width_of $input_0] + $input_channel}]

# The feature-map pair is centred unless that would crowd the input buffers.
set feature_pair   [expr {[width_of $feature_0] + $feature_channel + [width_of $feature_1]}]
set feature_0_left [expr {max(($core_left + $core_right - $feature_pair) / 2, \
                              $input_1_left + [width_of $input_1])}]
set feature_1_left [expr {$feature_0_left + [width_of $feature_0] + $feature_channel}]
set weights_left   [expr {$feature_1_left + [width_of $feature_1] + $weight_channel}]

if {$weights_left + [width_of $weights] > $core_right} {
    error "macro row: u_wm lies beyond the east edge"
}

set placements [list \
    $input_0   $input_0_left   MY \
    $input_1   $input_1_left   R0 \
    $feature_0 $feature_0_left MY \
    $feature_1 $feature_1_left R0 \
    $weights   $weights_left   R0]

# Lefts go to the site grid of the rows.
set site_width 0.054
foreach {inst left orientation} $placements {
    set left   [expr {$core_left + $site_width * round(($left - $core_left) / $site_width)}]
    set bottom [expr {$core_top - [height_of $inst]}]
    place_macro -macro_name [$inst getName] -location [list $left $bottom] \
        -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

foreach {inst left orientation} $placements {
    set box [$inst getBBox]
    puts [format "Macro %-28s %-18s %s  x %7.2f to %7.2f  y %7.2f to %7.2f" \
        [$inst getName] [[$inst getMaster] getName] $orientation \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]] \
        [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
}

# ------------------------------------------------------------------------------
# Halos and taps
# ------------------------------------------------------------------------------
# Rows are cut around each memory, wider at the sides for pin access. A row
# piece too short to hold its own taps, as in a gap between two memories'
# backs, is dropped, so no cell can land there untapped.
tapcell \
    -distance       $tap_distance \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   $macro_halo_x \
    -halo_width_y   $macro_halo_y \
    -row_min_width  $least_row_gap

save_stage 2_macros
