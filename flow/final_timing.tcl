# ==============================================================================
# final_timing.tcl : final layout timing on sign-off parasitics
# ==============================================================================
# Run as: openroad -exit flow/final_timing.tcl, with DEF, SDC, PLATFORM_DIR,
# CORNER (SS, TT or FF), MODE and REPORT in the environment.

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

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The wires are extracted by the timer's own extractor with via resistances,
# as in sign-off. The layout tool's SPEF of the same wires holds about 10%
# more capacitance and read 5.7 ps worse at the four-column block. The
# technology LEF gives the cut layers no resistance, so the platform's RC
# values are set, with V9 taken as V8.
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
# Report
# ------------------------------------------------------------------------------
set report $::env(REPORT)
puts "corner $corner mode $mode"
report_worst_slack -max -digits 1 >  $report
report_tns -max -digits 1         >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1         >> $report
report_checks -path_delay max -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay min -group_path_count 10 -format end -digits 1 >> $report
report_checks -path_delay max -group_path_count 2 -fields {fanout capacitance slew} -digits 1 >> $report
report_checks -path_delay min -group_path_count 1 -fields {fanout capacitance slew} -digits 1 >> $report
