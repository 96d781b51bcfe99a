# ==============================================================================
# eco_repair.tcl : laypnr setup and hold repair of the ECO's new paths
# ==============================================================================

# Setup and hold on extracted wires; each round reroutes what it changed and
# extracts again.
repair_routed_timing \
    -rounds       2 \
    -setup_margin $setup_margin \
    -hold_margin  $eco_hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
