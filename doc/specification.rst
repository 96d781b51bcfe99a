================================
Basilisk-KPN block specification
================================

1 Design overview
=================

Basilisk-KPN is the kernel-prediction spatial denoiser of the camera ISP in a
phone application processor. It takes tiles of 36x36 raw Bayer pixels, each
pixel with an 8-bit noise-map value, predicts a normalized 5x5 kernel for each
of the 32x32 inner pixels with a small fixed INT8 network, and applies that
kernel to the raw pixels. The block is a flat ASAP7 layout with five SRAM
macros and runs at 1.0 GHz.

The ISP carries two instances, one in each camera pipe. Each instance takes its
input stream on the west edge from the pipe's front end and gives its output
stream on the east edge to the tone mapper. The instances share no logic. Each
has its own streams, APB slave, interrupt and reset pins, and both can run from
the same clk and pclk. The tone mapper has no elastic buffer, so every tile's
output must start a fixed number of cycles after its last input beat. The
schedule in section 6 is built around that rule.

Everything seen at the ports and registers is defined in the Basilisk-KPN
interface specification. This document describes how the block meets it. The
names below are fixed for the RTL, the constraints and sign-off.

=============================  ==============================================
Item                           Name
=============================  ==============================================
Level and sign-off             kpn
Five-column grade              kpn_c5, section 16
Top module                     kpn_top
Clocks                         clk (core, 1.0 ns), pclk (APB, 10 ns)
Resets                         rst_n (core), presetn (APB), both active low
Modes                          func, shift
Array sizing parameter         COLUMNS (C)
=============================  ==============================================

COLUMNS is 4. The requirements accept values from 4 to 6, section 6.2 shows
that only 4 and 5 are useful, and the trial synthesis of section 3.2 chose 4.
The five-column grade of section 16 builds the same RTL at C = 5.
Where a figure depends on C, the value for C = 4 is given first, with the
value for C = 5 beside it where it helps.

2 Targets
=========

The block must meet the targets below at the slow corner, with hold also met at
the fast corner. No target is relaxed, and every timing exception has a written
reason.

======================  ======================================================
Target                  Value
======================  ======================================================
Core clock clk          1.0 GHz
APB clock pclk          100 MHz, asynchronous to clk
Slow corner             SS, 0.63 V, 100 C, for setup and hold
Fast corner             FF, for hold
OCV                     5% derate on both corners
Clock uncertainty       30 ps for setup, 10 ps for hold
Input stream            west edge, 400 ps external delay, func mode
Output stream           east edge, 450 ps external delay, func mode
APB and irq             south edge, 5 ns external delay, func mode
Scan ports              south edge, 5 ns external delay, shift mode
Port drive and load     BUFx4_ASAP7_75t_R driver, 10 fF load
Modes                   func, and shift with both clocks at 100 MHz
Test                    full scan, clock gating throughout
Outline                 rectangle, 1.6:1, long from west to east
Utilization             54% at the start, (cells + macros) / core
Layers                  signals up to M7, M8 and M9 for power only
Static IR drop          2.5% per rail
Macro power for IR      2.5 mW per 256x256, 1.6 mW per 256x128, 0.9 mW per
                        256x64
Vt mix                  LVT unrestricted, SLVT at most 25% of cells
Throughput              20/C cycles per pixel, one tile per 5,120 cycles
                        at C = 4 (4,096 at C = 5)
Latency                 at most 22 cycles from a pixel's last logit to the
                        output port, output start constant over tiles
Stall path              one cycle from the registered ready to every enable,
                        no multicycle exception
======================  ======================================================

3 Architecture and data flow
============================

3.1 Data flow
-------------

The tile loader accepts two pixels per beat and writes them, six pixels to a
word, into whichever of the two input buffers is free. One tile therefore loads
while the previous one is computed. Once a tile is complete and the array is
free, the tile sequencer runs three phases over it. Phase A computes the first
layer for one pixel per cycle from taps that the window generator reads out of
the input buffer, and writes four channels per pixel to the feature-map memory
u_fm0. Phase B reads u_fm0, computes the second layer for two pixels per cycle
and writes u_fm1. Phase C reads u_fm1 and computes the 25 logits of a pixel
pair in ceil(25/C) cycles, while the window generator reads the pair's 5x6 raw
window from the input buffer. The softmax turns each pixel's logits into 25
taps, the kernel apply weights the raw window with them, and the output stage
sends the pair as one beat. Weights and scales come from the weight memory
u_wm, which software fills over APB.

3.2 Units
---------

The units are listed below.

==================  =========================================================
Unit                Function
==================  =========================================================
Tile loader         accepts s_axis beats, checks framing, writes the free
                    input buffer, samples the gain
Window generator    reads the input buffer, builds the L1 taps in phase A
                    and each pair's 5x6 raw window in phase C
MAC array           8 rows x C columns, weight-stationary, full and split
                    mode
Requantizers        2C units, 24 x 16 multiply, round, saturate, ReLU
Softmax             two lanes, max, exponent, sum, reciprocal, taps
Kernel apply        two lanes, 25 products and sum, round, clamp
Tile sequencer      phase schedule, addresses, weight loads, stall
                    distribution
Output stage        pairs into beats, one-entry output register, m_axis
APB registers       register file, weight-memory commands, status,
                    interrupt, clock-domain crossings
Memory wrappers     read-data hold registers and pin mapping, five macros
==================  =========================================================

The RTL was synthesized once at each useful width with the units kept apart,
as recorded in "Trial synthesis at COLUMNS = 5 and 4" in the runs folder,
which gives the count of every unit. It gave 63,023 cells at C = 5 and 58,585
at C = 4. The softmax, the requantizers and the MAC array hold most of them,
with 22,649, 12,947 and 8,666 cells at C = 4. C = 4 is an accepted width and
comes nearer the planned 50,000 cells, so COLUMNS is 4.

The layout flow takes a flat netlist, whose figures at C = 4 are given below.

===========================  ==============
Figure                       Value
===========================  ==============
Cells                        55,907
Flip-flops                   9,526
Clock gates                  124
Standard-cell area           8,030 um2
Macro area                   9,097 um2
===========================  ==============

3.3 Network
-----------

The network is fixed, and only its weights and scales are programmable, with
one set for each of the eight sensor-gain settings. Every layer is computed for
the 32x32 output pixels only. The layers are as follows.

=======  =================================================  ========  ======  ==========
Layer    Inputs for pixel p                                 Outputs   Fan-in  MACs/pixel
=======  =================================================  ========  ======  ==========
L1       raw at p, raw at (0,+-2) and (+-2,0), noise at p   4, ReLU   6       24
L2       the four L1 channels at p                          4, ReLU   4       16
Logits   the four L2 channels at p                          25        4       100
=======  =================================================  ========  ======  ==========

The network takes 140 multiply-accumulates per output pixel, within the limit
of 160. The four raw neighbours are the nearest pixels of the same Bayer
colour. The receptive field is the 5x5 window that the kernel covers, so the
2-pixel halo of the 36x36 input tile is enough.

3.4 Number formats
------------------

The formats are summarized below. The bit-exact definitions are in the
Basilisk-KPN interface specification, section 3, and the reference model
computes every step in the same integer arithmetic.

===================  ==========================================================
Quantity             Format
===================  ==========================================================
L1 activations       raw >> 5 and noise >> 1, 0 to 127
Weights              symmetric INT8, -127 to 127; a byte of 0x80 is read as
                     -128, and no accumulator overflows with it
Accumulators         24-bit signed, never overflowed by any input
Requantization       unsigned 16-bit multiplier and shift of 0 to 31, round
                     to nearest with ties away from zero, saturate to -127
                     to 127, ReLU after L1 and L2
Exponent             8-entry Q0.16 table, shifted right by d div 8
Exponent sum S       21 bits, 65,535 to 1,638,375
Reciprocal R         floor(2^32 / S), 17 bits
Taps                 Q0.16, truncated
Kernel sum           28 bits, since the taps sum to at most 2^16
Output               rounded half up, clamped to 0 to 4095
===================  ==========================================================

4 Array modes
=============

4.1 Full and split mode
-----------------------

The array has 8 rows and C columns of processing elements (PEs). Each PE
multiplies the activation broadcast along its row by a stationary weight and
registers the product. Partial sums run down the columns. The array has two
modes, set per phase, as shown below.

======  =====================  =====================  ======================  ======
Mode    Rows 0 to 3            Rows 4 to 7            Result per column       Phases
======  =====================  =====================  ======================  ======
Full    inputs 0 to 3 of p     inputs 4 to 7 of p     one 8-term product      A
Split   pixel x                pixel x+1              two 4-term products     B, C
======  =====================  =====================  ======================  ======

In full mode rows 6 and 7 carry no L1 input. In split mode the partial-sum
chain is cut between rows 3 and 4, and both halves of a column use the same
weights. Each column ends in two requantizers, one for each half in split mode,
which gives 2C requantizers. In full mode only the lower one is used.

4.2 Row timing
--------------

Each half-column adds its four registered products in one adder tree. The only
partial-sum register above the cut is at the cut itself. In full mode the upper
half's sum waits one cycle in that register and is then added to the lower
half's tree, so rows 4 to 7 receive their activations one cycle after rows 0 to
3. Split mode keeps exactly the same row timing. The cut register then holds
the result of pixel x while rows 4 to 7 finish pixel x+1 one cycle later, and
the softmax lanes run one cycle apart to match.

Because the row timing is the same in both modes, the array takes the first
input of a phase in the cycle after the last input of the phase before, and a
mode change costs no cycle. A partial-sum register in every PE would finish the
two pixels of a pair four cycles apart. That would cost either a latency of 23
cycles or a four-cycle bubble at each phase change, which breaks the tile
period of 20/C x 1,024 cycles.

4.3 Stationary weights
----------------------

Each PE holds 2 + ceil(25/C) weights, which are one L1 weight, one L2 weight
and one logit weight for each group of C logits. That is 9 weights at C = 4 and
7 at C = 5. Logit j belongs to group j div C and column j mod C. At C = 4 the
seventh group has three unused slots, whose results are dropped. Each
requantizer likewise holds its column's L1 and L2 scales and ceil(25/C) logit
scales. The weights and scales are loaded from the weight memory for each tile,
as section 6.3 describes, and hold for the tile.

5 Memories
==========

5.1 Macros
----------

The block uses five of the kit's ASAP7 SRAM macros, all clocked by clk. They
are listed below with their LEF sizes.

========  =================  ==============  =====  ==================================
Instance  Macro              Size (um)       Words  Contents
========  =================  ==============  =====  ==================================
u_ib0     fakeram_256x128    16.72 x 84.00   216    input tile, ping-pong with u_ib1
u_ib1     fakeram_256x128    16.72 x 84.00   216    input tile, ping-pong with u_ib0
u_fm0     fakeram7_256x256   33.25 x 84.00   128    L1 output, four channels
u_fm1     fakeram7_256x256   33.25 x 84.00   128    L2 output, four channels
u_wm      fakeram_256x64     16.72 x 42.00   256    weights and scales, eight gains
========  =================  ==============  =====  ==================================

The macros take 9,097 um2 together. Every signal pin of a macro is on M4 along
its west side in orientation R0, and its supply pins are M4 stripes across its
whole width.

5.2 Word layouts
----------------

The words are laid out as follows. The weight memory layout is defined in the
Basilisk-KPN interface specification, section 4.1.

==============  ==========================================================  ======================
Memory          Word                                                        Address
==============  ==========================================================  ======================
Input buffer    six pixels of one row, pixel i in bits 20i+19:20i with raw  row x 6 + column div 6
                in 11:0 and noise in 19:12 of the field, bits 127:120 zero
Feature map     eight pixels, byte 4i+k holds channel k of pixel i          (32r + c) div 8
Weight memory   one 64-bit word of a gain's 32-word set                     32 x gain + offset
==============  ==========================================================  ======================

The loader gathers three beats into one input-buffer word. Phase A writes one
feature-map word every eight cycles, and phase B reads one every four.

5.3 Wrappers and simulation models
----------------------------------

Each macro sits behind a wrapper. The wrapper gates the macro enable with the
stall and the reset, so no access happens while either is active and the
contents survive a reset. It also keeps the last read word in a hold register,
because the macro output is valid only in the cycle after a read.

The project writes its own simulation model for each of the three macro types.
A model overwrites the word on a write, drives an unknown read output while the
macro is not enabled, and starts with unknown contents. The kit's models cannot
be used, because they start with unknown contents and write by OR. Every bit
written as 0 then stays unknown, a rewrite leaves the OR of the old and new
words, and no multi-tile or weight-rewrite simulation can be bit-exact. Some of
the kit's models are empty stubs as well. Only the kit's LEF and Liberty views
are used.

The macro Liberty views are typical only. SRAM timing therefore carries a
10% derate, and SRAM timing, power and IR drop are marked as estimates
wherever they are reported. The IR analysis takes each macro's power as the
requirements set it (section 12), with no derate.

5.4 Weight memory access
------------------------

u_wm has two requesters. Weight loads for a tile have absolute priority and are
never delayed. An APB weight command is issued in the first cycle that has no
weight load, no stall and no reset.

A write to WM_CMD copies the direction, WM_ADDR and WM_WDATA into command-held
registers in the pclk domain. No reset clears these registers. They change only
when a command is accepted, so whatever the core captures after any sequence of
resets is the address and data of an accepted command. A presetn while a
command is pending either lets it complete as issued or drops it. At worst the
core takes the last accepted command once more, with identical address and
data, which leaves the memory unchanged. A core reset that cancels an accepted
command sets the sticky STATUS.WM_CANCEL bit, which raises irq when CTRL[1] is
set, so software can repeat the command.

6 Schedule and throughput
=========================

6.1 Phases
----------

A tile's compute starts when its last input beat has been written and the array
has taken the previous tile's last phase-C input. It then follows the fixed
schedule below, with no timing that depends on data, gain or APB traffic.

