================================
08 Changes of the closure review
================================

Reading the signed-off hand-off of run 07 as an integration team would found
five items that needed changes before the next sign-off: the outline still
followed the netlist, the output stage carried an entry that could never be
filled, one control mutant survived, the stall path rested only on the overall
slack, and the CI entry script named the tools. This record gives what was
changed for each, what was run and the figures before and after. The whole
sign-off that followed is run record 09.

1 Outline fixed at freeze
=========================

The floorplan stage derived the core from the synthesized cell area on every
run, so any netlist change moved the outline. The flow settings now hold the
frozen core (226.26 x 140.40 um) and margin, and the floorplan stage only
checks that they are whole sites and rows in steps of eight. The floorplan
check fails on any other core or die and reports the starting utilization of
the current netlist inside the frozen core. With the one-entry output stage the
floorplan stage printed:

::

    Floorplan cells           8128.0 um2
    Floorplan macros          9097.2 um2
    Floorplan core           31766.9 um2  226.26 x 140.40 um, 520 rows
    Floorplan die            33369.5 um2  230.58 x 144.72 um
    Floorplan utilization       54.2 %

The planted fault outline_off_freeze sets a core width of 237.06 um in a copy of
the settings, and the check then fails with
``FAIL  core 226.26 x 140.40 um, frozen 237.06 x 140.40 um``.

2 Output stage
==============

An assertion (no_pair_while_waiting) was added to the two-entry stage first:
no pair may arrive while a beat waits that does not leave in the same cycle.
All eleven bench runs passed with it (sign-off bench check, 15 of 15 items).
The periphery unit bench fired it at once, because its core stand-in sent
pairs back to back, which the core never does. A broken copy of the kernel
apply that repeats each pair one cycle later (planted fault
pairs_one_cycle_apart) fired it in both backpressure runs of the bench:

::

    [13263000] %Error: kpn_output_stage.sv:66: Assertion failed in kpn_tb.dut.u_output.no_pair_while_waiting: 'assert' failed.

The stage was then reduced to one entry and reviewed from the specification
and the stage alone, as the design review, section 3, records. The periphery
stand-in now spaces pairs at least 5 cycles apart. The bench passed again with
15 of 15 items and the unit benches printed UNIT PASS.

=======================  ========  ========
Figure                   Before    After
=======================  ========  ========
Cells after synthesis    55,907    55,619
Registers                9,526     9,500
Cell footprints (um2)    8,184     8,128
Starting utilization     54.4%     54.2%
=======================  ========  ========

3 Surviving mutant
==================

The mutant ``step_q < 3'd5`` stuck at 1 in the window generator adds reads of
rows that the kernel apply never uses. The specification, section 6.1, now
gives 3,136 input-buffer reads per tile, and the bench counts the read enables
of each tile at the input-buffer model's pins. On the mutant every one of the
eleven runs failed with ``a tile read its input buffer 4160 times, expected
3136``. The mutation check then caught all control mutants.

=================  ========  ========
Draw               Before    After
=================  ========  ========
All modules        30 of 30  30 of 30
Control logic      19 of 20  20 of 20
=================  ========  ========

4 Stall path
============

The stall report (``make stall-report``) prints the stall net as built, the
worst slack from the ready flop to each class of endpoint, the two other named
risks and the worst endpoints by unit, and fails where an exception of either
mode covers a path from the ready flop. The planted fault multicycle_stall
makes it fail. Its figures for the signed-off layout are in the record
"Stall paths and worst endpoints".

5 Shift-mode hold after routing
===============================

With the smaller output stage the routed layout missed shift-mode hold at FF
by 3.7 ps, on the path from scan_in[5] to the first flop of chain 5:

::

    fail hold/shift/FF: -0.003752 ns (at least 0), scan_in[5] to u_core.u_mac_array.g_column[0].g_row[5].g_lower.u_pe.product[10]$_DFF_P_/SI

The pre-route margin of 15 ps was kept. A new stage on the routed database
reads the extracted wires, repairs hold in shift mode with a 10 ps margin,
places the added cells, routes their nets and extracts again. It added 12 hold
buffers:

::

    ECO shift hold before
    worst slack min -3.7
    ECO shift hold after
    worst slack min 18.9

6 Tool names in CI
==================

The CI entry script checked for the four tools by name. The check is now a make
target in the tool include, and the entry script names only make and the open
tools.
