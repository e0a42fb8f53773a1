electrical-01: slew on a wide net and a lost port buffer
=========================================================

Before
------

Sign-off of run route-06:

.. code-block:: text

   FAIL  electrical   6 of 13 items passed
     slew/func/SS: 22 pins over; worst _43393_/B 0.3303 ns (at most 0.32)
     slew/func/FF: 27 pins over; worst _43393_/B 0.3432 ns (at most 0.32)
     port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[4]

Cause
-----

- The slow net is ``net6245``, driven by ``place6246``, a BUFx10 that
  repair inserted during placement. Its input is the output of an INVx4
  (``_43101_``) with 68 more loads, and it drives 114 B pins of the same
  gate type: a select line that synthesis leaves on one inverter and
  repair splits only until each part meets the slew limit with the
  estimated wires. The routed wires then took it over the limit. At least
  sixteen signal nets of the routed block had 76 to 114 loads.
- The flow set no fan-out limit, and repair aimed at the Liberty slew limit
  itself, with no margin for the difference between estimated and extracted
  wires.
- ``repair_timing`` may remove buffers, and it removed the port buffer of
  ``scan_in[4]``, which then met its chain's first scan flop directly.

Fix
---

- ``set_max_fanout 32`` in the constraints of both modes, so that every
  ``repair_design`` of the flow splits such nets at the fan-out where the
  netlist is built, and sign-off holds the layout to it.
- ``SLEW_MARGIN = 15``: repair aims at 85% of the Liberty slew limit
  (272 ps).
- ``SKIP_BUFFER_REMOVAL = 1``: timing repair keeps every buffer, the port
  buffers among them.

At global route of run route-07 the widest signal net has 32 loads (393
nets have 25 to 32). The routed figures are in route-07.
