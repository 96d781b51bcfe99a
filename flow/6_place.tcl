# ==============================================================================
# 6_place.tcl : global placement with scan stitching
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_stage 5_scan_swap
setup_timing

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# buffer_ports passes over inputs under case analysis, so the scan controls
# get theirs by hand.
buffer_ports -inputs -outputs
foreach port {scan_en scan_mode} {
    set net [get_nets -of_objects [get_ports $port]]
    insert_buffer -net $net -buffer_cell BUFx4_ASAP7_75t_L \
        -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# ------------------------------------------------------------------------------
# First placement, for the scan order
# ------------------------------------------------------------------------------
global_placement -density $place_density -skip_initial_place

source $::env(FLOW_DIR)/scan_stitch.tcl

# ------------------------------------------------------------------------------
# Timing-driven placement
# ------------------------------------------------------------------------------
global_placement -density $place_density -timing_driven -incremental

estimate_parasitics -placement
report_stage 6_place
save_stage 6_place
