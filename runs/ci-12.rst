ci-12: landing check of the release 1.1 records
================================================

``bash .ci/run`` ran on a clean clone of commit 0ceb5d4 with an empty HOME
(``env -i``) on an idle machine. It took 1,207 s (``real 20m6.099s``) and
ended with ``ci: 13 passed, 0 failed``.

- The flow through global placement took 1,123 s and is still the critical
  path.
- Sign-off's lock, design, bench, coverage and mutants took 426 s beside
  it, with the testbench and reference model as the locked copies.

No CI step changed since ci-09. The flow up to global placement is the
same as release 1.0's, since the chains are restitched only at the clock
tree stage, which CI does not reach.
