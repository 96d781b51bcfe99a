# ==============================================================================
# settings_kpn_c5_lp.tcl : layout settings of the leakage-recovery level
# ==============================================================================
# The recovery keeps the ECO level's outline, macros, pins, layers, chains and
# clock tree, so it takes the five-column grade's settings.
source $::env(FLOW_DIR)/settings_kpn_c5.tcl

# The recovery's rounds time four sessions side by side, each with this many
# threads. The count is part of the level, not of the make command line, so
# that every build takes the same steps whatever THREADS it is given.
set lp_timing_threads 2
