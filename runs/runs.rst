====
Runs
====

Each decisive layout run has a record beside this file. The record "Stall
paths and worst endpoints" gives the stall net as built, its slacks and the
worst endpoints by unit for the layout of runs 09 and 10. The table below
gives the stage that each reached and its figures. Setup is at SS, hold at
FF, both with 5 % derates and 30 ps (setup) and 10 ps (hold) uncertainty.
Placement figures use ideal clocks. Area is the design area of placed cells
and macros, or of the synthesized netlist for run 01.

====  ===========  ==========================  ============  =========  ========  =========  ==========  ==========  ===========
Run   Level        Record                      Stage         WNS (ps)   TNS (ps)  Hold (ps)  Overflow    DRC count   Area (um2)
====  ===========  ==========================  ============  =========  ========  =========  ==========  ==========  ===========
01    kpn          01_first_synthesis.rst      synthesis     -4,162     n/a       n/a        n/a         n/a         17,677
02    kpn          02_first_placement.rst      placement     +16.2      0         -7.5       n/a         n/a         n/a
03    kpn          03_first_route.rst          GDS           +3.6       0         +10.6      19          0           n/a
04    kpn          04_memory_clock.rst         GDS           +25.4      0         +15.9      1           0           18,928
05    kpn          05_port_hold.rst            placement     +7.7       0         -5.1       n/a         n/a         18,262
06    kpn          06_extraction.rst           GDS           +22.7      0         +25.0      2           0           19,224
07a   kpn          07_signoff.rst              sign-off      n/a        n/a       -55.5      2           n/a         19,224
07b   kpn          07_signoff.rst              sign-off      +35.7      0         +0.4       2           2 rules     19,127
07c   kpn          07_signoff.rst              sign-off      +16.8      0         +3.2       2           0           19,299
08    kpn          08_closure_review.rst       sign-off      +12.8      0         -3.8       8           n/a         19,177
09    kpn          09_record_run.rst           sign-off      +12.8      0         +18.8      8           0           19,177
10    kpn          10_release.rst              sign-off      +12.8      0         +18.8      8           0           19,177
11a   kpn_c5       11_c5_layout.rst            sign-off      +17.0      0         +19.9      4           0           19,799
11b   kpn_c5       11_c5_layout.rst            sign-off      +17.0      0         +19.9      4           0           19,799
12    kpn_c5       12_c5_record.rst            sign-off      +17.0      0         +19.9      4           0           19,799
13    kpn          13_release_1_0_1.rst        sign-off      +12.8      0         +18.8      8           0           19,177
14    kpn          14_release_1_1.rst          sign-off      +12.8      0         +18.8      8           0           19,177
14    kpn_c5       14_release_1_1.rst          sign-off      +17.0      0         +19.9      4           0           19,799
15    kpn_c5_1g05  15_speed_grade_layout.rst   sign-off      +11.3      0         +23.2      2           0           20,065
16    kpn_c5_1g05  16_c5_1g05_record.rst       sign-off      +11.3      0         +23.2      2           0           20,065
17    kpn          17_release_1_2.rst          sign-off      +12.8      0         +18.8      8           0           19,177
17    kpn_c5       17_release_1_2.rst          sign-off      +17.0      0         +19.9      4           0           19,799
17    kpn_c5_1g05  17_release_1_2.rst          sign-off      +11.3      0         +23.2      2           0           20,065
18    kpn_c5_eco1  18_eco_layout.rst           GDS           +17.0      0         +18.7      n/a         0           19,932
19    kpn_c5_eco1  19_eco_record.rst           sign-off      +17.0      0         +18.7      n/a         0           19,932
20    kpn          20_release_1_3.rst          sign-off      +12.8      0         +18.8      8           0           19,177
20    kpn_c5       20_release_1_3.rst          sign-off      +17.0      0         +19.9      4           0           19,799
20    kpn_c5_1g05  20_release_1_3.rst          sign-off      +11.3      0         +23.2      2           0           20,065
20    kpn_c5_eco1  20_release_1_3.rst          sign-off      +17.0      0         +18.7      n/a         0           19,932
21    kpn_c5_lp    21_lp_layout.rst            GDS           +5.1       0         +18.7      n/a         n/a         19,932
22    kpn_c5_lp    22_lp_record.rst            sign-off      +5.1       0         +18.7      n/a         0           19,932
23    kpn          23_release_1_4.rst          sign-off      +12.8      0         +18.8      8           0           19,177
23    kpn_c5       23_release_1_4.rst          sign-off      +17.0      0         +19.9      4           0           19,799
23    kpn_c5_1g05  23_release_1_4.rst          sign-off      +11.3      0         +23.2      2           0           20,065
23    kpn_c5_eco1  23_release_1_4.rst          sign-off      +17.0      0         +18.7      n/a         0           19,932
23    kpn_c5_lp    23_release_1_4.rst          sign-off      +5.1       0         +18.7      n/a         0           19,932
24    kpn_c5_sp    24_spare_metal_eco.rst      sign-off      +4.7       0         +13.3      n/a         0           20,059
24    kpn_c5_mo1   24_spare_metal_eco.rst      sign-off      +4.5       0         +13.3      n/a         0           20,059
25    kpn          25_release_1_5.rst          sign-off      +12.8      0         +18.8      8           0           19,177
25    kpn_c5       25_release_1_5.rst          sign-off      +17.0      0         +19.9      4           0           19,799
25    kpn_c5_1g05  25_release_1_5.rst          sign-off      +11.3      0         +23.2      2           0           20,065
25    kpn_c5_eco1  25_release_1_5.rst          sign-off      +17.0      0         +18.7      n/a         0           19,932
25    kpn_c5_lp    25_release_1_5.rst          sign-off      +5.1       0         +18.7      n/a         0           19,932
25    kpn_c5_sp    25_release_1_5.rst          sign-off      +4.7       0         +13.3      n/a         0           20,059
25    kpn_c5_mo1   25_release_1_5.rst          sign-off      +4.5       0         +13.3      n/a         0           20,059
====  ===========  ==========================  ============  =========  ========  =========  ==========  ==========  ===========

