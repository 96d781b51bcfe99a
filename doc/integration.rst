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
SDC        standalone block constraints, one for each mode (func and shift)
           and corner, described in section 3.2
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
is cleared without a clock edge. Either clock may stop while neither reset is
asserted. Work that crosses to the stopped clock completes once it runs again.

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
times. The reset is active from the second rising edge of its clock after the
pin falls, so the ports are held from that edge and registers take their reset
values at the third. A handshake can complete again from the third rising edge
after the pin rises. No APB transfer may start while presetn is low. A
transfer that starts while pready is still held low after presetn rises is
extended until pready rises and then acts on the registers' reset values. The
Basilisk-KPN interface specification, section 7, gives the effects of each
reset at the ports.

rst_n alone drops the tiles in flight and keeps the weight memory, so the
stream can restart without reloading the weights. presetn alone leaves the
stream running.

3 Ports and timing budgets
==========================

3.1 Ports
---------

Every port is placed on an edge and layer of the outline, and the constraints
give it the external delay below, which is the part of the clock period that
the neighbouring block uses. The block closes its side within the rest of the
period less the clock uncertainty. Every port is constrained with a
BUFx4_ASAP7_75t_R driver and a 10 fF load. The stream ports lie on the west and
east edges below the memory row, and clk and rst_n at the centre of the south
edge, with pclk, presetn and the APB ports to their west and the scan ports to
their east.

=======================================================  ====  =====  =====  =====================  ============
Ports                                                    Dir   Edge   Layer  func budget            shift budget
=======================================================  ====  =====  =====  =====================  ============
clk                                                      in    south  M5     clock, 1.0 ns          clock, 10 ns
rst_n                                                    in    south  M5     synchronized inside    5 ns on clk
s_axis_tdata, s_axis_tuser, s_axis_tlast, s_axis_tvalid  in    west   M4     400 ps on clk          5 ns on clk
s_axis_tready                                            out   west   M4     400 ps on clk          5 ns on clk
m_axis_tdata, m_axis_tlast, m_axis_tvalid                out   east   M4     450 ps on clk          5 ns on clk
m_axis_tready                                            in    east   M4     450 ps on clk          5 ns on clk
pclk                                                     in    south  M5     clock, 10 ns           clock, 10 ns
presetn                                                  in    south  M5     synchronized inside    5 ns on pclk
psel, penable, pwrite, paddr, pwdata                     in    south  M5     5 ns on pclk           5 ns on pclk
prdata, pready, pslverr, irq                             out   south  M5     5 ns on pclk           5 ns on pclk
scan_en                                                  in    south  M5     held low               5 ns on clk
                                                                                                    and on pclk
scan_mode                                                in    south  M5     held low               held high
scan_in[6:0], scan_in[7]                                 in    south  M5     no data                5 ns on clk,
                                                                                                    on pclk
scan_out[6:0], scan_out[7]                               out   south  M5     driven low             5 ns on clk,
                                                                                                    on pclk
=======================================================  ====  =====  =====  =====================  ============

The external delays apply to inputs and outputs alike. The neighbouring front
end must therefore present s_axis_tdata, s_axis_tuser, s_axis_tlast and
s_axis_tvalid at the block's pins within 400 ps of the clock edge, and can use
400 ps to capture s_axis_tready. The tone mapper has the same rule with 450 ps.
In func mode rst_n, presetn and scan_in are bounded to one clk period from the
pin to the registers, with no hold check, and scan_en and scan_mode are held
constant.

3.2 Standalone constraints
--------------------------

The project's own constraints count each budget from the clock's mean arrival
at the block's registers. When they are read, procedures of the sign-off flow
find a reference register near the mean on the layout's clock tree. The ISP
integration team has neither, so the hand-off carries a standalone SDC for
each mode and corner, kpn_top_MODE_CORNER.sdc (kpn_top_func_ss.sdc to
kpn_top_shift_ff.sdc), which ``make views`` generates from the hand-off
netlist and the SPEF of that corner. They hold plain numbers, keep the
sections of the project's constraints and the written reason of every
exception, and name their generator in their header.

In each budget the reference register's arrival at the file's corner is added
to the input delays and taken from the output delays, so that every delay
counts from the clock edge at the port. A -max delay takes the late arrival
and a -min delay the early one, as the timer reads a reference pin. Each file
is therefore exact for setup and hold at its own corner, rounded by at most
0.1 ps to the tighter side, and must be used at that corner only. The clk
arrival moves by 80 to 100 ps between SS and FF, and a file read at another
corner misjudges the port slacks by about as much.

Each file is made in an OpenROAD session that loads its own corner alone,
because with several corners loaded a clock latency can mix them. The session
reads the project's constraints with the same timer as the sign-off. In the
layout tool the sign-off procedures fall back to public timer commands and
pick another register near the mean, whose arrivals put the port slacks at SS
up to 1.4 ps away from the project's. The reference
registers and their rising arrivals below, in ps, come from ``make views`` in
the release 1.0.1 run, run record "13 Release 1.0.1", whose layout equals that
of release 1.0, and change with every layout.

=====  ======  ==================================================================================================  =====  =====
Clock  Corner  Reference register                                                                                  Early  Late
=====  ======  ==================================================================================================  =====  =====
clk    SS      ``u_core.u_window_gen.g_stored[4].pixels_q[30]$_DFF_P_``                                            197.3  233.7
clk    TT      ``u_core.u_mac_array.g_column[0].g_row[5].g_lower.u_pe.g_slot[0].g_own.weight_q[3]$_DFF_P_``        144.1  170.1
clk    FF      ``u_softmax.tap_q[135]$_DFF_P_``                                                                    115.6  134.9
pclk   SS      ``u_apb.u_command.read_word_q[57]$_SDFF_PP0_``                                                      132.0  159.0
pclk   TT      ``u_apb.u_command.read_word_q[25]$_SDFF_PP0_``                                                      98.8   117.4
pclk   FF      ``u_apb.u_command.read_word_q[19]$_SDFF_PP0_``                                                      80.1   94.5
=====  ======  ==================================================================================================  =====  =====

