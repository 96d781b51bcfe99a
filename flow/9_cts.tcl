# ==============================================================================
# 9_cts.tcl : clock trees and repair at both corners
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_stage 8_detail_place
setup_timing

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------
# clk and pclk each get their own tree from their south-centre ports. The
# memories' clock pins stay on the clk tree as its sinks. The builder clocks
# them ahead of the registers, which covers their 50 ps hold time on the
# write ports. Hanging them on the nearest register leaf instead put an 80 um
# wire behind that leaf, late, and cost thousands of hold buffers. Skew is
# bounded so that the tree is not spent on data paths.
set cts_options {}
run_hook cts_options

clock_tree_synthesis \
    -root_buf  $clock_root_buffer \
    -buf_list  $clock_buffers \
    -sink_clustering_size 24 \
    -sink_clustering_max_diameter 40 \
    {*}$cts_options

# ------------------------------------------------------------------------------
# Timing with the tree
# ------------------------------------------------------------------------------
# Port budgets count from the registers' mean clock arrival once the tree is
# built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1 > $build/reports/9_cts_latency.rpt

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold  -hold_margin  $hold_margin
detailed_placement
check_placement -verbose

global_connect
estimate_parasitics -placement
report_clock_skew -digits 1
report_stage 9_cts

# ------------------------------------------------------------------------------
# Shift mode hold
# ------------------------------------------------------------------------------
# The scan inputs have no hold check in func, where they carry no data, so
# the paths from them to the first flop of each chain are padded under the
# shift constraints. The margin covers the change from estimated to routed
# wires. Later stages read the func constraints afresh.
read_sdc -mode shift $::env(SDC_SHIFT_FILE)
set_mode shift
repair_timing -hold -hold_margin $shift_hold_margin
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -min

save_stage 9_cts
