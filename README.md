# Basilisk-KPN

Basilisk-KPN is the kernel-prediction spatial denoiser of a phone camera ISP,
one instance per camera pipe. It takes 36x36 tiles of 12-bit raw Bayer pixels
with an 8-bit noise map on a 40-bit AXI4-Stream, predicts a normalized 5x5
kernel for each of the 32x32 inner pixels with a fixed INT8 network of 140
multiply-accumulates per pixel, applies the kernel to the raw pixels and sends
the tile on a 24-bit AXI4-Stream. Weights for eight sensor-gain settings are
loaded over APB. The block is a flat ASAP7 layout with five SRAM macros,
closed at SS, 0.63 V, 100 C with 5% OCV, in three grades. kpn, with four
array columns and about 55,000 cells, serves 4K24 at 1.0 GHz, and kpn_c5,
with five columns and about 58,000 cells, serves 4K30 at 1.0 GHz.
kpn_c5_1g05 is the five-column block closed at a 0.95 ns clock (1.053 GHz)
in kpn_c5's outline, so that a 4K30 frame sent as whole tiles fits.
kpn_c5_eco1 is kpn_c5 with a sticky status bit, STATUS.START_SLIP, that tells
the ISP when a tile's output started late, added by a functional ECO on
kpn_c5's routed database. kpn_c5_lp is kpn_c5_eco1 with 12,550 logic cells stepped to a
higher threshold voltage on its routed database, for 23% less leakage.
kpn_c5_sp is kpn_c5_lp with 910 spare cells in 70 clusters added in its
fill, so that later fixes can be made in the metal layers alone, and
kpn_c5_mo1 is the first such fix: a weight-command completion event,
STATUS.WM_DONE with its interrupt enable, made from 33 of those spares and
new wiring on V1 to M7, every base layer unchanged.

![Routed layout of kpn](runs/signoff_layout.png)

## Targets and results

The kpn figures come from the release 1.0.1 run of `make signoff LEVELS=kpn
SIGNOFF_ARGS=--release` on commit 527d753 (`runs/13_release_1_0_1.rst`), on
the layout of release 1.0, and the kpn_c5 figures from its record run on
commit 1ffc11c (`runs/12_c5_record.rst`). The release 1.1 run on commit
68f0fed rebuilt both layouts byte for byte and judged both levels
(`runs/14_release_1_1.rst`). The kpn_c5_1g05 figures come from its record run
in the working copy of commit 593ef7f (`runs/16_c5_1g05_record.rst`), on the
layout of its first sign-off run, run 15 (`runs/15_speed_grade_layout.rst`).
The release 1.2 run of `make signoff SIGNOFF_ARGS=--release` on commit
4e6e4e6 rebuilt the three layouts, those of kpn and kpn_c5 byte for byte as
released and that of kpn_c5_1g05 as in runs 15 and 16, and judged the three
levels (`runs/17_release_1_2.rst`). The kpn_c5_eco1 figures come from its
record run in the working copy of commit 9730b3a, whose layout inputs equal
those of commit 1b3ecda (`runs/19_eco_record.rst`), and the release 1.3 run of `make signoff
SIGNOFF_ARGS=--release` on commit 1b3ecda rebuilt the four layouts and judged
the four levels (`runs/20_release_1_3.rst`). The kpn_c5_lp figures come
from its record run in the working copy of commit 59bdbf0
(`runs/22_lp_record.rst`), on the layout of run record 21. The release 1.4
run of `make signoff SIGNOFF_ARGS=--release` on commit bb08649 rebuilt the
five layouts, each final DEF byte for byte as released or recorded, and
judged the five levels (`runs/23_release_1_4.rst`). The kpn_c5_sp and
kpn_c5_mo1 figures come from their record runs in the working copies of
commits 6525473 and 0f9d6fe, judged by second runs on commits 32b7ef1 and
ab5899c, on the layouts built from commits 83bb6b3 and ac5dd80
(`runs/24_spare_metal_eco.rst`). The release 1.5 run of `make signoff
SIGNOFF_ARGS=--release` on commit f7b7754 rebuilt the seven layouts, the five
released ones with their final DEFs and date-free GDS digests as in release
1.4 and the two new ones as judged before, and judged the seven levels
(`runs/25_release_1_5.rst`).
Setup is at SS with 30 ps of uncertainty and 5% derates, hold at FF and SS
with 10 ps. Figures that rest on the SRAMs' typical-only timing and power
views are estimates.

