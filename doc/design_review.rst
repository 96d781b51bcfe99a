============================
Basilisk-KPN design review
============================

The block plan was reviewed against the requirements by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across corners and boundaries, clock and power plans, and the design's own
hazards. A second review of the plan added four cases (S1 to S4) on resets and
framing. Every finding of section 1 held, and each was fixed before or while
the RTL was written. Section 4 gives the review of the five-column grade and
section 5 that of its speed grade at 1.05 GHz. The
last column names the test or run that covers it. Bench runs
are those of the top-level testbench, and unit benches are in the unit test
folder.

1 Findings
==========

The findings, their severity, the fix and the covering test are listed below.

====  ==============================================  ========  ==================================================  ===================================================
ID    Failing case                                    Severity  Fix                                                 Covered by
====  ==============================================  ========  ==================================================  ===================================================
R1    A downstream that raises tready only while      high      The stall is the registered ready low while the     Bench run lazy_ready, bit-exact and without hang,
      tvalid is high never gets a beat, because a               output stage holds a beat. Both terms are flops.    and the output stage's assertion in every run
      stall on the registered ready alone freezes               The stage holds one beat, since pairs come at
      the block from reset on                                   least ceil(25/C) cycles apart (section 3)
R2    A core reset under backpressure clears no       high      An active reset opens every clock gate and          Bench run core_reset with m_axis_tready held low
      gated register, and stale pairs leave after               overrides the stall and every hold. Macro enables   through the reset, and the four-state reset
      the reset                                                 stay off                                            simulation
R3    The kit's SRAM models write by OR and start     high      The project's own model of each macro overwrites    Bench runs workload, paced and weights (rewrite
      at X, so no multi-tile run can be bit-exact               on write, gives X while idle and starts at X        between tiles), on RTL and on netlists
R4    An APB weight access waits on the stream        medium    Weight commands are posted with WM_BUSY, a second   Bench run weights (commands during a long stall),
      and hangs the bus under backpressure                      command while busy ends with pslverr, read-back     periphery unit bench
                                                                is polled
R5    A port completes a transfer in the cycle its    medium    s_axis_tready, m_axis_tvalid and pready are gated   Assertions in bench runs core_reset, apb_reset and
      reset asserts                                             by the flopped reset of their domain (see S2)       both_resets, periphery unit bench
R6    With a partial-sum register in every PE the     high      Each half-column sums its four products in one      Bench run workload (tile_cycles), softmax unit
      two pixels of a pair finish four cycles                   tree, with the only register at the cut, so rows    bench (logit-to-output latency)
      apart, costing latency or 4 cycles a phase                4 to 7 lag by one cycle in both modes
R7    The first tile after reset has no earlier       medium    L1 and L2 weights load once the tile's first beat   Bench run paced, with a different gain on every tile
      phase C to load its L1 and L2 weights, and                has given the gain and the previous tile has left   including the first (latency_spread 0)
      a gain change overwrites logit weights still              phase B. Logit weights load at a fixed cycle of
      in use                                                    phase A
R8    At C = 4 the logits 20 to 24 have no weight     medium    Each PE holds 2 + ceil(25/C) weights and each       Every bench run at C = 4, unit benches at C = 4 and
      register or scale                                         requantizer ceil(25/C) scales                       5, trial synthesis at both
R9    A 16 x 17 tap product with its final add and    medium    Two-cycle tap multiply, six-stage radix-8           Softmax unit bench (20 cycles), placed timing at SS
      a radix-2 divider do not fit the cycle at SS              reciprocal, 25-tap sum in carry-save form
R10   The softmax estimate lies below its own         medium    The outline is sized from the synthesized area,     Trial synthesis (cell count per unit)
      structure and undersizes the outline                      not from the estimate
S1    After a core reset in mid-tile the loader       high      An early tlast drops the partial tile and the       Bench runs core_reset (source continues the old
      takes the rest of the old tile as a new one,              next beat starts a new one. Beat 648 without        tile after the reset) and framing
      and every later tile is split                             tlast drops the tile and discards through the
                                                                next tlast