=====  ========================================  =======  ======  ======
Phase  Work                                      Mode     C = 4   C = 5
=====  ========================================  =======  ======  ======
A      L1, 1 pixel per cycle, reads an input     full     1,024   1,024
       buffer, writes u_fm0, 4 columns used
B      L2, 2 pixels per cycle, reads u_fm0,      split      512     512
       writes u_fm1, 4 columns used
C      logits, 2 pixels per ceil(25/C) cycles,   split    3,584   2,560
       reads u_fm1 and the input buffer
Total                                                     5,120   4,096
=====  ========================================  =======  ======  ======

Cycles are counted without stalls. The next tile's phase A may start in the
cycle after the last phase-C input of the previous tile.

Each tile reads its input buffer exactly 3,136 times, at every C, as shown
below. A read is one cycle with the macro enabled and write enable low.

=====  =================================================  =====
Phase  Reads                                              Count
=====  =================================================  =====
A      18 words for each of the 32 output rows: 4 of the  576
       centre row and 5 each of the rows two above and
       two below for the L1 taps, and 4 read ahead for
       the next row
C      one word of each of the 5 window rows for each of  2,560
       the 512 pairs, in the first 5 of the pair's
       ceil(25/C) cycles
Total                                                     3,136
=====  =================================================  =====

No read is issued in a stalled cycle or in a pair's cycles after the fifth.

6.2 Cycles per pixel and the choice of C
----------------------------------------

Per output pixel the schedule spends 1 cycle in phase A, 0.5 in phase B and
ceil(25/C)/2 in phase C. The table below compares this with the 20/C cycles
that the requirements ask for.

====  ======  ==========  ======  ===========  ==========
C     Groups  Cycles per  20/C    Tile cycles  Output rate
              pixel
====  ======  ==========  ======  ===========  ==========
4     7       5.0         5.0     5,120        200 Mpix/s
5     5       4.0         4.0     4,096        250 Mpix/s
6     5       4.0         3.33    4,096        250 Mpix/s
====  ======  ==========  ======  ===========  ==========

At C = 4 the block gives 200 Mpix/s, enough for 4K24 (199.1 Mpix/s). At C = 5
it would give 250 Mpix/s, enough for 4K30 (248.8 Mpix/s). C = 6 would need
3.33 cycles per pixel, which requires ceil(25/C) of 3 or less, that is C of 9
or more. At C = 6 the sixth column adds area and no throughput, so C is 4 or
5, and the trial synthesis of section 3.2 chose 4. The workload bench run
measures tile_cycles 5,120 and array_columns 4.

Output beats come one every ceil(25/C) cycles during phase C, which is every
7 cycles at C = 4 (5 at C = 5), and stop during phases A and B. At the
sustained rate and C = 4, an output tile takes 3,584 cycles and is followed by
a gap of 1,536 cycles.

6.3 Weight loads
----------------

Each tile loads its weights and scales in two sets, given below, without
leaving a gap in the schedule.

======  =====  ======================  ==================================================
Set     Words  Offsets in the gain     Loaded
======  =====  ======================  ==================================================
L1, L2  8      0 to 4, 18, 19, 27      once the tile's first beat has given the gain and
                                       the previous tile's phase B has drained from the
                                       array and requantizers
Logits  24     5 to 17, 20 to 26,      from a fixed cycle of the tile's phase A, after the
               28 to 31                previous tile's last logits have left the
                                       requantizers
======  =====  ======================  ==================================================

The L1 and L2 set always ends before the tile's compute starts. If the first
beat arrives after the previous tile's phase B has drained, the load takes
about 9 cycles, while the last beat comes at least 647 cycles after the first.
If the first beat arrives earlier, the load waits only for that drain, and the
previous tile's whole phase C still lies between the load and the compute
start. The first tile after reset has no previous tile and loads at once. The
logit set loads inside phase A, which lasts 1,024 cycles, and ends long before
phase C. Neither load changes a register that a draining phase still reads.

No load ever delays a compute start or a phase, and no phase depends on the
gain, the data or APB traffic. The output of a tile therefore starts a fixed
number of cycles after its compute start, for every tile and gain setting,
including the first tile after reset.

7 Latency
=========

7.1 Output start
----------------

A tile's compute starts a fixed number of cycles after its last beat whenever
the array is free by then. That holds when each tile's last beat comes at least
20/C x 1,024 cycles after the previous tile's last beat, which is 5,120 cycles
at C = 4 (4,096 at C = 5). Together with section 6.3, the first output beat of
every tile then comes a constant number of cycles after its last input beat,
provided m_axis_tready stays high.

The paced bench run, with a new gain on every tile, measures this constant at
C = 4 as 1,578 cycles from a tile's last input beat to its first output beat,
with a latency_spread of 0 over its tiles.

7.2 From last logit to output
-----------------------------

Latency is counted from the cycle in which pixel x, the earlier pixel of a
pair, has its last logit group requantized. Pixel x+1 finishes one cycle later
and leaves in the same beat. The steps are given below.

================================================================  ======  =====
Step                                                              Cycles  Total
================================================================  ======  =====
Wait for pixel x+1 of the pair                                    1       1
Final max                                                         1       2
Subtract and exponent, 25 per lane                                1       3
Sum of 25 exponents                                               2       5
Reciprocal, radix 8, 3 quotient bits per stage, pipelined         6       11
Taps, 5 per cycle per lane, 2-cycle 16 x 17 multiply              6       17
Kernel products, one cycle behind the taps                        1       18
25-tap sum, kept in carry-save form                               1       19
Final add, round and clamp into the kernel apply output register  1       20
Output stage register, which drives m_axis_tdata                  1       21
================================================================  ======  =====

The softmax unit bench measures 20 cycles from pixel x's last logit to the
kernel apply's output register. The output stage adds one register, so the
pixel is at the output port after 21 cycles, against the limit of 22.

The reciprocal is radix 8 because a radix-2 or radix-4 stage gives fewer than
3 quotient bits per cycle at SS, and the 17-bit quotient would then need 9
cycles or more. The tap multiply takes two cycles because a 16 x 17 product
with its final add does not fit one 1.0 ns cycle at SS with uncertainty and
OCV. The 25-tap sum stays in carry-save form until the last cycle for the same
reason.

8 Flow control and stall
========================

8.1 Input and framing
---------------------

s_axis_tready is high while an input buffer is free or filling, the block is
not stalled and the core is not in reset. The loader counts 648 beats per tile
and samples s_axis_tuser[2:0] on the first beat as the tile's gain.

The loader treats a framing error in one of two ways, and both set the sticky
STATUS.FRAME_ERR. An early tlast drops the partial tile, and the next beat
starts a new tile. A 648th beat without tlast drops the tile, and the beats up
to and including the next tlast are discarded. Discarded beats are accepted at
the normal rate and need no free buffer. With these rules the loader falls back
into step with the upstream at the next tile boundary after a lost or extra
beat, or after a core reset in mid-tile, because the upstream's next tlast
always ends the partial or discarded tile. For example, a core reset after beat
300 of a tile makes its remaining 347 beats an early-tlast tile, which is
dropped, and the following tile is taken whole. The outcomes seen at the port
are listed in the Basilisk-KPN interface specification, section 6.4.

8.2 Stall
---------

m_axis_tready is registered once, as ready_q. The stall is ready_q low while
the output stage holds a beat, and both terms come from flops. In a stalled
cycle the whole clk domain holds, apart from the output stage's handshake.

The stall cannot deadlock the block. While the output stage is empty the block
does not stall, whatever ready_q is, so the pipeline runs until a beat reaches
the output stage and m_axis_tvalid rises. A downstream that waits for tvalid
before it raises tready therefore always sees tvalid. A stall on ready_q alone
would freeze an empty block after reset with tvalid low forever.

The output stage alone uses the live m_axis_tready, for the AXI handshake. It
holds one beat. Because the stall follows tready one cycle late, a pair that
arrives in the cycle right after a beat has entered could find that beat still
waiting with no stall yet. Any later pair finds either the stage emptied by a
handshake or the block stalled, since a beat still waiting after a cycle in
which it could not leave means that ready_q is low. Pairs are ceil(25/C) cycles
apart, 7 at C = 4 and at least 5 at every accepted C (4 to 6), so one entry is
enough. An assertion in the output stage checks in every simulation that no
pair arrives while a beat waits that does not leave in the same cycle. When
tready rises, the waiting beat leaves at once and the pipeline restarts one
cycle later.

8.3 What a stall holds
----------------------

In a stalled cycle the following hold:

- every pipeline register, counter, state machine and valid flag of the core,
  through its clock-gate enable
- every macro enable, through its wrapper
- the tile loader, with s_axis_tready low
- weight loads and the issue of APB weight commands

The APB register file runs on pclk and never waits for the stream, because
weight commands are posted. A macro read issued before the stall completes into
the wrapper's hold register, so its data is still there when the stall ends.
All fixed timings of this document count cycles without stall, so the constant
output start and the sustained rate hold only while m_axis_tready is held high.

8.4 Timing of the stall path
----------------------------

The stall must reach every clock-gate enable, macro enable and hold in the
cycle after ready_q is loaded. The requirements forbid a further register stage
on this path. A multicycle exception would be wrong as well, because the stall
can change in any cycle and every register must hold at the very next edge. The
path is therefore an ordinary single-cycle path, closed at SS with all others
and with no exception.

Registers hold through clock gates rather than through a multiplexer at each
flop. The stall net thus drives gate enables and macro enables, not every
register, which keeps its fanout within reach of a buffered tree (section 13).

9 Clocks and resets
===================

9.1 Clock domains
-----------------

The block has two clock domains, as shown below.

======  ======  ================================================================
Clock   Period  Contents
======  ======  ================================================================
clk     1.0 ns  every unit, the five macros, the core side of each crossing
pclk    10 ns   APB register file, the APB side of each crossing
======  ======  ================================================================

In shift mode both clocks run at 10 ns. The constraints declare clk and pclk
asynchronous.

9.2 Crossings
-------------

Every crossing uses two-flop synchronizers behind a wrapper, and every
multi-bit value crosses as held data beside a synchronized toggle. The
crossings are listed below.

====================  ============  ============================================  ==================================
Crossing              Direction     Scheme                                        Held data
====================  ============  ============================================  ==================================
Weight command        pclk to clk   request toggle, synchronized on clk           direction, address and write data
                                                                                  in the command-held registers
Command done          clk to pclk   acknowledge toggle, synchronized on pclk      read word, held until the next read
Tile counter          clk to pclk   toggle handshake, new snapshot after each     16-bit snapshot of the count
                                    acknowledge
Framing error         clk to pclk   acknowledged toggle, edge detected after      none
                                    the synchronizer. An event that comes before
                                    the last toggle's acknowledge is held and
                                    sent when it returns, and further events in
                                    that time merge with it
Core reset view       rst_n to      reset synchronizer on pclk                    none
                      pclk
APB reset view        presetn to    reset synchronizer on clk                     none
                      clk
====================  ============  ============================================  ==================================

Held data is stable from before its toggle changes until after the other side
has taken it, so no data path between the clocks needs a timed relationship.
TILE_COUNT trails the core by up to 8 pclk cycles, and after presetn alone
reads 0 until its next update. STATUS.FRAME_ERR is set at the third or fourth
rising edge of pclk after the clk edge that accepts the erroneous beat, one
edge later if the first of these edges samples the toggle while it changes. An
error that comes while the previous one is still crossing is held and sets the
bit again once that crossing ends, about 3 pclk cycles later. Either reset
clears the crossing and loses an error in it, and presetn also loses one sent
while the core side sees the APB reset; rst_n leaves the bit as it is.

Each domain sees the other's reset through its own synchronizer on the other
reset pin, and not through the other domain's reset flop. A domain therefore
sees the other's reset no later than any toggle that this reset clears. Either
reset clears both sides of every handshake, so a reset of one domain alone
never leaves a request half done in the other.

9.3 Reset synchronization
-------------------------

The block has no asynchronous reset, because ASAP7 scan flops have none. Each
reset pin is sampled by two flops in its own domain, for assertion as well as
release, and the logic uses a synchronous reset from the second flop. The
internal reset, the macro enables and the port gating therefore change together
just after a clock edge, and every path from the reset is timed. Each clock
must run while a reset is asserted, since nothing is cleared without a clock
edge. Either clock may stop while neither reset is asserted, and work that
crosses to the stopped clock completes once it runs again.

A reset is active from the second rising edge of its clock after the pin falls,
so the ports are held from that edge and registers take their reset values at
the third. It ends at the second rising edge after the pin rises. No handshake
completes on a port from the third edge after the pin falls through the second
edge after it rises. If the pin changes within the setup window of the first
edge, each count may be one edge later, as section 9.5 states. A beat accepted
before the reset is active belongs to a tile that the reset drops.

While a domain's reset is active it opens every clock gate in front of a
register with a reset, and it overrides the stall and every hold enable in that
domain, so the reset reaches every such register even under backpressure.
Registers without a reset, such as the output stage's beat register, hold data
that no valid flag marks after the reset. The macro enables stay off, so the macros keep their
contents. s_axis_tready and m_axis_tvalid are held low during the core reset,
and pready during the APB reset.

9.4 Reset effects
-----------------

The effects of each reset alone are as follows.

=========  =====================================================================
Reset      Effect
=========  =====================================================================
rst_n      clears the core and drops the tiles in flight, so an output tile may
           end without tlast. Cancels a pending or accepted weight command and
           sets STATUS.WM_CANCEL. Clears TILE_COUNT. Keeps the weight memory
           and the APB registers. Weight commands end with pslverr while
           STATUS.CORE_RESET is high.
presetn    returns the APB registers to their reset values and clears both
           sides of every handshake. A pending weight command completes as
           issued or is dropped. The streaming path keeps running.
=========  =====================================================================

9.5 Minimum reset lengths
-------------------------

The internal reset of a domain rises at the second clock edge after its pin
falls, or at the third if the first edge samples the pin while it changes. It
is therefore active within three cycles of the fall, and the logic acts at the
next edge. The same count applies to each domain's view of the other reset. The
minimum lengths below follow from it.