Runs 01 to 03 had the five-column RTL and runs 04 to 10 the four-column
RTL, with the one-entry output stage from run 08 on. Runs 11a and 11b are of
the five-column grade, kpn_c5: run 11a failed the electrical check with 25
scan-enable pins over the slew limit, and run 11b, after the limit repair of
the ECO stage, passed every check that it ran. Run 12 is its record run from a clean clone.
Run 15 is the first layout of kpn_c5_1g05, the
five-column grade at a 0.95 ns clock, shown in kpn_c5_1g05_layout.png. It
failed only the sign-off's record check, which needs the level's recorded row.
Run 16 is its record run on the same layout, and run 17 the release 1.2
run of the three levels.
The layout is shown in kpn_c5_layout.png. Run 13 is the
release 1.0.1 run of kpn, on the layout of run 10, and run 14 the release 1.1
run of both levels. Run 08 judged only the
timing checks of the sign-off, before the shift-mode hold ECO, and runs 09 and
10 are whole sign-off runs from clean clones. The figures of runs 07a to 10 are the sign-off command's own, worst over
both modes, with hold over all corners, and the DRC count is that of the
kit's deck beyond the rules that stock blocks break. Run 07a was stopped
before it wrote its report, so only its failing items were read. For runs 03 and 04 the routed figures are those of the post-route
repair on its own extraction, since their final reports lacked the wire
parasitics (run 06). Overflow counts the tracks over capacity after global
routing, and the DRC count is the router's own check. Area figures marked
n/a were not recorded for that run. The ECO level routes only its changed
nets incrementally on kpn_c5's routed database, so it has no overflow figure
of its own. The recovery level kpn_c5_lp keeps every wire of kpn_c5_eco1,
so it has no overflow figure and run 21 no router's check; its run 21
figures are the flow's final timing on the sign-off's extraction. Run 23 is
the release 1.4 run of the five levels from a clean clone, which rebuilt
kpn_c5_lp's recovery from an empty folder. The spare-cell level kpn_c5_sp
and the metal-only ECO kpn_c5_mo1 route only their touched nets
incrementally on their start databases, so they have no overflow figure; the
DRC count of run 24 is the router's own check after the incremental route.
Run 25 is the release 1.5 run of the seven levels from a clean clone.
