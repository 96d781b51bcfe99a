===============================
Basilisk-KPN release datasheet
===============================

Basilisk-KPN is the kernel-prediction spatial denoiser of a phone camera ISP,
delivered as a flat ASAP7 hard block with five SRAM macros, in three grades.
The four-column block, kpn, delivers 4K24, and the five-column grade, kpn_c5,
delivers 4K30 at the same 1.0 GHz clock. The speed grade, kpn_c5_1g05, is the
five-column block at 1.053 GHz (0.95 ns) in kpn_c5's outline, which takes a
4K30 frame sent as whole tiles. The ECO level kpn_c5_eco1 is kpn_c5 with a
sticky status bit that reports a late output start, added by a functional ECO
on kpn_c5's routed database. The leakage-recovery level kpn_c5_lp is
kpn_c5_eco1 with 12,550 logic cells stepped to a higher threshold voltage on
its routed database. The spare-cell level kpn_c5_sp is kpn_c5_lp with 910
spare and tie cells in its fill, and the metal-only ECO level kpn_c5_mo1 is
kpn_c5_sp with a weight-command completion event made from 33 of those
spares and new wiring, every base layer unchanged. Release 1.5 is commit
f7b7754, judged by the release run of run record "25 Release 1.5", which
ended with SIGNOFF PASS at the seven levels, every check of the project's
own passing on the same builds, and make signoff exiting 0.

1 Releases
==========

The releases and what each changed are given below.

=======  =======  =====================  ==================================================
Release  Commit   Run record             Change
=======  =======  =====================  ==================================================
1.0      abbf7f3  10 Release run         first signed-off layout of kpn
1.0.1    527d753  13 Release 1.0.1       hand-off corrections of kpn, layout unchanged:
                                         standalone SDCs for every mode and corner, a full
                                         proof of the final netlist in make signoff, the
                                         stall report on sign-off extraction and on every
                                         exception
1.1      68f0fed  14 Release 1.1         the five-column grade kpn_c5 beside kpn, whose
                                         final DEF is unchanged
1.2      4e6e4e6  17 Release 1.2         the speed grade kpn_c5_1g05 beside kpn and kpn_c5,
                                         whose final DEFs are unchanged; the clk period
                                         of each level taken from its design description;
                                         final timing on the sign-off's extraction
1.3      1b3ecda  20 Release 1.3         the ECO level kpn_c5_eco1 (STATUS.START_SLIP,
                                         CTRL.SLIP_IRQ_EN, ID 0x4B504E02) on kpn_c5's
                                         routed database, beside the three grades, whose
                                         final DEFs are unchanged
1.4      bb08649  23 Release 1.4         the leakage-recovery level kpn_c5_lp on
                                         kpn_c5_eco1's routed database (leakage 1.039 mW
                                         against 1.347 mW), beside the four levels, whose
                                         final DEFs are unchanged, and their GDS but for
                                         the writer's date stamps; the ECO bench's rst_n
                                         sweep and exact START_SLIP bound
1.5      f7b7754  25 Release 1.5         the spare-cell level kpn_c5_sp on kpn_c5_lp's
                                         routed database (910 cells in 70 clusters) and
                                         the metal-only ECO level kpn_c5_mo1 on
                                         kpn_c5_sp's (STATUS.WM_DONE, CTRL.WM_IRQ_EN, ID
                                         0x4B504E03; masks V1, M2 to M7 and V2 to V6),
                                         beside the five levels, whose final DEFs and
                                         date-free GDS digests are unchanged
=======  =======  =====================  ==================================================

The layout of kpn has not changed since release 1.0, nor that of kpn_c5 since
release 1.1, that of kpn_c5_1g05 since release 1.2 or that of kpn_c5_eco1
since release 1.3, or that of kpn_c5_lp since release 1.4. Their final DEFs
in the later release runs equal the first ones byte for byte, and in the
release 1.4 and 1.5 runs their GDS files, with the writer's date stamps left
out, equal those streamed from the same DEFs before (run records 23 and
25).

2 Configuration
===============

The grades differ in the array width and the core clock, as given below.

============================================  ====================  ====================  ====================
Parameter                                     kpn                   kpn_c5                kpn_c5_1g05
============================================  ====================  ====================  ====================
Core clock at SS, 0.63 V, 100 C, with 5% OCV  1.0 GHz (1.0 ns)      1.0 GHz (1.0 ns)      1.053 GHz (0.95 ns)
APB clock                                     100 MHz,              the same              the same
                                              asynchronous
