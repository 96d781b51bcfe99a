# ==============================================================================
# eco_common.tcl : edits and cell states shared by the ECO stages
# ==============================================================================

set eco_block [ord::get_db_block]
set eco_touched_nets {}

proc eco_touch {net} {
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set ::eco_touched_nets [$net getName] 1
    }
}

proc eco_inst {name} {
    set inst [$::eco_block findInst $name]
    if {$inst eq "NULL"} { error "ECO: no instance $name" }
    return $inst
}

proc eco_net {name} {
    set net [$::eco_block findNet $name]
    if {$net eq "NULL"} {
        if {![string match eco_net_* $name]} { error "ECO: no net $name" }
        set net [odb::dbNet_create $::eco_block $name]
    }
    return $net
}

proc eco_remove {name} {
    set inst [eco_inst $name]
    foreach iterm [$inst getITerms] { eco_touch [$iterm getNet] }
    odb::dbInst_destroy $inst
}

proc eco_disconnect {name pin} {
    set iterm [[eco_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: no pin $name/$pin" }
    eco_touch [$iterm getNet]
    $iterm disconnect
}

proc eco_connect {name pin net} {
    set iterm [[eco_inst $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: no pin $name/$pin" }
    if {[$iterm getNet] ne "NULL"} {
        eco_touch [$iterm getNet]
        $iterm disconnect
    }
    set net [eco_net $net]
    $iterm connect $net
    eco_touch $net
}

proc eco_create {name master x y} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "ECO: no cell $master" }
    set inst [odb::dbInst_create $::eco_block $cell $name]
    set units [$::eco_block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
    $inst setPlacementStatus PLACED
    lappend ::eco_new_cells $name
}

# Start cells stay where they are: every instance of the start database is
# locked while the placer or the repair runs, and placed again afterwards.
proc eco_lock_start {names} {
    foreach name $names {
        set inst [$::eco_block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
}

proc eco_release_start {names} {
    foreach name $names {
        set inst [$::eco_block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

proc eco_start_names {} {
    set names {}
    set file [open $::env(ECO_START_CELLS)]
    foreach line [split [read $file] \n] {
        if {$line ne ""} { lappend names $line }
    }
    close $file
    return $names
}

# Nets that the edits touched lose their wires, and nets left without pins go
proc eco_clear_touched {} {
    set routed 0
    foreach name [dict keys $::eco_touched_nets] {
        set net [$::eco_block findNet $name]
        if {$net eq "NULL"} continue
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            continue
        }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr routed
    }
    return $routed
}
