route-07: balanced clock trees, spread placement, routed in 50 minutes
======================================================================

The flow of commits bae5bcc to 6a1588c from synthesis to GDS, the timing
ECO, the hand-off views and the full sign-off, in build folders that were
copied from stage to stage while the clock tree was tried (records
clock-01, routing-01, electrical-01, hold-01, rtl-01). Placement ran on 8
threads, the clock tree on 10, global and detailed route and the ECO on
12. The post-tree repair of the scan enable (commit 6a1588c) came after
this run's tree and was not in it.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 31,957 cells (13 macros, 130 clock gates), SLVT 13.1%
   * - floorplan
     - die 229.973 x 116.987 um (26,904 um2), core 225.882 x 112.590 um, set explicitly
   * - global placement, density 0.50
     - 54% design utilization; scan chains of 773 to 774 flops
   * - clock tree
     - 130 gates with 11 copies, 6 twins, 212 branches, 1,081 leaves, 304 delay buffers; 3,065 hold buffers
   * - global route
     - no overflow; setup +50.3 ps at SS (flow, global-route parasitics, 45 ps margin)
   * - detailed route
     - 0 violations after 7 passes, 49 min 51 s (record routing-01)
   * - final report (flow extraction)
     - setup +68.1 ps at SS; 37,030 cells, SLVT 5.5%
   * - timing ECO
     - see below

Timing ECO
----------

``make eco`` read sign-off's own SPEF of SS and FF (extracted by ``signoff
run --only parasitics`` from the routed base database, 5 min):

.. code-block:: text

   eco: before, slow: setup WNS 71.6 ps, TNS 0.0 ps, hold WNS 12.4 ps, TNS 0.0 ps
   eco: before, fast: setup WNS 235.8 ps, TNS 0.0 ps, hold WNS -0.0 ps, TNS 0.0 ps
   eco: 6 new or resized cells
   eco: after, fast: setup WNS 235.8 ps, TNS 0.0 ps, hold WNS 2.2 ps, TNS 0.0 ps
   eco: 12 nets to route again

One slew buffer and five hold buffers. Detailed routing of the 12 nets
swept the whole die in each pass: 47, 16, 16 and 0 violations, 24 min
34 s. The flow's final report of the ECO's database then read setup
+63.0 ps at SS.

Sign-off of the first ECO's database
------------------------------------

``signoff run signoff/mojarra_dce.toml -D flow_work=build/flow_g3 -D
variant=eco --out build/signoff/full -j 12 --record`` (1,372 s):

.. code-block:: text

   FAIL  electrical   17 of 20 items passed
     slew/func/SS: 54 pins over; worst u_server_table.g_parents[22].u_parent_gate.u_icg/SE 0.3767 ns (at most 0.32)
     slew/shift/SS: 54 pins over (the same pins)
   FAIL  slack        39 of 40 items passed   (only: nothing fails under the pending hold row)
   FAIL  clocks       16 of 18 items passed   (only: nothing fails under the pending port-skew and slew rows)
   PASS  lock, placement, grid, size, design, structure, macros, crossings, parasitics, corners,
         equiv, lvs, exceptions, constrained, sdc, bench, power, coverage, routing, gatesim, ir, drc,
         mutants, rtl, goals