Array                                         8 rows x 4 columns    8 rows x 5 columns    8 rows x 5 columns
Tile                                          36 x 36 input and     the same              the same
                                              32 x 32 output
                                              pixels
Tile period                                   5,120 cycles          4,096 cycles          4,096 cycles
Cycles per output pixel                       5                     4                     4
Output rate                                   200 Mpix/s (4K24      250 Mpix/s (4K30      263.2 Mpix/s
                                              needs 199.1)          needs 248.8)
Whole-tile frame share                        1.0027 at 4K24        1.0027 at 4K30        0.9526 at 4K30
HWCFG                                         0x00000784            0x00000585            0x00000585
Outline                                       33,370 um2            34,304 um2            34,304 um2, that of
                                                                                          kpn_c5
Instances in the ISP                          two, one in each      two, one in each      two, one in each
                                              camera pipe           camera pipe           camera pipe
============================================  ====================  ====================  ====================

Every grade meets the requirements' rate of 20/C cycles a pixel. A frame sent
as whole tiles is 8,160 tiles, however, and at 1.0 GHz kpn and kpn_c5 then
fall 0.27% short of their format's frame rate, so the ISP must give a frame at
least 8,160 tile periods (Basilisk-KPN specification, section 16.2, and
design review, finding G1). kpn_c5_1g05 takes such a 4K30 frame with 4.7% to
spare, as long as m_axis_tready is held high and each tile's last beat comes
at least 4,096 cycles after the previous one (specification, section 17.2).

3 Signed-off figures
====================

The kpn figures below come from the release 1.0.1 run, the kpn_c5 figures
from the grade's record run (run record 12) and the kpn_c5_1g05 figures from
its record run (run record 16). The release 1.2 run rebuilt the three layouts
and judged them (run record 17), and the release 1.4 and 1.5 runs judged
them again (run records 23 and 25). Setup is judged at SS with 30 ps of
uncertainty and 5% derates, hold at FF and SS with 10 ps. Figures that rest
on the SRAMs' typical-only views are estimates.

=========================  ========================  ========================  ========================  =========================
Figure                     kpn                       kpn_c5                    kpn_c5_1g05               Source
=========================  ========================  ========================  ========================  =========================
Setup WNS, func SS         +12.8 ps, TNS 0           +17.0 ps, TNS 0           +11.3 ps, TNS 0           sign-off slack
Hold WNS, FF               +24.0 ps func,            +23.7 ps func,            +23.7 ps func,            sign-off slack
                           +18.8 ps shift            +19.9 ps shift            +23.2 ps shift
Hold WNS, SS               +50.4 ps func             +47.7 ps func             +48.6 ps func             sign-off slack
Die                        230.58 x 144.72 um,       233.55 x 146.88 um,       233.55 x 146.88 um,       sign-off goals
                           33,370 um2                34,304 um2                34,304 um2
Starting utilization       54.2%                     54.3%                     55.0%                     floorplan check
Cells after synthesis      55,614                    58,509                    61,844                    sign-off size
Registers                  9,500                     10,034                    10,034                    sign-off size
Vt mix                     SLVT 9.5%, LVT 18.4%      SLVT 9.9%, LVT 19.1%      SLVT 11.5%, LVT 20.3%     Vt mix check
clk insertion, skew, SS    216 to 246 ps, 30 ps      233 to 261 ps, 28 ps      239 to 267 ps, 28 ps      clock report
clk insertion, skew, FF    126 to 145 ps, 19 ps      133 to 153 ps, 19 ps      136 to 153 ps, 17 ps      clock report
Port skew                  13.7 ps                   13.1 ps                   17.2 ps                   sign-off clocks
Tile period                5,120 cycles              4,096 cycles              4,096 cycles              bench workload
Output start, spread       1,578 cycles, 0           1,576 cycles, 0           1,576 cycles, 0           bench paced
Logit to output            21 cycles (limit 22)      21 cycles                 21 cycles, 19.95 ns       softmax unit bench
Stall path, worst setup    +144.6 ps                 +203.7 ps                 +188.1 ps                 stall report
                           (s_axis_tready)           (s_axis_tready)           (clock-gate enable)
Final netlist proof        1,318 compare points      1,327 compare points      1,327 compare points      final-netlist equivalence
Static IR drop, estimate   1.00% (6.33 mV)           0.66% (4.16 mV)           0.70% (4.41 mV)           sign-off ir
Power, estimate            31.3 mW, 23.2 mW in       32.1 mW, 23.2 mW in       33.3 mW, 24.0 mW in       sign-off power
                           macros                    macros                    macros
