# ==============================================================================
# eco_1_edit.tcl : netlist edits, placement and routing of the ECO
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $::env(ECO_START_DB)
set ::clock_tree_built 1
setup_timing
source $::env(ECO_DIR)/eco_common.tcl

# ------------------------------------------------------------------------------
# Start cells
# ------------------------------------------------------------------------------
set start_cells {}
foreach inst [$eco_block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} { lappend start_cells [$inst getName] }
}
set file [open $build/eco_start_cells.txt w]
puts $file [join $start_cells \n]
close $file
set ::env(ECO_START_CELLS) $build/eco_start_cells.txt

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental -allow_congestion

set eco_new_cells {}
source $::env(ECO_PLAN)
puts "ECO: [llength $eco_new_cells] cells created"

# New cells are legalized in the freed windows with every start cell locked
eco_lock_start $start_cells
detailed_placement
check_placement -verbose
eco_release_start $start_cells

# Only the nets that the edits touched are routed again
puts "ECO: [eco_clear_touched] nets to route"
global_connect
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

detailed_route \
    -bottom_routing_layer $signal_bottom \
    -top_routing_layer    $signal_top \
    -output_drc           $build/reports/eco_route_drc.rpt \
    -droute_end_iter      64 \
    -verbose 1

save_stage eco_1_edit