| Target | Specification | kpn (4 columns) | kpn_c5 (5 columns) | kpn_c5_1g05 (5 columns, 0.95 ns) | kpn_c5_eco1 (ECO on kpn_c5) | kpn_c5_lp (recovery of kpn_c5_eco1) | kpn_c5_sp (spares in kpn_c5_lp) | kpn_c5_mo1 (metal-only ECO on kpn_c5_sp) | Source |
|---|---|---|---|---|---|---|---|---|---|
| Core clock | 1.0 GHz (kpn_c5_1g05: 0.95 ns) at SS, 0.63 V, 100 C, 5% OCV, 30 ps setup uncertainty | setup WNS +12.8 ps, TNS 0 (func, SS) | setup WNS +17.0 ps, TNS 0 (func, SS) | setup WNS +11.3 ps, TNS 0 (func, SS) | setup WNS +17.0 ps, TNS 0 (func, SS) | setup WNS +5.1 ps, TNS 0 (func, SS) | setup WNS +4.7 ps, TNS 0 (func, SS) | setup WNS +4.5 ps, TNS 0 (func, SS) | sign-off slack |
| Hold | met at FF, 10 ps uncertainty | +24.0 ps func, +18.8 ps shift (FF); +50.4 ps func (SS) | +23.7 ps func, +19.9 ps shift (FF); +47.7 ps func (SS) | +23.7 ps func, +23.2 ps shift (FF); +48.6 ps func (SS) | +18.7 ps func and shift (FF); +47.7 ps func (SS) | +18.7 ps func and shift (FF); +50.2 ps func (SS) | +13.3 ps func and shift (FF); +47.6 ps func (SS) | +13.3 ps func and shift (FF); +47.6 ps func (SS) | sign-off slack |
| APB clock | 100 MHz, asynchronous to clk | met; 784 crossings, all listed and checked | met; 776 crossings, all listed and checked | met; 776 crossings, all listed and checked | met; 821 crossings, all listed and checked | met; 821 crossings, all listed and checked | met; 821 crossings, all listed and checked | met; 824 crossings, all listed and checked | sign-off slack, crossings |
| Port budgets | s_axis 400 ps, m_axis 450 ps, APB 5 ns, shift 5 ns | applied from the mean clock arrival; port skew 13.7 ps | the same; port skew 13.1 ps | the same; port skew 17.2 ps | the same; port skew 13.1 ps | the same; port skew 13.1 ps | the same; port skew 13.1 ps | the same; port skew 13.1 ps | sign-off sdc, clocks |
| Modes | func and scan shift at 100 MHz | both timed at SS, TT and FF | both timed at SS, TT and FF | both timed at SS, TT and FF | both timed at SS, TT and FF | both timed at SS, TT and FF | both timed at SS, TT and FF | both timed at SS, TT and FF | sign-off slack |
| Full scan, clock gating | every flop scanned, clock gates throughout | 9,500 flops in 8 chains; shift through every chain passes | 10,034 flops in 8 chains; shift through every chain passes | 10,034 flops in 8 chains; shift through every chain passes | 10,068 flops in 8 chains (chain 4 1,426, chain 7 291); shift through every chain passes | kpn_c5_eco1's chains; shift through every chain passes | 10,074 flops in 8 chains (chain 7 297, with six APB spares), 134 spare flops with tied clocks off the chains; shift through every chain passes | kpn_c5_sp's chains, WM_DONE and WM_IRQ_EN on two of chain 7's spares; shift through every chain passes | scan shift simulation, floorplan and scan check |
| Outline | 1.6:1, long west to east, 54% at freeze; kpn_c5_1g05 in kpn_c5's outline | core 226.26 x 140.40 um, die 33,370 um2 (goal at most 33,370); 54.2% at the start | core 229.23 x 142.56 um, die 34,304 um2 (goal at most 34,304); 54.3% at the start | kpn_c5's core and die, 34,304 um2 (goal at most 34,304); 55.0% at the start | kpn_c5's die kept (frozen outline, pins, placement, clock tree, M8 and M9); 276 cells added (goal at most 440), 22 removed, 0 moved | kpn_c5_eco1's die kept (frozen ports, pins, outline, placement, clock tree, logic, M8 and M9); 12,550 cells resized, 0 moved, added or removed | kpn_c5_lp's die kept (frozen ports, pins, outline, placement, clock tree and logic but the listed spare flops and six scan hops, M8 and M9); 910 cells added (goal at most 1,300), 0 moved, removed or resized | kpn_c5_sp's cells kept (frozen base layers, placement, clock tree with no except entry, M8 and M9); 0 cells added, removed, moved or resized | floorplan check, sign-off goals |
| Layers | signals to M7, M8 and M9 for power | signal wiring on M2 to M7 | signal wiring on M2 to M7 | signal wiring on M2 to M7 | signal wiring on M2 to M7 | signal wiring on M2 to M7, kpn_c5_eco1's wires | signal wiring on M2 to M7 | signal wiring on M2 to M7; the ECO changes V1, M2 to M7 and V2 to V6 alone, every base layer identical | sign-off routing, floorplan check |
| Static IR drop | within 2.5% per rail | 1.00% (6.33 mV), estimate | 0.66% (4.16 mV), estimate | 0.70% (4.41 mV), estimate | 0.66% (4.16 mV), estimate | 0.66% (4.16 mV), estimate | 0.66% (4.16 mV), estimate | 0.66% (4.16 mV), estimate | sign-off ir |
| Vt mix | SLVT at most 25% of cells | SLVT 9.5%, LVT 18.4%, RVT 72.1% | SLVT 9.9%, LVT 19.1%, RVT 71.0% | SLVT 11.5%, LVT 20.3%, RVT 68.2% | SLVT 9.9% | SLVT 3.5%, LVT 12.2%, RVT 84.4% | SLVT 3.4%, spares all RVT | SLVT 3.4% | Vt mix check |
| Throughput | 20/C cycles per pixel at an accepted C (4 to 6) | 5,120 cycles per tile, 20.0; 200 Mpix/s (4K24) | 4,096 cycles per tile, 20.0; 250 Mpix/s (4K30) | 4,096 cycles per tile, 20.0; 263.2 Mpix/s | 4,096 cycles per tile, 20.0; 250 Mpix/s (4K30) | 4,096 cycles per tile, 20.0; 250 Mpix/s (4K30) | 4,096 cycles per tile, 20.0; 250 Mpix/s (4K30) | 4,096 cycles per tile, 20.0; 250 Mpix/s (4K30) | bench workload, sign-off goals |
| Whole-tile 4K30 frame | kpn_c5_1g05: share at most 1.0 | not a target | 1.0027, not met (finding G1) | 0.9526 | 1.0027, not met (finding G1) | 1.0027, not met (finding G1) | 1.0027, not met (finding G1) | 1.0027, not met (finding G1) | sign-off goals |
| Constant output start | the same for all tiles and gains | 1,578 cycles after the last input beat, spread 0 | 1,576 cycles, spread 0 | 1,576 cycles, spread 0 | 1,576 cycles, spread 0; STATUS.START_SLIP set exactly for tiles that start later | 1,576 cycles, spread 0; STATUS.START_SLIP as kpn_c5_eco1 | 1,576 cycles, spread 0; STATUS.START_SLIP as kpn_c5_eco1 | 1,576 cycles, spread 0; STATUS.START_SLIP as kpn_c5_eco1, STATUS.WM_DONE set as WM_BUSY falls | bench paced, sign-off goals |
| Logit to output | at most 22 cycles | 21 (20 to the kernel-apply register, 1 in the output stage) | 21 | 21 (19.95 ns) | 21 | 21 | 21 | 21 | softmax unit bench |
| Backpressure | no beat lost or repeated, bit-exact | passes on two random seeds and a downstream that waits for tvalid | the same | the same | the same | the same | the same | the same | bench backpressure, lazy_ready |
| Stall path | one cycle, no multicycle exception | worst setup from the ready flop +144.6 ps (s_axis_tready), +199.5 ps to clock-gate enables, +336.7 ps to SRAM enables (SS); no exception, whole or in part | +203.7 ps, +261.0 ps, +324.9 ps; no exception | +237.4 ps (s_axis_tready), +188.1 ps (clock-gate enables), +311.4 ps (SRAM enables); no exception | no exception on a path from the ready flop; the slip detector reads no stall | worst setup from the ready flop +79.9 ps (pipeline hold), +109.8 ps to clock-gate enables, +249.9 ps to SRAM enables (SS); no exception | worst setup from the ready flop +79.9 ps (pipeline hold), +109.2 ps to clock-gate enables, +249.9 ps to SRAM enables (SS); no exception | worst setup from the ready flop +79.4 ps (pipeline hold), +108.8 ps to clock-gate enables, +249.4 ps to SRAM enables (SS); no exception | stall report, sign-off slack |
| Hand-off netlist | equal to the RTL | final netlist proved at all 1,318 compare points | all 1,327 compare points proved | all 1,327 compare points proved | all 1,327 compare points proved against the patched RTL; equal to the reference netlist at all 10,068 registers | all 1,327 compare points proved against the patched RTL; equal to kpn_c5_eco1's reference netlist at all 10,068 registers | all 1,327 compare points proved against kpn_c5_eco1's patched RTL | all 1,327 compare points proved against its own patched RTL, the spare flops named as the reference registers by the ECO's list | final-netlist equivalence |
| Size | about 50,000 cells (estimate); five columns at most 126,000 | 55,614 cells after synthesis | 58,509 cells after synthesis | 61,844 cells after synthesis | 59,834 cells after synthesis of the patched RTL | 59,834 cells after synthesis (kpn_c5_eco1's netlist) | 59,834 cells after synthesis (kpn_c5_eco1's netlist), 910 spare and tie cells added | 60,344 cells after synthesis of its patched RTL; 33 spares used | sign-off size |
| Power | no target | 31.3 mW on the workload, 23.2 mW of it in the macros, estimate | 32.1 mW, 23.2 mW in the macros, estimate | 33.3 mW, 24.0 mW in the macros, estimate | 32.1 mW, 23.2 mW in the macros, estimate | 31.6 mW (goal at most 31.8), 23.2 mW in the macros, estimate | 31.6 mW (goal at most 31.8), 23.2 mW in the macros, estimate | 31.6 mW (goal at most 31.8), 23.2 mW in the macros, estimate | sign-off power |
| Leakage | kpn_c5_lp: at most 1.05 mW at SS on the workload | not a target | not a target | not a target | 1.347 mW, estimate | 1.039 mW, estimate | 1.040 mW (goal at most 1.05), estimate | 1.040 mW (goal at most 1.05), estimate | sign-off power |
| Clock tree | budgets of the specification | clk insertion 216 to 246 ps, skew 30 ps (SS); 126 to 145 ps, 19 ps (FF) | 233 to 261 ps, 28 ps (SS); 133 to 153 ps, 19 ps (FF) | 239 to 267 ps, 28 ps (SS); 136 to 153 ps, 17 ps (FF) | 233 to 261 ps, 28 ps (SS); 133 to 153 ps, 19 ps (FF) | 233 to 261 ps, 28 ps (SS); 133 to 153 ps, 19 ps (FF) | 233 to 261 ps, 28 ps (SS); 133 to 153 ps, 19 ps (FF) | 233 to 262 ps, 29 ps (SS); 133 to 153 ps, 19 ps (FF) | clock report |