=========  ===================  ===========
Reset      Minimum low time     At nominal
=========  ===================  ===========
presetn    4 pclk               40 ns
rst_n      4 pclk + 4 clk       44 ns
=========  ===================  ===========

For presetn, the APB domain's reset clears the APB registers and the APB side
of every handshake within 4 pclk cycles of the pin falling. The core side is
cleared through the core's view of presetn within 3 clk cycles. If that view
ends before the cleared request toggle has crossed to the core, the core takes
the last accepted command once more with the same address and data, which is
the outcome allowed in section 5.4. No clk cycles are added for it.

For rst_n, the APB side learns of the core reset through its own synchronizer
and clears its side of every handshake within 4 pclk cycles. A command that it
cancels must never reach the core afterwards, so the core must stay in reset
until the cleared request has had time to cross the core's synchronizer. That
takes up to 3 clk cycles and one more edge to take it, 4 clk in all. The core's
reset is delayed by two clk cycles at both assertion and release, so it lasts
as long as the pin is low, and the pin must stay low for 4 pclk plus 4 clk.

The two resets may be asserted and released in any order.

10 Test
=======

The block is fully scanned, with clock gating throughout. Every flop is a scan
flop on one of eight chains. The chains are assigned as follows, with the
lengths of the current layout.

=======  =======  ================  ===========================================
Chains   Clock    Flops per chain   Contents
=======  =======  ================  ===========================================
0 to 6   clk      1,315 to 1,320    core, loader, output stage, memory
                                    wrappers, core side of the crossings, clk
                                    reset synchronizers
7        pclk     286               APB register file, APB side of the
                                    crossings, pclk reset synchronizers
=======  =======  ================  ===========================================

No chain mixes clocks. The chains are stitched by location after the first
global placement, and the seven clk chains are balanced in length. Every
synchronizer's first stage is followed in its chain by its own second stage,
so no chain ends on a first stage. Each scan_in enters through a port buffer.
Each scan_out leaves through an AND with scan_mode and a port buffer, so
scan_out is low in func mode. In shift mode both clocks run at 10 ns and every
scan port has a 5 ns budget.

The kit's scan flop has only an inverted output, so a chain's output may be
inverted relative to its input, depending on the chain. In the current layout
chains 0 and 2 invert and chains 1 and 3 to 7 do not. The lengths and
parities are rebuilt with the layout, and the Basilisk-KPN integration notes,
section 6, give them for each chain.

Besides the scan enable of every flop, scan_en drives the test enable of every
clock gate and nothing else, so every gate is open during shift. With scan_mode
high the reset synchronizers are bypassed and each domain takes its reset
straight from its pin, which lets the tester control reset directly. In func
mode scan_en and scan_mode are held low. The macros are not on the chains.
Their read data is observed through the wrappers' hold registers, which are.

11 Floorplan
============

11.1 Outline
------------

The outline is a rectangle, long from west to east. It was sized at RTL
freeze for 54% utilization of (cells + macros) over the core area with an
aspect ratio of 1.6, as section 15 derives, and is fixed since then. The
floorplan takes the core and die sizes from the flow settings, whatever the
area of the current netlist, and the floorplan check fails on any other
outline. The check reports the starting utilization that the current netlist
gives inside the frozen core. The outline is given below.

=========================  ==================
Quantity                   Value
=========================  ==================
Core width x height        226.26 x 140.40 um
Core area                  31,767 um2
Aspect ratio               1.612
Utilization at freeze      54.4%
Core margin                2.16 um
Die width x height         230.58 x 144.72 um
Die area                   33,370 um2
Memory row height          84.00 um
Logic band height          56.40 um
=========================  ==================

11.2 Memory row
---------------

The macros stand in one row along the north edge, with their top edges flush
with the north core edge. The input buffers sit at the west, the feature-map
memories are centred on the core, and the weight memory follows to their east.
Each pair turns its pins toward a shared channel. The positions of the layout
are given below, measured from the west core edge.

========  ===========  ===========  ================  ================================
Instance  Orientation  Pins facing  x range (um)      Beside it
========  ===========  ===========  ================  ================================
u_ib0     MY           east         0.00 to 16.72     west core edge, 24 um channel
u_ib1     R0           west         40.72 to 57.44    24 um channel, 7.4 um gap
u_fm0     MY           east         64.85 to 98.10    7.4 um gap, 30 um channel
u_fm1     R0           west         128.14 to 161.39  30 um channel, 13 um channel
u_wm      R0           west         174.37 to 191.09  13 um channel, 35.2 um of rows
========  ===========  ===========  ================  ================================

The input-buffer channel serves 2 x 267 signal pins, the feature-map channel 2
x 523 and the weight-memory channel, between the back of u_fm1 and the pins of
u_wm, 139. Every macro keeps a halo for pin access and tap cells. The gap
between the backs of u_ib1 and u_fm0 and the 13 um channel beside u_wm hold no
rows, since a row piece under 14 um cannot hold its own tap cells. About 35 um
of logic rows remain east of u_wm at the full core height.

11.3 Logic band and pins
------------------------

Below the memory row the logic band runs the full width of the core. The
placement is timing driven and has no fences.

The ports are placed by edge as below. The stream pins lie on the west and
east edges below the memory row.

==============  ==========  =====  =====  ===========================================
Interface       Edge        Layer  Pins   Ports
==============  ==========  =====  =====  ===========================================
Input stream    west        M4     46     s_axis_*
Output stream   east        M4     27     m_axis_*
Clock, reset    south       M5     2      clk, rst_n, at the centre
APB             south       M5     84     pclk, presetn, psel to pslverr, irq, west
                                          of clk
Scan            south       M5     18     scan_en, scan_mode, scan_in, scan_out,
                                          east of clk
==============  ==========  =====  =====  ===========================================

12 Power grid
=============

The grid is built on the layers below. The block has one supply, VDD, with its
ground VSS.

=====  ===========  ==================  ============================================
Layer  Direction    Width and pitch     Use
=====  ===========  ==================  ============================================
M1     horizontal   rails               followpin rails along the standard-cell rows
M2     horizontal   rails               followpin rails over the M1 rails
M5     vertical     5.4 um pitch        straps over the logic and across the macros,
                                        which connect to the macros' M4 supply pins
M6     horizontal   5.4 um pitch        straps
M7     vertical     0.544 um, 21.6 um   straps under the M9 straps, joining M6 to M8
M8     horizontal   1.6 um, 21.6 um     straps, power only
M9     vertical     1.6 um, 21.6 um     straps, power only, and the block's supply
                                        pins
=====  ===========  ==================  ============================================

M6 and M8 run in the same direction, so narrow M7 straps cross both and carry
the vias between them. A bare via stack from M6 to M8 left M7 pads wider than
the layer's 640 nm limit and V6 cuts closer than 45 nm. The M7 straps take
about 5% of the layer's tracks. Signals route on M2 to M7. The block's
supply pins are its M9 straps, which run from the south edge to the north edge.

Static IR drop must stay within 2.5% on each rail, which is 15.75 mV at the
slow corner's 0.63 V. The macro powers below are those set by the requirements.
They rest on typical-only SRAM models and are estimates.

========  =================  ==========  ==============
Instance  Macro              Power (mW)  Current (mA)
========  =================  ==========  ==============
u_ib0     fakeram_256x128    1.6         2.5
u_ib1     fakeram_256x128    1.6         2.5
u_fm0     fakeram7_256x256   2.5         4.0
u_fm1     fakeram7_256x256   2.5         4.0
u_wm      fakeram_256x64     0.9         1.4
Total                        9.1         14.4
========  =================  ==========  ==============

The two feature-map macros draw 8 mA within about 100 um of the north edge, so
the M9 and M8 straps above them carry the largest share of the macro current.
The standard-cell power comes from the sign-off power analysis with the
activity of the sustained workload run.

13 Clock tree and high-fanout nets
==================================

clk enters at the south centre. It is built as one tree for registers, clock
gates and macros, and the clock gates are nodes of the tree. The macro clock
pins stay on clk while the tree is built and are sinks of it. Joining them
afterwards to the nearest register leaf left 72 to 89 um of wire behind the
leaf and cost 5,700 to 7,000 hold buffers, against 3,507 with the pins as
sinks, as the run record "04 Memory clock connection" shows. pclk has its own
small tree at the south for the APB registers and the APB side of the
crossings.

The tree must keep the insertion delay and the skew of each clock over its
registers within the budgets below. They leave the port budgets' reference
register near every register of the clock and keep hold repair small. The
project's clock report reads the routed layout with extracted wires at both
corners and fails outside them. The measured figures are those of the routed
layout of the release run.

=====  ======  =====================  ================  ===================  ==============
Clock  Corner  Insertion budget (ps)  Skew budget (ps)  Insertion (ps)       Skew (ps)
=====  ======  =====================  ================  ===================  ==============
clk    SS      300                    60                216 to 246           30
pclk   SS      250                    60                149 to 166           16
clk    FF      200                    50                126 to 145           19
pclk   FF      150                    50                89 to 99             10
=====  ======  =====================  ================  ===================  ==============

The stall net and the eight row-broadcast nets of the array are the block's
high-fanout nets. The stall starts in the output stage at the east end of the
band and reaches the tile loader and input-buffer enables at the west end,
about 200 um away. Each row broadcast drives the multipliers of C PEs. All of
them are built as buffered trees during placement and closed with SLVT at most
25% of cells. scan_en also gets a buffered tree.

14 Verification and sign-off
============================

14.1 Reference model
--------------------

The reference model is written in Python and computes the network, the softmax,
the kernel apply, the weight-memory layout and the stream formats in integer
arithmetic. It defines the results bit for bit. It writes the vectors of the
core and softmax unit benches, and the bench vectors for the cases below.

==========  ===================================================================
Case        Content
==========  ===================================================================
random      eight tiles, random and smooth, one for each gain
structured  flat, zero, full-scale, edge and checker tiles, and two random
            tiles, with gains 0 to 6
paced       nine tiles with a new gain on every tile, the first included
rewrite     four tiles of one gain, whose weights are rewritten after the
            second tile
reciprocal  two tiles of one gain with many distinct softmax sums on pixel
            x+1, which exercise every digit of the reciprocal
==========  ===================================================================

The eight weight sets of the cases cover saturation on every layer, zero
logits, ties in rounding, the largest shift, ReLU clearing most activations,
and a single dominant logit that takes the exponent and reciprocal to their
extremes.

14.2 Bench runs
---------------

The self-checking testbench is written from this specification and the
Basilisk-KPN interface specification, independently of the RTL. It compares
every output beat with the model and asserts that no handshake completes while
a reset holds its port. It reads C from HWCFG over APB. In every run it
counts the input-buffer reads of each tile against the number in section 6.1,
through a probe in the project's simulation model of the input-buffer macro,
so the count works on netlists as well. A tile cut short by a core reset is
left out, and the tiles counted must equal the tiles that left the block. The
bench has eleven runs, listed below, with backpressure run at seeds 1 and 2.

=============  =================================================================
Run            Covers
=============  =================================================================
workload       tiles back to back at the full rate, bit-exact, prints FIGURE
               tile_cycles and FIGURE array_columns, gives the activity for
               power
paced          one tile per 20/C x 1,024 cycles, a new gain each tile, prints
               FIGURE latency_spread (largest minus smallest output start)
backpressure   random m_axis_tready on the structured tiles, no beat lost or
               repeated, bit-exact
lazy_ready     a downstream that raises tready for one cycle, in the cycle
               after it sees tvalid high with tready low
core_reset     rst_n alone at its minimum length, in mid-tile with tready held
               low and with a beat held across the reset
apb_reset      presetn alone during a tile's output and while a tile loads
both_resets    both resets together, and presetn around rst_n, in mid-traffic
weights        every word written and read back, register reset values and
               field widths, every pslverr case, commands held by a stall, a
               rewrite between tiles, resets with a command pending
framing        early tlast, missing tlast with its discarded beats, short
               tiles and a lone tlast beat
reciprocal     the reciprocal case, bit-exact
=============  =================================================================

The unit benches below check parts of the design on their own.

=============  =================================================================
Bench          Covers
=============  =================================================================
core           bit-exact logits and window rows, tile timing, at C = 4 and
               C = 5, with and without random stalls
softmax        bit-exact output of the softmax and kernel apply, and the
               latency from the last logit to the kernel apply's output
               register, which fails above 21 cycles
periphery      framing, the output register under random and long stalls with
               pairs at least 5 cycles apart, APB, the crossings, and each
               reset swept over the phases of a transfer
=============  =================================================================

14.3 Own scripts
----------------

Short scripts of the project cover what the sign-off command does not measure.
They are listed below, and each fails when it cannot run.

==================================  ===========================================
Script                              Checks
==================================  ===========================================
Four-state reset simulation         no control output is unknown after reset,
                                    with m_axis_tready low through the reset
Scan shift simulation               shifts a pattern through all eight chains
                                    of the final netlist in shift mode and
                                    compares it at scan_out
Floorplan and scan check            utilization, keep-outs, pin edges, macro
                                    orientation, chains and routing layers of
                                    the placed design and the flow settings
Vt mix check                        SLVT share of cells at most 25%
Clock report                        insertion delay and skew of both clocks at
                                    SS and FF within the budgets of section 13
Stall report                        the stall net as built and its slack to
                                    every enable and hold, on wires extracted
                                    as in sign-off, with no timing exception,
                                    disabled arc or constant of either mode
                                    on any path from the ready flop, whole or
                                    in part (section 8.4)
Final-netlist equivalence           the routed netlist after the ECO stage,
                                    with scan held in func mode, is proved
                                    equal to the RTL at every compare point
==================================  ===========================================

14.4 Sign-off
-------------

