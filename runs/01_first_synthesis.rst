===========================================
01 First synthesis and its constraint check
===========================================

The first complete RTL, at five array columns, was synthesized flat and the
netlist was timed in OpenSTA with the functional constraints before any
layout.

Run
===

``make synth``, then ``sta`` on ``build/kpn/synth/kpn_top.v`` with
``constraints/kpn_func.sdc`` and the slow libraries. Synthesis gave 59,421
cells, 10,059 registers and 17,677 um2 with the memories.

Paths
=====

Synthesis named the worst path from ``presetn`` to ``pready`` (FLOW-040,
``pclk`` missed by 4,097 ps). The timer saw the same path:

::

    pready (output)    -4000.0  162.2 -4162.2 (VIOLATED)    path delay group

``pready`` is the inverse of the APB reset. In functional mode that reset
comes from the synchronizer, but its scan bypass (``scan_mode ? ~pin :
stage2``) was built with a redundant term, so a structural path from the pin
stays open after case analysis. The reset bound (``set_max_delay 1000 -from
presetn``) then applied to a port-to-port path, and subtracted the 5 ns
output budget.

Fix
===

The reset bounds of ``rst_n`` and ``presetn`` now end at register data pins
(``-to [all_registers -data_pins]``). The synchronizers keep their
one-period bound, and the bypass path to the handshake outputs is left to
the mode in which it is live (shift).

Result
======

The following table compares the netlist timing before and after the fix.

=============================  ===========  ==========
Figure                         Before       After
=============================  ===========  ==========
worst setup slack, SS (ps)     -4,162       met
worst path                     presetn to   requantizer
                               pready       high word
synthesis estimate, clk        met, 0 ps    met, 0 ps
=============================  ===========  ==========

``check_setup`` still lists the two reset pins as inputs without an input
delay and the four synchronizer first stages as endpoints bounded only by
the maximum delay. That is how asynchronous inputs are constrained here.
