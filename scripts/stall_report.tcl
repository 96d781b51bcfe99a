# ==============================================================================
# stall_report.tcl : stall net, stall paths and worst endpoints
# ==============================================================================
# Run as: openroad -exit scripts/stall_report.tcl
# with DEF, SDC, PLATFORM_DIR, CORNER (SS or FF) and MODE in the environment.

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

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The wires are extracted here as in sign-off, by the timer's own extractor
# with via resistances set. The flow's SPEF comes from the router's extractor
# and holds about 10% more capacitance, which moves the slack by several ps.
# The technology LEF gives the cut layers no resistance. The values are those
# of the platform's RC settings, with V9 taken as V8.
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

set worst_stall {}
foreach side {max min} {
    set slacks [lmap class [dict keys $classes] {
        if {![dict exists $classes $class $side]} continue
        dict get $classes $class $side
    }]
    lappend worst_stall [ps [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : ""}]]
}
puts ""
puts [format "%-34s %s setup, %s hold" "worst stall path (ps)" {*}$worst_stall]

# ------------------------------------------------------------------------------
# No exception held by the timer covers a path from the ready flop
# ------------------------------------------------------------------------------
section "Exceptions on the stall cone"

# The worst path to an endpoint hides an exception on another path to it, so
# each exception that the timer holds is judged on its own.

# Cone of the ready flop through every arc, constants and disabled arcs included
set cone_pins [dict create]
set cone_cells [dict create]
set cone_sinks [dict create]
set cone_nets [dict create]
set cone_masters [dict create]
foreach pin [concat $flop_out [get_fanout -from $flop_out -flat -trace_arcs all]] {
    dict set cone_pins [name_of $pin] 1
    if {[$pin is_top_level_port]} continue
    foreach net [get_nets -quiet -of_objects $pin] {
        dict set cone_nets [name_of $net] 1
    }
    set cell [$pin instance]
    dict set cone_cells [name_of $cell] 1
    dict set cone_masters [ref_of $cell] 1
    if {[get_property $pin direction] eq "input"} {
        dict set cone_sinks [name_of $cell] 1
    }
}

proc clocks_at {cell} {
    set found {}
    foreach pin [get_pins -of_objects $cell] {
        foreach clock [get_property $pin clocks] {
            lappend found [get_name $clock]
        }
    }
    lsort -unique $found
}
set launch_clocks [clocks_at $flop]

# Constraints as the timer holds them, read back by an interpreter that knows
# only the commands below. Any other command stops the reading and fails.
close [file tempfile held .sdc]
write_sdc -no_timestamp $held
set channel [open $held]
set held_text [read $channel]
close $channel
file delete $held

set objects {}
proc object_handles {kind args} {
    set handles {}
    foreach name $args {
        if {[string match -* $name]} {
            error "get_$kind $name"
        }
        lappend ::objects [list $kind $name]
        lappend handles @[expr {[llength $::objects] - 1}]
    }
    return $handles
}

set commands {}
proc read_command {command args} {
    lappend ::commands [list $command $args]
}

set harmless {
    current_design create_clock set_propagated_clock set_clock_uncertainty
    set_clock_latency set_clock_transition set_timing_derate set_input_delay
    set_output_delay set_driving_cell set_input_transition set_load
    set_max_transition set_max_capacitance set_max_fanout set_units
    set_operating_conditions set_wire_load_mode group_path
}
set exceptions {set_false_path set_multicycle_path set_max_delay set_min_delay}
set cuts {set_disable_timing set_case_analysis set_logic_zero set_logic_one set_logic_dc set_clock_groups}

set reader [interp create -safe]
foreach command [$reader eval {info commands}] {
    if {$command ne "list"} {
        $reader hide $command
    }
}
foreach kind {pins ports clocks cells nets lib_cells} {
    $reader alias get_$kind object_handles $kind
}
foreach command [concat $harmless $exceptions $cuts] {
    $reader alias $command read_command $command
}
if {[catch {$reader eval $held_text} message]} {
    fail "cannot read back the timer's constraints: $message"
}
interp delete $reader
unset held_text

# Kind and name of each object in one argument of a command
proc objects_of {value} {
    lmap word [concat {*}$value] {
        if {![regexp {^@([0-9]+)$} $word -> index]} {
            error "'$word' is no object"
        }
        lindex $::objects $index
    }
}

