layout-iae-01: the iae build laid out by the flow, with the event and reset mends
==================================================================================

The ``iae`` build, release 1.2, had four faults that releases 1.0 and 1.1
share, and one constraint that timed less than the specification states:

1. The lost flag of a FIFO reset landed on the second event written after
   it, or on two events in a row. The FIFO reported its flush
   (``flushed``) on the edge on which ``room`` rose, so the flag reached
   only the event built after the one already in the push register.
2. While the FIFO was full, a record event overwrote the engine error that
   waited in the push register, and both were lost.
3. Engine errors on consecutive cycles were lost while the FIFO had room.
   Each record event inside the run took the push cycle, and the one-entry
   buffer emptied only in a cycle without one.
4. Each reset synchronizer drove its domain's reset net from its
   asynchronously cleared stage, so an assertion reached each register at
   its own time. A valid flop and its data could take the first edge
   differently (``act_valid`` high with cleared data, ``evt_data`` 0 under
   ``evt_valid``), and a short pulse could hold the reset for a single
   edge, leaving gated banks uncleared.
5. The SDCs derated the macros' setup checks by 10% but not their hold
   checks, so the 50 ps of hold at a macro input was timed as 50 ps, not
   the specification's 55 ps.

The mends are eco/iae/rtl-events.patch (items 1 to 3: the write side in
reset counts as a loss in every cycle, a refused error keeps the push
register, and the error buffer has three entries in arrival order) and
eco/iae/rtl-reset.patch (item 4: two plain flip-flops and a registered AND
behind the cleared stages). Both SDCs gain ``set_timing_derate -early 1.10
-cell_check`` on the macro masters (item 5). The testbench patch adds a test
for each of items 1 to 3 and checks the new reset edges, and
``make reset-branch`` runs the reset cases on a netlist with a delay of its
own on every branch of each reset net (item 4).

Why a new layout
----------------

Item 4 changes the driver of the reset net of every register, and item 5
changes the hold requirement at every macro input, which hold repair
meets with buffers there. An ECO on the ``iae`` database of record
eco-iae-02 would have reworked both across the block and still had its
setup goal open (+31.7 ps against +45 ps). So the patched sources are laid
out by the flow, as release 1.1's sources were. A trial layout of the
``iae`` sources before the mends, with the new derate, closed at once:

.. code-block:: text

   final-timing: func SS: setup WNS 49.7 ps, TNS 0.0 ps, hold WNS 23.3 ps, TNS 0.0 ps
   final-timing: func FF: setup WNS 252.2 ps, TNS 0.0 ps, hold WNS 9.9 ps, TNS 0.0 ps

The ECO scripts of the ``iae`` build (flow/iae.mk and the scripts it
calls) stay in the tree outside the build and CI. They run at commit
c3dc304.

The run
-------

``make final FLOW_CORES=10`` and ``make eco-route FLOW_CORES=10`` in a work
folder of their own, on the sources that ``make iae-sources`` writes from
eco/iae, with the flow of commit 70b6cf2. These are the flow steps of
``make signoff JOBS=10``. The run read a copy of the mended RTL that
differed from the committed patches by one comment; the netlist that
``make synth`` writes from the committed patches equals it but for the
source paths in its attributes, and the synthesized database is equal byte
for byte. Synthesis to the routed base took 41 min, detailed routing
19 min 38 s of it, and the timing ECO with its routing 20 min.

The timing ECO read sign-off's extraction of the routed base:

.. code-block:: text

   eco: before, slow: setup WNS 52.2 ps, TNS 0.0 ps, hold WNS 13.2 ps, TNS 0.0 ps
   eco: before, fast: setup WNS 238.1 ps, TNS 0.0 ps, hold WNS 2.7 ps, TNS 0.0 ps
   eco: 197 new or resized cells, 178 of them new, 69 hold buffers
   eco: after, fast: setup WNS 238.1 ps, TNS 0.0 ps, hold WNS 10.0 ps, TNS 0.0 ps
   eco: 344 nets to route again

The flow's last timing (``make final-timing``), one corner and mode a
session:

