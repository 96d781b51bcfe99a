# Basilisk-KPN

Basilisk-KPN is the kernel-prediction spatial denoiser of a phone camera ISP,
one instance per camera pipe. It takes 36x36 tiles of 12-bit raw Bayer pixels
with an 8-bit noise map on a 40-bit AXI4-Stream, predicts a normalized 5x5
kernel for each of the 32x32 inner pixels with a fixed INT8 network of 140
multiply-accumulates per pixel, applies the kernel to the raw pixels and sends
the tile on a 24-bit AXI4-Stream. Weights for eight sensor-gain settings are
loaded over APB. The block is a flat ASAP7 layout of about 55,000 cells and
five SRAM macros, closed at 1.0 GHz at SS, 0.63 V, 100 C with 5% OCV.

![Routed layout](runs/signoff_layout.png)

## Targets and results

The figures below come from the release run of `make signoff
SIGNOFF_ARGS=--release` on commit abbf7f3, from a clean clone with an empty
build folder, recorded in `runs/10_release.rst`. Setup is at SS with 30 ps of
uncertainty and 5% derates, hold at FF and SS with 10 ps. Figures that rest on
the SRAMs' typical-only timing and power views are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Core clock | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup WNS +12.8 ps, TNS 0 (func, SS) | sign-off slack |
| Hold | met at FF, 10 ps uncertainty | +24.0 ps func, +18.8 ps shift (FF); +50.4 ps func (SS) | sign-off slack |
| APB clock | 100 MHz, asynchronous to clk | met; 784 crossings, all listed and checked | sign-off slack, crossings |
| Port budgets | s_axis 400 ps, m_axis 450 ps, APB 5 ns, shift 5 ns | applied from the mean clock arrival; port skew 13.7 ps | sign-off sdc, clocks |
| Modes | func and scan shift at 100 MHz | both timed at SS, TT and FF | sign-off slack |
| Full scan, clock gating | every flop scanned, clock gates throughout | 9,500 flops in 8 chains; shift through every chain passes | scan shift simulation, floorplan and scan check |
| Outline | frozen at RTL freeze: 1.6:1, long west to east, 54% at freeze | core 226.26 x 140.40 um, die 230.58 x 144.72 um = 33,370 um2 (goal at most 33,370); 54.2% starting utilization of the current netlist | floorplan check, sign-off goals |
| Layers | signals to M7, M8 and M9 for power | signal wiring on M2 to M7 | sign-off routing, floorplan check |
| Static IR drop | within 2.5% per rail | 1.00% (6.33 mV), estimate | sign-off ir |
| Vt mix | SLVT at most 25% of cells | SLVT 9.5%, LVT 18.4%, RVT 72.1% | Vt mix check |
| Throughput | 20/C cycles per pixel at an accepted C (4 to 6) | 5,120 cycles per tile at C = 4, so 20.0; 200 Mpix/s (4K24) | bench workload, sign-off goals |
| Constant output start | the same for all tiles and gains | 1,578 cycles after the last input beat, spread 0 | bench paced, sign-off goals |
| Logit to output | at most 22 cycles | 21 (20 to the kernel-apply register, 1 in the output stage) | softmax unit bench |
| Backpressure | no beat lost or repeated, bit-exact | passes on two random seeds and a downstream that waits for tvalid | bench backpressure, lazy_ready |
| Stall path | one cycle, no multicycle exception | worst setup slack from the ready flop +138.0 ps (s_axis_tready), +184.6 ps to clock-gate enables, +323.1 ps to SRAM enables (SS); no exception covers a path from the ready flop | stall report, sign-off slack |
| Size | about 50,000 cells (estimate) | 55,614 cells after synthesis | sign-off size |
| Power | no target | 31.3 mW on the workload, 23.2 mW of it in the macros, estimate | sign-off power |
| Clock tree | budgets of the specification | clk insertion 216 to 246 ps, skew 30 ps (SS); 126 to 145 ps, 19 ps (FF) | clock report |

