# ==============================================================================
# settings_kpn_c5_1g05.tcl : layout settings of the five-column grade at a
# 0.95 ns core clock
# ==============================================================================
# The grade takes the five-column grade's frozen outline, macros, pins,
# layers, scan chains and clock tree, so that either grade fits the same place
# in the ISP. It sets no value of its own, and the shorter period comes from the
# level's design description.
source $::env(FLOW_DIR)/settings_kpn_c5.tcl
