====================
13 Release 1.0.1
====================

Release 1.0.1 corrects the hand-off of kpn and leaves its layout as released.
Its release run is ``make signoff LEVELS=kpn THREADS=8 SIGNOFF_ARGS=--release``
in a clean clone of commit 527d753, with an empty build folder and an empty
HOME. The flow rebuilt a final DEF equal byte for byte to that of release 1.0.
The run took 45 minutes and exited with 0.

1 Changes since release 1.0
===========================

Four faults of the hand-off were fixed at their cause.

=====================================  ==============================================  ==============================================
Item                                   Release 1.0                                     Release 1.0.1
=====================================  ==============================================  ==============================================
Standalone constraints                 one file a mode, exact for setup at SS and      one file a mode and corner, exact at its
                                       hold at FF only (hold at SS read -27.1 ps on    corner for setup and hold (hold at SS on the
                                       the scan inputs)                                scan inputs 54.9 ps, project 55.0 ps)
Proof of the hand-off netlist          placed netlist only, in CI                      final netlist in ``make signoff``, every
                                                                                       compare point, planted fault caught
Stall report against sign-off          +7.2 ps worst setup, sign-off +12.8 ps          +12.8 ps in the report and in sign-off
Exceptions on part of the stall tree   unseen where another path stays single-cycle    every exception judged on its own, planted
                                                                                       fault caught
=====================================  ==============================================  ==============================================

The stall report read the router's SPEF, which holds about 10% more
capacitance than the sign-off's own extraction. Each of its sessions now
extracts the final DEF itself with the timer's extractor and the platform's
via resistances, as the sign-off does, and its figures equal the sign-off's to
0.1 ps: setup +12.8 ps and hold +50.4 ps at SS func, hold +24.0 ps at FF func
and +18.8 ps at FF shift. The record "Stall paths and worst endpoints" gives
the figures before and after.

2 Result
========

The sign-off command passed every check, with the lock compared and the record
check judged against runs/signoff.csv:

::

    PASS  faults       10 of 10 items passed, 624 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kpn: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The two new planted faults were caught:

::

    inverted_final_gate: the command exited with 2 and printed 'EQUIV FAIL'
    multicycle_stall_branch: the command exited with 2 and printed 'covers a path from the ready flop'

Every check of the project's own passed on the same build:

::

    check_floorplan: all passed
    EQUIV PASS: build/kpn/12_final.v: all 1318 compare points proved, 15 s
    VT MIX PASS
    CLOCK PASS        (SS and FF)
    STALL PASS        (SS func, FF func, FF shift)
    SCAN PASS
    RESET-X PASS
    UNIT PASS

The stall report gave the worst setup slack from the ready flop at SS as
+144.6 ps (s_axis_tready), +199.5 ps to the clock-gate enables and +336.7 ps
to the SRAM enables, and found no exception, disabled arc or constant on the
stall cone in either mode.

The views of this run were read back by ``make views-readback`` with the
read-back of commit 68f0fed, which reads the project's constraints with the
kit's LEF views as at sign-off. Every object and reference register matched,
and the largest port-slack difference was 0.10 ps over both modes, three
corners and both checks (integration notes, section 3.2). The figures of the
layout equal those of release 1.0 (run record 10).

Nothing failed in this run. The sign-off's notes are listed in the release
datasheet as what stays open.
