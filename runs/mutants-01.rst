.. ==========================================================================
.. mutants-01.rst   first mutant run of the top
.. ==========================================================================

=================================
Mutant run 1: queue survivors
=================================

1. Run
======

``signoff run signoff/reach_engine.toml -j 8 --only mutants`` on commit
327f5bd took 16 minutes 44 s.

2. Result
=========

The bench caught 25 of 30 mutants over all modules (bar 26) and 12 of 20 in
control logic (bar 14). Eight of the thirteen survivors lie in the update
queue's in-place overwrite, its free-entry rank and its age order, for
example::

    survivor 94: tile_update_queue.sv:100 'valid[e] & ~match[e] &
                 lane_first[l]' stuck at 0 (no in-place overwrite)

The others are the sweep number's low bit, the clear value of the sticky BIST
fail bit, one bit of a queue entry's count in the merge, a constant in the
initialisation counter and the write-back clock gate's enable held open.

3. Diagnosis and fix
====================

The random and hazard runs rarely sent a second update to an entry that was
still queued, so the overwrite path was seldom taken and its result seldom
differed from a separate entry. New directed tests aim updates at one entry in
consecutive cycles and on several lanes of one cycle around the read of its
row, run BIST twice with the fault in the first run only, and age a quiet tile
with small ``age_shift`` values. Mutant run 2 records the result.
