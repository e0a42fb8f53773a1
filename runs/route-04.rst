route-04: small clock buffers and guides off M2, detailed route stopped
=======================================================================

``make route FLOW_WORK=build/flow_f2 FLOW_CORES=6`` from the placement of
run route-03 (commit 80d17a6 RTL), with the clock tree and global-route
settings of commit 037a385: tree buffers BUFx4 and BUFx8 under a BUFx12 root,
no dummy loads, and global-route adjustments of 0.6, 0.45, 0.3 and 0.15 on
M2, M3, M4 and M5 to M7.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 40

   * - stage
     - setup WNS / TNS at SS
     - hold (flow)
     - other figures
   * - clock tree and repair
     - +22.5 ps / 0
     - +9.38 ps
     - 3,120 hold buffers; 674 BUFx12 and 298 BUFx8 tree buffers, 42
       delay buffers, no dummy loads; 35,485 cells, SLVT 5.7%
   * - global route and repair
     - +13.0 ps / 0
     - met
     - 0 overflow; M2 demand 79,356 (route-03: 140,460), M5 115,993, M6
       114,243; 239 more hold buffers; 56% utilization
   * - detailed route
     - not reached
     -
     - first pass 74 minutes on 6 threads, 15,401 violations (route-01:
       25,703); second pass at 40% after 36 minutes with 11,253; stopped

.. code-block:: text

   Viol/Layer     M1   M2   V2   M3   V3   M4   V4   M5   V5   M6
   CutSpcTbl       0    0    0    0  296    0  335    0   44    0
   EOL             0  602    0  120    0  153    0   20    0    6
   Metal Spacing  81  270    0  484    0  563    0  281    0   40
   Recheck         9 2302    0 1558    0  621    0  167    0   32
   Short           0  625   36  252   15  402   40  288   10   80
   eolKeepOut      0 4317    0  393    0  792    0  120    0   21

Idle power at the clock tree stage (``scripts/idle_power.sh`` on
4_1_cts.odb, TT, placement parasitics, every pin annotated, so an estimate):

.. list-table::
   :header-rows: 1
   :widths: 30 20 20

   * - standard cells
     - idle
     - full load
   * - clock network
     - 1.222 mW
     - 3.419 mW
   * - sequential
     - 0.196 mW
     - 2.557 mW
   * - combinational
     - 0.063 mW
     - 2.347 mW
   * - total, ratio
     - 1.481 mW
     - 8.323 mW, 17.8% (limit 15%)

Per instance, the idle clock power sat in the root tree: 28 leaf buffers
0.470 mW (they also drive the 14 macro clock pins of 25 fF each), 42 delay
buffers 0.368 mW, the ungated registers' subtree 0.222 mW, the upper levels
0.088 mW, and the 116 clock gates 0.051 mW. The 950 buffers below the gates
drew leakage only. The delay buffers hold the 147 ungated flip-flops back
to the gated banks' latency; run route-05 builds the tree without them.

The clock tree check on the same database (``scripts/clock_tree_report.sh``)
gave core_clk insertion delay 415.1 ps and skew 203.2 ps at SS over register
and macro clock pins (100.4 ps over registers alone), and mgmt_clk skew
160.8 ps, because the FIFO macro's read clock hangs on the root net 150 ps
ahead of the read-side registers.

The run was stopped in the second detailed-route pass, so that run route-05
could use the machine's cores.
