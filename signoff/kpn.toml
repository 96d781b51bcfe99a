# ==============================================================================
# kpn.toml : sign-off configuration of the kpn block
# ==============================================================================
include = "signoff/kpn.limits.toml"
design  = "design.json"
patience = 2

[vars]
build = "build/kpn"

[files]
synth = "$build/synth/kpn_top.v"
def   = "$build/12_final.def"
gds   = "$build/kpn_top.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/kpn_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kpn_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros, with the project's own behavioural models
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv", "sim/kpn_sram_model.sv"]

[[macro]]
name  = "fakeram7_256x256"
model = ["sim/fakeram7_256x256.sv", "sim/kpn_sram_model.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv", "sim/kpn_sram_model.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched into chains after the floorplan"

# ------------------------------------------------------------------------------
# Faults that the project's own checks must catch
# ------------------------------------------------------------------------------
[[fault]]
patch   = "tests/faults/output_entries_no_reset.patch"
command = "make reset-x"
says    = "RESET-X FAIL"

[[fault]]
name    = "slvt_everywhere"
build   = "sed -i 's/_ASAP7_75t_R /_ASAP7_75t_SL /g' $build/12_final.def"
command = "python3 scripts/check_vt_mix.py $build/12_final.def"
says    = "VT MIX FAIL"
needs   = ["$build/12_final.def"]

[[fault]]
name    = "mirrored_weight_memory"
build   = "python3 tests/faults/mirror_macro.py $build/12_final.def u_wm"
command = "make check-floorplan CHECK_DEF=$build/12_final.def BUILD=$build"
says    = "u_wm pins face east"
needs   = ["$build/12_final.def", "$build/synth/kpn_top.v"]

[[fault]]
name    = "looped_scan_flop"
build   = "python3 tests/faults/loop_scan_flop.py $build/12_final.v"
command = "make scan-shift BUILD=$build"
says    = "SCAN CHAINS FAIL"
needs   = ["$build/12_final.v", "$build/12_final.def", "$build/reports/scan_chains.txt"]
