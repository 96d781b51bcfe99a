# ==============================================================================
# 1_floorplan.tcl : outline, rows and tracks from the netlist area
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_verilog $::env(NETLIST)
link_design kpn_top
setup_timing

# ------------------------------------------------------------------------------
# Core size
# ------------------------------------------------------------------------------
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

set core_area   [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / $aspect_ratio)}]
set core_width  [expr {$core_height * $aspect_ratio}]

# Whole sites, and rows in steps of eight, which puts the core's north edge
# on the M4 track grid so that memories flush with it have their pins on track.
foreach lib [[ord::get_db] getLibs] {
    if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set row_height  [ord::dbu_to_microns [$site getHeight]]
set site_width  [ord::dbu_to_microns [$site getWidth]]
set rows        [expr {8 * int(round($core_height / $row_height / 8))}]
set sites       [expr {int(round($core_width / $site_width))}]
set core_height [expr {$rows * $row_height}]
set core_width  [expr {$sites * $site_width}]

set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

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