The delays of the standalone files that result are given below in ps.

==========================  ======  =====  =======  =======  =======  =======  =======  =======
Ports                       Budget  Mode   SS -max  SS -min  TT -max  TT -min  FF -max  FF -min
==========================  ======  =====  =======  =======  =======  =======  =======  =======
s_axis inputs               400     func   633.7    197.2    570.2    144.1    535.0    115.5
s_axis_tready               400     func   166.4    -197.3   229.9    -144.2   265.1    -115.6
m_axis_tready               450     func   683.7    197.2    620.2    144.1    585.0    115.5
m_axis outputs              450     func   216.4    -197.3   279.9    -144.2   315.1    -115.6
APB inputs                  5000    both   5159.1   132.0    5117.5   98.7     5094.6   80.1
APB outputs                 5000    both   4841.0   -132.1   4882.6   -98.8    4905.5   -80.2
clk inputs, scan_en on clk  5000    shift  5233.7   197.2    5170.2   144.1    5135.0   115.5
clk outputs                 5000    shift  4766.4   -197.3   4829.9   -144.2   4865.1   -115.6
==========================  ======  =====  =======  =======  =======  =======  =======  =======

The standalone files keep the BUFx4_ASAP7_75t_R driver and the 10 fF load of
every port, as the project's constraints have them, for timing the block on
its own. The Liberty views are written without the driver, because their timing
model would count it into every arc. The clocks are propagated, since the
netlist holds the block's clock tree. The netlist is written without tap and
fill cells, which carry no timing.

``make views-readback`` reads each standalone file once in a fresh OpenSTA
session with the hand-off netlist, the SPEF of the file's corner and the kit's
libraries of that corner. The project's constraints are read in an OpenROAD
session of their own on the same netlist, SPEF and libraries, with the kit's
LEF views, so that the sign-off procedures leave the macros' clock pins out of
the mean and pick the reference register as at sign-off. The read-back fails
when a line is printed while a file is read, as for an unmatched object, when
a session or report section is missing, when check_setup findings differ
between the two files, when a file's header names another reference register
or arrival than the project's constraints give, and when a worst port slack,
setup or hold, differs from the project's by more than 0.5 ps. The tolerance
covers the rounding of the budgets (at most 0.1 ps). The SS file read at FF is
52 to 99 ps off.

The port slacks below, in ps, come from ``make views-readback`` on the views
of the release 1.0.1 run, run record "13 Release 1.0.1". No line was printed
while either file was read, so every object was matched. check_setup gave the
same findings for both. In func mode these are the ten reset and scan inputs,
which are bounded by set_max_delay instead of an input delay, and twelve
endpoints behind them. Every reference register and arrival agreed, and the
largest difference was 0.10 ps.

======  ======  ==============  =========  ============  =========  ============
Mode    Corner  Ports           Setup      Setup         Hold       Hold
                                (project)  (standalone)  (project)  (standalone)
======  ======  ==============  =========  ============  =========  ============
func    SS      s_axis inputs   146.6      146.6         75.3       75.3
func    SS      s_axis_tready   138.0      138.0         247.1      247.1
func    SS      m_axis_tready   264.7      264.7         78.8       78.8
func    SS      m_axis outputs  131.1      131.1         151.7      151.7
func    SS      APB inputs      3864.6     3864.6        61.6       61.6
func    SS      APB outputs     4544.0     4544.0        144.5      144.4
func    TT      s_axis inputs   275.6      275.6         47.5       47.5
func    TT      s_axis_tready   265.6      265.6         169.0      168.9
func    TT      m_axis_tready   347.7      347.6         48.5       48.5
func    TT      m_axis outputs  246.7      246.7         99.1       99.0
func    TT      APB inputs      4238.9     4238.9        38.9       38.8
func    TT      APB outputs     4687.9     4687.9        95.6       95.6
func    FF      s_axis inputs   343.7      343.6         32.3       32.2
func    FF      s_axis_tready   338.5      338.5         122.2      122.2
func    FF      m_axis_tready   392.1      392.1         34.9       34.8
func    FF      m_axis outputs  312.5      312.5         68.8       68.8
func    FF      APB inputs      4442.6     4442.5        28.2       28.2
func    FF      APB outputs     4765.0     4765.0        68.0       67.9
shift   SS      s_axis inputs   4546.6     4546.6        75.3       75.3
shift   SS      s_axis_tready   4538.0     4538.0        247.1      247.1
shift   SS      m_axis_tready   4714.7     4714.7        78.8       78.8
shift   SS      m_axis outputs  4722.3     4722.3        151.7      151.7
shift   SS      APB inputs      3864.6     3864.6        61.6       61.6
shift   SS      APB outputs     4606.3     4606.3        144.5      144.4
shift   SS      scan inputs     3752.6     3752.6        55.0       54.9
shift   SS      scan outputs    4651.8     4651.7        174.4      174.4
shift   TT      s_axis inputs   4675.6     4675.6        47.5       47.5
shift   TT      s_axis_tready   4665.6     4665.6        169.0      168.9
shift   TT      m_axis_tready   4797.7     4797.6        48.5       48.5
shift   TT      m_axis outputs  4805.2     4805.2        99.1       99.0
shift   TT      APB inputs      4238.9     4238.9        38.9       38.8
shift   TT      APB outputs     4727.1     4727.1        95.6       95.6
shift   TT      scan inputs     4151.3     4151.2        32.9       32.9
shift   TT      scan outputs    4744.6     4744.6        121.9      121.8
shift   FF      s_axis inputs   4743.7     4743.6        32.3       32.2
shift   FF      s_axis_tready   4738.5     4738.5        122.2      122.2
shift   FF      m_axis_tready   4842.1     4842.1        34.9       34.8
shift   FF      m_axis outputs  4850.7     4850.7        68.8       68.8
shift   FF      APB inputs      4442.6     4442.5        28.2       28.2
shift   FF      APB outputs     4793.1     4793.0        68.0       67.9
shift   FF      scan inputs     4370.7     4370.6        19.3       19.2
shift   FF      scan outputs    4796.2     4796.2        90.3       90.3
======  ======  ==============  =========  ============  =========  ============

