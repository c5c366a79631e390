.. ==========================================================================
.. release_notes.rst   Saluzzo-RE releases 1.2, 1.1 and 1.0
.. ==========================================================================

==============================
Saluzzo-RE release 1.2
==============================

Release 1.2 of Saluzzo-RE is the reachability engine ``reach_engine`` with
its eight hardened tiles ``reach_tile`` and 48 SRAMs in the top, in ASAP7 at
1.35 GHz. It is commit 8dbc9d4, which ``make signoff`` judged (run R3),
and its hand-off set was built by ``make handoff`` from the same build
(section 4). Later commits run the route audit's sessions and CI's last
checks side by side and hold run records and documents; none of them
changes a layout or an input of the sign-off runs. **The release is not
signed off.** Each level reached SIGNOFF PASS with the release bars, but
the specification counts the design signed off only when every own check
passes as well, and the flat timing of both levels misses two of the top's
output ports by 5.8 and 2.6 ps (section 3). Release 1.1 was not signed off
for the same reason (section 7). The tile is that of release 1.1 (run
T13). The top (run S19) aims the tiles' registers at the arrival of its
own flops.


1. Verdicts
===========

Each level had a whole sign-off run with the release bars (``signoff run
--release``), through ``make signoff-LEVEL SIGNOFF_FLAGS=--release``. The
release's ``make signoff`` (run R3) found both runs current, since no input
that they judged had changed, and ran the project's own checks. ``make
test`` on a clean clone of commit 07529de, as CI runs it, passed all twelve
steps in 30.0 minutes (trial C7).

============  ====  ===================================================  ==========
Level         Run   Verdict                                              Time
============  ====  ===================================================  ==========
reach_tile    T13   SIGNOFF PASS, 28 passed                              44 min
reach_engine  S19   SIGNOFF PASS, 30 passed                              73 min
============  ====  ===================================================  ==========


2. Results
==========

The figures of the release's runs against the specification's targets are
given below. Figures that rest on the SRAM's typical-only view are
estimates.

=======================================  =================  ==========================
Target                                   Specification      Release 1.2
=======================================  =================  ==========================
Setup at SS, every mode, sign-off        no miss            tile +9.2 ps, top +4.0 ps
Hold at SS and FF, sign-off              no miss            tile +2.0 ps, top +3.1 ps
Flat timing of both levels               no miss            -5.8 ps setup, -2.6 ps
                                                            hold at two of the top's
                                                            output ports, open
DRC, the kit's deck                      no marker          none
LVS, equivalence, crossings              pass               pass at both levels
Static drop at 1.0 times, tile           0.7%               0.451% VDD, 0.425% VSS
Static drop at 1.0 times, top            1.7%               0.885% VDD, 0.984% VSS
Combined drop at 1.25 times              3%                 1.67% VDD, 1.76% VSS
SLVT share                               at most 28%        tile 25.3%, top 19.4%
Port registers from the mean arrival     at most 37 ps      tile 22.2 ps, top 31.8 ps
SRAM clock lead at FF                    at least 40 ps     50.6 ps, least
Placed cells                             about 300,000      321,089
Die of the top, outline                  at most 222,000    221,299 um2, 2:1
Tile die, starting utilization           9,500 um2, 62%     8,282 um2, 62.0%
Memory BIST on both final netlists       March C-, 48       pass, clean and stuck cell
Scan shift on the final netlists         17 chains          pass
=======================================  =================  ==========================


3. Open items
=============

The one open item stands in ``signoff/pending`` with its figure and cause.

=====================================  ====================================================  ==========================
Item                                   Figure and cause                                      Attempts
=====================================  ====================================================  ==========================
``flat``                               Setup at SS -5.8 ps on ``upd_ready`` and output       Three: one session per
                                       hold at FF -2.6 ps on the result ports (flat run      corner with the sign-off
                                       F3), in every mode. ``upd_ready`` counts from a       timer settings and
                                       reference register in a tile, whose early arrival     extraction (F1, F2), the
                                       with reconvergence credit the layout tool's timer     update window fixes of
                                       takes, where the sign-off timer takes its late        runs S13 to S18, and the
                                       arrival; the top's own sign-off passes the port.      tiles' registers aimed at
                                       The result ports miss because the tiles' registers    the strip's flops with
                                       stand 10.9 ps behind the top's flops at FF, which     the measured drift (S19)
                                       moves the flat mean of all registers later. Inside
                                       the tiles and at the update inputs flat timing
                                       passes.
