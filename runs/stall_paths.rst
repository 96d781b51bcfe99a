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
the other two named timing risks and the worst endpoints of the block.

The figures come from ``make stall-report`` (``scripts/stall_report.tcl``) on
the layout of the record run, run record 09, commit 53042e9, read as DEF with
its extracted SPEF. This layout has the one-entry output stage and the
shift-mode hold ECO stage after routing. Each corner and mode had its own
session: SS func for setup, FF func and FF shift for hold, with the derates
and uncertainties of the mode's constraints. The three sessions took 74 s,
76 s and 75 s, and each ended in ``STALL PASS``. Where a figure comes from
another source, the text names it.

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

The ready flop reaches 172 endpoints in every session. The table gives the
worst slack of each class, setup at SS func and hold at FF.

==================  =========  ==============  ==============  ===============
Class               Endpoints  Setup, SS func  Hold, FF func   Hold, FF shift
                               (ps)            (ps)            (ps)
==================  =========  ==============  ==============  ===============
SRAM enable         5          +323.1          +50.1           +50.1
clock-gate enable   110        +184.6          +111.9          +111.9
pipeline hold       55         +257.2          +65.1           +65.1
scan input          1          +816.2          +35.6           +35.6
s_axis_tready       1          +138.0          +174.8          +174.8
==================  =========  ==============  ==============  ===============

The tightest stall endpoint is the port s_axis_tready, which is timed against
its output delay of 400 ps. Among the enables the clock gates are the
tightest, because they sit near the root of the clock tree. The worst is
``u_core.u_window_gen.g_stored[2].u_stored_gate.u_icg``, whose clock arrives at
116.5 ps against 231.9 ps at the ready flop. Its path runs through all four
tree levels and then through the window generator's enable logic, as the timer
reports:

::

    2   1.7  43.6   91.0  322.9 v u_output.ready_q$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_R)
    1   0.5  15.2   11.8  334.7 ^ _071429_/Y (INVx2_ASAP7_75t_L)
    4   4.2  31.1   32.2  366.9 ^ _071460_/Y (OR2x2_ASAP7_75t_L)
   10  19.6  83.8   39.2  406.1 v rebuffer3350/Y (INVx2_ASAP7_75t_SL)
   12  19.2  83.1   75.9  482.0 v rebuffer2621/Y (BUFx2_ASAP7_75t_SL)
    8  15.7  99.7   69.6  551.6 ^ rebuffer3864/Y (INVx2_ASAP7_75t_SL)
   10  14.9  97.8   79.5  631.1 v _071461_/Y (INVx2_ASAP7_75t_R)
    2   4.5  90.3   70.8  702.0 ^ _077051_/Y (NOR2x1_ASAP7_75t_R)
    4   3.4  62.6   85.3  787.3 ^ _077052_/Y (AND4x1_ASAP7_75t_R)
    1   3.3  57.8   67.2  854.5 ^ _077055_/Y (AND3x1_ASAP7_75t_R)
             57.9    1.1  855.6 ^ u_core.u_window_gen.g_stored[2].u_stored_gate.u_icg/ENA (ICGx1_ASAP7_75t_L)
                         1040.2   data required time
                          184.6   slack (MET)

The worst SRAM enable is the feature-map memory's,
``u_fm0.g_w256.u_macro/ce_in`` (+323.1 ps), and the worst pipeline hold is the
tile loader's ``u_loader.state_q[2]$_SDFFE_PP0P_/D`` (+257.2 ps). The hold
figures are the same in both modes, since both modes carry the same hold
uncertainty and derates.

3 Single-cycle check
====================

For each endpoint in the ready flop's fanout, the report takes the timer's
worst setup and hold path from the flop. A path fails when it is missing or
unconstrained (false path), is a path delay (set_max_delay or set_min_delay),
ends in another clock, or is captured other than one cycle (setup) or zero
cycles (hold) after launch (multicycle path). All 344 checks in each of the
three sessions passed, so no exception of either mode covers a path from the
ready flop.

The planted fault ``multicycle_stall`` of the sign-off configuration appends
``set_multicycle_path 2 -setup -from [get_cells u_output.ready_q*]`` to the
project's func constraints in the sign-off's copy of the project and runs
``make stall-report``. It was checked on this layout in separate sessions of
the report script, with the line appended to a copy of the func constraints.
Both func sessions failed on all 344 checks, the hold checks included, because
the setup multiplier moves the hold edge by one cycle as well:

::

    STALL FAIL: setup from the ready flop to s_axis_tready is captured 2 cycle(s) after launch, not 1 (multicycle path)
    STALL FAIL: 344 problem(s) at SS func, 10 printed above
    STALL FAIL: 344 problem(s) at FF func, 10 printed above

The shift session does not read the func constraints and was not repeated.

4 Other timing risks
====================

The report also times the two other named risks, the SRAM reads into the
window and row registers and the 25-tap kernel sum. The table gives their
worst setup slack at SS func.

