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

Scan enable after the tree (run route-08, closed)
-------------------------------------------------

Route-07's second ECO left four SE pins of copied clock gates over the slew
limit at SS (up to 0.4067 ns). Commits 6a1588c and 7f4bb79 repair the scan
enable after the clock tree with its case analysis lifted
(``repair_design -slew_margin`` at the flow's 15%: 10 nets over, 14
buffers on 8 nets in route-08) and in the ECO at a 30% margin (75 nets
above 70% of the limit, 77 buffers on 55 nets and 20 cells resized, on
sign-off's extraction). In route-08, the clean-checkout ``make signoff`` of
commit 80cce0c, sign-off's electrical items all pass in both modes at SS,
TT and FF:

.. code-block:: text

   slew/func/SS pass 0 pins over; worst place4567/A 0.2633 ns (at most 0.32)
   capacitance/func/SS pass 0 pins over; worst wire10145/Y 15.94 fF (at most 23.04)
   fanout/func/SS pass 0 pins over; worst _43401_/Y 32 (at most 32)
   port_buffers pass 0 ports meet logic with no buffer or pad between
   pending/slew/* fail nothing fails under the pending row mojarra_dce:electrical:slew/*: remove the row

The pending row was removed in commit 0b4a3da.
