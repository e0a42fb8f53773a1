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

Routed, run 3 read very differently. The flow's last timing on sign-off's
extraction (``make final-timing`` on the scratch variant) gave setup at SS
of -102.8 ps, where the ECO's view had +42.5 ps:

.. code-block:: text

   final-timing: func SS: setup WNS -102.8 ps, TNS -486.6 ps, hold WNS 26.8 ps, TNS 0.0 ps
   final-timing: func FF: setup WNS 238.6 ps, TNS 0.0 ps, hold WNS 8.8 ps, TNS 0.0 ps

The worst path ran through ``iae_cell_160`` (OR3x1) into a 30 fF net
(28.5 fF of wire, 289 ps of slew) and on to ``iae_cell_161``, which the
global placer had put 80 um from the rest of its cone. Slew repair would
have split a net with that slew at SS, so the ECO's view at SS did not
hold that wire. The estimate of the changed nets was not traced further:
``est::estimate_parasitic_net`` crashes in a fresh session before the
resizer has run (``computeAverageCutResistance``), so it could not be
tried on its own. Sign-off of run 3 also failed the clock-pin slew at TT
(84.9 ps, at most 60) on four of the new registers, which the global
placer had put far from the leaf buffer that they joined.

Fixes: the new registers are placed beside the flop whose leaf they join
before legalisation; the target density is 0.7, which keeps the cones
closer together than 0.6; and the routed patch (variant ``iae_patch``)
goes through the timing ECO of release 1.1 (``flow/eco.tcl``, unchanged)
with sign-off's extraction of that routed database, with a setup margin of
50 ps.

Run 4: ``make iae-eco``, the patch and one timing pass
------------------------------------------------------

``make iae-eco FLOW_WORK=build/flow_full FLOW_CORES=12`` (commit f8b8563),
from synthesis of the patched RTL to the final report, took 34 min 4 s.

.. code-block:: text

   iae-eco: patched and repaired, slow: setup WNS 29.4 ps, TNS 0.0 ps, hold WNS 29.2 ps, TNS 0.0 ps
   iae-eco: added 863 cells, removed 399, resized 29, 1557 nets to route again
   [INFO DRT-0199]   Number of violations = 7014.      (then 477, 294, 22, 3, 3, 0)
   eco: detailed_route took 11 min and left 0 violations
   eco: before, slow: setup WNS -67.0 ps, TNS -134.4 ps, hold WNS 26.6 ps, TNS 0.0 ps
   eco: 121 new or resized cells, 91 of them new, 1 hold buffers
   eco: after, slow: setup WNS 53.4 ps, TNS 0.0 ps, hold WNS 26.6 ps, TNS 0.0 ps
   eco: 217 nets to route again
   eco: detailed_route took 9 min and left 0 violations

Routing of the patch converged in 11 minutes. On sign-off's extraction of
the routed patch, setup at SS was -67.0 ps: the patch session's view
(+29.4 ps) was again 96 ps too kind. The timing pass's own view after
repair (+53.4 ps) was also too kind: the flow's last timing of its routed
result read

.. code-block:: text

   final-timing: func SS: setup WNS -0.3 ps, TNS -0.3 ps, hold WNS 26.8 ps, TNS 0.0 ps
   final-timing: func TT: setup WNS 177.2 ps, TNS 0.0 ps, hold WNS 17.4 ps, TNS 0.0 ps
   final-timing: func FF: setup WNS 238.8 ps, TNS 0.0 ps, hold WNS 10.3 ps, TNS 0.0 ps

The worst path is the copied count logic of TCM levels, from
``u_ingress.g_register[2].group_q[27]`` through 13 gates, most of them
copied cells (``iae_cell_163`` to ``iae_cell_196``), to
``u_update.g_next[10].next_slice[23]``. Fix: a second timing pass on the
first one's routed result and its own extraction (``iae-timing-pass``,
variants ``iae_timed`` then ``iae``). For that pass, run 4's first timing
pass was kept as ``iae_timed`` (renamed, not run again).

Run 5: the second timing pass
-----------------------------

``make iae-timing-pass IAE_PASS_IN=iae_timed IAE_PASS_OUT=iae`` (12
threads), the flow's final report and GDS, ``make iae-changes`` and
``make iae-final-timing`` took 16 min 57 s together.