S2    An asynchronous reset assertion changes the     medium    Reset assertion is synchronized as well as          Periphery unit bench (no handshake from the third
      macro enables and port handshakes inside the              release, so reset, macro enables and port gating    edge after the pin falls), bench reset runs
      setup window of running logic                             change together after a clock edge
S3    presetn clears the held address and data of a   medium    The command copies its address and data into        Periphery unit bench (presetn swept over every
      pending weight write while the core still                 held registers that no reset clears                 phase of the handshake), bench run weights
      sees the request, so zero is written to word 0
S4    A core reset cancels an acknowledged weight     medium    A sticky STATUS.WM_CANCEL bit, with its interrupt   Bench run weights (core reset with a command
      write without telling software                            enable, reports the cancelled command               pending), periphery unit bench (rst_n sweep)
====  ==============================================  ========  ==================================================  ===================================================

2 Changes to the plan
=====================

Two fixes change the plan. S2 moves the reset assertion behind the
synchronizer, so a port may still complete a handshake on the first two edges
after its reset pin falls. That beat belongs to a tile that the reset drops,
and the R5 assertions count from the third edge. S1 replaces the plan's rule
that the loader keeps counting 648 beats after a framing error.

3 Review of the one-entry output stage
======================================

After the RTL freeze the output stage was reduced from a two-entry skid buffer
to one entry, because its second entry could never be filled. The changed
stage was reviewed from the specification and the stage alone, against R1, R2,
R5 and S2 and the stall rules of the specification, section 8. The cases were
worked cycle by cycle in simulation of the stage and in bounded proofs of 60
cycles with the clock gate modelled as a latch, with pairs 2, 5, 6 and 7 cycles
apart and tready and the reset left free.

No functional fault was found. The cases below were worked.

+---------------------------------------------------+-----------------------------------------------------------+
| Case                                              | Result                                                    |
+===================================================+===========================================================+
| tready toggling every cycle, pairs 5 apart        | each beat waits, stalls one cycle, leaves; no loss        |
+---------------------------------------------------+-----------------------------------------------------------+
| tready falling as a pair arrives, rising as the   | the beat leaves in the stalled cycle, the pipeline        |
| stall begins                                      | restarts one cycle later                                  |
+---------------------------------------------------+-----------------------------------------------------------+
| Downstream that raises tready only with tvalid,   | no deadlock; one stall cycle for each beat                |
| in the cycle in which tvalid is high              |                                                           |
+---------------------------------------------------+-----------------------------------------------------------+
| Core reset with a beat held under backpressure    | tvalid low from the reset, the beat is dropped, the next  |
|                                                   | beat after the reset is a new one                         |
+---------------------------------------------------+-----------------------------------------------------------+
| At most one pair after tready falls               | proved over the bounded runs                              |
+---------------------------------------------------+-----------------------------------------------------------+
| Beats in order, none lost or repeated, tlast and  | proved over the bounded runs at pair spacings of 2 to 7   |
| tile_done with their beat, data stable while held |                                                           |
+---------------------------------------------------+-----------------------------------------------------------+
| Assertion at spacings 5 to 7, free and lazy       | never fires                                               |
| tready                                            |                                                           |
+---------------------------------------------------+-----------------------------------------------------------+
| Pairs one cycle apart                             | the assertion fires and a beat is lost, in the stage      |
|                                                   | alone and in the bench on a broken copy of the kernel     |
|                                                   | apply (run record 08)                                     |
+---------------------------------------------------+-----------------------------------------------------------+
| Scan                                              | the beat gate is open in shift; capture uses the          |
|                                                   | functional enable                                         |
+---------------------------------------------------+-----------------------------------------------------------+

Two statements of the specification did not match the design exactly and were
reworded, with no RTL change. If rst_n changes within the setup window of the
first edge, the reset, and so the end of handshakes, can come one edge later
than section 9.3 said. Section 9.3 also said that a reset opens every clock
gate, while the beat register's gate follows only the push, which needs no
reset because the full flag is cleared. The review noted that one entry needs
pairs only two cycles apart, so the specification's spacing of at least five
leaves margin.


