ci-11: landing check of the release 1.0 records
================================================

``bash .ci/run`` ran on a clean clone of commit 6efcf70 with an empty HOME
(``env -i``). It took 983 s (``real 16m23.733s``) and ended with
``ci: 13 passed, 0 failed``.

- The flow through global placement took 899 s and is still the critical
  path.
- Sign-off's lock, design, bench, coverage and mutants took 364 s beside
  it.

An 8-thread ECO trial (record eco-02) ran on the machine the whole time,
so the figure is not a measurement on an idle machine. No CI step has
changed since ci-09 (1,253 s) and ci-10 (1,106 s). The spread between the
three runs is the machine's speed, not a change in what CI runs.
