.. ==========================================================================
.. release-04-make-signoff.rst   make signoff with the tile clock branch
.. ==========================================================================

=================================================
Release run 4: make signoff from a clean checkout
=================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
1212e4d with an empty build folder (run R4), from 00:14 to 03:09 UTC. It built both
levels, made the whole sign-off of the tile (run T14) and of the top (run
S21), and ran the project's own checks, the flat timing of both levels
(run F5) and the IR maps. The build of the top gave the same final DEF and
netlist as run S20.

2. Result
=========

The summary, ``build/signoff/summary.txt``::

    build          passed    1772 s
    reach_tile     passed    2775 s  SIGNOFF PASS reach_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    reach_engine   failed    5361 s  SIGNOFF FAIL reach_engine (not signed off): 28 passed; failed: drc, record; not applicable: frozen, antenna, rebuilt, faults
    check-all      passed     411 s
    top-flat       passed     104 s
    ir-maps        passed      79 s
    ended 2026-12-26 03:09 UTC
    failed steps: reach_engine

The top's two failures::

    fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (328.29, 30.64) in reach_engine; stock blocks have none
    fail cell_area_um2: 1783.1, recorded as 1733.3 (within 34.7)

The marker is a V0 cut of an AO21x1 in the strip (``_22483_``) under routed
M1, the rule that the tile's V0 repair stage removes in the tile
(``runs/tile-09-v0-repair.rst``). The top has no such stage, and run S19's
routing had left no such cut. The cell area grew 2.9% from run S19 with
the SLVT tree, the tile branch and the ECO's hold buffers. The partial
``--record`` run of commit 1212e4d had not renewed it, since its checks
did not include ``placement``; a partial run with ``--only placement
--record`` on the same layout renewed it afterwards.

Every other check of the top passed: setup at SS +2.0 ps, hold at FF +6.6
ps, port skew 36.7 ps against 37 ps, clock slew 34.7 ps at TT, drop 1.00%
on VDD and 1.03% on VSS at 416.3 mW, and the mutant draw 90% of all and
85% of control mutants caught. The own checks passed, among them the
combined drop of 1.82% on both rails against 3%. Flat timing passed in
every mode::

    flat func  ss setup     1.0 ps  hold    18.6 ps
    flat func  ff setup    97.3 ps  hold     2.1 ps
    flat func  ss ready   outputs setup 47.5 ps
    flat func  ff results outputs hold  10.2 ps

3. Unchecked
============

No release was made from this run, and ``make handoff`` was not run on it.
The DRC marker is not yet repaired, and the top's DRC was judged only in
the windows that the deck sampled.