Sign-off is the installed ``signoff`` command, configured for the level kpn,
for the five-column grade kpn_c5 (section 16) and for its speed grade
kpn_c5_1g05 (section 17) with the limits of this specification. It checks the testbench on RTL and
netlists, coverage and mutants, equivalence, clock-domain crossings, timing in
both modes at both corners with extracted parasitics and 5% OCV, port budgets,
electrical rules, the layout, the power grid and static IR drop, and DRC and
LVS. Continuous integration runs its function checks (lock, design, bench,
mutants and coverage), the unit benches, the four-state reset simulation, the
flow through detailed placement with the floorplan and scan check and an early
sign-off on the placed design, and the equivalence of that netlist with the
RTL. A full build from a clean checkout to GDS runs the whole sign-off and the
project's own scripts.

The figures of record come from the release runs named in the README and in
the run records "13 Release 1.0.1", "14 Release 1.1" and "17 Release 1.2". The timing of the
block's routed layout, which is that of release 1.0, on
extracted wires is given below, at SS with 5% OCV and 30 ps setup uncertainty,
and at FF with 10 ps hold uncertainty.

==================  ======  ==========  ==========
Figure              Corner  func        shift
==================  ======  ==========  ==========
Setup WNS           SS      +12.8 ps    +3,773 ps
Hold WNS            SS      +50.4 ps    +50.4 ps
Hold WNS            FF      +24.0 ps    +18.8 ps
==================  ======  ==========  ==========

15 RTL freeze
=============

The RTL is frozen at the commit named in the README, with COLUMNS = 4. The
figures that fixed the outline at the freeze are given below. A later RTL
change needs a reason from a report, a review or a failing test.

==============================  ==========================
Figure                          Value
==============================  ==========================
Cells after synthesis           55,907
Standard-cell area              8,030 um2 (footprints 8,184 um2)
Macro area                      9,097 um2
Core at 54% and 1.6:1           226.26 x 140.40 um, 31,767 um2
Die                             230.58 x 144.72 um, 33,370 um2
==============================  ==========================

The core area is (8,184 + 9,097) / 0.54 = 32,002 um2. Its height is the square
root of that area over 1.6, 141.4 um, rounded to 520 rows of 0.27 um, and its
width 1.6 times the unrounded height, rounded to whole sites. The die adds a
margin of 2.16 um on every side.

One change followed the freeze. The output stage was reduced from two entries
to one, because the second could never be filled at any accepted COLUMNS, as
the Basilisk-KPN design review, section 3, records. The outline stayed as
frozen. The current netlist's figures inside it are given below.

==============================  ==========================
Figure                          Value
==============================  ==========================
Cells after synthesis           55,614 (sign-off count)
Registers                       9,500
Cell footprints                 8,128 um2
Utilization at the start        54.2%
==============================  ==========================

16 Five-column grade
====================

16.1 Grade
----------

The five-column grade is the same RTL built with COLUMNS = 5 for 4K30. It is
the level kpn_c5, with an outline, layout and sign-off of its own. The top
level takes C from the define KPN_COLUMNS, which is 4 unless given, and the
grade's design description sets it to 5. The macros, ports, clocks, modes,
constraints, scan, routing layers, IR-drop limit and Vt mix are those of the
four-column block, and so are the timing and port targets of section 2. The
targets that differ are given below.

=============================  ======================  ======================
Target                         kpn                     kpn_c5
=============================  ======================  ======================
Array columns (HWCFG)          4                       5
Tile period                    5,120 cycles            at most 4,096 cycles
Cycles per pixel               5.0                     4.0
Cells                          at most 100,000         at most 126,000
=============================  ======================  ======================

The cell limit of the grade is about twice the 63,023 cells of the
hierarchical trial synthesis at C = 5 (section 3.2).

16.2 Schedule and output rate
-----------------------------

Only phase C changes with C. Its 25 logits of a pair take ceil(25/5) = 5
cycles in place of 7, and phases A and B keep their 1,536 cycles, as section
6.1 shows. The figures that follow are compared below.

=================================  ====================  ====================
Figure                             C = 4                 C = 5
=================================  ====================  ====================
Logit groups                       7                     5
Cycles per pair in phase C         7                     5
Phase C                            3,584 cycles          2,560 cycles
Tile period                        5,120 cycles          4,096 cycles
Cycles per output pixel            5.0                   4.0
Output rate at 1.0 GHz             200 Mpix/s            250 Mpix/s
Format and its pixel rate          4K24, 199.1 Mpix/s    4K30, 248.8 Mpix/s
Cycles a tile at that pixel rate   5,144                 4,115
Cycles a tile, whole-tile frames   5,106                 4,085
Margin a tile, whole-tile frames   -14                   -11
Output beats during phase C        one every 7 cycles    one every 5 cycles
Output tile, then gap              3,584, 1,536 cycles   2,560, 1,536 cycles
HWCFG                              0x00000784            0x00000585
=================================  ====================  ====================

4K30 is 3,840 x 2,160 pixels at 30 frames a second, which is 248,832,000
pixels a second. Counted by pixels, a tile of 1,024 pixels arrives every
4,115.2 cycles, and the grade needs 4,096, which meets the requirements' rate
of 20/C cycles a pixel with 19 cycles a tile to spare. A downstream that
raises tready only in answer to tvalid costs one stall cycle for every beat,
512 a tile, if it raises tready in the cycle in which tvalid is high, and two,
1,024 a tile, if it raises it a cycle later (section 8.2), so the grade meets
4K30 only with m_axis_tready held high, as the tone mapper does.

A frame is sent in whole tiles, however. 2,160 lines make 67.5 rows of
tiles, and the loader drops a tile of fewer than 648 beats (section 8.1), so
the last row of tiles is sent whole and a frame is 120 x 68 = 8,160 tiles. At
4,096 cycles a tile and 30 frames a second that is 1,002.7 million cycles a
second, 0.27% more than the clock gives, so a tile arrives every 4,085 cycles
and the grade falls 11 cycles a tile behind. The four-column block at 4K24
has the same shortfall, since 5,120 x 24 equals 4,096 x 30. Tiles that arrive
less than 4,096 cycles apart are accepted, but the output start then slips by
the difference (section 7.1) and the input buffers fill, so the ISP must give
a frame at least 8,160 tile periods or run the block on a clock of at least
1.0027 GHz. The Basilisk-KPN design review, section 4, keeps this as finding
G1.

16.3 Array and high-fanout nets
-------------------------------

The array has 8 rows and 5 columns, 40 PEs in place of 32, and 10
requantizers in place of 8. Logit j goes to group j div 5 and column j mod 5,
so the five groups fill all 25 slots and no result is dropped. The PEs of
columns 0 to 3 hold 7 weights, the 2 layer weights and 5 logit weights,
against 9 at C = 4. Phases A and B use 4 columns at either width, so the
fifth column's PEs and requantizers hold only the 5 logit weights and scales,
and that column is idle for 1,536 of the 4,096 cycles of a tile.

The softmax expands the taps of a pair one kernel row a cycle over five
cycles. At C = 5 the next pair enters that stage in the following cycle, so
the stage has no idle cycle in phase C. The differences of a pair wait in
three storage stages in place of two, because the last kernel row waits 11
cycles for its expand stage, more than two pair periods at C = 5.

Each of the eight row broadcasts, 7 bits wide, drives the multipliers of 5
PEs. The loads of the row broadcasts and of the stall were counted in the
synthesized netlists of the two levels, from the same RTL and synthesis
settings. The stall was followed from the ready flop, whose only use is the
stall, through combinational cells to the first clock-gate enable, macro
enable or register input. Each row-broadcast bit was followed from its row
register through buffers and inverters to the first other cell input. The
counts are given below.

=========================================  ==========  ==========  ========
Load                                       C = 4       C = 5       Change
=========================================  ==========  ==========  ========
Clock-gate enables reached by the stall    110         113         +3
Macro enables reached by the stall         5           5           0
Register inputs reached by the stall       55          55          0
Registers behind those clock gates         8,280       8,814       +534
Row-broadcast loads, all 56 bits           2,743       3,453       +710
Row-broadcast loads per bit                44 to 55    55 to 76
=========================================  ==========  ==========  ========

The three added enables are the gates of the fifth array column and of its two
requantizers, four in all, less two group gates of the softmax, plus its third
storage gate. The register inputs are those of the tile loader, the wrappers'
read flags, the weight port's issue flag and the output stage's full flag. At
C = 4 the 170 endpoints agree with the 172 of the release layout in the run
record "Stall paths and worst endpoints", which adds the scan input of the
next flop in the chain and s_axis_tready.

The stall thus gains 3 endpoints, under 2%, and its buffer tree, six cells with
three SLVT in the release layout, changes little. The row broadcasts gain a
quarter more loads spread over a wider array, and their buffer trees, built
during placement as in section 13, grow with them. Both are small against the
SLVT cap of 25% of cells. The synthesized netlists hold 16.2% SLVT cells at
C = 4 and 17.9% at C = 5, and the Vt mix check measured 9.5% in the block's
layout and 9.9% in the grade's (Basilisk-KPN release datasheet).

16.4 Output stage at five-cycle spacing
---------------------------------------

At C = 5 a pair reaches the output stage every 5 unstalled cycles, two fewer
than at C = 4 and the shortest spacing of any accepted C. The one-entry stage
of section 8.2 is safe at this spacing. It needs pairs only two unstalled
cycles apart, as the Basilisk-KPN design review, section 3, notes, because a
beat can wait without a stall only in the cycle after it entered. In any later
cycle a waiting beat means that tready was low in the cycle before, so ready_q
is low, the block stalls and no pair can arrive. The table below follows a
beat B1 that enters in cycle n, with tready falling in cycle n+1 and rising in
cycle n+3.

=====  ======  =======  ======  =====  ==================================
Cycle  tready  ready_q  full_q  stall  Output stage
=====  ======  =======  ======  =====  ==================================
n      1       1        0       0      takes B1
n+1    0       1        1       0      B1 waits, first unstalled cycle
n+2    0       0        1       1      B1 waits, block holds
n+3    1       0        1       1      B1 leaves, block holds
n+4    1       1        0       0      empty, second unstalled cycle
n+5    1       1        0       0      empty, third unstalled cycle
n+6    1       1        0       0      empty, fourth unstalled cycle
n+7    1       1        0       0      takes B2, fifth unstalled cycle
=====  ======  =======  ======  =====  ==================================

Only a pair in cycle n+1 would overwrite B1, so five-cycle spacing leaves
three cycles of margin. The design review worked pairs 5 apart in simulation
and in bounded proofs, and the periphery unit bench drives the stage with
pairs at least 5 cycles apart under random and long stalls. At C = 5 both
backpressure runs and the lazy_ready run of the bench passed bit-exact, with
no beat lost or repeated.

16.5 Latency
------------

The steps of section 7.2 do not depend on C, so a pixel reaches the output
port 21 cycles after its last logit at either width, against the limit of 22.
The output start is 2 cycles earlier at C = 5, because the first pair's last
logit group comes after 5 cycles of phase C in place of 7. The figures are
given below. Those at C = 5 come from the paced run of the grade's bench and
from the unit benches at C = 5.

======================================  =======  =======  ====================
Figure                                  C = 4    C = 5    Run
======================================  =======  =======  ====================
Last input beat to first output beat    1,578    1,576    paced bench run
Latency spread over tiles               0        0        paced bench run
Compute start to first logit group      1,548    1,548    core unit bench
Last logit to kernel apply register     20       20       softmax unit bench
Last logit to output port               21       21       softmax unit bench
                                                          and one register
======================================  =======  =======  ====================

The output start stays constant as long as each tile's last beat comes at
least 4,096 cycles after the previous tile's last beat (section 7.1).

16.6 Cells and area
-------------------

Both levels were synthesized flat from the same RTL with the frozen synthesis
settings. The figures are compared below, with areas in um2.

=============================  ==========  ==========  ==============
Figure                         C = 4       C = 5       Change
=============================  ==========  ==========  ==============
Cells after synthesis          55,619      58,514      +2,895 (+5.2%)
Registers                      9,500       10,034      +534
Clock gates                    123         126         +3
Standard-cell area             7,974.4     8,483.3     +508.9
Cell footprints                8,128.0     8,636.9     +508.9 (+6.3%)
Macro area                     9,097.2     9,097.2     0
=============================  ==========  ==========  ==============

Synthesis reports 17,071.6 um2 and 17,580.5 um2 with the macros. The cell
footprints are the LEF areas of the netlist's standard cells, which the
floorplan check counts for the starting utilization. The sign-off command
counts 55,614 cells for the current four-column netlist (section 15). The
hierarchical trial of section 3.2 gave 63,023 cells at C = 5, 4,438 more than
at C = 4, where the flat netlists differ by 2,895.

16.7 Outline
------------

The outline is derived from the grade's synthesized netlist by the rule that
section 15 applies to the block, 54% utilization at an aspect ratio of 1.6,
long from west to east. The core area is (8,636.9 + 9,097.2) / 0.54 =
32,840.8 um2. Its height is the square root of that area over 1.6, 143.267 um,
or 530.6 rows of 0.27 um, rounded to a whole number of eight-row groups, 528
rows or 142.56 um. Its width is 1.6 times the unrounded height, 229.227 um,
rounded to 4,245 sites of 0.054 um, 229.23 um. The die adds a margin of
2.16 um on every side. The two outlines are compared below.

=========================  ==================  ==================
Quantity                   kpn                 kpn_c5
=========================  ==================  ==================
Core width x height        226.26 x 140.40 um  229.23 x 142.56 um
Core area                  31,767 um2          32,679 um2
Aspect ratio               1.612               1.608
Utilization at the start   54.2%               54.3%
Die width x height         230.58 x 144.72 um  233.55 x 146.88 um
Die area                   33,370 um2          34,304 um2
Memory row height          84.00 um            84.00 um
Logic band height          56.40 um            58.56 um
=========================  ==================  ==================

The grade's layout settings hold this outline and otherwise equal the block's,
with the same halos, channels, pin layers and spans, routing layers, scan
chains, placement density and clock tree settings. The same layout scripts
place the macro row, the channels, the pins and the power grid from these
settings, in the order and on the edges of sections 11 and 12. The clocks, the
port budgets and the clock tree budgets of section 13 are unchanged, and the
grade's limits equal the block's in every clock and port entry. The seven clk
scan chains take the 534 added registers.

