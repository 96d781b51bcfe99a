# ==============================================================================
# path_classes.tcl : worst slack of each path class
# ==============================================================================
# Run as: openroad -threads 4 -no_splash -exit scripts/path_classes.tcl
# with DEF, SDC, PLATFORM_DIR, CORNER (SS or FF) and KPN_DESIGN in the environment.

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------
# Each row gives the startpoints (from) or endpoints (to) of its paths as cell
# or port patterns, and rows of one class are joined. A cell stands for its
# clock pin as a startpoint and its check pins as an endpoint, and registers
# for every register data pin. Rows in clk with endpoints alone claim them,
# and rest is every other clk endpoint, so the classes together cover clk.
# The rows with startpoints overlap the others.
set path_classes {
    softmax_taps    clk   {}
                          {u_softmax.sum_q* u_softmax.total_q* u_softmax.expand_q*
                           u_softmax.multiply_q* u_softmax.tap_q*}
    softmax_divide  clk   {}
                          {u_softmax.u_reciprocal.*}
    requantizers    clk   {}
                          {u_core.g_requant[*].*}
    column_adders   clk   {}
                          {u_core.u_mac_array.g_column[*].cut_q*
                           u_core.u_mac_array.g_column[*].lower_q*}
    kernel_add      clk   {}
                          {u_apply.result_q*}
    stall           clk   {u_output.ready_q*}
                          {}
    sram_reads      clk   {u_ib*.u_macro u_fm*.u_macro u_wm*.u_macro}
                          {registers}
    sram_inputs     clk   {}
                          {u_ib*.u_macro u_fm*.u_macro u_wm*.u_macro}
    stream_inputs   clk   {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid m_axis_tready}
                          {registers}
    stream_outputs  clk   {}
                          {m_axis_* s_axis_tready}
    apb             pclk  {psel penable pwrite paddr* pwdata*}
                          {}
    apb             pclk  {}
                          {prdata* pready pslverr irq}
    rest            clk   {}
                          rest
}

# Largest difference in ps between the worst clk slack and the classes' minimum
set cover_tolerance 0.05

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------
set started  [clock seconds]
set failures {}

# The first ten problems are printed
proc fail {text} {
    lappend ::failures $text
    if {[llength $::failures] <= 10} {
        puts "FAILED: $text"
    }
}

proc finish {} {
    puts ""
    puts "Session time: [expr {[clock seconds] - $::started}] s"
    if {[llength $::failures]} {
        set more [expr {[llength $::failures] > 1 ? " (and [expr {[llength $::failures] - 1}] more)" : ""}]
        puts "PATH CLASSES FAIL: [lindex $::failures 0]$more"
        exit 1
    }
    puts "PATH CLASSES PASS"
    exit 0
}

proc ps {value} {
    format %+.1f $value
}

proc section {title} {
    puts ""
    puts "--- $title ---"
    puts ""
}

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------
foreach name {DEF SDC PLATFORM_DIR CORNER KPN_DESIGN} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {[llength $failures]} {
    finish
}
set corner $::env(CORNER)
if {$corner ni {SS FF}} {
    fail "CORNER is $corner, not SS or FF"
    finish
}
foreach name {DEF SDC KPN_DESIGN} {
    if {![file readable $::env($name)]} {
        fail "$name $::env($name) cannot be read"
    }
}
if {[llength $failures]} {
    finish
}

# Setup is judged at SS and hold at FF
set side  [dict get {SS max FF min} $corner]
set check [dict get {SS setup FF hold} $corner]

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
# The wires are extracted as in sign-off, by the timer's own extractor with
# the via resistances of the platform's RC settings (V9 taken as V8), which
# the technology LEF leaves at zero.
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

set clk [get_clocks -quiet clk]
if {![llength $clk]} {
    fail "the constraints define no clock clk"
    finish
}
puts ""
puts [format "%-22s %s" "layout" $::env(DEF)]
puts [format "%-22s %s" "design description" $::env(KPN_DESIGN)]
puts [format "%-22s %.1f ps" "clk period" [get_property $clk period]]
puts [format "%-22s %s, %s" "corner and check" $corner $check]

