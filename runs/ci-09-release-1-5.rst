.. ==========================================================================
.. ci-09-release-1-5.rst   landing checks with the test_mbist fix
.. ==========================================================================

==================================================
CI run 9: landing checks with the test_mbist fix
==================================================

1. Runs
=======

``.ci/run`` ran twice on a fresh clone with an empty HOME, as CI runs it, at
the lowest scheduling priority beside the release run's ``make signoff``
(run R7), so its times are longer than on an idle machine.

The steps changed with the release. The function group no longer runs the
ECO's patched bench, since the BIST stop fix is in ``rtl/``, and it now runs
both short ``test_mbist`` pulse cases at 128 and 32 lanes
(``check-mbist-pulse``). The layout group builds the release 1.3 tile to its
routed ECO stage, then the tile's BIST stop ECO and its views
(``eco-tile-views``), on which the top is placed.


2. Trial C11
============

Trial C11, on commit 1b27ae4 from 03:52 to 04:23 UTC (31.0 minutes), failed
one of seventeen steps::

    ==== check-floorplan
    cp: target 'build/eco/base/work/rtl/': No such file or directory
    make[1]: *** [eco/eco.mk:45: build/eco/base/reverted] Error 1
    16 passed, 1 failed

The placed group runs six make calls at once, and each remade the release
1.3 tile RTL in one shared folder, which another call had just removed.
Commit e72d906 gives each call a folder of its own and moves the files in
whole. In the working build four calls at once then passed, and a wrong
patch still failed the rule.


3. Trial C12
============

Trial C12, on commit e72d906 from 04:26:49 to 04:59:59 UTC (33.2 minutes,
against the aim of 30), passed all seventeen steps::

    mbist pulse test: 0 failures
    17 passed, 0 failed

The groups ended as follows, from the times of their count files.

===============================================  ========  ====================
Group                                            Ended     Minutes
===============================================  ========  ====================
layout: tile to its ECO stage, ECO, top placed   04:46:49  20.0
placed: six checks side by side                  04:51:58  5.2 after it
top: the top's tree, routing and routed ECO      04:54:05  7.3 after placement
routed: the top's route audit                    04:54:55  0.8
function: both levels, stop groups and pulses    04:59:59  33.2
===============================================  ========  ====================

The ECO's stages took 29 s of synthesis, 10 s of cone comparison, 27 s of
cone stage, 122 s of V0 repair and 47 s of final stage, and the proof of the
ECO'd tile 43 s. The function group ended last, as in trial C10. No trial
ran on an idle machine.