4 Review of the five-column grade
=================================

The five-column grade, section 16 of the specification, was reviewed from the
requirements and the specification alone before its outline was frozen. The
cases worked were the pair spacing of 5 cycles against the one-entry output
stage at every phase of a pair, the stall and reset rules, the high-fanout nets
against the SLVT cap, the cell count and area against the outline, the
schedule and latency, and the port budgets. The findings are listed below.

====  ==============================================  ========  ==================================================  ===================================================
ID    Failing case                                    Severity  Fix                                                 Covered by
====  ==============================================  ========  ==================================================  ===================================================
G1    A 2,160-line frame is 68 rows of whole tiles,   high      None in the RTL, which is frozen and meets the      Specification section 16.2 (whole-tile figures),
      8,160 tiles, so at 30 frames a tile comes                 requirements' rate of 20/C cycles a pixel. The      grade's bench at 4,096-cycle spacing
      every 4,085 cycles against the 4,096 that the             specification gives the whole-tile figures and      (tile_cycles 4,096). No run at 4,085-cycle spacing
      grade needs. The output start slips 11 cycles             the condition for the ISP: a frame of at least      was made
      a tile and the input buffers fill after about             8,160 tile periods, or a clock of at least
      300 tiles. The four-column block at 4K24 falls            1.0027 GHz. A half-height tile mode for the last
      14 cycles a tile short in the same way                    row of tiles was proposed and is not built
