.. ==========================================================================
.. ci-07-v0-repair.rst   landing checks with the top's V0 repair
.. ==========================================================================

=================================================
CI run 7: landing checks with the top's V0 repair
=================================================

1. Run
======

``.ci/run`` ran on a fresh clone of commit 70f0507 with an empty HOME, as CI
runs it (trial C9), from 05:25:53 to 06:02:36 UTC, 36.7 minutes. It ran at
the lowest scheduling priority beside the release's ``make signoff`` (run
R5), which was then building both levels at seven threads, so its times
are longer than on an idle machine. The tile's detailed routing took 653 s,
where it took 380 s in trial C7 on an idle machine and 616 s in trial C8
beside run R4.

Commit 4841542 added the top's V0 repair stage ahead of the routed ECO and a
second search at the ECO's end. In this trial the stage took 124 s and the
ECO 165 s, against 127 s for the ECO alone in trial C8.

2. Result
=========

All fourteen steps passed::

    targets: all passed
    14 passed, 0 failed
    exit 0

The groups ended as follows, from the times of their count files.

=======================================  ==========  ==============
Group and step                           Ended       Minutes
=======================================  ==========  ==============
layout: tile-eco, tile-views, top-place  05:51:25    25.5
placed: five checks side by side         05:57:08    5.7 after it
function: lock, lanes, both levels       05:53:31    27.6
top: top-eco, with the V0 repair         06:01:20    9.9 after place
routed: the top's route audit            06:02:36    1.3
=======================================  ==========  ==============

3. Unchecked
============

The trial shared the machine with the release's build, so it does not show
the time on an idle machine; it took 36.7 minutes against trial C8's 30.1,
of which about 2.6 minutes are the top's new V0 repair and search on the
critical path. No idle trial was run. The trial did not run the whole
sign-off, flat timing or the IR checks, which CI leaves to ``make signoff``.
