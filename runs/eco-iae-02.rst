eco-iae-02: the iae ECO runs, their placement, routing and timing
==================================================================

The ECO (``flow/iae_eco.tcl``, then ``flow/eco_route.tcl`` and the flow's
final report and GDS) ran on release 1.1's rebuilt database with the patch
of record eco-iae-01, on 8 threads for the ECO session and 10 or 12 for
routing. Runs 1 to 3 were scratch runs from the working checkout; each
wrote its own results folder. Timing in the ECO session is at SS and FF
with sign-off's extraction of the start database and estimates for every
changed net.

Run 1: the timing ECO's setup margin
------------------------------------

With the timing ECO's setup margin of 5 ps, repair stopped where it aimed:

.. code-block:: text

   iae-eco: patched, slew and load repaired, slow: setup WNS -136.2 ps, TNS -3203.7 ps, hold WNS 19.2 ps, TNS 0.0 ps
   iae-eco: patched and repaired, slow: setup WNS 5.6 ps, TNS 0.0 ps, hold WNS 29.2 ps, TNS 0.0 ps

Endpoints under 45 ps were the copied count logic into
``u_update.g_next[*].next_slice`` and existing output registers
(``u_egress.g_act[*].act_group``), whose cones now share nets with the
cIAE logic. Fix: the ECO's setup margin is 50 ps (``IAE_SETUP_MARGIN``),
above the +45 ps goal. Not routed.

Run 2: cells placed at the centres of their pins
------------------------------------------------

Repair then reached +50.0 ps at SS and hold +10.1 ps at FF in the ECO's
view, with 826 cells added, 399 removed and 1,509 nets to route again.
Detailed routing did not converge:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 10739.
   [INFO DRT-0199]   Number of violations = 2799.
   [INFO DRT-0199]   Number of violations = 2209.
   [INFO DRT-0199]   Number of violations = 1790.
   [INFO DRT-0199]   Number of violations = 1735.

The timing ECO of release 1.1 went 1,456, 74, 45, 2 and 0 on the same
block. Most markers were shorts and end-of-line keep-outs on M2 and M3.
Counting cells in 10 um squares of the placed database showed the cause:
the ECO put each new cell at the centre of the pins on its nets, and a
cone's cells all have nearly the same centre, so legalisation packed them
around it. Three squares held 120, 114 and 113 new cells, at 54% to 67%
of their area. Padding the new cells by two sites (a scratch run) moved
them 1.4 um in total more and left the same piles (111, 104, 102). The
run was stopped after 35 minutes in its fifth iteration.

Fix: the ECO now unplaces the new cells, locks every start cell, and runs
``global_placement -incremental -density 0.6 -skip_io``, which spreads the
new cells by density around the locked ones. A scratch check on run 2's
database moved no start cell, left at most 18 new cells in a 10 um square,
and lowered the placed wire length (HPWL 376,709 um before, 376,165 um
after legalisation). The global placer unlocks every cell when it ends, so
the ECO locks the start cells again before legalising. The new cells keep
a padding of one site.

Run 3: incremental global placement
-----------------------------------

.. code-block:: text

   iae-eco: 6195 scan flops in 8 chains, 30 scan hops stitched again
   iae-eco: patched, slew and load repaired, slow: setup WNS -212.6 ps, TNS -9795.9 ps, hold WNS 19.2 ps, TNS 0.0 ps
   iae-eco: patched and repaired, slow: setup WNS 42.5 ps, TNS 0.0 ps, hold WNS 29.2 ps, TNS 0.0 ps
   iae-eco: patched and repaired, fast: setup WNS 240.1 ps, TNS 0.0 ps, hold WNS 10.1 ps, TNS 0.0 ps
   iae-eco: added 855 cells, removed 399, resized 30, 1548 nets to route again

The one endpoint under 45 ps in the ECO's view is the new output register
``u_egress.g_act[1].act_group[45]`` (+42.5 ps); the next is +50.1 ps.
