===============================
Stall paths and worst endpoints
===============================

The stall is formed in the output stage from ready_q, the once-registered
m_axis_tready, and full_q, the flag of its one-entry output register. The
block stalls while ready_q is low and a beat waits (full_q high). The stall
must reach every clock-gate enable, macro enable and pipeline hold in the cycle
after ready_q is loaded, as an ordinary single-cycle path with no timing
exception (the Basilisk-KPN specification, sections 8.2 to 8.4). The sign-off
command judges the slack of every path but not whether an exception covers the
stall. This record gives the stall net as built, its slack by endpoint class,
the exceptions of both modes, the other two named timing risks and the worst
endpoints of the block.

The figures come from ``make stall-report`` (``scripts/stall_report.tcl``) on
the release layout, the layout of run records 09 and 10, read as DEF. Each
corner and mode has its own session: SS func for setup, FF func and FF shift
for hold, with the derates and uncertainties of the mode's constraints. Each
session extracts the wires of the DEF itself, with the same extractor, rules
and via resistances as the sign-off command, so that its figures are the
sign-off's (section 6). The three sessions took 110 s, 106 s and 99 s, and
each ended in ``STALL PASS``. The whole target took 5 min 17 s. Where a figure
comes from another source, the text names it.

1 Stall net as built
====================

The ready flop is ``u_output.ready_q$_SDFF_PP0_`` (SDFHx1_ASAP7_75t_R). The
report finds it by name and also as the only register loaded from
m_axis_tready and the reset alone, and both must agree. Its QN output passes
one inverter (``_071429_``, INVx2_ASAP7_75t_L) to the stall gate ``_071460_``
(OR2x2_ASAP7_75t_L), whose other input comes from ``u_output.full_q$_SDFF_PP0_``.
The gate forms the complement of the stall on net ``_018005_``, which has a
fanout of 4. QN also drives the scan input of
``u_apb.core_tile_count_q[13]$_SDFFE_PP0P_``, the next flop in its scan chain.
The DEF of the same layout shows that the gate's other input is the QN of
full_q without a buffer, that the scan input is reached through one hold
buffer (hold12404), and that the fourth load of the stall net is a gate
(``_082323_``, AND5x1_ASAP7_75t_R) beside the three tree heads.

The table below lists the buffer tree below the stall gate.

=====  ============  ===================  ====  ======
Level  Cell          Type                 Vt    Fanout
=====  ============  ===================  ====  ======
1      rebuffer3366  BUFx2_ASAP7_75t_R    RVT   16
1      rebuffer3350  INVx2_ASAP7_75t_SL   SLVT  10
1      rebuffer3865  INVx2_ASAP7_75t_R    RVT   2
2      rebuffer2621  BUFx2_ASAP7_75t_SL   SLVT  12
3      rebuffer3864  INVx2_ASAP7_75t_SL   SLVT  8
4      _071461_      INVx2_ASAP7_75t_R    RVT   10
=====  ============  ===================  ====  ======

The tree has six cells in four levels, three of them SLVT (50 %) and none LVT,
and ends on 56 pins of 51 cells. No sink is an enable pin itself. Synthesis
merged the stall into the enable logic of each unit, so every sink is a gate,
grouped below by the endpoints that it feeds.

=============================================  ====
Sink gate feeds                                Pins
=============================================  ====
clock-gate enables only                        51
SRAM enables and pipeline holds                3
clock-gate enables and pipeline holds          1
clock-gate enables and s_axis_tready           1
=============================================  ====

2 Stall slack by endpoint class
===============================

The ready flop reaches 172 endpoints in every session, through 693 pins of
403 cells in all. The table gives the worst slack of each class, setup at
SS func and hold at FF.

==================  =========  ==============  ==============  ===============
Class               Endpoints  Setup, SS func  Hold, FF func   Hold, FF shift
                               (ps)            (ps)            (ps)
==================  =========  ==============  ==============  ===============
SRAM enable         5          +336.7          +48.7           +48.7
clock-gate enable   110        +199.5          +109.0          +109.0
pipeline hold       55         +269.4          +64.4           +64.4
scan input          1          +816.5          +35.5           +35.5
s_axis_tready       1          +144.6          +172.3          +172.3
==================  =========  ==============  ==============  ===============

