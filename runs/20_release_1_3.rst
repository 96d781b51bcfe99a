==================
20 Release 1.3
==================

Release 1.3 adds the ECO level kpn_c5_eco1 beside the three grades. Its
release run is ``make signoff THREADS=6 SIGNOFF_JOBS=2 SIGNOFF_ARGS=--release``
in a clean clone of commit 1b3ecda, with an empty build folder and an empty
HOME. It rebuilt the four layouts and signed off the levels two at a time,
kpn and then kpn_c5_1g05 beside kpn_c5 and then kpn_c5_eco1, which started
from the kpn_c5 database of the same run. The final DEFs of kpn, kpn_c5 and
kpn_c5_1g05 equal those of release 1.2 byte for byte (md5 b3e9e359...,
46f25d71... and 1113315f...), and that of kpn_c5_eco1 equals the DEF of its
record run (b63e2e3d...). Every level ended SIGNOFF PASS with every own check passing, and the unit
benches passed. The run took 155 min 18 s.

1 Result
========

The sign-off command's last lines for each level are given below.

::

    PASS  faults       10 of 10 items passed, 712 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kpn: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    LEVEL kpn: own checks passed

    PASS  faults       10 of 10 items passed, 716 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kpn_c5: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    LEVEL kpn_c5: own checks passed

    PASS  faults       10 of 10 items passed, 787 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kpn_c5_1g05: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    LEVEL kpn_c5_1g05: own checks passed

    PASS  faults       12 of 12 items passed, 2535 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kpn_c5_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    figures: cells_added=276 cells_removed=22 cells_resized=0 cells_moved=0 nets_rerouted=438

At kpn_c5_eco1 this was the first judgement of the record written by run 19,
and the first run of the two RTL faults with the patch step.

2 The run's own summary
=======================

The commit released wrote each level's whole output into that level's status
file, in place of the result alone, so the summary step of ``make signoff``
could not read a level as passed and the run exited with 1 after UNIT PASS. The levels' results above come
from the last line of each status file, which the level's own checks write,
and from each level's report. Commit 6314096 writes the result alone.

3 Machine
=========

The two levels side by side used at most 33 GB of the machine's 47 GB,
sampled every 15 s, with 6 threads each.
