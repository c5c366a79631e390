.. ==========================================================================
.. ci-08-release-1-4.rst   landing checks with the release 1.4 ECO
.. ==========================================================================

===================================================
CI run 8: landing checks with the release 1.4 ECO
===================================================

1. Run
======

``.ci/run`` ran on a fresh clone of commit be9c8e8 with an empty HOME, as
CI runs it (trial C10), from 12:33:40 to 13:05:41 UTC, 32.0 minutes, against
the aim of 30. It ran at the lowest scheduling priority beside the release
run's ``make signoff`` (run R6), which built both levels and the ECO at
seven threads and then began the tile's whole sign-off, so its times are
longer than on an idle machine.

The release 1.4 ECO added three steps. The function group runs the ECO
tile's configuration with ``--only lock,design,bench`` on the patched copy
(``function-eco``) and the six BIST stop groups on the patched RTL at 128
and 64 lanes (``eco-check-bist-stop``). Beside the top's routing, the ECO's
tile stages run from the tile's final layout, and the equivalence checker
proves the ECO'd netlist equal to the patched RTL
(``eco-check-equiv-tile``).


2. Result
=========

All seventeen steps passed::

    bist stop test: 0 failures
    17 passed, 0 failed
    rc=0

The ECO's stages took these times in the trial::

    build/eco/reach_tile/synth.v: 61 s
    build/eco/reach_tile/cone.tcl: 20 s
    build/eco/reach_tile/eco.odb: 29 s
    build/eco/reach_tile/v0_repair.odb: 134 s
    build/eco/reach_tile/final.odb: 66 s
    equivalence: pass (reach_tile) in 21 s

The groups ended as follows, from the times of their count files.

===============================================  ========  =================
Group and step                                   Ended     Minutes
===============================================  ========  =================
layout: tile-eco, tile-views, top-place          12:53:07  19.5
placed: six checks side by side, the ECO's too   12:59:02  5.9 after it
top: top-eco, with the V0 repair                 13:03:26  10.3 after place
routed: the top's route audit                    13:04:56  1.5
function: lock, lanes, both levels, ECO bench    13:05:41  32.0
and stop groups
===============================================  ========  =================

The function group ended last, with its two new steps after the checks of
both levels.


3. Unchecked
============

The trial shared the machine with the release run, so it does not show the
time on an idle machine, and no idle trial was run. It took 32.0 minutes,
against 36.7 for trial C9 beside run R5's build.
