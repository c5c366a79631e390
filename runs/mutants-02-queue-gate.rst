.. ==========================================================================
.. mutants-02-queue-gate.rst   tile mutant run with the queue run
.. ==========================================================================

================================================
Mutant run 2: queue overwrite and age order
================================================

1. Run
======

``signoff run signoff/reach_tile.toml --only mutants -j 4`` ran on the
uncommitted working tree on top of commit da1e805 and took 4 min 3 s. The
tree held the new queue run in the testbench, ``designs/reach_tile.json`` and
``designs/reach_engine.json``. It also held uncommitted changes under
``flow/``, which the bench and mutant checks do not read. Before it,
``--only bench,coverage -j 4`` on the same tree passed in 128 s. The
testbench's comments were edited after these runs, and ``--only bench``
passed again on the final text in 88 s.

2. Cause
========

The last whole tile run left six survivors, four in the draw over all
modules and two in control logic:

* 0, the reset value of ``stage_limit`` at 15 in place of 14;
* 1, 101 and 102, the in-place overwrite of the update queue;
* 10, the age order of entries 21 and 3 (``u_queue.earlier[507]``);
* 7, the read clock gate's enable held high.

The mutated netlist shows that each overwrite mutant changes one pair of
entry and lane, all three on lane 2: mutant 1 drops the guard at the claim
of entry 23, so that a last update at the capture edge is lost, mutant 101
lets an update overwrite a claimed entry 19, which is then freed, and
mutant 102 holds the guard of entry 16 in every cycle, so that an update
in the cycle after the claim takes a new entry beside the one it should
overwrite. The hazards run reaches a given pair of entry and lane at a
given cycle only at random, and missed these three. A trial build that
changed the guard for every entry and lane at once was caught by the
hazards run, so the survivors rest on the single pair that each one
touches.

3. Fix
======

A twelfth run, ``+test=queue``, makes directed cases in tile 0 on an empty
table. Fill rows hold the queue at depth 23, 19 or 15 around one aimed
row, and the aimed row's last update goes out on lane 2 in every slot
around the claim of its pass, from two starts of opposite parity. An
age-order case leaves row W in entry 21 and row X in entry 3, from one of
its two starts, with every other queued row passed, and the order check
then requires W first. Each case waits until the sweep of tile 0 is more
than 16 rows short of its rows, so that no sweep pass moves its timing.

Mutants 0 and 7 change nothing at the ports or the ring registers, and
stay in the draw. Every count has four bits, so a count above 14 is 15 and
no count is above 15, and both reset values of the stage limit leave every
count unchanged. With the read gate held open the read and scatter
registers also load at the merge edge, after the merge has taken them, and
the next capture replaces that load. The testbench drives and observes the
ports alone, and the flattened netlist of the mutant run keeps the name of
the gate cell (``\u_read_gate.u_cell``) but not of its enable net, so no
assertion on the enable was written. The arguments stand in the Saluzzo-RE
testbench document, section 7.

4. Result
=========

The mutant check reported::

    PASS  mutants      2 of 2 items passed, 240 s
    all      93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    note: survivor 0 (all): rtl/reach_tile.sv:133: bit 0 of a constant inverted ...
    note: survivor 7 (all): rtl/clock_gate.sv:12: u_read_gate.enable stuck at 1 ...

and ``mutants.csv`` gives the queue run as the catching run of all four::

    1,all,caught,test=queue,"rtl/tile_update_queue.sv:101: 'match_load & select_update' stuck at 0 ..."
    10,all,caught,test=queue,rtl/tile_update_queue.sv:239: u_queue.earlier[507] stuck at 0
    101,control,caught,test=queue,"rtl/tile_update_queue.sv:100: '~match[e]' stuck at 1 ..."
    102,control,caught,test=queue,"rtl/tile_update_queue.sv:101: 'match_load & select_update' stuck at 1 ..."

The figures before and after are given below. The earlier figures come
from the last whole tile run, in which the bench ran beside other checks.

===============================  =======================  =======================
Figure                           Last whole tile run      Mutant run 2
===============================  =======================  =======================
mutants caught, all              26 of 30 (bar 26)        28 of 30
mutants caught, control          18 of 20 (bar 14)        20 of 20
survivors                        0, 1, 7, 10, 101, 102    0, 7
bench runs                       11                       12
bench simulation time            34.3 s                   28.7 s
line coverage                    99.7%                    99.7%
branch coverage                  98.5%                    98.5%
===============================  =======================  =======================

The queue run took 2.3 s of the 28.7 s. The top's bench and coverage
(``signoff run signoff/reach_engine.toml --only bench,coverage -j 4``) ran
on the same tree in 2 min 51 s and passed::

    PASS  bench        16 of 16 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 168 s
    lines     99.841 % (at least 90), 627 of 628 covered
    branches  99.13 % (at least 90), 228 of 230 covered

5. Unchecked and open
=====================

The top's mutant check was not run, so its survivors (27 of 30 and 17 of 20
in its last whole run) are unchanged as far as is known. The gate-level
check, which repeats every run on the netlists, was not run with the queue
run either. The queue run aims
at tile 0 and at lane 2 only, so the same faults in another entry, lane or
tile are still reached only at random. Its slot windows follow the tile's
pass timing at 128 lanes, and the lanes test does not run it at 32 or 64.

In a trial outside the sign-off bench, a copy of the BIST run stopped its
third BIST on sound SRAMs 2.6 to 3.5 us later than the bench does.
``STATUS`` then read 0x0000_0009 after the stop, with ``bist_fail`` set,
both with the RTL as it is and with the read gate held open. Stops 0.2 to
1.8 us later passed. The interface gives no rule for the fail bits after a
stopped BIST, the cause was not traced, and the sign-off bench does not
make such a stop.
