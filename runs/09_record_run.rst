=====================================
09 Whole sign-off from a clean clone
=====================================

After the changes of run record 08, ``make signoff SIGNOFF_ARGS=--record`` ran
in a clean clone of commit 53042e9 with an empty build folder, an empty HOME
and eight threads. The flow rebuilt the layout from synthesis, with the
shift-mode hold ECO, wrote every hand-off view and ran the whole sign-off and
the project's own checks. It took 34 minutes. runs/signoff.csv was written by
this run and committed as abbf7f3.

1 Result
========

Every check of the sign-off passed except the planted faults, and every check
of the project's own passed. The lock check was not applicable in that clone,
and the record check was not judged because the run wrote the record.

::

    ERROR faults       7 of 8 items passed, 208 s
            error multicycle_stall: the command fails without the fault: make[1]: *** [Makefile:163: stall-report] Error 1
    SIGNOFF FAIL kpn (not signed off): 27 passed; failed: faults; not applicable: lock, frozen, antenna, rebuilt, levels, record

The fault multicycle_stall wrote its damaged constraints into the build folder
and pointed the stall report at them. The clean copy of the project has no such
file, so the command failed there too, and the sign-off rejected the fault as
not a fault. The fault now appends the exception to the project's func
constraints in the sign-off's copy, and the command is the plain target. The
same layout passed every other check, and the release run, run record 10,
judged the fault again.

2 Figures before and after
==========================

The table below compares the figures of the last passing sign-off run (run 07c,
commit 7582944) with this run.

===========================  ==================  ==================
Figure                       Run 07c             Run 09
===========================  ==================  ==================
Cells after synthesis        55,907              55,614
Registers                    9,526               9,500
Setup WNS, func SS           +16.8 ps            +12.8 ps
Hold WNS, func FF            +24.0 ps            +24.0 ps
Hold WNS, shift FF           +3.2 ps             +18.8 ps
Hold WNS, func SS            +47.2 ps            +50.4 ps
Placed cell area             10,100.5 um2        10,080.0 um2
Wire length                  n/a                 376,346 um
Static IR drop               1.01%               1.00%
Power (estimate)             31.3 mW             31.3 mW
SLVT share                   8.8%                9.5%
clk insertion, skew at SS    223 to 250, 27 ps   216 to 246, 30 ps
Mutants, control logic       19 of 20            20 of 20
Lines, branches covered      99.7%, 98.5%        100%, 98.9%
===========================  ==================  ==================

Shift-mode hold gained 15.6 ps from the ECO stage. The worst setup path is now
the softmax tap multiply, from u_softmax.multiply_q[457] to u_softmax.tap_q[126]
(+12.8 ps). The netlist changed only in the output stage, so the 4 ps come from
a different placement and tree of the same logic, which was not examined
further. The clock report, the stall report, the scan shift through all
eight chains (lengths 1,315 to 1,320 and 286), the four-state reset simulation
and the unit benches passed on this layout:

::

    clk   SS  registers  9219  insertion  215.8 to  245.6 ps (limit 300)  skew   29.8 ps (limit 60)
    clk   FF  registers  9219  insertion  126.2 to  144.8 ps (limit 200)  skew   18.6 ps (limit 50)
    STALL PASS
    SCAN PASS
    RESET-X PASS
    UNIT PASS

The standalone SDCs of this build were read back with ``make views-readback``.
Every object matched, and their port slacks agreed with the project's
constraints within 0.8 ps at the corner where each check is judged. The
Basilisk-KPN integration notes, section 3.2, give the figures.
