=====================================
Basilisk-KPN interface specification
=====================================

1 Overview
==========

Basilisk-KPN denoises raw Bayer tiles for one camera pipe of the ISP. Each
input tile holds 36x36 pixels of 12-bit raw data and an 8-bit noise map. The
block computes a 5x5 kernel for each of the 32x32 inner pixels and applies it
to the raw pixels. Tiles enter on an AXI4-Stream slave on the west edge and
leave on an AXI4-Stream master on the east edge, two pixels per beat. An APB
slave on pclk loads the weights and reads status. This document gives
everything that can be seen at the ports, which is enough to verify the block
without reading its RTL.

2 Ports
=======

2.1 Port list
-------------

The block has the ports below. Directions are seen from the block.

============================  ====  =====  ======  ==========================================
Port                          Dir   Width  Clock   Function
============================  ====  =====  ======  ==========================================
clk                           in    1      --      core clock, 1.0 GHz
rst_n                         in    1      --      core reset, active low
s_axis_tdata                  in    40     clk     input pixels, x in 19:0, x+1 in 39:20
s_axis_tuser                  in    3      clk     gain setting, read on a tile's first beat
s_axis_tlast                  in    1      clk     last beat of a tile
s_axis_tvalid                 in    1      clk     input beat valid
s_axis_tready                 out   1      clk     input beat accepted
m_axis_tdata                  out   24     clk     output pixels, x in 11:0, x+1 in 23:12
m_axis_tlast                  out   1      clk     last beat of an output tile
m_axis_tvalid                 out   1      clk     output beat valid
m_axis_tready                 in    1      clk     output beat accepted downstream
pclk                          in    1      --      APB clock, 100 MHz, asynchronous to clk
presetn                       in    1      --      APB reset, active low
psel                          in    1      pclk    APB select
penable                       in    1      pclk    APB enable
pwrite                        in    1      pclk    APB write
paddr                         in    12     pclk    APB byte address
pwdata                        in    32     pclk    APB write data
prdata                        out   32     pclk    APB read data
pready                        out   1      pclk    APB ready
pslverr                       out   1      pclk    APB error
irq                           out   1      pclk    interrupt, active high level
scan_en                       in    1      --      scan shift enable
scan_mode                     in    1      --      scan test mode
scan_in                       in    8      --      scan chain inputs
scan_out                      out   8      --      scan chain outputs
============================  ====  =====  ======  ==========================================

In functional operation scan_en and scan_mode are held low, and scan_out is
driven low.

2.2 Input pixel format
----------------------

Each 20-bit pixel field of s_axis_tdata is laid out as follows.

=====  =========  ============================
Bits   Field      Meaning
=====  =========  ============================
11:0   raw        raw Bayer value, 0 to 4095
19:12  noise      noise-map value, 0 to 255
=====  =========  ============================

A tile is 648 beats in raster order. Beat b carries pixels 2b and 2b+1 of the
row-major 36x36 tile, so row y, column x is pixel 36y+x. s_axis_tlast is high
on beat 647 (counting from 0) and low on every other beat. s_axis_tuser[2:0]
is read on beat 0 of each tile and selects one of the eight weight sets.

2.3 Output pixel format
-----------------------

An output tile is 512 beats in raster order over the 32x32 inner pixels. Beat
b carries output pixels 2b (bits 11:0) and 2b+1 (bits 23:12). Output row r,
column c is the denoised value of input pixel (r+2, c+2). m_axis_tlast is high
on beat 511 of each output tile.

3 Function
==========

3.1 Network
-----------

All arithmetic is integer and the block is bit-exact against the reference
model. For output pixel (r, c) let y = r+2 and x = c+2 in tile coordinates.
The first layer reads six activations, numbered as below.

=====  ===================  ==========
Index  Source               Conversion
=====  ===================  ==========
0      raw(y, x)            >> 5
1      raw(y-2, x)          >> 5
2      raw(y, x-2)          >> 5
3      raw(y, x+2)          >> 5
4      raw(y+2, x)          >> 5
5      noise(y, x)          >> 1
=====  ===================  ==========

Every activation lies in 0 to 127. The layers are as follows, with weights
w1[k][i], w2[k][i] and w3[j][i] taken from the selected gain's weight set.

