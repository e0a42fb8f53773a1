clock-01: both clock trees built to one depth
=============================================

Before
------

Sign-off and the project's clock-tree check on the routed block of run
route-06:

.. code-block:: text

   FAIL  clocks       11 of 16 items passed
     port_skew/func/SS/core_clk: 0.090245 ns (at most 0.04715); 54 of 252 port registers over
     slew/func/TT: 116.27 ps (at most 60), u_ingress.g_input[0].group_q[24]$_DFF_P_/CLK; 25 of 6195 pins over
   clock_tree: FAIL core_clk insertion delay 401.8 ps, limit 400 ps at SS
   clock_tree: FAIL core_clk skew 194.9 ps, limit 100 ps at SS
   clock_tree: FAIL mgmt_clk skew 166.4 ps, limit 100 ps at SS
   idle_power: standard-cell power idle 1.2090 mW, full load 8.0942 mW, idle is 14.94% of full load (limit 15%)

Cause
-----

The tree builder took each clock gate's clock pin as a sink beside the
registers and built a subtree of one to three buffer levels (3 to 13
buffers) behind each ICGx1. The ungated registers and the macros hung on
the trunk's leaves, so they took their clock 80 to 100 ps before the gated
banks, and with ``-no_insertion_delay`` nothing balanced them. Delay
buffers on the ungated branches had balanced them in run route-04, but
they toggle in idle and took idle power over its limit. The first input
bank spreads over 160 um, and its gate's subtree ended in a BUFx12 with 11
loads along the west edge (116 ps of slew at TT). The FIFO macro's read
clock had no leaf of the management tree near it and hung on the root net.

Fix
---

- The macros' clocks are gated with their enables inside the macro
  wrappers (run rtl-01), so no macro clock pin toggles in idle.
- ``flow/clock_leaves.tcl`` (before the tree) gives every register one
  gate-level cell, one branch and one leaf: the clock gate (sized to
  ICGx5, whose clock pin has the same 2.27 fF as ICGx1) or, for ungated
  banks, a BUFx4f twin of about the gate's delay; BUFx12 branches over at
  most 70 um; BUFx8 leaves with at most 16 sinks over 20 um. A bank whose
  branches spread over more than 100 um gets a copy of its gate for each
  part (11 copies), and every gate is placed with its part of the bank.
- The tree builder builds only the trunk to the gate level (``-clk_nets
  {core_clk mgmt_clk}``), up to 8 gates a trunk buffer, BUFx4 to BUFx12
  under a BUFx12 root, no insertion delay and no dummy loads.
- ``flow/clock_balance.tcl`` (after the tree) puts a chain of BUFx2 in
  front of each leaf that arrives more than 50 ps ahead of the latest leaf
  of its clock, landing it about 25 ps ahead. In route-07 it put 304
  buffers: 286 below clock gates, 18 on ungated leaves.

Clock cells of route-07 that toggle in idle: 26 trunk buffers, 6 twins,
11 ungated branches, 28 ungated leaves, 18 delay buffers, and the clock
pins of the 141 gates. Below the gates: 201 branches, 1,053 leaves and 286
delay buffers.

Attempts, each judged after the tree with placement parasitics at SS
(the first three on the route-06 placement):

.. list-table::
   :header-rows: 1

   * - attempt
     - core_clk skew
     - worst port register from the mean
     - worst register clock slew
   * - gates drive leaves directly, no branches
     - 119.0 ps
     - 57.0 ps
     - 71.9 ps (SS)
   * - twins only, the builder's own subtrees with ``-balance_levels``
     - 136.5 ps
     - 83.7 ps
     - 131.5 ps (SS)
   * - gate, branch and leaf levels
     - 86.4 ps
     - 43.5 ps
     - 71.9 ps (SS)
   * - the same, leaves balanced
     - 59.0 ps
     - 27.4 ps
     - 71.9 ps (SS)
   * - new placement, gate copies, wider branches, trunk of up to 8 gates a buffer (route-07)
     - 68.9 ps
     - 14.6 ps
     - 36.4 ps (SS), 25.1 ps (TT)

Without wider branches and the trunk setting, the latest leaf of the new
placement took its clock at 375 to 382 ps (mean of its sinks); with them at
360 ps, which keeps the insertion delay under 400 ps.

After
-----

Sign-off of route-07's second ECO database: ``PASS clocks 16 of 16
items``; port registers within 26.4 ps of their mean at the worst corner
(47.2 ps allowed), clock-pin slew 24.0 ps at TT (60 allowed), core_clk
skew 64.9 ps. The project's checks on the same database, with the flow's
SPEF:

.. code-block:: text

   clock_tree: PASS core_clk insertion delay 357.1 ps, limit 400 ps at SS
   clock_tree: PASS core_clk skew 69.0 ps, limit 100 ps at SS
   clock_tree: PASS mgmt_clk insertion delay 155.2 ps, limit 600 ps at SS
   clock_tree: PASS mgmt_clk skew 22.0 ps, limit 100 ps at SS
   idle_power: standard-cell power idle 1.1029 mW, full load 8.2875 mW, idle is 13.31% of full load (limit 15%)

The margin needed for idle power from zero-delay activity is none: in
idle only the clock trees and the gates' clock pins toggle, so the
glitches that zero-delay simulation leaves out add to full load alone and
can only lower the ratio. The 1.69 points left cover the TT-only figure
and the flow's extraction.
