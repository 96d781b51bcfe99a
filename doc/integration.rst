==============================
Basilisk-KPN integration notes
==============================

1 Deliverables
==============

Basilisk-KPN is delivered as a flat hard block for ASAP7, to be placed twice in
the ISP, once in each camera pipe. Each instance needs its own APB address
range, interrupt line and reset pins, and the instances share no logic. Its
behaviour at the ports and registers is defined in the Basilisk-KPN interface
specification, and its design in the Basilisk-KPN block specification. The
views below are handed to the ISP integration team, and the repository's build
makes all of them from a clean checkout.

=========  ===================================================================
View       Content
=========  ===================================================================
GDS        the routed block with the five SRAM macros merged in
LEF        abstract with pin shapes, M9 supply pins and routing obstructions
Liberty    timing model of the block, one for each corner (SS, 0.63 V,
           100 C and FF)
Netlist    routed Verilog netlist, with the SRAM macros as instances
SPEF       parasitics of the routed block, one for each corner
SDC        block constraints, one for each mode (func and shift)
=========  ===================================================================

The macros are the kit's ASAP7 SRAM macros (fakeram_256x128, fakeram7_256x256
and fakeram_256x64). A flat analysis from the netlist and SPEF needs the kit's
LEF and Liberty views of these macros, which are typical only. Simulation of
the netlist needs a behavioural model of each macro that overwrites on write,
because the kit's own models write by OR.

2 Clocks and resets
===================

2.1 Clocks
----------

Each instance needs the clocks below. The two clocks have no phase or frequency
relationship, and the two instances may share them.

=====  =========  =========  =================================================
Clock  func mode  shift      Use
=====  =========  =========  =================================================
clk    1.0 GHz    100 MHz    streams, compute, SRAM macros
pclk   100 MHz    100 MHz    APB slave and its interrupt, asynchronous to clk
=====  =========  =========  =================================================

The block has no asynchronous reset. Both clocks must run while either reset is
asserted, because each domain also follows the other domain's reset and nothing
is cleared without a clock edge.

2.2 Resets
----------

rst_n resets the core and presetn resets the APB registers. Both are active low
and may be driven from any clock or none. They are synchronized inside the
block at both assertion and release, so they need no timing relative to clk or
pclk. Each must be held low for at least the time below.

=========  ===================  ===========
Reset      Minimum low time     At nominal
=========  ===================  ===========
presetn    4 pclk               40 ns
rst_n      4 pclk + 4 clk       44 ns
=========  ===================  ===========

The two resets may be asserted and released in any order and at any time. At
power-up both must be asserted, with both clocks running, for at least these
times. A reset takes effect at the second rising edge of its clock after the
pin falls, and a handshake can complete again from the third rising edge after
the pin rises. The Basilisk-KPN interface specification, section 7, gives the
effects of each reset at the ports.

rst_n alone drops the tiles in flight and keeps the weight memory, so the
stream can restart without reloading the weights. presetn alone leaves the
stream running.

3 Port timing budgets
=====================

The constraints give each interface the external delay below, which is the part
of the clock period that the neighbouring block uses. The block closes its side
within the rest of the period less the clock uncertainty. Every port is
constrained with a BUFx4_ASAP7_75t_R driver and a 10 fF load.

=============  =======  ==============  ================  =====================  =====
Interface      Edge     External delay  Period            Block's share          Mode
=============  =======  ==============  ================  =====================  =====
Input stream   west     400 ps          1.0 ns (clk)      570 ps                 func
Output stream  east     450 ps          1.0 ns (clk)      520 ps                 func
APB and irq    south    5 ns            10 ns (pclk)      4.97 ns                func
Scan ports     south    5 ns            10 ns             4.97 ns                shift
=============  =======  ==============  ================  =====================  =====

The external delays apply to inputs and outputs alike. The neighbouring front
end must therefore present s_axis_tdata, s_axis_tuser, s_axis_tlast and
s_axis_tvalid at the block's pins within 400 ps of the clock edge, and can use
400 ps to capture s_axis_tready. The tone mapper has the same rule with 450 ps.
rst_n and presetn are synchronized inside and have no budget in func mode, and
scan_mode is held constant there. clk and rst_n enter at the centre of the
south edge, with pclk, presetn and the APB ports to their west and the scan
ports to their east.

The Liberty timing arcs are measured from the clk and pclk pins, so they
include the block's clock insertion delay, which is 123 to 270 ps for clk and
84 to 173 ps for pclk at SS in the current layout. The ISP's clock tree
balances the neighbouring registers against these arcs.

4 Stream contract
=================

The front end sends each input tile as 648 beats with tlast on the last and the
gain in s_axis_tuser on the first. The block accepts at most one beat per cycle
and holds s_axis_tready low while both input buffers are busy, while stalled
and while the core is in reset. A framing error drops the tile and sets
STATUS.FRAME_ERR, and the block falls back into step at the next tile boundary.

The block is built with COLUMNS = 4. It computes one tile every 5,120 cycles,
which is 5 cycles per pixel or 200 Mpix/s at 1.0 GHz, enough for 4K24. It sends
each output tile as 512 beats, one every BEAT_PERIOD cycles (HWCFG, 7 at
COLUMNS = 4), and then pauses until the next tile's outputs begin. The first
output beat of every tile comes a constant number of cycles after that tile's
last input beat, whatever the gain, under two conditions:

- m_axis_tready is held high
- each tile's last input beat comes at least 20/COLUMNS x 1,024 cycles after
  the previous tile's last beat, which is 5,120 cycles at COLUMNS = 4

The tone mapper has no elastic buffer, so it must hold m_axis_tready high in
normal operation. The paced bench run measures the constant at COLUMNS = 4 as
1,578 cycles from a tile's last input beat to its first output beat.