G2    The cell ceiling of 126,000 cannot fail inside  low       None. The ceiling is a locked limit of the grade.   Floorplan check (starting utilization 54.3% of the
      the frozen outline: at 126,000 cells the                  The outline is frozen, and the floorplan check      grade's netlist)
      starting utilization would be 85%                         reports the starting utilization of the netlist
G3    The fifth column's layer weights and scales     low       No RTL fault: the fifth column's PEs and            Synthesized netlist of the grade (register names),
      and every upper requantizer's layer scales                requantizers build only the logit slots 2 to 6,     mutation check at five columns
      would be flops that serve no function                     and upper requantizers share their partner's
                                                                scales. Section 16.3 now says so
G4    The grade's macro positions were not given,     low       Section 16.7 gives the positions of the grade's     Floorplan check (order, west edge, channels,
      so its floorplan could not be checked                     layout beside the block's                           centring) on both levels
====  ==============================================  ========  ==================================================  ===================================================

Finding G1 is answered by the speed grade of section 5 for an ISP that sends
whole tiles. The whole-tile frame share, 8,160 tiles a frame at each grade's
format and frame rate times the tile period, is given for each grade below.
The speed grade's figure is the sign-off goal of its release run (run record
"17 Release 1.2"), and the others follow from the same tile cycles and
periods.

===========  ==========  ============  ===========  =====================
Grade        Format      Tile period   Clock        Whole-tile frame share
===========  ==========  ============  ===========  =====================
kpn          4K24        5,120 cycles  1.0 ns       1.0027, not met
kpn_c5       4K30        4,096 cycles  1.0 ns       1.0027, not met
kpn_c5_1g05  4K30        4,096 cycles  0.95 ns      0.9526, met
===========  ==========  ============  ===========  =====================

The output stage, the stall and reset rules, the latency of 21 cycles against
22 and the outline arithmetic were recomputed with no fault. Four points could
not be shown from the documents: the depth of the raw-window storage at
C = 5, the storage of the last pair's differences at the end of phase C, the
stall path's slack at the wider core and the growth of the worst row-broadcast
load from 55 to 76. The first two are exercised bit-exact by the grade's bench
and the softmax unit bench at C = 5, and the last two are measured on the
grade's layout by the stall report and the sign-off timing.


5 Review of the speed grade at 1.05 GHz
=======================================

The speed grade, section 17 of the specification, was reviewed from the
requirements and the specification alone, by working the period through every
constraint, hold after upsizing and Vt swaps, the SLVT count against the cap,
power and IR drop at the higher rate, the port budgets and the frame
arithmetic. The review read the section as it stood after the first layout of
the grade had been built, with the path table of the five-column release
layout. Its findings are listed below.

====  ==============================================  ========  ==================================================  ===================================================
ID    Failing case                                    Severity  Fix                                                 Covered by
====  ==============================================  ========  ==================================================  ===================================================
P1    The SLVT headroom was argued from the 9.9% of   high      Section 17.5 defines the count (every standard      Vt mix check on the grade's final DEF (11.5%) and
      the kpn_c5 layout, while its netlist held                 cell but tap, fill and decap) and gives the         its planted fault slvt_everywhere; SLVT share of
      17.9%. Counted at synthesis the headroom is 7             grade's synthesized share, 19.0%. The Vt mix        the 950 ps netlist in specification section 17.7
      points, and SLVT full adders on the tap and               check fails above 25% on the final DEF
      column adds could break the cap
P2    The reference of the 400 and 450 ps port        medium    Section 17.3 names the reference (mean clock        Sign-off sdc and clocks checks (port skew 17.2 ps);
      delays was not given. Counted from the clk                arrival through a reference register, integration   standalone SDC read-back of the grade's views
      pin, an output would lose 233 to 261 ps of                notes section 3.2) and what the block's share
      insertion from its share                                  covers
P3    No minimum delay was given for the stream       medium    Section 17.3 states the requirements' minimum of    Sign-off hold at FF in func mode (+23.7 ps worst,
      ports, so faster input logic could break                  0 ps, so port hold is checked at FF against the     stream inputs in the grade's path classes)
      hold at FF unseen                                         mean clock edge
P4    The order of the last setup change and the      medium    Section 17.5 gives the order (the shift-hold ECO    Sign-off hold at SS, TT and FF in both modes. Not
      last hold repair, the scope of the shift                  is the last change and keeps setup), the scope      covered: hold in the scan shift simulation, and an
      margin (scan_in ports or every SI pin) and                (every path of the mode) and that margins add to    upward derate of the macros' own hold times at FF,
      the macros' hold at FF were not stated. The               the uncertainty. The shift simulation has no        which the constraints do not apply
      shift simulation has no cell delays                       delays and is not a hold check
P5    The 950 ps netlist in kpn_c5's outline starts   medium    None in the layout: the grade's outline is the      Floorplan check (starting utilization 55.0% of the
      above the 54% of section 2, and the outline is            five-column grade's by its limits (die at most      grade's netlist, outline held)
      not the four-column block's frozen outline                34,304 um2), so that either five-column grade fits
                                                                one place. The starting utilization is reported
P6    IR at the higher rate: the macros switch 5.3%   medium    Section 5.3 now says that the IR analysis takes     Sign-off ir of the grade: 0.70% (4.41 mV) against
      faster, and section 5.3 spoke of a 10% derate             the requirements' macro powers with no derate.      15.75 mV. No run with scaled macro powers was made
      on SRAM power that section 12 does not apply              Static drop is linear in current, so the whole
                                                                drop scaled by 1.053 x 1.1 would be 0.81%
P7    The grade had no sign-off or verification       medium    Section 17.7 gives the grade's configuration, its   The grade's sign-off (goals: frame share 0.9526),
      plan, and nothing measured the frame share                limits, the frame-share goal and the project's      and every own check in make signoff
                                                                own checks at the grade
P8    The closure plan had no fallback inside the     medium    None needed: synthesis for 950 ps closed the        Flow reports of the grade (placement +13.2 ps) and
      latency budget for the requantizers and the               grade at placement (+13.2 ps) and at sign-off       its sign-off slack; softmax unit bench (20 cycles
      divide, which are almost all SLVT already                 (+11.3 ps) with the RTL unchanged                   to the kernel-apply register)
P9    The clock derate figure of about 10 ps was      low       Section 17.3 states that the timer removes the      Sign-off slack, whose reports include the common
      below 5% of one side's insertion, and common              common path pessimism and gives 12 to 13 ps a       path credit
      path pessimism removal was not stated                     side as the bound
P10   The stall and kernel-sum slacks came from       low       Section 17.7 gives both from the grade's own        Stall report and path-class report on the grade's
      kpn_c5's layout, not the grade's                          layout                                              final DEF
P11   The 4,299 cycles a tile are an average. The     low       Section 17.2 gives the spacing condition and the    Bench paced run at 4,096-cycle spacing. No run at
      output start holds only with last beats at                tready-high condition. The integration notes        4,095 cycles was made (the testbench paces at
      least 4,096 cycles apart, and a downstream                repeat both                                         4,096)
      that raises tready in the cycle in which
      tvalid is high gives a share of 1.0716
      (1.191 if it raises it a cycle later)
====  ==============================================  ========  ==================================================  ===================================================

The review found no fault in the bounds of one clk period (1,000 to 950 ps),
the shift and APB budgets, the port arithmetic (520 and 470 ps), the clock
tree budgets against the grade's insertion, the frame arithmetic (4,085.0 ns a
tile, 4,299 cycles, a share of 0.9526), the output rate (263.2 Mpix/s), the
latency of 21 cycles (19.95 ns), the minimum reset lengths in cycles and the
outline arithmetic.