The tightest stall endpoint is the port s_axis_tready, which is timed against
its output delay of 400 ps. Among the enables the clock gates are the
tightest, because they sit near the root of the clock tree. The worst is
``u_core.u_window_gen.g_stored[2].u_stored_gate.u_icg``, whose clock arrives at
118.5 ps against 232.9 ps at the ready flop. Its path runs through all four
tree levels and then through the window generator's enable logic, as the timer
reports:

::

    2   1.7  43.5   90.8  323.7 v u_output.ready_q$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
    1   0.5  15.2   11.8  335.5 ^ _071429_/Y (INVx2_ASAP7_75t_L)
    4   4.1  30.6   31.9  367.4 ^ _071460_/Y (OR2x2_ASAP7_75t_L)
   10  19.4  83.3   38.3  405.7 v rebuffer3350/Y (INVx2_ASAP7_75t_SL)
   12  18.6  80.8   76.0  481.7 v rebuffer2621/Y (BUFx2_ASAP7_75t_SL)
    8  15.1  96.1   67.3  549.0 ^ rebuffer3864/Y (INVx2_ASAP7_75t_SL)
   10  14.5  94.7   77.1  626.2 v _071461_/Y (INVx2_ASAP7_75t_R)
    2   4.3  85.8   68.0  694.2 ^ _077051_/Y (NOR2x1_ASAP7_75t_R)
    4   3.3  60.2   83.3  777.5 ^ _077052_/Y (AND4x1_ASAP7_75t_R)
    1   3.0  53.4   64.7  842.2 ^ _077055_/Y (AND3x1_ASAP7_75t_R)
             53.5    1.1  843.4 ^ u_core.u_window_gen.g_stored[2].u_stored_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
                         1042.9   data required time
                          199.5   slack (MET)

The worst SRAM enable is the feature-map memory's,
``u_fm0.g_w256.u_macro/ce_in`` (+336.7 ps), and the worst pipeline hold is the
tile loader's ``u_loader.word_q[4]$_SDFFE_PP0P_/D`` (+269.4 ps), reached
through the loader's enable gate ``_094742_``. The hold figures are the same in
both modes, since both modes carry the same hold uncertainty and derates.

3 Exceptions on the stall paths
===============================

The report makes two checks. For each endpoint in the ready flop's fanout it
takes the timer's worst setup and hold path from the flop, which fails when it
is missing or unconstrained (false path), is a path delay (set_max_delay or
set_min_delay), ends in another clock, or is captured other than one cycle
(setup) or zero cycles (hold) after launch (multicycle path). All 344 checks in
each of the three sessions passed.

The worst path to an endpoint hides an exception that covers only some of the
paths to it, for instance through one branch of the tree or one unit's enable
gate. The second check therefore writes out every constraint that the timer
holds (write_sdc) and reads it back in an interpreter that knows only the
constraint commands. A command it does not know, an object it cannot find or
an option it cannot judge is a failure. The cone of the ready flop is taken
through every arc, constants and disabled arcs included. The rules are given
in the table below.

=========================================  ==============================================
Constraint                                 Covers a stall path when
=========================================  ==============================================
set_false_path, set_multicycle_path,       -from is absent or holds the ready flop, one
set_max_delay, set_min_delay               of its pins, a gate of the cone or clk, every
                                           -through meets the cone, and -to is absent or
                                           meets the cone or names clk (rise and fall
                                           forms alike)
set_disable_timing                         it names a cell, pin or port of the cone, or
                                           a library cell used in it
set_case_analysis, set_logic_zero,         it names a pin or port of the cone
set_logic_one, set_logic_dc
set_clock_groups                           it puts the launch and a capture clock of the
                                           cone into different groups
create_clock, set_input_delay,             it sits on a pin of the cone (a clock also on
set_output_delay                           a port of it)
=========================================  ==============================================

