# ==============================================================================
# synth.tcl : flat synthesis of kpn_top with gatesyn
# ==============================================================================
# Run as: gatesyn tools/synth.tcl (paths come from the environment, see tools.mk)

set platform   $::env(PLATFORM_DIR)
set lib_folder $platform/lib/NLDM
set out_folder $::env(SYNTH_DIR)

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries, slow corner
# ------------------------------------------------------------------------------
# LVT is read first and sets the units. RVT and SLVT follow, so that the
# leakage price keeps SLVT to the paths that need it. The memories come last.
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

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library [list \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------
# Only rising-edge flip-flops with a scan twin (DFFHQNx1-3 to SDFHx1-3). The
# scan flops themselves come in by the swap after the floorplan, and the
# fractional sizes are left out for pin access in routing.
set_dont_use {
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    SDF*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
}

set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# ------------------------------------------------------------------------------
# Registers
# ------------------------------------------------------------------------------
# Every register of the RTL keeps its name and polarity, so that the
# sign-off register checks and the scan chains find them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------
set defines {}
foreach define $::env(RTL_DEFINES) {
    lappend defines -define $define
}
read_rtl -top kpn_top {*}$defines {*}$::env(RTL_FILES)
# The constraints read the level's core clock period from its design
# description, so its folder is readable beside the sign-off procedures'.
read_sdc -read_dir /opt/signoff -read_dir [file dirname $::env(KPN_DESIGN)] $::env(SDC_FILE)

# The clock gates and the reset bypass gates are instances of library cells
# and stay as written.
set_dont_touch [get_cells -hierarchical *u_icg]
set_dont_touch [get_cells -hierarchical {*u_bypass *u_pin_inverter *u_mode_inverter}]

synthesize -stages $out_folder/stages

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------
report_results
report_cell_usage
report_design_area
report_checks -path_count 5

write_netlist -flat $out_folder/kpn_top.v