The read-back was seen to fail on two planted faults, each read back by
scripts/views_readback.py from a copy of the views. In the first, the -min
delay of the s_axis inputs in kpn_top_func_ff.sdc was raised by 1 ps, and
kpn_top_shift_tt.sdc named scan_out[9] in place of scan_out[6]. The read-back
printed the lines below and exited with 1.

::

    FAIL shift_tt_standalone: read_sdc: Warning 366: kpn_top_shift_tt.sdc line 67, port 'scan_out[9]' not found.
    FAIL shift tt: check_setup differs between project and standalone SDC
    FAIL func ff s_axis_in: hold slack 33.21 ps with the standalone SDC, 32.14 ps with the project's, more than 0.5 ps apart
    READBACK FAIL

In the second, kpn_top_func_ss.sdc stood in place of kpn_top_func_ff.sdc, and
all twelve port slacks at FF failed, 52 to 99 ps away from the project's. The
hold slack of the m_axis outputs read -12.9 ps there, against 69.0 ps under
the project's constraints. In the third, the header of the five-column
grade's kpn_top_func_tt.sdc named another clk register, and the read-back
failed with ``FAIL func tt: clk reference ... in the SDC header, ... under the
project's constraints``.

The three Liberty views of the same run were also read back, each in a fresh
OpenSTA session. The figures below count from the clk pin, so they include the
block's clock insertion delay, with a 10 fF load on m_axis_tvalid. They fall from SS to TT
to FF, as expected.

===========================  =====  =====  =====
Figure (ps)                  SS     TT     FF
===========================  =====  =====  =====
clk to m_axis_tvalid, late   573.0  410.5  318.0
clk to m_axis_tvalid, early  409.9  289.9  220.9
s_axis_tvalid setup          190.5  125.1  92.2
s_axis_tvalid hold           106.3  83.5   68.6
===========================  =====  =====  =====

3.3 Clock insertion and skew
----------------------------

The Liberty timing arcs are measured from the clk and pclk pins, so they
include the block's clock insertion delay. The ISP's clock tree balances the
neighbouring registers against these arcs. The figures below come from the
project's clock report on the routed layout of the record run, run record 09, on commit 53042e9, with extracted wires,
over the registers of each clock. The port budgets count from the mean arrival
over the same registers.

=====  ======  ==================  =========
Clock  Corner  Insertion (ps)      Skew (ps)
=====  ======  ==================  =========
clk    SS      215.8 to 245.6      29.8
pclk   SS      149.3 to 165.6      16.3
clk    FF      126.2 to 144.8      18.6
pclk   FF      89.2 to 98.9        9.8
=====  ======  ==================  =========

3.4 Path exceptions in the Liberty views
----------------------------------------

The timing model writer leaves out every path exception with -through or -to,
and says so while it writes each corner's view. The block's constraints have
three kinds of them. The reset pins rst_n and presetn and the scan inputs are
bounded to one clk period from the pin to the registers, and the paths between
clk and pclk are bounded to one clk period with no hold check. In the views the
first kind becomes an ordinary setup arc from rst_n and presetn to clk and
pclk, and from scan_in to its clock. The hold exclusions are given with -from
alone and are kept, so these pins have no hold arc.

These arcs are pessimistic at the ISP level. Both reset pins enter two-flop
synchronizers in every domain that uses them, so the ISP may drive them from
any clock or none, and the arcs need not be met there. The ISP should time the
reset pins as its reset tree requires and exclude these arcs, or meet them,
which costs nothing but margin. The scan inputs carry no data in func mode. The
clk-to-pclk paths lie inside the block, so leaving out their exceptions changes
no arc at the ports. The shift-mode budgets of the scan ports are in the
standalone shift SDCs, not in the views, which are written in func mode.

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
may wait for m_axis_tvalid before it raises m_axis_tready. That costs one stall
cycle for each beat if it raises m_axis_tready in the cycle in which
m_axis_tvalid is high, and two if it raises it a cycle later.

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
also during backpressure, and a weight command then waits until the stall ends.
WM_BUSY clears within the bound that the Basilisk-KPN interface specification,
section 5.3, gives. The word layout of a gain's set is given in the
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
                    again. No APB transfer may start while presetn is low. A
                    transfer that starts while pready is still held low after
                    presetn rises is extended until pready rises and then acts
                    on the registers' reset values.
pslverr on WM_CMD   a command was pending, the core was in reset, or the value
                    was not 1 or 2. The write had no effect.
==================  ==========================================================

TILE_COUNT counts completed output tiles since the core reset, wraps at 16 bits
and trails the core by up to 8 pclk cycles. After presetn alone it reads 0
until its next update, at most 8 pclk cycles after the reset ends.

6 Scan
======