The seven levels are signed off: the release 1.5 run, one `make signoff
SIGNOFF_ARGS=--release` from a clean clone of commit f7b7754 with an empty
build folder and HOME, ended with SIGNOFF PASS at each of the seven levels,
with the lock compared, the record check judged and every planted fault
caught; every check of the project's own and the unit benches passed on the
same builds, and `make signoff` exited 0 after 167 minutes with a peak of
36.0 GB of memory in use (`runs/25_release_1_5.rst`). That run built the
chain kpn_c5, kpn_c5_eco1, kpn_c5_lp, kpn_c5_sp and kpn_c5_mo1 first, each
on the database of the level before it from the same run, the recovery
rounds included (step list as in release 1.4). The final DEFs of the five
released levels equal release 1.4's byte for byte, and so do their GDS files
with the writer's date stamps left out (`make digests`).

Coverage is 100% of lines and 98.9% of branches at both widths. The mutation
check caught 30 of 30 mutants at kpn and 29 of 30 at both five-column levels,
and 20 of 20 in control logic at all three. The one survivor at five columns
rounds negative ties in the fifth column's upper requantizer differently,
which no output pixel of the top-level bench shows; the requantizer unit bench
catches it (`runs/11_c5_layout.rst`). At kpn_c5_eco1, where the patched RTL
changes the draw, the check caught 28 of 30 and 20 of 20. Its second survivor
drops the reset of one kernel-apply flag that reloads its reset input at every
edge of a legal reset, so no test can show it.

