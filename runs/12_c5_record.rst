============================
12 Record run of kpn_c5
============================

The five-column grade was rebuilt from a clean clone of commit 1ffc11c with an
empty build folder and an empty HOME, and signed off whole with ``signoff run
signoff/kpn_c5.toml --record -j 8``. The final DEF of the clone equalled that
of run 11b byte for byte. The run wrote the grade's 18 main figures into the
sign-off record, runs/signoff.csv, which a later run compares.

The run ended with SIGNOFF PASS: 29 checks passed, and frozen, antenna,
rebuilt, levels and record had nothing to judge. The lock was compared. The
planted faults of the grade's configuration were each caught, as the lines
below show.

::

    PASS  faults       9 of 9 items passed, 510 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kpn_c5: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

=======================  =====================================================
Fault                    Caught by
=======================  =====================================================
output_full_no_reset     four-state reset simulation, RESET-X FAIL
slvt_everywhere          Vt mix check, VT MIX FAIL
looped_scan_flop         scan shift simulation, SCAN CHAINS FAIL
mirrored_weight_memory   floorplan check, u_wm pins face east
outline_off_freeze       floorplan check, frozen 240.03 x 142.56 um
pairs_one_cycle_apart    bench run backpressure, assertion no_pair_while_waiting
inverted_final_gate      final-netlist equivalence, EQUIV FAIL
weak_clock_buffers       clock report, CLOCK FAIL
multicycle_stall         stall report, STALL FAIL
=======================  =====================================================

The fault multicycle_stall_branch, a multicycle exception through one enable
gate of the stall tree, came in with commit f36b95f, after this run, and is
judged by the release run. The recorded figures equal those of run 11b:
setup +17.0 ps and hold +19.9 ps, die 34,304 um2, 58,509 cells after
synthesis, cell area 10,702 um2, power 32.1 mW, tile cycles 4,096 and a
latency spread of 0.
