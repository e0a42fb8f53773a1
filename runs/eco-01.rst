eco-01: the timing ECO as a scripted stage
==========================================

Before
------

Run route-06: the first ECO attempts extracted parasitics in the ECO's own
session, which dropped the router's patches from the wires that were kept,
and the routing pass then showed 588,718 markers. Reading the flow's SPEF
instead, the first pass stood at 456 markers at 40% of the die after 11
minutes on 14 threads when it was stopped to land the run. ``make
signoff`` did not run the ECO, and sign-off judged the routed database
before it.

Causes
------

- Extraction in the ECO session: replaced by reading SPEF.
- Each routing pass of an ECO sweeps the whole die, whatever the number of
  changed nets, at about 11 minutes a pass on 12 threads; the route-06
  attempt was stopped in its first pass, not stuck.
- The ECO had much to repair in route-06 (one net with 114 loads, 22 hold
  misses, a lost port buffer) because the flow left them; records
  electrical-01 and hold-01 fix those in the flow.

Fix
---

- ``make eco`` first runs ``signoff run --only parasitics`` on the routed
  base database and reads sign-off's own SS and FF SPEF, so the ECO times
  the wires as sign-off does (record hold-01).
- It repairs slew (with the scan enable's case analysis lifted), setup at
  a 5 ps margin and hold at a 2 ps margin, legalizes only new and resized
  cells, destroys the wires of every net on them, routes them again, puts
  the fillers back and writes the variant ``eco``; the flow's final report
  and GDS steps then run for that variant. With nothing to change it skips
  detailed routing.
- ``make signoff`` runs it after routing and judges its database: the
  hand-off views, the full sign-off and the own checks read the variant
  ``eco``.

After
-----

Run route-07, on the same routed base database each time. The ECO's view
before repair, with sign-off's SPEF: setup +71.6 ps at SS, hold +12.4 ps
at SS and -0.0 ps at FF; after repair, hold +2.2 ps at FF.

.. list-table::
   :header-rows: 1

   * - ECO
     - cells
     - nets routed again
     - violations after each pass
     - routing time
   * - first (scan enable left alone)
     - 6: one slew buffer, five hold buffers
     - 12
     - 47, 16, 16, 0
     - 24 min 34 s
   * - second (scan enable repaired)
     - 12: seven slew buffers on four nets, five hold buffers
     - 21
     - 159, 26, 26, 0
     - 25 min 42 s

Sign-off of the first ECO's database read hold +2.5 ps at FF with no
router or DRC marker, and failed only on the scan enable's slew, which the
second ECO repairs (route-07).
