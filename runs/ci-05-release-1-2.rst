.. ==========================================================================
.. ci-05-release-1-2.rst   landing checks on release 1.2
.. ==========================================================================

=======================================
CI run 5: landing checks on release 1.2
=======================================

1. Run
======

``.ci/run`` ran on a fresh clone of commit 07529de with an empty HOME, as
CI runs it (trial C7), while ``make handoff`` and the picture targets ran in
the working checkout at two layout threads. It took 30.0 minutes, from
18:33:01 to 19:03:00 UTC. The clone's layout steps ran the top's new tile
aim, and its last five steps ran side by side for the first time, with the
route audit in its new form.

2. Result
=========

All twelve steps passed::

    route audit reach_engine func ss: 0 failed, 0 pending
    route audit reach_tile bist ff: 0 failed, 0 pending
    targets: all passed
    12 passed, 0 failed

The function group ended after 17.7 minutes, and the layout group reached
the top's routed ECO after 24.2 minutes. The five steps that followed side
by side took 5.8 minutes, bounded by the early check (5.8 minutes) and the
route audit (5.5 minutes), where in trial C6 the same steps had taken about
5 minutes one after another with the old audit. The route audit read the
tile's final database with its own SPEF and the top's routed ECO database
through a DEF and a fresh extraction, and passed every item of both levels
with no pending row.

3. Unchecked
============

The trial ran beside light work in the working checkout, so its times may
be a little long. It did not run the whole sign-off, flat timing or the
IR checks, which CI leaves to ``make signoff``.
