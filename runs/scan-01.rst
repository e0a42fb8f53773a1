scan-01: scan chains restitched along the clock tree
====================================================

Run route-09 took release 1.0's placed database (``3_place.odb`` of the
clean-checkout build of commit d2510d9) and built the clock tree again with
``flow/scan_restitch.tcl`` added to ``flow/post_cts.tcl``. Everything before
the clock tree is unchanged. Both clock tree runs below used 4 threads. The
4-thread run without the restitch wrote a ``4_cts.odb`` equal byte for byte
to release 1.0's, which was built on 12 threads.

Cause
-----

The chains are stitched after global placement, along a serpentine of
5 um columns, before the tree exists. ``make scan-census`` on release 1.0's
clock tree database counts 6,191 scan hops, of which 1,558 stay in one leaf
net, 495 join two leaves under one branch and 4,130 join leaves further
apart. Hold repair then put 2,429 buffers on the hops of the last class, 17
on sibling hops and none on hops within a leaf. The skew between leaves of
different gates and branches exceeds the clock-to-output of an SDFHx1 at
FF, while the flip-flops of one leaf share their clock edge.

Fix
---

After the leaves are balanced and before any hold repair, the chains are
stitched again along the built tree. The script walks each clock's tree
from its pin, depth first and nearest branch next, takes the flip-flops of
each leaf in a row, and cuts the core_clk order into 8 chains of 773 to 774
flip-flops. The mgmt_clk flip-flops go into one chain with a lock-up latch
at each change of clock, as before, and no chain ends on a synchronizer.
The chain list is written again for the hand-off.

::

  scan_restitch: 6189 scan flops on 1067 clock leaves
  scan_restitch: 6027 flops on core_clk, 162 on mgmt_clk
  scan_restitch: 8 chains of 773 to 774 flops, 2 lock-up latches, list in .../scan_chains.txt
  scan_restitch: hops 5114 in one leaf, 869 between sibling leaves, 198 others

(The census counts 5,116 hops in one leaf, since it also counts the two
hops into and out of each lock-up latch by their clock nets.)

Results at the clock tree stage
-------------------------------

``make scan-census`` and ``flow/stage_hold.tcl`` (one corner, placement
parasitics) on each ``4_cts.odb``; the repair figures are the tree stage's
own log lines.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.0
     - restitched
   * - hold endpoints found by repair
     - 3,293
     - 904
   * - hold buffers inserted
     - 3,065
     - 1,000
   * - hold buffers on scan hops
     - 2,452
     - 70
   * - hops in one leaf (buffered)
     - 1,558 (0)
     - 5,116 (0)
   * - hops between sibling leaves (buffered)
     - 495 (17)
     - 869 (11)
   * - other hops (buffered)
     - 4,130 (2,424)
     - 198 (53)
   * - hops from a scan_in pin (buffered)
     - 8 (6)
     - 8 (6)
   * - standard cells
     - 36,811
     - 34,750
   * - standard-cell area
     - 5,511.5 um2
     - 5,301.1 um2
   * - setup and hold WNS in the repair session
     - +48.97 and +9.44 ps
     - +48.99 and +9.44 ps
   * - worst shift-mode hold at FF, one corner
     - +9.8 ps
     - +9.9 ps
   * - tree stage time
     - 5 min 3 s
     - 4 min 17 s

What each hold buffer drives, from the same census (a buffer that drives
an inverter is traced on through buffers and inverters to the pins at the
end):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - a hold buffer drives
     - release 1.0
     - restitched
   * - a scan input
     - 2,447
     - 69
   * - an inverter (reaching a macro pin)
     - 732 (719)
     - 712 (702)
   * - a buffer (115 of them port buffers behind a ``rec_data`` pin)
     - 117
     - 118
   * - a register's D pin
     - 80
     - 79
   * - a macro pin
     - 27
     - 28
   * - another hold buffer
     - 5
     - 0
   * - other logic
     - 6
     - 6

The 1,000 hold buffers that remain have other causes. 712 sit in front of
an inverter whose output goes to a macro's write-data pin and to the
merge logic beside it, since the macro inputs need about 50 ps of hold at
every corner. 115 sit between a ``rec_data`` pin and its port buffer,
since the input registers take their clock late, and 79 drive a register's
D pin directly. Neither cause depends on the scan order.

A one-corner session at FF in functional mode read hold at -15.3 ps on
``u_event.push_data[61]`` D before routing, as it did on release 1.0's
database (-15.4 ps), where the repair session, with both corners loaded,
read +9.44 ps. Global routing's repair and the timing ECO close these
endpoints in both builds.

Global and detailed routing
---------------------------

Both at 12 threads. Release 1.0's detailed routing ran beside a 4-thread
experiment, route-09's beside an 8-thread ECO experiment.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.0
     - route-09
   * - hold buffers inserted at global route
     - 290
     - 173
   * - global route overflow
     - 0
     - 0
   * - global route wire length
     - 492,289 um
     - 503,561 um
   * - cells after global route
     - 37,112
     - 34,946
   * - hold buffers in the routed database
     - 3,355
     - 1,173
   * - of them on scan hops
     - 2,661
     - 82
   * - violations after passes 0 to 3
     - 12,352, 1,646, 1,166, 21
     - 11,737, 1,644, 1,151, 14
   * - detailed route wall time
     - 46 min 27 s
     - 46 min 28 s
   * - detailed route CPU time (user)
     - 26,217 s
     - 20,172 s
   * - routed wire length and vias
     - 409,689 um, 455,366
     - 422,772 um, 452,510

The scan nets are longer, because a chain now follows the tree rather than
the rows: routed wire grew by 3.2%. Detailed routing needed 23% less CPU
time, but its wall time was the same, because the machine was shared with
another 8-thread job for most of it. A wall-time comparison on an idle
machine was not run.