All grades meet the rate of 20/C cycles per pixel. A frame sent as whole
tiles, 8,160 tiles for 2,160 lines, needs 0.27% more cycles than 1.0 GHz gives
at 4K30 with kpn_c5, and likewise at 4K24 with kpn, so at those grades the ISP
must give a frame at least 8,160 tile periods (`doc/design_review.rst`,
finding G1). kpn_c5_1g05 takes such a frame with 4.7% to spare, as long as
m_axis_tready is held high and each tile's last beat comes at least 4,096
cycles after the previous one.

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

The five-column grade builds the same RTL with COLUMNS = 5, which the top
level takes from the define KPN_COLUMNS of the grade's design description
(`designs/kpn_c5.json`); kpn's default of 4 and its netlist are unchanged. Its
outline was derived by the same rule from its own synthesis (58,514 cells,
8,637 um2 of cell footprints) and frozen at 229.23 x 142.56 um after a review
of the grade's plan (specification section 16, design review section 4).

The speed grade kpn_c5_1g05 builds the same five-column RTL for a 0.95 ns
clock in kpn_c5's outline (specification section 17, design review section
5). Its design description (`designs/kpn_c5_1g05.json`) gives the period, and
the functional constraints take the clk period and every bound of one clk
period from the level's design description, so synthesis maps the netlist
for that period. Its layout settings source kpn_c5's. Adding the grade left
the netlists and final DEFs of kpn and kpn_c5 unchanged byte for byte.

