# ==============================================================================
# eco_2_repair.tcl : timing repair of the ECO on sign-off parasitics
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_stage eco_1_edit
set ::clock_tree_built 1
setup_timing
source $::env(ECO_DIR)/eco_common.tcl
set start_cells [eco_start_names]

# ------------------------------------------------------------------------------
# Parasitics as in sign-off
# ------------------------------------------------------------------------------
# The cut layers get the platform's resistances, as the final timing and the
# sign-off take them. The layout tool's own extraction without them reads
# 5 to 12 ps worse.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
close [file tempfile spef .spef]
write_spef $spef
read_spef $spef
file delete $spef
read_sdc $::env(SDC_FILE)

puts "ECO timing before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Start cells are locked and kept as they are, so the repair can only add
# buffers, and those go into the windows that the fill left.
eco_lock_start $start_cells
foreach name $start_cells {
    set inst [$eco_block findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch 1 }
}

run_hook eco_repair

# scan_en is held by case analysis in func mode, which hides the slew of its
# buffer tree. It is released for one round of slew and capacitance repair,
# since the new flops load its branches.
unset_case_analysis [get_ports scan_en]
run_hook limit_eco
set_case_analysis 0 [get_ports scan_en]

read_sdc -mode shift $::env(SDC_SHIFT_FILE)
set_mode shift
puts "ECO shift hold before"
report_worst_slack -min -digits 1
run_hook hold_eco
puts "ECO shift hold after"
report_worst_slack -min -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

foreach name $start_cells {
    set inst [$eco_block findInst $name]
    if {$inst ne "NULL"} { $inst setDoNotTouch 0 }
}
eco_release_start $start_cells
check_placement -verbose

save_stage eco_2_repair
