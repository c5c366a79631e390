.. ==========================================================================
.. top-04-signoff-pass.rst   whole sign-off run of the top, passed
.. ==========================================================================

==========================================
Top run 4: whole sign-off, passed
==========================================

1. Run
======

``signoff run signoff/reach_engine.toml -j 8 --record`` ran at commit 31dc9c3
on the layout of top run 3, with the tiles of tile run 2 as signed off in tile
run 5. It took 96 minutes, of which DRC took about 65. The verdict lines are
kept in ``excerpts/top-04-signoff.txt``, and the run wrote the top's rows of
``runs/signoff.csv``.

2. Result
=========

Every check passed::

    PASS  crossings    9 of 9 items passed
    PASS  slack        54 of 54 items passed
    PASS  ir           2 of 2 items passed
    PASS  levels       1 of 1 items passed
    SIGNOFF PASS reach_engine: 29 passed

The main figures are in the table below.

=============================  =========================================
Figure                         Value
=============================  =========================================
Setup, SS                      +6.3 ps
Hold, FF                       +0.05 ps
Port registers from mean, FF   9.6 ps (limit 37)
Clock-pin slew, TT             22.7 ps (limit 60)
Static drop, VDD               1.68% (limit 1.7), at u_tile_5
Static drop, VSS               1.37%
Power, workload at TT          410 mW, the tiles counted with 50.4 mW each
Coverage                       99.84% of lines, 99.1% of branches
Mutants                        27 of 30, 15 of 20 on control logic
=============================  =========================================

3. Open points
==============

* Flat timing of both levels misses setup by 5.0 ps on ``upd_link[6]`` (see
  the record of top run 3); it stands in ``signoff/pending``.
* Hold at FF is +0.05 ps on the update inputs, and VDD drop is 0.02 points
  under its limit, so neither leaves room for a later change.
* Eight mutants survive. The bench changes made after this run catch one
  more of them at this level (see the testbench notes).
