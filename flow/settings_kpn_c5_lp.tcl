# ==============================================================================
# settings_kpn_c5_lp.tcl : layout settings of the leakage-recovery level
# ==============================================================================
# The recovery keeps the ECO level's outline, macros, pins, layers, chains and
# clock tree, so it takes the five-column grade's settings.
source $::env(FLOW_DIR)/settings_kpn_c5.tcl
