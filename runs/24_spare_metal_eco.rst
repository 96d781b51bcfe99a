=================================================
24 Spare cells and the first metal-only ECO
=================================================

This record covers the first layouts and record runs of the spare-cell level
kpn_c5_sp and the metal-only ECO level kpn_c5_mo1 (specification sections 20
and 21), and the recovery's thread count. Every build ran in the working
build folder, which held release 1.4's databases, with ``make`` from the
commits named below. The release run of all seven levels has not been made.

1 Recovery thread count
=======================

The recovery's timing sessions now take their thread count from the level's
settings (two threads), whatever THREADS is. ``make LEVEL=kpn_c5_lp final
THREADS=12``, the plain command at a count other than the release run's,
redid the rounds (2,053 s) and gave the step list, final DEF and GDS of
release 1.4: step list md5 5af11082, DEF 0633ba88, date-free GDS digest
11bde836. No lp_steps.txt.partial was left.

2 Spare-cell level
==================

2.1 Clocks of the clk spares
----------------------------

eco/kpn_c5_sp/leaf_load.tcl timed kpn_c5_lp's final DEF at SS in func mode
on the sign-off's extraction, first as built and then with four SDFHx1 clock
pins joined to each of the 11 ungated clk leaves at the leaf driver.

=====================================  ==============  ==============
Figure                                 As built        Four per leaf
=====================================  ==============  ==============
clk endpoints within 15 ps of setup    495             497
Worst clk setup slack                  5.1 ps          5.1 ps
Clock arrival at the leaves            243.7-260.5 ps  246.6-263.0 ps
Largest arrival change on a leaf       --              +9.7 ps
Largest endpoint slack change          --              -6.6 ps
=====================================  ==============  ==============

No endpoint fell below the 5 ps floor, but two loader endpoints came to 8.4
and 11.4 ps, the leaf wires were left as extracted and hold was not timed.
Every clk spare flop was therefore given a tied clock (specification section
20.5). A first version of the script named its slack bound in seconds where
the timer's unit is the picosecond and found no near-floor path; the table is
from the corrected script.

2.2 Clusters
------------

The plan put 46 clusters on the staggered grid and added 21 where logic
cells along the macro edges were out of reach. A first build, with the plan
checked only on its planned places, failed the spare report: the legalizer
of the routed database keeps new pins clear of the wires there and moved 160
spares by up to 6.9 um, which left 27 logic cells up to 1.09 um beyond 20 um.
A 2 um margin in the plan (76 clusters, 988 cells) still left 24 cells over,
since whole clusters in the macro channels moved by up to 8.7 um. The stage
now checks the legal places itself and adds clusters where they fall short,
0.5 um inside the target. In the layout of this record the legalizer moved
209 spares by up to 7.9 um, and two more passes added three clusters, for 70
clusters and 910 cells.

The spare report (``make spare-report LEVEL=kpn_c5_sp``) gives these reaches
to the nearest whole cluster, with the delay at SS of a spare NAND2x1
driving a wire of that length into another NAND2x1 (M2, 40 ps input slew).

=============  =========  ==========  ==========  =============
Unit           Registers  Largest     95th        Delay at the
                          (um)        percentile  largest (ps)
=============  =========  ==========  ==========  =============
u_core         4,872      19.22       16.98       54.6
u_softmax      3,124      18.63       16.69       53.8
u_apply        625        18.17       16.93       53.2
u_apb          471        18.17       17.23       53.2
u_slip         25         19.22       16.15       54.6
All logic      73,485     19.25       16.82       54.6
=============  =========  ==========  ==========  =============

2.3 Route and timing
--------------------

The incremental route touched 89 nets and ended with no violation after three
passes of the detailed router. The flow's final timing on the sign-off's
extraction gave setup +4.7 ps at SS and hold +13.3 ps at FF, against +5.1 and
+18.7 ps at kpn_c5_lp. The worst hold is the new scan hop from
spare_c21_dff_1 into u_apb.wdata_lo_q[16].

2.4 Sign-off
------------

