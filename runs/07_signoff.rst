==========================
07 First whole sign-off
==========================

The routed layout of run 06 was taken through the whole sign-off command in
both modes at SS, TT and FF. Three runs were needed before the verdict was
SIGNOFF PASS. The layout was rebuilt from the synthesized netlist between
them, and each fix went into the flow or the RTL, never into the sign-off
configuration's limits.

First run
=========

Six checks could not run and three failed. The report lines were:

::

    ERROR rtl   yosys exited with 1: final.v:346678: ERROR: Failed to detect width for identifier \scan_out_gate_0!
    FAIL  parasitics  SS: 8 of 77915 loaded nets have no or partial parasitics: scan_out_gate_0 ...
    FAIL  electrical  port_buffers: 16 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1] ...
    FAIL  slack  hold/shift/FF: -0.0408 ns (at least 0), scan_in[3] to u_softmax.multiply_q[49]$_DFF_P_/SI; 10 of 29421 endpoints miss
    FAIL  electrical  slew/func/SS: 10 pins over; worst rebuffer4580/A 0.3466 ns (at most 0.32)

The scan stitching gave each scan-out gate and its output net one name, which
the netlist reader refuses, and it wired the scan ports straight to logic. The
flow repaired hold in func only, where the scan inputs carry no data. The
stitching now names the nets apart and puts a port buffer on each scan input
and output, and the clock-tree stage pads hold under the shift constraints
with a 15 ps margin (24 buffers).

Second run
==========

Crossings, slew and DRC failed:

::

    FAIL  crossings  unlisted/func: 729 crossings with no [[crossing]] entry: presetn (asynchronous) to u_rst.u_apb_sync.stage1_q ...
    FAIL  electrical slew/func/SS: 11 pins over; worst rebuffer632/A 0.4049 ns (at most 0.32)
    FAIL  drc  rule/M7.W.2: 13 of 'Max. horizontal width of M7 : 640nm'
    FAIL  drc  rule/V6.S.1-2-3: 3352 of 'Min. spacing between V6 : 45nm'

Synthesis had folded the scan bypass of each reset synchronizer into later
logic and left a redundant term, so the reset pins reached 150 registers in
func by structure. The bypass is now built from kit cells that synthesis keeps
as written, and the crossings are listed in the sign-off configuration with
their schemes.

The slew misses sat on one net, an INVx1 driving ten inverters. The repair's
own estimate read 40 ps at its input, where the sign-off timer read 405 ps at
SS, so repair never saw it. Repair no longer uses INVx1.

M6 and M8 run the same way, and the grid joined them by a bare via stack. The
stack left full-width M7 pads along each M8 strap and V6 cuts too close. The
grid now has 0.544 um M7 straps under the M9 straps, joined to M6 and M8 with
the kit's cut pitch.

Third run
=========

All 29 checks that apply passed, with five not applicable (no frozen start,
no antenna rules in the kit, no views to compare, no hardened block, and the
record written by this run). The report ends with:

::

    PASS  drc          3 of 3 items passed, 848 s
    PASS  ir           2 of 2 items passed, 859 s
    PASS  mutants      2 of 2 items passed, 943 s
    PASS  faults       4 of 4 items passed, 14 s
    SIGNOFF PASS kpn: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The project's own checks of the same build passed: floorplan and scan, Vt mix
(SLVT 8.8% of cells), scan shift through all eight chains, four-state reset
simulation and the unit benches. The clock report was added afterwards and
read the same layout, and the planted faults were run again with its fault
(5 of 5 caught).

Figures
=======

The table compares the three runs. Slack is the worst over both modes.

==========================  =============  =============  =============
Figure                      First run      Second run     Third run
==========================  =============  =============  =============
Setup WNS, SS (ps)          n/a            +35.7          +16.8
Hold WNS, all corners (ps)  -55.5          +0.4           +3.2
Slew pins over the limit    10             11             0
Unlisted crossings          n/a            948            0
DRC rules beyond stock      n/a            2              0
IR drop (%)                 n/a            1.0            1.0
Power (mW)                  n/a            31.0           31.3
Cells after synthesis       54,688         54,683         55,907
==========================  =============  =============  =============

Power and IR drop rest on the typical-only SRAM views and the macro powers of
the specification, and are estimates. The power and IR checks of the first
run could not read its netlist, and that run was stopped before DRC.

.. image:: signoff_layout.png
   :width: 800
