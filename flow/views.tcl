# ==============================================================================
# views.tcl : hand-off views of the final layout, one corner
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

set corner $::env(VIEW_CORNER)
set views  $build/views
file mkdir $views

read_stage 12_final
set ::clock_tree_built 1

# The views take the block's own clock tree, but no driver on its ports: the
# integration's own drivers time those. The stripped constraints stay beside
# the session's log, out of the hand-off.
set constraints [open $::env(SDC_FILE)]
set text [read $constraints]
close $constraints
set stripped_sdc $build/logs/views_$corner.sdc
set stripped [open $stripped_sdc w]
foreach line [split $text \n] {
    if {![string match set_driving_cell* $line]} { puts $stripped $line }
}
close $stripped
read_sdc $stripped_sdc

source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------
write_spef $views/kpn_top_$corner.spef
read_spef  $views/kpn_top_$corner.spef
write_timing_model -corner $corner $views/kpn_top_$corner.lib

if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $views/kpn_top.lef
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $views/kpn_top.v
}