Backpressure is allowed and loses nothing. While m_axis_tready is low and a
beat is waiting, the whole block stalls one cycle later, input included, and
every beat still arrives exactly once and in order. Each stalled cycle delays
all later output, so the constant output start no longer holds. The downstream
may wait for m_axis_tvalid before it raises m_axis_tready.

5 Software
==========

5.1 Start-up
------------

The weight memory is undefined at power-up, and any tile may select any of the
eight gains. Software must therefore load all eight weight sets before the
first tile. The sequence is as follows.

1. Release both resets and wait until STATUS.CORE_RESET reads 0.
2. Read ID, which must be 0x4B504E01, and HWCFG, which gives COLUMNS, ROWS
   and BEAT_PERIOD.
3. For each of the 256 words (32 for each gain), write WM_ADDR, WM_WDATA_LO
   and WM_WDATA_HI, write 1 to WM_CMD, and poll STATUS.WM_BUSY until it reads
   0.
4. Optionally read words back by writing WM_ADDR, writing 2 to WM_CMD,
   polling STATUS.WM_BUSY and then reading WM_RDATA_LO and WM_RDATA_HI.
5. Write CTRL to enable the interrupts (bit 0 for FRAME_ERR, bit 1 for
   WM_CANCEL).
6. Start the input stream.

Each APB access completes without wait states once presetn has been released,
and a weight command completes a few pclk cycles after it is accepted, also
during backpressure. The word layout of a gain's set is given in the
Basilisk-KPN interface specification, section 4.1.

5.2 Changing weights while streaming
------------------------------------

A write that has completed before a tile's first beat is used by that tile and
every later one. A write that is pending while a tile reads its weights gives
that tile the old or the new value of that word. To change a set cleanly,
software writes the new set into a gain that no tile in flight uses and then
has the front end select it.

5.3 Events and errors
---------------------

Software handles the events below.

==================  ==========================================================
Event               Handling
==================  ==========================================================
STATUS.FRAME_ERR    a tile was dropped for an early or missing tlast. Clear
                    the bit by writing 1 to it and report the error upstream.
                    The block needs no action.
STATUS.WM_CANCEL    a core reset cancelled an accepted weight command. Clear
                    the bit, wait until STATUS.CORE_RESET reads 0, and write
                    WM_CMD again. WM_ADDR and WM_WDATA keep their values
                    through a core reset.
presetn             the APB registers return to their reset values. A weight
                    command pending at that time may or may not have been
                    carried out, so software repeats it. CTRL must be written
                    again.
pslverr on WM_CMD   a command was pending, the core was in reset, or the value
                    was not 1 or 2. The write had no effect.
==================  ==========================================================

TILE_COUNT counts completed output tiles since the core reset, wraps at 16 bits
and trails the core by up to 8 pclk cycles.

6 Scan
======

Test uses the ports scan_en, scan_mode, scan_in[7:0] and scan_out[7:0], all on
the south edge. In func mode scan_en and scan_mode must be held low, and
scan_out is then driven low, since each scan_out passes through an AND with
scan_mode. Chains 0 to 6 hold every clk register and chain 7 every pclk
register.

The kit's scan flop has only an inverted output, so a chain's output may be
inverted relative to its input, depending on the chain. The table below gives
each chain's length and parity. These figures come from the current layout and
are rebuilt with it whenever the chains are stitched again.

=====  =====  ======  ==================
Chain  Clock  Flops   scan_out against
                      scan_in
=====  =====  ======  ==================
0      clk    1,319   inverted
1      clk    1,319   inverted
2      clk    1,319   inverted
3      clk    1,320   not inverted
4      clk    1,324   not inverted
5      clk    1,319   inverted
6      clk    1,320   not inverted
7      pclk   286     not inverted
=====  =====  ======  ==================

In shift mode both clocks run at 100 MHz and every scan port has a 5 ns budget. scan_en opens every clock
gate. scan_mode high bypasses the reset synchronizers, so rst_n and presetn
then reset their domains directly. The SRAM macros are not on the chains, and
their read data is observed through registers that are.

7 Power
=======

The block has one supply, VDD with VSS, whose pins are the M9 straps running
from the south edge to the north edge. Static IR drop inside the block is
within 2.5% per rail from those pins, that is 15.75 mV at 0.63 V. The drop in
the ISP's grid down to the M9 pins adds to it, so the ISP's share of its own IR
budget must leave room for the block's 2.5%.

The power to budget for the macros of one instance is given below. These
figures are those set by the requirements for IR analysis. They rest on the
typical-only macro models and are estimates.

=================  =====  ================  =================
Macro              Count  Power each (mW)   Power (mW)
=================  =====  ================  =================
fakeram7_256x256   2      2.5               5.0
fakeram_256x128    2      1.6               3.2
fakeram_256x64     1      0.9               0.9
Total                                       9.1
=================  =====  ================  =================

The standard-cell power of an instance comes from the sign-off power analysis
at the slow corner, with the activity of the sustained workload run, and is
reported with that run. Any total that includes the macros is an estimate. The
ISP carries two instances, so its budget takes twice the figure of one. SLVT
cells are at most 25% of the block's cells, to keep leakage within the ISP's
budget.

8 What is not covered
=====================

The hand-off leaves the following out:

- sign-off of the SRAM macros themselves, whose timing, power and IR figures
  rest on typical-only models and are estimates
- memory built-in self-test and repair, since the macros are checked only by
  the functional tests and by APB read-back of the weight memory
- scan capture as a mode of its own, and test patterns
- power gating, retention and more than one supply
- detection of a gain whose weights were never loaded, which gives undefined
  output
- constant output start under backpressure or with tiles closer than the
  sustained rate