Coverage                   100% lines,               100% lines,               100% lines,               sign-off coverage
                           98.9% branches            98.9% branches            98.9% branches
Mutants                    30 of 30, 20 of 20        29 of 30, 20 of 20        29 of 30, 20 of 20        sign-off mutants
                           control                   control                   control
Scan                       8 chains, shift passes    8 chains, shift passes    8 chains, shift passes    scan shift
=========================  ========================  ========================  ========================  =========================

3.1 ECO level
-------------

The figures of kpn_c5_eco1 come from its record run (run record 19) and are
given below beside kpn_c5's. Its configuration is kpn_c5's, with the register
changes of the integration notes, section 11.

====================================  ========================  ========================  =========================
Figure                                kpn_c5                    kpn_c5_eco1               Source
====================================  ========================  ========================  =========================
Setup WNS, func SS                    +17.0 ps, TNS 0           +17.0 ps, TNS 0           sign-off slack
Hold WNS, FF                          +23.7 ps func,            +18.7 ps func and shift   sign-off slack
                                      +19.9 ps shift            (a new scan hop)
Hold WNS, SS                          +47.7 ps func             +47.7 ps func             sign-off slack
Die                                   34,304 um2                34,304 um2, kpn_c5's      sign-off goals, frozen
Cells added, removed, resized, moved  n/a                       276, 22, 0, 0             sign-off frozen
Cells added, goal                     n/a                       at most 440               sign-off goals
Registers                             10,034                    10,068                    sign-off size
Vt mix                                SLVT 9.9%                 SLVT 9.9%                 Vt mix check
clk insertion, skew, SS               233 to 261 ps, 28 ps      233 to 261 ps, 28 ps      clock report
Port skew                             13.1 ps                   13.1 ps                   sign-off clocks
Output start, spread                  1,576 cycles, 0           1,576 cycles, 0           bench paced
Final netlist proof                   1,327 compare points      1,327 compare points      final-netlist equivalence
                                                                against the patched RTL
Reference netlist                     n/a                       10,068 registers proved   sign-off equiv
                                                                equal to the final
                                                                netlist
Static IR drop, estimate              0.66% (4.16 mV)           0.66% (4.16 mV)           sign-off ir
Power, estimate                       32.1 mW                   32.1 mW                   sign-off power
Coverage                              100% lines,               100% lines,               sign-off coverage
                                      98.9% branches            98.9% branches
Mutants                               29 of 30, 20 of 20        28 of 30, 20 of 20        sign-off mutants
                                      control                   control
====================================  ========================  ========================  =========================

3.2 Leakage-recovered level
---------------------------

The figures of kpn_c5_lp come from its record run (run record 22), which the
release 1.4 and 1.5 runs judged on a layout rebuilt byte for byte (run
records 23 and 25), and
are given below beside kpn_c5_eco1's. The level is kpn_c5_eco1 with 12,550 logic
cells stepped to a higher Vt (integration notes, section 12). Power and
leakage rest on the SRAMs' typical views and are estimates.

=========================  ========================  ========================  =========================
Figure                     kpn_c5_eco1               kpn_c5_lp                 Source
=========================  ========================  ========================  =========================
Leakage (goal 1.05 mW)     1.347 mW                  1.039 mW                  sign-off power
Power (goal 31.8 mW)       32.13 mW                  31.62 mW                  sign-off power
Setup WNS, func SS         +17.0 ps, TNS 0           +5.1 ps, TNS 0            sign-off slack
Hold WNS, FF               +18.7 ps func and shift   +18.7 ps func and shift   sign-off slack
Hold WNS, SS               +47.7 ps func             +50.2 ps func             sign-off slack
Cells resized              n/a                       12,550                    sign-off frozen
Moved, added, removed      n/a                       0, 0, 0                   sign-off frozen
Vt mix                     SLVT 9.9%                 SLVT 3.5%, LVT 12.2%,     Vt mix check
                                                     RVT 84.4%
Port skew                  13.1 ps                   13.1 ps                   sign-off clocks
clk insertion, skew, SS    233 to 261 ps, 28 ps      233 to 261 ps, 28 ps      clock report
Final netlist proof        1,327 compare points      1,327 compare points      final-netlist equivalence
Reference netlist          10,068 registers          10,068 registers          sign-off equiv
Static IR drop, estimate   0.66% (4.16 mV)           0.66% (4.16 mV)           sign-off ir
Planted faults             12 of 12                  16 of 16                  sign-off faults
=========================  ========================  ========================  =========================

