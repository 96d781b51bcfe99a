==================================
02 First placement of the full RTL
==================================

The five-column RTL was taken through floorplan, scan swap and stitching,
timing-driven placement, repair and detailed placement (``make place``). The
floorplan script sized the core from the netlist to 54.4 % (229.66 x
142.56 um) and placed the memory row as planned.

.. image:: 02_first_placement.png
   :width: 800

Paths
=====

Setup at SS with ideal clocks, scan flops, clock gates, 5 % derates and
30 ps uncertainty was met with 16.2 ps to spare, TNS 0. The endpoints with
under 60 ps of slack lie in the units below.

===============================  =========  ================  ===========================================
Unit                             Endpoints  Worst slack (ps)  Logic on the path
===============================  =========  ================  ===========================================
``u_core.u_mac_array``           79         16.2              four-product half-column sum into ``cut_q``
``u_core.g_requant[0..4]``       157        23.1              multiplier select to ``high_q`` and ``sum_q``
``u_softmax.u_reciprocal``       99         26.5              radix-8 divide stage, ``remainder_q``
``u_softmax`` sums               12         21.7              exponent sum ``sum_q``
``u_apply.g_lane[0..1]``         36         29.3              25-tap product sum
===============================  =========  ================  ===========================================

The worst path runs from a PE product register through 18 full adders in a
row into ``g_column[4].cut_q[15]``: the four-operand sum of the upper half
column is built as a ripple chain, since it just fits. The sequencer's
``weight_select_upper_q`` registers, which broadcast the weight select to
every PE of a row, head the next paths (20.1 ps).

Diagnosis
=========

The RTL meets the placement target (within 50 ps of the period) with margin.
The units above are where a later RTL change would first show. The reset
bounds ended at register pins as set after run 01.

Figures
=======

==============================  =========
Figure                          Value
==============================  =========
cells after synthesis           59,421
core                            229.66 x 142.56 um
setup WNS / TNS, SS (ps)        16.2 / 0
hold, ideal clocks (ps)         -7.5
scan chains                     8, 1,395 to 1,400 clk flops, 286 pclk flops
==============================  =========