=====================================  ====================================================  ==========================

The route audit's two rows of release 1.1 are closed: the audit now reads
the func and bist modes in the sign-off command's timer, which reads output
ports as sign-off does, and every item passes at both levels.


4. Hand-off set
===============

``make handoff`` collects GDS, DEF, LEF, netlist, Liberty and SPEF per
corner and SDC per mode of both levels in ``build/handoff``, with a
manifest that names the commit that built each file and the sign-off run of
its level. The set of this release was built at 18:34 UTC on commit
fb1004e with a clean tree, from the build that runs T13, S19 and R3
judged, and holds 26 files. The manifest names the run of each level,
SIGNOFF PASS, as having judged the DEF of the set. Layouts, netlists and
the tile's views were written by earlier make calls of the same build,
whose commits and tree states the manifest gives. The top's three SPEF
files keep the time of the final stage's ``final.spef``, of which they are
copies, so the manifest lists their commit as unknown; that stage ran at
commit 9303570. The SPEF files are the final stage's sign-off
extraction, and the three of each level are one extraction, since the kit
has one rule set.


5. Changes since release 1.1
============================

* Flat timing counted every register of the linked hierarchy as the top's,
  so it put the top's tree 10 ps later flat than through the tile's view.
  Counted apart, the top's flops agree exactly and the tiles' registers
  stood 6 to 15 ps behind them at SS and 12 to 26 ps at FF. The top's tree
  now aims each tile's registers ahead by that measured drift
  (``runs/top-08-tile-aim.rst``). Setup at SS at the update inputs went
  from -8.1 to +4.4 ps flat, and output hold at FF from -10.9 to -2.6 ps.
* The route audit checks the layout in the layout tool and reads each mode
  and corner of the DEF in a session of its own, func and bist in the
  sign-off command's timer and shift in the layout tool's, with the timing
  hooks. A mode with no clock or no timed path now fails
  (``doc/verification.rst``, section 6).
* The top's port skew fell from 36.1 to 31.8 ps, its setup at SS rose from
  +3.7 to +4.0 ps and its hold at FF from +2.9 to +3.1 ps.


6. Known weaknesses
===================

The following weaknesses were found by the runs or by reading their
reports, and none of them is covered by a check that fails.

* Hold margins are thin: +2.0 ps at FF in the tile, on a scan input, and
  +3.1 ps at FF at the top. A later ECO can take them.
* The tiles' registers stand 10.9 ps behind the top's flops at FF in flat
  timing (tiles 0 and 1 by 19 ps), because the tiles' trees shrink less
  from SS to FF than the top's. The one buffer before each tile pin sets a
  single delay for both corners, and tiles 0, 1 and 7 hang from taps too
  late for the aim even with the strongest buffer.
* The update window of the top depends on the routed ECO's trading. The
  flow reads it within about 2 ps of sign-off, so its floors of 2 ps leave
  little in hand.
* The aim of the tiles' registers corrects a drift measured on one run
  (S18). A change of the top's tree can change that drift.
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
* A flat reading in the sign-off command's own timer program was tried and
  not kept: its hierarchical link drops the inner part of every net that
  crosses the tile's edge.


7. Release 1.1
==============

Release 1.1 was commit 3220bb5, judged by ``make signoff`` (run R2,
``runs/release-02-make-signoff.rst``). Both levels reached SIGNOFF PASS:
the tile in run T13, the top in run S18 with +3.7 ps of setup at SS, +2.9
ps of hold at FF and a port skew of 36.1 ps. Flat timing missed by 8.1 ps
of setup at the update inputs and 10.9 ps of output hold at FF (run F2),
and the route audit read two output ports with the layout tool's timer
(-3.7 ps on the tile, -5.6 ps on the top), so it was not signed off. Its
changes since release 1.0 were these.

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


8. Release 1.0
==============

Release 1.0 was commit 4ad7f29, judged by ``make signoff`` from a clean
checkout (run R1, ``runs/release-01-make-signoff.rst``). Both levels gave
SIGNOFF FAIL with 27 checks passed: the tile on one DRC marker of rule
V0.M1.AUX.3, the top on the same marker read through the tile's GDS and on
its levels check. The tile's release run T11 gave the same verdict, and
the top had no release run. Flat timing missed setup by 22.9 ps in bist
and 7.9 ps in func inside the tiles, both from the flow timer's term for
inputs that switch together and the flow's extraction.