The wider core moves the feature-map pair east by 1.5 um, so that it stays
centred, and the weight memory with it. The input buffers keep their places
at the west edge, the gap between u_ib1 and u_fm0 grows from 7.4 to 8.9 um,
and the rows east of u_wm from 35.2 to 36.6 um. The positions of the grade's
layout are given below, measured from the west core edge. The floorplan check
holds the order, the west edge, the channels and the centring for both
levels.

========  ===========  ================  ================
Instance  Pins facing  kpn x (um)        kpn_c5 x (um)
========  ===========  ================  ================
u_ib0     east         0.00 to 16.72     0.00 to 16.72
u_ib1     west         40.72 to 57.44    40.72 to 57.44
u_fm0     east         64.85 to 98.10    66.37 to 99.62
u_fm1     west         128.14 to 161.39  129.60 to 162.85
u_wm      west         174.37 to 191.09  175.88 to 192.60
========  ===========  ================  ================

16.8 Verification
-----------------

The grade is verified with the block's benches. The testbench reads C from
HWCFG, so the same bench and cases run at C = 5. The unit benches of the core
and the softmax are built at C = 4 and at C = 5 and run with and without
random stalls, and the periphery bench does not depend on C. The runs at
C = 5 are summarized below.

=========================  =============================================  ===========================
Run                        Result                                         Made by
=========================  =============================================  ===========================
Bench, eleven runs on RTL  all passed, array_columns 5, tile_cycles       the grade's sign-off
                           4,096, tile_latency 1,576, latency_spread 0,   configuration, design and
                           3,136 input-buffer reads in every tile         bench checks
Core unit bench, C = 5     passed, bit-exact logits and window rows,      unit benches
                           tile cycles 4,096
Softmax unit bench, C = 5  passed, bit-exact, logit_latency 20            unit benches
Periphery unit bench       passed                                         unit benches
=========================  =============================================  ===========================

The grade is signed off by the installed signoff command with the grade's
sign-off configuration. It has the block's modes, constraints, macro models,
scan and crossing declarations, and the targets of this section. Of its checks,
the design and bench checks were run for this section. The checks of
netlists, timing, layout, power, DRC and LVS need the grade's layout.


17 Speed grade at 1.05 GHz
==========================

17.1 Grade
----------

The speed grade is the five-column grade of section 16 closed at a core clock
period of 0.95 ns (1.053 GHz). It is the level kpn_c5_1g05. Its RTL and
define (KPN_COLUMNS = 5), macros, ports, modes, scan, outline, macro
positions, routing layers, IR-drop limit and Vt mix are those of kpn_c5, so
either grade fits the same place in the ISP. The targets that differ are given
below. Every other target of sections 2 and 16.1 holds unchanged, among them
the clock uncertainty of 30 ps for setup and 10 ps for hold, the port delays
of 400 ps (input stream) and 450 ps (output stream), the APB budget of 5 ns and
the shift clocks of 10 ns.

================================  ======================  ======================
Target                            kpn_c5                  kpn_c5_1g05
================================  ======================  ======================
Core clock clk                    1.0 GHz, 1.0 ns         1.053 GHz, 0.95 ns
Output rate at 4 cycles a pixel   250 Mpix/s              263.2 Mpix/s
Whole-tile 4K30 frame share       not a target (1.0027)   at most 1.0
Die area                          at most 34,304 um2      at most 34,304 um2
================================  ======================  ======================

17.2 Whole-tile frame rate
--------------------------

A 4K30 frame sent as whole tiles is 8,160 tiles (section 16.2), so a tile must
be done every 1 / (8,160 x 30) s = 4,085.0 ns. The frame share is the time of
8,160 x 30 tiles in a second of clock, 8,160 x 30 x 4,096 x period. The
figures of the two five-column grades are compared below.

======================================  ==================  ==================
Figure                                  kpn_c5              kpn_c5_1g05
======================================  ==================  ==================
Tile period                             4,096 cycles        4,096 cycles
Tile period in time                     4,096.0 ns          3,891.2 ns
Cycles in 4,085.0 ns                    4,085               4,299
Margin a tile                           -11 cycles          +203 cycles
Whole-tile 4K30 frame share             1.0027              0.9526
Last logit to output port               21 cycles, 21.0 ns  21 cycles, 19.95 ns
======================================  ==================  ==================

At the speed grade, tiles sent at the whole-tile 4K30 rate arrive at least
4,299 cycles apart, more than the 4,096 that a tile needs, so the output
start stays constant (section 7.1) and the block waits about 203 cycles for
each next tile. 4.7% of the frame time is spare. The figure of 4,299 is an
average, and the output start stays constant only while each tile's last beat
comes at least 4,096 cycles (3,891.2 ns) after the previous tile's, so the
spare time also bounds how much the ISP may bunch its tiles. The grade meets
the frame share only with m_axis_tready held high. A downstream that raises
tready only in answer to tvalid adds 512 stall cycles a tile if it raises
tready in the cycle in which tvalid is high, and 4,608 cycles a tile give a
share of 1.0716. One that raises it a cycle later adds 1,024 (section 16.2),
and 5,120 cycles a tile give a share of 1.191. The schedule, the latency in
cycles and the output stage at five-cycle spacing are those of sections 16.2
to 16.5.

17.3 Constraints at the shorter period
--------------------------------------

The functional constraints read the clk period from the level's design
description and derive from it every bound that is one clk period. The
shift-mode constraints have no clk-period term. The numbers of the two
grades are compared below.

======================================  ============  ============  ==========================
Constraint                              kpn_c5        kpn_c5_1g05   Rule
======================================  ============  ============  ==========================
clk period                              1,000 ps      950 ps        the level's period
Max delay, rst_n to registers           1,000 ps      950 ps        one clk period
Max delay, presetn to registers         1,000 ps      950 ps        one clk period
Max delay, scan_in to registers (func)  1,000 ps      950 ps        one clk period
Max delay, clk to pclk and back         1,000 ps      950 ps        one clk period
Clock uncertainty, setup and hold       30 ps, 10 ps  30 ps, 10 ps  section 2
Stream input and output delay           400, 450 ps   400, 450 ps   the neighbours' delays
APB and irq delay                       5 ns          5 ns          pclk budget
Shift-mode clocks                       10 ns         10 ns         section 10
Derates                                 5%, 10%       5%, 10%       section 2 and memories
======================================  ============  ============  ==========================

The port delays are the neighbours' and do not scale with the period, so the
block's own share of each stream path shrinks by the full 50 ps. An input
stream path keeps 950 - 400 - 30 = 520 ps inside the block, in place of 570,
and an output stream path 470 ps, in place of 520. Both count from the mean
clock arrival at the block's registers at each corner, which the constraints
give through a reference register near that mean (the Basilisk-KPN
integration notes, section 3.2), so the clock insertion is not spent from
them. The share covers the register's clock-to-output or setup, the 5%
derates, the port buffer with its 10 fF load and the register's offset from
the mean clock arrival. The requirements give every port a minimum external
delay of 0 ps, so port hold is checked at FF against an arrival at the mean
clock edge. The reset, scan-input and crossing bounds cover paths of about
150 to 200 ps, far inside 950 ps.

The clock tree budgets of section 13 are kept: 300 ps of insertion and 60 ps
of skew at SS, 200 ps and 50 ps at FF. The timer removes the common path
pessimism, so the 5% derates act only on the branches of launch and capture
below their common point. If the whole of 233 to 261 ps of insertion at SS
were apart, each side would carry 12 to 13 ps. A larger skew budget would go
straight into the setup of the tightest classes, so the shorter period gives
no room to relax it.

The stall path stays a single-cycle path with no exception (section 8.4). At
kpn_c5 it had +203.7 ps at SS at 1.0 ns (Basilisk-KPN release datasheet), so
it keeps about 150 ps at 0.95 ns without change.

17.4 Path classes at 0.95 ns
----------------------------

The release layout of kpn_c5 was timed again at a 0.95 ns clock, with the
sign-off's parasitics and the constraints of this level, to find the classes
that the shorter period breaks. The classes and their worst setup slack at SS
are given below, with the planned fix of each. The run record "Path classes of
the five-column grade" gives the worst path of each class and how it was timed.

===============  =========  =========  ============================================
Class            1.0 ns     0.95 ns    Planned fix
                 (ps)       (ps)
===============  =========  =========  ============================================
Softmax taps     +17.0      -33.0      synthesis at 950 ps for the ripple final
                                       add of the tap multiply, then SLVT on its
                                       full adders
Softmax divide   +27.2      -22.8      synthesis at 950 ps for the trial
                                       subtraction, sizing of the digit select
Requantizers     +31.6      -18.4      synthesis at 950 ps for the three-operand
                                       add, which is SLVT already
Column adders    +27.0      -23.0      synthesis at 950 ps, then SLVT on the
                                       full adders
Kernel sum add   +58.3      +8.3       none, watched at placement
Stall            +203.7     +153.7     none
SRAM reads       +406.7     +356.7     none
SRAM inputs      +288.2     +238.2     none
Stream inputs    +125.1     +75.1      none
Stream outputs   +153.8     +103.8     none
APB (pclk)       +4,134.9   +4,134.9   none
Other clk paths  +33.0      -17.0      synthesis at 950 ps, sizing of the PE
                                       weight-select broadcast
===============  =========  =========  ============================================

Every clk figure moves by exactly 50 ps, because the layout and its clock
tree are unchanged. The failing classes lose less than 10 ps to wires on
their worst paths and 874 to 903 ps to cells, so they are limited by the
number of cells in series and not by placement. Their worst paths are ripple
adds mapped for 1,000 ps, so the first fix is the synthesis of each add for
the shorter period. Vt swaps come next, except for the requantizers and the
divide, whose worst paths are almost all SLVT already. The kernel sum's
final add keeps 8.3 ps. The ports keep 75 ps or more, so their fixed budgets
do not bind at 0.95 ns.

17.5 Closure plan
-----------------

Synthesis maps the netlist for the level's own clk period, because it reads
the same constraints. The adders of the requantizers, the softmax and the
column sums are then built for 950 ps rather than 1,000 ps, and only the paths
that the layout still misses are left to sizing, buffering and Vt repair.
Each change is judged at placement at SS, with scan, clock gates, OCV and
uncertainty in, before the clock tree and routing are run. The RTL is kept as
it is unless a placed report at SS shows a path class that synthesis and
repair cannot close, because an RTL change would need an equivalence proof or
a new sign-off of kpn and kpn_c5.

The Vt plan leaves LVT unrestricted and keeps SLVT under the cap of 25% of
cells. Synthesis chooses among all three Vt flavours, and the leakage price
keeps SLVT to the paths that need it. The clock tree uses LVT buffers. The
Vt mix check counts the share in the final DEF, over every standard cell that
is not physical-only: repair, hold and clock buffers count, and tap, fill and
decap cells do not. The share falls from synthesis to layout, because the
layout adds RVT repair and hold buffers and its repair resizes cells. At
kpn_c5 the synthesized netlist held 17.9% SLVT and the layout 9.9%. The
netlist mapped for 950 ps holds 11,765 SLVT cells of 61,844 (19.0%), so the
synthesis alone stays 6 points under the cap, and the cap binds only if the
layout's repair must add SLVT cells on a large scale.

Faster cells shorten the short paths too, so every upsizing and Vt swap can
take hold slack at FF. Hold is repaired after the clock tree at both corners
in func mode with a 25 ps margin and in shift mode with a 15 ps margin, over
every path of the mode, the flop-to-flop scan paths included. After routing,
the repair on extracted wires mends setup and hold together at both corners,
and the ECO stage, the last change to the layout, repairs shift-mode hold
with a 10 ps margin while it keeps setup. Each margin comes on top of the
10 ps hold uncertainty. The sign-off judges hold at every corner in both
modes. The scan shift simulation has no cell delays and does not judge hold.

17.6 Power and IR drop
----------------------

Switching power grows with the clock rate, by 5.3% at the same activity, and
the added cells of the faster netlist add to it. Leakage grows with the LVT
and SLVT cells that replace RVT ones. The macro powers that the sign-off uses
for IR analysis are fixed by the requirements (section 12) and are the same
for both grades, although the memories also switch 5.3% faster at the speed
grade. The grade's power and IR figures come from its sign-off run at the
sustained workload's activity and are estimates, as in section 12.

17.7 Verification and sign-off
------------------------------

The grade is signed off by the installed signoff command with its own
configuration, the level kpn_c5_1g05. It has the modes, constraints, macro
models, scan and crossing declarations and planted faults of kpn_c5, and the
limits of this section: clk at 0.95 ns, every other clock and port entry of
kpn_c5, and goals of 5 array columns, at most 4,096 tile cycles, a latency
spread of 0, a die of at most 34,304 um2 and a whole-tile 4K30 frame share of
at most 1.0, which the sign-off computes from the bench's tile cycles and the
period. The testbench, the unit benches at C = 5 and the four-state reset
simulation are those of kpn_c5, because the RTL and its define are the same
and none of them depends on the period. For the grade, ``make signoff`` runs
the whole sign-off and the project's own checks: floorplan and scan, the
proof of the final netlist, Vt mix, the clock report, the stall report, scan
shift through every chain and the four-state reset simulation. Continuous
integration runs its function checks, its flow through placement with the
floorplan and scan check and the early sign-off, and the equivalence proof of
its placed netlist, beside the two other levels.

17.8 Closure
------------

The grade closed at the first attempt, with synthesis mapped for 950 ps and
every other setting of kpn_c5. The flow's figures at SS are given below,
with hold at FF. Placement and the clock tree are timed on estimated wires,
the final layout on the sign-off's extraction (run record "15 First layout
of kpn_c5_1g05").

====================  ==========  ==========
Stage                 WNS (ps)    Hold (ps)
====================  ==========  ==========
Placement, repair     +18.1       n/a
Detailed placement    +13.2       n/a
Clock tree            +8.3        +19.4
Global route          +10.2       +16.3
Final                 +11.3       +23.2
====================  ==========  ==========