3.3 Spare-cell and metal-only ECO levels
----------------------------------------

The figures of kpn_c5_sp and kpn_c5_mo1 come from their record runs (run
record 24) and are given below beside kpn_c5_lp's. kpn_c5_sp holds 910 spare
and tie cells in 70 clusters in kpn_c5_lp's fill (integration notes, section
13), and kpn_c5_mo1 adds STATUS.WM_DONE, CTRL.WM_IRQ_EN and ID 0x4B504E03 by
rewiring 33 of them (section 14). The release 1.5 run rebuilt both layouts
and judged both levels, with the figures below (run record 25).

=========================  ==================  ==================  ==================  =========================
Figure                     kpn_c5_lp           kpn_c5_sp           kpn_c5_mo1          Source
=========================  ==================  ==================  ==================  =========================
Setup WNS, func SS         +5.1 ps, TNS 0      +4.7 ps, TNS 0      +4.5 ps, TNS 0      sign-off slack
Hold WNS, FF               +18.7 ps            +13.3 ps            +13.3 ps            sign-off slack
Hold WNS, SS               +50.2 ps            +47.6 ps            +47.6 ps            sign-off slack
Leakage (goal 1.05 mW)     1.039 mW            1.040 mW            1.040 mW            sign-off power
Power (goal 31.8 mW)       31.62 mW            31.62 mW            31.62 mW            sign-off power
Cells added                0                   910 (goal 1,300)    0 (goal 0)          sign-off frozen
Moved, removed, resized    0, 0, 12,550        0, 0, 0             0, 0, 0             sign-off frozen
Changed masks              --                  --                  V1, M2 to M7,       changed-mask comparison
                                                                   V2 to V6
Reach to a whole cluster   --                  19.25 um at most    as kpn_c5_sp        spare report
Registers                  10,068              10,068              10,070              sign-off size
Final netlist proof        1,327 points        1,327 points        1,327 points        final-netlist equivalence
Planted faults             16 of 16            9 of 9              9 of 9              sign-off faults
=========================  ==================  ==================  ==================  =========================

4 Hand-off views
================

``make signoff`` builds every view below from a clean checkout, under
``build/kpn/views``, ``build/kpn_c5/views``, ``build/kpn_c5_1g05/views``,
``build/kpn_c5_eco1/views``, ``build/kpn_c5_lp/views``,
``build/kpn_c5_sp/views`` and ``build/kpn_c5_mo1/views``,
with the same file names for every level. The Basilisk-KPN integration notes
describe each view and its limits, and sections 9 and 10 of the notes give
the five-column grades' own figures. At kpn_c5_sp and kpn_c5_mo1 the views
add the spare-cell list, spare_cells.txt (integration notes, sections 13 and
14).

==========================  =================================================
View                        Files
==========================  =================================================
Layout                      kpn_top.gds, kpn_top.lef
Netlist                     kpn_top.v (routed, without tap and fill cells)
Timing models               kpn_top_ss.lib, kpn_top_tt.lib, kpn_top_ff.lib
Parasitics                  kpn_top_ss.spef, kpn_top_tt.spef, kpn_top_ff.spef
Constraints                 kpn_top_func_ss.sdc, kpn_top_func_tt.sdc,
                            kpn_top_func_ff.sdc, kpn_top_shift_ss.sdc,
                            kpn_top_shift_tt.sdc, kpn_top_shift_ff.sdc
==========================  =================================================

Each standalone SDC is exact for setup and hold at its own corner. The
read-back of each grade's views matched every object and every reference
register, and its port slacks lay within 0.10 ps of the project's constraints
at every corner, mode and check.

5 What stays open
=================

The release has no pending item: no check of the sign-off or of the project's
own was waived, and no target was relaxed. The following stay open as
estimates, limits of the checks or known weaknesses.

Estimates:

- SRAM timing, power and IR drop rest on the macros' typical-only views, with
  a 10% derate on their cell delays. The macros' 23.2 mW in the power figure
  comes from their Liberty views and the powers set for IR analysis, and how
  the two combine was not examined.
- Glitch power is left out, since the workload activity comes from a
  simulation without cell delays.

Limits of the checks, as the sign-off command reported them:

