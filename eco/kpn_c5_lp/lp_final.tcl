# ==============================================================================
# lp_final.tcl : Vt steps, refill and the recovered final database
# ==============================================================================

source $::env(FLOW_DIR)/setup.tcl

read_db $::env(LP_START_DB)
set ::clock_tree_built 1
setup_timing

# ------------------------------------------------------------------------------
# Vt steps
# ------------------------------------------------------------------------------
# A step must keep the cell's size and every pin shape, so that no wire of the
# start database moves.
proc same_shapes {from to} {
    if {[$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight]} { return 0 }
    foreach mterm [$from getMTerms] {
        set other [$to findMTerm [$mterm getName]]
        if {$other eq "NULL"} { return 0 }
        set shapes {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set other_shapes {}
        foreach mpin [$other getMPins] {
            foreach box [$mpin getGeometry] {
                lappend other_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        if {[lsort $shapes] ne [lsort $other_shapes]} { return 0 }
    }
    return 1
}

set db    [ord::get_db]
set block [ord::get_db_block]
set count 0
set file [open $::env(LP_STEPS)]
foreach line [split [read $file] \n] {
    if {$line eq ""} continue
    lassign $line name start target
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} { error "recovery: no cell $name" }
    if {[[$inst getMaster] getName] ne $start} { error "recovery: $name is [[$inst getMaster] getName], not $start" }
    set master [$db findMaster $target]
    if {$master eq "NULL" || ![same_shapes [$inst getMaster] $master]} {
        error "recovery: $target does not keep the shapes of $start"
    }
    if {![$inst swapMaster $master]} { error "recovery: $name cannot take $target" }
    incr count
}
close $file
puts "recovery steps $count"

# ------------------------------------------------------------------------------
# Refill
# ------------------------------------------------------------------------------
# Each gap takes the fill of its neighbours' threshold, so the fill is placed
# again around the stepped cells.
set removed 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "fill and decap cells removed $removed"
set fill_cells {}
foreach vt {L R SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
filler_placement -prefix LP_FILLER_ $fill_cells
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

# Cells of the worst register-to-register path, for the planted fault that
# steps them to RVT
set path [lindex [find_timing_paths -path_delay max -from [all_registers -clock_pins] \
                      -to [all_registers -data_pins] -group_path_count 1 -sort_by_slack] 0]
set out [open $build/reports/worst_path.txt w]
foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
        puts $out [get_full_name [get_cells -of_objects $pin]]
    }
}
close $out