Test uses the ports scan_en, scan_mode, scan_in[7:0] and scan_out[7:0], all on
the south edge. In func mode scan_en and scan_mode must be held low, and
scan_out is then driven low, since each scan_out passes through an AND with
scan_mode. Chains 0 to 6 hold every clk register and chain 7 every pclk
register.

The kit's scan flop has only an inverted output, so a chain's output may be
inverted relative to its input, depending on the chain. The table below gives
each chain's length and parity. These figures come from the layout of the
record run, run record 09, and change whenever the chains are stitched again.

=====  =====  ======  ==================
Chain  Clock  Flops   scan_out against
                      scan_in
=====  =====  ======  ==================
0      clk    1,315   inverted
1      clk    1,316   not inverted
2      clk    1,315   inverted
3      clk    1,316   not inverted
4      clk    1,320   not inverted
5      clk    1,316   not inverted
6      clk    1,316   not inverted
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

The sign-off power analysis at the slow corner, with the activity of the
sustained workload run, gives one instance the figures below, from the release
run, run record 10. They rest on the SRAMs' typical-only views and are
estimates.

=================================  ==========
Figure                             Value
=================================  ==========
Total power                        31.3 mW
Macros                             23.2 mW
Standard cells and clock tree      8.1 mW
Leakage, in the total              1.3 mW
Static IR drop, worst rail         1.00% (6.33 mV)
=================================  ==========

The analysis takes the macros' power from their Liberty views and the powers
set for IR analysis. Its 23.2 mW is more than the 9.1 mW above, and how the
two combine was not examined, so the macro figure is an estimate only. The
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

9 Five-column grade
===================

The five-column grade, kpn_c5, is the same block built with COLUMNS = 5 for
4K30, in an outline of its own. Its views are built by ``make signoff`` under
``build/kpn_c5/views`` with the same file names as the four-column block's,
and its top module is also named kpn_top, so an ISP places one grade or the
other. Everything in sections 1 to 8 holds for the grade except the figures
below, which come from its record run, run record "12 Record run of kpn_c5",
and the views of the same layout.

9.1 Outline and pins
--------------------

The die is 233.55 x 146.88 um (34,304 um2), with the core 229.23 x 142.56 um
inside a 2.16 um margin. The pins stand on the same edges and layers, in the
same order, at the positions that the grade's LEF gives, and the memories
stand in the same row along the north edge. The port budgets, clocks, modes
and supply are those of section 2 and 3.

9.2 Stream contract
-------------------

The grade computes one tile every 4,096 cycles, which is 4 cycles per pixel or
250 Mpix/s at 1.0 GHz. HWCFG reads 0x00000585 (COLUMNS 5, ROWS 8, BEAT_PERIOD
5), and an output pair leaves every 5 cycles during the output phase. The
first output beat comes 1,576 cycles after a tile's last input beat, with a
spread of 0 over tiles and gains, as long as m_axis_tready is held high and
each tile's last beat comes at least 4,096 cycles after the previous one.

A 4K30 frame sent as whole tiles is 8,160 tiles, one every 4,085 cycles at
1.0 GHz, which is 11 cycles a tile fewer than the grade needs. Such a stream
makes the output start slip and fills the input buffers after about 300
tiles. The ISP must give a frame at least 8,160 tile periods, or clock the
block at 1.0027 GHz or more, as the Basilisk-KPN specification, section 16.2,
and the design review, finding G1, describe. The four-column block at 4K24
falls short in the same way.

9.3 Clock insertion and skew
----------------------------

The figures below come from the project's clock report on the grade's
routed layout with extracted wires, over the registers of each clock.

=====  ======  ==================  =========
Clock  Corner  Insertion (ps)      Skew (ps)
=====  ======  ==================  =========
clk    SS      233.0 to 260.7      27.7
pclk   SS      149.3 to 159.1      9.8
clk    FF      133.3 to 152.7      19.4
pclk   FF      83.1 to 90.5        7.5
=====  ======  ==================  =========

9.4 Standalone constraints
--------------------------

The grade has its own six standalone SDCs, made as section 3.2 describes. Their
clk reference registers are u_core.u_window_gen.g_stored[4].pixels_q[11] at
SS (arrival 209.1 to 248.8 ps), u_core.g_requant[4].u_lower.g_slot[2].g_own.mult_q[2]
at TT (153.8 to 180.5 ps) and
u_core.u_mac_array.g_column[2].g_row[5].g_lower.u_pe.product[7] at FF
(122.6 to 144.1 ps). The read-back of the grade's views matched every object,
gave the same check_setup findings and the same reference registers, and its
largest difference was 0.10 ps. The port slacks below are in ps.

======  ======  ==============  =========  ============  =========  ============
Mode    Corner  Ports           Setup      Setup         Hold       Hold
                                (project)  (standalone)  (project)  (standalone)