The launch and capture clocks of the cone are clk alone in both modes. The
func constraints hold three false paths, five max delays and two case
analyses, and the shift constraints three false paths, two max delays and one
case analysis. None of them covers a stall path, and all three sessions passed.

The planted fault ``multicycle_stall`` of the sign-off configuration appends
``set_multicycle_path 2 -setup -from [get_cells u_output.ready_q*]`` to the
func constraints. Both func sessions of ``make stall-report`` with that line in
a copy of the constraints failed on all 344 path checks, the hold checks
included, because the setup multiplier moves the hold edge by one cycle as
well, and on the exception check. The shift session does not read the func
constraints and passed. In that run the FF func session also counted the five
SRAM enables as pipeline holds and failed once more on the missing class. Four
repeats of the session did not show it, and its cause was not found.

A second fault, ``tests/faults/stall_branch_multicycle.tcl``, is sourced at the
end of a copy of the func constraints. It finds the gate output of the cone
with the most endpoints that the ready flop also reaches on a path around it,
and places a two-cycle setup and one-cycle hold exception through it. On this
layout that is ``_094742_/Y``, the loader's enable gate, with 17 endpoints.
The table below gives the outcome of both versions of the report, each run
with the same copy of the constraints.

===================================  =============  =============  ============
Report                               SS func        FF func        FF shift
===================================  =============  =============  ============
Worst-path check alone (before)      STALL PASS     STALL PASS     not run
Worst-path and exception checks      STALL FAIL     STALL FAIL     STALL PASS
===================================  =============  =============  ============

The earlier report passed because the worst path to each of the 17 endpoints
is then one that avoids the gate. The new one printed, in both func sessions:

::

    Planted fault: two-cycle setup through _094742_/Y (17 endpoints)
    STALL FAIL: set_multicycle_path -hold -through _094742_/Y 1 covers a path from the ready flop
    STALL FAIL: set_multicycle_path -setup -through _094742_/Y 2 covers a path from the ready flop

Further exceptions were tried on this layout in FF func sessions of the same
script with the extraction step left out, since neither check depends on wire
delay. A false path from the rise at tree net net3366 to the fall at the enable
of ``u_core.u_fm_pack.g_slot[2].u_slot_gate.u_icg``, which the gate there
receives on two pins, passed all 344 path checks and failed the exception
check. A set_max_delay from clk to one loader register, a set_disable_timing
on the cone inverter ``_094743_`` and a set_case_analysis on a pin of the cone
failed, and a set_data_check failed as a command the reader does not know. A
set of constraints off the cone passed: a path group from the ready flop,
asynchronous groups of clk and pclk, a false path from the loader's word
registers, a multicycle path through a softmax register input, a disabled
softmax gate and a max delay from m_axis_tready to the ready flop.

4 Other timing risks
====================

The report also times the two other named risks, the SRAM reads into the
window and row registers and the 25-tap kernel sum. The table gives their
worst setup slack at SS func.

============================================  =======  ==========  ================================
Path                                          Targets  Slack (ps)  Worst endpoint
============================================  =======  ==========  ================================
Input-buffer read to window registers         564      +357.7      u_core.u_window_gen.win_row_q[22]
Feature-map read to row registers             56       +410.0      u_core.u_mac_array.stage_q[13]
25-tap sum, carry-save accumulate             112      +294.9      u_apply.g_lane[0].sum_q[18]
25-tap sum, final add and round               24       +27.8       u_apply.result_q[10]
============================================  =======  ==========  ================================

The window registers are the L1 word registers (mid0_q, mid1_q, top_q,
bottom_q), the window row (win_row_q) and the kept pixels (g_stored), and the
row registers are the array's upper_row_q and stage_q. The SRAM reads leave
wide margins. The worst window path leaves ``u_ib0.g_w128.u_macro`` at
475.8 ps and arrives at 783.9 ps against 1141.6 ps required. The final add of
the kernel sum is the tightest of the named paths, a ripple of full adders from
``u_apply.g_lane[0].sum_q[9]`` that arrives at 1110.9 ps against 1138.7 ps
required.

5 Worst endpoints by unit
=========================

