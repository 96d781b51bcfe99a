===============================
06 Extracted wires in the timer
===============================

After the changes of run 05 the final report showed hold at -19.1 ps into
``u_fm1/we_in`` and setup at +58.2 ps, while the post-route repair, on its
own extraction of the same database, reported +24.5 ps setup and +25.1 ps
hold.

Diagnosis
=========

A test session that repeated detailed routing on the unchanged database
(nothing to route) and timed again read +15.0 ps setup and +23.8 ps hold.
The log of the final stage held the reason:

::

    [WARNING STA-9772] The design is placed, but its wires have no parasitics

``extract_parasitics`` writes the parasitics into the database, and the
timer sees them only once they are read as SPEF. Every final report before
this run timed the routed design without wires: setup came out optimistic
and hold pessimistic, and the reference register of the port budgets was
chosen without wires too.

Fix
===

The detailed-route stage, the final stage and the views now write the SPEF
and read it back before timing and before the constraints are read again.
The hand-off Liberty is written from the same state.

Result
======

.. image:: 06_final.png
   :width: 800

The following table gives the final database before and after the fix.

=================================  ==============  ==============
Figure                             Before          After
=================================  ==============  ==============
setup WNS / TNS, SS (ps)           +58.2 / 0       +22.7 / 0
hold WNS, FF (ps)                  -19.1           +25.0
post-route repair, setup / hold    +24.5 / +25.1   +24.5 / +25.1
global route overflow (tracks)     2               2
router violations                  0               0
antenna violations                 0               0
design area (um2)                  19,224          19,224
=================================  ==============  ==============

The final report and the repair now agree within 2 ps.
