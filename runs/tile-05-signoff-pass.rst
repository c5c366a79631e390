.. ==========================================================================
.. tile-05-signoff-pass.rst   whole sign-off runs 4 and 5 of the tile
.. ==========================================================================

==========================================
Tile runs 4 and 5: whole sign-off, passed
==========================================

1. Runs
=======

Both runs are ``signoff run signoff/reach_tile.toml -j 8`` on the layout of
tile run 2 (RTL ab6943b with c50988d), with the configuration and bench fixes
listed in the record of tile run 3. Run 4 was made at commit 7336995 and run 5,
with ``--record``, at commit 1d72ee7. Each took 28 minutes. The verdict lines
of run 5 are kept in ``excerpts/tile-05-signoff.txt``.

2. Result
=========

Run 4 passed every check but three, and those three failed only because
their pending rows no longer had anything to cover::

    FAIL  sdc          29 of 30 items passed
            fail pending/*: nothing fails under the pending row reach_tile:sdc: remove the row
    FAIL  gatesim      22 of 23 items passed
    FAIL  mutants      2 of 3 items passed

The rows were removed, and run 5 wrote ``runs/signoff.csv``::

    PASS  slack        54 of 54 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      22 of 22 items passed
    SIGNOFF PASS reach_tile: 27 passed

Its figures are those of run 2's sign-off timing: setup +30.1 ps, hold
+6.4 ps, 50.4 mW, 28,242 synthesized cells.

3. Open points
==============

The mutant score is 27 of 30 (bound 85%) and 16 of 20 on control logic
(bound 70%). Seven mutants survive, among them a stuck enable of the read
clock gate, a constant bit of the reset stage limit and three in the queue's
overwrite logic. The bounds are met, and these survivors are the next tests
to write.
