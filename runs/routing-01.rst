routing-01: detailed routing time
=================================

Before
------

Run route-06 (placement density 0.62) routed clean in 3 h 34 min on 12
threads, in eight passes (15,552, 2,392, 1,939, 60, 11, 9, 9 and 0
violations). Passes 0 to 2 took 40, 57 and 44 minutes, and the later
passes ran on one or two threads on a few tiles beside the M2 and M3 rails
in the logic strip between the macro rows. The west strip and the pin
channels held almost no cells.

Cause
-----

Local density, read from the global-route databases in 10 um bins
(standard-cell area over the bin):

.. list-table::
   :header-rows: 1

   * - database
     - densest bin
     - 95th percentile
     - bins over 60%
     - bins over 50%
   * - route-06 (density 0.62)
     - 74%
     - 68%
     - 46
     - 60
   * - route-07 (density 0.50)
     - 61%
     - 57%
     - 1
     - 58

The placer's target density of 0.62 let the strip, which holds the logic
that every macro row feeds, fill to the target before it spread, and the
clock tree, hold buffers and repair then added about ten points more. The
M2 pin access of ASAP7's cells at 70% and more is what took the router's
time (end-of-line keep-out and shorts on M2, run route-01).

Fix
---

``PLACE_DENSITY = 0.50``. The placer then reports a minimum feasible
density of 0.43, so 0.50 still uses 87% of the free area; the logic spreads
into the west strip and the east field (doc/layout.png). Global route of
route-07 has no overflow (M2 40%, M3 41% of their resources, against 34%
and 37% in route-06, since the wires are 12% longer).

After
-----

Run route-07 on the same machine and 12 threads (the machine was shared
with other jobs of up to 6 cores during the first passes):

.. list-table::
   :header-rows: 1

   * - pass
     - violations after it
     - elapsed
   * - pin access
     -
     - 3 min
   * - 0
     - 11,369
     - 16 min
   * - 1
     - 1,594
     - 15 min
   * - 2
     - 1,128
     - 8 min
   * - 3
     - 36
     - 4 min
   * - 4, 5
     - 6, 6
     - under 1 min
   * - 6
     - 0
     - 2 min

The detailed routing step took 49 min 51 s (45 min 6 s of passes), against
3 h 34 min. Wire length 409,540 um and 453,124 vias after pass 2 (route-06:
363,705 um and 450,747 vias).
