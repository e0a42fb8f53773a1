release-1.1: make signoff and signoff run --release of commit 784d7c2
=====================================================================

Release 1.1 of Mojarra-DCE is commit 784d7c2. Its scan chains follow the
clock tree (record scan-01), and every endpoint keeps 6 ps of hold beyond
the uncertainty for the top's flat timing (specification, Timing budgets;
record eco-03). Two runs make it:

1. ``make signoff JOBS=12`` on a clean clone of 784d7c2, with ``build/`` a
   link to an empty folder: synthesis to GDS, the timing ECO, the hand-off
   views, the flow's last timing, the full ``signoff run --record`` of the
   ECO's database and every project check. Started at 03:42:39 and ended
   after **162 min 18 s** with status 0.
   Verdict: **SIGNOFF PASS**, 28 passed. Every project check passed.
2. ``signoff run signoff/mojarra_dce.toml --release -D flow_work=<that
   clone>/build/flow_full -D variant=eco -j 8``, run from the project's
   working checkout, where the locked limits lie beside it, with the
   first run's runs/signoff.csv in place. It ran while the first run's
   project checks were still going, and took 22 min 57 s.
   Verdict: **SIGNOFF PASS**, 30 passed. The release bars applied, so no
   item may stay open.

Sign-off: ``make signoff``
--------------------------

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement, size, grid, structure, design, crossings, parasitics, electrical,
         corners, slack, equiv, macros, lvs, constrained, clocks, exceptions, sdc, power,
         coverage, bench, ir, routing, gatesim, drc, mutants, rtl, goals
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mojarra_dce: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

``goals`` includes the project's own ``hold_slack_ns`` of at least
0.006 ns. ``rebuilt`` compared the five views committed in 784d7c2 (from
run route-09) with the ones this run built, and all five match. The
clone's runs/signoff.csv from ``record`` is the one now committed.

