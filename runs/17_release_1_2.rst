==================
17 Release 1.2
==================

Release 1.2 adds the speed grade, kpn_c5_1g05, beside kpn and kpn_c5. Its
release run is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean
clone of commit 4e6e4e6, with an empty build folder and an empty HOME. It
rebuilt and signed off the three levels in turn, kpn, kpn_c5 and then
kpn_c5_1g05, and ran the unit benches. The final DEFs of kpn and kpn_c5 equal
those of release 1.1 byte for byte, and that of kpn_c5_1g05 equals the DEF of
runs 15 and 16. The run took 142 min 30 s and exited with 0.

1 Result
========

The sign-off command passed every check at each level, with the lock
compared and the record check judged against runs/signoff.csv:

::

    PASS  faults       10 of 10 items passed, 562 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kpn: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    LEVEL kpn: own checks passed

    PASS  faults       10 of 10 items passed, 637 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kpn_c5: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    LEVEL kpn_c5: own checks passed

    PASS  faults       10 of 10 items passed, 687 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kpn_c5_1g05: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    LEVEL kpn_c5_1g05: own checks passed
    UNIT PASS

At kpn_c5_1g05 this was the first judgement of the record written by run 16.
Every check of the project's own passed at each level, as given below.

=========================  ==========================  ==========================  ==========================
Check                      kpn                         kpn_c5                      kpn_c5_1g05
=========================  ==========================  ==========================  ==========================
Floorplan and scan         all passed, 54.2% at the    all passed, 54.3%           all passed, 55.0%
                           start
Final-netlist proof        1,318 points, 17 s          1,327 points, 22 s          1,327 points, 18 s
Vt mix                     SLVT 6,623 of 69,733        SLVT 7,262 of 73,443        SLVT 8,879 of 77,118
clk insertion, skew (SS)   215.8 to 245.6 ps, 29.8 ps  233.0 to 260.7 ps, 27.7 ps  238.5 to 266.8 ps, 28.3 ps
clk insertion, skew (FF)   126.2 to 144.8 ps, 18.6 ps  133.3 to 152.7 ps, 19.4 ps  135.6 to 152.5 ps, 16.9 ps
Stall report               STALL PASS, three sessions  STALL PASS, three sessions  STALL PASS, three sessions
Scan shift                 SCAN PASS, 8 chains         SCAN PASS, 8 chains         SCAN PASS, 8 chains
Four-state reset           RESET-X PASS                RESET-X PASS                RESET-X PASS
=========================  ==========================  ==========================  ==========================

2 Final timing of the flow
==========================

The flow's final timing now runs one timer session per corner and mode that
extracts the final DEF as the sign-off does. Its figures, from
``build/LEVEL/reports/final_timing.txt`` of this run, equal the sign-off's
at every level to the 0.1 ps printed. The layout tool's own final report,
on its router's parasitics, read +7.1 ps at kpn, +10.4 ps at kpn_c5 and -1.0 ps at
kpn_c5_1g05
for the same layouts.

=========  =====================  =====================  =====================
Session    kpn                    kpn_c5                 kpn_c5_1g05
           setup, hold (ps)       setup, hold (ps)       setup, hold (ps)
=========  =====================  =====================  =====================
SS func    +12.8, +50.4           +17.0, +47.7           +11.3, +48.6
FF func    +314.2, +24.0          +345.1, +23.7          +283.4, +23.7
SS shift   +3,773.3, +50.4        +3,554.7, +47.7        +3,448.3, +48.6
FF shift   +4,379.3, +18.8        +4,257.9, +19.9        +4,202.9, +23.2
=========  =====================  =====================  =====================

3 Figures
=========

The main figures are given below and equal those of runs 13, 12 and 16.

===========================  ===============  ===============  ===============
Figure                       kpn              kpn_c5           kpn_c5_1g05
===========================  ===============  ===============  ===============
clk period                   1.0 ns           1.0 ns           0.95 ns
Setup WNS, func SS           +12.8 ps         +17.0 ps         +11.3 ps
Hold WNS                     +18.8 ps (shift  +19.9 ps (shift  +23.2 ps (shift
                             FF)              FF)              FF)
Die area                     33,370 um2       34,304 um2       34,304 um2
Cells after synthesis        55,614           58,509           61,844
Power, estimate              31.3 mW          32.1 mW          33.3 mW
Static IR drop, estimate     1.00%            0.66%            0.70%
Whole-tile 4K30 frame share  not a goal       not a goal       0.9526
===========================  ===============  ===============  ===============

Nothing failed in this run. The sign-off's notes are listed in the release
datasheet as what stays open.
