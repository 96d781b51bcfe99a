# ==============================================================================
# se_slew.tcl : scan-enable slew with scan released, at the spare flops
# ==============================================================================
# Run as: openroad -exit eco/kpn_c5_sp/se_slew.tcl, with DEF, SDC,
# PLATFORM_DIR, SPARES (the spare-cell list) and REPORT in the environment.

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

# Case analysis holds scan_en and hides the slew of its tree
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]

set out [open $::env(REPORT) w]
# The kit's transition limit, or a test value from the environment
set limit [expr {[info exists ::env(SE_LIMIT)] ? $::env(SE_LIMIT) : 320.0}]
set failures 0
set chained 0
set file [open $::env(SPARES)]
foreach line [lrange [split [string trimright [read $file] \n] \n] 1 end] {
    lassign $line cluster name cell x y orient clock chain
    if {$chain eq "-"} continue
    incr chained
    set pin [get_pins $name/SE]
    set slew [get_property $pin slew_max]
    set net [get_full_name [get_nets -of_objects $pin]]
    set loads [llength [get_pins -of_objects [get_nets $net] -filter "direction == input"]]
    puts $out [format "%-18s SE on %-12s loads %3d  slew %6.1f ps (limit %.0f)" $name $net $loads $slew $limit]
    if {$slew > $limit} { incr failures }
}
close $file

# The worst scan-enable pin of the block, for comparison
set worst 0.0
foreach pin [get_pins -hierarchical */SE] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} { set worst $slew; set worst_pin [get_full_name $pin] }
}
puts $out [format "worst SE pin of the block %s, slew %.1f ps" $worst_pin $worst]
if {$chained == 0} {
    puts $out "SE SLEW FAIL: no chained spare flop in $::env(SPARES)"
} elseif {$failures} {
    puts $out "SE SLEW FAIL: $failures spare flops over the limit"
} else {
    puts $out "SE SLEW PASS"
}
close $out
