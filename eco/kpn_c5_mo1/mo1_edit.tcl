# ==============================================================================
# mo1_edit.tcl : metal-only ECO on the spare-cell database
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $::env(MO1_START_DB)
set ::clock_tree_built 1
setup_timing

set block [ord::get_db_block]
set touched {}

# ------------------------------------------------------------------------------
# Rewiring
# ------------------------------------------------------------------------------
# Only connections change: no cell is created, removed, moved or resized,
# so the fill stays as it is.
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental -allow_congestion

proc mo1_connect {name pin net_name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "ECO: no instance $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: no pin $name/$pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match mo1_* $net_name]} { error "ECO: no net $net_name" }
        set net [odb::dbNet_create $::block $net_name]
    }
    $iterm connect $net
    dict set ::touched $net_name 1
}

set cells_before [llength [$block getInsts]]
source $::env(MO1_PLAN)
if {[llength [$block getInsts]] != $cells_before} { error "ECO: the cell count changed" }

# Signal nets that gained or lost a pin are routed again; a net left with no
# pin at all goes
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "nets touched [dict size $touched], signal wires removed $rerouted"
global_route -end_incremental -congestion_report_file $build/reports/mo1_congestion.rpt

detailed_route \
    -bottom_routing_layer $signal_bottom \
    -top_routing_layer    $signal_top \
    -output_drc           $build/reports/mo1_route_drc.rpt \
    -droute_end_iter      64 \
    -verbose 1

check_antennas -report_file $build/reports/12_antenna.rpt
check_placement -verbose

# ------------------------------------------------------------------------------
# Final database
# ------------------------------------------------------------------------------
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_extraction_rules_file $platform/rcx_patterns.rules
save_stage 12_final
write_verilog $build/12_final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/12_final.spef
read_spef  $build/12_final.spef
read_sdc $::env(SDC_FILE)
report_stage 12_final
