release-1.0: make signoff and signoff run --release of commit d2510d9
========================================================================

Release 1.0 of Mojarra-DCE is commit d2510d9. Two runs make it:

1. ``make signoff JOBS=12`` on a clean clone of d2510d9, with ``build/`` a
   link to an empty folder: synthesis to GDS, the timing ECO, the flow's
   last timing, the hand-off views, the full ``signoff run --record`` of
   the ECO's database and every project check. Started at 19:15:47 and
   ended after **183 min 33 s** with status 0.
   Verdict: **SIGNOFF PASS**, 28 passed. Every project check passed.
2. ``signoff run signoff/mojarra_dce.toml --release -D flow_work=<that
   clone>/build/flow_full -D variant=eco -j 8``, run from the project's
   working checkout of the same commit, where the locked limits lie beside
   it. It ran while the first run's project checks were still going, and
   took 21 min 44 s.
   Verdict: **SIGNOFF PASS**, 30 passed. The release bars applied, so no
   item may stay open.

Sign-off: ``make signoff``
--------------------------

.. code-block:: text

   N/A   lock         there is no ../shared/lock, so nothing was compared
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement, size, grid, structure, design, crossings, parasitics, electrical,
         corners, slack, equiv, macros, lvs, constrained, clocks, exceptions, sdc, power,
         coverage, bench, ir, routing, gatesim, drc, mutants, rtl, goals
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mojarra_dce: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

A clean clone has no locked limits beside it, so ``lock`` is not
applicable there. ``record`` wrote its figures to the clone's
runs/signoff.csv. That file is byte-identical to the committed one from
route-08, so the commit carries this run's figures unchanged.
``rebuilt`` compared the five committed views (views/) with the ones this
run built: all five match.

Sign-off: ``--release``
-----------------------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement, size, grid, structure, design, equiv, electrical, parasitics, slack,
         corners, crossings, lvs, constrained, macros, clocks, exceptions, sdc, bench, power,
         coverage, routing, ir, gatesim, rtl, drc, mutants, goals
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mojarra_dce: 30 passed; not applicable: frozen, antenna, levels, faults

``record`` compared the run's figures with runs/signoff.csv.
signoff/pending has no rows.

Figures of sign-off (both runs):

.. code-block:: text

   bench_records_per_kcycle=500 bench_max_latency_cycles=6 synth_cells=31957 die_area_um2=26904
   core_area_um2=25432 cell_area_um2=5548.3 wire_length_um=4.0934e+05 power_mw=77.86
   period_ns=0.943 setup_slack_ns=0.057319 hold_slack_ns=0.0012 timed_endpoints=27302
   exceptions=15 excepted_endpoints=80 max_delays_ns=0.943

Stages
------

From the flow's stage logs; detailed routing ran beside a 4-thread
experiment (eco-02), which slowed it.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3 min 16 s
     - 31,957 cells
   * - floorplan
     - 2 min 33 s
     - die 229.973 x 116.987 um, core 225.882 x 112.590 um
   * - placement
     - 18 min 29 s (global placement and scan stitch 12 min 44 s)
     - 8 chains of 773 to 774 flops
   * - clock tree
     - 7 min 31 s
     -
   * - global route
     - 10 min 36 s
     - no overflow
   * - detailed route
     - 46 min 27 s
     - 12,352, 1,646, 1,166, 21, 4, 4 and 0 violations
   * - final report and GDS
     - 5 min 45 s
     -
   * - timing ECO
     - about 41 min (routing 20 min 32 s)
     - 75 slew misses above 70% of the limit: 77 buffers on 55 nets and 20
       cells resized; 6 hold buffers; 174 nets routed again (1,235, 75, 37
       and 0 violations)
   * - flow's last timing
     - 5 min 28 s
     - setup +57.3 ps and hold +10.6 ps at SS, +178.8 and +3.5 ps at TT,
       +243.1 and +1.2 ps at FF, in both modes; equal to sign-off's to the
       printed 0.1 ps
   * - hand-off views
     - 3 min 22 s
     - LEF, netlist, SPEF, GDS, chain list, SDC per mode, Liberty at SS,
       TT, FF
   * - ``signoff run --record``
     - 892 s
     - SIGNOFF PASS

Repeatability
-------------

The flow repeats exactly at a fixed thread count. Every stage database
from synthesis (1_synth.odb) to the filled, routed one has the same
checksum as route-08's (clean clone
of 80cce0c; the flow did not change between the two commits). The ECO's
final database is byte-identical too. So are the netlist, the LEF, the
three Liberty files and the chain list written by ``make handoff``. The
GDS files differ in their bytes; they were not compared further. The
layout picture drawn from this run's database (``make layout-picture``) is
byte-identical to doc/layout.png. Every figure that route-08 recorded from
this database therefore holds for release 1.0.

Project checks
--------------

All ran in ``make signoff`` on the ECO's database and passed:

- ``make view-check``: 902 arcs at SS and 902 at FF within their
  tolerance (largest difference without derates 6.49 ps at SS and 8.65 ps
  at FF), every port on its planned edge and layer.
- ``make four-state``: no control output is X or Z after reset.
- ``make scan-shift``: every chain shifts with its traced length and
  polarity.
- ``make reset-probe``: each handshake flop changes only on its own clock
  edge.
- ``make idle-power``: standard-cell power idle 1.1071 mW, full load
  8.3040 mW, 13.33% of full load (limit 15%).
- ``make clock-tree`` (flow SPEF): core_clk insertion delay 366.2 ps and
  skew 72.9 ps at SS over 6,043 clock pins, mgmt_clk 153.7 ps and 22.3 ps
  over 166.
- SLVT share (the flow's check at each stage): 13.1% at synthesis, 6.3%
  after placement, 5.5% after the clock tree and at the final base
  database (limit 25%).

Open after release 1.0
----------------------

- Hold at FF is +1.2 ps on top of the 8 ps hold uncertainty. The cause
  and a trial fix are in record eco-02. A top's flat timing of the block
  was not run.
- The netlist has 31,957 cells against the plan's 46,000 at the largest
  ``CONTEXTS``.
- The figures that rest on the macros' typical-only views and stated power
  (every macro path, power, IR drop) are estimates.
