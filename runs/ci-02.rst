ci-02: landing check with every port budgeted
=============================================

``bash .ci/run`` on a clean clone of commit fe49367 with an empty HOME took
1,760 s and ended with ``ci: 10 passed, 0 failed``.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - step
     - time (s)
     - result
   * - sign-off lock, design, bench, mutants
     - 320
     - bench 12 runs pass; mutants 29 of 30 and 19 of 20
   * - four-state simulation and its planted fault
     - 10
     - pass; the fault is caught
   * - flow through global placement with its checks
     - about 900
     - every check passes
   * - early sign-off on the placed database
     - about 100
     - placement, exceptions, constrained and sdc pass
   * - floorplan and scan targets and the planted fault
     - 12
     - pass; the fault is caught
   * - scan shift through every chain and the broken chain
     - 185
     - pass; the broken chain is caught

``make timing-report`` on the placed database of this run (place-02) gives,
at SS with ideal clocks and placement parasitics:

.. code-block:: text

   tns max 0.00
   worst slack max 149.42
   worst slack min 0.75
       149.4 ps  u_ingress.g_register[*].group_q[*] -> u_update.g_result[*].result_group[*]
       153.7 ps  u_update.g_result[*].result_group[*] -> u_egress.g_act[*].act_group[*]
       227.9 ps  u_state_array.g_slice[*].state_slice[*] -> u_update.g_next[*].next_slice[*]

Against place-01 the worst slack moved from +131.7 to +149.4 ps. The RTL
is the same; the functional SDC, which the flow reads from synthesis on,
changed in its macro check derate and its exceptions into the
synchronizers. Which of the two moved the slack was not examined. The lock check
reads N/A here because the clone had no locked limits beside it; CI has
them.
