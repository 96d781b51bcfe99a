# ==============================================================================
# 8_detail_place.tcl : legal placement
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_stage 7_repair
setup_timing

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 8_detail_place
save_stage 8_detail_place
write_verilog -remove_cells {TAPCELL*} $build/8_detail_place.v
