.. ==========================================================================
.. ci-04-release-1-1.rst   landing checks on release 1.1
.. ==========================================================================

=======================================
CI run 4: landing checks on release 1.1
=======================================

1. Run
======

``.ci/run`` ran on a fresh clone of commit 3220bb5 with an empty HOME, as
CI runs it (trial C6), while ``make signoff`` and ``make handoff`` ran in
the working checkout. It took about 30 minutes, from 13:34 to 14:04 UTC.
The clone's layout steps ran the new V0 repair stage, the sign-off
extraction of the final stages and the top's new routed ECO.

2. Result
=========

Eleven of twelve steps passed. The route audit failed on the top::

    FAIL    slack      hold/func/ff           worst slack -0.6 ps
    route audit reach_engine func: 1 failed, 1 pending
    11 passed, 1 failed
    failed steps:  check-route

CI builds the top only to its routed ECO, and the audit extracted that
database with the layout tool's own extractor, where the final stage uses
the sign-off extraction. The audit now writes such a database as a DEF and
extracts it as sign-off does (commit 5c46326). On the same ECO database of
the working build, the audit then passed with one pending row::

    pending slack      setup/func/ss          worst slack -5.6 ps (covered by flow-reach_engine:slack:setup/*)
    route audit reach_engine func: 0 failed, 1 pending

The whole of ``.ci/run`` has not run again on commit 5c46326 or later.
