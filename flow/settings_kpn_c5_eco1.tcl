# ==============================================================================
# settings_kpn_c5_eco1.tcl : layout settings of the five-column grade's ECO
# ==============================================================================
# The ECO works on the final database of kpn_c5 and keeps its outline, macros,
# pins, layers, chains and clock tree, so it takes that grade's settings. It
# sets no value of its own.
source $::env(FLOW_DIR)/settings_kpn_c5.tcl
