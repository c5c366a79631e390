.. ==========================================================================
.. ci-06-release-1-3.rst   landing checks with the tile clock branch
.. ==========================================================================

===================================================
CI run 6: landing checks with the tile clock branch
===================================================

1. Run
======

``.ci/run`` ran on a fresh clone of commit 7c83eff with an empty HOME, as CI
runs it (trial C8), from 00:56:29 to 01:26:35 UTC, 30.1 minutes. It ran at
the lowest scheduling priority beside the release's ``make signoff`` (run
R4), which was then in the tile's whole sign-off at eight jobs, so its
times are longer than on an idle machine. The tile's detailed routing took
616 s, where it took 380 s in trial C7.

The top's tree stage grew from 33 s to 198 s with the tile clock branch's
search, and the routed ECO from 72 s to 127 s with its flat reading of the
tiles' registers. Commit 7c83eff took that time out elsewhere. The lane
count test moved to the function group, and the checks that read only the
placed levels and the tile's final layout start once the top is placed,
beside the top's tree, routing and ECO. Only the top's route audit now
follows the ECO.

2. Result
=========

All fourteen steps passed::

    route audit reach_tile bist ff: 0 failed, 0 pending
    route audit reach_engine bist ff: 0 failed, 0 pending
    targets: all passed
    14 passed, 0 failed

The steps ended as follows.

=======================================  ==========  ==============
Group and step                           Ended       Minutes
=======================================  ==========  ==============
layout: tile-eco, tile-views, top-place  01:18:05    21.6
placed: five checks side by side         01:23:52    5.8 after it
function: lock, lanes, both levels       01:21:11    24.7
top: top-eco                             01:25:25    7.3 after place
routed: the top's route audit            01:26:35    1.2
=======================================  ==========  ==============

3. Unchecked
============

The trial shared the machine with the release's sign-off, so it does not
show the time on an idle machine. It did not run the whole sign-off, flat
timing or the IR checks, which CI leaves to ``make signoff``.

Its log also held two lines ``wait: pid ... is not a child of this shell``,
as trial C7's did. A group that ran steps side by side waited for every
child of the shell, the other groups included, and the later wait for
those groups then found them gone. Commit fd73f97 waits for the group's own
steps only. It was tried with stand-in steps (the lock check in every
group, and a target that does not exist in one of them), which counted
the missing target as one failed step and printed no such line, but not in
a whole trial.
