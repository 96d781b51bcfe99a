# ==============================================================================
# 1_floorplan.tcl : frozen outline, rows and tracks
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_verilog $::env(NETLIST)
link_design kpn_top
setup_timing

# ------------------------------------------------------------------------------
# Frozen outline
# ------------------------------------------------------------------------------
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set row_height [ord::dbu_to_microns [$site getHeight]]
set site_width [ord::dbu_to_microns [$site getWidth]]
set rows       [expr {int(round($core_height / $row_height))}]
set sites      [expr {int(round($core_width / $site_width))}]

# The north edge must stay on the M4 track grid, so that memories flush with
# it have their pins on track, which needs rows in steps of eight.
if {abs($rows * $row_height - $core_height) > 1e-6 || abs($sites * $site_width - $core_width) > 1e-6} {
    error "core $core_width x $core_height um is not a whole number of sites and rows"
}
if {$rows % 8} {
    error "core of $rows rows is not a multiple of eight rows"
}

set die_width  [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

# Starting utilization of this netlist inside the frozen outline
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

puts [format "Floorplan cells       %10.1f um2" $cell_area]
puts [format "Floorplan macros      %10.1f um2" $macro_area]
puts [format "Floorplan core        %10.1f um2  %.2f x %.2f um, %d rows" \
    [expr {$core_width * $core_height}] $core_width $core_height $rows]
puts [format "Floorplan die         %10.1f um2  %.2f x %.2f um" \
    [expr {$die_width * $die_height}] $die_width $die_height]
puts [format "Floorplan utilization %10.1f %%" \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ------------------------------------------------------------------------------
# Outline and rows
# ------------------------------------------------------------------------------
initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]] \
    -site asap7sc7p5t

source $platform/openRoad/make_tracks.tcl

save_stage 1_floorplan