The layout was built by ``make LEVEL=kpn_c5_sp final`` from the files of
commit 83bb6b3. The first sign-off run (``--record``, working copy of commit
6525473) passed 29 checks and wrote the record row, but
its planted fault looped_scan_flop failed on the unfaulted copy: the chain
file of the level depended on the plan, so the fault's make rebuilt the plan
in a copy that lacks the start database. The rule was moved under the final
database. The scan trace had also to learn that a spare flop with a tied
clock belongs to no chain (scripts/scan_chains.py).

The second run, on the same layout with commit 32b7ef1, ended::

    PASS  frozen       12 of 12 items passed, 174 s
            note: clock_tree: frozen.except allows 140 changes
    PASS  faults       9 of 9 items passed, 221 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kpn_c5_sp: 31 passed; not applicable: antenna, rebuilt, levels

The except entries are the 140 spare flops and the six chain-7 flops whose
scan input an APB spare now drives. Every own check passed on the same
build: floorplan and scan (134 spare flops with tied clocks off the chains,
chain 7 at 297), the final-netlist proof (1,327 compare points, 16 s), Vt mix
(SLVT 3.43%), the clock report, the stall report, scan shift through every
chain, the four-state reset simulation and the spare report. The views were
read back (READBACK PASS, largest port-slack gap 0.10 ps). The scan-enable
slew at the six chained spares, judged afterwards with scan_en and scan_mode
released (``make se-slew``, seen to fail with a 100 ps test limit), is 111.0
to 167.7 ps at SS against the 320 ps limit; the worst scan-enable pin of the
block is a fill clock gate's at 279.7 ps.

3 Metal-only ECO
================

3.1 Patch
---------

The reference netlist of the patched RTL (60,344 cells) and kpn_c5_sp's
final netlist were simulated side by side on 2,048 patterns. The next states
of u_apb.irq_q and u_apb.prdata_q[0] differed and no unlisted register did.
u_apb.prdata_q[3] differs only on a STATUS or CTRL read with a new bit set,
which the patterns did not reach, so the proof decided it. The reference
cones of the five listed registers, cut at start nets of equal words, came
to 15 gates between 32 cut points. Synthesis with every other cell dont-use
mapped them onto 31 spare cells (ten INVx2, eight NAND2x1, six NOR2x1, five
OAI22x1, two AOI22x1). Nearest first, they took spares of clusters 12 and 20
beside the APB unit and of clusters 04, 13, 53, 60 and 61, the farthest
57.4 um from the changed registers, and WM_DONE and WM_IRQ_EN took
spare_c12_dff_0 and spare_c12_dff_1.

3.2 Proof and route
-------------------

The first proof of the final netlist against the patched RTL ran out of its
300 s budget undecided, with the two spare flops under their own names. The
ECO's register list now names them as the reference does in the proof's copy
of the netlist, and the proof took 15 s for all 1,327 compare points. The
route touched 73 nets, removed 42 wires and ended with no violation. Final
timing: setup +4.5 ps at SS, hold +13.3 ps at FF.

3.3 Masks
---------

``make changed-masks LEVEL=kpn_c5_mo1`` compared the two GDS in 77 s::

    changed masks: 12
    M2 drawing  20/0  metal  (104.611 2.268) (178.475 65.700)
    ...
    M7 drawing  70/0  metal  (108.608 4.213) (146.656 64.939)
    MASKS PASS

The changed masks are V1, M2 to M7 and V2 to V6. Every base layer, M1
included, and M8, M9, V7 and V8 are identical.

3.4 Sign-off
------------

The layout was built by ``make LEVEL=kpn_c5_mo1 final`` from the files of
commit ac5dd80. The first sign-off run (``--record``, working copy of commit
0f9d6fe) passed 29 checks,
among them equiv, frozen (base layers and the clock tree with no except
entry) and every timing check, and wrote the record row. Its faults check
ended in an error: the fault buffer_added named the goals as its check, which
the sign-off refuses. It now names frozen base_layers, which counts the
added cell. The other eight faults were caught.

