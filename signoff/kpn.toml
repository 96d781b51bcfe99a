# ==============================================================================
# kpn.toml : sign-off configuration of the kpn block
# ==============================================================================
include = "signoff/kpn.limits.toml"
design  = "design.json"
patience = 2

[files]
synth = "build/kpn/synth/kpn_top.v"
def   = "build/kpn/12_final.def"
gds   = "build/kpn/kpn_top.gds"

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
