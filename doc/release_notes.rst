.. ==========================================================================
.. release_notes.rst   Saluzzo-RE releases 1.1 and 1.0
.. ==========================================================================

==============================
Saluzzo-RE release 1.1
==============================

Release 1.1 of Saluzzo-RE is the reachability engine ``reach_engine`` with
its eight hardened tiles ``reach_tile`` and 48 SRAMs in the top, in ASAP7 at
1.35 GHz. It is commit 3220bb5, which ``make signoff`` judged (run R2),
and its hand-off set was built by ``make handoff`` from the same build
(section 4). Later commits hold run records and documents, the hand-off
SPEF taken from the final stage's extraction, and the route audit's
extraction of a database that has no SPEF of its own. None of them changes
a layout or an input of the sign-off runs. **Both levels are signed
off:** each reached SIGNOFF PASS with the release bars. The project's own
flat timing of both levels still misses at the top's ports, and it stays
open in ``signoff/pending`` with the route audit's two readings of output
ports (section 3).


1. Verdicts
===========

Each level had a whole sign-off run with the release bars (``signoff run
--release``), through ``make signoff-LEVEL SIGNOFF_FLAGS=--release``. The
release's ``make signoff`` (run R2) found both runs current, since no input
that they judged had changed, and ran the project's own checks.

============  ====  ===================================================  ==========
Level         Run   Verdict                                              Time
============  ====  ===================================================  ==========
reach_tile    T13   SIGNOFF PASS, 28 passed                              44 min
reach_engine  S18   SIGNOFF PASS, 30 passed                              74 min
============  ====  ===================================================  ==========


2. Results
==========

The figures of the release's runs against the specification's targets are
given below. Figures that rest on the SRAM's typical-only view are
estimates.

=======================================  =================  ==========================
Target                                   Specification      Release 1.1
=======================================  =================  ==========================
Setup at SS, every mode, sign-off        no miss            tile +9.2 ps, top +3.7 ps
Hold at SS and FF, sign-off              no miss            tile +2.0 ps, top +2.9 ps
Flat timing of both levels               no miss            -8.1 ps setup, -10.9 ps
                                                            hold at the top's ports,
                                                            open
DRC, the kit's deck                      no marker          none
LVS, equivalence, crossings              pass               pass at both levels
Static drop at 1.0 times, tile           0.7%               0.451% VDD, 0.425% VSS
Static drop at 1.0 times, top            1.7%               0.850% VDD, 0.959% VSS
Combined drop at 1.25 times              3%                 1.63% VDD, 1.73% VSS
SLVT share                               at most 28%        tile 25.3%, top 18.5%
Port registers from the mean arrival     at most 37 ps      tile 22.2 ps, top 36.1 ps
SRAM clock lead at FF                    at least 40 ps     50.3 ps, least
Placed cells                             about 300,000      321,024
Die of the top, outline                  at most 222,000    221,299 um2, 2:1
Tile die, starting utilization           9,500 um2, 62%     8,282 um2, 62.0%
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
``flat``                               Setup at SS -8.1 ps on the update inputs and output   Three: one session per
                                       hold at FF -10.9 ps on the result ports (flat run     corner (run F1), the
                                       F2). The port budgets count from the mean of all      sign-off timer settings
                                       registers, which flat takes in the tiles' registers   and extraction (F1, F2),
                                       and a top tree about 10 ps later than through the     and the update window
                                       tile's view. Inside the tiles flat timing no longer   fixes of runs S13 to S18
                                       misses. The top's own sign-off passes these ports.
``flow-reach_tile:slack``              The route audit reads the tile's result ports at      none; the layout tool's
                                       -3.7 ps, where sign-off passes them. The layout       timer offers no setting
                                       tool's timer takes the reference pin's early arrival  for it
                                       with reconvergence credit.
``flow-reach_engine:slack``            The same reading of ``upd_ready`` at the top,         as above
                                       -5.6 ps.
=====================================  ====================================================  ==========================


4. Hand-off set
===============

``make handoff`` collects GDS, DEF, LEF, netlist, Liberty and SPEF per
corner and SDC per mode of both levels in ``build/handoff``, with a
manifest that names the commit that built each file and the sign-off run of
its level. The set of this release was built at 13:44 UTC on commit
97a9c37 with a clean tree, from the build that runs T13, S18 and R2
judged, and holds 26 files. The manifest names the run of each level,
SIGNOFF PASS, as having judged the DEF of the set. Layouts, netlists and
views were written by earlier make calls of the same build, whose
commits and tree states the manifest gives. The SPEF files are the final
stage's sign-off extraction, and the three of each level are one
extraction, since the kit has one rule set.


5. Changes since release 1.0
============================

* The tile's layout has a V0 repair stage after the routed ECO. It finds
  every V0 cut with routed M1 past all four sides and routes its nets again
  around an obstruction, which removed the DRC marker of rule V0.M1.AUX.3
  (``runs/tile-09-v0-repair.rst``).
* The final stages, the views, the top's routed ECO, the route audit and
  flat timing read the layout as sign-off does: parasitics from the
  sign-off extraction of the written DEF, and no term for inputs that
  switch together (``runs/flat-01-corner-sessions.rst``).
* The top's tree puts every update capture register on a leaf of its own,
  and its routed ECO trades hold against setup per endpoint and brings port
  registers on late leaves back towards the mean
  (``runs/top-07-update-window.rst``).
* The GDS is streamed without time stamps, so a sign-off report on it stays
  current while the DEF is unchanged.


6. Known weaknesses
===================

The following weaknesses were found by the runs or by reading their
reports, and none of them is covered by a check that fails.

* Hold margins are thin: +2.0 ps at FF in the tile, on a scan input, and
  +2.9 ps at FF at the top, on the update inputs. A later ECO can take them.
* One scan chain end at the top (``u_update_distribution.stage_dest[60]``)
  stands 36.1 ps from the mean clock arrival, against the limit of 37 ps.
  Its leaf came 43 ps late after routing, where the tree had put it 1 ps
  early, and the routed ECO's strongest driver brought it back to 35.6 ps.
* The update window of the top depends on the routed ECO's trading. The
  flow reads it within about 2 ps of sign-off, so its floors of 2 ps leave
  little in hand.
* The sign-off DRC samples 36 of the tile's 87 windows and about a fifth of
  the top's. The V0 repair stage searches the whole tile for its one rule.
  Other rules are judged only where the deck looked.
* The SRAM has only a typical timing and power view. Every path through an
  SRAM, the block's power and the top's drop are estimates, and the SRAM
  is derated by 10% either way.
* Four mutants of the tile's RTL survive the testbench (26 of 30 caught,
  18 of 20 on control), among them a stuck ``u_read_gate`` enable, which
  only costs power.
* The testbench takes about 41 s in the sign-off command's simulator, over
  the 40 s that it advises.


7. Release 1.0
==============

Release 1.0 was commit 4ad7f29, judged by ``make signoff`` from a clean
checkout (run R1, ``runs/release-01-make-signoff.rst``). Both levels gave
SIGNOFF FAIL with 27 checks passed: the tile on one DRC marker of rule
V0.M1.AUX.3, the top on the same marker read through the tile's GDS and on
its levels check. The tile's release run T11 gave the same verdict, and
the top had no release run. Flat timing missed setup by 22.9 ps in bist
and 7.9 ps in func inside the tiles, both from the flow timer's term for
inputs that switch together and the flow's extraction.