.. code-block:: text

   final-timing: func SS: setup WNS 53.8 ps, TNS 0.0 ps, hold WNS 27.6 ps, TNS 0.0 ps
   final-timing: func TT: setup WNS 174.2 ps, TNS 0.0 ps, hold WNS 16.7 ps, TNS 0.0 ps
   final-timing: func FF: setup WNS 239.6 ps, TNS 0.0 ps, hold WNS 9.6 ps, TNS 0.0 ps
   final-timing: shift SS: setup WNS 766.6 ps, TNS 0.0 ps, hold WNS 27.6 ps, TNS 0.0 ps
   final-timing: shift FF: setup WNS 851.3 ps, TNS 0.0 ps, hold WNS 9.6 ps, TNS 0.0 ps

Sign-off
--------

``signoff run signoff/mojarra_dce_iae.toml -D flow_work=<work folder>
--record -j 8`` on the ECO's database, after the views in views/iae were
written again from it:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      5 of 5 items passed
   PASS  lock         2 of 2 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement, size, structure, grid, design, crossings, equiv, electrical, parasitics,
         slack, corners, lvs, macros, bench, power, constrained, clocks, exceptions, sdc,
         routing, ir, gatesim, coverage, drc, rtl, mutants
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mojarra_dce_iae: 29 passed; not applicable: frozen, antenna, levels, faults, record

Then ``signoff run signoff/mojarra_dce_iae.toml --release -D
flow_work=<work folder> -j 8`` on the same database, with the locked limits
beside the checkout and the recorded runs/signoff.csv in place, took
about 14 minutes (its last check ended at 846 s):

.. code-block:: text

   PASS  rebuilt      5 of 5 items passed
   PASS  lock         2 of 2 items passed
   PASS  placement, size, structure, grid, design, equiv, parasitics, ... drc, rtl, mutants
   PASS  goals        5 of 5 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF PASS mojarra_dce_iae: 30 passed; not applicable: frozen, antenna, levels, faults

The project's own checks on the same database and sources (the idle power
check with its netlist model compiled without optimization, since the
optimized build of the grown testbench passed its one-hour limit):

.. code-block:: text

   four_state_sim: PASS
   reset_probe_sim: PASS each handshake flop changes only on its own clock edge (101 s)
   reset_branch_sim: PASS every register sees each reset assertion on one edge (103 s)
   reset_branch_sim: PASS the branch cases caught the planted synchronizer in 7 delayed runs (96 s)
   view_check: SS 914 arcs compared, 0 outside their tolerance
   view_check: FF 914 arcs compared, 0 outside their tolerance
   scan_shift_sim: PASS every chain shifts with its traced length and polarity
   clock_tree: PASS core_clk insertion delay 364.3 ps, limit 400 ps at SS
   clock_tree: PASS core_clk skew 75.1 ps, limit 100 ps at SS
   clock_tree: PASS mgmt_clk insertion delay 156.2 ps, limit 600 ps at SS
   clock_tree: PASS mgmt_clk skew 21.0 ps, limit 100 ps at SS
   vt: PASS SLVT share 4.9% is within 25%
   idle_power: standard-cell power idle 1.1720 mW, full load 8.4458 mW, idle is 13.88% of full load (limit 15%)
   idle_power: PASS

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - ``iae`` ECO database (eco-iae-02, run 5)
     - this run
   * - setup at SS, sign-off
     - +31.7 ps
     - +53.8 ps
   * - hold at FF beyond the uncertainty, sign-off
     - +10.3 ps, with the macros' hold timed at 50 ps
     - +9.6 ps, with the macros' hold timed at 55 ps
   * - cells at synthesis
     - 31,884 (before the mends)
     - 32,103
   * - cell area
     - 5,395.5 um2
     - 5,379.1 um2
   * - wire length
     - 444,005 um
     - 434,770 um
   * - power at TT
     - 77.98 mW
     - 77.99 mW
   * - core_clk port registers from their mean arrival
     - not recorded
     - 26.9 ps at SS (limit 47.2 ps)
   * - scan chains
     - 775 and 774 flops
     - 779 and 778 flops
   * - view check
     - failed on six unloaded tie cells
     - passes, 914 arcs at SS and at FF
   * - idle power
     - 13.19%
     - 13.88%
   * - core_clk tree at SS
     - 369.4 ps, skew 77.1 ps
     - 364.3 ps, skew 75.1 ps
   * - sign-off
     - SIGNOFF OPEN (two goals pending)
     - SIGNOFF PASS, 29 passed

Not done
--------

``make signoff`` of a clean checkout of the landed commit was not run, and
the databases of this run were not rebuilt from one. The ``--release`` run
judged this run's database, not one built from a clean checkout. The review of the
mends (design review rows E1 to E3) found one promise of the interface
that the testbench does not test (row E1).
