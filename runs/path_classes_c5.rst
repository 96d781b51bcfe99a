=====================================
Path classes of the five-column grade
=====================================

The five-column grade, kpn_c5, closes at a 1.0 ns clk period with +17.0 ps
setup slack (func, SS) and +23.7 ps hold slack (func, FF) in release 1.1. This
record splits that timing by path class, to show which logic sets the period,
and times the same layout at 0.95 ns, the period of level kpn_c5_1g05.

The figures come from ``make path-classes`` (``scripts/path_classes.tcl``) on
a copy of the release 1.1 DEF of kpn_c5, which is equal to the final DEF of
runs 12 and 14 (SHA-256 818b3898...cbf90c). The script and target were run in
a working copy of commit da4ac49 to which they had been added, as follows:

::

    make path-classes LEVEL=kpn_c5 PATH_DEF=<copy of the DEF> BUILD=<scratch folder>
    make path-classes LEVEL=kpn_c5 PATH_DEF=<copy of the DEF> BUILD=<scratch folder> \
        KPN_DESIGN=designs/kpn_c5_1g05.json

The second command reads the functional constraints with the clk period of
kpn_c5_1g05. Each command runs two sessions at 4 threads, SS for setup and FF
for hold. Each session extracts the wires of the DEF itself, with the
extractor, rules and via resistances of the sign-off, as the stall report
does. All four sessions ended in ``PATH CLASSES PASS``. The script judges only
whether every class and figure was found, not the slack itself.

1 Classes
=========

A class is given by the cells or ports at its endpoints or at its
startpoints, as patterns in one table at the top of the script. The classes
are listed below.

===============  =====================================================  ==================================
Class            Paths                                                  Patterns
===============  =====================================================  ==================================
softmax_taps     to the softmax exponent sum and tap registers          u_softmax.sum_q*, total_q*,
                                                                        expand_q*, multiply_q*, tap_q*
softmax_divide   to the reciprocal, its divide stages and clock gates   u_softmax.u_reciprocal.*
requantizers     to the requantizers, clock gates included              u_core.g_requant[*].*
column_adders    to the array's half-column sums                        g_column[*].cut_q*, lower_q*
                                                                        in u_core.u_mac_array
kernel_add       to the kernel apply output register                    u_apply.result_q*
stall            from the registered m_axis_tready                      u_output.ready_q*
sram_reads       from a macro to register data pins                     u_ib*.u_macro, u_fm*.u_macro,
                                                                        u_wm*.u_macro
sram_inputs      to macro input pins                                    u_ib*.u_macro, u_fm*.u_macro,
                                                                        u_wm*.u_macro
stream_inputs    from s_axis inputs and m_axis_tready to register       s_axis_tdata*, s_axis_tuser*,
                 data pins                                              s_axis_tlast, s_axis_tvalid,
                                                                        m_axis_tready
stream_outputs   to m_axis outputs and s_axis_tready                    m_axis_*, s_axis_tready
apb              from APB inputs and to APB outputs, in pclk            psel, penable, pwrite, paddr*,
                                                                        pwdata*, prdata*, pready,
                                                                        pslverr, irq
rest             every other clk endpoint                               none
===============  =====================================================  ==================================

The softmax's exponent logic feeds both its exponent sum (sum_q, total_q)
and its taps (expand_q, multiply_q, tap_q), so softmax_taps holds both. Its
logit, running maximum and difference registers are in rest. The kernel
sum's final carry-propagate add is the last step before the kernel apply
output register (the Basilisk-KPN specification, section 7.2), so kernel_add
ends at result_q. The classes by endpoint, with rest, hold each of the 20,232
clk endpoints once at both corners. The stall, sram_reads and
stream_inputs classes are given by their startpoints and overlap the others.
An endpoint is a pin, so a flop whose scan input is timed counts twice (D and
SI). The PE product registers of the array are in rest.

The table's least clk slack must equal the worst slack of path group clk to
within 0.05 ps, or the script fails. It prints the worst path of each class
in full, followed by a summary line of its cells, Vt and delay split.

2 Results
=========

The worst slack of each class is given below. Setup is at SS func, hold at FF
func. The last column describes the worst setup path, which is the same path
at both periods.

===============  =========  ===========  ============  ========  ================================================
Class            Endpoints  Setup,       Setup,        Hold, FF  Worst setup path
                            1.0 ns (ps)  0.95 ns (ps)  (ps)
