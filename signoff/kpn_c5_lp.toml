# ==============================================================================
# kpn_c5_lp.toml : sign-off configuration of the leakage recovery
# ==============================================================================
include = "signoff/kpn_c5_lp.limits.toml"
design  = "designs/kpn_c5_eco1.json"
patience = 2

[vars]
build = "build/kpn_c5_lp"
start = "build/kpn_c5_eco1"

# The RTL, bench and reference netlist are the ECO level's
[files]
synth = "$start/synth/kpn_top.v"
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
# Frozen layout of kpn_c5_eco1
# ------------------------------------------------------------------------------
[frozen]
start  = "build/kpn_c5_eco1/12_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the recovery steps logic cells of kpn_c5_eco1's routed database to a higher Vt in place and keeps every cell, wire, the clock tree and the power straps"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# ------------------------------------------------------------------------------
# Faults that the project's own checks must catch
# ------------------------------------------------------------------------------
# The level's RTL is the ECO level's patched copy of rtl/, so a fault planted
# in rtl/ is copied and patched again before its check.
[[fault]]
patch   = "tests/faults/output_full_no_reset.patch"
build   = "make LEVEL=kpn_c5_eco1 eco-src"
command = "make reset-x LEVEL=kpn_c5_lp"
says    = "RESET-X FAIL"

[[fault]]
patch = "tests/faults/pairs_one_cycle_apart.patch"
build = "make LEVEL=kpn_c5_eco1 eco-src"
fails = "bench:run/test=backpressure,seed=1"

[[fault]]
name    = "slvt_everywhere"
build   = "sed -i 's/_ASAP7_75t_R /_ASAP7_75t_SL /g' $build/12_final.def"
command = "python3 scripts/check_vt_mix.py $build/12_final.def"
says    = "VT MIX FAIL"
needs   = ["$build/12_final.def"]

[[fault]]
name    = "mirrored_weight_memory"
build   = "python3 tests/faults/mirror_macro.py $build/12_final.def u_wm"
command = "make LEVEL=kpn_c5_lp -o $build/12_final.def check-floorplan CHECK_DEF=$build/12_final.def BUILD=$build"
says    = "u_wm pins face east"
needs   = ["$build/12_final.def", "$start/synth/kpn_top.v"]

[[fault]]
name    = "outline_off_freeze"
build   = "sed -i 's/^set core_width .*/set core_width 240.03/' flow/settings_kpn_c5.tcl"
command = "make LEVEL=kpn_c5_lp -o $build/12_final.def check-floorplan CHECK_DEF=$build/12_final.def BUILD=$build"
says    = "frozen 240.03 x 142.56 um"
needs   = ["$build/12_final.def", "$start/synth/kpn_top.v"]

[[fault]]
name    = "looped_scan_flop"
build   = "python3 tests/faults/loop_scan_flop.py $build/12_final.v"
command = "make LEVEL=kpn_c5_lp -o $build/12_final.v -o $build/12_final.def scan-shift BUILD=$build"
says    = "SCAN CHAINS FAIL"
needs   = ["$build/12_final.v", "$build/12_final.def", "$build/reports/scan_chains.txt"]

[[fault]]
name    = "weak_clock_buffers"
build   = "sed -i 's/BUFx12f_ASAP7_75t_L /BUFx2_ASAP7_75t_L /g' $build/12_final.def"
command = "make LEVEL=kpn_c5_lp -o $build/12_final.def clock-report BUILD=$build"
says    = "CLOCK FAIL"
needs   = ["$build/12_final.def", "$build/12_final.spef"]

[[fault]]
name    = "multicycle_stall"
build   = "echo 'set_multicycle_path 2 -setup -from [get_cells u_output.ready_q*]' >> constraints/kpn_func.sdc"
command = "make LEVEL=kpn_c5_lp -o $build/12_final.def stall-report BUILD=$build"
says    = "STALL FAIL"
needs   = ["$build/12_final.def"]

[[fault]]
name    = "inverted_final_gate"
build   = "python3 tests/faults/invert_final_gate.py $build/12_final.v"
command = "make LEVEL=kpn_c5_lp -o $build/12_final.def -o $start/synth/kpn_top.v equiv-final BUILD=$build"
says    = "EQUIV FAIL"
needs   = ["$build/12_final.v", "$build/12_final.def", "$start/synth/kpn_top.v", "$start/synth/stages/*"]

[[fault]]
name    = "multicycle_stall_branch"
build   = "echo 'source tests/faults/stall_branch_multicycle.tcl' >> constraints/kpn_func.sdc"
command = "make LEVEL=kpn_c5_lp -o $build/12_final.def stall-report BUILD=$build"
says    = "covers a path from the ready flop"
needs   = ["$build/12_final.def"]

[[fault]]
name  = "moved_start_cell"
build = "python3 tests/faults/move_start_cell.py $build/12_final.def 'u_apb.irq_q$_SDFF_PP0_'"
fails = "frozen:placement"
needs = ["$build/12_final.def", "$start/12_final.def"]

[[fault]]
name  = "detector_on_stalled_gate"
build = "python3 tests/faults/stalled_detector_clock.py $build/12_final.def 'u_slip.' 'u_loader.fill_buf_q$_SDFFE_PP0P_'"
fails = "gatesim"
needs = ["$build/12_final.def", "$start/synth/kpn_top.v"]

# The recovery's own faults
[[fault]]
name    = "synchronizer_stepped"
build   = "python3 tests/faults/step_cells.py $build/12_final.def 'u_rst.u_core_sync.stage2_q$_DFF_P_'"
command = "make LEVEL=kpn_c5_lp -o $build/12_final.def recovery-report BUILD=$build"
says    = "RECOVERY FAIL"
needs   = ["$build/12_final.def", "$build/lp_library.json", "$build/reports/lp_rounds.json", "$build/rounds/round_0/SS_func.tsv", "$start/12_final.def", "$start/12_final.v"]

[[fault]]
name  = "clock_buffer_swapped"
build = "python3 tests/faults/step_cells.py $build/12_final.def --clock-buffer"
fails = "frozen:clock_tree"
needs = ["$build/12_final.def", "$start/12_final.def"]

[[fault]]
name  = "scan_enable_stepped"
build = "python3 tests/faults/step_cells.py $build/12_final.def --scan-enable $start/12_final.v"
fails = "electrical"
needs = ["$build/12_final.def", "$start/12_final.v"]

[[fault]]
name  = "worst_path_stepped"
build = "python3 tests/faults/step_cells.py $build/12_final.def --path $build/reports/worst_path.txt"
fails = "slack"
needs = ["$build/12_final.def", "$build/reports/worst_path.txt"]
