==================
23 Release 1.4
==================

Release 1.4 adds the leakage-recovery level kpn_c5_lp beside the three grades
and the ECO level. Its release run is ``make signoff THREADS=6 SIGNOFF_JOBS=2
LP_THREADS=2 SIGNOFF_ARGS=--release`` in a clean clone of commit bb08649,
with an empty build folder and an empty HOME. It rebuilt the five layouts and
signed off the levels two at a time: kpn and then kpn_c5_1g05 beside kpn_c5,
then kpn_c5_eco1 on the kpn_c5 database of the same run, then kpn_c5_lp on
the kpn_c5_eco1 database of the same run. LP_THREADS=2 gives the recovery's
four timing sessions the thread count of its record run. Every level ended
SIGNOFF PASS with every own check passing, the unit benches passed, and
``make signoff`` exited 0. The run took 300 minutes (18,001 s).

1 Rebuilt layouts
=================

After the run, scripts/gds_digest.py (the script of ``make digests``, added
after commit bb08649) gave the digests below on the run's build folder: the
md5 of each final DEF, and the md5 of each GDS with the writer's date stamps
set to zero (every other byte counts). The GDS writer stamps the time of the
run, so the files' own md5 differ between any two runs.

============  ==============  ==============  ==============================
Level         DEF md5         GDS digest      Compared with
============  ==============  ==============  ==============================
kpn           b3e9e359...     bf6652cd...     release 1.3 (DEF)
kpn_c5        46f25d71...     041bc46c...     release 1.3 (DEF)
kpn_c5_1g05   1113315f...     7da9fc32...     release 1.3 (DEF)
kpn_c5_eco1   b63e2e3d...     58452766...     release 1.3 (DEF)
kpn_c5_lp     0633ba88...     11bde836...     record run 22 (DEF and GDS)
============  ==============  ==============  ==============================

Each DEF equals the one named byte for byte. Release 1.3 recorded only its
DEFs' md5; its GDS files were not kept. The GDS digests of the four released
levels equal those of the GDS files in the working build folder that were
streamed from the same DEFs by the same GDS script, which has not changed
since the layout flow's first commit; kpn_c5_lp's equals that of record run
22's GDS. The recovery's step list equals that of run records 21 and 22 byte
for byte (md5 5af11082...; rounds 2,180 s). The LEF of kpn_c5_lp equals
kpn_c5_eco1's byte for byte.

2 Result
========

The sign-off command's last lines for each level are given below.

::

    PASS  faults       10 of 10 items passed, 754 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kpn: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    LEVEL kpn: own checks passed

    PASS  faults       10 of 10 items passed, 751 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kpn_c5: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    LEVEL kpn_c5: own checks passed

    PASS  faults       10 of 10 items passed, 858 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS kpn_c5_1g05: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    LEVEL kpn_c5_1g05: own checks passed

    PASS  faults       12 of 12 items passed, 3940 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kpn_c5_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    LEVEL kpn_c5_eco1: own checks passed

    PASS  frozen       11 of 11 items passed, 129 s
    PASS  slack        36 of 36 items passed, 474 s
    PASS  power        4 of 4 items passed, 729 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       16 of 16 items passed, 2879 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kpn_c5_lp: 31 passed; not applicable: antenna, rebuilt, levels
    LEVEL kpn_c5_lp: own checks passed

    LEVEL kpn: passed
    LEVEL kpn_c5: passed
    LEVEL kpn_c5_1g05: passed
    LEVEL kpn_c5_eco1: passed
    LEVEL kpn_c5_lp: passed
    UNIT PASS

At kpn_c5_lp this was the first judgement of the record written by run 22,
and its figures came out equal to it: setup +5.1 ps at SS (func), hold
+18.7 ps at FF and +50.2 ps at SS, leakage 1.039 mW, power 31.62 mW. The
project's own checks gave the same results as in run 22: the final netlist
proved at all 1,327 compare points, Vt mix SLVT 2,557 cells (3.47%), LVT
8,963, RVT 62,177, clk insertion 233.1 to 261.2 ps with 28.1 ps of skew at
SS and 133.3 to 152.7 ps with 19.4 ps at FF, the stall report, scan shift
through every chain, the four-state reset simulation and the recovery report
(2,730 SLVT to LVT, 7,837 LVT to RVT, 1,983 SLVT to RVT). The summary step
of ``make signoff``, which release 1.3 could not read, read every level as
passed.

3 kpn_c5_lp
===========

The [frozen] figures against kpn_c5_eco1's final database of the same run are
given below.

==================  ======  ==================================================
Figure              Value   What it counts
==================  ======  ==================================================
cells_resized       12,550  Vt steps
cells_moved         0       goal at most 0
cells_added         0       goal at most 0
cells_removed       0       goal at most 0
nets_rerouted       0
==================  ======  ==================================================

Leakage and power at SS on the workload, from the sign-off's power analysis,
before and after the recovery, are given below. Both rest on the SRAMs'
typical views and are estimates.

==================  ================  ================
Figure              kpn_c5_eco1       kpn_c5_lp
==================  ================  ================
Leakage, SLVT       0.432 mW          0.159 mW
Leakage, LVT        0.175 mW          0.127 mW
Leakage, RVT        0.095 mW          0.109 mW
Leakage, macros     0.645 mW          0.645 mW
Leakage, total      1.347 mW          1.039 mW
Internal            18.47 mW          18.28 mW
Switching           3.22 mW           3.20 mW
Total               32.13 mW          31.62 mW
==================  ================  ================

The leakage by flavour sums the sign-off power analysis's instance table of
each level by the cells' Vt suffix; it equals run 22's.

4 Machine
=========

The two levels side by side used at most 28.8 GB of the machine's 47 GB,
sampled every 15 s. From 12:50, when kpn_c5_eco1's checks ended, kpn_c5_lp
ran alone: its recovery rounds in four timing sessions of 2 threads, then the
sign-off at 6 threads. The planted faults took longer than in release 1.3
(kpn_c5_eco1: 3,940 s against 2,535 s) since the ECO bench's rst_n sweep
runs in every fault's gate-level simulation.
