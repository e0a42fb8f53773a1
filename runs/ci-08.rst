ci-08: landing check of the route-07 flow
=========================================

``bash .ci/run`` on a clean clone of commit 6a1588c with an empty HOME took
1,559 s and ended with ``ci: 13 passed, 0 failed`` (steps 2,387 s
together). The second timing ECO of run route-07 routed on 12 threads
beside it for most of the run, so the times are upper bounds.

.. list-table::
   :header-rows: 1

   * - step
     - seconds
   * - sign-off lock, design, bench, coverage, mutants
     - 441
   * - flow through global placement
     - 1,435 (placement stage 16 min 52 s)
   * - constraints, macros and supplies on the placed database
     - 61
   * - early sign-off on the placed database
     - 124
   * - scan shift, and its self-test beside it
     - 97, 104
   * - reset probe
     - 101

Later commits change only the README, runs/, signoff/pending,
doc/integration.rst and the timing report's reading of a SPEF, none of
which CI runs.