.. list-table::
   :header-rows: 1

   * - figure
     - route-06
     - route-07, first ECO
   * - setup slack at SS
     - +41.5 ps
     - +64.4 ps
   * - hold slack at FF
     - -0.4 ps
     - +2.5 ps
   * - core_clk port registers from their mean (worst corner)
     - 90.2 ps
     - 26.2 ps
   * - clock-pin slew at TT
     - 116.3 ps
     - 24.0 ps
   * - core_clk skew (sign-off)
     -
     - 66.2 ps
   * - mean clock arrival, core_clk at SS
     - 293.8 ps
     - 296.2 ps
   * - power on the workload at TT (macros' stated power in it)
     - 85.59 mW (77.96)
     - 77.85 mW (70.11)
   * - static IR drop
     - 2.44%
     - 1.36% (9.5 mV)
   * - wire length
     - 363,705 um
     - 409,521 um
   * - utilization (sign-off)
     - 55.8%
     - 56.3%

The electrical failure is the scan enable's tree to the clock gates' SE
pins: the gates moved and were copied with their banks after the
placement stage had buffered scan_en, and every later repair leaves the
constant net alone. The flow's post-tree repair and the ECO now repair it
with the case analysis lifted (commit 6a1588c).

Second ECO and its sign-off
---------------------------

``make eco`` with commit 6a1588c's script, from the same routed base
database: 12 cells (seven slew buffers on four nets, the scan enable's
among them, and five hold buffers), 21 nets routed again in 25 min 42 s
(159, 26, 26 and 0 violations). Its sign-off, same command (1,110 s):

.. code-block:: text

   OPEN  electrical   17 of 19 items passed
     slew/func/SS: 4 pins over; worst u_ingress.g_input[0].u_gate.u_icg_copy2/SE 0.4067 ns (at most 0.32), wire10031/Y 0.401 ns
     slew/shift/SS: 4 pins over (the same pins)
   PASS  lock, placement, size, structure, grid, design, crossings, parasitics, corners, slack,
         equiv, lvs, exceptions, constrained, clocks, sdc, macros, routing, coverage, power, bench,
         gatesim, ir, drc, mutants, rtl, goals
   SIGNOFF OPEN mojarra_dce (not signed off): 27 passed; open: electrical

The four pins are two nets, each from a long-wire buffer that the ECO put
on the scan enable (``wire10031``, ``wire10034``) to the SE pin of a copied
gate (the first input bank's and the fourth register bank's). The ECO timed
them with estimated wires, which met 0.32 ns; routed, they came out at
0.40 ns. The ECO now repairs the scan enable to 70% of the limit; that
change has not been run. Figures of this sign-off (runs/signoff.csv):
setup +64.2 ps at SS, hold +2.5 ps at FF and +16.9 ps at SS, port
registers within 26.4 ps of their mean, clock-pin slew 24.0 ps at TT,
core_clk skew 64.9 ps, power 77.85 mW (70.11 mW macros, estimate), IR drop
1.36%, 0 router and DRC markers, 37,042 cells, 56.3%.

The clock gates of the input banks take ``rec_valid`` 425 ps after the mean
arrival. Their worst setup slack at SS was +4.2 ps after the tree (the copy
of the first input bank's gate at the bank's far part, reached by a
rec_valid net with 297 ps of slew) and was repaired with the 45 ps margin
at global route; sign-off's worst setup path at SS has +64.4 ps.

Worst path of each pipeline stage
---------------------------------

``make timing-report`` on the routed base database with the flow's SPEF,
SS, functional constraints (worst path per pair of register groups; the
first rows by slack):

.. code-block:: text

       64.0 ps  rec_valid -> u_ingress.g_input[*].u_gate.u_icg_copy2
       71.6 ps  u_update.g_result[*].result_group[*] -> u_event.error_q[*]
       86.1 ps  u_ingress.g_input[*].group_q[*] -> u_state_array.select_macro_q[*]
      110.5 ps  u_state_array.g_slice[*].state_slice[*] -> u_update.g_next[*].next_slice[*]
      116.9 ps  u_core_reset_sync.reset_n_out -> u_server_table.g_parents[*].entry[*][*]
      119.1 ps  u_update.g_result[*].result_group[*] -> u_egress.g_act[*].act_group[*]
      144.0 ps  u_state_array.parent_low_select[*] -> u_update.g_result[*].result_group[*]
      147.1 ps  u_state_array.g_slice[*].state_slice[*] -> u_update.g_result[*].result_group[*]
      175.0 ps  u_ingress.g_register[*].group_q[*] -> u_update.g_next[*].next_slice[*]
      213.7 ps  u_state_array.write_slot_q -> u_state_array.g_slice[*].u_sram.u_gate.u_icg
      214.1 ps  rec_data[*] -> u_ingress.g_input[*].group_q[*]

By stage: the record input into the input banks' gates +64.0 ps, the
update stage into the event logic +71.6 ps and into the action register
+119.1 ps, the input register into the state array's read select
+86.1 ps, the state word into the next-state registers +110.5 ps and into
the result registers +147.1 ps, and the state array's write slot into the
macros' new clock gates +213.7 ps.

Own checks
----------

- ``make clock-tree`` on the second ECO's database with its SPEF:
  core_clk insertion delay 357.1 ps and skew 69.0 ps at SS, mgmt_clk 155.2
  ps and 22.0 ps: pass. At FF core_clk skew 44.0 ps. (The base database:
  358.1, 70.2, 155.1 and 22.0 ps.)
- ``make scan-shift`` on the second ECO's database: every chain shifts with
  its traced length and polarity.
- ``make idle-power`` on the second ECO's database with its SPEF: idle
  1.1029 mW, full load 8.2875 mW, 13.31% of full load (limit 15%); the
  macros' own idle power fell to 1.68 mW from 39.60 mW in route-06, since
  their clocks no longer toggle in idle. At global route: 13.26%.
- ``make four-state`` and ``make reset-probe``: pass.
- ``make view-check`` on the views of the second ECO's database: 902 arcs
  at SS and at FF within their tolerance (largest difference without
  derates 9.78 ps at SS and 12.13 ps at FF, both output arcs within their
  wire's growth), pins on their planned edges.
