# ==============================================================================
# scan_stitch.tcl : eight scan chains stitched by location
# ==============================================================================

set block     [ord::get_db_block]
set scan_mode [[$block findBTerm scan_mode] getNet]

# ------------------------------------------------------------------------------
# Clock of each scan flop
# ------------------------------------------------------------------------------
# Walk back from the clock pin through clock gates and buffers to a port.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} { set driver $candidate }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set iterm [$inst findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$inst findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
    return ""
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni {clk pclk}} { error "scan flop [$inst getName] has clock '$clock'" }
    dict lappend domains $clock $inst
}

# ------------------------------------------------------------------------------
# Synchronizers
# ------------------------------------------------------------------------------
# A synchronizer's first stage is followed in its chain by its own second
# stage, so that it feeds no other flop and never ends a chain.
proc units_of {flops} {
    set by_name {}
    foreach inst $flops { dict set by_name [$inst getName] $inst }
    set followers {}
    dict for {name inst} $by_name {
        if {![regexp {^(.*)stage1_q(.*)$} $name -> prefix suffix]} continue
        set head "${prefix}stage2_q"
        set second ""
        foreach candidate [dict keys $by_name] {
            if {[string equal -length [string length $head] $head $candidate]} { set second $candidate }
        }
        if {$second eq ""} { error "synchronizer $name has no second stage among its clock's flops" }
        dict set followers $name [dict get $by_name $second]
    }
    set seconds [lmap inst [dict values $followers] { $inst getName }]
    set units {}
    dict for {name inst} $by_name {
        if {$name in $seconds} continue
        if {[dict exists $followers $name]} {
            lappend units [list $inst [dict get $followers $name]]
        } else {
            lappend units [list $inst]
        }
    }
    return $units
}

# ------------------------------------------------------------------------------
# Order by location
# ------------------------------------------------------------------------------
# Units are cut into vertical slices of equal count, one slice a chain, and
# each slice is walked in bands of rows, alternating direction.
proc order_units {units slices} {
    set band [ord::microns_to_dbu 10.0]
    set placed [lmap unit $units { list {*}[centre_of [lindex $unit 0]] $unit }]
    set placed [lsort -integer -index 0 $placed]
    set count  [llength $placed]
    set chains {}
    for {set slice 0} {$slice < $slices} {incr slice} {
        set first [expr {$slice * $count / $slices}]
        set last  [expr {($slice + 1) * $count / $slices - 1}]
        set part  [lrange $placed $first $last]
        set rows  {}
        foreach item $part {
            dict lappend rows [expr {[lindex $item 1] / $band}] $item
        }
        set chain {}
        foreach row [lsort -integer [dict keys $rows]] {
            set items [lsort -integer -index 0 [dict get $rows $row]]
            if {$row % 2} { set items [lreverse $items] }
            foreach item $items { lappend chain {*}[lindex $item 2] }
        }
        lappend chains $chain
    }
    return $chains
}

set chains [order_units [units_of [dict get $domains clk]] $core_chains]
lappend chains {*}[order_units [units_of [dict get $domains pclk]] 1]

# ------------------------------------------------------------------------------
# Stitch
# ------------------------------------------------------------------------------
# The last flop reaches scan_out through an AND with scan_mode, so that
# scan_out stays low in functional operation.
set gate_master   [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-6s %-6s %7s  %-40s %s" chain clock length first last]

for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set input [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$input eq "NULL"} {
        set input [odb::dbNet_create $block "scan_in\[$index\]"]
        [$block findBTerm "scan_in\[$index\]"] connect $input
    }

    # Port buffer ahead of the first flop
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$index"]
    set source [odb::dbNet_create $block "scan_in_buffered_$index"]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $source
    lassign [centre_of [lindex $chain 0]] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    foreach inst $chain {
        [$inst findITerm SI] connect $source
        set source [[$inst findITerm QN] getNet]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $source
        }
    }

    # Gate and port buffer behind the last flop
    set port   [$block findBTerm "scan_out\[$index\]"]
    set old    [$port getNet]
    set gate   [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    set gated  [odb::dbNet_create $block "scan_out_gated_$index"]
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    set out    [odb::dbNet_create $block "scan_out_driven_$index"]
    [$gate findITerm A] connect $source
    [$gate findITerm B] connect $scan_mode
    [$gate findITerm Y] connect $gated
    [$buffer findITerm A] connect $gated
    [$buffer findITerm Y] connect $out
    $port disconnect
    $port connect $out
    lassign [centre_of [lindex $chain end]] x y
    foreach inst [list $gate $buffer] {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }

    # The tie cell that held the output low goes with its net.
    if {$old ne "NULL"} {
        foreach iterm [$old getITerms] {
            set driver [$iterm getInst]
            if {[string match TIELO* [[$driver getMaster] getName]] && [llength [$old getITerms]] == 1} {
                odb::dbInst_destroy $driver
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }

    set clock [expr {$index < $core_chains ? "clk" : "pclk"}]
    puts $report [format "%-6d %-6s %7d  %-40s %s" $index $clock [llength $chain] \
        [[lindex $chain 0] getName] [[lindex $chain end] getName]]
}
close $report
global_connect