===============  =========  ===========  ============  ========  ================================================
softmax_taps     2,244      +17.0        -33.0         +24.4     27 cells, 25 in the 32-bit final add of the
                                                                 tap multiply, 1 hold buffer
softmax_divide   1,012      +27.2        -22.8         +24.5     25 cells, 19 in a trial subtraction, 3 in the
                                                                 digit select
requantizers     3,584      +31.6        -18.4         +23.7     35 cells, 4 in the rounding decode, 30 in the
                                                                 36-bit add
column_adders    350        +27.0        -23.0         +25.9     24 cells, 23 in the four-product add
kernel_add       48         +58.3        +8.3          +26.9     27 cells, 26 in the 28-bit final add
stall            175        +203.7       +153.7        +33.4     7 cells to s_axis_tready, 4 of them inverters
                                                                 or buffers
sram_reads       1,488      +406.7       +356.7        +172.2    4 cells, the macro read 239.8 ps
sram_inputs      802        +288.2       +238.2        +24.4     12 cells from the core reset synchronizer to
                                                                 u_fm0's ce_in, 8 inverters or buffers
stream_inputs    171        +125.1       +75.1         +32.7     10 cells from s_axis_tvalid
stream_outputs   27         +153.8       +103.8        +59.5     6 cells to s_axis_tready
apb              159        +4,134.9     +4,134.9      +24.1     16 cells from paddr[1]
rest             12,165     +33.0        -17.0         +24.2     22 cells, 2 broadcast buffers, 19 in a PE's
                                                                 weight select and multiply
===============  =========  ===========  ============  ========  ================================================

At 1.0 ns the sessions reproduce the sign-off figures of release 1.1:

::

    worst setup slack of group clk     +16.990 ps
    least class setup slack in clk     +16.990 ps
    worst setup slack, every group     +16.990 ps

    worst hold slack of group clk      +23.658 ps
    least class hold slack in clk      +23.658 ps
    worst hold slack, every group      +23.658 ps

At 0.95 ns the worst setup slack is -33.010 ps. Every clk figure moves by
exactly 50.0 ps, because the layout and its clock tree are unchanged and only
the capture edge moves, and the worst endpoint of each class stays the same.
The apb class, timed in pclk, keeps +4,134.9 ps at both periods, and the FF
sessions at both periods printed the same class lines.

Six of the worst hold paths are scan paths from one flop to the scan input of
the next, with no cell between them, at +23.7 to +33.4 ps. The other six are
one to five cells long.

3 Classes that fail at 0.95 ns
==============================

Four named classes and rest fail at 0.95 ns, by 17.0 to 33.0 ps. On each of
their worst paths the wires add less than 10 ps to 874 to 903 ps of cell
delay, and no cell drives more than 3 loads except on the divide, requantizer
and PE paths noted below. The paths are limited by the number of cells in
series, not by placement or load. On each path the launch clock also arrives
later than the capture clock, by 5.4 to 33.5 ps net of clock reconvergence
pessimism, which is of the same order as the deficit.

**softmax_taps.** The path runs from ``u_softmax.multiply_q[3]`` to
``u_softmax.tap_q[14]``, through the carry-propagate add that joins the two
carry-save vectors of the tap multiply (the second of its two cycles). It is a
ripple. Seven AND-OR and majority cells (OR2x2, MAJx2, OA211x2, OA331x1,
OAI21x1) carry the low bits, and 13 FAx1 and 2 MAJx2 the rest, with an INVx1
on the inverted carry (CON) of three of the full adders. Eleven of the 13 full
adders are LVT. The path ends in a hold buffer from the flow's hold repair,
``hold16534`` (BUFx2, RVT), which adds 39.0 ps against a deficit of 33.0 ps.
The launch clock arrives 16.7 ps late. A faster adder structure for this add,
an SLVT swap of its full adders, or a hold repair that keeps setup margin on
this pin would each address it. Splitting the add across the two multiply
cycles is an RTL option.

**softmax_divide.** The path runs from ``divisor_q[2]`` to
``g_stage[2].g_carry.remainder_q[15]`` of lane 0. It passes an inverter and an
OR3x2 that drives 7 loads (55.5 ps), then a 25-bit trial subtraction as a
ripple of 16 FAx1, 2 MAJx2 and an INVx1, then the digit select: a NOR2x1 that
drives 18 loads (42.4 ps), an AO222x2 (60.1 ps) and an OR5x1 (48.4 ps) into
the remainder register. 21 of its 25 cells are already SLVT, so a Vt swap
leaves little. The select net and the remainder multiplexer (151 ps in three
cells) call for sizing or buffering, and the subtraction for a faster adder
structure. The launch clock arrives 22.5 ps late. Fewer quotient bits per
stage is an RTL option, at the latency cost that the specification, section
7.2, describes.

