==================
14 Release 1.1
==================

Release 1.1 adds the five-column grade, kpn_c5, beside the four-column block.
Its release run is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a
clean clone of commit 68f0fed, with an empty build folder and an empty HOME.
It rebuilt and signed off both levels in turn, kpn first, then ran the unit
benches. The flow rebuilt both final DEFs equal byte for byte to those of
release 1.0.1 (kpn) and of run 12 (kpn_c5). The run took 82 minutes and
exited with 0.

1 Result
========

The sign-off command passed every check at both levels, with the lock
compared and the record check judged against runs/signoff.csv:

::

    PASS  faults       10 of 10 items passed, 528 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kpn: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    LEVEL kpn: own checks passed

    PASS  faults       10 of 10 items passed, 607 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kpn_c5: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    LEVEL kpn_c5: own checks passed
    UNIT PASS

At kpn_c5 this was the first judgement of the record written by run 12 and of
the fault multicycle_stall_branch, which the command judged caught (``the
command exited with 2 and printed 'covers a path from the ready flop'``).
Every check of the project's own passed at each level:

=========================  ====================================  ====================================
Check                      kpn                                   kpn_c5
=========================  ====================================  ====================================
Floorplan and scan         all passed                            all passed
Final-netlist proof        1,318 compare points proved, 14 s     1,327 compare points proved, 24 s
Vt mix                     SLVT 6,623 of 69,733                  SLVT 7,262 of 73,443
clk insertion, skew (SS)   215.8 to 245.6 ps, 29.8 ps            233.0 to 260.7 ps, 27.7 ps
clk insertion, skew (FF)   126.2 to 144.8 ps, 18.6 ps            133.3 to 152.7 ps, 19.4 ps
Stall report               STALL PASS in all three sessions      STALL PASS in all three sessions
Scan shift                 SCAN PASS, 8 chains                   SCAN PASS, 8 chains
Four-state reset           RESET-X PASS                          RESET-X PASS
=========================  ====================================  ====================================

2 Figures
=========

The main figures are given below and equal those of runs 13 and 12.

===========================  ==========================  ==========================
Figure                       kpn                         kpn_c5
===========================  ==========================  ==========================
Setup WNS, func SS           +12.8 ps                    +17.0 ps
Hold WNS                     +18.8 ps (shift, FF)        +19.9 ps (shift, FF)
Die area                     33,370 um2                  34,304 um2
Cells after synthesis        55,614                      58,509
Power, estimate              31.3 mW                     32.1 mW
Static IR drop, estimate     1.00%                       0.66%
===========================  ==========================  ==========================

Nothing failed in this run. The sign-off's notes are listed in the release
datasheet as what stays open, with the one surviving mutant of kpn_c5 that
run record 11 describes.
