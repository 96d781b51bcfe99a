# ==============================================================================
# kpn_c5_mo1.toml : sign-off configuration of the metal-only ECO
# ==============================================================================
include = "signoff/kpn_c5_mo1.limits.toml"
design  = "designs/kpn_c5_mo1.json"
patience = 2

[vars]
build = "build/kpn_c5_mo1"
start = "build/kpn_c5_sp"

# The reference netlist is the patched RTL's own synthesis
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
vars = { KPN_DESIGN = "designs/kpn_c5_mo1.json" }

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
# Frozen layout of kpn_c5_sp
# ------------------------------------------------------------------------------
[frozen]
start  = "build/kpn_c5_sp/12_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers", "placement", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only change: the function is made from spare cells of kpn_c5_sp and new wiring, with every cell, the fill, the clock tree and the power straps kept"

# ------------------------------------------------------------------------------
# Faults that the sign-off or the project's own checks must catch
# ------------------------------------------------------------------------------
# The level's RTL is the ECO level's patched copy of rtl/ with this level's
# patches, so a fault planted in rtl/ is copied and patched again.
[[fault]]
patch   = "tests/faults/output_full_no_reset.patch"
build   = "make LEVEL=kpn_c5_mo1 mo1-src"
command = "make reset-x LEVEL=kpn_c5_mo1"
says    = "RESET-X FAIL"

[[fault]]
name    = "looped_scan_flop"
build   = "python3 tests/faults/loop_scan_flop.py $build/12_final.v"
command = "make LEVEL=kpn_c5_mo1 -o $build/12_final.v -o $build/12_final.def scan-shift BUILD=$build"
says    = "SCAN CHAINS FAIL"
needs   = ["$build/12_final.v", "$build/12_final.def", "$build/reports/scan_chains.txt"]

# The metal-only ECO's own faults
[[fault]]
name  = "used_spare_resized"
build = "sed -i 's/- spare_c12_nand2_0 NAND2x1_ASAP7_75t_R /- spare_c12_nand2_0 NAND2x2_ASAP7_75t_R /' $build/12_final.def"
fails = "frozen:base_layers"
needs = ["$build/12_final.def", "$start/12_final.def"]

# The goal cells_added fails on it too, but a goal cannot be named as the
# check that catches a fault; base_layers counts the added cell.
[[fault]]
name  = "buffer_added"
build = "python3 tests/faults/add_buffer.py $build/12_final.def spare_c12_nand2_0"
fails = "frozen:base_layers"
needs = ["$build/12_final.def", "$start/12_final.def"]

[[fault]]
name    = "unused_spare_untied"
build   = "python3 tests/faults/float_spare_input.py $build/12_final.def $build/12_final.v spare_c30_nand2_0 B"
command = "make LEVEL=kpn_c5_mo1 -o $build/12_final.def spare-report BUILD=$build"
says    = "SPARE FAIL"
needs   = ["$build/12_final.def", "$build/12_final.v", "$build/reports/used_spares.txt", "$start/12_final.def",
           "$start/12_final.v", "$start/reports/spare_cells.txt"]

[[fault]]
name    = "unused_spare_output_joined"
build   = "python3 tests/faults/join_spare_output.py $build/12_final.def $build/12_final.v spare_c30_inv_0 Y 'u_apb.bad_q$_DFFE_PP_' D"
command = "make LEVEL=kpn_c5_mo1 -o $build/12_final.def spare-report BUILD=$build"
says    = "SPARE FAIL"
needs   = ["$build/12_final.def", "$build/12_final.v", "$build/reports/used_spares.txt", "$start/12_final.def",
           "$start/12_final.v", "$start/reports/spare_cells.txt"]

[[fault]]
name    = "wm_done_set_inverted"
build   = "python3 tests/faults/invert_spare_gate.py $build/12_final.v spare_c53_aoi22_0"
command = "make LEVEL=kpn_c5_mo1 -o $build/12_final.def -o $build/synth/kpn_top.v equiv-final BUILD=$build"
says    = "EQUIV FAIL"
needs   = ["$build/12_final.v", "$build/12_final.def", "$build/synth/kpn_top.v", "$build/synth/stages/*",
           "$build/reports/register_names.sed"]

[[fault]]
name  = "new_flop_on_clk_leaf"
build = "python3 tests/faults/rewire_pin.py $build/12_final.def spare_c12_dff_0 CLK clknet_leaf_37_clk"
fails = "frozen:clock_tree"
needs = ["$build/12_final.def", "$start/12_final.def"]

[[fault]]
name    = "moved_cell_in_gds"
build   = "mv $build/kpn_top.gds $build/unmoved.gds && python3 tests/faults/move_gds_cell.py $build/unmoved.gds $build/kpn_top.gds"
command = "make LEVEL=kpn_c5_mo1 -o $build/kpn_top.gds changed-masks BUILD=$build"
says    = "MASKS FAIL"
needs   = ["$build/kpn_top.gds", "$start/kpn_top.gds"]
