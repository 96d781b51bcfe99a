# ==============================================================================
# setup.tcl : libraries, corners and wire values for every stage
# ==============================================================================

set platform   $::env(PLATFORM_DIR)
set lib_folder $platform/lib/NLDM
set build      $::env(BUILD_DIR)

source $::env(SETTINGS_FILE)

# ------------------------------------------------------------------------------
# Physical views
# ------------------------------------------------------------------------------
# A stage that starts from a saved database finds these in it.
set tech_lef  $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macros    {fakeram_256x128 fakeram7_256x256 fakeram_256x64}
set macro_lefs [lmap macro $macros { string cat $platform/lef/$macro.lef }]

# ------------------------------------------------------------------------------
# Timing views and corners
# ------------------------------------------------------------------------------
# The layout is timed at the slow and fast corners. A session for one corner's
# views loads that corner alone, and the typical corner serves only the views.
set corners {ss SS ff FF}
if {[info exists ::env(VIEW_CORNER)]} {
    set corners [list $::env(VIEW_CORNER) [dict get {ss SS tt TT ff FF} $::env(VIEW_CORNER)]]
}
define_corners {*}[dict keys $corners]

foreach {corner tag} $corners {
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $lib_folder/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_folder/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_folder/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_folder/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_folder/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    }
    # The memories have one typical view, used at every corner
    foreach macro $macros {
        read_liberty -corner $corner $lib_folder/$macro.lib
    }
}

# ------------------------------------------------------------------------------
# Procedures shared by the stages
# ------------------------------------------------------------------------------
proc read_stage {name} {
    read_db $::build/$name.odb
}

proc save_stage {name} {
    write_db  $::build/$name.odb
    write_def $::build/$name.def
}

# Timing setup after a database is loaded: constraints, cells and wires
proc setup_timing {} {
    read_sdc $::env(SDC_FILE)

    # The repair's own slew estimate of INVx1 under a large load read 40 ps
    # where sign-off read 405 ps at SS, so repair does not use it.
    set_dont_use {
        DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
        SDF*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* ICG*_ASAP7_75t_*
        *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* INVx1_ASAP7_75t_*
    }

    source $::platform/setRC.tcl
    # Clock nets route on M4 and above, and M5's values stand for them: the
    # platform's clock estimate is over twice their resistance.
    set_wire_rc -clock -layer M5

    if {[llength [[ord::get_db_block] getTrackGrids]]} {
        set_routing_layers -signal $::signal_bottom-$::signal_top
        set_routing_layers -clock  $::clock_bottom-$::signal_top
    }
}

# Tool-specific additions to a stage live beside the tool's make include
proc run_hook {name} {
    if {[info exists ::env(HOOK_DIR)] && [file exists $::env(HOOK_DIR)/$name.tcl]} {
        uplevel #0 [list source $::env(HOOK_DIR)/$name.tcl]
    }
}

proc report_stage {name} {
    set report $::build/reports/$name.rpt
    file mkdir [file dirname $report]
    report_worst_slack -max -digits 1 > $report
    report_tns -digits 1 >> $report
    report_worst_slack -min -digits 1 >> $report
    report_checks -path_delay max -group_path_count 10 -format end -digits 1 >> $report
    report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1 >> $report
    report_checks -path_delay min -group_path_count 2 -digits 1 >> $report
    report_design_area >> $report
    report_worst_slack -max -digits 1
    report_tns -digits 1
}
