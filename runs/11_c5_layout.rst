=================================
11 First layout of kpn_c5
=================================

The five-column grade was synthesized with the frozen synthesis settings, its
outline derived by the rule of the specification, section 16.7, and taken
through the block's stage scripts with only the outline changed. Placement met
timing at the first attempt, and the first sign-off found one class of miss:
the slew of the scan-enable tree at SS. This record gives the trial figures,
the miss, its cause and fix, and the sign-off of the layout that followed
(runs 11a and 11b of the run table).

1 Trial synthesis and outline
=============================

The flat netlist at C = 5 has 58,514 cells, of them 10,034 registers, and
8,636.9 um2 of cell footprints. The synthesis estimate of the layout missed
the clock by 18 ps, against 21 ps for the four-column block. The outline
rule gave a core of 229.23 x 142.56 um (528 rows, 4,245 sites) and a die of
233.55 x 146.88 um, 34,304 um2, at 54.3% starting utilization. The outline
was set in the grade's flow settings, and the floorplan check held it and the
macro row, pins, halos and channels on the placed DEF with every item passed.

2 Placement and routing
=======================

The stage times and the flow's own figures are given below. Placement was
within the period at SS with scan, clock gates, OCV and uncertainty in.

===================  ===========  ==========  ==========
Stage                Time (s)     WNS (ps)    Hold (ps)
===================  ===========  ==========  ==========
Placement, repair    26           +12.2       n/a
Clock tree           22           +5.0        +16.3
Global route         12           +15.5       n/a
Detailed route       19           n/a         n/a
Final                6            +10.4       +20.8
===================  ===========  ==========  ==========

Global routing ended with 4 tracks of overflow, and the router reported no
violation.

3 Scan-enable slew (run 11a)
============================

The sign-off's electrical check failed at SS in both modes with 25 pins over
the 320 ps slew limit, all on inverters of the scan-enable tree:

::

    fail slew/func/SS: 25 pins over; worst rebuffer451/A 0.3511 ns (at most 0.32)

The tree is built at placement, where scan_en is released from its case
analysis for one electrical repair. After routing, the repair on extracted
wires saw no pin over its limit, because scan_en is held at 0 in func mode and
the place-and-route timer then leaves its nets out of the limit checks. The
project's own timer session read the same 25 pins on the flow's extraction
after detailed routing (355.1 ps worst), so the miss was present before the
hold ECO and was never looked at again.

The ECO stage on the routed database now releases scan_en for one round of
slew and capacitance repair on extracted wires before the shift-mode hold
repair. On kpn_c5 it found the 25 pins and ended with none. On kpn it found
no pin over a limit and changed nothing: the final DEF stayed equal byte for
byte to the released one.

4 Sign-off of the layout (run 11b)
==================================

``signoff run signoff/kpn_c5.toml`` with every group except the faults, the
record and the rebuilt views passed all 28 checks it ran. The project's own
checks passed on the same build. The figures are given below.

=================================  ===================================
Figure                             kpn_c5, run 11b
=================================  ===================================
Setup WNS                          +17.0 ps (func, SS)
Hold                               +19.9 ps shift, +23.7 ps func (FF)
Hold at SS                         +47.7 ps
Cells (sign-off count)             58,218
Placed cells with buffers          73,443
Cell area                          10,702 um2
Utilization                        60.9%
Static IR drop                     0.66% (4.16 mV), estimate
Power                              32.1 mW, 23.2 mW in macros, estimate
Port skew                          13.1 ps
Mutants                            29 of 30, control 20 of 20
Coverage                           100% lines, 98.9% branches
SLVT share                         9.9% (7,262 of 73,443)
clk insertion and skew, SS         233.0 to 260.7 ps, 27.7 ps
clk insertion and skew, FF         133.3 to 152.7 ps, 19.4 ps
Scan chains                        1,391 to 1,397 flops (7), 286 (pclk)
Final netlist equivalence          all 1,327 compare points proved
=================================  ===================================

5 Surviving mutant
==================

One mutant survived at five columns: rtl/kpn_requant.sv line 90 with
``mult != 16'd0`` stuck at 0 in u_core.g_requant[4].u_upper, which removes the
correction that rounds negative ties away from zero. The top-level bench can
not see it. In its case tiles the fifth column's upper requantizer meets
negative ties only in two gain-3 tiles (166 ties, 139 changed logits), and
every changed logit lies 144 to 240 below its pixel's largest logit, where the
softmax exponent is zero, so no output pixel changes. The requantizer unit
bench (tests/unit/kpn_requant_tb.sv, in make unit) drives every requantizer of
both halves at four and five columns with negative ties and checks each result
bit-exact. With the mutation in that instance alone it failed with 1,188
errors, all in column 4 upper, and it passes on the RTL at both widths.
