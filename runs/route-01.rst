route-01: clock tree and global route, detailed route stopped
=============================================================

``make final FLOW_WORK=build/flow_full FLOW_CORES=6`` on the RTL of commit
fe49367 with the flow of commit 493aefd. The run's SDC copy still had the
macros' early check derate and the older synchronizer exceptions of
commit e6a731c; the flow reads the SDC from synthesis on, and the difference
makes the macros' hold checks about 10% easier inside the flow only.

Global routing's repair first stopped an earlier run:

.. code-block:: text

   [ERROR DPL-0036] Detailed placement failed.

The repair had put one buffer (BUFx6f) on the core reset net, which runs
from the west pins to ``u_core_reset_sync`` and the FIFO reset gate, at
(96.39, 114.75) um, inside the pin channel between north slices 8 and 9.
That channel had no rows: 16 um less two 1 um halos is 14 um, which the
0.054 um site grid cuts to just under the 14 um minimum row, so tapcell
removed the rows, and the nearest site lay beyond the detailed placer's
27 um search. The channel is now 16.2 um wide, its rows are kept, and soft
blockages keep global placement out of it. The same buffer at the same
place then legalizes 0.27 um away; the global routing repair and its
detailed placements finished with no failure.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 40

   * - stage
     - setup WNS / TNS at SS
     - hold
     - other figures
   * - clock tree and repair
     - +105.7 ps / 0
     - +9.94 ps
     - 36,812 cells, 3,664 hold buffers, SLVT 5.6%
   * - global route and repair
     - +69.4 ps / 0
     - +10.03 ps
     - 0 overflow (M2 30.3%, M3 33.4%, M4 28.3% used), 284 more hold
       buffers, 37,096 cells (41,203 with taps), 57.3% utilization
   * - detailed route
     - not reached
     -
     - first pass: 80 minutes on 6 threads, 18 GB, ended with 25,703
       violations (eolKeepOut on M2 6,858; shorts on M2, M3, M4 2,140,
       1,199, 903; M3 spacing 1,840); stopped in the second pass

Hold figures are the flow's, with both corners loaded in one session; they
are not sign-off figures.

The earlier run without the channel fix reached global route at -10.97 ps;
this one at +69.4 ps.

Two causes remain open. The scan flop swap after the floorplan destroys and
recreates every flop, so the SDC that the flow writes from then on drops the
exceptions that name flop pins; placement sees the FIFO synchronizer paths
at -189 ps and chases them until the SDC is read again after the clock
tree. Reading the SDC again once the chains are stitched would mend it. The
M2 end-of-line and short markers of the first detailed routing pass point
at crowded pin access next to the macros, where hold buffers now sit in the
channels; global-route layer adjustments and a check of that crowding come
next. No final database or GDS exists, so the full sign-off run has not
been made.
