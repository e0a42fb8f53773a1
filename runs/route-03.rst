route-03: the new RTL through the clock tree and global route
=============================================================

``make route FLOW_WORK=build/flow_f1 FLOW_CORES=6`` on the RTL of commit
80d17a6 (pending flags set by a FIFO reset, FIFO reset handshake) with the
scan hook of commit 4744931 and the thinner core grid, before the clock tree
and global-route changes of commit 037a385.

.. list-table::
   :header-rows: 1
   :widths: 22 22 16 40

   * - stage
     - setup WNS / TNS at SS
     - hold
     - other figures
   * - placement
     - not reported
     -
     - 31,351 cells, SLVT 6.5%
   * - clock tree and repair
     - +23.0 ps / 0
     - +9.80 ps
     - 3,153 hold buffers; 972 tree buffers, all BUFx24, and 634 dummy
       loads
   * - global route and repair
     - +7.6 ps / 0
     - met
     - 0 overflow (M2 29.9%, M3 32.2%, M4 27.9% used), 41 more hold
       buffers

The worst setup endpoints after the tree are the enables of the input
register's clock gates at the west pins (+10.8 ps): ``rec_valid`` arrives
425 ps after the mean clock arrival, and the gates take their clock about
200 ps before the mean. The parent table's registers follow at +77 ps.

``scripts/idle_power.sh`` on route-01's global-route database (placement
parasitics, so an estimate) gave idle standard-cell power at 20.6% of full
load, and the clock network made 89% of the idle figure. The tree builder,
left to choose, had used BUFx24 for every tree buffer and added dummy loads.
Run route-04 rebuilds the tree from the same placement with small buffers.

Detailed routing's first pass reached 90% after 59 minutes on 6 threads,
with 14,251 violations, while run route-04 shared the machine. The run was
stopped there, because route-04 had the same placement with the new clock
tree and fewer violations at the same point of its first pass.
