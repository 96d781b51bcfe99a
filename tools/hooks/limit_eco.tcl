# ==============================================================================
# limit_eco.tcl : laypnr slew and capacitance repair on the routed database
# ==============================================================================

# Limits only: no hold repair, and setup is repaired only where it fails.
repair_routed_timing \
    -rounds       1 \
    -setup_margin $setup_margin \
    -skip_hold \
    -extract_args [list -ext_model_file $platform/rcx_patterns.rules]
