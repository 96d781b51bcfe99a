# ==============================================================================
# kpn_c5_eco1.toml : sign-off configuration of the output-start slip ECO
# ==============================================================================
include = "signoff/kpn_c5_eco1.limits.toml"
design  = "designs/kpn_c5_eco1.json"
patience = 2

[vars]
build = "build/kpn_c5_eco1"

# The reference netlist is the patched RTL synthesized by kpn_c5's script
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
# Frozen layout of kpn_c5
# ------------------------------------------------------------------------------
# The fill and decap cells that the ECO takes out of its windows and refills
# have no entry: the placement item counts no physical-only cell, so an entry
# for them matches no change, and the check fails on an entry that matches
# nothing. The ECO plan's report lists them.
[frozen]
start  = "build/kpn_c5/12_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "the ECO adds the slip detector, its crossing and the new register bits to kpn_c5's routed database and keeps every other start cell, the clock tree and the power straps"
except = [
    # Start gates that only the old cones used, removed by their fanout
    "_071125_",    # old read-data cone of prdata bit 0
    "_071126_",    # old read-data cone of prdata bit 0
    "_071127_",    # old read-data cone of prdata bit 0
    "_071128_",    # old read-data cone of prdata bit 0
    "_071129_",    # old read-data cone of prdata bit 0
    "_071130_",    # old read-data cone of prdata bit 1
    "_071131_",    # old read-data cone of prdata bit 1
    "_071132_",    # old read-data cone of prdata bit 1
    "_071133_",    # old read-data cone of prdata bit 1
    "_071134_",    # old read-data cone of prdata bit 1
    "_071135_",    # old read-data cone of prdata bit 1
    "_071137_",    # old read-data cone of prdata bit 2
    "_071138_",    # old read-data cone of prdata bit 2
    "_071139_",    # old read-data cone of prdata bit 2
    "_071140_",    # old read-data cone of prdata bit 2
    "_071243_",    # old read-data cone of prdata bit 0
    "_071244_",    # old read-data cone of prdata bit 1
    "_071376_",    # old interrupt cone
    "_071377_",    # old interrupt cone
    "_081973_",    # old read-data cone of prdata bit 2
    "_081974_",    # old read-data cone of prdata bit 2
    "_081975_",    # old read-data cone of prdata bit 2
    # New sinks of the clock trees, each on an ungated leaf of its clock
    "u_apb.ctrl_q[2]$_SDFFE_PP0P_",                        # new pclk flop of the register file
    "u_apb.slip_q$_SDFF_PP0_",                             # new pclk flop of the register file
    "u_apb.u_slip_event.pending_q$_SDFF_PP0_",             # new clk flop of the slip crossing
    "u_apb.u_slip_event.seen_q$_SDFF_PP0_",                # new pclk flop of the slip crossing
    "u_apb.u_slip_event.toggle_q$_SDFFE_PP0P_",            # new clk flop of the slip crossing
    "u_apb.u_slip_event.u_ack_sync.stage1_q$_SDFF_PP0_",   # new clk flop of the slip crossing
    "u_apb.u_slip_event.u_ack_sync.stage2_q$_SDFF_PP0_",   # new clk flop of the slip crossing
    "u_apb.u_slip_event.u_toggle_sync.stage1_q$_SDFF_PP0_", # new pclk flop of the slip crossing
    "u_apb.u_slip_event.u_toggle_sync.stage2_q$_SDFF_PP0_", # new pclk flop of the slip crossing
    "u_slip.count_q[0]$_SDFFE_PP0P_",                      # new clk flop of the slip detector
    "u_slip.count_q[10]$_SDFFE_PP0P_",                     # new clk flop of the slip detector
    "u_slip.count_q[11]$_SDFFE_PP0P_",                     # new clk flop of the slip detector
    "u_slip.count_q[12]$_SDFFE_PP0P_",                     # new clk flop of the slip detector
    "u_slip.count_q[13]$_SDFFE_PP0P_",                     # new clk flop of the slip detector
    "u_slip.count_q[14]$_SDFFE_PP0P_",                     # new clk flop of the slip detector
    "u_slip.count_q[15]$_SDFFE_PP0P_",                     # new clk flop of the slip detector
    "u_slip.count_q[16]$_SDFFE_PP0P_",                     # new clk flop of the slip detector
    "u_slip.count_q[17]$_SDFFE_PP0P_",                     # new clk flop of the slip detector
    "u_slip.count_q[18]$_SDFFE_PP0P_",                     # new clk flop of the slip detector
    "u_slip.count_q[19]$_SDFFE_PP0P_",                     # new clk flop of the slip detector
    "u_slip.count_q[1]$_SDFFE_PP0P_",                      # new clk flop of the slip detector
    "u_slip.count_q[20]$_SDFFE_PP0P_",                     # new clk flop of the slip detector
    "u_slip.count_q[21]$_SDFFE_PP0P_",                     # new clk flop of the slip detector
    "u_slip.count_q[2]$_SDFFE_PP0P_",                      # new clk flop of the slip detector
    "u_slip.count_q[3]$_SDFFE_PP0P_",                      # new clk flop of the slip detector
    "u_slip.count_q[4]$_SDFFE_PP0P_",                      # new clk flop of the slip detector
    "u_slip.count_q[5]$_SDFFE_PP0P_",                      # new clk flop of the slip detector
    "u_slip.count_q[6]$_SDFFE_PP0P_",                      # new clk flop of the slip detector
    "u_slip.count_q[7]$_SDFFE_PP0P_",                      # new clk flop of the slip detector
    "u_slip.count_q[8]$_SDFFE_PP0P_",                      # new clk flop of the slip detector
    "u_slip.count_q[9]$_SDFFE_PP0P_",                      # new clk flop of the slip detector
    "u_slip.fill_seen_q$_SDFF_PP0_",                       # new pclk flop of the slip detector
    "u_slip.first_q$_SDFF_PP1_",                           # new clk flop of the slip detector
    "u_slip.head_q$_SDFFE_PP0P_",                          # new clk flop of the slip detector
]

