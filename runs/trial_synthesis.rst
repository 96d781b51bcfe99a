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
Cell area (um2)       8,792     8,195     8,200
====================  ========  ========  ===========

3 Decision
==========

Neither width comes near the planned 50,000 cells. C = 4 comes nearer, at
58,585 cells, and is an accepted width (200 Mpix/s, one tile every 5,120
cycles, 20/C cycles per pixel), so COLUMNS is set to 4. The planned size is
corrected to about 59,000 cells with hierarchy kept, and 54,700 cells in the
flat netlist that the flow uses (run 01). Nothing was padded or
cut. The cell area excludes the 9,097 um2 of the five macros. The softmax and
the requantizers are the units furthest above their
estimates, because the estimate left out the tap multipliers' partial-product
arrays and the two-cycle 24 x 16 requantization multipliers with their scale
banks.

The cell area is close to the planned 8,200 um2, so the planned outline of
about 32,000 um2 at 54% utilization holds. The floorplan script derives the
exact figure from the synthesized netlist.