# ------------------------------------------------------------------------------
# Path searches
# ------------------------------------------------------------------------------
# Cells or ports that a row's patterns name. A pattern that names nothing
# fails, since the class would silently lose its paths.
proc objects_of {patterns what} {
    set objects {}
    foreach pattern $patterns {
        if {$pattern eq "registers"} {
            lappend objects {*}[all_registers -data_pins]
            continue
        }
        set found [get_ports -quiet $pattern]
        if {![llength $found]} {
            set found [get_cells -quiet $pattern]
        }
        if {![llength $found]} {
            fail "$what pattern $pattern matches nothing"
        }
        lappend objects {*}$found
    }
    return $objects
}

# Worst path of each endpoint in one path group
proc path_ends {group options} {
    find_timing_paths {*}$options -path_group $group -path_delay $::side \
        -group_path_count 100000000 -endpoint_path_count 1
}

# Path ends live only until the next search, so each one is reduced to its
# endpoint pin and slack at once.
proc endpoints_of {ends what} {
    set found {}
    foreach end $ends {
        set pin [$end pin]
        set slack [sta::time_sta_ui [$end slack]]
        if {![string is double -strict $slack] || abs($slack) > 1e6} {
            fail "no finite $::check slack at [get_full_name $pin] ($what)"
            continue
        }
        lappend found $pin $slack
    }
    return $found
}

set classes [dict create]
set claimed [dict create]

# The group and startpoints of the worst path's row are kept to report it
proc record {class group from pin slack} {
    dict set ::classes $class endpoints [get_full_name $pin] 1
    if {![dict exists $::classes $class slack] || $slack < [dict get $::classes $class slack]} {
        dict set ::classes $class slack $slack
        dict set ::classes $class pin $pin
        dict set ::classes $class search [list $group $from]
    }
}

# ------------------------------------------------------------------------------
# Classes by their rows
# ------------------------------------------------------------------------------
set order {}
set rest {}
foreach {class group from to} $path_classes {
    if {$class ni $order} {
        lappend order $class
    }
    if {$to eq "rest"} {
        lappend rest $class
        continue
    }

    # An empty -from or -to would search every path
    set options {}
    foreach option {-from -to} patterns [list $from $to] {
        if {![llength $patterns]} {
            continue
        }
        set objects [objects_of $patterns "$class $option"]
        if {![llength $objects]} {
            set options ""
            break
        }
        lappend options $option $objects
    }
    if {$options eq ""} {
        continue
    }

    foreach {pin slack} [endpoints_of [path_ends $group $options] $class] {
        record $class $group $from $pin $slack
        if {![llength $from] && $group eq "clk"} {
            set name [get_full_name $pin]
            if {[dict exists $claimed $name]} {
                fail "$name is an endpoint of both [dict get $claimed $name] and $class"
            }
            dict set claimed $name $class
        }
    }
}

