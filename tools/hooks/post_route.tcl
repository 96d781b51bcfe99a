# ==============================================================================
# post_route.tcl : laypnr repair on extracted parasitics after routing
# ==============================================================================

# Setup and hold at both corners on extracted wires. Each round reroutes
# what it changed and extracts again.
repair_routed_timing \
    -setup_margin $setup_margin \
    -hold_margin  $hold_margin \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
