.. ==========================================================================
.. mutants-03-every-tile.rst   mutant runs with the queue run in every tile
.. ==========================================================================

=====================================================
Mutant runs 3 and 4: queues of every tile, gate check
=====================================================

1. Runs
=======

The four runs below used the working tree on top of commit 2089360, which
holds the RTL of release 1.3 unchanged, with the testbench and sign-off
configurations that commit 664e151 then took, and ``-j 4``.

====  ============================================================  =====
Run   Command                                                       Time
====  ============================================================  =====
M3    ``signoff run signoff/reach_engine.toml --only mutants``      999 s
M4    ``signoff run signoff/reach_tile.toml --only mutants``        358 s
B4    ``signoff run signoff/reach_engine.toml --only ...``, where   241 s
      ... is ``lock,design,bench,coverage``
B5    the same for ``signoff/reach_tile.toml``                      202 s
====  ============================================================  =====

The draw is the one of whole runs T15 and S23. Every mutant has the same
place and change text in both, because the RTL did not change.

2. Cause
========

Run S23 left five survivors at the top in the queue and merge logic of
tiles 2, 4 and 6. The mutated netlist shows which entry and lane each one
changes:

* 0, the overwrite guard of entry 22 on lane 1 inverted (tile 2);
* 91, ``~match`` of entry 12 on lane 3 inverted (tile 4);
* 93, ``match_load & select_update`` of entry 20 on lane 0 inverted (tile 4);
* 19, a term of the slot rank sum that feeds only entry 23 stuck at 1, so
  that entry 23 is never taken (tile 6);
* 22, bit 2 of entry 23's count on link 59 stuck at 0 (tile 2).

The queue run aimed at tile 0 alone, and a probe outside the sign-off bench
showed that the hazards run never fills entry 22 or 23 in tiles 2, 4 and 6.
While updates stream, ``upd_ready`` needs eight free entries at the top, so
a queue takes entries above 21 only when it fills from empty in six cycles. Run T15
left the read clock gate held open at the tile, which no port shows.

3. Fix
======

The queue run now fills the empty queue of every tile in turn, in nine cases
a tile. A top-entry case puts a row's only update into entry 23 on link 59.
High-entry and low-entry cases put a new row into every entry and give it a
second update on lane (entry + turn) mod 4, five slots or more before its
claim, for turns 0 to 3. Each burst starts in the cycle parity that fills
entries 0 to 23 in order, taken from the tile's last result. The probe
counted 96 of 96 pairs of entry and lane with an in-place overwrite in each
of the eight tiles, and entry 23 taken nine times in each.

A first pair of runs held the clock gate check in the sign-off bench and
caught the same mutants, but the design check then failed::

    FAIL  design       13 of 14 items passed, 13 s
        fail bench/inside: 1 places where the bench reaches inside the design: tb/pipeline_gate_check.sv:85 bind ICGx2_ASAP7_75t_L

The check therefore moved to a clock gate bench (``[[extra_bench]]``) at
both levels, which runs the sweep and the first random run with the check
bound to every gate cell. The sign-off command counts it for coverage and
mutants, but not at a release.

Mutant 93 has no test. It blocks an overwrite only in the cycle after a
claim edge, and only of an entry that an update took at that edge. Both
updates are then taken in consecutive cycles, which needs eight free entries
at the top before the first, and the first takes one of the four lowest free
entries, at most entry 19 at 128 lanes. The argument stands in the
Saluzzo-RE testbench document, section 7.

4. Result
=========

The mutant checks reported::

    PASS  mutants      2 of 2 items passed, 999 s                        (reach_engine)
    100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    PASS  mutants      2 of 2 items passed, 358 s                        (reach_tile)
    96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
    100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    note: all: 93.3% by the design's own bench alone, which is what binds at a release

and ``mutants.csv`` of M4 gives the clock gate bench as the catching run of
the read gate mutant::

    7,all,caught,reach_engine_tb.test=sweep,rtl/clock_gate.sv:12: u_read_gate.enable stuck at 1 ...

The figures before and after are given below.

===============================  ===================  ===================
Figure                           T15 and S23          M3 and M4
===============================  ===================  ===================
top, all                         27 of 30             30 of 30
top, control                     17 of 20             18 of 20
top survivors                    0, 19, 22, 91, 93,   93, 101
                                 101
tile, all                        28 of 30             29 of 30
tile, control                    20 of 20             20 of 20
tile survivors                   0, 7                 0
queue run, cycles                3,831                10,021
queue run, wall time (top)       2.6 s                5.2 s
bench runs in all (top)          47 s                 51 s
line coverage (top)              99.8%                99.8%
branch coverage (top)            99.1%                99.1%
===============================  ===================  ===================

Mutants 0, 19, 22 and 91 are caught by the queue run, and the read gate
mutant (7) by the clock gate bench's sweep. The run times come from B4 and
from S23, on a machine shared with other work.

5. Unchecked and open
=====================

The gate-level check, which repeats every run on the netlists, was not run.
The queue run passed on the final netlists of release 1.3 in the simulator
(18 s), as did the sweep with the gate check bound, and the BIST, scan and
reset checks of ``checks/`` passed on the same netlists. Updates at and just
after a claim edge are aimed in tile 0 alone. The queue run's slots hold at
128 lanes, and the lanes test does not run it. A release counts the tile's
read gate mutant as a survivor again.
