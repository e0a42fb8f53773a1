Mojarra-DCE runs
================

One row per run that reached a stage. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV and the specification's uncertainty; before the
clock tree it uses ideal clocks and placement parasitics, so it is an
estimate. The macros have typical-only views, so every figure that includes
a macro path is an estimate too.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 10 10 10 9 8 17

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area
   * - synth-01
     - e6a731c
     - synthesis
     -
     -
     -
     -
     -
     - 32,005 cells, 12,904 um2 with macros
   * - place-01
     - e6a731c
     - global placement
     - +131.7
     - 0
     - -6.8 (FF, before repair)
     - not routed
     - not routed
     - core 225.9 x 112.6 um, 53.2%

   * - place-02
     - fe49367
     - global placement
     - +149.4
     - 0
     - +0.8 (FF, before repair)
     - not routed
     - not routed
     - core 225.9 x 112.6 um, 53.2%

   * - place-03
     - 493aefd
     - global placement
     - +133.3
     - 0
     - +0.8 (FF, before repair)
     - not routed
     - not routed
     - core 225.9 x 112.6 um, 53.2%
   * - route-01
     - 493aefd
     - detailed route, first pass
     - +69.4 (global route)
     - 0
     - +10.0 (flow)
     - 0
     - 25,703 after pass 0
     - 37,096 cells, 57.3%
   * - route-02
     - 5cc2cc9 and local flow edits
     - clock tree, stopped
     - -1,041 (bare exception)
     - -56,821
     - -17.6
     - not routed
     - not routed
     - stopped; see the record
   * - route-03
     - 80d17a6
     - detailed route, first pass
     - +7.6 (global route)
     - 0
     - met (flow)
     - 0
     - 14,251 at 80% of pass 0
     - 56%
   * - place-04
     - 120c2b8
     - global placement
     - +164.7
     - 0
     - -8.1 (before repair)
     - not routed
     - not routed
     - 31,351 cells, 53.2% at floorplan
   * - route-04
     - 037a385
     - detailed route, second pass
     - +13.0 (global route)
     - 0
     - met (flow)
     - 0
     - 15,401 after pass 0
     - 56%, idle power 17.8% (estimate)
   * - route-05
     - 79a32e1
     - detailed route, first pass
     - +20.5 (global route)
     - 0
     - +9.2 (flow)
     - 0
     - 15,552 after pass 0
     - idle power 14.8% (estimate)
   * - route-06
     - 79a32e1 (flow), 161c818 (sign-off configuration)
     - routed, GDS, full sign-off: FAIL (clocks, electrical, slack)
     - +41.5 (sign-off)
     - 0
     - -0.4 (sign-off, FF)
     - 0
     - 0 (router and DRC deck)
     - 55.8%, idle power 14.94%, IR drop 2.44%
   * - route-07
     - bae5bcc to 6a1588c
     - routed in 50 min, ECO, GDS, full sign-off of the ECO's database
     - +64.4 (sign-off)
     - 0
     - +2.5 (sign-off, FF)
     - 0
     - 0 (router and DRC deck)
     - 56.3%, idle power 13.26% (global route), IR drop 1.36%
   * - route-08
     - 80cce0c
     - make signoff from a clean checkout: GDS, ECO, views, full sign-off
     - +57.3 (sign-off)
     - 0
     - +1.2 (sign-off, FF)
     - 0
     - 0 (router and DRC deck)
     - 56.3%, idle power 13.33%, IR drop 1.36%
   * - eco-02
     - d2510d9 (scratch ECO edits)
     - ECO trials on route-08's databases: hold margin 7 ps, a second round
     - +57.3 (flow's last timing, trial 1)
     - 0
     - +1.2 (trial 1, FF)
     - 0
     - trials 2 and 3 stopped in routing (DRT-1231)
     - not a release database
   * - release-1.0
     - d2510d9
     - make signoff from a clean checkout, then signoff run --release
     - +57.3 (sign-off)
     - 0
     - +1.2 (sign-off, FF)
     - 0
     - 0 (router and DRC deck)
     - 56.3%, idle power 13.33%, IR drop 1.36%; SIGNOFF PASS in both runs
   * - scan-01
     - 784d7c2
     - clock tree from release 1.0's placement, chains restitched along the tree
     - +48.99 (repair session)
     - 0
     - +9.44 (repair session)
     - not routed
     - not routed
     - 1,000 hold buffers against 3,065
   * - eco-03
     - 784d7c2 without the setup guard (scratch)
     - ECO on release 1.0's base database, hold margin 10 ps
     - +33.4 (flow's last timing)
     - 0
     - +8.9 (flow's last timing, FF)
     - 0
     - 0 (router)
     - not a release database
   * - route-09
     - 784d7c2
     - clock tree to hand-off views from release 1.0's placement
     - +65.8 (flow's last timing)
     - 0
     - +9.8 (flow's last timing, FF)
     - 0
     - 0 (router)
     - 55.5%, idle power 13.28%, IR drop 1.36%; sign-off passes all but record
   * - release-1.1
     - 784d7c2
     - make signoff from a clean checkout, then signoff run --release
     - +65.8 (sign-off)
     - 0
     - +9.8 (sign-off, FF)
     - 0
     - 0 (router and DRC deck)
     - 55.5%, idle power 13.28%, IR drop 1.36%; SIGNOFF PASS in both runs
   * - layout-iae-01
     - 70b6cf2
     - the iae build from synthesis to GDS, timing ECO, sign-off
     - +53.8 (sign-off)
     - 0
     - +9.6 (sign-off, FF; macros' hold at 55 ps)
     - 0
     - 0 (router and DRC deck)
     - 56%, IR drop 1.36%; SIGNOFF PASS, 29 passed

Records
-------

- `synth-01 <synth-01.rst>`_: first full-size synthesis and the choice of
  ``CONTEXTS``.
- `place-01 <place-01.rst>`_: placement at 943 ps with scan flops and clock
  gates, and the worst path of each pipeline stage.
- `ci-01 <ci-01.rst>`_: the first landing check, in which early sign-off
  failed on port entries and an early check derate.
- `ci-02 <ci-02.rst>`_: the landing check of commit fe49367 with the port
  entries, the exceptions from the other clock only and the new own
  checks; it passed, and its placed database is run place-02.
- `route-01 <route-01.rst>`_: clock tree and global route met, the
  DPL-0036 stop traced to rowless pin channels and fixed, detailed routing
  stopped after its first pass.
- `ci-03 <ci-03.rst>`_: the landing check of commit 493aefd with the wider
  pin channels; it passed, and its placed database is run place-03.
- `route-02 <route-02.rst>`_: the thinner core grid and the SDC read again
  after the scan swap; stopped after the clock tree on bare exceptions from
  each clock, which the swap hook now removes.
- `route-03 <route-03.rst>`_: the RTL with the FIFO reset handshake through
  global route; detailed routing's first pass slow again.
- `ci-04 <ci-04.rst>`_: the landing check of commit 120c2b8 with the reset
  probe, coverage and the SLVT self-test; it passed, and its placed
  database is run place-04.
- `route-04 <route-04.rst>`_: small clock buffers and guides off M2; idle
  power traced to the root tree's delay buffers; detailed route stopped in
  its second pass.
- `ci-05 <ci-05.rst>`_: the landing check of commit 725925a; it passed.
- `route-05 <route-05.rst>`_: the clock tree without insertion delay, idle
  power within its limit at the clock tree stage.
- `route-06 <route-06.rst>`_: detailed route converged in 3.5 hours, the
  GDS, the first full sign-off run (fail on clocks, electrical and slack),
  the own checks and hand-off views on the routed database, and the first
  timing ECO attempts.
- `ci-06 <ci-06.rst>`_: the landing check of commit 6510d41 with the routed
  run's records, the ECO stage and the pending rows; it passed.
- `rtl-01 <rtl-01.rst>`_: the macro clocks gated with their enables after
  the freeze, for idle power.
- `clock-01 <clock-01.rst>`_: both clock trees built to one depth behind
  the gates, with the attempts that led there.
- `routing-01 <routing-01.rst>`_: detailed routing from 3.5 hours to 50
  minutes by spreading the placement.
- `electrical-01 <electrical-01.rst>`_: the 114-load net and the lost port
  buffer.
- `hold-01 <hold-01.rst>`_: why the flow read 3.3 ps more hold at FF than
  sign-off.
- `eco-01 <eco-01.rst>`_: the timing ECO as a scripted stage of
  ``make signoff``.
- `route-07 <route-07.rst>`_: the run with all of the above, its ECO and
  its sign-off.
- `ci-07 <ci-07.rst>`_, `ci-08 <ci-08.rst>`_ and `ci-09 <ci-09.rst>`_: the
  landing checks with the parallel CI steps.
- `route-08 <route-08.rst>`_: ``make signoff`` from a clean checkout, with
  the flow's last timing one corner at a time and the committed views.
- `ci-10 <ci-10.rst>`_: the landing check of the route-08 records.
- `eco-02 <eco-02.rst>`_: why hold at FF stays at +1.2 ps after the ECO,
  and two trials against it.
- `release-1.0 <release-1.0.rst>`_: ``make signoff`` of a clean checkout of
  commit d2510d9 and ``signoff run --release``, both SIGNOFF PASS.
- `ci-11 <ci-11.rst>`_: the landing check of the release 1.0 records.
- `scan-01 <scan-01.rst>`_: the scan chains stitched again along the clock
  tree, and the hold buffers that this saves.
- `eco-03 <eco-03.rst>`_: the ECO estimates the nets that it changes, keeps
  setup at SS, and routes in retries.
- `route-09 <route-09.rst>`_: the flow with both changes from release 1.0's
  placement to the hand-off views, and its sign-off.
- `release-1.1 <release-1.1.rst>`_: ``make signoff`` of a clean checkout of
  commit 784d7c2 and ``signoff run --release``, both SIGNOFF PASS.
- `ci-12 <ci-12.rst>`_: the landing check of the release 1.1 records.
- `eco-iae-01 <eco-iae-01.rst>`_: the patch plan of the incoming alignment
  error ECO, with its cone counts and proofs.
- `eco-iae-02 <eco-iae-02.rst>`_: the iae ECO runs, their placement,
  routing and timing, the sign-off of the ``iae`` database, and the
  before and after table.
- `layout-iae-01 <layout-iae-01.rst>`_: the iae build with the event and
  reset mends and the macros' hold derate, laid out by the flow in place of
  the ECO database, and its sign-off.