Placement thus came within 5% of the period with margin. The path classes of
the grade's own layout are compared below with those of kpn_c5's layout timed
at 0.95 ns, setup at SS and hold at FF, in ps.

===============  ================  ================  ==========
Class            kpn_c5 layout     Grade's layout    Hold, FF
                 at 0.95 ns        at 0.95 ns
===============  ================  ================  ==========
Softmax taps     -33.0             +11.3             +23.7
Softmax divide   -22.8             +31.4             +24.6
Requantizers     -18.4             +24.5             +23.7
Column adders    -23.0             +40.6             +24.4
Kernel sum add   +8.3              +47.6             +30.0
Stall            +153.7            +188.1            +37.4
SRAM reads       +356.7            +338.5            +162.0
SRAM inputs      +238.2            +268.3            +24.3
Stream inputs    +75.1             +102.3            +27.9
Stream outputs   +103.8            +118.2            +64.9
APB (pclk)       +4,134.9          +3,981.7          +38.3
Other clk paths  -17.0             +30.6             +24.0
===============  ================  ================  ==========

The worst tap path is now 28 cells with 26 of them SLVT, against a ripple of
13 full adders, 11 of them LVT, at kpn_c5, and its cells take 842.5 ps in place of about
890 ps. Synthesis reached the other classes in the same way, so sizing, Vt
repair and the RTL were left as they were. The synthesized netlist has
61,844 cells, 3,330 (5.7%) more than kpn_c5's, and starts at 55.0%
utilization in the inherited outline. The final layout holds 11.5% SLVT
cells, under the cap of 25%. The sign-off figures of the grade are given in
the Basilisk-KPN release datasheet.

18 Output-start slip status (ECO level)
=======================================

18.1 Level
----------

The five-column grade of section 16 gets a sticky status bit that tells the
ISP when a tile's output started later than the constant output start. The
change is made as a functional ECO on the released routed database of kpn_c5,
so the released RTL, scripts and levels stay as they are and rebuild byte for
byte. The ECO level is named as follows.

==================================  ==============================================
Item                                Name
==================================  ==============================================
Level                               kpn_c5_eco1
Start database                      final database of kpn_c5, rebuilt from the
                                    released RTL and scripts
RTL, bench and model change         patches in eco/kpn_c5_eco1/, applied to a copy
                                    in build/kpn_c5_eco1/
Reference netlist                   the patched RTL synthesized by kpn_c5's
                                    synthesis script
Sign-off configuration              signoff/kpn_c5_eco1.toml, with the limits and
                                    die goal of kpn_c5
==================================  ==============================================

Every target of sections 2 and 16.1 holds at this level. Its own targets are
no moved start cell and at most twice the estimate of added cells in section
18.6.

18.2 Function
-------------

The register changes of the ECO level are given below. Every other register
and field, HWCFG among them, is unchanged.

==========  ====  ===========  ======  ==============================================
Register    Bit   Field        Access  Function
==========  ====  ===========  ======  ==============================================
ID          31:0  ID           RO      reads 0x4B504E02
CTRL        2     SLIP_IRQ_EN  RW      irq also follows STATUS.START_SLIP
STATUS      2     START_SLIP   RW1C    a tile's first output beat was offered later
                                       than the constant output start
==========  ====  ===========  ======  ==============================================

irq is high while (STATUS[2:0] & CTRL[2:0]) is not zero. START_SLIP is set
and cleared like FRAME_ERR, and a set in the cycle of a write of 1 wins.

18.3 Definition of a slip
-------------------------

Let t be the cycle in which a tile's last input beat is accepted (the
handshake with tlast that completes its 648 beats) and f the first cycle in
which m_axis_tvalid is high with that tile's first output beat. The output
start of the tile is f - t. At five columns it is 1,576 cycles when the array
is free and m_axis_tready stays high (section 16). A slip is a tile with
f - t > 1,576. Because the schedule counts unstalled cycles, f - t is never
below 1,576. It grows by one for each cycle in [t, f) in which the block
stalls, and by each cycle that the tile's compute start waits for the array.
Tiles dropped for a framing error have no last beat in this sense and are not
counted.

The array is busy at the tile's compute start when its last beat came less
than 4,096 cycles after the previous tile's, or when stalls delayed the
previous tile's phase C, wherever they fell. The block stalls in a cycle when
ready_q is low and the output stage holds a beat (section 8.2). A drop of
m_axis_tready therefore costs a cycle even if the stage is empty when it
starts, as soon as a beat enters the stage while ready_q is still low. The
tiles of a sustained stream are 4,096 cycles apart, so the previous tile's
last beats leave within the first 40 cycles of the next tile's window, and a
drop of tready in those cycles can slip it. A drop that no beat meets costs
nothing.

18.4 Detector
-------------

Between its last input beat and its first output beat, a tile holds an input
buffer, and a buffer is released only at the end of its tile's phase C, after
that tile's first beat (which comes about 40 cycles into phase C). So at most
two tiles are in their windows at once, one for each input buffer, and a
buffer's next tile can enter its window only after the buffer's previous tile
has left it. The loader fills the buffers alternately, starting with buffer 0
after a core reset, and the tiles leave the block in the order they were
loaded.

The detector has one slot for each input buffer and reads only register
outputs, so that neither the stall nor a port reaches it. It sees a tile's
last beat one cycle late, as the change of the loader's fill-buffer flag,
which toggles at the edge that ends cycle t, and loads that buffer's slot
counter with 2, the cycles since t. Every later cycle adds one, up to 1,577,
where the counter stops. A head flag names the slot of the next tile to start
output. A first-beat flag is set by a core reset and by the cycle after a
tile's last output beat has left (the output stage's tile-done flop), and it
is cleared when the next beat is offered. In cycle f the output stage's full
flag and the first-beat flag are both high, and the head slot's counter holds
min(f - t, 1,577). The tile has slipped exactly when f - t >= 1,577, that is
when the counter is at its limit. The detector then sends one event, and the
head flag moves to the other slot.

This is exact for every pattern of arrivals and stalls, because each slot
holds at most one tile in its window, the head follows the load order, and
the counter counts cycles, stalled or not. The next tile's first beat comes
at least 1,536 cycles after the previous tile's last pair, so the first-beat
flag is always set again before it. An eleven-bit counter stopped at 1,577
never wraps, however long the output waits. The detector's flops therefore
take the ungated clk and sit behind no clock gate that the stall closes. A
core reset clears the counters and the head flag and sets the first-beat
flag, so a tile that rst_n cuts before its first beat sends nothing, and the
first tile after the reset is judged against slot 0.

Events for two tiles are at least 4,096 cycles apart, because the next tile's
first beat follows the end of the previous tile's phase C by phases A and B.
That is far longer than the crossing's round trip of about 3 pclk and 3 clk
cycles, so no slip event merges with another.

18.5 Crossing and resets
------------------------

The slip event crosses to pclk through a second instance of the acknowledged
toggle crossing of FRAME_ERR (section 9.2). The core side changes its toggle at
the clk edge that ends cycle f, the two flops of the pclk synchronizer take it
at the first and second rising edges of pclk after that edge, and
STATUS.START_SLIP is set at the third. The bit is therefore set at the latest
at the third rising edge of pclk after the clk edge that ends cycle f, at most
30 ns after that edge at the nominal clocks. As for the resets in section 9.3,
the count may be one edge later if the first of these pclk edges samples the
toggle while it changes. irq follows at the next pclk edge. The APB
side takes an event only while neither presetn nor its view of rst_n holds it
in reset, so the toggle that a core reset clears is never taken as an event.
This relies on the core side clearing its toggle within one pclk period of
rst_n falling (5 clk cycles against 10 ns), so that the cleared toggle leaves
the pclk synchronizer no earlier than the APB side's view of the reset.

=================  ================================================================
Reset              Effect on a slip
=================  ================================================================
rst_n alone        clears the detector and the crossing. Tiles in flight are
                   dropped and never set the bit. STATUS.START_SLIP keeps its
                   value. A slip whose first beat was offered at least 4 pclk
                   cycles before rst_n falls has set the bit. One offered later
                   may be lost, and none is seen after the reset.
presetn alone      clears STATUS.START_SLIP, CTRL.SLIP_IRQ_EN and both sides of
                   the crossing. The detector keeps running with the stream. A
                   slip whose event is in the crossing, or is sent while the
                   core side sees the APB reset, is lost. Later slips set the
                   bit again.
Both together      clear the detector, the crossing and the bit.
=================  ================================================================

18.6 Added cells
----------------

The change adds the registers and logic below. The estimate counts cells as
the sign-off counts them, without fill and decap cells.

===================================================  =========  =====
Part                                                 Registers  Cells
===================================================  =========  =====
Two slot counters of 11 bits, load, increment, stop  22         90
Fill-buffer copy, head and first-beat flags, event   3          15
Crossing, core and APB sides                         7          20
SLIP_IRQ_EN, START_SLIP, irq                         2          10
prdata bits 0 to 2 (ID, CTRL and STATUS fields)      0          45
Repair, hold and fanout buffers                      0          40
Total                                                34         220
===================================================  =========  =====

The target for cells added is therefore at most 440. Start gates that only
the old read-data and interrupt cones used are removed.

18.7 ECO method
---------------

The released layout holds no spare cells, so the ECO uses every layer below
M8. Its script works on a copy of kpn_c5's final database as follows.

1. The patched RTL is synthesized with kpn_c5's synthesis script into the
   reference netlist.
2. The changed and new registers are those of the reference netlist that the
   start database lacks, and those whose next-state logic the patch changes
   (prdata bits 0 to 2 and irq in the APB register file). Their cones are
   taken from the reference netlist and cut at register outputs and ports,
   whose names match in both netlists.
3. Each cut point is found in the start database by tracing from the named
   register or port through the repair, hold and fanout buffers that the
   start database holds, since gate and net names differ.
4. The old cones of changed registers are detached. Start gates whose fanout
   in the start database is then empty are removed, repeatedly.
5. Fill and decap cells are taken out only in windows near the cut points,
   the new cells are placed there with every start cell fixed, and the
   windows are refilled.
6. Each new flop is a scan flop in a chain of its own clock, clk flops in
   chains 0 to 6 and pclk flops in chain 7, a synchronizer's second stage
   right after its first and no chain ending on a first stage. In the
   reference netlist, synthesized before the clock tree, each new flop is on
   a clock port's net or behind a clock gate. In the start database it takes
   a leaf net of the same clock's tree that reaches the port through clock
   buffers alone for an ungated counterpart (ungated clk for the detector),
   the leaf nearest its place with room. A leaf takes at most four new sinks
   and 32 in all, so that no leaf buffer slows much, and the script fails on
   any other leaf.
7. The changed nets are routed incrementally, with the windows still open.
   Timing is repaired on the sign-off's extraction, and the buffers that the
   repair adds are placed in the windows with every start cell fixed. The
   nets are routed again, the windows are refilled, and the final timing and
   every hand-off view follow.

The chain lengths and inversion parities of the level are regenerated and
given in the Basilisk-KPN integration notes.

18.8 Frozen items
-----------------

The sign-off compares the final layout of the level with the start database
as listed below.

========================  ==========================================================
Item                      What is kept, and what the except entries cover
========================  ==========================================================
Ports, pins, pin order    every port, pin shape and pin order on each edge
Outline                   die and core
Placement                 no start cell moved. The start logic cells that the ECO
                          removes are listed one by one, each with its reason.
                          The check counts no fill or decap cell, so the ones
                          taken out of the windows need no entry, and the ECO
                          plan's report lists them
Clock tree                its cells, places and sinks. Each new flop is listed as
                          a new sink of clk or pclk
Layers M8, M9, V7, V8     the power straps and their vias
========================  ==========================================================

18.9 Timing of the new paths
----------------------------

The new clk paths start at register outputs and are short. The longest runs
from a slot counter through its eleven-bit compare and the head select into
the crossing's pending and toggle flops, about eight cells, and the
counters' increments are eleven-bit ripples of about 250 ps at SS. The
kit's clock-to-output and setup times at SS, about 60 and 30 ps, and the
wires of a few micrometres leave these paths more than 500 ps of the 1.0 ns
period with uncertainty and OCV. The detector reads neither the stall nor a
port. The pclk paths meet their 10 ns period with large margin. Hold at FF
binds on the fill-buffer copy, which takes a loader flop's output straight,
and on the scan hops into and out of each new flop. The repair after routing
reads the sign-off's extraction and repairs them with the hold margin of the
released flow. The figures of the final layout are given in the
Basilisk-KPN release datasheet.

18.10 Verification
------------------

At the ECO level the testbench takes the bench patch of eco/kpn_c5_eco1 and
has twelve runs, the eleven of section 14.2 and the run slip. In every run it
measures each tile's output start f - t and keeps a model of
STATUS.START_SLIP, which it checks on every STATUS read and, while
CTRL.SLIP_IRQ_EN is the only enable, on irq at every pclk edge. The model
expects the bit from the third rising edge of pclk after the clk edge that
ends cycle f, the bound of section 18.5, and fails on a STATUS read or irq
after that edge that misses it. It follows section 18.5 at each reset. Where that section allows either outcome, the
next read decides it and every later read must agree. The paced run must
never see the bit set. The runs are listed below where they differ from
section 14.2.

=============  =================================================================
Run            Covers at the ECO level
=============  =================================================================
slip           a tile 3,000 cycles after the previous one (start 2,672), tready
               drops of 1, 2 and 8 cycles on a waiting beat (starts 1,577,
               1,578 and 1,584), drops that delay no first beat, a tile
               dropped for a framing error, two late tiles in a row cleared by
               a write of 1 between them with irq seen each time, and a write
               of 1 swept over the pclk edge of a new event
core_reset     rst_n at its minimum with the bit set, which keeps it, then
               rst_n 3 clk cycles after a late first beat, then a slip after
               the reset. Then rst_n at its minimum falling a quarter clk
               cycle into each cycle from f to f + 44 of a late first beat,
               the phase of pclk to cycle f moving by one clk cycle from one
               offset to the next, with the outcome of section 18.5 checked
               at each (set from f + 40 on, either before) and reads showing
               no slip after the reset. Then rst_n, in the first and in the
               eighth clk cycle after a pclk edge, after a slip whose bit was
               set and cleared by a write of 1, which must leave the bit
               clear, and a slip that leaves the block
