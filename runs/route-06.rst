route-06: first routed block, GDS and full sign-off
===================================================

``make route FLOW_WORK=build/flow_f3 FLOW_CORES=12`` from the global-route
database of run route-05 (flow of commit 79a32e1; later commits up to
161c818 change no input of the flow), then ``make final`` on the same
folder, the full ``signoff run`` on its database, and the project's own
checks. A timing ECO (``make eco``, new in this run) then repaired the
routed database as the variant ``eco``; see the end of this record.

Detailed routing
----------------

Detailed routing converged with no violation after 3 h 34 min on 12
threads (32 h of CPU time), in eight passes:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20

   * - pass
     - violations after it
     - elapsed
   * - 0
     - 15,552
     - 40 min
   * - 1
     - 2,392
     - 57 min
   * - 2
     - 1,939
     - 44 min
   * - 3
     - 60
     - 27 min
   * - 4
     - 11
     - 22 min
   * - 5, 6
     - 9, 9
     - 5 min each
   * - 7 (stubborn tiles)
     - 0
     - about 16 min

Passes 4 to 7 ran on one or two threads most of the time, on a few tiles
next to the M2 and M3 supply rails in the dense logic strip. Wire length
363,705 um, 450,747 vias, no M1 signal wire; utilization 56%. Final
report of the flow (one SPEF for both corners): setup WNS +41.5 ps at SS,
one hold miss of -1.8 ps, 22 pins over the 320 ps Liberty slew limit on one
net (``net6245``, a BUFx10 with 114 loads).

Full sign-off on the routed database
------------------------------------

``signoff run signoff/mojarra_dce.toml -D flow_work=build/flow_f3 --out
build/signoff/full -j 10 --record`` (the configuration then named the
``base`` results; 1,262 s): **SIGNOFF FAIL**, 25 checks passed, three
failed.

.. code-block:: text

   FAIL  electrical   6 of 13 items passed
     slew/func/SS: 22 pins over; worst _43393_/B 0.3303 ns (at most 0.32)
     slew/func/FF: 27 pins over; worst _43393_/B 0.3432 ns (at most 0.32)
     port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[4]
   FAIL  slack        37 of 39 items passed
     hold/func/FF: -0.000391 ns, rec_data[1] to u_ingress.g_input[0].group_q[1]$_DFF_P_/D
   FAIL  clocks       11 of 16 items passed
     port_skew/func/SS/core_clk: 0.090245 ns (at most 0.04715); 54 of 252 port registers over
     slew/func/TT: 116.27 ps (at most 60), u_ingress.g_input[0].group_q[24]$_DFF_P_/CLK; 25 of 6195 pins over
     port_skew/func/TT/core_clk: 0.067672 ns; port_skew/func/FF/core_clk: 0.059956 ns
   PASS  lock, placement, grid, size, design, structure, crossings, parasitics, corners,
         equiv, lvs, exceptions, constrained, sdc, coverage, power, bench, macros,
         routing, gatesim, ir, rtl, mutants, drc, goals

(the shift mode items repeat the functional ones). Figures of this run
(runs/signoff.csv was written from it): setup slack +41.5 ps at SS, hold
-0.4 ps at FF, power 85.59 mW on the bench workload (77.96 mW of it the
macros' stated power, so an estimate), static IR drop 2.44% (17.1 mV),
router and DRC violations 0 (the deck ran on 56 of 276 windows), clock
latency 293.8 ps, clock-pin slew 116.3 ps at TT, port skew 90.2 ps.

The port buffer of ``scan_in[4]`` was removed by timing repair, which left
the port on its chain's first scan flop. The clock findings come from the
tree without insertion delay (run route-05): the ungated flops at the ports
take their clock about 200 ps after the root, the gated input banks up to
400 ps, so port registers lie up to 90 ps from their mean arrival at SS
against the 47 ps that sign-off allows; one gated leaf of the first input bank
(``clknet_2_3__leaf_u_ingress.g_input[0].input_clk``, a BUFx12 with 11
loads spread along the west edge) has 116 ps of slew at TT.

Own checks on the routed database (with its SPEF)
-------------------------------------------------

- ``make idle-power``: idle 1.2090 mW, full load 8.0942 mW, 14.94% of full
  load (limit 15%): pass, at TT, every pin annotated, zero-delay activity.
- ``make clock-tree``: core_clk insertion delay 401.8 ps at SS (limit
  400 ps) and skew 194.9 ps (limit 100 ps); mgmt_clk insertion 211.1 ps,
  skew 166.4 ps (90.9 ps without the FIFO macro's clock pin): fail. At FF
  core_clk skew 125.8 ps.
- ``make scan-shift``: every chain shifts with its traced length and
  polarity: pass.
- ``make handoff FLOW_WORK=build/flow_f3``: LEF, netlist, SPEF, GDS, scan
  chain list, SDC of each mode and Liberty of each corner, each corner in a
  session of its own; the clock-to-output of ``act_valid`` is 313 ps in the
  slow view and 181 ps in the fast one.

Timing ECO (not finished)
-------------------------

``make eco`` (flow/eco.tcl, new) reads the routed database with both
corners, repairs slew, setup and hold (margins 5 and 8 ps), puts a buffer
back on any input port that meets logic directly, legalises only the new
and resized cells, destroys the touched nets' wires and routes them again,
then writes the variant ``eco`` for the flow's final report and GDS. Its
view of the database before repair: setup WNS +39.5 ps at SS, hold WNS
+6.7 ps at SS and +2.9 ps at FF (sign-off read -0.4 ps at FF on the same
endpoint, so the flow's margin must cover about 3.3 ps). It inserted one
slew buffer (on the 114-load net), 22 hold buffers and the port buffer of
``scan_in[4]``: 24 cells, 48 nets to route again.

- The first attempts extracted the parasitics in the ECO session. The
  router's first pass then saw 588,718 markers at 30% of the die:
  extraction drops the router's patches from the kept wires. The stage now
  reads the SPEF that the flow's final report wrote instead.
- With that, the first pass stood at 456 markers at 30% and at 40% of the
  die (9 and 11 minutes on 14 threads); it was still sweeping every tile
  when it was stopped to land this run. No ECO database has been judged, so sign-off
  judges the routed database before it (variant ``base``), and
  ``make signoff`` does not run the ECO.

The pending rows were checked against this database with ``signoff run
--only slack,clocks,electrical -D flow_work=build/flow_f3``: every failing
item is open under its row and no row is left without a failing item.
