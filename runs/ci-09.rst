ci-09: landing check of the route-07 records
============================================

``bash .ci/run`` on a clean clone of commit f5fa406 with an empty HOME took
1,253 s and ended with ``ci: 13 passed, 0 failed`` (steps 2,014 s
together), with no other job on the machine. The flow through global
placement (1,147 s) is the critical path, against the 20 minutes aimed at
for the whole check; later commits change only runs/.