======  =================================  =======  ==============================
Layer   Accumulator                        Outputs  Result
======  =================================  =======  ==============================
L1      a1[k] = sum(i<6) w1[k][i] x in[i]  4        h1[k] = max(0, rq(a1[k], k))
L2      a2[k] = sum(i<4) w2[k][i] x h1[i]  4        h2[k] = max(0, rq(a2[k], 4+k))
logits  a3[j] = sum(i<4) w3[j][i] x h2[i]  25       l[j] = rq(a3[j], 8+j)
======  =================================  =======  ==============================

Weights are signed 8-bit values from -127 to 127, and a byte of 0x80 is read
as -128. Accumulators are 24-bit signed, which no input can overflow.

3.2 Requantization
------------------

Scale n (0 to 32) has an unsigned 16-bit multiplier M[n] and a shift s[n] of
0 to 31. With p = acc x M[n] as a signed product,

- for s = 0 the result is p;
- for s > 0 the result is sign(p) x ((abs(p) + 2^(s-1)) >> s), which rounds
  to nearest with ties away from zero;
- the result then saturates to -127..127.

3.3 Softmax
-----------

With m the largest of the 25 logits and d[j] = m - l[j] (0 to 254),

- E[j] = T[d[j] mod 8] >> (d[j] div 8), with the Q0.16 table T below;
- S = E[0] + ... + E[24], which lies in 65,535 to 1,638,375;
- R = floor(2^32 / S), a 17-bit value;
- tap[j] = floor(E[j] x R / 2^16), Q0.16, truncated.

The table holds T[j] = round(65535 x 2^(-j/8)).

=====  =====  =====  =====  =====  =====  =====  =====
T[0]   T[1]   T[2]   T[3]   T[4]   T[5]   T[6]   T[7]
=====  =====  =====  =====  =====  =====  =====  =====
65535  60096  55108  50534  46340  42494  38967  35733
=====  =====  =====  =====  =====  =====  =====  =====

3.4 Kernel apply
----------------

Tap j = 5u+v weights the raw pixel at (r+u, c+v), u and v in 0 to 4, so tap
12 is the pixel itself. The output is min(4095, (sum of tap[j] x raw[j] +
2^15) >> 16), which rounds half up.

4 Weight memory
===============

4.1 Layout
----------

The weight memory holds 256 words of 64 bits, 32 words for each gain g at
word addresses 32g to 32g+31. Within a word, byte b occupies bits 8b+7:8b and
16-bit field f occupies bits 16f+15:16f. The offsets within one gain's block
are given below.

=======  =========================  =========================================
Offset   Contents                   Order
=======  =========================  =========================================
0-2      L1 weights, 24 bytes       byte n = w1[n div 6][n mod 6]
3-4      L2 weights, 16 bytes       byte n = w2[n div 4][n mod 4]
5-17     logit weights, 100 bytes   byte n = w3[n div 4][n mod 4]; bytes 100-103 unused
18-26    multipliers, 33 fields     field n = M[n]; fields 33-35 unused
27-31    shifts, 33 bytes           byte n = s[n] in bits 4:0; bits 7:5 and bytes 33-39 unused
=======  =========================  =========================================

Byte n of a list is byte n mod 8 of word (first word + n div 8), and field n
is field n mod 4 of word (first word + n div 4). Unused fields are ignored.
The memory keeps its contents through both resets and is undefined at power-up.

4.2 When a tile reads its weights
---------------------------------

A tile reads its L1 and L2 words (offsets 0-4, 18-19 and 27) once its first
beat has been accepted and the previous tile has finished its second layer,
and reads its logit words (offsets 5-17, 20-26 and 28-31) at a fixed point of
its first layer. A weight-memory write that has completed (WM_BUSY low) before
a tile's first beat is accepted is used by that tile and by every later one.
A write that is pending while a tile reads its weights gives that tile either
the old or the new word, and each word is decided on its own.

5 Registers
===========

5.1 Register map
----------------

The APB registers are 32 bits wide at the word-aligned byte offsets below.
Every access completes without wait states once presetn has been released.
prdata and pslverr keep the values of the last completed transfer until the
access phase of the next one.
An access to an unmapped or unaligned offset, or a write to a read-only
register, ends with pslverr high and has no effect; such reads return 0.

