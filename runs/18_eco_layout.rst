=====================================
18 First layouts of kpn_c5_eco1
=====================================

The ECO level adds the output-start slip detector, its crossing and the new
register bits to the final database of kpn_c5 (specification section 18). The
layout was built six times on the same start database while the ECO script
took shape. Each build takes about 50 s from the plan to the final database,
so every change was judged on a routed, refilled layout and on the sign-off's
frozen, placement, electrical and clocks checks. This record gives what each
build found and what was changed for the next.

1 Plan
======

The reference netlist, the patched RTL synthesized by kpn_c5's script, has
59,839 cells, 1,325 more than the released netlist. About 1,100 of them come
from synthesis mapping unrelated logic differently (798 fewer FAx1 cells in
one flavour, for example), so a structural comparison of the two netlists
marks far more registers as changed than the patch changes. The changed
registers are therefore named in eco/kpn_c5_eco1/changed_registers.txt
(prdata bits 0 to 2 and irq), and the proofs of the final netlist against the
reference netlist and against the patched RTL fail if that list misses one.
The plan of every build is given below.

======================================  =======
Item                                    Count
======================================  =======
New registers                           34
Changed registers                       4
Cells of the cones from the reference   235
Cut points (register outputs, ports)    93
Start gates removed by their fanout     22
Fill and decap cells taken out          3,145
======================================  =======

2 Builds
========

===  =========================================  ==========================================  =============================================
No.  Change                                     Result                                      Cause and next step
===  =========================================  ==========================================  =============================================
1    first plan, windows of 4 x 1.35 um         30 cells legalized up to 86 um away         targets averaged between distant taps fell
                                                                                            in channels without rows
2    windows of 10 x 2.4 um                     12 cells up to 82 um away                   same cause: targets beside the macros
3    targets moved out of macro boxes           12 cells up to 81 um away                   the 9 um channel beside u_fm0 has no free
                                                                                            site inside the macro halos
4    each target moved to the nearest decap     largest move 7.2 um; frozen fails only      one leaf took 22 new sinks (clk insertion
     cell, where a window frees sites           on the expected changes and on the fill     272.0 ps, skew 39.0 ps, against 260.7 and
                                                entry, which matched nothing                27.7 at kpn_c5); the sign-off counts no fill
5    at most four new sinks on one leaf         skew 28.3 ps (SS), 19.4 ps (FF);            29 flops took one scan-enable branch: 51
                                                electrical fails                            pins over 320 ps slew at SS (0.491 ns)
6    at most four new flops on one scan-enable  electrical passes; 7 hold buffers added;    record run 19
     branch; scan_en released for one slew      setup +17.0 ps (SS), hold +18.7 ps (FF)
     round in the repair
===  =========================================  ==========================================  =============================================

The sign-off's frozen check counts no fill or decap cell: a layout with 3,145
fill cells taken out and refilled under other names shows 0 placement changes,
and an except entry for them fails the check, since it matches no change. The
configuration therefore lists only the 22 removed logic cells and the 34 new
clock-tree sinks, each with its reason, and the plan's report lists the fill
cells.

3 Final timing of build 6
=========================

The flow's final timing, in sessions that extract as the sign-off does, gave
the figures below, which equal those of kpn_c5 for setup. The final stage's
design area is 19,932 um2, against 19,902 um2 in the same report of kpn_c5. The repair added 7
hold buffers on the new paths, after the layout tool's session read +6.3 ps of
hold before it.

::

    SS_func setup 17.0 hold 47.7
    FF_func setup 344.8 hold 18.7
    SS_shift setup 3552.3 hold 47.7
    FF_shift setup 4257.0 hold 18.7

4 Checks on build 6
===================

Every own check of the level passed: floorplan and scan (chain 4 at 1,426
flops and chain 7 at 291, one clock a chain, each synchronizer's second stage
after its first), Vt mix (9.9% SLVT), clock report, stall report (no
exception on a path from the ready flop; the detector reads no stall), scan
shift through the 8 chains with the new lengths, four-state reset simulation,
and the proofs of the reference netlist and of the final netlist against the
patched RTL (1,327 compare points each). The sign-off's equiv check proved the
final netlist equal to the reference netlist at all 10,068 registers.

5 Not checked here
==================

The kpn_c5 database was rebuilt in the working copy, where a new hook file
changed the stage stamps, and came out equal byte for byte to release 1.2.
No build of the ECO was made with the slip detector's clock on a gated leaf
other than by the planted fault of the sign-off configuration.