======  ======  ==============  =========  ============  =========  ============
func    SS      s_axis inputs   120.2      120.1         93.8       93.8
func    SS      s_axis_tready   149.2      149.2         219.5      219.4
func    SS      m_axis_tready   269.6      269.5         82.0       82.0
func    SS      m_axis outputs  236.1      236.0         136.9      136.8
func    SS      APB inputs      4122.7     4122.6        56.7       56.7
func    SS      APB outputs     4547.9     4547.8        147.4      147.4
func    TT      s_axis inputs   266.5      266.5         54.5       54.5
func    TT      s_axis_tready   275.9      275.9         148.7      148.6
func    TT      m_axis_tready   352.9      352.8         49.0       49.0
func    TT      m_axis outputs  311.9      311.9         87.7       87.7
func    TT      APB inputs      4413.8     4413.8        35.6       35.6
func    TT      APB outputs     4691.7     4691.7        96.2       96.2
func    FF      s_axis inputs   342.7      342.7         32.2       32.2
func    FF      s_axis_tready   347.7      347.6         108.4      108.3
func    FF      m_axis_tready   394.3      394.2         32.7       32.7
func    FF      m_axis outputs  355.2      355.1         60.0       59.9
func    FF      APB inputs      4569.0     4568.9        24.9       24.8
func    FF      APB outputs     4769.9     4769.9        67.4       67.3
shift   SS      s_axis inputs   4520.2     4520.1        93.8       93.8
shift   SS      s_axis_tready   4549.2     4549.2        219.5      219.4
shift   SS      m_axis_tready   4719.6     4719.5        82.0       82.0
shift   SS      m_axis outputs  4718.6     4718.6        136.9      136.8
shift   SS      APB inputs      4122.7     4122.6        56.7       56.7
shift   SS      APB outputs     4605.1     4605.0        147.4      147.4
shift   SS      scan inputs     3526.6     3526.5        62.9       62.9
shift   SS      scan outputs    4626.2     4626.1        155.7      155.6
shift   TT      s_axis inputs   4666.5     4666.5        54.5       54.5
shift   TT      s_axis_tready   4675.9     4675.9        148.7      148.6
shift   TT      m_axis_tready   4802.9     4802.8        49.0       49.0
shift   TT      m_axis outputs  4797.9     4797.8        87.7       87.7
shift   TT      APB inputs      4413.8     4413.8        35.6       35.6
shift   TT      APB outputs     4729.4     4729.3        96.2       96.2
shift   TT      scan inputs     3992.1     3992.0        37.2       37.2
shift   TT      scan outputs    4727.5     4727.5        106.8      106.7
shift   FF      s_axis inputs   4742.7     4742.7        32.2       32.2
shift   FF      s_axis_tready   4747.7     4747.6        108.4      108.3
shift   FF      m_axis_tready   4844.3     4844.2        32.7       32.7
shift   FF      m_axis outputs  4843.9     4843.8        60.0       59.9
shift   FF      APB inputs      4569.0     4568.9        24.9       24.8
shift   FF      APB outputs     4797.3     4797.3        67.4       67.3
shift   FF      scan inputs     4247.8     4247.8        21.0       20.9
shift   FF      scan outputs    4784.9     4784.8        79.1       79.1
======  ======  ==============  =========  ============  =========  ============

The grade's Liberty views read back as given below, from the clk pin with a
10 fF load on m_axis_tvalid.

===========================  =====  =====  =====
Figure (ps)                  SS     TT     FF
===========================  =====  =====  =====
clk to m_axis_tvalid, late   485.5  357.5  285.5
clk to m_axis_tvalid, early  424.9  304.0  234.2
s_axis_tvalid setup          202.0  124.2  84.4
s_axis_tvalid hold           96.1   79.2   70.1
===========================  =====  =====  =====

9.5 Scan
--------

The grade's chains are given below. Chains 0 to 6 hold the 9,748 clk
registers and chain 7 the 286 pclk registers.

=====  =====  ======  ==================
Chain  Clock  Flops   scan_out against
                      scan_in
=====  =====  ======  ==================
0      clk    1,391   inverted
1      clk    1,392   not inverted
2      clk    1,392   not inverted
3      clk    1,392   not inverted
4      clk    1,397   inverted
5      clk    1,392   not inverted
6      clk    1,392   not inverted
7      pclk   286     not inverted
=====  =====  ======  ==================

9.6 Power
---------

The sign-off power analysis of the grade at the slow corner, with the
activity of the sustained workload, gives 32.1 mW for one instance, 23.2 mW of
it in the macros and 1.3 mW of leakage, and a static IR drop of 0.66%
(4.16 mV) on the worst rail. These are estimates on the same terms as section
7.


10 Speed grade at 1.05 GHz
==========================

The speed grade, kpn_c5_1g05, is the five-column grade closed at a clk period
of 0.95 ns (1.053 GHz) in the five-column grade's outline, so that either
five-column grade fits the same place in the ISP. Its views are built by
``make signoff`` under ``build/kpn_c5_1g05/views`` with the same file names,
and its top module is also named kpn_top. Everything in section 9 holds for
the grade except the figures below, which come from its record run, run record
"16 Record run of kpn_c5_1g05", and the views of the same layout.

10.1 Outline, pins and clocks
-----------------------------

The die, the core, the pins and the macro row are those of section 9.1. clk
runs at 1.053 GHz in func mode and at 100 MHz in shift mode, and pclk at
100 MHz, as in section 2.1. The port budgets are those of section 3: 400 ps
for the input stream and 450 ps for the output stream, counted from the mean
clock arrival at the block's registers, which leaves the block 50 ps less of
each stream path than the 1.0 GHz grades. The resets' minimum low times of
section 2.2 are counted in clock cycles, so at 0.95 ns rst_n needs
4 pclk + 4 clk = 43.8 ns.

10.2 Stream contract
--------------------

The grade computes one tile every 4,096 cycles (3,891.2 ns), 4 cycles per
pixel or 263.2 Mpix/s. HWCFG reads 0x00000585, as at kpn_c5. A 4K30 frame sent
as whole tiles gives a tile every 4,085.0 ns, about 4,299 cycles, so the
grade has 203 cycles a tile to spare and a frame share of 0.9526. The output
start stays constant at 1,576 cycles after a tile's last input beat as long
as m_axis_tready is held high and each tile's last beat comes at least 4,096
cycles after the previous one. A downstream that raises tready only in answer
to tvalid costs 512 cycles a tile, 4,608 in all, which is a share of 1.0716,
if it raises tready in the cycle in which tvalid is high, and 1,024 cycles a
tile, 5,120 in all, which is a share of 1.191, if it raises it a cycle later.
Either way the grade then misses the whole-tile 4K30 rate.

