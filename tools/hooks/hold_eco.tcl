# ==============================================================================
# hold_eco.tcl : laypnr hold repair of the current mode after routing
# ==============================================================================

# Hold only, on extracted wires; each round reroutes what it changed and
# extracts again.
repair_routed_timing \
    -rounds       2 \
    -setup_margin $setup_margin \
    -hold_margin  $eco_hold_margin \
    -skip_design \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