**requantizers.** The path runs from
``u_core.g_requant[2].u_lower.shift1_q[2]`` to ``sum_q[34]``. Four cells
decode the rounding constant from the shift (AND2x2 with 8 loads, AND3x1,
AO21x1, NAND2x1), and 30 cells form the three-operand add of the two partial
products and the constant. Most of them are a carry chain of 18 MAJx2 and 6
AOI21x1, beside 3 FAx1, an AO21x1, an OAI21x1 and the final XNOR2x1. 34 of the
35 cells are SLVT, so a Vt swap cannot close it, and the remedy is a faster
adder structure for this add. The launch clock arrives 5.4 ps late. Forming
the rounding constant one stage earlier is an RTL option.

**column_adders.** The path runs from a PE product register,
``g_column[0].g_row[3].g_upper.u_pe.product[2]``, to
``g_column[0].cut_q[15]``, the upper half-column sum of four products. The add
is 14 FAx1, 2 MAJx2 and 7 INVx1, five of the inverters on the inverted carry
(CON) of a full adder at 15 to 17 ps each. 13 cells are LVT and 5 RVT, among
them four of the ripple's full adders. An SLVT swap of the full adders, a
ripple without the carry inverters, or a faster adder structure would address
it. The launch clock arrives 5.4 ps late.

**rest.** The worst endpoint outside the named classes is a PE product
register, ``g_column[1].g_row[7].g_lower.u_pe.product[14]``, launched from the
sequencer's ``weight_select_lower_q[3]``. The select is broadcast to the PEs
through two BUFx6f (fanouts 11 and 39, 69.9 ps together). Seven cells of the
slot select and partial-product logic follow (256.8 ps, two of them driving 8
loads), then 12 cells of the product add (485.3 ps). 14 of its 22 cells are
LVT. The launch clock arrives 33.5 ps late, more than the 17.0 ps deficit, so
the clock tree at the select register is the first place to look. Sizing of
the broadcast and an SLVT swap in the multiplier would also help. A copy of
the select register for each column is an RTL option.

kernel_add keeps +8.3 ps at 0.95 ns. Its path is the same kind of ripple, 11
FAx1 with six carry inverters, 20 of its 27 cells LVT.



4 Failure of the script
=======================

The script was run once with two faults in a copy of its class table, at SS
and 1.0 ns. The kernel_add pattern was changed to ``u_apply.results_q*``,
which names no cell, and the softmax_divide pattern to ``_070709_``, a full
adder with no endpoint. The session exited with 1 and printed:

::

    FAILED: kernel_add -to pattern u_apply.results_q* matches nothing
    FAILED: class softmax_divide matches no endpoint
    FAILED: class kernel_add matches no endpoint
    PATH CLASSES FAIL: kernel_add -to pattern u_apply.results_q* matches nothing (and 2 more)

A second copy dropped ``u_softmax.tap_q*`` from softmax_taps and removed the
rest row, so that the worst endpoint fell into no class. It exited with 1 and
printed:

::

    FAILED: the least class setup slack +27.0 differs from the clk worst +17.0
    PATH CLASSES FAIL: the least class setup slack +27.0 differs from the clk worst +17.0

With a DEF that does not exist, the target stops before any session with
``PATH CLASSES FAIL: no layout``.

5 Run times
===========

The table below gives the session times, each with its own extraction.

=======  ============  ============
Period   SS session    FF session
=======  ============  ============
1.0 ns   120 s         121 s
0.95 ns  116 s         117 s
=======  ============  ============

The target took 242 s at 1.0 ns and 234 s at 0.95 ns. Each faulted session
took about 130 s.

6 Limits of this record
=======================

Only the func mode was timed, at SS for setup and FF for hold. TT and shift
mode were not run. The layout is that of kpn_c5 timed at 0.95 ns, not the
layout of kpn_c5_1g05, which was built for that period. The fixes in section
3 are read from the worst path of each class only. None was tried, and the
next paths of a class can be made of other cells. A class's worst path is
taken from the timer's worst path to its worst endpoint, which at a tie can
differ from the sign-off's choice.
