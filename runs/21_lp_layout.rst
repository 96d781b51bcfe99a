========================================
21 Leakage recovery layouts of kpn_c5_lp
========================================

The recovery steps logic cells of kpn_c5_eco1's final database to a higher
Vt in timed rounds (specification section 19). Every round is timed in four
sessions, SS and FF in func and shift, each extracting the DEF as the
sign-off does, in about 2.5 minutes at 2 threads a session. The method was
built in four attempts on the same start database. This record gives what
each found and what was changed for the next, and the result of the last,
which is the level's layout.

1 Start
=======

The start database was timed in the four sessions: setup +17.0 ps at SS in
func, hold +18.7 ps at FF and +47.7 ps at SS, the same as the flow's final
timing of kpn_c5_eco1. With scan_en and scan_mode released, 47 pins are above
the flow's slew margin of 272 ps (the worst 285.1 ps, a fill clock gate's SE
pin) and none above the 320 ps limit. No pin breaks a capacitance limit.

2 Attempts
==========

The attempts are given below. Setup is the worst at SS in func mode after the
first round's steps, before any take-back.

===  ==================================================  ========  ========  ================================================
No.  Ranking of the steps                                Steps     Setup     Finding
===  ==================================================  ========  ========  ================================================
A    path budgets over the 20 worst setup paths of       4,443     -111.7    The paths slowed by 1.23 times the estimate
     each endpoint under 300 ps, flat factor 1.1                   ps        (median, 1.54 at the 90th percentile), because
                                                                             a slower cell also slows the cells it drives
B    as A, factor 1.6                                    3,716     -108.3    The worst path ran through cells on no listed
                                                                   ps        path of its endpoint, so no budget held them
C    largest charge into and out of each cell carried    9,302     -12.6     Round 1 cleared after three take-backs (8,975
     over the netlist's timing graph, factor 1.6                   ps        steps, +5.1 ps). Round 2 stayed at -21.2 ps
                                                                             through four take-backs
D    as C, with the two faults of C fixed, and the       8,784     +9.1      Rounds 1 to 4 needed no take-back, so the
     median factor 1.25 once a round keeps fewer than                ps        factor was lowered for the later rounds
     1,000 steps
===  ==================================================  ========  ========  ================================================

Attempt C had two faults, both found by reading a failing path of round 2.
The timer writes a path's cells as a Tcl list, which puts braces around
names that hold $ or brackets, so the take-back never matched a register's
name and could not undo a launch register's step. And a register's clock pin
was written with the later of its rise and fall arrivals, the falling edge
half a period later, so every register's clock-to-output read as 1 ps and
round 2 stepped registers on paths with 5 ps of slack (one added 28 ps). The
path cells are now written as plain words, a braced line stops the run, and a
clock pin takes its rising-edge arrival.

3 Result
========

Attempt D is the level's layout: nine rounds, 12,550 cells stepped, the
worst setup +5.1 ps at SS. Its rounds took 43 minutes at 8 threads (four
sessions of 2 threads), with the replay of rounds 1 to 4 given below. Its recovery report (make recovery-report) gives
the lines below.

::

    Steps
      SL to L             2730
      L to R              7837
      SL to R             1983
      total              12550

    Standard-cell leakage at SS (Liberty, averaged over states), uW
      Vt                  before     after
      SL                   323.5     138.5
      L                    119.2      85.0
      R                     60.6      69.8
      total                503.3     293.3

    Stepped cells by their setup slack at SS in func mode before the recovery
      under 30 ps           21
      30 to 50 ps          964
      50 to 100 ps        5820
      100 to 200 ps       5394
      200 ps and more      351

          round proposed   back   kept  steps   setup SS func
              1     8784      0   8784   8784       9.1
              4      631      0    631  11740       5.8
              5      620     10    610  12184       5.1
              9       32      0     32  12550       5.1
    RECOVERY PASS

Averaged over states, the kit's Liberty gives the standard cells 42% less
leakage. The 2,557 SLVT cells left hold 139 uW of the 293 uW. Nearly all lie
on paths with less than 20 ps of setup slack at SS (1,863 cells with less
than 10 ps and 689 with 10 to 20 ps), and full adders and majority gates of
the column adders, the requantizers and the reciprocal's carry chains hold
89 uW of them. A further step of one of them breaks the 5 ps floor of its
path. The recovery report seen to fail on the final DEF with one
synchronizer flop stepped from LVT to RVT ("FAILED u_rst.u_core_sync.stage2_q
(synchronizer) stepped").

The layout, with SLVT cells red, LVT yellow and RVT blue, is
kpn_c5_lp_layout.png. The SLVT cells left sit in the reciprocal's array
(north-east) and in the carry chains of the column adders and requantizers
(south).

The steps of attempt D were made by running the rounds' script by hand in
the level's build folder with the make rule's arguments, and then continued
once from its saved timing after the factor rule was added, so that rounds 1
to 4 were replayed from their timing files. After the record run, the make
rule was run from an empty folder at commit fe097eb (``make LEVEL=kpn_c5_lp
BUILD=build/lp_repro build/lp_repro/lp_steps.txt``): its step list equals
the one of attempt D byte for byte (md5 5af11082...), and its rounds took
2,598 s at 8 threads.