6 Review of the output-start slip ECO
=====================================

The ECO level kpn_c5_eco1, section 18 of the specification, was reviewed
twice. The plan of the change was reviewed first, and its findings E1 to E6
were fixed in the plan. Section 18 was then reviewed from the requirements and
the specification alone, before the RTL patch was written, by working slips,
tiles in flight, stalls, resets, scan and the ECO's method through it cycle by
cycle. Its findings S1 to S6 were fixed in section 18 as stated. Both sets are
listed below with the test or run that covers each.

====  ==============================================  ========  ==================================================  ===================================================
ID    Failing case                                    Severity  Fix                                                 Covered by
====  ==============================================  ========  ==================================================  ===================================================
E1    A new flop clocked from the nearest leaf of     high      Each new flop takes a leaf of the tree that         The ECO plan's clock check (fails on a gated
      the clock tree is almost surely behind a gate             reaches its counterpart's clock port through        leaf); bench runs slip and backpressure on the
      that the stall closes. An 8-cycle tready drop             buffers alone. The plan fails on any other leaf     RTL and on the final netlist (gatesim); sign-off
      before a first beat then leaves START_SLIP                                                                    equiv with gates proved as enables; planted fault
      clear                                                                                                         detector_on_stalled_gate
E2    A new pclk flop put on a clk chain by region    medium    clk flops join chains 0 to 6 and pclk flops chain   Floorplan and scan check (one clock a chain);
      fails shift hold unseen, and each QN-only                 7, each synchronizer's second stage right after     scan shift through every chain with the
      scan flop flips its chain's inversion                     its first. Chain lengths and parities are           regenerated lengths; sign-off shift hold at FF
                                                                regenerated for the level
E3    An event for every stall cycle sets the bit     medium    One slip flag (a stopped counter) for each tile     Bench runs core_reset, apb_reset and both_resets
      for a tile that rst_n cuts, and the framing               and one event per late tile. The crossing table     with a slip pending; slip run with two late tiles
      crossing was described as a bare toggle                   of section 9.2 describes the acknowledge            and an interrupt each time
E4    The start database has no free sites, since     high      Fill and decap cells are taken out in windows       Sign-off frozen (cells moved 0) and placement
      fill covers every gap                                     around the new cells' places and refilled after     checks of the level
                                                                the repair
E5    Reference cones cannot be joined to the start   medium    Cones are cut at register outputs and ports, tap    Sign-off equiv of the final netlist with the
      database by gate or net names                             points traced from those, and start gates removed   reference netlist; the project's proof of the
                                                                by their fanout in the start database               final netlist against the patched RTL
E6    The ECO's layout needs kpn_c5's routed          medium    CI runs the patch, the function checks on the       Measured CI time on a clean clone (README)
      database, which CI does not build                         patched RTL and the proof of the reference
                                                                netlist. The layout runs in make signoff
