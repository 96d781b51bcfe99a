=================================
16 Record run of kpn_c5_1g05
=================================

The speed grade's layout of run 15 was signed off whole with ``signoff run
signoff/kpn_c5_1g05.toml --record -j 8``, in the working copy of commit
593ef7f from which run 15 had been built. Only documents and the CI thread
count changed before commit 57febe1, none of them an input of the flow or of
the sign-off's checks. The run wrote the grade's 19 main figures into the
sign-off record, runs/signoff.csv, which a later run compares. It took 28 min
45 s.

The run ended with SIGNOFF PASS: 29 checks passed, and frozen, antenna,
rebuilt, levels and record had nothing to judge. The lock was compared, and
every planted fault of the grade's configuration was caught.

::

    PASS  slack        36 of 36 items passed, 311 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 650 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kpn_c5_1g05: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The recorded figures are given below.

===============================  ============
Figure                           Value
===============================  ============
period_ns                        0.95
setup_slack_ns                   +0.01133
hold_slack_ns                    +0.023159
bench_tile_cycles                4,096
bench_array_columns              5
bench_tile_latency               1,576
bench_latency_spread             0
whole_tile_4k30_frame_share      0.952566
die_area_um2                     34,303.8
synth_cells                      61,844
cell_area_um2                    10,967.6
power_mw                         33.2503
wire_length_um                   410,976
===============================  ============

The hand-off views of the same layout were read back with ``make
views-readback LEVEL=kpn_c5_1g05``, which matched every object, check_setup
finding and reference register of the project's constraints, with a largest
port-slack difference of 0.10 ps (READBACK PASS, 4 min 19 s). The release run
judges the record check.
