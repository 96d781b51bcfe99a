# ==============================================================================
# sp_insert.tcl : spare clusters in the recovered database's fill
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $::env(SP_START_DB)
set ::clock_tree_built 1
setup_timing

set db    [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Start cells and fill
# ------------------------------------------------------------------------------
set start_cells {}
set removed 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match FILLER* $master] || [string match DECAP* $master]} {
        odb::dbInst_destroy $inst
        incr removed
    } else {
        lappend start_cells $inst
    }
}
puts "fill and decap cells removed $removed"

# ------------------------------------------------------------------------------
# Spares and their connections
# ------------------------------------------------------------------------------
set_global_routing_layer_adjustment M2    0.50
set_global_routing_layer_adjustment M3    0.35
set_global_routing_layer_adjustment M4-M7 0.20
global_route -start_incremental -allow_congestion

set spares {}
set touched {}

proc sp_place {name master x y orient} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} { error "spares: no cell $master" }
    if {[$::block findInst $name] ne "NULL"} { error "spares: $name exists already" }
    set inst [odb::dbInst_create $::block $cell $name]
    $inst setOrient [dict get {N R0 FS MX S R180 FN MY} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set ::spares $name [list $x $y]
}

proc sp_connect {name pin net_name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "spares: no instance $name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "spares: no pin $name/$pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        $iterm disconnect
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        if {![string match spare_c* $net_name]} { error "spares: no net $net_name" }
        set net [odb::dbNet_create $::block $net_name]
    }
    $iterm connect $net
    dict set ::touched $net_name 1
}

source $::env(SP_PLAN)
puts "spare cells created [dict size $spares]"

# Every start cell is locked while the spares are legalized. The legalizer
# also keeps the new pins clear of the routed wires, so a spare can land a
# few rows from its planned place; the spare report judges the distances.
foreach inst $start_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
}
detailed_placement
check_placement -verbose

# Where the legal places leave logic cells out of reach, clusters are added
# there and legalized in turn
set script_dir [file dirname [file normalize [info script]]]
foreach file [glob -nocomplain $build/sp_extra_*] { file delete $file }
for {set pass 1} {1} {incr pass} {
    set file [open $build/sp_placed.txt w]
    dict for {name place} $spares {
        set inst [$block findInst $name]
        lassign [$inst getLocation] x y
        puts $file "$name [[$inst getMaster] getName] $x $y [dict get {R0 N MX FS R180 S MY FN} [$inst getOrient]]"
    }
    close $file
    exec python3 $script_dir/sp_extend.py --def [file rootname $::env(SP_START_DB)].def \
        --lefs {*}$cell_lefs {*}$macro_lefs --placed $build/sp_placed.txt \
        --plan $build/sp_extra_$pass.tcl --spares $build/sp_extra_$pass.txt >@ stdout 2>@ stderr
    if {[file size $build/sp_extra_$pass.tcl] == 0} break
    if {$pass == 4} { error "spares: logic cells still out of reach after three added passes" }
    source $build/sp_extra_$pass.tcl
    detailed_placement
    check_placement -verbose
}
puts "spare cells in all [dict size $spares]"

set moved 0
set farthest 0.0
dict for {name place} $spares {
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr {(abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])) / double($units)}]
    if {$distance > 0} { incr moved }
    if {$distance > $farthest} { set farthest $distance }
}
puts [format "spares moved by legalization %d, farthest %.2f um" $moved $farthest]

# The spare list with the legal places
set lines {}
foreach file [concat [list $::env(SP_SPARES)] [lsort -dictionary [glob -nocomplain $build/sp_extra_*.txt]]] {
    set in [open $file]
    set text [string trimright [read $in] \n]
    close $in
    if {$text ne ""} { lappend lines {*}[split $text \n] }
}
set out [open $build/reports/spare_cells.txt w]
foreach line $lines {
    set words [regexp -all -inline {\S+} $line]
    set inst [$block findInst [lindex $words 1]]
    if {$inst ne "NULL"} {
        lassign [$inst getLocation] x y
        set orient [dict get {R0 N MX FS R180 S MY FN} [$inst getOrient]]
        set words [lreplace $words 3 5 [format %.3f [expr {$x / double($units)}]] \
                       [format %.3f [expr {$y / double($units)}]] $orient]
    }
    puts $out [join $words " "]
}
close $out

foreach inst $start_cells {
    if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# ------------------------------------------------------------------------------
# Incremental routing
# ------------------------------------------------------------------------------
# Signal nets that gained or lost a pin lose their wires and are routed again;
# the clock leaves keep theirs, and the router joins the new sinks to them.
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts "nets touched [dict size $touched], signal wires removed $rerouted"
global_connect
global_route -end_incremental -congestion_report_file $build/reports/sp_congestion.rpt

detailed_route \
    -bottom_routing_layer $signal_bottom \
    -top_routing_layer    $signal_top \
    -output_drc           $build/reports/sp_route_drc.rpt \
    -droute_end_iter      64 \
    -verbose 1

check_antennas -report_file $build/reports/12_antenna.rpt

# ------------------------------------------------------------------------------
# Refill
# ------------------------------------------------------------------------------
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement -prefix SP_FILLER_ $fill_cells
global_connect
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
