.. ==========================================================================
.. ci-02-both-groups.rst   landing checks with coverage and mutants
.. ==========================================================================

==================================================
CI run 2: landing checks with mutants, clean clone
==================================================

1. Run
======

``.ci/run`` ran on a fresh clone of commit 03856c6 with an empty HOME, as CI
runs it. Since CI run 1 the test command runs two groups side by side: the
sign-off command's lock, design, bench, coverage and mutant checks at both
levels, and the layout of both levels through the routed ECO with the
project's own checks. It took 18 minutes 51 s.

2. Result
=========

Every step passed::

    PASS  mutants      2 of 2 items passed, 825 s      (reach_engine)
    route audit reach_engine bist: 0 failed, 0 pending
    targets: all passed
    12 passed, 0 failed

The top's mutant check is the longest step (14 minutes), and it runs while
the layout group builds both levels, so the two groups end within a few
minutes of each other.
