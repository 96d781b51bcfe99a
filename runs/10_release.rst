==============
10 Release run
==============

The release run is ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean
clone of commit abbf7f3, with an empty build folder and an empty HOME. Since
run 09's commit only the stall fault, the tool notes and runs/signoff.csv of
run 09 had changed, and the flow rebuilt a final DEF identical byte for byte
with run 09's. The run
rebuilt every view (GDS, LEF, Liberty and SPEF for SS, TT and FF, the routed
netlist and the standalone SDC of each mode), applied the release bars and
then ran the project's own checks. It took 38 minutes and exited with 0.

1 Result
========

The sign-off command passed every check, with the lock compared and the record
check judged against runs/signoff.csv:

::

    PASS  faults       8 of 8 items passed, 535 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS kpn: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The eight planted faults were all caught, among them the stall fault that
failed in run 09 and the broken kernel apply, which the output stage's
assertion caught:

::

    multicycle_stall: the command exited with 2 and printed 'STALL FAIL'
    pairs_one_cycle_apart: caught by bench:run/test=backpressure,seed=1: %Error:
        kpn_output_stage.sv:66: Assertion failed in kpn_tb.dut.u_output.no_pair_while_waiting

Every check of the project's own passed on the same build:

::

    check_floorplan: all passed
    VT MIX PASS
    CLOCK PASS        (SS and FF)
    STALL PASS        (SS func, FF func, FF shift)
    SCAN PASS         (chains of 1,315 to 1,320 and 286 flops)
    RESET-X PASS
    UNIT PASS

2 Figures
=========

The figures below are the release run's, and equal run 09's.

===========================  ====================================
Figure                       Value
===========================  ====================================
Setup WNS, func SS           +12.8 ps, TNS 0
Hold WNS, func FF            +24.0 ps
Hold WNS, shift FF           +18.8 ps
Hold WNS, func SS            +50.4 ps
Die area                     33,370 um2 (goal at most 33,370)
Cells after synthesis        55,614
Placed cell area             10,080 um2
Static IR drop               1.00% (6.33 mV), estimate
Power                        31.3 mW, 23.2 mW of it in the macros,
                             estimate
Lines, branches covered      100%, 98.9%
Mutants caught               30 of 30, and 20 of 20 in control logic
Crossings                    784, all listed and checked
Tile cycles, output start    5,120 and 1,578, spread 0
===========================  ====================================

Nothing failed in this run. The notes that the sign-off command gave (the
typical-only SRAM views, the DRC windows, the partial equivalence proof of the
routed netlist and the mutants set aside by rule) are listed in the release
datasheet as what stays open.
