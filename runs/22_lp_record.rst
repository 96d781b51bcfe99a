==============================
22 Record run of kpn_c5_lp
==============================

The record run judged the layout of run record 21 (attempt D) in the working
copy of commit 59bdbf0, with ``make signoff-level LEVEL=kpn_c5_lp
SIGNOFF_ARGS=--record THREADS=8``, which built the final stage, the GDS and
the views from the recovery's steps and then ran ``signoff run
signoff/kpn_c5_lp.toml -j 8 --record`` and the project's own checks. The
sign-off ended SIGNOFF PASS with 30 checks passed and antenna, rebuilt,
levels and record not applicable, every own check passed, and make exited 0
(about 90 minutes, 54 of them for the planted faults). Its 18 figures went
into runs/signoff.csv. The record check judges them in a later run.

1 Results
=========

Some lines of the report are given below.

::

    PASS  frozen       11 of 11 items passed, 178 s
    PASS  equiv        6 of 6 items passed, 186 s
    PASS  electrical   13 of 13 items passed, 208 s
    PASS  slack        36 of 36 items passed, 217 s
    PASS  bench        16 of 16 items passed, 245 s
    PASS  power        4 of 4 items passed, 847 s
    PASS  gatesim      24 of 24 items passed, 952 s
    PASS  goals        11 of 11 items passed, 0 s
    PASS  faults       16 of 16 items passed, 3224 s
    SIGNOFF PASS kpn_c5_lp: 30 passed; not applicable: antenna, rebuilt, levels, record
    goals leakage_power_mw: 1.0388 (at most 1.05)
    goals power_mw: 31.621 (at most 31.8)
    setup/func/SS: 0.005142 ns, u_core.u_sequencer.weight_select_upper_q[2]$_SDFF_PP0_/QN
                   to u_core.u_mac_array.g_column[4].g_row[0].g_upper.u_pe.product[14]$_DFF_P_/D
    hold/func/FF: 0.018719 ns, u_slip.count_q[2]$_SDFFE_PP0P_/QN to u_slip.count_q[4]$_SDFFE_PP0P_/SI

The [frozen] figures against kpn_c5_eco1's final database are given below.

==================  ======  ==================================================
Figure              Value   What it counts
==================  ======  ==================================================
cells_resized       12,550  Vt steps (2,730 SLVT to LVT, 7,837 LVT to RVT,
                            1,983 SLVT to RVT)
cells_moved         0       goal at most 0
cells_added         0       goal at most 0
cells_removed       0       goal at most 0
nets_rerouted       0
==================  ======  ==================================================

Leakage and power at SS on the workload, from the sign-off's power analysis,
are given below before and after the recovery. Both rest on the SRAMs'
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

The standard cells leak 44% less, so the block leaks 23% less. Internal power
fell by 0.19 mW. How that fall splits over the cells was not examined.

2 Planted faults
================

All 16 were caught, among them the recovery's four: a synchronizer flop
stepped from LVT to RVT (recovery report, "RECOVERY FAIL"), a clock-tree
buffer stepped from LVT to RVT (frozen clock_tree, "was BUFx12f_ASAP7_75t_L
... is BUFx12f_ASAP7_75t_R"), the scan-enable tree stepped up one flavour,
RVT cells to the kit's SRAM flavour (electrical slew at SS, 53 pins over 320
ps), and the cells of the worst register-to-register path stepped to RVT
(setup at SS, -204.9 ps). The scan-enable tree is RVT almost throughout, so
a step of only its 4 LVT and SLVT cells broke no limit (a trial run of the
electrical check on the layout of round 1 passed), which is why the fault
takes RVT to the SRAM flavour.

3 Own checks
============

Every own check passed on the same build: floorplan and scan, the proof of
the final netlist against the patched RTL (all 1,327 compare points, 17 s),
Vt mix (SLVT 3.47%), the clock report (clk 233.1 to 261.2 ps, skew 28.1 ps
at SS, 133.3 to 152.7 ps and 19.4 ps at FF), the stall report, scan shift
through every chain (lengths those of kpn_c5_eco1), the four-state reset
simulation and the recovery report. The views were read back with ``make
views-readback LEVEL=kpn_c5_lp`` (READBACK PASS, largest port-slack gap
0.09 ps), and the level's LEF equals kpn_c5_eco1's and kpn_c5's byte for
byte.

4 Not run
=========

The rounds' steps were made by hand with the make rule's arguments (run
record 21). A later run of the make rule from an empty folder gave the same
step list byte for byte, but the final stage, views and sign-off have not
been rebuilt from it, and the record check has not judged these figures.
Both fall to the release 1.4 run of all five levels, which has not been
made.
