# ==============================================================================
# 11_hold_eco.tcl : limit and shift-hold repair on the routed database
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_stage 11_detail_route
set ::clock_tree_built 1
setup_timing
read_spef $build/11_detail_route.spef
read_sdc  $::env(SDC_FILE)

# ------------------------------------------------------------------------------
# Scan enable limits
# ------------------------------------------------------------------------------
# scan_en is held by case analysis in func mode, which hides the slew of its
# buffer tree from the repair after routing. It is released for one round of
# slew and capacitance repair on the extracted wires.
unset_case_analysis [get_ports scan_en]
run_hook limit_eco
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Shift mode hold
# ------------------------------------------------------------------------------
# The scan-in paths are padded before routing on estimated wires, and the
# routed wires can take a few ps back at FF. Those misses are mended here on
# extracted wires: only the cells that the repair adds are placed, and only
# their nets are routed again.
read_sdc -mode shift $::env(SDC_SHIFT_FILE)
set_mode shift
puts "ECO shift hold before"
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

run_hook hold_eco

puts "ECO shift hold after"
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/11_hold_eco.spef
save_stage 11_hold_eco
