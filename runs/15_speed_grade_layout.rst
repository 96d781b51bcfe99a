========================================
15 First layout of kpn_c5_1g05
========================================

The speed grade is the five-column RTL closed at a 0.95 ns core clock in the
outline of kpn_c5. It was built by the stage scripts of the other levels from
its own settings, which take kpn_c5's, and its design description, which
gives the period. The functional constraints read the period from there, so
synthesis mapped the netlist for 950 ps. The layout met timing at the first
attempt and passed every check of the sign-off but the record check, which
needs a recorded row first. This record gives the figures, the one fault found
on the way and what was left unchecked.

1 Constraints from one place
============================

The first synthesis after the constraints began to read the period from the
design description ran with clk left out. The synthesis tool's constraint
reader may open files only in named folders, and it reports a command that
fails there as a warning:

::

    Warning: [SDC-002] kpn_func.sdc:15: couldn't read ".../design.json": no such file
      in the folders that may be read (...)
    Warning: [SDC-003] ... no clock of the constraints reaches 41 flip-flops ...

The kpn netlist then had 50,377 cells in place of 55,619. The synthesis
script now names the design description's folder as readable, and the build
stops on any SDC-002 warning. With a missing design description the build
stopped with "a constraint was not applied", as planted once. After the fix
the synthesized netlists and final DEFs of kpn and kpn_c5 equalled those of
release 1.1 byte for byte.

2 Synthesis and placement
=========================

The netlist mapped for 950 ps has 61,844 cells (58,514 at kpn_c5), of them
10,034 registers, and 11,765 SLVT cells (19.0%). It starts at 55.0%
utilization in the inherited outline, as the floorplan check reports. The
flow's own figures are given below, at SS with hold at FF. The stage reports
up to global routing read the placer's estimated wires. The final row comes
from the new final timing sessions, which extract the DEF as the sign-off
does. The layout tool's own final report read -1.0 ps on its router's
parasitics for the same layout.

===================  ========  ==========  ==========
Stage                Time (s)  WNS (ps)    Hold (ps)
===================  ========  ==========  ==========
Synthesis            11        n/a         n/a
Placement            12        -80.2       n/a
Repair               11        +18.1       n/a
Detailed placement   4         +13.2       n/a
Clock tree           35        +8.3        +19.4
Global route         11        +10.2       +16.3
Detailed route       31        n/a         n/a
ECO stage            27        n/a         n/a
Final                11        +11.3       +23.2
===================  ========  ==========  ==========

Global routing ended with 2 tracks of overflow on 2 gcell edges, and the
router reported no violation. The layout is shown in kpn_c5_1g05_layout.png.

3 Sign-off
==========

``make signoff-level LEVEL=kpn_c5_1g05 THREADS=8`` in the working copy of
commit da4ac49 ran the whole sign-off and the project's own checks on this
layout. The sign-off passed 29 checks and failed only the record check,
because runs/signoff.csv had no row for the level yet:

::

    PASS  slack        36 of 36 items passed, 426 s
    PASS  faults       10 of 10 items passed, 720 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for kpn_c5_1g05: run once with --record, and commit it
    SIGNOFF FAIL kpn_c5_1g05 (not signed off): 29 passed; failed: record

Every own check passed: floorplan and scan (55.0% at the start), the final
netlist proved at all 1,327 compare points, Vt mix (SLVT 11.5%), the clock
report at SS and FF, the stall report in its three sessions, scan shift
through all 8 chains and the four-state reset simulation. The main figures
are given below beside those of kpn_c5's record run.

========================  ==============  ==============
Figure                    kpn_c5          kpn_c5_1g05
========================  ==============  ==============
clk period                1.0 ns          0.95 ns
Setup WNS, func SS        +17.0 ps        +11.3 ps
Hold WNS, func FF         +23.7 ps        +23.7 ps
Hold WNS, shift FF        +19.9 ps        +23.2 ps
Hold WNS, func SS         +47.7 ps        +48.6 ps
Worst stall path, SS      +203.7 ps       +188.1 ps
Cells after synthesis     58,509          61,844
SLVT in the layout        9.9%            11.5%
Power, estimate           32.1 mW         33.3 mW
IR drop, estimate         0.66%           0.70%
Frame share, 4K30         1.0027          0.9526
========================  ==============  ==============

The path classes of the layout are compared with those of kpn_c5's release
layout at 0.95 ns in the Basilisk-KPN specification, section 17.8. The views
and their read-back were not part of this run.
