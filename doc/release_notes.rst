.. ==========================================================================
.. release_notes.rst   Saluzzo-RE release 1.0
.. ==========================================================================

==============================
Saluzzo-RE release 1.0
==============================

Release 1.0 of Saluzzo-RE is the reachability engine ``reach_engine`` with
its eight hardened tiles ``reach_tile`` and 48 SRAMs in the top, in ASAP7 at
1.35 GHz. It is commit 4ad7f29, which ``make signoff`` rebuilt from a clean checkout
and judged (run R1), and its hand-off set was built by ``make handoff`` from
the same build (section 4). Later commits hold only run records, documents,
the recorded figures of the top and a fix of the ``signoff`` target. **The block is not signed off.** Neither level reached SIGNOFF
PASS, and the open items are listed in section 3.


1. Verdicts
===========

The sign-off command judged each level once in the release's ``make
signoff`` (run R1 in ``runs/``). The verdicts are given below.

============  ====  ===================================================  ==========
Level         Run   Verdict                                              Time
============  ====  ===================================================  ==========
reach_tile    T10   SIGNOFF FAIL, 27 passed, drc failed                  52 min
reach_engine  S11   SIGNOFF FAIL, 27 passed, levels failed, drc and      70 min
                    record open
============  ====  ===================================================  ==========

With the release bars (``signoff run --release``), the tile's run T11 gave
SIGNOFF FAIL, 27 passed and drc failed, the same checks as run T10. The top
had no release run, because its whole run takes 70 minutes and its levels
check fails while the tile's run says FAIL.


2. Results
==========

The figures of the release's runs against the specification's targets are
given below. Figures that rest on the SRAM's typical-only view are
estimates.

=======================================  =================  ==========================
Target                                   Specification      Release 1.0
=======================================  =================  ==========================
Setup at SS, every mode, sign-off        no miss            tile +9.2 ps, top +4.1 ps
Hold at SS and FF, sign-off              no miss            tile +2.0 ps, top +1.9 ps
Flat timing of both levels               no miss            -22.9 ps, open
DRC, the kit's deck                      no marker          1 in the tile, open
LVS, equivalence, crossings              pass               pass at both levels
Static drop at 1.0 times, tile           0.7%               0.451% VDD, 0.425% VSS
Static drop at 1.0 times, top            1.7%               0.934% VDD, 1.039% VSS
Combined drop at 1.25 times              3%                 1.73% VDD, 1.83% VSS
SLVT share                               at most 28%        tile 25.3%, top 25.5%
Port registers from the mean arrival     at most 37 ps      tile 22.2 ps, top 21.7 ps
SRAM clock lead at FF                    at least 40 ps     54.1 ps, least
Placed cells                             about 300,000      321,232
Die of the top, outline                  at most 222,000    221,299 um2, 2:1
Tile die, starting utilization           9,500 um2, 62%     8,282 um2, 61.7%
Memory BIST on both final netlists       March C-, 48       pass, clean and stuck cell
Scan shift on the final netlists         17 chains          pass
=======================================  =================  ==========================


3. Open items
=============

Each open item stands in ``signoff/pending`` with its figure and cause. The
attempts made on each are listed below.

=====================================  ====================================================  ==========================
Item                                   Figure and cause                                      Attempts
=====================================  ====================================================  ==========================
``reach_tile:drc`` (V0.M1.AUX.3)       One marker in the tile, at a cell pin where the       One, mirroring the first
                                       router's M1 patches widen the M1 over the cell's      cell in the routed ECO,
                                       V0. The router does not check the rule, and each      which moved the marker
                                       new route puts it somewhere else.                     to another cell
``reach_engine:drc`` (V0.M1.AUX.3)     The same markers inside the tiles, which the top's    as above
                                       deck reads through the tile's GDS (two of them).
``reach_engine:levels``                Fails while the tile's run says FAIL. It is not in    none needed beyond the
                                       the pending list, because it follows the tile.        tile's DRC
``flat``                               Setup at SS -7.9 ps in func and -22.9 ps in bist      The update inputs: the
                                       inside the tiles (on the tile's own extraction),      tile pin buffers and the
                                       and -3.7 ps on the update inputs, whose window is     early capture leaves
                                       6 ps wide at the top alone.                           (run P5); the bist miss
                                                                                             is not yet examined
``flow-reach_tile:slack``              The flow's own extraction reads the tile's setup      none; the route audit
                                       at -7.9 ps, sign-off +9.2 ps.                         lists it
=====================================  ====================================================  ==========================


4. Hand-off set
===============

``make handoff`` collects GDS, DEF, LEF, netlist, Liberty and SPEF per
corner and SDC per mode of both levels in ``build/handoff``, with a
manifest that names the commit that built each file and the sign-off run of
its level. The set of this release was built from the build of run R1 at
07:14 UTC and holds 26 files. Its manifest names commit 1a8245d for the
layouts and the tile's views, which ``make signoff`` built, and commit
4ad7f29 for the top's views and every SPEF and SDC file, written afterwards, with the runs T10 and S11 (both
SIGNOFF FAIL), which judged the DEF files of the set. The three SPEF files
of each level are one extraction.


5. Known weaknesses
===================

The following weaknesses were found by the runs or by reading their
reports, and none of them is covered by a check that fails.

* Hold margins are thin: +2.0 ps at FF in the tile, on a scan input, and
  +1.9 ps at FF at the top, on the update inputs. A later ECO can take them.
* The top's update window is 6 ps wide between setup and hold at the top
  alone, and flat timing reads it about 17 ps wide but placed differently,
  so the two cannot both be met by moving the capture clock.
* The flow's own extraction of the routed tile reads setup at SS 17 ps
  worse than the sign-off command's (-7.9 against +9.2 ps). Repair aims at
  the flow's figure.
* The sign-off DRC samples 36 of the tile's 87 windows and about a fifth of
  the top's, so the router's M1 patches may break V0.M1.AUX.3 in windows
  that no run has read.
* The SRAM has only a typical timing and power view. Every path through an
  SRAM, the block's power and the top's drop are estimates, and the SRAM
  is derated by 10% either way.
* The kit has one extraction rule set, so the three corners' SPEF files of
  each level are the same extraction.
* Four mutants of the tile's RTL survive the testbench (26 of 30 caught,
  18 of 20 on control), among them a stuck ``u_read_gate`` enable, which
  only costs power.
* The testbench takes about 41 s in the sign-off command's simulator, over
  the 40 s that it advises.
* The release's checkout was fast-forwarded twice while ``make signoff``
  ran (section 1 of the run record), each time with changes to the pending
  list, checks and documents only, and the target stopped after the top's
  run on a fault of its own, so its last three steps ran by hand.
* Flat timing reads a setup miss of 22.9 ps inside the tiles in bist mode,
  15 ps worse than in func, for a cause not yet examined.
