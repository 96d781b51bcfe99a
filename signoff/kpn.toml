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
vars = { KPN_DESIGN = "design.json" }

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
from   = ["u_apb.u_command.request_q", "u_apb.u_command.ack_q", "u_apb.u_frame_event.toggle_q", "u_apb.u_frame_event.seen_q", "u_apb.u_tile_count.request_q", "u_apb.u_tile_count.ack_q"]
reason = "toggle request and acknowledge of the weight command, the frame-error event and the tile-count handshake, each through a two-flop synchronizer"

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
# Faults that the project's own checks must catch
# ------------------------------------------------------------------------------
[[fault]]
patch   = "tests/faults/output_full_no_reset.patch"
command = "make reset-x"
says    = "RESET-X FAIL"

[[fault]]
patch = "tests/faults/pairs_one_cycle_apart.patch"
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
command = "make -o $build/12_final.def check-floorplan CHECK_DEF=$build/12_final.def BUILD=$build"
says    = "u_wm pins face east"
needs   = ["$build/12_final.def", "$build/synth/kpn_top.v"]

[[fault]]
name    = "outline_off_freeze"
build   = "sed -i 's/^set core_width .*/set core_width 237.06/' flow/settings.tcl"
command = "make -o $build/12_final.def check-floorplan CHECK_DEF=$build/12_final.def BUILD=$build"
says    = "frozen 237.06 x 140.40 um"
needs   = ["$build/12_final.def", "$build/synth/kpn_top.v"]

[[fault]]
name    = "looped_scan_flop"
build   = "python3 tests/faults/loop_scan_flop.py $build/12_final.v"
command = "make -o $build/12_final.v -o $build/12_final.def scan-shift BUILD=$build"
says    = "SCAN CHAINS FAIL"
needs   = ["$build/12_final.v", "$build/12_final.def", "$build/reports/scan_chains.txt"]

[[fault]]
name    = "weak_clock_buffers"
build   = "sed -i 's/BUFx12f_ASAP7_75t_L /BUFx2_ASAP7_75t_L /g' $build/12_final.def"
command = "make -o $build/12_final.def clock-report BUILD=$build"
says    = "CLOCK FAIL"
needs   = ["$build/12_final.def", "$build/12_final.spef"]

[[fault]]
name    = "multicycle_stall"
build   = "echo 'set_multicycle_path 2 -setup -from [get_cells u_output.ready_q*]' >> constraints/kpn_func.sdc"
command = "make -o $build/12_final.def stall-report BUILD=$build"
says    = "STALL FAIL"
needs   = ["$build/12_final.def"]

[[fault]]
name    = "inverted_final_gate"
build   = "python3 tests/faults/invert_final_gate.py $build/12_final.v"
command = "make -o $build/12_final.def -o $build/synth/kpn_top.v equiv-final BUILD=$build"
says    = "EQUIV FAIL"
needs   = ["$build/12_final.v", "$build/12_final.def", "$build/synth/kpn_top.v", "$build/synth/stages/*"]

[[fault]]
name    = "multicycle_stall_branch"
build   = "echo 'source tests/faults/stall_branch_multicycle.tcl' >> constraints/kpn_func.sdc"
command = "make -o $build/12_final.def stall-report BUILD=$build"
says    = "covers a path from the ready flop"
needs   = ["$build/12_final.def"]
