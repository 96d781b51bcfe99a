# ==============================================================================
# stall_report.tcl : stall net, stall paths and worst endpoints
# ==============================================================================
# Run as: openroad -exit scripts/stall_report.tcl
# with DEF, SPEF, SDC, PLATFORM_DIR, CORNER (SS or FF) and MODE in the environment.

set corner  $::env(CORNER)
set mode    $::env(MODE)
set started [clock seconds]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set platform $::env(PLATFORM_DIR)
set lib_folder $platform/lib/NLDM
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
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
set failures 0

# The first ten problems are printed; a false path alone gives hundreds
proc fail {text} {
    incr ::failures
    if {$::failures <= 10} {
        puts "STALL FAIL: $text"
    }
}

proc finish {} {
    puts ""
    puts "Session time: [expr {[clock seconds] - $::started}] s"
    if {$::failures} {
        puts "STALL FAIL: $::failures problem(s) at $::corner $::mode, [expr {min($::failures, 10)}] printed above"
        exit 1
    }
    puts "STALL PASS"
    exit 0
}

proc section {title} {
    puts ""
    puts "--- $title, $::corner $::mode ---"
    puts ""
}

proc name_of {object} {
    get_full_name $object
}

# Slack of a path end in ps; a missing or infinite one fails
proc slack_of {end what} {
    set slack [sta::time_sta_ui [$end slack]]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        fail "no finite slack for $what"
        return ""
    }
    return $slack
}

proc ps {value} {
    if {$value eq ""} {
        return "n/a"
    }
    format %+.1f $value
}