======  ============  ======  ============  ===================================
Offset  Name          Access  Reset         Function
======  ============  ======  ============  ===================================
0x000   ID            RO      0x4B504E01    block identifier and version,
                                              0x4B504E02 at kpn_c5_eco1,
                                              kpn_c5_lp and kpn_c5_sp,
                                              0x4B504E03 at kpn_c5_mo1
0x004   HWCFG         RO      see 5.2       array size and output beat period
0x008   CTRL          RW      0x00000000    interrupt enables
0x00C   STATUS        RW1C    0x00000000    sticky events and busy flags
0x010   TILE_COUNT    RO      0x00000000    output tiles completed
0x020   WM_ADDR       RW      0x00000000    weight word address, bits 7:0
0x024   WM_WDATA_LO   RW      0x00000000    write data, bits 31:0
0x028   WM_WDATA_HI   RW      0x00000000    write data, bits 63:32
0x02C   WM_CMD        WO      --            weight memory command
0x030   WM_RDATA_LO   RO      0x00000000    read-back data, bits 31:0
0x034   WM_RDATA_HI   RO      0x00000000    read-back data, bits 63:32
======  ============  ======  ============  ===================================

5.2 Fields
----------

The fields of the control and status registers are listed below. Bits not
listed read as 0 and ignore writes.

============  =====  ===============  ======  ====================================================
Register      Bits   Field            Access  Function
============  =====  ===============  ======  ====================================================
HWCFG         3:0    COLUMNS          RO      number of array columns (4)
HWCFG         7:4    ROWS             RO      number of array rows (8)
HWCFG         12:8   BEAT_PERIOD      RO      clk cycles between output beats, ceil(25/COLUMNS)
CTRL          0      FRAME_IRQ_EN     RW      irq follows STATUS.FRAME_ERR
CTRL          1      CANCEL_IRQ_EN    RW      irq follows STATUS.WM_CANCEL
CTRL          2      SLIP_IRQ_EN      RW      irq follows STATUS.START_SLIP (kpn_c5_eco1 and
                                              the levels built on it)
CTRL          3      WM_IRQ_EN        RW      irq follows STATUS.WM_DONE (kpn_c5_mo1 only)
STATUS        0      FRAME_ERR        RW1C    an input tile had an early or missing tlast
STATUS        1      WM_CANCEL        RW1C    a core reset cancelled an accepted weight command
STATUS        2      START_SLIP       RW1C    a tile's first output beat came later than the
                                              constant output start (kpn_c5_eco1 and the
                                              levels built on it)
STATUS        3      WM_DONE          RW1C    WM_BUSY fell: a weight command completed or a
                                              core reset cancelled it (kpn_c5_mo1 only)
STATUS        8      WM_BUSY          RO      a weight command is pending
STATUS        9      CORE_RESET       RO      the core is in reset, as seen from pclk
TILE_COUNT    15:0   COUNT            RO      output tiles completed since the core reset, wraps
WM_ADDR       7:0    ADDR             RW      word address, 32 x gain + offset
WM_CMD        31:0   CMD              WO      1 writes WM_WDATA to ADDR, 2 reads ADDR
============  =====  ===============  ======  ====================================================

WM_CMD reads as 0 without an error. irq is high while (STATUS[1:0] &
CTRL[1:0]) is not zero, at kpn_c5_eco1, kpn_c5_lp and kpn_c5_sp while
(STATUS[2:0] & CTRL[2:0]) is not zero, and at kpn_c5_mo1 while (STATUS[3:0] &
CTRL[3:0]) is not zero. irq follows a change of STATUS or CTRL at the next
rising edge of pclk. Writing 1 to a sticky
STATUS bit clears it, and writing 0 leaves it. A sticky bit that is set and
cleared in the same cycle stays set.

STATUS.FRAME_ERR is set at the latest at the fourth rising edge of pclk after
the clk edge that accepts the erroneous beat, one edge later if the first of
these edges samples the crossing while it changes. An error that comes while
the previous one is crossing sets the bit again when that crossing ends, and
further errors in that time merge with it. presetn clears FRAME_ERR and loses
an error that is still crossing to pclk or comes while the core still sees the
APB reset. rst_n leaves the bit as it is, and an error less than 4 pclk cycles
before rst_n falls may be lost.

