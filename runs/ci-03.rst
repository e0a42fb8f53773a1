ci-03: landing check with the wider pin channels
================================================

``bash .ci/run`` on a clean clone of commit 493aefd (pin channels of
16.2 um with soft blockages) with an empty HOME took 1,344 s and ended with
``ci: 10 passed, 0 failed``. Every step of ci-02 passed again; the flow
through global placement took 779 s and early sign-off 72 s.

``make timing-report`` on its placed database (place-03), at SS with ideal
clocks and placement parasitics:

.. code-block:: text

   tns max 0.00
   worst slack max 133.35
   worst slack min 0.82
       133.3 ps  u_update.g_result[*].result_group[*] -> u_egress.g_act[*].act_group[*]
       167.4 ps  u_core_reset_sync.reset_n_out -> u_server_table.g_parents[*].entry[*][*]
       168.0 ps  u_update.g_result[*].result_group[*] -> u_event.error_q[*]

SLVT is 12.1% of cells at synthesis and 5.7% after placement; utilization
at the floorplan is 53.22%.
