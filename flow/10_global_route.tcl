# ==============================================================================
# 10_global_route.tcl : global routing on M2 to M7 and repair on its wires
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_stage 9_cts
set ::clock_tree_built 1
setup_timing

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# M2 and M3 carry the cells' pin access, so they give up more of their room.
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4-M7 0.20

global_route \
    -congestion_report_file $build/reports/10_congestion.rpt \
    -allow_congestion \
    -verbose

# ------------------------------------------------------------------------------
# Repair on routed estimates
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement -verbose
global_connect

global_route -start_incremental
global_route -end_incremental \
    -congestion_report_file $build/reports/10_congestion_final.rpt

estimate_parasitics -global_routing
report_stage 10_global_route
save_stage 10_global_route
