=================
25 Release 1.5
=================

Release 1.5 adds the spare-cell level kpn_c5_sp and the metal-only ECO level
kpn_c5_mo1 beside the five released levels. Its release run is ``make signoff
THREADS=5 SIGNOFF_JOBS=3 SIGNOFF_ARGS=--release`` in a clean clone of commit
f7b7754, with an empty build folder and an empty HOME. It rebuilt the seven
layouts and signed off the seven levels, at most three jobs at a time. Every
level ended SIGNOFF PASS with every own check passing, the unit benches
passed, and ``make signoff`` exited 0. The run took 167 minutes (10,065 s).

1 Order of the run
==================

The chain's databases were built first, each on the database of the level
before it from the same run: kpn_c5 by minute 6, kpn_c5_eco1 by minute 12,
kpn_c5_lp by minute 54 (its recovery rounds 2,069 s), kpn_c5_sp by minute 61
and kpn_c5_mo1 by minute 68. The sign-offs of kpn_c5 and kpn_c5_eco1 ran
beside the chain from the moment their databases existed. The databases of
kpn and kpn_c5_1g05 were built after the chain, at minutes 110 and 119, when
jobs came free. The sign-offs ended, with their own checks, at minute 46
(kpn_c5), 91 (kpn_c5_eco1), 103 (kpn_c5_sp), 129 (kpn_c5_mo1), 132
(kpn_c5_lp), 154 (kpn) and 167 (kpn_c5_1g05). The minutes are
those of the files each step wrote, counted from the start of the run. With
three jobs, kpn_c5_mo1's database waited seven minutes behind kpn_c5_sp's
sign-off, which had taken the job that kpn_c5_lp's database freed: make has no
priority among runnable jobs, and the chain stays first only against the
levels outside it.

A first run of the same command, on commit 3bc18a7, was stopped after 62
minutes. Its sign-offs of kpn, kpn_c5 and kpn_c5_1g05 had passed, but make
had given the job that kpn_c5_eco1's database freed to kpn_c5_1g05's
sign-off, and kpn_c5_lp's database waited 33 minutes for a job: listing the
chain's databases first among make's goals (run record 24, section 6) had not
kept the chain first. Since commit f7b7754 the databases of the levels
outside the chain wait for the chain's last database (an order-only
prerequisite). No result of the stopped run counts.

2 Rebuilt layouts
=================

After the run, ``make digests`` gave the digests below on the run's build
folder: the md5 of each final DEF, and the md5 of each GDS with the writer's
date stamps set to zero (every other byte counts).

============  ==============  ==============  ======================================
Level         DEF md5         GDS digest      Compared with
============  ==============  ==============  ======================================
kpn           b3e9e359...     bf6652cd...     release 1.4 (DEF and GDS)
kpn_c5        46f25d71...     041bc46c...     release 1.4 (DEF and GDS)
kpn_c5_1g05   1113315f...     7da9fc32...     release 1.4 (DEF and GDS)
kpn_c5_eco1   b63e2e3d...     58452766...     release 1.4 (DEF and GDS)
kpn_c5_lp     0633ba88...     11bde836...     release 1.4 (DEF and GDS)
kpn_c5_sp     85f83a06...     5e6211eb...     working build of run record 24, section 7
kpn_c5_mo1    e1b4456f...     db84e238...     working build of run record 24, section 7
============  ==============  ==============  ======================================

The five released levels equal release 1.4 byte for byte, DEF and GDS with
the date stamps left out. kpn_c5_lp's recovery step list equals release
1.4's (md5 5af11082...), with its timing sessions at the two threads set in
the level's settings while the run's THREADS was 5, and no lp_steps.txt.partial was left.
kpn_c5_sp and kpn_c5_mo1 equal the databases in the working build folder,
last built by the make signoff run of run record 24, section 7 (commit
426b1e2), which the two levels' second sign-off runs had judged.

3 Result
========

The sign-off command's last lines for each level, and the summary of ``make
signoff``, are given below.