apb_reset      presetn clears a set bit, and presetn 3 clk cycles after a late
               first beat loses that slip, then a slip after the reset
both_resets    both resets at rst_n's minimum 3 clk cycles after a late first
               beat, the bit reading 0 after release, then a slip
=============  =================================================================

A write of 1 that completes at the pclk edge where the bit is set leaves it
set, and one that completes an edge later clears it like any write of 1. The
slip run checks both. Each reset run reads a register in the first pclk cycle
after each reset ends. The ECO level's bench was seen to fail on three broken
copies of the patched RTL (the detector's limit one cycle late, a write of 1
winning over a set, no event sent).

In the rst_n sweep of the run core_reset, a slip was lost where rst_n fell
before the first pclk edge after the clk edge that ends cycle f, and set
otherwise (lost at offsets 0 to 5 and 10, set at 6 to 9 and from 11 to 44).
Both outcomes occur, and every loss lies in the window where section 18.5
leaves the outcome free. The run core_reset was seen to fail on broken copies
of the patched RTL in which the core side keeps its toggle through rst_n, the
view of rst_n clears START_SLIP, or the APB side of the crossing ignores its
view of rst_n or takes an event while that view holds it in reset. The runs
slip and core_reset fail on a copy that sets the bit one pclk edge later.

19 Leakage recovery of the five-column grade
============================================

19.1 Level
----------

The ISP carries two instances of the block, and its leakage budget is the
reason for the SLVT cap of section 2. The level kpn_c5_lp lowers the leakage
of the five-column grade by raising the threshold voltage of logic cells that
have slack to spare after routing. It is made on the routed database of
kpn_c5_eco1, so it keeps STATUS.START_SLIP and ID 0x4B504E02, and it changes
no function, wire or cell position.

==================================  ==============================================
Item                                Name
==================================  ==============================================
Level                               kpn_c5_lp
Start database                      final database of kpn_c5_eco1, rebuilt from
                                    the released RTL, patches and scripts
RTL, bench and reference netlist    those of kpn_c5_eco1, unchanged
Recovery scripts                    eco/kpn_c5_lp/
Build folder                        build/kpn_c5_lp
Sign-off configuration              signoff/kpn_c5_lp.toml, with the limits and
                                    die goal of kpn_c5
==================================  ==============================================

Every target of sections 2 and 16.1 holds at this level. Its own targets are
given in section 19.2, and no start cell is moved, added or removed.

19.2 Target
-----------

The sign-off power analysis of kpn_c5_eco1 at SS on the workload gives
32.13 mW, of which 1.347 mW is leakage. The instance table of that analysis
splits the leakage as follows.

=======  ===========  ============  ==========================================
Vt       Logic cells  Leakage (mW)  Share of standard-cell leakage
=======  ===========  ============  ==========================================
SLVT     7,270        0.432         62%
LVT      13,858       0.175         25%
RVT      52,357       0.095         14%
Macros   5            0.645         views of the memories, fixed
=======  ===========  ============  ==========================================

The level must reach leakage_power_mw at most 1.05 and power_mw at most 31.8.
The macros keep their 0.645 mW, so the logic cells must fall from 0.702 to at
most 0.405 mW, a saving of at least 0.297 mW, and the total power must fall by
at least 0.33 mW. Averaged over their leakage states in the kit's Liberty at
SS, an LVT cell leaks about 16% of its SLVT counterpart and an RVT cell about
14% of its LVT counterpart. Stepping every SLVT cell to LVT would therefore
save at most 0.363 mW and every LVT cell to RVT at most 0.151 mW. A step slows
a cell by about 17% (SLVT to LVT) and 22% (LVT to RVT).

The start database was timed on the sign-off's extraction at SS in func mode.
The worst setup slack through a cell, over the paths through its outputs, is
distributed as follows.

=======  ===============  ===============  ================  ================
Vt       At least 30 ps   At least 50 ps   At least 100 ps   At least 200 ps
=======  ===============  ===============  ================  ================
SLVT     99%              63%              17%               1%
LVT      99%              87%              41%               5%
RVT      100%             99%              89%               63%
=======  ===============  ===============  ================  ================

Most SLVT cells can thus take one step, and many LVT cells a second one. The
recovery must step about 80% of the SLVT leakage to LVT and a part of the LVT
cells to RVT to reach the leakage goal. The power goal needs about 0.03 mW
more than the leakage goal, which further steps and the lower internal energy
of the slower cells must give.

19.3 Candidates
---------------

Every logic cell of the start database is a candidate, flops included, except
the cells below.

+------------------------------------+------------------------------------------------+
| Excluded cells                     | Reason                                         |
+====================================+================================================+
| Clock network: tree buffers and    | frozen with the clock tree; a step would move  |
| inverters, clock gates, and every  | insertion delay and skew                       |
| combinational cell with an input   |                                                |
| on a clock net, traced from clk    |                                                |
| and pclk through every cell but a  |                                                |
| flop or a macro                    |                                                |
+------------------------------------+------------------------------------------------+
| Both flops of each of the 12       | a higher Vt lengthens their resolution time    |
| two-flop synchronizers (stage1_q   |                                                |
| and stage2_q of the reset and bit  |                                                |
| synchronizers, 24 flops)           |                                                |
+------------------------------------+------------------------------------------------+
| Tie cells                          | no delay to trade, negligible leakage          |
+------------------------------------+------------------------------------------------+
| Tap, fill and decap cells          | physical only                                  |
+------------------------------------+------------------------------------------------+
| Memories                           | macros                                         |
+------------------------------------+------------------------------------------------+

19.4 Steps and their order
--------------------------

Steps go SLVT to LVT and LVT to RVT. The kit's SRAM flavour is not used,
because every script that reads cell views (flow, final timing, stall, clock
and path reports, scan cell models, GDS merge, equivalence libraries,
standalone SDC and read-back, Vt mix) knows three flavours, and the goal needs
no fourth. A Vt step keeps the footprint and every pin shape, so it moves no
cell and no wire, and the extraction of the start database holds for every
round.

The recovery works in rounds, each timed in four sessions (SS and FF, func and
shift) on the sign-off's extraction. Every path has a budget of its slack at
SS in func mode above the 5 ps floor. The candidates whose next step is
allowed are ranked by leakage saved per ps of delay added, and each is taken
in that order if the largest charge of any path through it, its own step
included, stays within the worst slack through the cell less the floor and a
proposal margin of 2 ps. The
largest charge into and out of every cell is kept for the netlist's timing
graph and carried forward and back from each step taken, so every path through
a stepped cell is covered without listing paths, and every path through the
cell has at least that worst slack. A step's delay increase is the cell's own
delay on its worst path scaled by its cell type's delay ratio between the two
flavours, taken from the kit's Liberty at SS (from 12% to 35%, where a flat
17% would understate an AOI gate or a flop's clock-to-output), and by a
factor of 1.6 for the slower transition that the cell passes to the cells it
drives. The factor is the 90th percentile of the measured over the estimated
slowdown of the paths of a trial round, whose median was 1.23. A flop's step
is charged with its clock-to-output increase on the paths it launches and its
setup-time increase on the paths it captures. The ranking uses the cell
type's leakage averaged over its states.

A step is proposed only if, at the same time, the hold slack of every pin of
the cell at FF and SS in both modes, less the flop's hold-time increase for a
register, stays above the floor, and the slew at its outputs, scaled by the
same delay ratio, stays within the limit of section 19.5. Once a round keeps
fewer than 1,000 steps, the rounds go on with the median factor of 1.25,
guarded by the take-back of section 19.5. They stop when a round keeps fewer
than 50 steps, when a round is dropped, or after twelve rounds.

19.5 Acceptance rule
--------------------

A step is kept only if, on the sign-off's extraction with its 5% derates,
both conditions below hold in func and in shift.

- Every endpoint that the cell launches or feeds keeps at least 5 ps of setup
  slack at SS, and at least 5 ps of hold slack at FF and at SS, or its start
  slack where that is less. For a register this includes its own D, SI and SE
  checks, because no path runs through a register and a higher Vt raises its
  setup and hold times.
- Every pin that the step drives or loads stays within Liberty's transition
  and capacitance limits with the flow's slew margin of 15% (272 ps of the
  320 ps limit), judged with scan_en and scan_mode released from case
  analysis, since the case analysis hides the scan-enable tree. A pin that is
  above 272 ps in the start database (47 pins, the worst at 285 ps) must get
  no worse.

After each round every session is timed again. At an endpoint that fails,
every step of the round on its five worst failing paths is taken back, the
endpoint register's own step among them. At a pin that fails, the round's
steps of its driver and of the cells it loads are taken back. A step of an
earlier round on such a path goes back to the start cell. The sessions are
then timed again, and the take-back repeats until every endpoint and pin meets
the rule. A round that four take-backs leave failing is dropped, and the
recovery ends on the last round that met the rule. The level is written only
from a timing of all four sessions that meets it.

19.6 Downsizing
---------------

Downsizing is not used at this level. A smaller drive moves its pins, so its
nets would need new routing and a new extraction, which the frozen wiring of
section 19.7 and the timing of section 19.4 on the start database's
extraction do not allow. The goals of section 19.2 are planned on Vt steps
alone.

19.7 Frozen items
-----------------

The sign-off compares the final layout of the level with the final database of
kpn_c5_eco1 as listed below. The level's own goals are no cell moved, added or
removed.

========================  ==========================================================
Item                      What is kept
========================  ==========================================================
Ports, pins, pin order    every port, pin shape and pin order on each edge
Outline                   die and core
Placement                 every cell in its place, none added or removed
Clock tree                its cells, places and sinks
Logic                     every cell and connection; only cell sizes differ, which
                          covers the Vt steps
Layers M8 and M9          the power straps and their vias (V7, V8)
========================  ==========================================================

19.8 Hand-off views
-------------------

The LEF, pins and outline of kpn_c5_lp equal those of kpn_c5_eco1 and kpn_c5,
so the level drops into the same place in the ISP. Its Liberty view of each
corner, netlist, SPEF, GDS and standalone SDCs are its own, because the steps
change the delays of the paths to and from the ports. The registers, the
chains, their lengths and parities, and the clock tree are those of
kpn_c5_eco1.

19.9 What the ISP changes
-------------------------

An ISP that takes kpn_c5_lp in place of kpn_c5_eco1 swaps the Liberty views,
netlist, SPEF and GDS and keeps its floorplan, pins, clocks, constraints and
software. Its power budget falls by the figures of the release datasheet, for
each instance.

19.10 Verification
------------------

The level takes the bench, function checks and reference netlist of
kpn_c5_eco1. The sign-off proves the final netlist against that reference
netlist, runs the bench on it, and judges timing, electrical limits, power,
IR and the frozen items. Every own check of kpn_c5_eco1 runs at this level on
its final database: floorplan and scan, the final-netlist proof against the
patched RTL, Vt mix, clock report, stall report, scan shift through every
chain and the four-state reset simulation. The recovery report gives leakage
by Vt and by unit before and after, the count of each step, the setup-slack
histogram of the stepped cells and the worst register checks after each
round, and it fails on a step of an excluded cell.

The planted faults of the level, besides those of kpn_c5_eco1 that apply, are
given below.

===============================================================  ==============================================
Fault                                                            Caught by
===============================================================  ==============================================
A synchronizer flop stepped up                                   recovery report
A clock-tree buffer swapped                                      frozen clock tree
The scan-enable drivers stepped up one Vt                        electrical limits with scan released
The cells of the worst register to register path stepped to RVT  setup slack
===============================================================  ==============================================

20 Spare cells of the recovered grade
=====================================

20.1 Level
----------

The released layouts hold no spare cells, so any change after a tape-out of
their base layers would need a full new set of masks. The level kpn_c5_sp
adds clusters of spare cells to the routed database of kpn_c5_lp, in its
fill, so that a small fix can later be made in the metal layers alone. No
cell of kpn_c5_lp moves, goes or changes, and the function is that of
kpn_c5_eco1.

==================================  ==============================================
Item                                Name
==================================  ==============================================
Level                               kpn_c5_sp
Start database                      final database of kpn_c5_lp, rebuilt by make
                                    from the released inputs, never edited in
                                    place
RTL, bench and reference netlist    those of kpn_c5_eco1, unchanged
Spare-cell scripts                  eco/kpn_c5_sp/
Build folder                        build/kpn_c5_sp
Sign-off configuration              signoff/kpn_c5_sp.toml, with the limits and
                                    goals of kpn_c5_lp, no start cell moved,
                                    removed or resized and at most 1,300 cells
                                    added
==================================  ==============================================

Every target of kpn_c5_lp holds at this level, its leakage and power goals
(1.05 and 31.8 mW at SS on the workload) included.

20.2 Kinds of change and the cluster mix
----------------------------------------

The changes that a block of this kind most often needs after tape-out are
small control fixes: a status or enable bit and its read-back, a qualifier
added to a condition, a decode term, a sticky bit with its set and clear,
an inverted polarity, a mux input, and a late path that wants one more
buffer. Each cluster carries the cells for one such change:

================  =====  ============================================================
Cell (RVT)        Count  Used for
================  =====  ============================================================
SDFHx1            2      a new status or enable bit; the scan flop of the design,
                         so that a used spare stays in full scan
NAND2x1           2      decode terms, qualifiers, an AND with an inverter
NOR2x1            2      decode terms, an OR with an inverter, a set-wins-over-clear
                         term
INVx2             2      polarity fixes, inverter pairs for delay
AOI22x1           1      a two-input mux or a set and hold term in one cell
OAI22x1           1      the dual of AOI22, a read-back term
XOR2x1            1      a compare bit, a toggle, a polarity set by a signal
BUFx4             1      a long or late net
TIELOx1           1      the tie of the cluster's inputs
================  =====  ============================================================