At kpn_c5_eco1, STATUS.START_SLIP is set when a tile's first output beat is
offered more than 1,576 clk cycles after the cycle in which its last input
beat was accepted, counting from that handshake to the first cycle in which
m_axis_tvalid is high with the beat. A tile dropped for a framing error, or cut
by a core reset before its first beat, never sets it. The bit is set at the
latest at the third rising edge of pclk after the clk edge that ends the first
cycle in which the late beat is offered, and irq, where CTRL.SLIP_IRQ_EN is
set, follows at the next pclk edge. As for the resets in section 7.1, the count
may be one edge later if the first of these pclk edges samples the crossing
while it changes. presetn clears the bit and loses a slip that is still
crossing to pclk. rst_n leaves it as it is, and a slip offered less than 4 pclk
cycles before rst_n falls may be lost. The other levels have neither START_SLIP
nor SLIP_IRQ_EN, and read those bits as 0. kpn_c5_lp and kpn_c5_sp have the
function of kpn_c5_eco1.

At kpn_c5_mo1, STATUS.WM_DONE is set at the rising edge of pclk at which
STATUS.WM_BUSY falls, whether the command completed or a core reset cancelled
it; STATUS.WM_CANCEL, set at the same edge for a cancel, tells which. presetn
clears WM_DONE, and a command that presetn drops does not set it. Where the
core reset reaches the APB side at least one pclk edge before presetn takes
effect, the command is cancelled first: WM_DONE and WM_CANCEL are set, and
irq with them where enabled, until presetn clears them. rst_n leaves WM_DONE
as it is. A
write of 1 that completes at the edge at which WM_DONE is set leaves it set,
as for the other sticky bits. With CTRL.WM_IRQ_EN set, irq rises at the next
pclk edge after WM_DONE is set. The other levels have neither WM_DONE nor
WM_IRQ_EN, and read those bits as 0.

TILE_COUNT counts the output tiles whose last beat has been accepted. Its
value reaches APB through a handshake and trails the core by up to 8 pclk
cycles. After presetn alone, TILE_COUNT reads 0 until its next update, at most
8 pclk cycles after the reset ends.

5.3 Weight memory access
------------------------

A write to WM_CMD copies WM_ADDR and, for a write, WM_WDATA_HI:WM_WDATA_LO
into the command and sets WM_BUSY. The APB transfer completes at once. The
core carries the command out in the first cycle that is neither stalled by the
output nor used by a tile's weight read. WM_BUSY clears at the latest at the
fifth rising edge of pclk after the edge that accepts the command, later by the
time that the output stalls, and one edge later if the first of these edges
samples the crossing while it changes. For a read, WM_RDATA_HI:WM_RDATA_LO hold
the word once WM_BUSY is low. A read that a core reset cancels leaves
WM_RDATA_HI:WM_RDATA_LO unchanged.
Software polls STATUS.WM_BUSY. At kpn_c5_mo1 it may instead wait for irq with
CTRL.WM_IRQ_EN set, or poll STATUS.WM_DONE: once WM_DONE is seen, WM_BUSY is
low and, after a read command that completed, WM_RDATA_HI:WM_RDATA_LO hold the
word. Software writes 1 to WM_DONE to clear it, before the next command or
after it has seen the bit.

The outcomes of requests that meet on the weight memory or on the command are
as follows.

==============================================  ===============================================
Case                                            Outcome
==============================================  ===============================================
WM_CMD written while WM_BUSY is high            pslverr, no effect; the pending command goes on
WM_CMD written while STATUS.CORE_RESET is high  pslverr, no effect
WM_CMD written with a value other than 1 or 2   pslverr, no effect
WM_ADDR or WM_WDATA written while WM_BUSY       accepted; the pending command keeps its copy
command pending while a tile reads its weights  the tile's read goes first; the command waits
command pending during output backpressure      waits until the stall ends; APB is not held
rst_n asserted while a command is pending       command dropped, WM_BUSY clears, WM_CANCEL set
presetn asserted while a command is pending     command completes as issued or is dropped
==============================================  ===============================================

