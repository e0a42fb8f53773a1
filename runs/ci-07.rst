ci-07: landing check with the CI steps side by side
===================================================

``bash .ci/run`` on a clean clone of commit 87e605f with an empty HOME took
1,348 s and ended with ``ci: 13 passed, 0 failed`` (the steps took 2,093 s
together). The machine ran the clock tree and global route of run route-07
beside it (load 10 to 12 on 15 cores).

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - sign-off lock, design, bench, coverage, mutants
     - 402
   * - flow through global placement
     - 1,250
   * - constraints, macros and supplies on the placed database
     - 46
   * - early sign-off on the placed database
     - 98
   * - scan shift, and its self-test beside it
     - 90, 87
   * - reset probe
     - 97

The flow through global placement is the critical path. Its placement
stage took 14 min 25 s, against 9 min 4 s in run route-06. Global
placement itself took 6 min 9 s in run route-07; the rest of the stage is
mostly the repair after the scan stitch, which now also holds every net to
32 loads, the scan enable's 6,189 among them. That split was not timed on
its own. The earlier clean-clone run of the same CI steps with route-06's
flow settings (commit 1011c54 and the new CI scripts) took 878 s.