S1    The slip causes were misstated. A tready drop   medium    Section 18.3 defines a slip by stalled cycles in    Bench slip run (early tile, tready drops of 1, 2
      while the stage is empty still stalls when a              [t, f) and array waits, wherever the stall fell,    and 8 cycles, a drop that delays nothing), every
      beat enters, and a stall in the previous                  and the detector counts cycles, not causes          run checking each tile's start against the bit
      tile's phase C delays the next tile's start
S2    The detector judged the first beat at its       high      The first beat is judged in cycle f from the        New paths in the final timing of the level; the
      push, which put the stall and the output                  output stage's full flag, a first-beat flag and     RTL reads no stall (review of the patch)
      valid into its cones and loaded the stall                 the head counter stopped at 1,577, all register
      net                                                       outputs
S3    A core reset cleared the first-beat flag, so    medium    The core reset sets the first-beat flag and         Bench reset runs with tiles after each reset,
      the first tile after it was never judged and              clears the head                                     checked against the bit
      every later tile read a stopped counter
S4    Matching the clock net by name puts the new     medium    Each new flop takes a leaf net of its clock's       The ECO plan's leaf check (at most 32 sinks);
      flops on the clock port's net, ahead of the               tree nearest its place, through buffers alone,      sign-off clocks and shift hold of the level
      whole insertion delay                                     and at most 32 sinks a leaf
S5    Fill before repair leaves no site for the       medium    Route, extract and repair with the windows open,    The ECO stages (eco_2_repair before eco_3_final);
      repair's buffers                                          then refill                                         sign-off placement and routing
S6    A toggle that a core reset clears could look    low       Section 18.5 states that the APB side takes an      Bench core_reset run with a slip acknowledged
      like an event on the APB side                             event only out of both resets, and why the          before the reset
                                                                cleared toggle comes no earlier than the reset
====  ==============================================  ========  ==================================================  ===================================================

The review of section 18 found no fault in the counter arithmetic, the two
tiles in flight, framing errors, the spacing of events against the
crossing's round trip, the register access and interrupt, the register and
cell totals, and the scan rules and frozen items. Finding S6 was worked
through at the nominal clocks, where the cleared toggle and the reset view
reach the APB side at the same pclk edge and the reset wins, so the fix is a
statement and not a change of the crossing.

7 Review of the leakage recovery
================================

The leakage-recovery level kpn_c5_lp, section 19 of the specification, was
reviewed twice. The plan of the level was reviewed first against the
requirements, the released project and the kit's Liberty and LEF views, and
its findings L1 to L5 were fixed in the plan. Section 19 was then reviewed
from the requirements and the specification alone, before the recovery script
was written, with the kit's Liberty views at hand to check its figures. Its
findings Q1 to Q5 were fixed in section 19 as stated. Both sets are listed
below with the test or run that covers each.

====  ==============================================  ========  ==================================================  ===================================================
ID    Failing case                                    Severity  Fix                                                 Covered by
====  ==============================================  ========  ==================================================  ===================================================
L1    A slack-only rule breaks the slew limit on      high      A step is kept only if every pin it drives or       Sign-off electrical check of the level in both
      nets that case analysis holds. The scan-enable            loads stays within Liberty's transition and         modes; the recovery's own check of every pin with
      tree has ns of slack in shift and is constant             capacitance limits with the flow's slew margin,     scan released; planted fault
      in func, yet needed its own repair at kpn_c5              judged with scan_en and scan_mode released          scan_enable_stepped
L2    The released scripts know three Vt flavours     high      Steps stop at RVT. The goal needs no SRAM step      The level's own checks (stall, scan shift, Vt
      only, so an SRAM-flavour cell breaks the                                                                      mix, final-netlist proof), sign-off drc and lvs,
      stall report, scan shift, GDS merge and Vt mix                                                                md5 of the released levels' DEFs and GDS in the
                                                                                                                    release run
L3    A register's own setup and hold are not         medium    A register's step is also judged at its own D, SI   Sign-off slack check in both modes at every
      judged, since no path runs through a register             and SE checks, setup at SS and hold at FF and SS    corner; the recovery report's worst register
                                                                                                                    checks after each round
