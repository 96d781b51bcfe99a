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
Liberty    timing model of the block, one for each corner (SS at 0.63 V and
           100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C)
Netlist    routed Verilog netlist, with the SRAM macros as instances
SPEF       parasitics of the routed block, one for each corner
SDC        standalone block constraints, one for each mode (func and shift),
           described in section 3.1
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

3.1 Standalone constraints
--------------------------

The project's own constraints count each budget from the clock's mean arrival
at the block's registers. When they are read, procedures of the sign-off flow
find a reference register near the mean on the layout's clock tree. The ISP
integration team has neither, so the hand-off carries one standalone SDC for
each mode, kpn_top_func.sdc and kpn_top_shift.sdc, which ``make views``
generates from the routed layout with its extracted parasitics. They hold plain numbers,
keep the sections of the project's constraints and the written reason of
every exception, and name their generator in their header.

In each budget the reference register's arrival is added to the input delays
and taken from the output delays, so that every delay counts from the clock
edge at the port. The arrival depends on the corner. A -max delay takes the
late arrival at SS, where setup is judged, and a -min delay the early arrival
at FF, where hold is judged. Each figure is therefore exact at the corner where
it is judged, rounded by at most 0.1 ps to the tighter side. At the other
corner the input budgets are tighter than the project's and the output budgets
looser, so the standalone files must not be used for setup at FF or hold at
SS. The arrivals below come from the layout of the current main branch, build
h_views, and change with every layout.

=====  ============================================================================================  =======  ========
Clock  Reference register                                                                            SS late  FF early
=====  ============================================================================================  =======  ========
clk    ``u_core.u_mac_array.g_column[1].g_row[4].g_lower.u_pe.g_slot[0].g_own.weight_q[4]$_DFF_P_``  234.8    116.4
pclk   ``u_apb.wdata_lo_q[15]$_SDFF_PP0_``                                                           163.0    82.6
=====  ============================================================================================  =======  ========

The delays of the standalone files that result are given below in ps.

============================  ======  =======  ======  ======
Ports                         Budget  Mode     -max    -min
============================  ======  =======  ======  ======
s_axis inputs                 400     func     634.8   116.3
s_axis_tready                 400     func     165.3   -116.4
m_axis_tready                 450     func     684.8   116.3
m_axis outputs                450     func     215.3   -116.4
APB inputs                    5000    both     5163.1  82.5
APB outputs                   5000    both     4837.0  -82.6
clk inputs, scan_en on clk    5000    shift    5234.8  116.3
clk outputs                   5000    shift    4765.3  -116.4
============================  ======  =======  ======  ======

The standalone files keep the BUFx4_ASAP7_75t_R driver and the 10 fF load of
every port, as the project's constraints have them, for timing the block on
its own. The Liberty views are written without the driver, because their timing
model would count it into every arc. The clocks are propagated, since the
netlist holds the block's clock tree. The netlist is written without tap and
fill cells, which carry no timing.

Each standalone file was read once in a fresh OpenSTA session with the
hand-off netlist, the SPEF of the corner and the kit's libraries at SS and at
FF, and the project's constraints were read in a session of their own on the
same netlist and SPEF (``make views-readback``). No line was printed while
either file was read, so every object was matched. check_setup gave the same
findings for both. In func mode these are the ten reset and scan inputs, which
are bounded by set_max_delay instead of an input delay, and twelve endpoints
behind them. The port slacks below come from the layout of the current main
branch, build h_views, in ps.

======  ==============  ============  ============  ============  ============
Mode    Ports           Setup at SS   Setup at SS   Hold at FF    Hold at FF
                        (project)     (standalone)  (project)     (standalone)
======  ==============  ============  ============  ============  ============
func    s_axis inputs   91.4          90.9          32.1          31.8
func    s_axis_tready   164.7         165.1         90.2          90.4
func    m_axis_tready   145.4         144.9         37.2          36.9
func    m_axis outputs  140.6         141.0         87.1          87.3
func    APB inputs      3878.2        3878.2        27.2          27.2
func    APB outputs     4525.2        4525.1        69.3          69.2
shift   s_axis inputs   4491.4        4490.9        32.1          31.8
shift   s_axis_tready   4564.7        4565.1        90.2          90.4
shift   m_axis_tready   4595.4        4594.9        37.2          36.9
shift   m_axis outputs  4655.5        4655.9        87.1          87.3
shift   APB inputs      3878.2        3878.2        27.2          27.2
shift   APB outputs     4592.1        4592.1        69.3          69.2
shift   scan inputs     3798.5        3798.0        3.6           3.4
shift   scan outputs    4566.2        4566.6        100.3         100.1
======  ==============  ============  ============  ============  ============

The two files agree within 0.5 ps. The difference arises because a session
that reads the project's constraints at one corner alone picks another register
near the mean than the generator, which loads both layout corners. At SS it
picks ``u_softmax.g_row[1].g_store[1].row_q[28]$_DFF_P_``, whose late arrival
is 0.5 ps earlier. At the other corner the standalone files read hold at SS down to
-54.9 ps on the scan inputs, and the output budgets there are about 80 to
100 ps looser than the project's, which is why those checks are not judged
with them.

The three Liberty views were also read back, each in a fresh OpenSTA session.
The figures below count from the clk pin, so they include the block's clock
insertion delay, with a 10 fF load on m_axis_tvalid. They fall from SS to TT
to FF, as expected.

===========================  =====  =====  =====
Figure (ps)                  SS     TT     FF
===========================  =====  =====  =====
clk to m_axis_tvalid, late   566.2  415.2  329.3
clk to m_axis_tvalid, early  369.2  272.5  217.6
s_axis_tvalid setup          252.7  165.4  118.8
s_axis_tvalid hold           91.3   74.3   64.5
===========================  =====  =====  =====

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