Sign-off: ``--release``
-----------------------

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement, grid, size, design, structure, electrical, parasitics, corners, slack,
         equiv, crossings, lvs, constrained, clocks, exceptions, sdc, power, macros, bench,
         ir, coverage, routing, gatesim, rtl, drc, mutants
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mojarra_dce: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` compared the run's figures with runs/signoff.csv as the first
run wrote it. signoff/pending has no rows.

Figures of sign-off (both runs):

.. code-block:: text

   bench_records_per_kcycle=500 bench_max_latency_cycles=6 synth_cells=31957 die_area_um2=26904
   core_area_um2=25432 cell_area_um2=5337.6 wire_length_um=4.2248e+05 power_mw=77.873
   period_ns=0.943 setup_slack_ns=0.065797 hold_slack_ns=0.009756 timed_endpoints=27302
   exceptions=15 excepted_endpoints=80 max_delays_ns=0.943

Stages
------

From the flow's stage logs. The machine was idle but for the sign-off of
run route-09 (3 jobs) and the idle-power check of that run during
synthesis and placement.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 2 min 21 s
     - 31,957 cells
   * - floorplan
     - 1 min 51 s
     - die 229.973 x 116.987 um, core 225.882 x 112.590 um
   * - placement
     - 14 min 29 s (global placement and scan stitch 10 min 10 s)
     - 8 chains of 773 to 774 flops by location
   * - clock tree
     - 3 min 49 s
     - chains restitched along the tree, 1,000 hold buffers
   * - global route
     - 6 min 52 s
     - no overflow, 173 hold buffers
   * - detailed route
     - **33 min 14 s**
     - 11,737, 1,644, 1,151, 14, 1, 1 and 0 violations
   * - final report and GDS
     - 4 min 22 s
     -
   * - timing ECO
     - about 32 min 40 s (routing 22 min)
     - 97 slew buffers on 68 nets, 18 hold buffers by the tool's count
       (90 new ``hold*`` cells), 202 new or resized cells, 362 nets routed
       again, no DRT-1231
   * - hand-off views
     - about 4 min 50 s
     - LEF, netlist, SPEF, GDS, chain list, SDC per mode, Liberty at SS,
       TT, FF
   * - flow's last timing
     - about 6 min 30 s
     - hold +22.0, +16.2 and +9.8 ps at SS, TT and FF, setup +65.8 ps at
       SS, in both modes; equal to sign-off's to the printed 0.1 ps
   * - ``signoff run --record``
     - about 19 min
     - SIGNOFF PASS

Detailed routing took 33 min 14 s on the idle machine, against 42 min
23 s for route-08's database (release 1.0's, also routed alone) and
46 min 27 s in release 1.0's own run beside another job.

Repeatability
-------------

Every stage database from synthesis to placement has the same checksum as
release 1.0's. From the clock tree on, every stage database has the same
checksum as route-09's, and the ECO's final database is byte-identical to
route-09's. So are the netlist, the LEF, the three Liberty files and the
chain list written by ``make handoff``. The figures that route-09 recorded
from that database therefore hold for release 1.1. The layout picture
(doc/layout.png) was drawn from this run's ECO database.

Project checks
--------------

All ran in ``make signoff`` on the ECO's database and passed:

- ``make view-check``: 902 arcs at SS and 902 at FF within their
  tolerance (largest difference without derates 10.29 ps at SS and
  11.79 ps at FF), every port on its planned edge and layer.
- ``make four-state``: no control output is X or Z after reset.
- ``make scan-shift``: every restitched chain shifts with its traced length
  and polarity.
- ``make reset-probe``: each handshake flop changes only on its own clock
  edge.
- ``make idle-power``: standard-cell power idle 1.1040 mW, full load
  8.3151 mW, 13.28% of full load (limit 15%).
- ``make clock-tree`` (flow SPEF): core_clk insertion delay 366.3 ps and
  skew 74.6 ps at SS, mgmt_clk 154.0 ps and 22.2 ps.
- SLVT share (the flow's check at each stage): 13.1% at synthesis, 6.3%
  after placement, 5.8% after the clock tree and at the final base
  database (limit 25%).

The flow's last timing also checks the 6 ps hold margin: it failed on
route-09's base database before the ECO (hold +0.9 ps at FF), and passes
on this ECO database.

Before and after
----------------

At the same settings (12 threads, clean checkout), against release 1.0:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.0
     - release 1.1
   * - hold buffers (``make scan-census``, ECO database)
     - 3,361
     - 1,261
   * - of them on scan hops
     - 2,661
     - 93
   * - standard cells, routed
     - 37,195
     - 35,131
   * - standard-cell area
     - 5,548.3 um2
     - 5,337.6 um2
   * - standard-cell power at TT, full load and idle
     - 8.3040 and 1.1071 mW (13.33%)
     - 8.3151 and 1.1040 mW (13.28%)
   * - hold at SS, TT, FF (both modes)
     - +10.6, +3.5, +1.2 ps
     - +22.0, +16.2, +9.8 ps
   * - setup at SS
     - +57.3 ps
     - +65.8 ps
   * - routed wire length (sign-off)
     - 409,337 um
     - 422,476 um
   * - detailed routing
     - 46 min 27 s beside a 4-thread job (42 min 23 s alone in route-08)
     - 33 min 14 s
   * - ``make signoff``
     - 183 min 33 s
     - 162 min 18 s

Open after release 1.1
----------------------

- The ECO's rerun on DRT-1231 has never met a real DRT-1231.
- About 700 hold buffers sit in front of inverters that drive both a
  macro's write-data pin and the merge logic (record scan-01).
- The core_clk port registers lie up to 38.0 ps from their mean arrival
  (limit 47.2 ps), against 26.7 ps in release 1.0, and standard-cell power
  at full load rose by 0.13%; neither was traced.
- The netlist has 31,957 cells against the plan's 46,000 at the largest
  ``CONTEXTS``.
- The figures that rest on the macros' typical-only views and stated power
  (every macro path, power, IR drop) are estimates.
- No flat timing of a top with this block was run; the 6 ps hold margin
  rests on the sign-off tool's notes on closing.
