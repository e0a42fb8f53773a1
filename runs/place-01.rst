place-01: placement at 943 ps
=============================

Run of ``make ci`` on a clean clone of commit e6a731c, followed by ``make
timing-report`` on its ``3_3_place_gp.odb``. The database has scan flops
(SDFH, 8 chains of 772 to 773 flops, 2 lock-up latches) and all clock gates.
Timing reads the committed functional SDC (5% OCV, 28 ps setup uncertainty,
10% on the macros) with ideal clocks and placement parasitics at SS.

.. code-block:: text

   vt: place: 31448 cells, LVT 29635, SLVT 1813 (5.8%), other 0
   [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 229.960 116.980 ) um
   [INFO IFP-0101] Core BBox: (  2.052  2.160 ) ( 227.934 114.750 ) um
   [INFO IFP-0104] Effective utilization:                0.532
   tns max 0.00
   worst slack max 131.69
   worst slack min -6.75

Worst path of each stage:

.. list-table::
   :header-rows: 1
   :widths: 10 60 15

   * - stage
     - path (register groups)
     - slack (ps)
   * - W
     - ``u_update.g_result`` to ``u_egress.g_act`` (output record)
     - +131.7
   * - A
     - ``u_ingress.g_input`` to ``u_state_array.select_macro_q``
     - +151.2
   * - I
     - ``rec_valid`` to ``u_event.push_load_q``
     - +169.4
   * - W
     - ``u_update.g_result`` to ``u_server_table.g_parents`` (parent copy)
     - +173.5
   * - A
     - ``u_ingress.g_register`` to ``u_update.g_result``
     - +174.1
   * - M
     - ``u_state_array.g_slice`` (``state_q``) to ``u_update.g_next``
       (``next_q``)
     - +202.9
   * - M
     - ``u_state_array.parent_high_select`` to ``u_update.g_result``
       (parent lookup)
     - +224.4
   * - outputs
     - ``u_egress.g_act`` to ``act_data``
     - +279.8
   * - I
     - ``rec_data`` to ``u_ingress.g_input``
     - +316.5

The M stage, which the plan expected to be critical, has 203 ps of slack:
the record-only terms, the CRC term of the TTI byte and the profile compares
run ahead of it, as the design review's R7 asked. The worst path is now the
W stage into the output register at the east edge.

The hold figure is before clock tree synthesis and hold repair. It is the
next-word path into the macros' write data (R9), which the flow repairs
after the clock tree.

ORFS's own placement report shows -189.8 ps on the paths into the FIFO
synchronizers' first stages, timed there as ordinary paths between the two
clocks. Those paths carry a max-delay exception, and a fresh timing session
on the same database, as above and as sign-off reads it, applies it. The
cause, found in run route-01, is that the scan flop swap after the
floorplan destroys and recreates every flop, so the SDC that the flow
writes from then on drops the exceptions that name flop pins. Until the
flow reads the SDC again after the swap, its own timing repair sees those
paths as failing.
