=====================
03 First route to GDS
=====================

The five-column database of run 02 was taken through the clock tree, global
and detailed routing, antenna check, fill and the GDS merge (``make
final``). The router ended with no violation and the antenna check found
none, but timing on the extracted wires missed.

Paths
=====

The final report, extracted, at SS for setup and FF for hold:

::

    u_fm0.g_w256.u_macro/wd_in[101]   required 1148.8  arrival 1177.4   -28.7
    u_output.ready_q/D (from m_axis_tready), hold at ff                  -10.0

The write-data path into ``u_fm0`` carried a chain of hold buffers, and the
``m_axis_tready`` input missed hold against a capture register clocked
19 ps after the mean arrival that its input delay counts from.

Diagnosis
=========

Nothing repaired timing after detailed routing, so every change between the
global-route estimate (setup +11.9 ps, hold +10.0 ps) and the extracted
wires showed up as a miss.

Fix
===

A post-route repair on extracted parasitics was added to the detailed
routing stage (hook ``post_route``, see the tools notes).

Result
======

The following table gives the final figures of this run and of the next one
with the post-route repair, both on the five-column RTL.

==========================  ==============  ==============
Figure                      Run 03          With repair
==========================  ==============  ==============
setup WNS / TNS, SS (ps)    -28.7 / -55.3   -20.3 / -40.1
hold WNS, FF (ps)           -10.0           -2.8
router violations           0               0
antenna violations          0               0
==========================  ==============  ==============

The repair closed hold at the port but not the memory write paths, which
run 04 takes up. The final figures of this run and of runs 04 and 05 were
read before run 06 found that the extraction was not read back into the
timer, so they hold no wire parasitics. The repair's own figures, on its
extraction, are those to compare: setup +3.6 ps and hold +10.6 ps after
the repair was added.
