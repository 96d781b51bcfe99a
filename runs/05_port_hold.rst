=====================================
05 Early sign-off of the constraints
=====================================

The constraints were run through the early sign-off on the placed database
(``signoff run signoff/kpn.toml --early build/kpn/8_detail_place.def``),
which judges them in every mode and corner with ideal clocks.

Findings
========

The first run passed ``sdc`` and ``exceptions`` and failed ``constrained``:

::

    fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], scan_in[1], ...

A zero input delay on each ``scan_in`` bit then failed ``sdc``, since the
specification gives those ports no budget in functional mode:

::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns

Fix
===

In functional mode the scan inputs are bounded like the resets: one clk
period from the pin into the registers, and no hold check, since scan_en is
low and nothing captures them. In shift mode they keep their 5 ns budget
against the clock of their chain.

Result
======

The third early run gave SIGNOFF PARTIAL with every judged check passed.

=============  =======  =======  =======
Check          Run 1    Run 2    Run 3
=============  =======  =======  =======
lock           pass     pass     pass
placement      pass     pass     pass
constrained    fail     pass     pass
sdc            pass     fail     pass
exceptions     pass     pass     pass
=============  =======  =======  =======

The hold margin of the repairs was raised from 10 to 25 ps at the same time,
for the port and memory ends that the final report showed short (run 06
explains why those reports were wrong).
