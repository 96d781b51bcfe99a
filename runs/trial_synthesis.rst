==========================================
Trial synthesis at COLUMNS = 5 and 4
==========================================

1 What was run
==============

The full RTL was synthesized at the slow corner with the project's synthesis
script, once for each accepted array width, with the main units kept as
separate modules so that each could be counted. The RTL was that of commit
4de6b3a with only the COLUMNS parameter changed. The counts include every
register and clock gate, and no scan flops yet.

2 Cell count per unit
=====================

The table gives the cells of each unit at both widths against the planning
estimate. Macro wrappers count their hold registers and the five macros.

====================  ========  ========  ===========
Unit                  C = 5     C = 4     Planned C=5
====================  ========  ========  ===========
MAC array             10,243    8,666     17,000
Requantizers          15,377    12,947    8,000
Softmax               23,084    22,649    14,000
Kernel apply          6,173     6,130     5,000
Window generator      1,740     1,759     3,000
Sequencer and core    1,749     1,787     1,500
Tile loader           488       486       1,000
Output stage          153       153       500
APB and crossings     1,313     1,310     1,500
Macro wrappers        2,541     2,541     2,000
Total                 63,023    58,585    53,500
Cell area (um2)       17,889    17,292    8,200
====================  ========  ========  ===========

3 Decision
==========

Neither width comes near the planned 50,000 cells. C = 4 comes nearer, at
58,585 cells, and is an accepted width (200 Mpix/s, one tile every 5,120
cycles, 20/C cycles per pixel), so COLUMNS is set to 4. The planned size is
corrected to about 59,000 cells and 17,300 um2 of cells. Nothing was padded or
cut. The softmax and the requantizers are the units furthest above their
estimates, because the estimate left out the tap multipliers' partial-product
arrays and the two-cycle 24 x 16 requantization multipliers with their scale
banks.

The cell area is about twice the planned 8,200 um2, so the outline grows with
it. At 54% utilization with 9,097 um2 of macros the core is about 48,900 um2
before scan, which the floorplan script derives from the synthesized netlist.
