.. ==========================================================================
.. tile-03-whole-signoff.rst   first whole sign-off run of the tile
.. ==========================================================================

=====================================
Tile run 3: first whole sign-off run
=====================================

1. Run
======

``signoff run signoff/reach_tile.toml -j 8`` ran on the layout of tile run 2
(commit fa6e6e4, RTL ab6943b with c50988d) and on the bench as it stood while
its mutant tests were being extended. It took 27 minutes. The report's verdict
lines are kept in ``excerpts/tile-03-signoff.txt``.

2. Result
=========

Twenty-four checks passed and four failed. Timing (54 slack items), electrical,
clocks, crossings, equivalence with the synthesized netlist and with the RTL,
routing, DRC, LVS, power, static drop and coverage all passed::

    PASS  slack        54 of 54 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  sdc          22 of 29 items passed
    FAIL  gatesim      20 of 22 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 80 % (at least 85), 24 of 30 caught
    SIGNOFF FAIL reach_tile (not signed off)

3. Causes and fixes
===================

* ``sdc``: the configuration gave port budgets, drivers and loads for the
  functional modes only, and a 2x driver where the SDC drives the clock pin
  with a 4x buffer. Every mode now has its entry, the drive is at most 4x, and
  shift has its clock margins (commit following this record).
* ``gatesim``: the BIST run of the bench under change named the faulty SRAM by
  its RTL path. In the netlists the SRAM instance is the escaped name
  ``\u_sram_2.u_macro``, which the match did not find, so every SRAM failed.
  The bench's own checks pass on the RTL.
* ``mutants``: 24 of 30 in the tile's draw; the directed queue tests are the
  fix, as for the top (mutant run 1).
* ``record``: no ``runs/signoff.csv`` yet; it is written once a run passes
  everything else.
