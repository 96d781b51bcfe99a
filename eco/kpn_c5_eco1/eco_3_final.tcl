# ==============================================================================
# eco_3_final.tcl : refill, antenna check and the ECO's final database
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_stage eco_2_repair
set ::clock_tree_built 1
setup_timing

check_antennas -report_file $build/reports/12_antenna.rpt

# ------------------------------------------------------------------------------
# Refill of the windows
# ------------------------------------------------------------------------------
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement -prefix ECO_FILLER_ $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_extraction_rules_file $platform/rcx_patterns.rules
save_stage 12_final
write_verilog $build/12_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/12_final.spef
read_spef  $build/12_final.spef
read_sdc $::env(SDC_FILE)
report_stage 12_final
