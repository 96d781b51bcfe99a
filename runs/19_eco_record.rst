=============================
19 Record run of kpn_c5_eco1
=============================

The record run judged build 6 of run record 18, the ECO layout of commit
9730b3a, in the working copy with ``signoff run signoff/kpn_c5_eco1.toml -j 8
--record`` (61 minutes). It ended SIGNOFF FAIL on one check, faults, with 29
checks passed and antenna, rebuilt, levels and record not applicable. Its 18
figures went into runs/signoff.csv.

1 Results
=========

Some lines of the report are given below.

::

    PASS  frozen       11 of 11 items passed, 212 s
    PASS  equiv        6 of 6 items passed, 214 s
    PASS  slack        36 of 36 items passed, 225 s
    PASS  crossings    10 of 10 items passed, 263 s
    PASS  bench        16 of 16 items passed, 279 s
    PASS  gatesim      24 of 24 items passed, 848 s
    PASS  mutants      2 of 2 items passed, 1100 s
    PASS  goals        8 of 8 items passed, 0 s
    figures: cells_added=276 cells_removed=22 cells_resized=0 cells_moved=0 nets_rerouted=438
    hold/func/FF | 0.018719 ns, u_slip.count_q[2]$_SDFFE_PP0P_/QN to u_slip.count_q[4]$_SDFFE_PP0P_/SI
    FAIL  faults       10 of 12 items passed, 2540 s
            fail output_full_no_reset: the command exited with 0 and did not print 'RESET-X FAIL'
            fail pairs_one_cycle_apart: no item of bench:run/test=backpressure,seed=1 went from pass to fail

The [frozen] figures of the ECO are given below.

==================  =====  =================================================
Figure              Value  What it counts
==================  =====  =================================================
cells_added         276    269 cells of the reference netlist's cones and
                           new registers, and 7 hold buffers
cells_removed       22     gates of the old read-data (bits 0 to 2) and
                           interrupt logic, removed by their fanout
cells_resized       0
cells_moved         0      goal at most 0
nets_rerouted       438
==================  =====  =================================================

2 The two faults that were missed
=================================

Both are patches of rtl/, and the level's RTL is the patched copy under
build/kpn_c5_eco1/src, which the fault's copy of the project did not make
again. The fault's check therefore ran on the unfaulted copy. Both faults now
run the patch step first (``make LEVEL=kpn_c5_eco1 eco-src``). A faults-only
run of the two with that change caught both (2 of 2 in 140 s). The other ten
faults were caught, among them the ECO's own two: a start cell moved by
0.54 um failed frozen placement, and the detector flops clocked from the
loader's stalled clock gate failed gatesim on the final netlist in the runs
lazy_ready, weights and slip.

3 Mutants
=========

28 of 30 were caught and 20 of 20 in control logic. The survivor in the fifth
column's upper requantizer is the one known at kpn_c5. The second, drawn at
this level only, drops the reset of u_apply.product_last_q. That flop is on a
clock gate that a reset opens, and it loads tap_last, itself reset, at every
edge, so from the second edge of a reset of the minimum length it holds 0 either way. No test
was added for it.

4 Not checked in this run
=========================

The run was made in the working copy, not a clean clone. The release run of
run record 20 rebuilt the layout from a clean clone and judged it.
