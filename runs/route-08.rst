route-08: make signoff from a clean checkout
============================================

``make signoff JOBS=12`` on a clean clone of commit 80cce0c, with ``build/``
a link to an empty folder: synthesis to GDS, the timing ECO, the flow's
last timing, the hand-off views, the full ``signoff run --record`` of the
ECO's database and every project check. Started at 14:59; the flow and views
were done at 17:19 and sign-off at about 17:36; the project checks ran after it and ``make signoff`` ended after 187 min 53 s, with status 1 from the sign-off verdict below.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis
     - 3 min 28 s
     - 31,957 cells (13 macros, 130 clock gates)
   * - floorplan
     - 3 min 01 s
     - die 229.973 x 116.987 um, core 225.882 x 112.590 um
   * - placement
     - 17 min 25 s (global placement and scan stitch 11 min 36 s)
     - 54% design utilization; 8 chains of 773 to 774 flops, equal to
       route-07's chain list
   * - clock tree
     - 6 min 46 s
     - 130 gates with 11 copies, 6 twins, 212 branches, 1,081 leaves, 304
       delay buffers; the scan enable repaired after the tree (14 buffers
       on 8 nets); 3,065 hold buffers, as in route-07
   * - global route
     - 10 min 17 s
     - no overflow
   * - detailed route
     - 42 min 23 s
     - 12,352, 1,646, 1,166, 21, 4, 4 and 0 violations
   * - final report and GDS
     - 6 min 22 s
     -
   * - timing ECO
     - 39 min (sign-off's extraction 5 min, routing 21 min 51 s)
     - see below
   * - flow's last timing (``make final-timing``)
     - 5 min (sign-off's extraction 4 min)
     - see below
   * - hand-off views
     - 5 min
     - LEF, netlist, SPEF, GDS, chain list, SDC per mode, Liberty at SS, TT, FF
   * - ``signoff run``
     - 996 s
     - see below

Timing ECO
----------

.. code-block:: text

   eco: before, slow: setup WNS 57.1 ps, TNS 0.0 ps, hold WNS 16.6 ps, TNS 0.0 ps
   eco: before, fast: setup WNS 243.3 ps, TNS 0.0 ps, hold WNS -1.0 ps, TNS -3.1 ps
   eco: 103 new or resized cells
   eco: after, slow: setup WNS 57.1 ps, TNS 0.0 ps, hold WNS 16.6 ps, TNS 0.0 ps
   eco: after, fast: setup WNS 243.3 ps, TNS 0.0 ps, hold WNS 2.2 ps, TNS 0.0 ps
   eco: 174 nets to route again

``repair_design -slew_margin 30`` with the scan enable's case analysis
lifted found 75 nets above 70% of the slew limit and inserted 77 buffers
on 55 nets and resized 20 cells; hold repair inserted 6 buffers. The 174
nets were routed again in 21 min 51 s (1,235, 75, 37 and 0 violations).

Flow's last timing against sign-off
-----------------------------------

``make final-timing`` (each corner and mode in a session of its own,
sign-off's extraction, record hold-01) and sign-off of the same database,
worst slack in ps:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - final-timing setup
     - sign-off setup
     - final-timing hold
     - sign-off hold
   * - func SS
     - +57.3
     - +57.319
     - +10.6
     - +10.563
   * - func TT
     - +178.8
     - +178.786
     - +3.5
     - +3.458
   * - func FF
     - +243.1
     - +243.072
     - +1.2
     - +1.200
   * - shift SS
     - +768.3
     - +768.306
     - +10.6
     - +10.563
   * - shift TT
     - +822.6
     - +822.563
     - +3.5
     - +3.458
   * - shift FF
     - +851.8
     - +851.799
     - +1.2
     - +1.200

They agree to the printed 0.1 ps at every corner in both modes. The ECO's
own view after repair read hold at FF 1.0 ps better (+2.2 ps) and at SS
6.0 ps better (+16.6 ps) than the routed result: it times the new and
rerouted nets with estimated wires.

Sign-off
--------

.. code-block:: text

   PASS  placement, size, structure, grid, design, crossings, parasitics, corners, slack, equiv,
         lvs, macros, constrained, exceptions, clocks, sdc, bench, routing, coverage, power,
         gatesim, drc, ir, mutants, rtl, goals
   FAIL  electrical   19 of 20 items passed
           fail pending/slew/*: nothing fails under the pending row mojarra_dce:electrical:slew/*: remove the row
   N/A   levels, faults; record (15 figures written to runs/signoff.csv, not compared)
   SIGNOFF FAIL mojarra_dce (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The one failure is the stale pending row: the four scan enable pins over
the slew limit in route-07 are within it here, and every electrical item
passes. ``lock`` was not applicable because the clean clone has no locked
limits beside it. Figures (runs/signoff.csv):

.. list-table::
   :header-rows: 1

   * - figure
     - route-07, second ECO
     - route-08
   * - setup slack at SS
     - +64.2 ps
     - +57.3 ps
   * - hold slack at FF / SS
     - +2.5 / +16.9 ps
     - +1.2 / +10.6 ps
   * - core_clk port registers from their mean (worst corner)
     - 26.4 ps
     - 26.7 ps
   * - clock-pin slew at TT
     - 24.0 ps
     - 23.6 ps
   * - core_clk skew (sign-off)
     - 64.9 ps
     - 68.7 ps
   * - mean clock arrival, core_clk at SS / FF
     - 
     - 301.8 / 181.2 ps
   * - power on the workload at TT (macros' stated power in it)
     - 77.85 mW (70.11)
     - 77.86 mW (70.10)
   * - static IR drop
     - 1.36% (9.5 mV)
     - 1.36% (9.5 mV)
   * - cells placed, utilization
     - 37,042, 56.3%
     - 37,195, 56.3%
   * - wire length
     - 409,491 um
     - 409,337 um
   * - router and DRC deck markers
     - 0, 0
     - 0, 0

The setup slack at SS is 6.9 ps lower than route-07's: the ECO's slew repair
to 70% of the limit buffered 55 nets. It stays above route-06's +41.5 ps.

Worst path of each pipeline stage
---------------------------------

``make timing-report`` on the ECO's database with sign-off's SS extraction
(commit of this record; it reads the SPEF before the constraints), worst
path per pair of register groups, first rows:

.. code-block:: text

       57.3 ps  rec_valid -> u_ingress.g_input[*].u_gate.u_icg_copy2
       72.5 ps  u_update.g_result[*].result_group[*] -> u_event.error_q[*]
       77.0 ps  rec_valid -> u_ingress.spacing_q
       80.9 ps  u_state_array.g_slice[*].state_slice[*] -> u_update.g_next[*].next_slice[*]
       85.5 ps  u_state_array.g_slice[*].state_slice[*] -> u_update.g_result[*].result_group[*]
       96.0 ps  rec_valid -> u_ingress.rec_valid_q
       97.7 ps  u_state_array.parent_low_select[*] -> u_update.g_result[*].result_group[*]
       99.3 ps  u_ingress.g_input[*].group_q[*] -> u_state_array.select_macro_q[*]
      111.3 ps  u_core_reset_sync.reset_n_out -> u_server_table.g_parents[*].entry[*][*]
      126.8 ps  u_update.g_result[*].result_group[*] -> u_egress.g_act[*].act_group[*]
      204.1 ps  u_state_array.write_slot_q -> u_state_array.g_slice[*].u_sram.u_gate.u_icg
      220.3 ps  rec_data[*] -> u_ingress.g_input[*].group_q[*]

By stage: the record input into the input banks' gates +57.3 ps (the copy
of the first input bank's gate; ``rec_valid`` arrives 425 ps after the mean
clock arrival), the update stage into the event logic +72.5 ps and into
the action register +126.8 ps, the state word into the next-state
registers +80.9 ps and into the result registers +85.5 ps, the input
register into the state array's read select +99.3 ps, and the state
array's write slot into the macros' clock gates +204.1 ps.

Project checks
--------------

All ran in ``make signoff`` on the ECO's database and passed:

- ``make view-check``: 902 arcs at SS and 902 at FF within their
  tolerance (largest difference without derates 6.49 ps at SS and 8.65 ps
  at FF, both clock-to-output arcs at 5 fF within their wire's growth),
  every port on its planned edge and layer.
- ``make four-state``: no control output is X or Z after reset.
- ``make scan-shift``: every chain shifts with its traced length and
  polarity.
- ``make reset-probe``: each handshake flop changes only on its own clock
  edge.
- ``make idle-power``: standard-cell power idle 1.1071 mW, full load
  8.3040 mW, 13.33% of full load (limit 15%); the macros' idle power is
  1.6757 mW (their stated power, an estimate).
- ``make clock-tree`` (flow SPEF): core_clk insertion delay 366.2 ps and
  skew 72.9 ps at SS over 6,043 register and macro clock pins, mgmt_clk
  153.7 ps and 22.3 ps over 166 (the FIFO macro's read clock among them);
  at FF core_clk 217.6 ps and 43.9 ps, mgmt_clk 89.2 ps and 11.5 ps.

Sign-off after removing the pending row
---------------------------------------

Commit 0b4a3da removed the pending row and committed the views that ``make
handoff`` of commit 6bc771d wrote from this run's ECO database
(views/README.rst), with ``[[rebuilt]]`` entries. ``make handoff`` of that
commit was run again in the run's folder, and ``signoff run
signoff/mojarra_dce.toml -D flow_work=<run folder> -D variant=eco -j 12``
judged the same database with that configuration (1,163 s):

.. code-block:: text

   PASS  lock, rebuilt, placement, size, design, grid, structure, crossings, macros, parasitics,
         electrical, slack, corners, bench, equiv, coverage, lvs, exceptions, constrained, clocks,
         sdc, routing, gatesim, power, drc, ir, mutants, rtl, goals, record
   N/A   frozen, antenna, levels, faults
   SIGNOFF PASS mojarra_dce: 30 passed; not applicable: frozen, antenna, levels, faults

This is not a clean-checkout ``make signoff`` of that configuration, which
has not been run; it would rebuild the committed views from scratch and
judge them against ``[[rebuilt]]``.