10.3 Clock insertion and skew
-----------------------------

The figures below come from the project's clock report on the grade's routed
layout with extracted wires, over the registers of each clock.

=====  ======  ==================  =========
Clock  Corner  Insertion (ps)      Skew (ps)
=====  ======  ==================  =========
clk    SS      238.5 to 266.8      28.3
pclk   SS      159.1 to 167.4      8.3
clk    FF      135.6 to 152.5      16.9
pclk   FF      95.1 to 100.2       5.1
=====  ======  ==================  =========

10.4 Standalone constraints
---------------------------

The grade has its own six standalone SDCs, made as section 3.2 describes from
its hand-off netlist and SPEF, with clk at 950 ps and every bound of one clk
period at 950 ps. Their clk reference registers are
u_core.u_fm_pack.g_slot[4].pixel_q[27] at SS (arrival 218.6 to 256.1 ps),
u_softmax.g_group[1].logit_q[21] at TT (158.4 to 185.4 ps) and
u_core.u_mac_array.g_column[4].g_row[4].g_lower.u_pe.product[9] at FF
(125.2 to 146.3 ps). The read-back of the grade's views matched every object,
gave the same check_setup findings and the same reference registers, and its
largest difference was 0.10 ps. The func-mode port slacks are given below in
ps, with the project's constraints and the standalone SDC.

======  ==============  =========  ============  =========  ============
Corner  Ports           Setup      Setup         Hold       Hold
                        (project)  (standalone)  (project)  (standalone)
======  ==============  =========  ============  =========  ============
SS      s_axis inputs   102.4      102.4         78.8       78.7
SS      s_axis_tready   121.9      121.8         158.9      158.9
SS      m_axis_tready   229.8      229.8         86.5       86.4
SS      m_axis outputs  134.9      134.8         136.7      136.7
SS      APB inputs      3965.7     3965.7        89.1       89.1
SS      APB outputs     4462.2     4462.2        170.2      170.2
TT      s_axis inputs   222.2      222.1         51.4       51.4
TT      s_axis_tready   234.8      234.8         105.8      105.7
TT      m_axis_tready   310.3      310.2         52.0       52.0
TT      m_axis outputs  227.9      227.9         90.7       90.6
FF      s_axis inputs   284.4      284.3         31.8       31.7
FF      s_axis_tready   300.0      299.9         75.1       75.0
FF      m_axis_tready   350.2      350.2         33.5       33.4
FF      m_axis outputs  282.2      282.1         64.5       64.4
======  ==============  =========  ============  =========  ============

In shift mode the scan inputs have 23.6 ps of hold at FF and the scan outputs
93.2 ps. The grade's Liberty views read back as given below, from the clk pin
with a 10 fF load on m_axis_tvalid.

===========================  =====  =====  =====
Figure (ps)                  SS     TT     FF
===========================  =====  =====  =====
clk to m_axis_tvalid, late   533.7  390.2  307.6
clk to m_axis_tvalid, early  397.7  291.6  229.7
s_axis_tvalid setup          184.2  124.1  96.5
s_axis_tvalid hold           104.5  87.2   74.3
===========================  =====  =====  =====

10.5 Scan
---------

The grade's chains hold the same registers as those of section 9.5, with the
same lengths: 1,391, 1,392, 1,392, 1,392, 1,397, 1,392 and 1,392 clk flops in
chains 0 to 6 and 286 pclk flops in chain 7.

10.6 Power
----------

The sign-off power analysis of the grade at the slow corner, with the
activity of the sustained workload, gives 33.3 mW for one instance, 24.0 mW of
it in the macros and 1.5 mW of leakage, and a static IR drop of 0.70%
(4.41 mV) on the worst rail. These are estimates on the same terms as section
7. Against kpn_c5 at 1.0 GHz the total grows by 1.2 mW (3.6%) and the macros'
share by 0.8 mW. The powers set for IR analysis (section 7) are the same for
every grade.


11 Output-start slip ECO
========================

The level kpn_c5_eco1 is kpn_c5 with the output-start slip status of the
Basilisk-KPN block specification, section 18, added by a functional ECO on
kpn_c5's routed database. Its views are built by ``make signoff`` under
``build/kpn_c5_eco1/views`` with the same file names, and its top module is
also named kpn_top. The ports, pins, outline, macro row, power straps and
clock tree are those of kpn_c5, so it takes kpn_c5's place in the ISP
unchanged. Everything in section 9 holds for it except what is given below.
The figures come from its record run, run record "19 Record run of
kpn_c5_eco1".

11.1 Registers
--------------

The register changes are given below. Software that does not use them sees
kpn_c5 except for the ID value.

==========  ====  ===========  ======  ===============================================
Register    Bit   Field        Access  Function
==========  ====  ===========  ======  ===============================================
ID          31:0  ID           RO      reads 0x4B504E02 (0x4B504E01 at kpn_c5)
CTRL        2     SLIP_IRQ_EN  RW      irq also follows STATUS.START_SLIP
STATUS      2     START_SLIP   RW1C    a tile's first output beat came more than
                                       1,576 clk cycles after its last input beat
==========  ====  ===========  ======  ===============================================

11.2 What the ISP must change
-----------------------------