A command that is accepted in the pclk cycles before the APB side sees a core
reset is cancelled in the same way and sets WM_CANCEL. After presetn, the
memory never receives an address or data other than those of an accepted
command. A command that had already completed may be repeated once with the
same address and data, which leaves the memory unchanged.

6 Stream timing
===============

6.1 Input
---------

s_axis_tready is high while an input buffer can take the beat, the block is
not stalled by the output and the core is not in reset. Two input buffers let
one tile load while the previous one is computed. The tile's compute starts
once its last beat has been accepted and the previous tile has left the array.

6.2 Output and throughput
-------------------------

The array computes one tile every 20/COLUMNS x 1024 cycles, which is 5,120
cycles at COLUMNS = 4. Output beats of a tile come one every BEAT_PERIOD
cycles during the last phase of its compute, and there is a gap between tiles.
When every tile's last input beat comes at least 5,120 cycles after the
previous tile's last input beat, and m_axis_tready is held high, the first
output beat of every tile comes a constant number of cycles after its last
input beat, whatever the gain settings.

6.3 Backpressure
----------------

m_axis_tvalid, m_axis_tdata and m_axis_tlast hold until the beat is accepted.
The output holds one beat at a time. m_axis_tready is registered inside the
block. While that registered copy is low and the output holds a beat, the whole
block stalls. During a stall no input beat is accepted, the array and every
pipeline hold their state, and no result is lost or repeated. A downstream may
wait for m_axis_tvalid before it raises m_axis_tready. Such a downstream costs
one stall cycle for each beat if it raises m_axis_tready in the cycle in which
m_axis_tvalid is high, and two if it raises it a cycle later, so the sustained
rate and the constant output start hold only while m_axis_tready is held high.

6.4 Framing errors
------------------

The block checks tlast against its beat count. The cases below set
STATUS.FRAME_ERR.

==========================  =====================================================================
Case                        Outcome
==========================  =====================================================================
tlast on beat k below 647   the beats so far are dropped, and the next beat is beat 0 of a new tile
beat 647 without tlast      the tile is dropped, and every beat up to and including the next beat
                            with tlast is discarded; the beat after it is beat 0 of a new tile
==========================  =====================================================================

A dropped tile produces no output. Discarded beats are accepted at the normal
rate and do not need a free input buffer.

7 Resets
========

7.1 Effects
-----------

Each reset pin is sampled by a two-stage synchronizer in its own clock domain,
both when it falls and when it rises. The reset is therefore active from the
second rising edge of its clock after the pin falls, so the ports are held from
that edge and registers take their reset values at the third. It ends at the
second rising edge after the pin rises. The effects are as follows.

=========  ========================================================================
Reset      Effect
=========  ========================================================================
rst_n      clears the core, drops the tiles in flight (an output tile may end without
           tlast), holds s_axis_tready and m_axis_tvalid low, cancels a pending weight
           command, clears TILE_COUNT, and keeps the weight memory contents
presetn    returns the APB registers to their reset values, holds pready low, and
           leaves the streaming path running
=========  ========================================================================

No handshake completes on a port from the third rising edge of its clock after
its reset pin falls through the second rising edge after the pin rises. If the
pin changes within the setup window of the first edge, each count may be one
edge later. A beat accepted before the reset is active belongs to a tile
that the reset drops.
No APB transfer may start while presetn is low. A transfer that starts while
pready is still held low after presetn rises is extended until pready rises
and then acts on the registers' reset values. While the core is in reset,
STATUS.CORE_RESET is high and weight commands end with pslverr.

7.2 Minimum lengths
-------------------

Each reset pin must stay low for at least the time below, which lets every
synchronizer and handshake that the reset clears settle in both domains.

=========  =================================
Reset      Minimum low time
=========  =================================
presetn    4 pclk cycles
rst_n      4 pclk cycles plus 4 clk cycles
=========  =================================

The two resets may be asserted and released in any order and at any time.

8 Test
======

With scan_mode high the reset synchronizers are bypassed and both domains take
their reset from the pins. scan_en shifts eight chains from scan_in to
scan_out. Chains 0 to 6 hold clk registers and chain 7 holds pclk registers.
Every clock gate is held open while scan_en is high. The chains are stitched
in the layout, and their lengths are given in the integration notes.
