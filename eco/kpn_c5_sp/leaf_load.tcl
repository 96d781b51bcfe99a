# ==============================================================================
# leaf_load.tcl : cost of spare flops on ungated clk leaves
# ==============================================================================
# Run as: openroad -exit eco/kpn_c5_sp/leaf_load.tcl, with DEF, SDC,
# PLATFORM_DIR, LEAVES (one ungated clk leaf net per line) and REPORT in the
# environment.

set platform   $::env(PLATFORM_DIR)
set lib_folder $platform/lib/NLDM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_folder/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_folder/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_folder/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_folder/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_folder/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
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

# Sign-off extraction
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

# Near-floor clk paths, in ps
# The recovery kept every clk setup slack at 5 ps or more; the paths that
# spare loads could take below that floor are those within 10 ps of it.
proc near_floor {} {
    set slacks {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max 15 -sort_by_slack] {
        if {[get_name [get_property $path endpoint_clock]] ne "clk"} continue
        dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    return $slacks
}

set leaves {}
set file [open $::env(LEAVES)]
foreach line [split [read $file] \n] {
    if {$line ne ""} { lappend leaves $line }
}
close $file

# Clock arrival at the leaf's first register, and its sink count
proc leaf_line {leaf when} {
    set pins [get_pins -of_objects [get_nets $leaf] -filter "direction == input"]
    if {![info exists ::first_sink($leaf)]} {
        set ::first_sink($leaf) [lindex [lsort [lmap pin $pins { get_full_name $pin }]] 0]
    }
    set first $::first_sink($leaf)
    return [format "leaf %-22s %-6s sinks %2d  arrival at %s %.1f ps" $leaf $when [llength $pins] \
        $first [get_property [get_pins $first] arrival_max_rise]]
}

set out [open $::env(REPORT) w]
set before [near_floor]
puts $out "near-floor clk endpoints before: [dict size $before]"
set worst_before 1e9
dict for {endpoint slack} $before { if {$slack < $worst_before} { set worst_before $slack } }
puts $out [format "worst near-floor slack before %.1f ps" $worst_before]
foreach leaf $leaves {
    puts $out [leaf_line $leaf before]
}

# Four spare flops per leaf, at the leaf driver. Only their clock-pin loads
# count: the timer keeps the extracted wires of the leaf as they are.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set count 0
foreach leaf $leaves {
    set net [$block findNet $leaf]
    set driver [lindex [$net getITerms] 0]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    lassign [[$driver getInst] getLocation] x y
    for {set index 0} {$index < 4} {incr index} {
        set inst [odb::dbInst_create $block $master leaf_load_${count}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm CLK] connect $net
        incr count
    }
}
set after [near_floor]
foreach leaf $leaves {
    puts $out [leaf_line $leaf after]
}
set worst_change 0.0
set below 0
foreach endpoint [lsort [dict keys $after]] {
    set new [dict get $after $endpoint]
    set old [expr {[dict exists $before $endpoint] ? [dict get $before $endpoint] : 15.0}]
    set change [expr {$new - $old}]
    if {$change < $worst_change} { set worst_change $change }
    if {$new < 5.0} { incr below }
    if {abs($change) >= 0.05} {
        puts $out [format "endpoint %-70s %.1f -> %.1f ps" $endpoint $old $new]
    }
}
puts $out "near-floor clk endpoints after: [dict size $after]"
set worst_after 1e9
dict for {endpoint slack} $after { if {$slack < $worst_after} { set worst_after $slack } }
puts $out [format "worst near-floor slack after %.1f ps" $worst_after]
puts $out [format "worst slack change %.1f ps, endpoints below the 5 ps floor %d" $worst_change $below]
close $out