[[goal]]
figure = "cells_moved"
max    = 0

# Twice the specification's estimate of 220 added cells
[[goal]]
figure = "cells_added"
max    = 440

# ------------------------------------------------------------------------------
# Faults that the project's own checks must catch
# ------------------------------------------------------------------------------
# The level's RTL is a patched copy of rtl/, so a fault planted in rtl/ is
# copied and patched again before its check.
[[fault]]
patch   = "tests/faults/output_full_no_reset.patch"
build   = "make LEVEL=kpn_c5_eco1 eco-src"
command = "make reset-x LEVEL=kpn_c5_eco1"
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
command = "make LEVEL=kpn_c5_eco1 -o $build/12_final.def check-floorplan CHECK_DEF=$build/12_final.def BUILD=$build"
says    = "u_wm pins face east"
needs   = ["$build/12_final.def", "$build/synth/kpn_top.v"]

[[fault]]
name    = "outline_off_freeze"
build   = "sed -i 's/^set core_width .*/set core_width 240.03/' flow/settings_kpn_c5.tcl"
command = "make LEVEL=kpn_c5_eco1 -o $build/12_final.def check-floorplan CHECK_DEF=$build/12_final.def BUILD=$build"
says    = "frozen 240.03 x 142.56 um"
needs   = ["$build/12_final.def", "$build/synth/kpn_top.v"]

[[fault]]
name    = "looped_scan_flop"
build   = "python3 tests/faults/loop_scan_flop.py $build/12_final.v"
command = "make LEVEL=kpn_c5_eco1 -o $build/12_final.v -o $build/12_final.def scan-shift BUILD=$build"
says    = "SCAN CHAINS FAIL"
needs   = ["$build/12_final.v", "$build/12_final.def", "$build/reports/scan_chains.txt"]

[[fault]]
name    = "weak_clock_buffers"
build   = "sed -i 's/BUFx12f_ASAP7_75t_L /BUFx2_ASAP7_75t_L /g' $build/12_final.def"
command = "make LEVEL=kpn_c5_eco1 -o $build/12_final.def clock-report BUILD=$build"
says    = "CLOCK FAIL"
needs   = ["$build/12_final.def", "$build/12_final.spef"]

[[fault]]
name    = "multicycle_stall"
build   = "echo 'set_multicycle_path 2 -setup -from [get_cells u_output.ready_q*]' >> constraints/kpn_func.sdc"
command = "make LEVEL=kpn_c5_eco1 -o $build/12_final.def stall-report BUILD=$build"
says    = "STALL FAIL"
needs   = ["$build/12_final.def"]

[[fault]]
name    = "inverted_final_gate"
build   = "python3 tests/faults/invert_final_gate.py $build/12_final.v"
command = "make LEVEL=kpn_c5_eco1 -o $build/12_final.def -o $build/synth/kpn_top.v equiv-final BUILD=$build"
says    = "EQUIV FAIL"
needs   = ["$build/12_final.v", "$build/12_final.def", "$build/synth/kpn_top.v", "$build/synth/stages/*"]

[[fault]]
name    = "multicycle_stall_branch"
build   = "echo 'source tests/faults/stall_branch_multicycle.tcl' >> constraints/kpn_func.sdc"
command = "make LEVEL=kpn_c5_eco1 -o $build/12_final.def stall-report BUILD=$build"
says    = "covers a path from the ready flop"
needs   = ["$build/12_final.def"]

# The ECO's own faults
[[fault]]
name  = "eco_moves_start_cell"
build = "python3 tests/faults/move_start_cell.py $build/12_final.def 'u_apb.irq_q$_SDFF_PP0_'"
fails = "frozen:placement"
needs = ["$build/12_final.def", "build/kpn_c5/12_final.def"]

[[fault]]
name  = "detector_on_stalled_gate"
build = "python3 tests/faults/stalled_detector_clock.py $build/12_final.def 'u_slip.' 'u_loader.fill_buf_q$_SDFFE_PP0P_'"
fails = "gatesim"
needs = ["$build/12_final.def", "$build/synth/kpn_top.v"]