L4    CI could be left with no early sign-off of      medium    CI runs the level's lock and design checks and its  The CI log of a clean clone with an empty HOME,
      the level                                                 early sign-off on the ECO level's database          with its time in the README
L5    Recovery from kpn_c5 would drop the slip        low       The recovery starts from kpn_c5_eco1's final        The level's bench on the final netlist (gatesim)
      status of release 1.3                                     database and reference netlist                      and the sign-off's equiv against that level's
                                                                                                                    reference netlist
Q1    The first rule of section 19.4 let a cell step  high      Every path gets a budget of its slack above the     The recovery's leakage by round (recovery report)
      only if its slack covered every cell of its               floor, and each step, ranked by leakage saved per   and the sign-off's leakage figure of the level
      path stepping at once, about 141 ps for SLVT.             ps, is charged to every path through the cell
      That reaches a third of the needed saving                 with its own delay times its cell type's delay
                                                                ratio
Q2    Read literally, "every cell with a pin on a     high      Section 19.3 lists the clock network as the         Recovery report (fails on a step of an excluded
      clock net" excludes every flop                            combinational cells traced from the clock ports     cell); planted fault synchronizer_stepped
                                                                and states that every other flop but the
                                                                synchronizers' is a candidate
Q3    Taking back only the worst path's steps can     high      Every round step on the five worst failing paths    The recovery's rounds, which end only on a clean
      leave a second path of the same endpoint                  of an endpoint is taken back, the endpoint          timing of all four sessions; sign-off slack
      failing, and a capture register's own step                register's among them, and the sessions are timed
      lies on no path                                           again until the rule holds
Q4    Downsizing moves pins, so it contradicts the    medium    Downsizing is not used. The goals are planned on    Sign-off frozen (cells moved, added and removed
      frozen wiring and the timing on the start                 Vt steps alone                                      0) and routing checks of the level
      database's extraction
Q5    The hold floor rejected steps that improve a    low       Hold takes the start slack where it is below the    The recovery's acceptance check in every session
      hold slack already under 5 ps                             floor, as setup does
====  ==============================================  ========  ==================================================  ===================================================

The review of section 19 found the leakage ratios of the flavours (15.7% and
14.6% of the flavour below) and the delay steps close to the section's
figures.

8 Review of the metal-only ECO readiness
========================================

The plan of the spare-cell level kpn_c5_sp and the metal-only ECO level
kpn_c5_mo1, sections 20 and 21 of the specification, was reviewed twice. The
plan was reviewed first against the requirements, the released project and
the sign-off's description of frozen layouts, and its findings T1 to T3 were
fixed in the plan. Sections 20 and 21, with the interface sections they point
to, were then reviewed from the requirements and those texts alone. That
review ran while the first draft of the spare plan script was being written,
and its findings M1 to M8 reached the stage before its first complete build.
Both sets are listed below with the test or run that covers each, and the
last column of the second table says where a fix is still open.

====  ==============================================  ========  ==================================================  ===================================================
ID    Failing case                                    Severity  Fix                                                 Covered by
====  ==============================================  ========  ==================================================  ===================================================
T1    A release that keeps the verdicts of earlier    high      One make signoff run signs off all seven levels,    Run record "25 Release 1.5": SIGNOFF PASS at the
      runs for unchanged levels is not a sign-off,              the chain kpn_c5 to kpn_c5_mo1 built first and      seven levels, own checks passed, exit 0, 167
      and the new levels change scripts that every              each sign-off started once its database exists;     minutes, 36.0 GB at most; the chain built before
      level shares                                              the new levels' planted faults cover their own      kpn and kpn_c5_1g05, though with three jobs
                                                                steps and the start steps they can break            kpn_c5_mo1's database waited seven minutes behind
                                                                                                                    kpn_c5_sp's sign-off
T2    An APB spare flop with a tied clock cannot be   medium    The spare flops beside the APB unit sit on          The frozen clock tree of kpn_c5_mo1 with no except
      used in metal alone: the new registers would              ungated pclk leaves and are stitched into chain 7   entry; scan shift through chain 7 at both levels;
      need new pclk sinks and sit outside chain 7                                                                   the floorplan and scan check; planted fault
                                                                                                                    apb_spare_off_chain