The start-up sequence of section 5.1 must accept ID 0x4B504E02 for this
level. To be told of a broken stream contract (section 4), software sets
CTRL.SLIP_IRQ_EN, and on the interrupt reads STATUS, clears START_SLIP by
writing 1 to bit 2, and reports the slip to the tone mapper's owner, since
the tone mapper has no elastic buffer. The block itself needs no action: the
bit only reports. The Basilisk-KPN interface specification, section 5.2,
gives the pclk edge by which the bit is set. presetn clears it, and rst_n
leaves it as it is.

11.3 Scan
---------

The ECO put its 29 new clk flops into chain 4 and its 5 new pclk flops into
chain 7, in the middle of each chain, each synchronizer's second stage right
after its first. Each added scan flop has only an inverted output, so both
chains changed parity. The chains of the level are given below.

=====  =====  ======  ==================
Chain  Clock  Flops   scan_out against
                      scan_in
=====  =====  ======  ==================
0      clk    1,391   inverted
1      clk    1,392   not inverted
2      clk    1,392   not inverted
3      clk    1,392   not inverted
4      clk    1,426   not inverted
5      clk    1,392   not inverted
6      clk    1,392   not inverted
7      pclk   291     inverted
=====  =====  ======  ==================

11.4 Timing, clocks and power
-----------------------------

The level's sign-off figures are given below beside kpn_c5's. Setup and the
port budgets are unchanged, since the new paths are short. The worst hold
path at FF is a scan hop between two new detector flops.

===================================  ================  ================
Figure                               kpn_c5            kpn_c5_eco1
===================================  ================  ================
Setup, func, SS                      +17.0 ps          +17.0 ps
Hold, func, FF                       +23.7 ps          +18.7 ps
Hold, shift, FF                      +19.9 ps          +18.7 ps
Hold, func, SS                       +47.7 ps          +47.7 ps
clk insertion, SS                    233 to 261 ps     233 to 261 ps
clk skew, SS and FF                  28 ps, 19 ps      28 ps, 19 ps
Port skew                            13.1 ps           13.1 ps
Power on the workload (estimate)     32.1 mW           32.1 mW
Static IR drop (estimate)            0.66%, 4.16 mV    0.66%, 4.16 mV
===================================  ================  ================

The ECO added 276 cells, 269 from the reference netlist and 7 hold buffers,
removed 22 gates of the old read-data and interrupt logic, and moved no start
cell. The standalone SDCs of section 3.2 are made for this level as for the
others and read back in the same way.

12 Leakage-recovered level
==========================

The level kpn_c5_lp is kpn_c5_eco1 with logic cells stepped to a higher
threshold voltage where their paths and pins allow, by the leakage recovery
of the Basilisk-KPN block specification, section 19. Its views are built by
``make signoff`` under ``build/kpn_c5_lp/views`` with the same file names,
and its top module is also named kpn_top. The figures come from its record
run, run record "22 Record run of kpn_c5_lp", in which the sign-off passed,
and the release 1.4 run judged them on a layout rebuilt byte for byte (run
record "23 Release 1.4").

12.1 What is identical to kpn_c5_eco1
-------------------------------------

Every cell keeps its name, place and connections, and every wire, via and
pin is where it was, so the items below are those of kpn_c5_eco1 (section 11)
and need no change in the ISP.

- The LEF abstract, the pins, the pin order and the outline.
- The registers, the function, ID 0x4B504E02 and STATUS.START_SLIP.
- The scan chains, their lengths and parities (section 11.3).
- The clock tree, its cells and places, and the power straps on M8 and M9.
- The constraints and the port budgets.

12.2 New views
--------------

The Liberty view of each corner, the netlist, the SPEF of each corner, the GDS
and the standalone SDCs are the level's own, because the cell types changed
(12,550 cells took a higher Vt) and with them the delays to and from the
ports. The fill was placed again around the stepped cells. An ISP that swaps
kpn_c5_eco1 for kpn_c5_lp swaps these files and keeps its floorplan, pins,
clocks, constraints and software.

12.3 Timing and power
---------------------

The level's sign-off figures are given below beside kpn_c5_eco1's. Power and
leakage are at SS on the workload, and rest on the SRAMs' typical views, so
they are estimates. The ISP carries two instances.

===================================  ================  ================
Figure                               kpn_c5_eco1       kpn_c5_lp
===================================  ================  ================
Setup, func, SS                      +17.0 ps          +5.1 ps
Hold, func, FF                       +18.7 ps          +18.7 ps
Hold, shift, FF                      +18.7 ps          +18.7 ps
Hold, func, SS                       +47.7 ps          +50.2 ps
Port skew                            13.1 ps           13.1 ps
Leakage, one instance                1.347 mW          1.039 mW
Power, one instance                  32.13 mW          31.62 mW
Power, two instances                 64.26 mW          63.24 mW
Static IR drop (estimate)            0.66%, 4.16 mV    0.66%, 4.16 mV
Vt mix                               SLVT 9.9%         SLVT 3.5%
===================================  ================  ================

Setup falls from +17.0 to +5.1 ps, because the recovery spends every path's
slack down to its 5 ps floor. Hold, the clock tree and the port skew are
kpn_c5_eco1's, since no clock cell and no synchronizer flop changed. Against
kpn_c5_eco1 the two instances save 1.02 mW, 0.62 mW of it leakage. The
standalone SDCs of section 3.2 were made for this level and read back, the
largest port-slack gap being 0.09 ps.

13 Spare-cell level
===================

The level kpn_c5_sp is kpn_c5_lp with 70 clusters of spare cells added in its
fill (Basilisk-KPN block specification, section 20), so that a later fix can
be made in the metal layers alone. Every cell of kpn_c5_lp keeps its name,
place, size and connections but six scan hops of chain 7, and the function,
registers and software interface are kpn_c5_eco1's. Its views are built by
``make signoff`` under ``build/kpn_c5_sp/views`` with the same file names as
kpn_c5_lp's, plus the spare-cell list. The figures come from its record run,
run record "24 Spare cells and the first metal-only ECO", and the release 1.5
run judged them again on a layout rebuilt from committed files (run record
"25 Release 1.5").