============================================  =======  ==========  ================================
Path                                          Targets  Slack (ps)  Worst endpoint
============================================  =======  ==========  ================================
Input-buffer read to window registers         564      +355.2      u_core.u_window_gen.win_row_q[22]
Feature-map read to row registers             56       +404.4      u_core.u_mac_array.stage_q[13]
25-tap sum, carry-save accumulate             112      +282.1      u_apply.g_lane[0].sum_q[18]
25-tap sum, final add and round               24       +22.4       u_apply.result_q[10]
============================================  =======  ==========  ================================

The window registers are the L1 word registers (mid0_q, mid1_q, top_q,
bottom_q), the window row (win_row_q) and the kept pixels (g_stored), and the
row registers are the array's upper_row_q and stage_q. The SRAM reads leave
wide margins. The worst window path leaves ``u_ib0.g_w128.u_macro`` at
473.3 ps and arrives at 785.1 ps against 1140.3 ps required. The final add of
the kernel sum is the tightest of the named paths, a ripple of full adders from
``u_apply.g_lane[0].sum_q[9]`` that arrives at 1116.3 ps against 1138.7 ps
required.

5 Worst endpoints by unit
=========================

The ten worst setup endpoints at SS func lie in the softmax unit (seven) and
in the core (three), as the following table gives.

====  ==========  =========  ====================================================================
Rank  Slack (ps)  Unit       Endpoint
====  ==========  =========  ====================================================================
1     +7.2        u_softmax  u_softmax.tap_q[126]
2     +16.6       u_softmax  u_softmax.u_reciprocal.g_lane[1].g_stage[4].g_carry.remainder_q[13]
3     +20.2       u_softmax  u_softmax.u_reciprocal.g_lane[1].g_stage[1].g_carry.remainder_q[3]
4     +20.5       u_softmax  u_softmax.u_reciprocal.g_lane[1].g_stage[4].g_carry.remainder_q[12]
5     +20.6       u_core     u_core.g_requant[3].u_upper.high_q[22]
6     +20.7       u_softmax  u_softmax.sum_q[8]
7     +20.9       u_core     u_core.u_mac_array.g_column[2].lower_q[17]
8     +21.4       u_softmax  u_softmax.total_q[20]
9     +21.6       u_core     u_core.g_requant[0].u_lower.sum_q[35]
10    +21.9       u_softmax  u_softmax.u_reciprocal.g_lane[1].g_stage[1].g_carry.remainder_q[16]
====  ==========  =========  ====================================================================

The worst endpoint, ``u_softmax.tap_q[126]``, is launched from
``u_softmax.multiply_q[457]``. The five worst hold endpoints at FF are
summarized by unit below. In func they are all scan inputs fed from
neighbouring flops, at +25.1 ps each. In shift the three worst are the first
flops of scan chains 6, 5 and 7, fed from scan_in[6], scan_in[5] and
scan_in[7], and the other two are func's.

=====  =========  =========  ==========
Mode   Unit       Endpoints  Worst (ps)
=====  =========  =========  ==========
func   u_core     2          +25.1
func   u_softmax  2          +25.1
func   u_apply    1          +25.1
shift  u_core     3          +19.3
shift  u_apb      1          +24.0
shift  u_softmax  1          +25.1
=====  =========  =========  ==========

The worst in shift is ``u_core.g_requant[0].u_upper.low_q[20]`` (+19.3 ps).
The path from scan_in[5] to
``u_core.u_mac_array.g_column[0].g_row[5].g_lower.u_pe.product[10]``, for
which the shift-mode hold ECO stage was added, now has +19.4 ps.

6 Limits of this record
=======================

The report judges the worst path to each endpoint. An exception given only
through part of the tree, where a path to the same endpoint outside it stays
single-cycle, would not be seen. Slack itself is the sign-off command's to
judge, so the report prints it and fails only on exceptions and on what it
cannot find or read. TT was not run.

The worst setup slack here, +7.2 ps, is that of the report's own timer
session. The final stage report of the flow for the same layout gives +7.1 ps,
and the sign-off command read +12.8 ps setup and +18.8 ps hold in run 09. The
flow's report also ranks ``u_apply.result_q[10]`` third at +19.2 ps, where this
session gives +22.4 ps and leaves it out of the ten worst. The cause of these
differences was not looked into.

In run 09, commit 53042e9 still wrote the faulted constraints to a file in the
build folder, which the sign-off's clean copy of the project lacked, so its
command failed without the fault and the faults item ended in an error
(``the command fails without the fault``). The fault was then changed to the
form given in section 3. In the release run, run record 10, on the same
layout, the sign-off command judged it caught (``the command exited with 2 and
printed 'STALL FAIL'``). The failure lines above come from the report script
run directly on this layout. The trial exceptions of the earlier layout (a false path, a
set_max_delay to one clock-gate enable, a hold-only false path, a
set_min_delay and a multicycle path through the tree root) were not repeated
on this one.