T3    A spare report that fails on any driven         medium    At kpn_c5_sp a chained spare flop may drive the     Planted faults at kpn_c5_mo1 of an unused spare
      output fails a correct layout, and a loosened             next scan input only; at kpn_c5_mo1 the report      with its tie removed and of an unused spare's
      rule misses a broken spare after the ECO                  takes the used spares from the ECO's list and       output joined to a functional net
                                                                fails where any other spare differs
====  ==============================================  ========  ==================================================  ===================================================

====  ==============================================  ========  ==================================================  ===================================================
ID    Failing case                                    Severity  Fix                                                 Covered by
====  ==============================================  ========  ==================================================  ===================================================
M1    A new register placed on an ungated spare       high      Section 21.3: where the reference register sits     The bench of kpn_c5_mo1 on the final netlist; the
      flop loses the clock enable of a gated                    behind a clock gate, the enable is built into the   final-netlist proof. The reference netlist of the
      reference register and reloads every cycle                data pin as a hold term                             level gates neither new register (CTRL bit 3 has
                                                                                                                    its enable in the data logic), so the case does
                                                                                                                    not arise there
M2    Clock-leaf loads are judged by SS setup alone;  high      Every clk spare flop is tied (section 20.5), so no  The sign-off slack check of kpn_c5_sp in both modes
      hold, shift timing, clock slew and skew of                clk leaf takes a load. The six pclk sinks are       at SS, TT and FF; the clock report (pclk skew 9.6
      loaded leaves are not measured                            judged by the sign-off's timing at every corner     ps at SS); the sign-off's electrical check
                                                                and by the clock report
M3    The option of clk spares on ungated leaves is   medium    Every clk spare flop has its clock tied, as         The floorplan and scan check (134 tied spare flops
      only half specified in routing, frozen items              measured in section 20.5                            off the chains), the frozen clock tree
      and the spare list
M4    Taking out every fill and decap cell fails      medium    The sign-off's placement comparison and cell        The frozen placement check and cells_added of the
      the placement comparison and floods the added             counts take neither fill nor decap, as at           kpn_c5_sp sign-off (910 added, 0 removed, moved or
      count                                                     kpn_c5_lp; section 20.7 says so                     resized)
M5    Cut points that exclude the old logic make a    medium    Section 21.3: any start net whose simulated words   The patch of kpn_c5_mo1: 15 reference gates
      patch rebuild whole read muxes                            equal a reference net's is a cut point, the old     between 32 cut points, mapped onto 31 spares;
                                                                data-pin net included; a patch that outgrows the    the used-spare list; the final-netlist proof
                                                                APB clusters takes the next nearest spares
M6    The ECO bench misses the motivating stall case  high      The bench's WM_DONE model is checked on every       The level's bench on the RTL and the final netlist;
      and the reset tests of the requirements                   STATUS read of every run, the weights run (with     the 13 mutants of the new logic; open for the
                                                                commands held through a long stall) included;       access in the first cycle after each reset
                                                                both reset orders are run, and the interface now
                                                                states the case of rst_n ahead of presetn
M7    The chains and the spare list change but the    medium    Every own check of kpn_c5_lp runs at kpn_c5_sp;     Scan shift through chain 7 at 297 flops at
      checks and the hand-off do not follow                     the chain lengths go to the integration notes;      kpn_c5_sp; the spare report at kpn_c5_mo1
                                                                kpn_c5_mo1 writes its own spare list with the
                                                                used spares marked (section 21.3)
M8    One tie drives 29 pins and about 90 flops are   low       Tied clocks are the expected unclocked registers;   The sign-off's electrical and constrained checks
      unclocked, with their treatment unstated                  the tie loads are judged by the electrical check    of kpn_c5_sp, which pass with 134 tied flops and
                                                                                                                    one tie per cluster
====  ==============================================  ========  ==================================================  ===================================================

Finding M2's measurement of clk leaves at SS alone stands as recorded, since
no clk leaf took a spare.
