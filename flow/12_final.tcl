# ==============================================================================
# 12_final.tcl : antenna check, fill and the final database
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_stage 11_hold_eco
set ::clock_tree_built 1
setup_timing

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------
check_antennas -report_file $build/reports/12_antenna.rpt

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------
# Each threshold has its own fill, so that the implant of a gap matches its
# neighbours.
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Final timing
# ------------------------------------------------------------------------------
# The platform gives M8 and M9 no resistance. The values are those of the
# kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_extraction_rules_file $platform/rcx_patterns.rules
save_stage 12_final
write_verilog $build/12_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/12_final.spef
read_spef  $build/12_final.spef

# The port budgets' reference register is chosen on the extracted wires, as
# in sign-off, so the constraints are read again after extraction.
read_sdc $::env(SDC_FILE)
report_stage 12_final