The ECO level kpn_c5_eco1 changes no released file of RTL, bench,
constraints or flow (specification section 18, design review section 6). Its
RTL and bench changes are patches in `eco/kpn_c5_eco1/`, which make applies
to a copy under `build/kpn_c5_eco1/src`, and its layout is a script on the
final database of kpn_c5, which make rebuilds from the released inputs: the
reference netlist's cones of the new and changed registers are cut at
register outputs and ports, placed in windows freed of fill beside their tap
points with every start cell fixed, routed, repaired on the sign-off's
extraction and refilled. Its sign-off configuration holds the layout to
kpn_c5's under `[frozen]`. CI runs its patch step, its function checks on the
patched RTL, the proof of its reference netlist and, after the other levels,
kpn_c5's route, the ECO, its early sign-off and the proof of its final
netlist; a clean clone with an empty HOME took 19.0 minutes with another
sign-off run sharing the machine.

The leakage recovery kpn_c5_lp changes no released file either (specification
section 19, design review section 7). A script in `eco/kpn_c5_lp/` steps
logic cells of kpn_c5_eco1's final database, which make rebuilds, to a higher
Vt in rounds, each timed in four sessions (SS and FF, func and shift) on the
sign-off's extraction and cleared of every step that breaks the 5 ps floor or
a transition or capacitance limit with scan released; then the fill is placed
again. Its sign-off configuration holds the layout to kpn_c5_eco1's under
`[frozen]`, logic included. CI runs its lock and design checks and its early
sign-off on the ECO level's final database. The recovery's rounds take 43
minutes at 8 threads (run record 21), so its own layout and sign-off run in
`make signoff` alone. Its timing sessions take two threads each, a count set
in the level's settings: with THREADS=12 the rounds gave release 1.4's step
list byte for byte (run record 24).

