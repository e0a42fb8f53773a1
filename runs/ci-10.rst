ci-10: landing check of the route-08 records
============================================

``bash .ci/run`` on a clean clone of commit 27dc466 with an empty HOME and
no other job on the machine took 1,106 s (``real 18m25.837s``) and ended
with ``ci: 13 passed, 0 failed``. The flow through global placement took
1,017 s and is still the critical path; sign-off's lock, design, bench,
coverage and mutants took 362 s beside it.

No CI step changed since ci-09 (1,253 s on commit f5fa406). Every flow
stage ran 8 to 25% faster here (synthesis 2 min 25 s against 2 min 46 s,
global placement and scan stitch 11 min 15 s against 12 min 18 s), so the
difference is the machine's speed between the two runs, not a cut. The
landing run at the previous stop took 1,347 s on the same steps, so CI
stays at about 20 minutes, a little under or over.
