ci-05: landing check of the frozen RTL
======================================

``bash .ci/run`` on a clean clone of commit 725925a with an empty HOME took
1,873 s and ended with ``ci: 12 passed, 0 failed``, while run route-05's
detailed route used 12 threads of the machine. Sign-off lock, design, bench,
coverage and mutants took 444 s, the reset handshake probe 104 s and the
flow through global placement 1,017 s. Later commits change only runs/ and
the README.