.. code-block:: text

   eco: before, slow: setup WNS -0.3 ps, TNS -0.3 ps, hold WNS 26.8 ps, TNS 0.0 ps
   eco: 20 new or resized cells, 7 of them new, 0 hold buffers
   eco: after, slow: setup WNS 50.8 ps, TNS 0.0 ps, hold WNS 26.8 ps, TNS 0.0 ps
   eco: 53 nets to route again
   [INFO DRT-0199]   Number of violations = 218.      (then 13, 3, 0)
   eco: detailed_route took 8 min and left 0 violations
   iae-changes: added 961 cells
   iae-changes: removed 399 cells
   iae-changes: resized 47 cells
   iae-changes: moved 13 cells
   final-timing: func SS: setup WNS 31.7 ps, TNS 0.0 ps, hold WNS 26.8 ps, TNS 0.0 ps
   final-timing: func TT: setup WNS 177.2 ps, TNS 0.0 ps, hold WNS 17.4 ps, TNS 0.0 ps
   final-timing: func FF: setup WNS 239.3 ps, TNS 0.0 ps, hold WNS 10.3 ps, TNS 0.0 ps

The shift mode gives the same hold figures. The pass's own view at SS
(+50.8 ps) was again 19 ps kinder than the routed result. The 13 moved
cells are start cells that repair resized, so legalisation moved them;
``make iae-frozen-except`` wrote them, the 399 removed cells and the six
new registers into the configuration's ``[frozen]`` except list.

Sign-off of run 5
-----------------

``signoff run signoff/mojarra_dce_iae.toml -D flow_work=build/flow_full
-j 10 --record`` on the ``iae`` database, with the views of this run
copied to ``views/iae``:

.. code-block:: text

   PASS  rebuilt, lock, placement, grid, size, structure, crossings, parasitics, electrical, slack,
         corners, design, frozen, constrained, clocks, exceptions, macros, sdc, lvs, coverage, bench,
         routing, power, ir, gatesim, drc, mutants, equiv, rtl
   FAIL  goals        6 of 8 items passed, 0 s
           fail nets_rerouted: 2288 (at most 2000)
           fail setup_slack_ns: 0.031745 (at least 0.045)
   SIGNOFF FAIL mojarra_dce_iae (not signed off): 29 passed; failed: goals

``frozen`` passed with the listed exceptions (409 placement changes and
six clock-tree sinks), and ``equiv`` proved the routed netlist equal to
the resynthesized patched RTL. Both missed goals are now rows of
signoff/pending, so the configuration reads SIGNOFF OPEN until they are
met. The goals were not changed after the runs.

Project checks on the ``iae`` database: ``make scan-shift`` passed on
the eight recut chains, ``make four-state`` and ``make reset-probe``
passed on the patched RTL with the patched bench. ``make view-check``
failed: every arc it compared passed, but six tie cells, which drove
``act_data[93:88]`` in release 1.1, were left driving nets with no load,
and those nets have no parasitics in the SPEF. The ECO's sweep takes only
cells of class CORE as logic, and the tie cells are of a tie class. The
fix, sweeping tie cells too, changes the database and its except list, so
it was not made in this run. ``make idle-power`` passed (idle 1.1115 mW,
full load 8.4240 mW, 13.19%, limit 15%). ``make clock-tree`` read core_clk
at SS with insertion delay 292.3 to 369.4 ps and skew 77.1 ps (6,049
register sinks). The SLVT share of the final database is 6.2% (limit 25%).

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 1.1 (run release-1.1)
     - iae build (run 5)
   * - standard cells, routed
     - 35,131
     - 35,693 (961 added, 399 removed, 47 resized)
   * - standard-cell area (sign-off)
     - 5,337.6 um2
     - 5,395.5 um2
   * - setup at SS
     - +65.8 ps
     - +31.7 ps
   * - hold at SS, TT, FF (both modes)
     - +22.0, +16.2, +9.8 ps
     - +26.8, +17.4, +10.3 ps
   * - power at TT (sign-off, macros' stated power included)
     - 77.87 mW
     - 77.98 mW
   * - idle and full standard-cell power at TT
     - 1.1040 and 8.3151 mW (13.28%)
     - 1.1115 and 8.4240 mW (13.19%)
   * - routed wire length (sign-off)
     - 422,480 um
     - 444,005 um
   * - nets rerouted (sign-off's ``frozen``)
     - not applicable
     - 2,288
   * - ECO run time, 12 threads
     - about 32 min 40 s (timing ECO)
     - 34 min 4 s (run 4) and 16 min 57 s (run 5)

Timing and power figures include macro paths and the macros' stated
power, which rest on typical-only views, so they are estimates.
