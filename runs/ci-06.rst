ci-06: landing check of the first signed run
============================================

``bash .ci/run`` on a clean clone of commit 6510d41 with an empty HOME took
1,598 s and ended with ``ci: 12 passed, 0 failed``. Sign-off lock, design,
bench, coverage and mutants passed, the reset handshake probe took 93 s and
the flow through global placement 856 s. Later commits change only the
README, runs/ and the wording of signoff/pending rows (their keys are
unchanged).
