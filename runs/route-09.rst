route-09: restitched chains and the new ECO, from release 1.0's placement
=========================================================================

Flow of commit 784d7c2, run stage by stage in a scratch work folder from
release 1.0's ``3_place.odb`` (the clean-checkout build of commit
d2510d9). The clock tree ran on 4 threads, every later stage on 12. The
detailed routing ran beside an 8-thread ECO experiment (record eco-03) for
most of its time. The views committed in 784d7c2 come from this run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - clock tree
     - 4 min 17 s
     - 6,189 scan flops on 1,067 leaves restitched, 1,000 hold buffers
       (record scan-01)
   * - global route
     - 8 min 6 s
     - no overflow, 173 hold buffers, setup +49.4 ps in the repair session
   * - detailed route
     - 46 min 52 s
     - 11,737, 1,644, 1,151, 14, 1, 1 and 0 violations
   * - final report and GDS
     - 5 min 34 s
     -
   * - timing ECO (``make eco-route``)
     - 36 min 7 s (routing 24 min)
     - 202 new or resized cells, 362 nets routed again; 1,456, 74, 45, 2,
       2 and 0 violations at the first attempt
   * - flow's last timing
     - 5 min 40 s
     - see below
   * - hand-off views
     - 4 min 33 s
     - view check passes

Timing
------

The flow's last timing (``make final-timing``), each corner and mode alone
on sign-off's extraction, before and after the ECO:

.. code-block:: text

  base: final-timing: func FF: setup WNS 243.3 ps, TNS 0.0 ps, hold WNS 0.9 ps, TNS 0.0 ps
  base: final-timing: func FF: FAIL, setup below 0 or hold below the 6 ps margin
  base: final-timing: func SS: setup WNS 46.8 ps, TNS 0.0 ps, hold WNS 17.6 ps, TNS 0.0 ps
  eco:  final-timing: func FF: setup WNS 240.2 ps, TNS 0.0 ps, hold WNS 9.8 ps, TNS 0.0 ps
  eco:  final-timing: func SS: setup WNS 65.8 ps, TNS 0.0 ps, hold WNS 22.0 ps, TNS 0.0 ps
  eco:  final-timing: func TT: setup WNS 178.8 ps, TNS 0.0 ps, hold WNS 16.2 ps, TNS 0.0 ps
  eco:  final-timing: shift FF: setup WNS 849.8 ps, TNS 0.0 ps, hold WNS 9.8 ps, TNS 0.0 ps
  eco:  final-timing: shift SS: setup WNS 765.3 ps, TNS 0.0 ps, hold WNS 22.0 ps, TNS 0.0 ps
  eco:  final-timing: shift TT: setup WNS 820.3 ps, TNS 0.0 ps, hold WNS 16.2 ps, TNS 0.0 ps

The base database's line at FF is the flow's new hold check failing on a
database that misses the 6 ps margin, as it should. Before the ECO its
report listed 20 endpoints under 6 ps at FF, the most it prints: 16 pins
of the event FIFO's macro (15 write-data pins and the write enable), two
register inputs and two write-data pins of a state macro.

Before and after
----------------

Release 1.0's figures are from its clean-checkout build (run
release-1.0); route-09's from this run. Both ECO databases.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.0
     - route-09
   * - hold buffers (``make scan-census``)
     - 3,361
     - 1,261
   * - of them on scan hops
     - 2,661
     - 93
   * - standard cells
     - 37,195
     - 35,131
   * - standard-cell area
     - 5,548.3 um2
     - 5,337.6 um2
   * - hold at FF, TT, SS (both modes)
     - +1.2, +3.5, +10.6 ps
     - +9.8, +16.2, +22.0 ps
   * - setup at SS
     - +57.3 ps
     - +65.8 ps
   * - routed wire length (detailed route)
     - 409,689 um
     - 422,772 um
   * - detailed route, wall and CPU (user)
     - 46 min 27 s, 26,217 s
     - 46 min 52 s, 20,172 s
   * - ECO routing
     - 20 min 32 s
     - 24 min
   * - standard-cell power at TT, full load and idle
     - 8.3040 and 1.1071 mW (13.33%)
     - 8.3151 and 1.1040 mW (13.28%)

Standard-cell power at full load rose by 0.13% although 2,064 cells
fewer remain. The hold buffers that went were on scan hops, where a
functional toggle of the launching register reaches them too, so a small
fall was expected. Why it rose was not traced: the scan nets are longer
and each now carries the routed wire from one leaf to the next, and
the ECO's cells differ.

``make clock-tree`` at SS: core_clk insertion 366.3 ps and skew 74.6 ps,
mgmt_clk 154.0 ps and 22.2 ps (release 1.0: 366.2, 72.9, 153.7 and
22.3 ps). ``make scan-shift`` passes on all 8 restitched chains of the
routed netlist, and ``make view-check`` passes on the new views.

Both detailed routing runs shared the machine with another job, release
1.0's with a 4-thread one and route-09's with an 8-thread one, so the wall
times do not compare. The CPU time fell by 23%.

Sign-off
--------

``signoff run signoff/mojarra_dce.toml -D flow_work=<route-09's work
folder> -D variant=eco`` from the working checkout, with the locked limits
beside it, took 42 min 33 s on 3 jobs:

.. code-block:: text

  FAIL  record       15 of 17 items passed, 0 s
          fail cell_area_um2: 5337.6, recorded as 5548.3 (within 111)
          fail wire_length_um: 4.2248e+05, recorded as 4.0934e+05 (within 8.19e+03)
  SIGNOFF FAIL mojarra_dce (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, levels, faults

Every check but ``record`` passed, ``goals`` (with ``hold_slack_ns`` at
least 0.006 ns) and ``rebuilt`` (the views committed in 784d7c2) among
them. ``record`` compares with runs/signoff.csv, which still holds release
1.0's figures, and the run was made without ``--record`` so that the file
keeps them until the release run writes its own. The two figures that it
names are the smaller cell area and the longer scan wires of this run.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - sign-off figure
     - release 1.0
     - route-09
   * - hold (FF, TT, SS, both modes)
     - +1.2, +3.5, +10.6 ps
     - +9.8, +16.2, +22.0 ps
   * - setup at SS
     - +57.3 ps
     - +65.8 ps
   * - core_clk port registers from their mean arrival
     - 26.7 ps
     - 38.0 ps (limit 47.2 ps)
   * - clock-pin slew at TT
     - 23.6 ps
     - 23.2 ps
   * - IR drop on VDD
     - 1.36%
     - 1.36%
   * - utilization
     - 56.3%
     - 55.5%
   * - power at TT (macros' stated power 70.1 mW)
     - 77.86 mW
     - 77.87 mW

The port registers' spread grew by 11 ps. The worst is
``u_ingress.g_register[2].group_q[9]`` at 336.8 ps against a mean of
298.8 ps at SS. This was not traced to a cause. The limit still holds
with 9 ps to spare.
