# ==============================================================================
# 11_detail_route.tcl : detailed routing on M2 to M7
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_stage 10_global_route
set ::clock_tree_built 1
setup_timing

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
# The saved database holds no route guides, so the global routes of stage 10
# are made again with its settings.
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4-M7 0.20
global_route -allow_congestion

detailed_route \
    -bottom_routing_layer $signal_bottom \
    -top_routing_layer    $signal_top \
    -output_drc           $build/reports/11_route_drc.rpt \
    -droute_end_iter      64 \
    -verbose 1

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------
# The timer sees extracted wires only through SPEF. Port budgets count from
# the mean clock arrival, which moves with the real wires, so the constraints
# are read again before the repair, where the router provides one.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/11_detail_route.spef
read_spef  $build/11_detail_route.spef
read_sdc $::env(SDC_FILE)
run_hook post_route

save_stage 11_detail_route
