===============================
Basilisk-KPN release datasheet
===============================

Basilisk-KPN is the kernel-prediction spatial denoiser of a phone camera ISP,
delivered as a flat ASAP7 hard block with five SRAM macros, in two grades. The
four-column block, kpn, delivers 4K24, and the five-column grade, kpn_c5,
delivers 4K30 at the same 1.0 GHz clock. Release 1.1 is commit 68f0fed, judged
by the release run of run record "14 Release 1.1", which ended with SIGNOFF
PASS at both levels and every check of the project's own passing on the same
builds.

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
=======  =======  =====================  ==================================================

The layout of kpn has not changed since release 1.0. Its final DEF in the runs
of releases 1.0.1 and 1.1 equals that of release 1.0 byte for byte.

2 Configuration
===============

The two grades differ only in the array width, as given below.

=========================  =========================  =========================
Parameter                  kpn                        kpn_c5
=========================  =========================  =========================
Core clock                 1.0 GHz at SS, 0.63 V,     the same
                           100 C, with 5% OCV
APB clock                  100 MHz, asynchronous      the same
Array                      8 rows x 4 columns         8 rows x 5 columns
Tile                       36 x 36 input pixels,      the same
                           32 x 32 output pixels
Tile period                5,120 cycles               4,096 cycles
Cycles per output pixel    5                          4
Output rate                200 Mpix/s (4K24 needs     250 Mpix/s (4K30 needs
                           199.1)                     248.8)
HWCFG                      0x00000784                 0x00000585
Instances in the ISP       two, one in each camera    two, one in each camera
                           pipe                       pipe
=========================  =========================  =========================

Both grades meet the requirements' rate of 20/C cycles a pixel. A frame sent
as whole tiles is 8,160 tiles, however, and at 1.0 GHz either grade then falls
0.27% short of its format's frame rate: the ISP must give a frame at least
8,160 tile periods, or clock the block at 1.0027 GHz or more (Basilisk-KPN
specification, section 16.2; design review, finding G1).

3 Signed-off figures
====================

The kpn figures below come from the release 1.0.1 run and the kpn_c5 figures
from the grade's record run (run record 12), whose layouts the release 1.1
run rebuilt byte for byte and judged. Setup is judged at SS with
30 ps of uncertainty and 5% derates, hold at FF and SS with 10 ps. Figures
that rest on the SRAMs' typical-only views are estimates.

=========================  ================================  ================================  =========================
Figure                     kpn                               kpn_c5                            Source
=========================  ================================  ================================  =========================
Setup WNS                  +12.8 ps, TNS 0 (func, SS)        +17.0 ps, TNS 0 (func, SS)        sign-off slack
Hold WNS, FF               +24.0 ps func, +18.8 ps shift     +23.7 ps func, +19.9 ps shift     sign-off slack
Hold WNS, SS               +50.4 ps func                     +47.7 ps func                     sign-off slack
Die                        230.58 x 144.72 um, 33,370 um2    233.55 x 146.88 um, 34,304 um2    sign-off goals
Starting utilization       54.2%                             54.3%                             floorplan check
Cells after synthesis      55,614, 9,500 registers           58,509, 10,034 registers          sign-off size
Vt mix                     SLVT 9.5%, LVT 18.4%              SLVT 9.9%, LVT 19.1%              Vt mix check
clk insertion, skew, SS    216 to 246 ps, 30 ps              233 to 261 ps, 28 ps              clock report
clk insertion, skew, FF    126 to 145 ps, 19 ps              133 to 153 ps, 19 ps              clock report
Port skew                  13.7 ps                           13.1 ps                           sign-off clocks
Tile period                5,120 cycles                      4,096 cycles                      bench workload
Output start, spread       1,578 cycles, 0                   1,576 cycles, 0                   bench paced
Logit to output            21 cycles (limit 22)              21 cycles (limit 22)              softmax unit bench
Stall path, worst setup    +144.6 ps (s_axis_tready)         +203.7 ps (s_axis_tready)         stall report
Final netlist proof        1,318 compare points              1,327 compare points              final-netlist equivalence
Static IR drop             1.00% (6.33 mV), estimate         0.66% (4.16 mV), estimate         sign-off ir
Power                      31.3 mW, 23.2 mW in macros        32.1 mW, 23.2 mW in macros        sign-off power
Coverage                   100% lines, 98.9% branches        100% lines, 98.9% branches        sign-off coverage
Mutants                    30 of 30, 20 of 20 control        29 of 30, 20 of 20 control        sign-off mutants
Scan                       8 chains, shift passes            8 chains, shift passes            scan shift
=========================  ================================  ================================  =========================

4 Hand-off views
================

``make signoff`` builds every view below from a clean checkout, under
``build/kpn/views`` and ``build/kpn_c5/views``, with the same file names for
both grades. The Basilisk-KPN integration notes describe each view and its
limits, and section 9 of the notes gives the grade's own figures.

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
  full proof: 956 of 29,449 compare points at kpn and 1,198 of 31,051 at
  kpn_c5 rest on 20,000 random cycles. The project's equivalence job proves
  the placed netlist (in CI) and the final, routed netlist (in ``make
  signoff``) of each level equal to the RTL at every compare point.
- The DRC deck ran on part of the die's windows, and markers in rules that
  stock blocks break too were not judged. ASAP7 has no LVS deck, so LVS traced
  metal and vias to the cells' pins without device extraction.
- The mutation check set aside some mutants by rule, without proof, and drew
  others in their place. At kpn every drawn mutant was caught. At kpn_c5 one
  survived (rtl/kpn_requant.sv line 90 in the fifth column's upper
  requantizer), which the top-level bench cannot see and the requantizer unit
  bench catches (run record 11).
- The crossing of rst_n in shift mode is listed with a reason and not verified.

Known weaknesses:

- A 4K30 or 4K24 frame of whole tiles needs 0.27% more cycles than 1.0 GHz
  gives (section 2).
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
  stall cycle for each beat, so the sustained rate needs m_axis_tready held
  high.

The integration notes, section 8, list what the hand-off does not cover.
