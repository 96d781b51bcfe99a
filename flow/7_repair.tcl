# ==============================================================================
# 7_repair.tcl : electrical and setup repair after placement
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_stage 6_place
setup_timing

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Slew, capacitance and fanout
# ------------------------------------------------------------------------------
# scan_en is held at 0 by case analysis, which hides its load from repair.
# It is released here so that its net gets a buffer tree like any other.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $slew_margin
set_case_analysis 0 [get_ports scan_en]

# ------------------------------------------------------------------------------
# Setup
# ------------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

global_connect
report_stage 7_repair
save_stage 7_repair