# Every clk endpoint, those that no row claims going to rest
set clk_worst ""
foreach {pin slack} [endpoints_of [path_ends clk {}] "group clk"] {
    if {$clk_worst eq "" || $slack < $clk_worst} {
        set clk_worst $slack
    }
    if {![dict exists $claimed [get_full_name $pin]]} {
        foreach class $rest {
            record $class clk {} $pin $slack
        }
    }
}
if {$clk_worst eq ""} {
    fail "group clk has no endpoint"
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
section "Worst $check slack by class, $corner"

foreach class $order {
    if {![dict exists $classes $class endpoints]} {
        fail "class $class matches no endpoint"
        puts "CLASS $class endpoints 0 $check n/a"
        continue
    }
    set count [dict size [dict get $classes $class endpoints]]
    puts "CLASS $class endpoints $count $check [ps [dict get $classes $class slack]]"
}

puts ""
puts [format "%-16s %s" Class "Worst endpoint"]
foreach class $order {
    if {[dict exists $classes $class pin]} {
        puts [format "%-16s %s" $class [get_full_name [dict get $classes $class pin]]]
    }
}

# ------------------------------------------------------------------------------
# Cover check
# ------------------------------------------------------------------------------
section "Cover of group clk"

set class_worst ""
foreach {class group from to} $path_classes {
    if {$group ne "clk" || ![dict exists $classes $class slack]} {
        continue
    }
    set slack [dict get $classes $class slack]
    if {$class_worst eq "" || $slack < $class_worst} {
        set class_worst $slack
    }
}
set design_worst [worst_slack -$side]

foreach label [list "worst $check slack of group clk" "least class $check slack in clk" "worst $check slack, every group"] \
        value [list $clk_worst $class_worst $design_worst] {
    if {$value eq ""} {
        set value n/a
    } else {
        set value [format %+.3f $value]
    }
    puts [format "%-34s %s ps" $label $value]
}
if {$clk_worst ne "" && $class_worst ne "" && abs($clk_worst - $class_worst) > $cover_tolerance} {
    fail "the least class $check slack [ps $class_worst] differs from the clk worst [ps $clk_worst]"
}

# ------------------------------------------------------------------------------
# Worst path of each class
# ------------------------------------------------------------------------------
# Cells, Vt and the split of delay into cells and wires, from a report that
# also lists the input pins. A net's delay is then given at its load pin and
# a cell's at its output pin.
proc path_summary {text} {
    set cells [dict create]
    set types [dict create]
    set vts [dict create LVT 0 RVT 0 SLVT 0]
    set cell_delay 0.0
    set wire_delay 0.0
    set fanout 0
    foreach line [split $text \n] {
        if {[string match "*data arrival time*" $line]} {
            break
        }
        if {![regexp {^\s*([-0-9. ]+?)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> numbers pin ref]} {
            continue
        }
        set numbers [regexp -all -inline {\S+} $numbers]
        set delay [lindex $numbers end-1]
        if {[llength $numbers] == 3} {
            set wire_delay [expr {$wire_delay + $delay}]
            continue
        }
        set cell_delay [expr {$cell_delay + $delay}]
        set fanout [expr {max($fanout, [lindex $numbers 0])}]
        if {$ref in {in out}} {
            continue
        }
        set cell [file dirname $pin]
        if {[dict exists $cells $cell]} {
            continue
        }
        dict set cells $cell 1
        regsub {_ASAP7_75t_(SL|L|R)$} $ref "" type
        dict incr types $type
        if {[regexp {_75t_(SL|L|R)$} $ref -> suffix]} {
            dict incr vts [dict get {L LVT R RVT SL SLVT} $suffix]
        }
    }
    set mix [lmap {type count} [lsort -stride 2 -index 1 -integer -decreasing $types] {
        format "%s %d" $type $count
    }]
    format "%d cells (%s), LVT %d RVT %d SLVT %d, cells %.1f ps, wires %.1f ps, largest fanout %d" \
        [dict size $cells] [join $mix ", "] \
        [dict get $vts LVT] [dict get $vts RVT] [dict get $vts SLVT] $cell_delay $wire_delay $fanout
}

foreach class $order {
    if {![dict exists $classes $class pin]} {
        continue
    }
    lassign [dict get $classes $class search] group from
    section "$class, worst $check path, $corner"
    set options [list -to [dict get $classes $class pin] -path_group $group -path_delay $side]
    if {[llength $from]} {
        lappend options -from [objects_of $from "$class from"]
    }
    report_checks {*}$options -fields {fanout cap slew} -digits 1
    sta::redirect_string_begin
    catch {report_checks {*}$options -fields {input_pin fanout cap slew} -digits 1}
    set text [sta::redirect_string_end]
    if {![string match "*slack (*" $text]} {
        fail "no worst path reported for $class"
        continue
    }
    puts "Summary: [path_summary $text]"
}

finish
