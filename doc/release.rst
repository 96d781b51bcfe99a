==================================
Basilisk-KPN release 1.0 datasheet
==================================

Basilisk-KPN is the kernel-prediction spatial denoiser of a phone camera ISP,
delivered as a flat ASAP7 hard block with five SRAM macros. Release 1.0 is the
layout of commit abbf7f3, built from a clean checkout and judged by the
release run of the sign-off command, run record "10 Release run". It ended with SIGNOFF PASS, with every check of the
project's own passing on the same build.

1 Configuration
===============

The block is built with COLUMNS = 4, as given below.

=========================  ==================================================
Parameter                  Value
=========================  ==================================================
Core clock                 1.0 GHz at SS, 0.63 V, 100 C, with 5% OCV
APB clock                  100 MHz, asynchronous to the core clock
Array                      8 rows x 4 columns (COLUMNS = 4)
Tile                       36 x 36 input pixels, 32 x 32 output pixels
Tile period                5,120 cycles, 5 cycles per output pixel
Output rate                200 Mpix/s, enough for 4K24 (199.1 Mpix/s)
Instances in the ISP       two, one in each camera pipe
=========================  ==================================================

The 1.0 GHz clock was chosen for 4K30 (248.8 Mpix/s), which needs COLUMNS = 5
and 4,096 cycles per tile. A trial synthesis gave 63,023 cells at COLUMNS = 5
and 58,585 at COLUMNS = 4, and the planned size of about 50,000 cells decided
for 4, which the requirements accept. The block therefore delivers 4K24, not
4K30, at the same clock. Going to COLUMNS = 5 is a parameter change of the RTL,
whose benches pass at both widths, at about 4,400 more cells, followed by a
new outline and layout.

2 Signed-off figures
====================

The figures below come from the release run on commit abbf7f3. Setup is
judged at SS with 30 ps of uncertainty and 5% derates, hold at FF and SS with
10 ps. Figures that rest on the SRAMs' typical-only views are estimates.

=========================  ==========================================  ==================
Figure                     Value                                       Source
=========================  ==========================================  ==================
Setup WNS                  +12.8 ps, TNS 0 (func, SS)                  sign-off slack
Hold WNS                   +24.0 ps func and +18.8 ps shift at FF,     sign-off slack
                           +50.4 ps func at SS
Die                        230.58 x 144.72 um, 33,370 um2              sign-off goals
Core                       226.26 x 140.40 um, 54.2% starting          floorplan check
                           utilization
Cells                      55,614 after synthesis, 9,500 registers     sign-off size
Vt mix                     SLVT 9.5%, LVT 18.4%, RVT 72.1%             Vt mix check
Clock insertion, skew      clk 216 to 246 ps, 30 ps at SS;             clock report
                           126 to 145 ps, 19 ps at FF
Tile period                5,120 cycles                                bench workload
Output start               1,578 cycles after the last input beat,     bench paced
                           spread 0
Logit to output            21 cycles (limit 22)                        softmax unit bench
Static IR drop             1.00% (6.33 mV), estimate                   sign-off ir
Power                      31.3 mW, 23.2 mW of it in the macros,       sign-off power
                           estimate
Coverage                   100% of lines, 98.9% of branches            sign-off coverage
Mutants                    30 of 30, 20 of 20 in control logic         sign-off mutants
Scan                       8 chains, shift through every chain passes  scan shift
=========================  ==========================================  ==================

3 Hand-off views
================

``make signoff`` builds every view below from a clean checkout, under
``build/kpn/views``. The Basilisk-KPN integration notes describe each view and
its limits.

==========================  =================================================
View                        Files
==========================  =================================================
Layout                      kpn_top.gds, kpn_top.lef
Netlist                     kpn_top.v (routed, without tap and fill cells)
Timing models               kpn_top_ss.lib, kpn_top_tt.lib, kpn_top_ff.lib
Parasitics                  kpn_top_ss.spef, kpn_top_tt.spef, kpn_top_ff.spef
Constraints                 kpn_top_func.sdc, kpn_top_shift.sdc
==========================  =================================================

4 What stays open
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

- The routed netlist's equivalence with the RTL is not a full proof: 956 of
  29,449 compare points rest on 20,000 random cycles. The placed netlist is
  proved equal to the RTL in full by the project's own equivalence job in CI.
- The DRC deck ran on 72 of the die's 360 windows, and 33,192 markers in 15
  rules that stock blocks break too were not judged. ASAP7 has no LVS deck, so
  LVS traced metal and vias to the cells' pins without device extraction.
- The mutation check set aside 13 and 93 mutants by rule, without proof, and
  drew others in their place. Every drawn mutant was caught, so no survivor
  remains.
- The crossing of rst_n in shift mode is listed with a reason and not verified.

Known weaknesses:

- The Liberty views leave out path exceptions with -through or -to, so the
  reset and scan inputs carry setup arcs that the ISP need not meet
  (integration notes, section 3.4).
- The standalone SDCs are exact for setup at SS and hold at FF only
  (integration notes, section 3.2).
- The stall report's timer reads the worst setup path 5.6 ps tighter than the
  sign-off command (+7.2 against +12.8 ps), and the place-and-route timer's
  own slew estimate of INVx1 under a large load disagreed with sign-off, so
  repair leaves INVx1 out. Other such gaps were not searched for. The stall
  report also judges only the worst path to each endpoint, so an exception
  through part of the stall tree would be missed where another path to the
  same endpoint stays single-cycle.
- A downstream that raises m_axis_tready only while tvalid is high costs one
  stall cycle for each beat, 8 cycles a pair at COLUMNS = 4, so the sustained
  rate needs m_axis_tready held high.
- The block delivers 4K24 at COLUMNS = 4, not the 4K30 that the clock was set
  for (section 1).

The integration notes, section 8, list what the hand-off does not cover.