The spare-cell level kpn_c5_sp (specification section 20, design review
section 8) places clusters of spare cells in kpn_c5_lp's fill with a script
in `eco/kpn_c5_sp/`, on a staggered grid with clusters added until no logic
cell lies farther than 20 um from a whole cluster after legalization; it
ties every spare input, hangs the six spare flops beside the APB unit on
pclk leaves in chain 7, routes the touched nets and refills. The metal-only
ECO kpn_c5_mo1 (specification section 21) applies its RTL and bench patches
after kpn_c5_eco1's; a script in `eco/kpn_c5_mo1/` simulates the reference
netlist of the patched RTL beside kpn_c5_sp's final netlist, cuts the changed
cones at start nets that carry the same words, maps the rest onto the spare
kinds with synthesis and gives each gate the nearest free spare; the layout
tool then rewires the spares and routes the changed nets, and `make
changed-masks` lists the masks that differ from kpn_c5_sp's. The spare
stage took 17 s and the ECO's rewiring 10 s, with 4 to 5 minutes of views
each, but both start from kpn_c5_lp's database, whose rounds took 2,053 s
(run record 24), so the two levels are built in `make signoff` alone; CI runs their lock and design checks, the mutants of the new
function, its bench, the proof of its reference netlist and the early
sign-off of both levels on kpn_c5_eco1's final database. With the two
levels added, CI on a clean clone of commit 3eb7074 with an empty HOME took
24.1 minutes with the machine to itself, and on a clean clone of commit
dcc249b (release 1.5's records) 21.1 minutes. With the level added, CI on a clean clone of commit
59bdbf0 with an empty HOME took 16.5 minutes, most of it with the machine to
itself. CI on a clean clone of commit b117346 with an empty HOME and
sign-off 1.6d took 52.4 minutes (3,145 s) with the machine to itself: each
early sign-off took 4 to 6 minutes, most of it in a second timer session at
SS for each mode, and the four that follow kpn_c5_eco1's layout run one after
another.

## Releases

| Release | Commit | Run record | Change |
|---|---|---|---|
| 1.0 | abbf7f3 | `runs/10_release.rst` | first signed-off layout of kpn, 4K24 |
| 1.0.1 | 527d753 | `runs/13_release_1_0_1.rst` | kpn hand-off corrections, layout unchanged: a standalone SDC for every mode and corner, the final netlist fully proved in `make signoff`, the stall report on the sign-off's extraction and judging every exception |
| 1.1 | 68f0fed | `runs/14_release_1_1.rst` | the five-column grade kpn_c5 for 4K30 beside kpn, whose final DEF is unchanged; scan-enable slew repair in the ECO stage (no change at kpn) |
| 1.2 | 4e6e4e6 | `runs/17_release_1_2.rst` | the speed grade kpn_c5_1g05 at 0.95 ns for whole-tile 4K30 frames beside kpn and kpn_c5, whose final DEFs are unchanged; the clk period taken from each level's design description; final timing on the sign-off's extraction |
| 1.3 | 1b3ecda | `runs/20_release_1_3.rst` | the ECO level kpn_c5_eco1: STATUS.START_SLIP, CTRL.SLIP_IRQ_EN and ID 0x4B504E02 added by a functional ECO on kpn_c5's routed database, beside the three grades, whose final DEFs are unchanged |
| 1.4 | bb08649 | `runs/23_release_1_4.rst` | the leakage-recovery level kpn_c5_lp: 12,550 logic cells of kpn_c5_eco1's routed database stepped to a higher Vt, 1.039 mW of leakage against 1.347 mW, beside the four released levels, whose final DEFs are unchanged, and their GDS but for the writer's date stamps; the ECO bench's rst_n sweep and the exact START_SLIP bound |
| 1.5 | f7b7754 | `runs/25_release_1_5.rst` | the spare-cell level kpn_c5_sp (910 spare and tie cells in 70 clusters in kpn_c5_lp's fill, every logic cell within 19.25 um of a whole cluster) and the metal-only ECO level kpn_c5_mo1 (STATUS.WM_DONE, CTRL.WM_IRQ_EN and ID 0x4B504E03 from 33 rewired spares, masks V1, M2 to M7 and V2 to V6 changed, every base layer identical), beside the five released levels, whose final DEFs and date-free GDS digests are unchanged; the recovery's thread count pinned in its settings |

Since 1.0, three weaknesses listed then no longer hold: the standalone SDCs
are exact at every corner, the stall report agrees with the sign-off and
catches an exception on part of the stall tree, and the hand-off netlist has
a full proof. The datasheet in `doc/release.rst` gives the signed-off figures
of the grades and levels, the hand-off views and what stays open, and
`doc/integration.rst` describes each view and its limits, with section 9 for
the five-column grade, section 10 for the speed grade and sections 13 and 14
for the spare-cell and metal-only ECO levels.

## Documents

- `doc/specification.rst`: the block specification, with floorplan, clocking and verification plan
- `doc/interface.rst`: everything seen at the ports and registers
- `doc/integration.rst`: notes for the ISP integration team
- `doc/design_review.rst`: the review findings and the test that covers each
- `doc/release.rst`: the release datasheet of the grades, the ECO level, the recovery level, the spare-cell level and the metal-only ECO level
- `runs/`: the table of layout runs and a record of each run that decided something

## Building and testing

The test command, which CI runs, is

    make ci

It runs the seven levels side by side with four threads each. For kpn, kpn_c5
and kpn_c5_1g05 it runs the function checks of sign-off (lock, design, bench,
mutants, coverage), the four-state reset simulation, the flow through
detailed placement, the floorplan and scan check, the early sign-off on the
placed DEF and the equivalence proof of the placed netlist against the RTL.
At kpn_c5_eco1 it
runs the patch step, the function checks on the patched RTL and the proof of
the reference netlist, at kpn_c5_lp and kpn_c5_sp the lock and design
checks, and at kpn_c5_mo1 its patch step, the function checks on its patched
RTL, the 13 mutants of the new function (`make mo1-mutants`) and the proof
of its reference netlist. It then builds kpn_c5's route and the ECO, runs the
ECO's early sign-off, the proof of its final netlist and the early sign-offs
of kpn_c5_lp, kpn_c5_sp and kpn_c5_mo1 on that same database, checks that
STATUS and CTRL bit 3 read as 0 at every level but kpn_c5_mo1 (`make
new-bits`), and ends with the unit benches at both widths.

`make signoff` rebuilds the seven levels from a clean checkout to GDS,
including the ECO stage on the routed database (scan-enable limits and
shift-mode hold), the final timing on the sign-off's extraction
(`build/LEVEL/reports/final_timing.txt`) and the hand-off views under
`build/LEVEL/views` (GDS,
LEF, Liberty and SPEF for SS, TT and FF, the routed netlist and a standalone
SDC for each mode and corner, and at the spare levels the spare-cell list).
kpn_c5_eco1 is built on kpn_c5's final database, kpn_c5_lp on kpn_c5_eco1's,
kpn_c5_sp on kpn_c5_lp's and kpn_c5_mo1 on kpn_c5_sp's; these databases are
built first, in that order, and each level's sign-off starts as soon as its
own database exists and a job is free; the databases of kpn and kpn_c5_1g05
wait until the chain's last database is built. For each level it runs the whole sign-off and then the
project's own checks: floorplan and scan, the proof of the final netlist, Vt
mix, the clock report, the stall report, scan shift through every chain, the
four-state reset simulation, at kpn_c5_lp the recovery report, at kpn_c5_sp
and kpn_c5_mo1 the spare report and at kpn_c5_mo1 the changed masks; then the
unit benches with the logit-to-output latency. `make signoff LEVELS=kpn`
takes one level, `SIGNOFF_JOBS=2` runs two builds or sign-offs side by side,
and `SIGNOFF_ARGS=--release` applies the release bars. `make
views-readback LEVEL=...` reads a level's views back once, and `make
path-classes LEVEL=...` gives the worst slack of each path class of its final
layout. `make digests` prints the md5 of each level's final DEF and of its
GDS with the writer's date stamps set to zero, to compare rebuilds. The
vectors in `tests/cases` are committed with their generators in
`model/`.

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
| `flow/` | the layout stages, from floorplan to GDS, and the settings of each level |
| `tools/` | tool-specific scripts and make include |
| `scripts/` | the project's own layout checks |
| `signoff/` | sign-off configuration of each level and their locked limits |
| `designs/` | the design descriptions of the five-column grade, its speed grade and its ECO levels |
| `eco/` | the ECO levels' patches and scripts, and the scripts of the leakage recovery and the spare cells |