proc resolve {object} {
    lassign $object kind name
    switch $kind {
        pins    { set found [get_pins -quiet $name] }
        ports   { set found [get_ports -quiet $name] }
        cells   { set found [get_cells -quiet $name] }
        nets    { set found [get_nets -quiet $name] }
        clocks  { set found [get_clocks -quiet $name] }
        default { error "get_$kind in an exception" }
    }
    if {[llength $found] != 1} {
        error "get_$kind $name finds [llength $found] objects"
    }
    return [lindex $found 0]
}

# Output ports and the clocks of their output delays
set output_clocks [dict create]
foreach entry $commands {
    lassign $entry command arguments
    if {$command ne "set_output_delay"} continue
    set at [lsearch -exact $arguments -clock]
    if {$at < 0} continue
    foreach clock [objects_of [lindex $arguments $at+1]] {
        foreach port [objects_of [lindex $arguments end]] {
            dict lappend output_clocks [lindex $port 1] [lindex $clock 1]
        }
    }
}

set capture_clocks {}
foreach pin $reached_all {
    if {[$pin is_top_level_port]} {
        if {[dict exists $output_clocks [name_of $pin]]} {
            lappend capture_clocks {*}[dict get $output_clocks [name_of $pin]]
        }
    } else {
        lappend capture_clocks {*}[clocks_at [$pin instance]]
    }
}
set capture_clocks [lsort -unique $capture_clocks]
if {![llength $launch_clocks] || ![llength $capture_clocks]} {
    fail "no launch or capture clock found for the stall cone"
}
puts [format "%-34s %s" "launch clock" [join $launch_clocks ", "]]
puts [format "%-34s %s" "capture clocks" [join $capture_clocks ", "]]
puts [format "%-34s %d pins, %d nets, %d cells" "stall cone" [dict size $cone_pins] [dict size $cone_nets] [dict size $cone_cells]]

# Whether one object of an exception's -from, -through or -to meets the cone
proc meets_cone {part object} {
    set kind [lindex $object 0]
    set found [resolve $object]
    if {$kind eq "clocks"} {
        set clock [get_name $found]
        switch $part {
            from    { return [expr {$clock in $::launch_clocks}] }
            to      { return [expr {$clock in $::capture_clocks}] }
            default { error "a clock in -through" }
        }
    }
    set name [name_of $found]
    switch $kind/$part {
        cells/from {
            return [expr {$name eq [name_of $::flop] || ([dict exists $::cone_cells $name] &&
                          ![is_register $found] && ![is_macro $found] && ![is_clock_gate $found])}]
        }
        pins/from {
            return [expr {[name_of [$found instance]] eq [name_of $::flop] || [dict exists $::cone_pins $name]}]
        }
        cells/through { return [dict exists $::cone_cells $name] }
        cells/to      { return [dict exists $::cone_sinks $name] }
        nets/from - nets/through - nets/to {
            return [dict exists $::cone_nets $name]
        }
        default {
            return [dict exists $::cone_pins $name]
        }
    }
}

proc any_meets {part value} {
    foreach object [objects_of $value] {
        if {[meets_cone $part $object]} {
            return 1
        }
    }
    return 0
}

proc first_names {value} {
    set names [lmap object [objects_of $value] { lindex $object 1 }]
    set text [lindex $names 0]
    if {[llength $names] > 1} {
        append text " and [expr {[llength $names] - 1}] more"
    }
    return $text
}

# An exception covers a stall path when its -from is absent or holds the
# ready flop, one of its pins, a cone gate or the launch clock, and each of
# its -through and its -to meets the cone (a -to clock being a capture clock
# of the cone). A cut covers one when a disabled arc, constant or clock
# group lies on the cone or splits its launch and capture clocks.
proc exception_covers {arguments} {
    set parts {from {} through {} to {}}
    set text {}
    for {set at 0} {$at < [llength $arguments]} {incr at} {
        set word [lindex $arguments $at]
        switch -regexp -- $word {
            {^-(rise_|fall_)?(from|through|to)$} {
                set value [lindex $arguments [incr at]]
                regexp {(from|through|to)$} $word part
                dict lappend parts $part $value
                lappend text $word [first_names $value]
            }
            {^-(setup|hold|start|end|rise|fall|ignore_clock_latency|reset_path)$} {
                lappend text $word
            }
            {^-comment$} {
                incr at
            }
            {^-?[0-9.]+(e[-+]?[0-9]+)?$} {
                lappend text $word
            }
            default {
                error "cannot judge '$word'"
            }
        }
    }
    foreach value [dict get $parts from] {
        if {![any_meets from $value]} {
            return ""
        }
    }
    foreach value [dict get $parts through] {
        if {![any_meets through $value]} {
            return ""
        }
    }
    foreach value [dict get $parts to] {
        if {![any_meets to $value]} {
            return ""
        }
    }
    return [join $text]
}

