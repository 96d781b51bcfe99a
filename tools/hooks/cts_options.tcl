# ==============================================================================
# cts_options.tcl : laypnr tree options for the clock tree stage
# ==============================================================================

# laypnr spends skew on data paths unless it is bounded
set cts_options [list -max_skew $clock_max_skew]
