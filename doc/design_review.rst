============================
Basilisk-KPN design review
============================

The block plan was reviewed against the requirements by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across corners and boundaries, clock and power plans, and the design's own
hazards. A second review of the plan added four cases (S1 to S4) on resets and
framing. Every finding of section 1 held, and each was fixed before or while
the RTL was written. Section 4 gives the review of the five-column grade. The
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

=================================================  =========================================================
Case                                               Result
=================================================  =========================================================
tready toggling every cycle, pairs 5 apart         each beat waits, stalls one cycle, leaves; no loss
tready falling as a pair arrives, rising as the    the beat leaves in the stalled cycle, the pipeline
stall begins                                       restarts one cycle later
Downstream that raises tready only with tvalid     no deadlock; one stall cycle for each beat
Core reset with a beat held under backpressure     tvalid low from the reset, the beat is dropped, the next
                                                   beat after the reset is a new one
At most one pair after tready falls                proved over the bounded runs
Beats in order, none lost or repeated, tlast and   proved over the bounded runs at pair spacings of 2 to 7
tile_done with their beat, data stable while held
Assertion at spacings 5 to 7, free and lazy        never fires
tready
Pairs one cycle apart                              the assertion fires and a beat is lost, in the stage
                                                   alone and in the bench on a broken copy of the kernel
                                                   apply (run record 08)
Scan                                               the beat gate is open in shift; capture uses the
                                                   functional enable
=================================================  =========================================================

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

The output stage, the stall and reset rules, the latency of 21 cycles against
22 and the outline arithmetic were recomputed with no fault. Four points could
not be shown from the documents: the depth of the raw-window storage at
C = 5, the storage of the last pair's differences at the end of phase C, the
stall path's slack at the wider core and the growth of the worst row-broadcast
load from 55 to 76. The first two are exercised bit-exact by the grade's bench
and the softmax unit bench at C = 5, and the last two are measured on the
grade's layout by the stall report and the sign-off timing.
