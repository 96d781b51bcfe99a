# ==============================================================================
# clock_report.tcl : clock insertion delay and skew at each corner
# ==============================================================================
# Run as: openroad -exit scripts/clock_report.tcl
# with DEF, SPEF, SDC, PLATFORM_DIR and CORNER (SS or FF) in the environment.

# ------------------------------------------------------------------------------
# Budgets of the block specification, in ps
# ------------------------------------------------------------------------------
set budget {
    SS {clk {insertion 300 skew 60} pclk {insertion 250 skew 60}}
    FF {clk {insertion 200 skew 50} pclk {insertion 150 skew 50}}
}
set corner $::env(CORNER)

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
# Insertion delay and skew over the registers of each clock
# ------------------------------------------------------------------------------
set failures 0
foreach clock {clk pclk} {
    set arrivals {}
    foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_clock"] {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} continue
        lappend arrivals $arrival
    }
    if {[llength $arrivals] == 0} {
        puts "CLOCK FAIL: no register of $clock has a clock arrival"
        exit 1
    }
    set arrivals [lsort -real $arrivals]
    set least [lindex $arrivals 0]
    set most  [lindex $arrivals end]
    set skew  [expr {$most - $least}]
    set insertion_limit [dict get $budget $corner $clock insertion]
    set skew_limit      [dict get $budget $corner $clock skew]
    puts [format "%-5s %s  registers %5d  insertion %6.1f to %6.1f ps (limit %d)  skew %6.1f ps (limit %d)" \
        $clock $corner [llength $arrivals] $least $most $insertion_limit $skew $skew_limit]
    if {$least <= 0.0} {
        puts "CLOCK FAIL: $clock reaches a register with no insertion delay, so it has no built tree"
        incr failures
    }
    if {$most > $insertion_limit} {
        puts "CLOCK FAIL: $clock insertion $most ps over $insertion_limit ps"
        incr failures
    }
    if {$skew > $skew_limit} {
        puts "CLOCK FAIL: $clock skew $skew ps over $skew_limit ps"
        incr failures
    }
}

if {$failures} {
    exit 1
}
puts "CLOCK PASS"
