==========================
04 Memory clock connection
==========================

The memories were first taken off the clock net before the tree was built
and hung on the register tree afterwards, on the leaf nearest to them. The
runs below, on the four-column RTL from here on, compare ways of joining
them to the ``clk`` tree.

Paths
=====

With the leaf chosen by the memory's origin, the write data of ``u_fm0``
passed 35 hold buffers in a row and then missed setup:

::

    clock network delay, launch register   161.8
    clock network delay, u_fm0 clk pin    223.9  (SS)
    u_fm0.g_w256.u_macro/wd_in[101]       -20.3

A fakeram clock pin lies at the top corner of the pin edge, 84 um above the
origin. Choosing the leaf by the pin's own place still left 72 to 89 um of
wire, since the registers near the top of the channels are behind clock
gates: the pin came 43 ps after its launch registers at FF, and with its
50 ps hold time every write input needed padding.

Trials
======

Each trial ran from the same placed database through routing. Hold buffers
are those that the tree stage added, on placement estimates. Setup and hold
are from the final report, which here still lacked the wire parasitics (run
06), so they rank the trials by their clocks and cells only.

==================================  ===========  =========  ============  ==========
Memory clock                        Setup (ps)   Hold (ps)  Hold buffers  Area (um2)
==================================  ===========  =========  ============  ==========
leaf nearest the pin                +58.6        -20.1      5,711         19,102
one level above that leaf           +58.4        -13.7      7,054         19,223
sink of the ``clk`` tree            +60.5        -1.4       3,507         18,928
==================================  ===========  =========  ============  ==========

Fix
===

The memory clock pins stay on ``clk`` during tree synthesis and the builder
takes them as sinks of the same tree. It clocks them 60 to 140 ps ahead of
the registers, which covers their hold time on the write ports and leaves
setup into them with room (the worst setup end is in the MAC array again).

The remaining hold miss of -1.4 ps was at ``scan_in[0]`` into the first
flop of chain 0. The post-route repair reported +15.9 ps on the same
database, so its own extraction reads hold about 17 ps better than a fresh
one. Run 05 raises the hold margin to cover that.
