# ==============================================================================
# kpn_c5_sp.toml : sign-off configuration of the spare-cell level
# ==============================================================================
include = "signoff/kpn_c5_sp.limits.toml"
design  = "designs/kpn_c5_eco1.json"
patience = 2

[vars]
build = "build/kpn_c5_sp"
start = "build/kpn_c5_lp"
eco   = "build/kpn_c5_eco1"

# The RTL, bench and reference netlist are the ECO level's
[files]
synth = "$eco/synth/kpn_top.v"
def   = "$build/12_final.def"
gds   = "$build/kpn_top.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/kpn_func.sdc"]
vars = { KPN_DESIGN = "designs/kpn_c5_eco1.json" }

[[mode]]
name = "shift"
sdc  = ["constraints/kpn_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros, with the project's own behavioural models
# ------------------------------------------------------------------------------
[[macro]]
name  = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv", "sim/kpn_sram_model.sv", "sim/kpn_read_probe.sv"]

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
# Clock-domain crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["rst_n", "presetn", "u_apb.*"]
reason = "in test mode the reset synchronizers are bypassed and the tester holds both resets steady through a pattern; a shift moves data only along chains of one clock, and a capture cycle crosses between the clocks only through the synchronizers and held data that the func-mode entries cover"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["rst_n", "presetn"]
reason = "each reset pin is sampled by a two-flop synchronizer in every domain that uses it, for assertion and release"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.u_command.request_q", "u_apb.u_command.ack_q", "u_apb.u_frame_event.toggle_q", "u_apb.u_frame_event.seen_q", "u_apb.u_slip_event.toggle_q", "u_apb.u_slip_event.seen_q", "u_apb.u_tile_count.request_q", "u_apb.u_tile_count.ack_q"]
reason = "toggle request and acknowledge of the weight command, the frame-error and slip events and the tile-count handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_command.held_write_q", "u_apb.u_command.held_addr_q", "u_apb.u_command.held_wdata_q"]
to     = ["u_apb.u_command.cmd_write_q", "u_apb.u_command.cmd_addr_q", "u_apb.u_command.cmd_wdata_q"]
reason = "the weight command is held in pclk until acknowledged and captured in clk on the synchronized request toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_command.return_q"]
to     = ["u_apb.u_command.read_word_q"]
reason = "read-back data is held in clk until the next command and captured in pclk on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_tile_count.snapshot_q"]
to     = ["u_apb.u_tile_count.value_q"]
reason = "the tile-count snapshot is held in clk until acknowledged and captured in pclk on the synchronized request toggle"

# ------------------------------------------------------------------------------
# Frozen layout of kpn_c5_lp
# ------------------------------------------------------------------------------
[frozen]
start  = "build/kpn_c5_lp/12_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M8", "M9", "V7", "V8"]
except = ["spare_c*_dff_*",
          "u_apb.prdata_q[10]", "u_apb.prdata_q[15]", "u_apb.u_slip_event.seen_q", "u_apb.u_slip_event.u_toggle_sync.stage1_q",
          "u_apb.wdata_hi_q[16]", "u_apb.wdata_lo_q[16]"]
reason = "spare clusters are added in the fill of kpn_c5_lp's routed database; every start cell, the clock tree but for the six APB spare flops on pclk leaves, and the power straps are kept"

# ------------------------------------------------------------------------------
# Faults that the sign-off or the project's own checks must catch
# ------------------------------------------------------------------------------
# The level's RTL is the ECO level's patched copy of rtl/, so a fault planted
# in rtl/ is copied and patched again before its check.
[[fault]]
patch   = "tests/faults/output_full_no_reset.patch"
build   = "make LEVEL=kpn_c5_eco1 eco-src"
command = "make reset-x LEVEL=kpn_c5_sp"
says    = "RESET-X FAIL"

[[fault]]
name    = "slvt_everywhere"
build   = "sed -i 's/_ASAP7_75t_R /_ASAP7_75t_SL /g' $build/12_final.def"
command = "python3 scripts/check_vt_mix.py $build/12_final.def"
says    = "VT MIX FAIL"
needs   = ["$build/12_final.def"]

[[fault]]
name    = "looped_scan_flop"
build   = "python3 tests/faults/loop_scan_flop.py $build/12_final.v"
command = "make LEVEL=kpn_c5_sp -o $build/12_final.v -o $build/12_final.def scan-shift BUILD=$build"
says    = "SCAN CHAINS FAIL"
needs   = ["$build/12_final.v", "$build/12_final.def", "$build/reports/scan_chains.txt"]

[[fault]]
name    = "weak_clock_buffers"
build   = "sed -i 's/BUFx12f_ASAP7_75t_L /BUFx2_ASAP7_75t_L /g' $build/12_final.def"
command = "make LEVEL=kpn_c5_sp -o $build/12_final.def clock-report BUILD=$build"
says    = "CLOCK FAIL"
needs   = ["$build/12_final.def", "$build/12_final.spef"]

[[fault]]
name    = "inverted_final_gate"
build   = "python3 tests/faults/invert_final_gate.py $build/12_final.v"
command = "make LEVEL=kpn_c5_sp -o $build/12_final.def -o $eco/synth/kpn_top.v equiv-final BUILD=$build"
says    = "EQUIV FAIL"
needs   = ["$build/12_final.v", "$build/12_final.def", "$eco/synth/kpn_top.v", "$eco/synth/stages/*"]

[[fault]]
name  = "clock_buffer_swapped"
build = "python3 tests/faults/step_cells.py $build/12_final.def --clock-buffer"
fails = "frozen:clock_tree"
needs = ["$build/12_final.def", "$start/12_final.def"]

# The spare cells' own faults
[[fault]]
name    = "spare_input_floating"
build   = "python3 tests/faults/float_spare_input.py $build/12_final.def $build/12_final.v spare_c05_nand2_0 B"
command = "make LEVEL=kpn_c5_sp -o $build/12_final.def spare-report BUILD=$build"
says    = "SPARE FAIL"
needs   = ["$build/12_final.def", "$build/12_final.v", "$build/reports/spare_cells.txt"]

[[fault]]
name  = "start_cell_under_cluster"
build = "python3 tests/faults/move_under_cluster.py $build/12_final.def c30"
fails = "frozen:placement"
needs = ["$build/12_final.def", "$start/12_final.def"]

[[fault]]
name    = "apb_spare_off_chain"
build   = "python3 tests/faults/unchain_spare.py $build/12_final.def spare_c12_dff_0"
command = "make LEVEL=kpn_c5_sp -o $build/12_final.def check-floorplan CHECK_DEF=$build/12_final.def BUILD=$build"
says    = "1 scan flops in no chain"
needs   = ["$build/12_final.def", "$eco/synth/kpn_top.v"]