The ten worst setup endpoints at SS func lie in the core (six), the softmax
unit (three) and the apply unit (one), as the following table gives.

====  ==========  =========  ====================================================================
Rank  Slack (ps)  Unit       Endpoint
====  ==========  =========  ====================================================================
1     +12.8       u_softmax  u_softmax.tap_q[126]
2     +25.6       u_core     u_core.g_requant[3].u_upper.high_q[22]
3     +25.7       u_core     u_core.g_requant[0].u_lower.sum_q[35]
4     +25.7       u_core     u_core.u_mac_array.g_column[2].lower_q[17]
5     +25.7       u_softmax  u_softmax.u_reciprocal.g_lane[1].g_stage[4].g_carry.remainder_q[13]
6     +26.9       u_core     u_core.g_requant[0].u_lower.sum_q[34]
7     +27.1       u_core     u_core.u_mac_array.g_column[3].lower_q[16]
8     +27.8       u_apply    u_apply.result_q[10]
9     +27.8       u_core     u_core.g_requant[0].u_lower.sum_q[33]
10    +27.9       u_softmax  u_softmax.u_reciprocal.g_lane[1].g_stage[4].g_carry.remainder_q[12]
====  ==========  =========  ====================================================================

The worst endpoint, ``u_softmax.tap_q[126]``, is launched from
``u_softmax.multiply_q[457]``. The five worst hold endpoints at FF are
summarized by unit below. In func they are all scan inputs fed from
neighbouring flops, from +24.0 ps to +24.4 ps. In shift the two worst are the
first flops of scan chains 5 and 6, fed from scan_in[5] and scan_in[6], and
the fifth is the first of chain 7, fed from scan_in[7].

=====  =========  =========  ==========
Mode   Unit       Endpoints  Worst (ps)
=====  =========  =========  ==========
func   u_core     3          +24.0
func   u_apb      1          +24.2
func   u_softmax  1          +24.3
shift  u_core     4          +18.8
shift  u_apb      1          +24.2
=====  =========  =========  ==========

The worst in shift is the path from scan_in[5] to
``u_core.u_mac_array.g_column[0].g_row[5].g_lower.u_pe.product[10]``
(+18.8 ps), for which the shift-mode hold ECO stage was added.

6 Agreement with the sign-off
=============================

The earlier report read the flow's ``12_final.spef`` and gave a worst setup
slack of +7.2 ps at SS func, where the sign-off command of run 09 and of the
release run read +12.8 ps on the same layout. The flow's SPEF is written by
the router's own extractor in the final stage. The sign-off extracts the DEF
again with the timer's extractor, the kit's rules file and via resistances
(17.2 ohm for V1 to V3, 11.8 ohm for V4 and V5, 8.2 ohm for V6 and V7, 6.3 ohm
for V8 and V9), which the technology LEF leaves at zero. The two SPEF files of
this layout compare as follows.

=============================  ============  ============
Quantity                       Flow's SPEF   Sign-off's
=============================  ============  ============
Total net capacitance (pF)     59.8          54.2
Grounded capacitance (pF)      48.9          31.5
Coupling, summed per net (pF)  10.9          22.8
Sum of resistors (Mohm)        18.5          18.9
=============================  ============  ============

The difference is in the wires alone. With the sign-off's SPEF read into the
report's session, and everything else left as it was, the worst setup slack
became +12.8277 ps against the sign-off's +12.828 ps, and the worst hold slack
+50.3518 ps against +50.352 ps. The derates, clock reconvergence pessimism,
uncertainty, macro views, loads and driving cells thus agree, since both
sessions take them from the same constraints. The sign-off's own copies of the
sequential libraries, in which the clock gates' check arcs carry no condition,
left the figure at +7.1904 ps. On the worst path, from
``u_softmax.multiply_q[457]`` to ``u_softmax.tap_q[126]``, the flow's SPEF
makes the data arrive 5.1 ps later (1144.3 ps against 1139.2 ps) and the
capture clock 0.5 ps earlier (required 1151.5 ps against 1152.0 ps), together
the 5.6 ps.