- The sign-off's comparison of the synthesized netlist with the RTL is not a
  full proof: 956 of 29,449 compare points at kpn, 1,198 of 31,051 at kpn_c5
  1,196 of 31,051 at kpn_c5_1g05 and 1,204 of 31,153 at kpn_c5_eco1 rest on
  20,000 random cycles. The project's equivalence job proves
  the placed netlist (in CI) and the final, routed netlist (in ``make
  signoff``) of each level equal to the RTL at every compare point.
- The DRC deck ran on part of the die's windows, and markers in rules that
  stock blocks break too were not judged. ASAP7 has no LVS deck, so LVS traced
  metal and vias to the cells' pins without device extraction.
- The mutation check set aside some mutants by rule, without proof, and drew
  others in their place. At kpn every drawn mutant was caught. At both five-column
  levels one survived (rtl/kpn_requant.sv line 90 in the fifth column's upper
  requantizer), which the top-level bench cannot see and the requantizer unit
  bench catches (run record 11). At kpn_c5_eco1, whose added module changes
  the draw, a second survived: the reset of u_apply.product_last_q
  (rtl/kpn_kernel_apply.sv line 73). That register reloads the reset tap_last
  flag at every edge of a reset of the minimum length, so no legal stimulus
  shows the mutant, and no test was added for it.
- The frozen check counts no fill or decap cell, so the ECO's refilled windows
  have no except entry (run record 18).
- The crossing of rst_n in shift mode is listed with a reason and not verified.

Known weaknesses:

- make signoff builds the chain kpn_c5 to kpn_c5_mo1 before kpn and
  kpn_c5_1g05, but make has no priority among runnable jobs: in the release
  1.5 run kpn_c5_mo1's database waited seven minutes behind kpn_c5_sp's
  sign-off (run record 25).
- At kpn_c5_sp the spares' reach is judged on the legal places, which the router's
  legalizer chooses, so the cluster count (70) can change with any change of
  kpn_c5_lp's wiring. Every clk spare flop has a tied clock, so a clk ECO
  adds one listed clock sink per flop it uses (run record 24).
- At kpn_c5_mo1 the random simulation that finds the changed registers never
  reached the rare condition that changes u_apb.prdata_q[3] (a STATUS or CTRL
  read with a new bit set); the final-netlist proof covers it. The proof
  pairs the two new registers with their spare flops by the ECO's own list.
- The planted buffer at kpn_c5_mo1 is caught by the frozen base layers, not
  by the cells_added goal, since the sign-off takes no goal as a fault's
  check.

- At kpn_c5_lp setup is +5.1 ps at SS, since the recovery spends every path's
  slack down to a 5 ps floor. The 2,557 SLVT cells left lie on paths with
  less than 20 ps of slack (run record 21).
- The frozen check of the clock tree compares cell types, and a planted
  clock-buffer step was caught, but the recovery's own exclusion of the clock
  network rests on a trace of the netlist from clk and pclk that no other
  check repeats.

- At kpn and kpn_c5, a 4K30 or 4K24 frame of whole tiles needs 0.27% more
  cycles than 1.0 GHz gives (section 2). kpn_c5_1g05 covers it only with
  m_axis_tready held high.
- At kpn_c5_1g05 the macros switch 5.3% faster than at 1.0 GHz, while the IR
  analysis takes the requirements' macro powers, which are the same for every
  grade. No IR run with scaled macro powers was made, and the drop scaled by
  1.053 x 1.1 would still be only 0.81%.
- No check judges the macros' own hold times at FF with a derate, and the
  scan shift simulation runs without cell delays, so shift-mode hold rests on
  the sign-off's timing alone (design review, finding P4).
- The Liberty views leave out path exceptions with -through or -to, so the
  reset and scan inputs carry setup arcs that the ISP need not meet
  (integration notes, section 3.4).
- The stall report's extraction sets the cut layers' resistances from the
  platform's values, which must follow any change in the sign-off's.
- The place-and-route timer's own slew estimate of INVx1 under a large load
  disagreed with sign-off, so repair leaves INVx1 out, and its repair after
  routing leaves the scan-enable tree out while scan_en is held by case
  analysis, so the ECO stage repairs that tree's limits. Other such gaps were
  not searched for.
- A downstream that raises m_axis_tready only while tvalid is high costs one
  stall cycle for each beat, or two if it raises it a cycle after tvalid
  rises, so the sustained rate needs m_axis_tready held high.

The integration notes, section 8, list what the hand-off does not cover.
