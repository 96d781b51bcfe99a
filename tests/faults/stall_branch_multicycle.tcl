# ==============================================================================
# stall_branch_multicycle.tcl : deliberate test bug, multicycle on one stall branch
# ==============================================================================
# Sourced at the end of the func constraints as a planted fault. The exception
# goes through the gate output of the stall cone that has the most endpoints
# which the ready flop also reaches on a path around it, so the worst path to
# every endpoint stays single-cycle.

set fault_out [get_pins -of_objects [get_cells u_output.ready_q*] -filter "direction == output"]
if {[llength $fault_out] != 1} {
    error "no single ready flop output"
}

# Stall cone as a graph of pin names
set fault_ends [dict create]
foreach pin [get_fanout -from $fault_out -endpoints_only -trace_arcs all] {
    dict set fault_ends [get_full_name $pin] 1
}
set fault_next [dict create]
set fault_gates {}
foreach pin [concat $fault_out [get_fanout -from $fault_out -flat -trace_arcs all]] {
    set name [get_full_name $pin]
    if {[$pin is_top_level_port] || [dict exists $fault_ends $name]} {
        set loads {}
    } elseif {[get_property $pin direction] eq "output"} {
        set net [get_nets -of_objects $pin]
        set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
                          [get_ports -quiet -of_objects $net -filter "direction == output"]]
        if {$pin ni $fault_out} {
            lappend fault_gates $name
        }
    } else {
        set loads [get_fanout -from $pin -flat -trace_arcs all -levels 1]
    }
    dict set fault_next $name [lsort -unique [lmap load $loads {
        if {[get_full_name $load] eq $name} continue
        get_full_name $load
    }]]
}

# Pins reached from the given ones, not passing the avoided pin
set fault_reach {{next start avoid} {
    set seen [dict create]
    set queue $start
    while {[llength $queue]} {
        set queue [lassign $queue name]
        if {$name eq $avoid || [dict exists $seen $name]} continue
        dict set seen $name 1
        lappend queue {*}[dict get $next $name]
    }
    return $seen
}}

# Gate output with the most endpoints, each also reached around it
set fault_start [lmap pin $fault_out { get_full_name $pin }]
set fault_pin ""
set fault_count 0
foreach gate [lsort $fault_gates] {
    set beyond [lmap name [dict keys [apply $fault_reach $fault_next [list $gate] ""]] {
        if {![dict exists $fault_ends $name]} continue
        set name
    }]
    if {[llength $beyond] <= $fault_count} continue
    set around [apply $fault_reach $fault_next $fault_start $gate]
    set missed 0
    foreach name $beyond {
        if {![dict exists $around $name]} {
            incr missed
        }
    }
    if {!$missed} {
        set fault_pin $gate
        set fault_count [llength $beyond]
    }
}
if {$fault_pin eq ""} {
    error "no gate of the stall cone has its endpoints also reached around it"
}
puts "Planted fault: two-cycle setup through $fault_pin ($fault_count endpoints)"

set_multicycle_path 2 -setup -through [get_pins $fault_pin]
set_multicycle_path 1 -hold  -through [get_pins $fault_pin]