The report now extracts the wires itself with the sign-off's settings, and its
SPEF matches the sign-off's line for line below the header. It no longer reads
the flow's SPEF. The table below gives, per session, the worst stall slack and
the worst slack of the block before and after the change, beside the figures
of the sign-off's report of the release run.

========  =====  =====================  =====================  ==============================  ==============================
Session   Check  Stall paths, before    Stall paths, after     Block, before / after (ps)      Block, sign-off (ps)
                 (ps)                   (ps)
========  =====  =====================  =====================  ==============================  ==============================
SS func   setup  +138.0                 +144.6                 +7.2 / +12.8                    +12.8
SS func   hold   +93.3                  +93.0                  +50.7 / +50.4                   +50.4
FF func   setup  +338.5                 +340.6                 +312.5 / +314.2                 +314.2
FF func   hold   +35.6                  +35.5                  +25.1 / +24.0                   +24.0
FF shift  setup  +4738.5                +4740.6                +4370.7 / +4379.3               +4379.3
FF shift  hold   +35.6                  +35.5                  +19.3 / +18.8                   +18.8
========  =====  =====================  =====================  ==============================  ==============================

Each block figure now equals the sign-off's to 0.1 ps. Where the report names
the endpoint (setup at SS, hold at FF), it is the sign-off's as well. Where the sign-off's worst path to a stall endpoint starts at the ready flop,
its endpoint slack equals the report's too, as at s_axis_tready (+144.6 ps at
SS func, +4740.6 ps at FF shift), at the worst clock-gate enable (+199.5 ps at
SS func) and at the scan input of the ready flop's neighbour (+35.5 ps hold at
FF). The final stage report of the flow still reads the router's SPEF, so it
keeps its +7.1 ps. The extraction and the exception check add about 45 s to
each session.

7 Limits of this record
=======================

Slack itself is the sign-off command's to judge, so the report prints it and
fails only on exceptions and on what it cannot find or read. The exception
check judges the constraints as the timer holds them and takes the cone through
every arc, so a constant that cuts a stall path counts only where it sits on
the cone itself. A constant on a side input that blocks the stall is seen only
as an endpoint missing from the fanout through enabled arcs, which the report
prints and does not fail on. Both modes reach all 172 endpoints through
enabled arcs. The fault is placed by the cone's structure, so on another
layout it can land on another gate. TT was not run.

In run 09, commit 53042e9 still wrote the faulted constraints to a file in the
build folder, which the sign-off's clean copy of the project lacked, so its
command failed without the fault and the faults item ended in an error
(``the command fails without the fault``). The fault was then changed to the
form given in section 3. In the release run, run record 10, on the same
layout, the sign-off command judged it caught (``the command exited with 2 and
printed 'STALL FAIL'``). The branch fault of section 3 ran inside the sign-off
command in the release 1.0.1 run, run record 13, which judged it caught
(``the command exited with 2 and printed 'covers a path from the ready
flop'``).

8 Five-column grade
===================

``make stall-report LEVEL=kpn_c5`` on the grade's layout, that of run records
11b and 12, ended in ``STALL PASS`` in all three sessions, with no exception,
disabled arc or constant on the stall cone. The ready flop reaches 175
endpoints, three more clock-gate enables than at kpn, as the specification,
section 16.3, counts. The session's block figures equal the sign-off's: setup
+17.0 ps and hold +47.7 ps at SS func, hold +23.7 ps at FF func and +19.9 ps
at FF shift. The stall slack by class is given below.

==================  =========  ==============  ==============  ===============
Class               Endpoints  Setup, SS func  Hold, FF func   Hold, FF shift
                               (ps)            (ps)            (ps)
==================  =========  ==============  ==============  ===============
SRAM enable         5          +324.9          +81.7           +81.7
clock-gate enable   113        +261.0          +123.5          +123.5
pipeline hold       55         +235.1          +104.6          +104.6
scan input          1          +774.4          +33.4           +33.4
s_axis_tready       1          +203.7          +148.4          +148.4
==================  =========  ==============  ==============  ===============