The block is signed off: the release run ended with SIGNOFF PASS, with the
lock compared, the record check judged and all eight planted faults caught,
and every check of the project's own passed on the same build. Coverage is
100% of lines and 98.9% of branches. The mutation check caught 30 of 30
mutants over all modules and 20 of 20 in control logic, so no survivor
remains.

## RTL freeze

The RTL was frozen at commit 92ac593, with COLUMNS = 4 and 55,907 cells
(8,030 um2 of standard cells and 9,097 um2 of macros) after synthesis. The
floorplan divided the placement footprint of the cells (8,184 um2) and the
macros by 0.54, which gives 32,002 um2. The height is the square root of that
area over 1.6, 141.4 um, and the width is 1.6 times the height. Rounding the
height to 520 rows and the width to whole sites gave a core of 226.26 x 140.40
um (31,767 um2) and, with a 2.16 um margin, a die of 230.58 x 144.72 um
(33,370 um2). This outline is now an input of the floorplan, and the floorplan
check fails on any other. Later RTL changes need a reason from a report, a
review or a failing test. One such change followed: the output stage was
reduced to one entry, because its second entry could never be filled, after a
review recorded in `doc/design_review.rst` (run record 08).

## Release 1.0

Release 1.0 is the layout of commit abbf7f3, signed off by the release run
(run record 10). The datasheet in
`doc/release.rst` gives the signed-off figures, the hand-off views and what
stays open, and `doc/integration.rst` describes each view and its limits.

The block is built with COLUMNS = 4 and delivers 200 Mpix/s, enough for 4K24.
The 1.0 GHz clock was set for 4K30 (250 Mpix/s), which needs COLUMNS = 5. A
trial synthesis gave 63,023 cells at COLUMNS = 5 against 58,585 at COLUMNS = 4,
and the planned size of about 50,000 cells decided for 4.

## Documents

- `doc/specification.rst`: the block specification, with floorplan, clocking and verification plan
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/integration.rst`: notes for the ISP integration team
- `doc/design_review.rst`: the review findings and the test that covers each
- `doc/release.rst`: the datasheet of release 1.0
- `runs/`: the table of layout runs and a record of each run that decided something

## Building and testing

The test command, which CI runs, is

    make ci

It runs the function checks of sign-off (lock, design, bench, mutants,
coverage), the unit benches, the four-state reset simulation, the flow through
detailed placement, the floorplan and scan check, the early sign-off on the
placed DEF and the equivalence proof of the placed netlist against the RTL.

`make signoff` rebuilds everything from a clean checkout to GDS, including the
shift-mode hold ECO on the routed database, and the hand-off views under
`build/kpn/views` (GDS, LEF, Liberty and SPEF for SS, TT and FF, the routed
netlist and a standalone SDC for each mode). It runs the whole sign-off and
then the project's own checks: floorplan and scan, Vt mix, the clock report,
the stall report, scan shift through every chain, the four-state reset
simulation and the unit benches with the logit-to-output latency. `make
signoff SIGNOFF_ARGS=--release` applies the release bars. The vectors in
`tests/cases` are committed with their generators in `model/`.

`build/` is meant to be a link to a scratch folder. Every stage is redone when
the content of its inputs changes.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
the synthesis, place-and-route, simulation and equivalence tools listed in
`tools/README.rst` with their versions and the step each one runs. It also
uses OpenROAD and KLayout (pictures, GDS merge), Verilator (unit benches) and
Python 3 with its standard library. The ASAP7 platform is taken from the
OpenROAD flow scripts installation (`$FLOW_HOME/platforms/asap7`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `sim/` | the project's own models of the SRAM macros, and cell models for local unit simulations |
| `tb/` | the top-level self-checking testbench |
| `tests/` | vectors (`cases/`), unit benches, reset and scan simulations, planted faults |
| `model/` | the integer reference model and the vector generators |
| `constraints/` | SDC for the func and shift modes |
| `flow/` | the layout stages, from floorplan to GDS |
| `tools/` | tool-specific scripts and make include |
| `scripts/` | the project's own layout checks |
| `signoff/` | sign-off configuration, locked limits and open items |
