ci-04: landing check with the FIFO reset handshake and the new own checks
=========================================================================

``bash .ci/run`` on a clean clone of commit 120c2b8 with an empty HOME took
1,879 s and ended with ``ci: 12 passed, 0 failed``. Two detailed routes
shared the machine, so the flow through global placement took 1,094 s
against 779 s in ci-03.

.. list-table::
   :header-rows: 1
   :widths: 60 15

   * - step
     - time (s)
   * - sign-off lock, design, bench, coverage, mutants
     - 391
   * - four-state simulation and its self-test
     - 8
   * - reset handshake probe
     - 96
   * - flow through global placement
     - 1,094
   * - SLVT self-test
     - 2
   * - early sign-off on the placed database
     - 98
   * - floorplan and scan targets and self-test
     - 10
   * - scan shift and self-test
     - 180

``make timing-report`` on its placed database (place-04), at SS with ideal
clocks and placement parasitics:

.. code-block:: text

   tns max 0.00
   worst slack max 164.65
   worst slack min -8.13
       164.7 ps  u_update.g_result[*].result_group[*] -> u_egress.g_act[*].act_group[*]
       180.2 ps  u_core_reset_sync.reset_n_out -> u_server_table.g_parents[*].entry[*][*]
       180.8 ps  u_ingress.g_input[*].group_q[*] -> u_state_array.select_macro_q[*]

Hold at placement is before any repair. SLVT is 13.1% of 31,943 cells at
synthesis and 6.5% of 31,351 after placement.