proc unit_of {name} {
    if {[string first / $name] < 0} {
        return port
    }
    if {[regexp {^([^./]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

proc vt_of {ref} {
    if {[regexp {_75t_(SL|L|R)$} $ref -> suffix]} {
        return [dict get {L LVT R RVT SL SLVT} $suffix]
    }
    return ?
}

# Cells by kind
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend macro_masters [$master getName]
        }
    }
}

set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [name_of $cell] 1
}

proc ref_of {cell} {
    get_property $cell ref_name
}

proc is_buffer {cell} {
    regexp {^(BUF|INV|HB)} [ref_of $cell]
}

proc is_register {cell} {
    dict exists $::registers [name_of $cell]
}

proc is_macro {cell} {
    expr {[ref_of $cell] in $::macro_masters}
}

proc is_clock_gate {cell} {
    string match ICG* [ref_of $cell]
}

proc output_pins {cell} {
    get_pins -of_objects $cell -filter "direction == output"
}

proc data_pins {cells} {
    set pins {}
    foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
        if {[string match */D [name_of $pin]]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Cell input pins and output ports on the net that a pin drives
proc loads_of {pin} {
    get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"
}

proc ports_of {pin} {
    lmap port [get_ports -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
        get_full_name $port
    }
}

proc endpoint_class {pin} {
    if {[$pin is_top_level_port]} {
        return "output port"
    }
    set cell [$pin instance]
    if {[is_macro $cell]} {
        if {[string match */ce_in [name_of $pin]]} {
            return "SRAM enable"
        }
        return "SRAM input"
    }
    if {[is_clock_gate $cell]} {
        return "clock-gate enable"
    }
    if {[string match */SI [name_of $pin]]} {
        return "scan input"
    }
    return "pipeline hold"
}

# ------------------------------------------------------------------------------
# Ready flop
# ------------------------------------------------------------------------------
section "Ready flop"

set tready [get_ports -quiet m_axis_tready]
if {![llength $tready]} {
    fail "no port m_axis_tready"
    finish
}

# The flop's D must come from m_axis_tready, and otherwise only from the reset
proc fed_by_tready {cell} {
    set pins [data_pins $cell]
    if {[llength $pins] != 1} {
        return 0
    }
    set found 0
    foreach source [get_fanin -to $pins -startpoints_only] {
        set name [name_of $source]
        if {$name eq "m_axis_tready"} {
            set found 1
        } elseif {![string match u_rst.* $name] && $name ne "rst_n"} {
            return 0
        }
    }
    return $found
}

set by_name [lmap cell [get_cells -quiet u_output.ready_q*] {
    if {![is_register $cell]} continue
    set cell
}]
set by_source {}
foreach pin [get_fanout -from $tready -endpoints_only] {
    if {[$pin is_top_level_port]} continue
    set cell [$pin instance]
    if {[is_register $cell] && [fed_by_tready $cell]} {
        lappend by_source $cell
    }
}
set by_source [lsort -unique [lmap cell $by_source { name_of $cell }]]

puts [format "%-34s %s" "named u_output.ready_q*" [join [lmap cell $by_name { name_of $cell }] ", "]]
puts [format "%-34s %s" "loaded from m_axis_tready alone" [join $by_source ", "]]

if {[llength $by_name] > 1 || [llength $by_source] != 1} {
    fail "no single ready flop (by name: [llength $by_name], by source: [llength $by_source])"
    finish
}
set flop [get_cells [lindex $by_source 0]]
if {[llength $by_name] == 1 && [name_of [lindex $by_name 0]] ne [name_of $flop]} {
    fail "u_output.ready_q* is not the register loaded from m_axis_tready"
}
set flop_out [output_pins $flop]
if {[llength $flop_out] != 1} {
    fail "ready flop [name_of $flop] has [llength $flop_out] outputs"
    finish
}
puts [format "%-34s %s (%s), output %s" "ready flop" [name_of $flop] [ref_of $flop] [name_of $flop_out]]

# ------------------------------------------------------------------------------
# Every path from the ready flop is an ordinary single-cycle path
# ------------------------------------------------------------------------------
section "Paths from the ready flop"

# Endpoints through arcs that constants leave enabled. A path blocked by
# case analysis is no path in this mode, so it needs no check.
set reached [get_fanout -from $flop_out -endpoints_only -trace_arcs enabled]
set reached_all [get_fanout -from $flop_out -endpoints_only -trace_arcs all]
puts [format "%-34s %d (%d through every arc)" "endpoints in the fanout" [llength $reached] [llength $reached_all]]
if {![llength $reached]} {
    fail "the ready flop reaches no endpoint"
}

# The capture edge is the required time less the clock latency and the check
# margin, counted in periods from the launch edge. Uncertainty and CRPR are
# tens of ps, far inside half a period, so a multicycle shift stands out.
proc capture_cycles {end side} {
    set launch_clock [get_property $end startpoint_clock]
    set period [get_property $launch_clock period]
    set launch [sta::time_sta_ui [$launch_clock time rise]]
    set required [sta::time_sta_ui [$end data_required_time]]
    set latency [sta::time_sta_ui [$end target_clk_delay]]
    set margin [sta::time_sta_ui [$end margin]]
    if {$side eq "max"} {
        set edge [expr {$required - $latency + $margin}]
    } else {
        set edge [expr {$required - $latency - $margin}]
    }
    expr {round(($edge - $launch) / $period)}
}

# The reason a path end is no ordinary single-cycle check, or nothing
proc exception_on {end side} {
    if {[$end is_unconstrained]} {
        return "is unconstrained (false path or no check)"
    }
    if {[$end is_path_delay]} {
        return "is a path delay (set_max_delay or set_min_delay)"
    }
    if {[$end is_latch_check] || !([$end is_check] || [$end is_output_delay])} {
        return "is not a register, macro, clock-gate or port check"
    }
    set launch [get_name [get_property $end startpoint_clock]]
    set capture [get_name [$end target_clk]]
    if {$capture ne $launch} {
        return "is launched by $launch and captured by $capture"
    }
    set expected [expr {$side eq "max" ? 1 : 0}]
    set cycles [capture_cycles $end $side]
    if {$cycles != $expected} {
        return "is captured $cycles cycle(s) after launch, not $expected (multicycle path)"
    }
    return ""
}

# Path ends live only until the next search, so each side is judged in full
# before the next one starts.
set classes [dict create]
foreach pin $reached {
    set class [endpoint_class $pin]
    dict set classes $class count [expr {[dict exists $classes $class count] ? [dict get $classes $class count] + 1 : 1}]
}
set checked 0
foreach side {max min} check {setup hold} {
    set ends [dict create]
    foreach end [find_timing_paths -from $flop -path_delay $side -group_path_count 1000000 \
                     -endpoint_path_count 1 -unconstrained] {
        dict set ends [name_of [$end pin]] $end
    }
    foreach pin $reached {
        set name [name_of $pin]
        if {![dict exists $ends $name]} {
            fail "$check from the ready flop to $name is not timed (false path or no check)"
            continue
        }
        set end [dict get $ends $name]
        set reason [exception_on $end $side]
        if {$reason ne ""} {
            fail "$check from the ready flop to $name $reason"
            continue
        }
        set slack [slack_of $end "$check to $name"]
        if {$slack eq ""} continue
        incr checked
        set class [endpoint_class $pin]
        if {![dict exists $classes $class $side] || $slack < [dict get $classes $class $side]} {
            dict set classes $class $side $slack
            dict set classes $class ${side}_pin $pin
        }
    }
}
puts [format "%-34s %d of %d (setup and hold at each endpoint)" "single-cycle checks" $checked [expr {2 * [llength $reached]}]]
puts ""

puts [format "%-18s %9s  %16s  %15s  %s" Class Endpoints "Worst setup (ps)" "Worst hold (ps)" "Worst setup endpoint"]
foreach class {"SRAM enable" "clock-gate enable" "pipeline hold" "scan input" "output port" "SRAM input"} {
    if {![dict exists $classes $class]} {
        if {$class in {"SRAM enable" "clock-gate enable" "pipeline hold"}} {
            fail "the ready flop reaches no $class"
        }
        continue
    }
    set setup [expr {[dict exists $classes $class max] ? [dict get $classes $class max] : ""}]
    set hold  [expr {[dict exists $classes $class min] ? [dict get $classes $class min] : ""}]
    set worst [expr {[dict exists $classes $class max_pin] ? [name_of [dict get $classes $class max_pin]] : "n/a"}]
    puts [format "%-18s %9d  %16s  %15s  %s" $class [dict get $classes $class count] [ps $setup] [ps $hold] $worst]
}

# ------------------------------------------------------------------------------
# Stall net as built
# ------------------------------------------------------------------------------
if {$corner eq "SS"} {
    section "Stall net"

    # First gates that the flop drives through buffers
    set heads {}
    set front_ports {}
    set queue [list $flop_out]
    while {[llength $queue]} {
        set queue [lassign $queue pin]
        lappend front_ports {*}[ports_of $pin]
        foreach load [loads_of $pin] {
            set cell [$load instance]
            if {[is_buffer $cell]} {
                lappend queue {*}[output_pins $cell]
            } else {
                lappend heads $load
            }
        }
    }

    # The stall gate is the logic load with the widest fanout; the others are
    # side loads such as the scan chain.
    set stall_cell ""
    set widest -1
    foreach load $heads {
        set cell [$load instance]
        if {[is_register $cell] || [is_macro $cell] || [is_clock_gate $cell]} continue
        set width [llength [get_fanout -from [output_pins $cell] -endpoints_only -trace_arcs enabled]]
        if {$width > $widest} {
            set widest $width
            set stall_cell $cell
        }
    }
    if {$stall_cell eq ""} {
        fail "the ready flop drives no stall gate"
        finish
    }
    set stall_out [output_pins $stall_cell]

    # Buffers from the flop to the stall gate, and the gate's other sources
    set chain {}
    set other_sources {}
    foreach pin [get_pins -of_objects $stall_cell -filter "direction == input"] {
        set path {}
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        while {[llength $driver] == 1 && [is_buffer [[lindex $driver 0] instance]]} {
            set cell [[lindex $driver 0] instance]
            set path [linsert $path 0 $cell]
            set input [get_pins -of_objects $cell -filter "direction == input"]
            set driver [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction == output"]
        }
        if {[llength $driver] == 1 && [name_of [[lindex $driver 0] instance]] eq [name_of $flop]} {
            set chain $path
            continue
        }
        foreach source [get_fanin -to $pin -startpoints_only] {
            lappend other_sources [regsub {/[^/]+$} [name_of $source] {}]
        }
    }

    # Buffer tree below the stall gate
    set tree {}
    set sinks {}
    set port_sinks {}
    proc walk_tree {pin depth} {
        foreach port [ports_of $pin] {
            lappend ::port_sinks [list $port $depth]
        }
        foreach load [loads_of $pin] {
            set cell [$load instance]
            if {[is_buffer $cell]} {
                set out [output_pins $cell]
                lappend ::tree [list [expr {$depth + 1}] $cell [llength [loads_of $out]]]
                walk_tree $out [expr {$depth + 1}]
            } else {
                lappend ::sinks [list $load $depth]
            }
        }
    }
    walk_tree $stall_out 0

    set depth 0
    foreach sink [concat $sinks $port_sinks] {
        set depth [expr {max($depth, [lindex $sink 1])}]
    }
    set vt_count [dict create LVT 0 RVT 0 SLVT 0]
    foreach entry $tree {
        dict incr vt_count [vt_of [ref_of [lindex $entry 1]]]
    }

    puts [format "%-34s %s (%s)" "ready flop" [name_of $flop] [ref_of $flop]]
    puts [format "%-34s %s" "flop to stall gate" \
        [expr {[llength $chain] ? [join [lmap cell $chain { format "%s (%s)" [name_of $cell] [ref_of $cell] }] ", "] : "direct"}]]
    puts [format "%-34s %s (%s)" "stall gate" [name_of $stall_cell] [ref_of $stall_cell]]
    puts [format "%-34s %s" "stall gate other inputs from" [join [lsort -unique $other_sources] ", "]]
    puts [format "%-34s %s" "stall net" [name_of [get_nets -of_objects $stall_out]]]
    puts [format "%-34s %d" "stall net fanout" [llength [loads_of $stall_out]]]
    puts [format "%-34s %d" "tree buffers and inverters" [llength $tree]]
    puts [format "%-34s %d" "tree depth (buffer levels)" $depth]
    puts [format "%-34s LVT %d, RVT %d, SLVT %d" "tree cells by Vt" \
        [dict get $vt_count LVT] [dict get $vt_count RVT] [dict get $vt_count SLVT]]
    puts [format "%-34s %d pins on %d cells, %d output ports" "tree sinks" [llength $sinks] \
        [llength [lsort -unique [lmap sink $sinks { regsub {/[^/]+$} [name_of [lindex $sink 0]] {} }]]] \
        [llength $port_sinks]]
    set side_loads [lmap load $heads {
        if {[name_of [$load instance]] eq [name_of $stall_cell]} continue
        name_of $load
    }]
    lappend side_loads {*}$front_ports
    puts [format "%-34s %s" "other loads of the ready flop" [expr {[llength $side_loads] ? [join $side_loads ", "] : "none"}]]

    puts ""
    puts [format "%-5s  %-24s  %-22s  %-4s  %6s" Level Cell Type Vt Fanout]
    foreach entry [lsort -integer -index 0 $tree] {
        lassign $entry level cell fanout
        puts [format "%-5d  %-24s  %-22s  %-4s  %6d" $level [name_of $cell] [ref_of $cell] [vt_of [ref_of $cell]] $fanout]
    }

    # Sinks by what they drive
    set kinds [dict create]
    foreach sink $port_sinks {
        dict incr kinds "output port"
    }
    foreach sink $sinks {
        set pin [lindex $sink 0]
        set cell [$pin instance]
        if {[is_register $cell] || [is_macro $cell] || [is_clock_gate $cell]} {
            dict incr kinds [endpoint_class $pin]
            continue
        }
        set fed [lsort -unique [lmap end [get_fanout -from [output_pins $cell] -endpoints_only -trace_arcs enabled] {
            endpoint_class $end
        }]]
        dict incr kinds "gate to [join $fed { and }]"
    }
    puts ""
    puts [format "%-60s  %5s" "Sink kind" Pins]
    foreach kind [lsort [dict keys $kinds]] {
        puts [format "%-60s  %5d" $kind [dict get $kinds $kind]]
    }
    if {![llength $tree] || ![llength [concat $sinks $port_sinks]]} {
        fail "the stall net has no buffer tree or no sinks"
    }

    # --------------------------------------------------------------------------
    # Worst stall path of each class
    # --------------------------------------------------------------------------
    foreach class {"SRAM enable" "clock-gate enable" "pipeline hold"} {
        if {![dict exists $classes $class max_pin]} continue
        section "Worst stall path to a $class"
        report_checks -from $flop -to [dict get $classes $class max_pin] -path_delay max \
            -fields {fanout cap slew} -digits 1
    }

    # --------------------------------------------------------------------------
    # Other timing risks
    # --------------------------------------------------------------------------
    section "Other timing risks"

    set risks {
        "SRAM read, input buffers to window registers"
            {u_ib*.u_macro}
            {u_core.u_window_gen.mid0_q* u_core.u_window_gen.mid1_q* u_core.u_window_gen.top_q*
             u_core.u_window_gen.bottom_q* u_core.u_window_gen.win_row_q* u_core.u_window_gen.g_stored*.pixels_q*}
        "SRAM read, feature maps to row registers"
            {u_fm*.u_macro}
            {u_core.u_mac_array.upper_row_q* u_core.u_mac_array.stage_q*}
        "25-tap sum, carry-save accumulate"
            {u_apply.g_lane*.product_q* u_apply.g_lane*.sum_q*}
            {u_apply.g_lane*.sum_q*}
        "25-tap sum, final add and round"
            {u_apply.g_lane*.sum_q*}
            {u_apply.result_q*}
    }
    set risk_paths {}
    puts [format "%-46s  %7s  %16s  %s" Risk Targets "Worst setup (ps)" "Worst endpoint"]
    foreach {risk sources targets} $risks {
        set from [get_cells -quiet $sources]
        set to [data_pins [get_cells -quiet $targets]]
        if {![llength $from] || ![llength $to]} {
            fail "$risk: no cells for [expr {[llength $from] ? $targets : $sources}]"
            continue
        }
        set end [lindex [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -endpoint_path_count 1] 0]
        if {$end eq ""} {
            fail "$risk: no timed path"
            continue
        }
        set slack [slack_of $end $risk]
        lappend risk_paths $risk [get_property $end startpoint] [$end pin]
        puts [format "%-46s  %7d  %16s  %s" $risk [llength $to] [ps $slack] [name_of [$end pin]]]
    }
    foreach {risk startpoint endpoint} $risk_paths {
        if {$risk ni {"SRAM read, input buffers to window registers" "25-tap sum, final add and round"}} continue
        section "Worst path of $risk"
        report_checks -from $startpoint -to $endpoint -path_delay max -digits 1
    }
}

# ------------------------------------------------------------------------------
# Worst endpoints of the design
# ------------------------------------------------------------------------------
proc worst_endpoints {side count} {
    set all [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1]
    set ranked {}
    foreach end $all {
        set slack [slack_of $end [name_of [$end pin]]]
        if {$slack eq ""} continue
        lappend ranked [list $slack $end [name_of [$end pin]]]
    }
    set ranked [lrange [lsort -real -index 0 [lsort -index 2 $ranked]] 0 [expr {$count - 1}]]
    if {[llength $ranked] < $count} {
        fail "only [llength $ranked] $side endpoints found, $count expected"
    }

    puts [format "%4s  %10s  %-10s  %-60s  %s" Rank "Slack (ps)" Unit Endpoint Startpoint]
    set rank 0
    set units [dict create]
    foreach entry $ranked {
        lassign $entry slack end
        set endpoint [name_of [$end pin]]
        set unit [unit_of $endpoint]
        puts [format "%4d  %10s  %-10s  %-60s  %s" [incr rank] [ps $slack] $unit $endpoint \
            [name_of [get_property $end startpoint]]]
        dict lappend units $unit $slack
    }

    puts ""
    puts [format "%-10s  %9s  %10s" Unit Endpoints "Worst (ps)"]
    foreach {unit slacks} $units {
        puts [format "%-10s  %9d  %10s" $unit [llength $slacks] [ps [tcl::mathfunc::min {*}$slacks]]]
    }
}

if {$corner eq "SS"} {
    section "Ten worst setup endpoints"
    worst_endpoints max 10
} else {
    section "Five worst hold endpoints"
    worst_endpoints min 5
}

finish