13.1 Spare-cell list
--------------------

views/spare_cells.txt has one line per cell of each cluster, with the
cluster number, instance, cell, place of the cell's origin in um, row
orientation, clock and chain position. Each cluster holds two SDFHx1 scan
flops, two NAND2x1, two NOR2x1, two INVx2, one AOI22x1, one OAI22x1, one
XOR2x1, one BUFx4 and the TIELOx1 that ties every spare input low, all RVT.
Every spare output is open. The six flops of the three clusters beside the
APB unit (clusters 12, 20 and 21) have their clock pins on ungated pclk
leaves and sit in chain 7; their clock column names the leaf and their chain
column the position from scan_in[7]. Every other spare flop has its clock
tied low and is on no chain.

An ECO picks spares from the list nearest first, takes each input it uses off
the cluster's tie net and joins it to the net it needs, and leaves every
other spare as it is. A pclk register takes one of the six chained flops,
whose clock and chain need no change. A clk register takes a tied flop: its
clock pin then joins a gated leaf of the unit it serves, which adds a clock
sink, and the flop is stitched into a clk chain, which changes that chain's
length in the table of section 13.2.

13.2 Scan
---------

The six chained spare flops lengthen chain 7 by six flops. Each has only an
inverted output, so the parity of chain 7 is unchanged. Chains 0 to 6 are
kpn_c5_eco1's.

=====  =====  ======  ==================
Chain  Clock  Flops   scan_out against
                      scan_in
=====  =====  ======  ==================
0      clk    1,391   inverted
1      clk    1,392   not inverted
2      clk    1,392   not inverted
3      clk    1,392   not inverted
4      clk    1,426   not inverted
5      clk    1,392   not inverted
6      clk    1,392   not inverted
7      pclk   297     inverted
=====  =====  ======  ==================

13.3 Timing and power
---------------------

The level's sign-off figures are given below beside kpn_c5_lp's. Power and
leakage are at SS on the workload and rest on the SRAMs' typical views, so
they are estimates.

===================================  ================  ================
Figure                               kpn_c5_lp         kpn_c5_sp
===================================  ================  ================
Setup, func, SS                      +5.1 ps           +4.7 ps
Hold, func and shift, FF             +18.7 ps          +13.3 ps
Hold, func, SS                       +50.2 ps          +47.6 ps
pclk skew, SS                        9.6 ps or less    9.6 ps
Leakage, one instance                1.039 mW          1.040 mW
Power, one instance                  31.62 mW          31.62 mW
Static IR drop (estimate)            0.66%, 4.16 mV    0.66%, 4.16 mV
Cells added                          --                910
===================================  ================  ================

Hold at FF falls to +13.3 ps on a new scan hop from an APB spare flop into
chain 7. The 910 spare and tie cells add 1.3 uW of leakage. An ISP that
swaps kpn_c5_lp for kpn_c5_sp swaps the Liberty views, netlist, SPEF, GDS and
standalone SDCs and keeps its floorplan, pins, clocks, constraints and
software; its scan pattern generation takes the chain 7 length above.

14 Metal-only ECO: weight-command completion event
==================================================

The level kpn_c5_mo1 adds STATUS.WM_DONE, CTRL.WM_IRQ_EN and ID 0x4B504E03
(Basilisk-KPN interface, section 5.2) to kpn_c5_sp by rewiring 33 of its
spare cells (block specification, section 21). No cell is added, removed,
moved or resized, so its base layers are kpn_c5_sp's and a wafer held after
kpn_c5_sp's base layers can be finished with new metal masks. Its figures
come from run record "24 Spare cells and the first metal-only ECO", and the
release 1.5 run judged them again on a layout rebuilt from committed files
(run record "25 Release 1.5").

14.1 Registers
--------------

The ECO gives the reference netlist's two new registers to two chained APB
spare flops and changes the next-state logic of three registers, as listed
below. Software that polls WM_BUSY works unchanged; software that uses
WM_DONE must check ID 0x4B504E03 first, since the other levels read the bit
as 0.

==============================  ==================  =============================
Register                        Flop                Change
==============================  ==================  =============================
u_apb.wm_done_q (STATUS bit 3)  spare_c12_dff_0     new, chain 7 position of the
                                                    spare
u_apb.ctrl_q[3] (CTRL bit 3)    spare_c12_dff_1     new, the same
u_apb.irq_q                     kept                next state takes both new bits
u_apb.prdata_q[0]               kept                ID bit 0 reads 1
u_apb.prdata_q[3]               kept                STATUS and CTRL bit 3 read back
==============================  ==================  =============================

14.2 Masks
----------

The GDS of kpn_c5_sp and kpn_c5_mo1 differ on V1, M2 to M7 and the vias V2
to V6 alone, twelve masks, all inside the region of the used spares and the
APB unit. Every base layer, M1 included, and M8, M9 and their vias are
identical (``make changed-masks LEVEL=kpn_c5_mo1``). The scan chains, their
lengths and parities, the clock tree and the pins are kpn_c5_sp's.

14.3 Views
----------

The Liberty views, netlist, SPEF, GDS and standalone SDCs are the level's
own. Its views/spare_cells.txt is kpn_c5_sp's list with a last column, use,
which reads free for a spare that the ECO left as it was and names the role
of each of the 33 used spares (a register, or the patch gate it stands for).
A later ECO takes only free spares.