That is 12 spare cells and one tie cell, 13 in all. Drives of 1 or 2 keep
the spares' input loads small for the nets an ECO joins them to, and the
buffer of drive 4 can drive a net across a cluster pitch. The tie cell is
part of the cluster and is never used as a spare.

20.3 Grid and distance
----------------------

Target: no logic cell lies farther than 20 um (Manhattan) from a whole
cluster, that is, from the farthest cell of some cluster. Distances are
taken between cell centres.

The cluster sites form a staggered grid over the standard-cell area: rows
16 um apart, sites 32 um apart along a row, every other row shifted by 16
um. Every point of the plane then lies within 16 um (Manhattan) of a site,
which leaves 4 um for the spread of a cluster's 13 cells around its site.
A site that falls inside a macro or its halo is dropped. With about 23,600
um2 of standard-cell area and 512 um2 per site, the grid holds 46 sites.

Each cluster's cells are packed into the free rows nearest its site, and a
logic cell is in reach when it lies within 19.5 um of every cell of some
cluster, 0.5 um inside the target. Logic cells along the macro edges and in
the channels between macros are out of reach of the grid, so sites are
added one at a time where they bring the most such cells into reach, until
none is left. The legalizer of the routed database keeps the new pins clear
of the wires already there and moves some spares a few rows from their
planned places, up to 8 um. The same rule is then applied to the legal
places, and further clusters are added and legalized until every logic
cell is in reach; the stage fails after three such passes. The count rose
from the estimate of about 50 clusters and 650 cells to the figures of the
release datasheet (70 clusters and 910 cells in the first build), inside
the 1,300 that the level's goal allows.

20.4 Ties and outputs
---------------------

Every spare input is tied low through the cluster's TIELOx1: the inputs of
the logic spares, and the data, scan-in, scan-enable and clock pins of a
spare flop that is not stitched into a chain. A tied-low NAND2, NOR2, INV,
AOI22 and OAI22 drive 1, XOR2 and BUF drive 0, and a flop with a tied clock
holds whatever it powered up with. Every spare output is left open, but for
the QN of a chained spare flop, which drives the scan input of the next flop
of its chain and nothing else. No spare pin connects to a functional net.

20.5 Spare flops, clocks and chains
-----------------------------------

The clusters nearest the APB unit's control registers, three of them, hold
pclk flops: each of their spare flops has its clock pin on the nearest leaf
net of the pclk tree that reaches the pclk port through clock buffers alone,
with at most four new sinks on a leaf, and is stitched into chain 7 next to
the chain-7 flop nearest it. Its scan-enable pin joins the scan-enable net of
that neighbour and its data pin is tied low. A later ECO that uses one of
these six flops changes only its data pin's net: it gets a pclk register in
chain 7 with no new clock sink and no chain change.

The other clusters' spare flops are clk flops. In the start database, 11 of
the 587 clk leaves reach the clk port through buffers alone, with 70 sinks,
all but two of them between x = 113 and 152 um; every other clk register
sits behind a clock gate that the stall closes. A clk spare flop either sits
on an ungated clk leaf, at most four on a leaf, each a listed new sink,
stitched into a clk chain, or has its clock pin tied and stays off the
chains. The choice was made from a measurement (eco/kpn_c5_sp/leaf_load.tcl):
the start database was timed at SS in func mode on the sign-off's
extraction with four SDFHx1 clock pins joined to each of the 11 ungated clk
leaves at the leaf driver, the leaf wires left as extracted.

=====================================  ==============  ==============
Figure                                 Without spares  Four per leaf
=====================================  ==============  ==============
clk endpoints within 15 ps of setup    495             497
Worst clk setup slack                  5.1 ps          5.1 ps
Clock arrival at the leaves            243.7-260.5 ps  246.6-263.0 ps
Largest arrival change on a leaf       --              +9.7 ps
Largest endpoint slack change          --              -6.6 ps
=====================================  ==============  ==============

No endpoint fell below the 5 ps floor, but the leaf loads moved the clock
arrival at their registers by 2 to 10 ps and brought two endpoints of the
loader's state register (u_loader.state_q) from above 15 ps to 8.4 and
11.4 ps, with the wire of the new sinks and the hold side at FF still
unmeasured. A spare on one of these leaves would also be of use only to an
ECO next to the APB unit and the output stage. Every clk spare flop
therefore has its clock pin tied and stays off the chains, and chains 0 to
6 keep their lengths.

A clk spare flop with a tied clock is kept out of every chain. A later ECO
that uses one joins its clock pin to a leaf of its domain, which is a new
clock sink to be listed, and stitches it into a chain of that clock, which
changes that chain's length; the chain lengths given in the integration
notes are then regenerated.

A chained spare flop loads its scan-enable branch. The slew at each chained
spare's scan-enable pin is judged at SS with scan_en and scan_mode released
from their case analysis, as at kpn_c5_eco1, by an own check of the level
(make se-slew), which fails above the kit's 320 ps limit.

20.6 Threshold voltage
----------------------

Every spare and tie cell is RVT, the lowest-leakage flavour that the block
uses, following the Vt rule of kpn_c5_lp. An LVT spare is allowed only where
a measured clk fix needs it; none does at this level. The spares add no
SLVT cell.

20.7 Stage
----------

The stage is one script on a copy of kpn_c5_lp's final database. Fill and
decap cells are taken out and placed again over the whole core, as at
kpn_c5_lp; the sign-off's placement comparison and cell counts take neither
as start or added cells.

1. The cluster sites of section 20.3 are computed from the start DEF and the
   netlist, and the spare cells are created at them.
2. The fill and decap cells are taken out, the spares are legalized with
   every start cell locked, and the sites are checked against the distance
   target.
3. Ties, the APB spare flops' clocks, scan-enable and chain positions are
   connected, and the chain file of the level is written.
4. Clusters are added where the legal places leave logic cells out of
   reach, as section 20.3 describes.
5. The nets that the edits touched (tie nets, the pclk leaves that take new
   sinks, the split chain-7 scan nets) are routed incrementally.
6. The fill is placed again, and the final database, netlist, parasitics,
   GDS and every hand-off view of kpn_c5_lp follow, with the standalone SDCs
   read back.

A hold miss on a split scan hop is fixed with a buffer from the kit,
counted as an added cell; timing is otherwise not repaired, since no start
cell may change.

20.8 Spare report
-----------------

The project's spare report reads the final DEF and netlist. It lists each
cluster with its site and its cells with their places, and for each unit
(the first level of the hierarchy) the largest and the 95th-percentile
distance from the unit's registers to the nearest whole cluster, with the
delay at SS of a spare NAND2x1 driving a wire of that length into a spare
NAND2x1. It fails on a spare input that is not on a tie net (at kpn_c5_sp,
chained flops' scan and clock pins aside), on a spare output that drives any
net other than the next scan input of its chain, and on a missing or
doubled cluster cell. At kpn_c5_mo1 it takes the used spares from the ECO
plan's list and fails where any other spare's connections differ from
kpn_c5_sp.

20.9 Frozen items
-----------------

The sign-off compares the final layout with kpn_c5_lp's final database.

========================  ==========================================================
Item                      What is kept, and what the except entries cover
========================  ==========================================================
Ports, pins, pin order    every port, pin shape and pin order on each edge
Outline                   die and core
Placement                 no start cell moved or removed (the check counts no fill)
Clock tree                its cells, places and sinks. The spare flops are new
                          registers, each excepted (the six APB ones are new pclk
                          sinks, the others have tied clocks)
Logic                     every start cell and connection. The six chain-7 flops
                          whose scan input now comes from an APB spare are
                          excepted; scan shift through chain 7 covers those hops
Layers M8, M9, V7, V8     the power straps and their vias
========================  ==========================================================

20.10 Spare-cell list
---------------------

The integration team gets views/spare_cells.txt beside the other hand-off
views: one line per spare with its cluster, instance, cell, place,
orientation, clock (pclk leaf net, or tied) and chain position, and one line
per tie cell. An ECO picks spares from it nearest first, joins their inputs
to the nets it needs after cutting them off the tie net, and leaves every
spare it does not use as it is.

20.11 Figures
-------------

The figures of the final layout (spare count, distances, timing, leakage
and power with the spares) are given in the Basilisk-KPN release datasheet
and its run records.

21 Metal-only ECO: weight-command completion event
==================================================

21.1 Level and function
-----------------------

A weight command clears WM_BUSY within the bound of the Basilisk-KPN interface
specification, section 5.3, but a command pending during output backpressure
waits until the stall ends, and software can only poll STATUS.WM_BUSY. The
level kpn_c5_mo1 adds STATUS.WM_DONE, CTRL.WM_IRQ_EN and ID 0x4B504E03
(Basilisk-KPN interface, section 5.2), made from spares of kpn_c5_sp and new
wiring only.

==================================  ==============================================
Item                                Name
==================================  ==============================================
Level                               kpn_c5_mo1
Start database                      final database of kpn_c5_sp
RTL and bench                       kpn_c5_eco1's patched copy with the patches
                                    of eco/kpn_c5_mo1 applied after its own
Reference netlist                   the patched RTL synthesized with kpn_c5's
                                    synthesis script
Build folder                        build/kpn_c5_mo1
Sign-off configuration              signoff/kpn_c5_mo1.toml, with the limits and
                                    goals of kpn_c5_lp and no cell added,
                                    removed, moved or resized
==================================  ==============================================

21.2 Function
-------------

In the APB register file (pclk domain, reset by the APB reset alone):

- wm_done_q is set at the pclk edge at which busy falls, that is when the
  command crossing completes or is cancelled by the core reset as seen from
  pclk, and not when the APB reset clears it. A completed write of 1 to
  STATUS bit 3 clears it, unless it is set at the same edge.
- ctrl_q gains bit 3, written and read back like bits 0 to 2.
- irq_q follows the OR of (STATUS[3:0] & CTRL[3:0]).
- STATUS reads wm_done_q in bit 3, CTRL reads ctrl_q[3] in bit 3, and ID
  reads 0x4B504E03.

Changed registers: two new ones, u_apb.wm_done_q and u_apb.ctrl_q[3], and
the next-state logic of u_apb.irq_q, u_apb.prdata_q[0] and u_apb.prdata_q[3].
eco/kpn_c5_mo1/changed_registers.txt lists them, and the stage checks the
list against the reference netlist.

21.3 ECO method
---------------

1. The reference netlist and kpn_c5_sp's final netlist are simulated side by
   side from equal random register states and inputs (2,048 patterns, in
   segments of different densities of ones, with scan held off). The stage
   fails where a register outside the list differs, or where the list and the
   two netlists disagree on which registers are new. A listed register whose
   difference is too rare for the patterns (prdata_q[3], which needs a STATUS
   or CTRL read with a new bit set) is left to the proof.
2. For each changed register, the reference cone is cut at the nets that have
   an equal net (by simulation, then by proof) in the start netlist, and at
   register outputs and ports. The changed register's old data-pin net is a
   cut point too, so that a change such as the ID bit becomes one term added
   to the old next state rather than a new read mux. What lies between the
   cuts and the register's data pin is mapped onto the spare kinds (NAND2,
   NOR2, INV, AOI22, OAI22, XOR2, BUF) and each gate is given the nearest
   free spare of its kind, nearest first, counted from the register end. A
   new register takes a free APB spare flop; where the reference register
   sits behind a clock gate, its enable is built into the data pin as a hold
   term, since the spare's leaf is ungated. The patch is mapped by synthesis
   with every cell but the spare kinds marked dont-use, and a gate takes the
   nearest free spare of its kind to the cells it drives, so that a patch
   larger than the APB clusters spills into the next clusters. The pclk
   paths have about 10 ns, so a spare 50 um away costs no timing.
3. The data pins of the changed registers are cut from their old nets, the
   used spares' inputs are taken off their tie nets and joined to the cut
   points, and the old cone of a changed register stays in place with its
   output unread where nothing else reads it.
4. The changed nets are routed again incrementally. No cell is added,
   removed, moved or resized, and the fill is not touched. A path that misses
   timing is fixed by routing, or by a spare buffer or a spare inverter pair.
5. The stage writes the list of used spares (build/kpn_c5_mo1/reports/
   used_spares.txt), the changed-register list of the level and the level's
   own spare list, in which each used spare is marked with the net it now
   drives, so that the next ECO does not take it.

The final netlist is proved equal to the reference netlist, as at
kpn_c5_eco1.

21.4 Frozen items
-----------------

========================  ==========================================================
Item                      What is kept
========================  ==========================================================
Ports, pins, pin order    every port, pin shape and pin order on each edge
Outline                   die and core
Base layers               the same cells in the same places, fill too
Placement                 no cell moved or removed
Clock tree                its cells, places and sinks, with no except entry: the
                          new registers are APB spare flops already on pclk leaves
Layers M8, M9, V7, V8     the power straps and their vias
========================  ==========================================================

Logic is not kept, since the function changes; equivalence with the patched
RTL stands for it.

21.5 Changed mask layers
------------------------

The GDS of kpn_c5_sp and kpn_c5_mo1 are compared layer by layer, shape by
shape, after both are flattened. The layers whose shapes differ are the masks
that the ECO changes. Every base layer (wells, diffusion, gate, the cells'
local interconnect and contacts, V0 and M1) must be identical, or the
comparison fails. The comparison is seen to fail on a GDS with one cell
moved.

21.6 Verification
-----------------

The bench patch of eco/kpn_c5_mo1 tests a write and a read completing (with
WM_RDATA holding the word once WM_DONE is seen), a cancel by rst_n, a command
dropped by presetn, rst_n and presetn in either order, a write of 1 in the
cycle of a set, irq with and without WM_IRQ_EN, and ID with HWCFG unchanged.
A separate bench checks that the other levels read both new bits as 0.
Mutants of the new logic run in CI. The sign-off runs the bench on the final
netlist, proves it against the reference, and judges timing, power and the
frozen items. Every own check of kpn_c5_lp runs at this level, with the
spare report and the changed-mask comparison.