proc cut_covers {command arguments} {
    if {$command eq "set_clock_groups"} {
        set groups {}
        for {set at 0} {$at < [llength $arguments]} {incr at} {
            set word [lindex $arguments $at]
            switch -- $word {
                -group   { lappend groups [lmap object [objects_of [lindex $arguments [incr at]]] { lindex $object 1 }] }
                -name - -comment { incr at }
                -asynchronous - -logically_exclusive - -physically_exclusive - -allow_paths {}
                default  { error "cannot judge '$word'" }
            }
        }
        foreach launch $::launch_clocks {
            foreach capture $::capture_clocks {
                if {$launch eq $capture} continue
                set apart 0
                if {[llength $groups] == 1} {
                    set apart [expr {($launch in [lindex $groups 0]) != ($capture in [lindex $groups 0])}]
                } else {
                    set launch_groups [lsearch -all [lmap group $groups { expr {$launch in $group} }] 1]
                    set capture_groups [lsearch -all [lmap group $groups { expr {$capture in $group} }] 1]
                    if {[llength $launch_groups] && [llength $capture_groups]} {
                        set apart 1
                        foreach index $launch_groups {
                            if {$index in $capture_groups} {
                                set apart 0
                            }
                        }
                    }
                }
                if {$apart} {
                    return "-group $launch and $capture apart"
                }
            }
        }
        return ""
    }
    set value [lindex $arguments end]
    foreach word [lrange $arguments 0 end-1] {
        if {![regexp {^(-from|-to|[A-Za-z0-9_]+|[01X])$} $word]} {
            error "cannot judge '$word'"
        }
    }
    foreach object [objects_of $value] {
        lassign $object kind name
        if {$kind eq "lib_cells"} {
            set hit [dict exists $::cone_masters [lindex [split $name /] end]]
        } elseif {$kind eq "cells"} {
            set hit [dict exists $::cone_cells [name_of [resolve $object]]]
        } elseif {$kind in {pins ports}} {
            set hit [dict exists $::cone_pins [name_of [resolve $object]]]
        } else {
            error "get_$kind in $command"
        }
        if {$hit} {
            return "$name"
        }
    }
    return ""
}

# No clock may start on the cone, and no port delay may sit inside it
proc placed_on_cone {command arguments} {
    switch $command {
        create_clock                     { set kinds {pins ports} }
        set_input_delay - set_output_delay { set kinds pins }
        default                          { return "" }
    }
    foreach word $arguments {
        if {![regexp {^@[0-9]+( @[0-9]+)*$} $word]} continue
        foreach object [objects_of $word] {
            if {[lindex $object 0] ni $kinds} continue
            if {[dict exists $::cone_pins [name_of [resolve $object]]]} {
                return [lindex $object 1]
            }
        }
    }
    return ""
}

set counts [dict create]
set covering 0
foreach entry $commands {
    lassign $entry command arguments
    dict incr counts $command
    if {[catch {
        if {$command in $exceptions} {
            set found [exception_covers $arguments]
        } elseif {$command in $cuts} {
            set found [cut_covers $command $arguments]
        } else {
            set found [placed_on_cone $command $arguments]
        }
    } message]} {
        fail "$command in the timer's constraints cannot be judged: $message"
        continue
    }
    if {$found ne ""} {
        incr covering
        fail "$command $found covers a path from the ready flop"
    }
}

puts [format "%-34s %d" "constraints read back" [llength $commands]]
foreach command [concat $exceptions $cuts] {
    if {[dict exists $counts $command]} {
        puts [format "  %-32s %d" $command [dict get $counts $command]]
    }
}
puts [format "%-34s %d" "covering a path from the flop" $covering]
unset commands objects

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

section "Worst slack of the design"
foreach side {max min} check {setup hold} {
    puts [format "%-34s %s" "worst $check (ps)" [ps [sta::time_sta_ui [sta::worst_slack_cmd $side]]]]
}

if {$corner eq "SS"} {
    section "Ten worst setup endpoints"
    worst_endpoints max 10
} else {
    section "Five worst hold endpoints"
    worst_endpoints min 5
}

finish