The second run, ``make signoff-level LEVEL=kpn_c5_mo1`` in the working copy
of commit ab5899c on the same layout (views rebuilt), ended::

    PASS  equiv        6 of 6 items passed
    PASS  frozen       11 of 11 items passed
    PASS  faults       9 of 9 items passed, 247 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kpn_c5_mo1: 31 passed; not applicable: antenna, rebuilt, levels
    LEVEL kpn_c5_mo1: own checks passed

The own checks of the same make call passed: floorplan and scan, the
final-netlist proof (1,327 compare points, 16 s), Vt mix (SLVT 3.43%), the
clock report (clk 233.1 to 261.6 ps, skew 28.5 ps at SS), the stall report
(worst setup from the ready flop +79.4 ps at SS), scan shift through every
chain, the four-state reset simulation, the spare report and the changed
masks. Afterwards the scan-enable slew at the chained spares passed as at
kpn_c5_sp (``make se-slew``), and the views were read back (READBACK PASS,
largest port-slack gap 0.09 ps).

4 Figures
=========

==========================  ================  ================  ================
Figure                      kpn_c5_lp         kpn_c5_sp         kpn_c5_mo1
==========================  ================  ================  ================
Setup WNS, func SS          +5.1 ps           +4.7 ps           +4.5 ps
Hold WNS, FF, func/shift    +18.7 ps          +13.3 ps          +13.3 ps
Hold WNS, SS                +50.2 ps          +47.6 ps          +47.6 ps
Leakage (goal 1.05 mW)      1.039 mW          1.040 mW          1.040 mW
Power (goal 31.8 mW)        31.62 mW          31.62 mW          31.62 mW
IR drop, estimate           0.66%             0.66%             0.66%
Cells added                 0                 910               0
Moved, removed, resized     0, 0, 12,550      0, 0, 0           0, 0, 0
Nets rerouted               --                210               74
Registers                   10,068            10,068            10,070
Crossings                   821               821               824
Design area                 19,932 um2        20,059 um2        20,059 um2
==========================  ================  ================  ================

5 Not run
=========

The release run of the seven levels from a clean clone has not been made, so
neither level is released. Both record rows have been judged, kpn_c5_sp's by
its second run and kpn_c5_mo1's by its second run. The two APB spare flops
that the ECO used are the only chained spares of cluster 12, and the clk
spares' tied clocks leave a later clk ECO one new clock sink per flop to
list.

6 A first run of the seven levels
=================================

``make signoff THREADS=5 SIGNOFF_JOBS=3 SIGNOFF_ARGS=--release`` was started
from a clean clone of commit 6c35fd7 with an empty build folder and HOME. It
built kpn, kpn_c5, kpn_c5_1g05 and kpn_c5_eco1 (kpn_c5_eco1's final timing
+17.0 ps setup at SS and +18.7 ps hold at FF, as released) and was stopped
after 44 minutes, with no level's sign-off ended, when the shell that ran it
was restarted. Its peak memory was 33.5 GB. By then the sign-offs of kpn,
kpn_c5 and kpn_c5_1g05 held all three jobs, and kpn_c5_lp's database, the
longest step of the chain, had waited since kpn_c5_eco1's was built. make
signoff now lists the chain's databases first among its goals (commit
57bd052), so that a free job goes to the chain first. No result of that run
counts. That order alone did not keep the chain first; run record 25 gives
the change that did.

7 Both new levels in one make signoff run
=========================================

``make signoff LEVELS="kpn_c5_sp kpn_c5_mo1" SIGNOFF_JOBS=2 THREADS=6`` on
commit 426b1e2, in the working build folder, rebuilt both databases in their
order (views included), started kpn_c5_sp's sign-off while kpn_c5_mo1's
database was built, and ran every own check on the databases as built::

    SIGNOFF PASS kpn_c5_sp: 31 passed; not applicable: antenna, rebuilt, levels
    LEVEL kpn_c5_sp: own checks passed
    SIGNOFF PASS kpn_c5_mo1: 31 passed; not applicable: antenna, rebuilt, levels
    LEVEL kpn_c5_mo1: own checks passed
    UNIT PASS

Both record rows were judged (20 of 20 each), every planted fault was caught
(9 of 9 each), and make exited 0 after 46 minutes. This is the make signoff
of the two levels alone, not the release run of the seven.