::

    PASS  faults       10 of 10 items passed, 553 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kpn_c5: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    LEVEL kpn_c5: own checks passed

    PASS  faults       12 of 12 items passed, 2792 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kpn_c5_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    LEVEL kpn_c5_eco1: own checks passed

    PASS  frozen       12 of 12 items passed, 128 s
            note: clock_tree: frozen.except allows 140 changes
            note: logic: frozen.except allows 146 changes
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       9 of 9 items passed, 190 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kpn_c5_sp: 31 passed; not applicable: antenna, rebuilt, levels
    SPARE PASS
    SE SLEW PASS
    LEVEL kpn_c5_sp: own checks passed

    PASS  frozen       11 of 11 items passed, 124 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       9 of 9 items passed, 279 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kpn_c5_mo1: 31 passed; not applicable: antenna, rebuilt, levels
    changed masks: 12
    MASKS PASS
    LEVEL kpn_c5_mo1: own checks passed

    PASS  frozen       11 of 11 items passed, 136 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       16 of 16 items passed, 2845 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kpn_c5_lp: 31 passed; not applicable: antenna, rebuilt, levels
    RECOVERY PASS
    LEVEL kpn_c5_lp: own checks passed

    PASS  faults       10 of 10 items passed, 474 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kpn: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    LEVEL kpn: own checks passed

    PASS  faults       10 of 10 items passed, 508 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kpn_c5_1g05: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    LEVEL kpn_c5_1g05: own checks passed

    LEVEL kpn: passed
    LEVEL kpn_c5: passed
    LEVEL kpn_c5_1g05: passed
    LEVEL kpn_c5_eco1: passed
    LEVEL kpn_c5_lp: passed
    LEVEL kpn_c5_sp: passed
    LEVEL kpn_c5_mo1: passed
    UNIT PASS

Every record row was judged, kpn_c5_sp's and kpn_c5_mo1's for the second
time, and their figures came out equal to run record 24's. The project's own
checks passed at every level on the same builds: floorplan and scan, the
proof of the final netlist (1,327 compare points at each five-column level),
Vt mix, the clock report, the stall report, scan shift through every chain,
the four-state reset simulation, at kpn_c5_lp the recovery report, at
kpn_c5_sp and kpn_c5_mo1 the spare report and the scan-enable slew of the
chained spares, and at kpn_c5_mo1 the changed masks.

4 kpn_c5_sp and kpn_c5_mo1
==========================

The [frozen] figures, each against its start level's final database of the
same run, are given below.

==================  ==========  ==========  ========================================
Figure              kpn_c5_sp   kpn_c5_mo1  What it counts
==================  ==========  ==========  ========================================
cells_added         910         0           kpn_c5_sp: goal at most 1,300;
                                            kpn_c5_mo1: goal at most 0
cells_moved         0           0           goal at most 0
cells_removed       0           0           goal at most 0
cells_resized       0           0           goal at most 0
nets_rerouted       210         74          nets with new or changed wires
==================  ==========  ==========  ========================================

At kpn_c5_sp the frozen check passed with the except list of its
configuration: 140 changes allowed in the clock tree (the 140 spare flops)
and 146 in the logic (the spare flops and the six chain-7 flops whose scan
input an APB spare now drives). kpn_c5_mo1 has no except entry.

The spare count is 910 cells in 70 clusters, each cluster with two INVx2,
two NAND2x1, two NOR2x1, one AOI22x1, one OAI22x1, one XOR2x1, one BUFx4, two
SDFHx1 and one TIELOx1 that ties the cluster's spare inputs: 840 spare cells
and 70 ties. The spare-cell list of the views (spare_cells.txt) has 910
lines and a header. The spare report read every logic cell within 19.25 um
of a whole cluster. The ECO took 33 spares, 31 gates and 2 flops, the
farthest 57.38 um from the changed registers.

Leakage and power at SS on the workload, from the sign-off's power analysis,
are given below. They rest on the SRAMs' typical views and are estimates.

==================  ================  ================  ================
Figure              kpn_c5_lp         kpn_c5_sp         kpn_c5_mo1
==================  ================  ================  ================
Leakage             1.0388 mW         1.0401 mW         1.0401 mW
                                      (goal 1.05)       (goal 1.05)
Total power         31.621 mW         31.624 mW         31.625 mW
                                      (goal 31.8)       (goal 31.8)
Setup WNS, func SS  +5.1 ps           +4.7 ps           +4.5 ps
Hold WNS, FF        +18.7 ps          +13.3 ps          +13.3 ps
Registers           10,068            10,068            10,070
==================  ================  ================  ================

The spares add 1.3 uW of leakage and 3 uW of power at kpn_c5_sp.

The changed masks of kpn_c5_mo1 against kpn_c5_sp, from ``make
changed-masks`` in the run, are V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6
and M7: twelve masks. Every base layer, M1 included, and M8, M9, V7 and V8
are identical.

5 Machine
=========

The run used at most 36.0 GB of the machine's 47.2 GB, sampled every 15 s
as memory in use (free's "used"); at least 12.3 GB stayed available. That
peak came at minute 93, with the sign-offs of kpn_c5_lp, kpn_c5_sp and
kpn_c5_mo1 side by side. Each sign-off ran with 5 threads; kpn_c5_lp's
recovery rounds ran in four timing sessions of 2 threads beside two
sign-offs. The planted faults were the longest part of kpn_c5_eco1's and
kpn_c5_lp's sign-offs (2,792 s and 2,845 s).
