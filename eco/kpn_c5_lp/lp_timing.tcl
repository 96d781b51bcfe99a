# ==============================================================================
# lp_timing.tcl : one corner and mode of a recovery round
# ==============================================================================
# Run as: openroad -exit eco/kpn_c5_lp/lp_timing.tcl, with DEF, SDC,
# PLATFORM_DIR, CORNER, MODE, SWAPS, SLACK_FLOOR and OUT in the environment.

set corner   $::env(CORNER)
set mode     $::env(MODE)
set platform $::env(PLATFORM_DIR)
set lib_folder $platform/lib/NLDM

# ------------------------------------------------------------------------------
# Design at one corner
# ------------------------------------------------------------------------------
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_folder/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_folder/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_folder/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_folder/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $lib_folder/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram_256x64} {
    read_liberty $lib_folder/$macro.lib
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF)

# Steps of the rounds so far
set db    [ord::get_db]
set block [ord::get_db_block]
set swaps 0
if {$::env(SWAPS) ne ""} {
    set file [open $::env(SWAPS)]
    foreach line [split [read $file] \n] {
        if {[llength $line] != 2} continue
        lassign $line name master
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        set cell [$db findMaster $master]
        if {$inst eq "NULL" || $cell eq "NULL" || ![$inst swapMaster $cell]} {
            error "recovery: cannot step $name to $master"
        }
        incr swaps
    }
    close $file
}
puts "steps applied $swaps"

# ------------------------------------------------------------------------------
# Parasitics as in sign-off
# ------------------------------------------------------------------------------
# A Vt step keeps every footprint and pin shape, so the wires and their
# extraction are those of the start database.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
close [file tempfile spef .spef]
write_spef $spef
read_spef $spef
file delete $spef

set ::clock_tree_built 1
read_sdc $::env(SDC)
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2

# ------------------------------------------------------------------------------
# Pin table
# ------------------------------------------------------------------------------
set out [open $::env(OUT).new w]
puts $out "# corner $corner mode $mode steps $swaps"
foreach pin [get_pins -hierarchical *] {
    set setup [get_property $pin slack_max]
    set hold  [get_property $pin slack_min]
    set slew  [get_property $pin slew_max]
    set rise  [get_property $pin arrival_max_rise]
    set fall  [get_property $pin arrival_max_fall]
    # A register's clock pin sees the falling edge half a period later
    set clock [get_property $pin is_clock]
    set arrival [expr {$clock ? $rise : max($rise, $fall)}]
    puts $out "P [get_full_name $pin] [get_property $pin direction] $setup $hold $slew $arrival $clock"
}

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------
# Paths of the endpoints under the floor, with their cells
proc path_cells {path} {
    set cells {}
    set previous ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
            # A path from a register or a memory starts at its output pin
            set delay [expr {$previous eq "" ? 0.0 : $arrival - $previous}]
            lappend cells "[get_full_name [get_cells -of_objects $pin]]=[format %.2f $delay]"
        }
        set previous $arrival
    }
    return $cells
}

proc write_paths {out tag delay slack_max per_endpoint} {
    foreach path [find_timing_paths -path_delay $delay -slack_max $slack_max -group_path_count 1000000 \
                      -endpoint_path_count $per_endpoint -unique_paths_to_endpoint] {
        set endpoint [get_full_name [get_property $path endpoint]]
        puts $out "$tag $endpoint [get_property $path slack] [join [path_cells $path] { }]"
    }
}

set floor $::env(SLACK_FLOOR)
if {$corner eq "SS"} { write_paths $out VS max $floor 5 }
write_paths $out VH min $floor 5

# ------------------------------------------------------------------------------
# Limits with the scan inputs released
# ------------------------------------------------------------------------------
# Case analysis on scan_en and scan_mode hides the slew of the scan-enable
# tree, so the limits are judged with both released.
if {$corner eq "SS" && $mode eq "func"} {
    unset_case_analysis [get_ports scan_en]
    unset_case_analysis [get_ports scan_mode]
    foreach pin [get_pins -hierarchical *] {
        puts $out "S [get_full_name $pin] [get_property $pin slew_max]"
    }
    report_check_types -max_capacitance -violators > $::env(OUT).cap
}
puts $out "END"
close $out
file rename -force $::env(OUT).new $::env(OUT)
