.. ==========================================================================
.. release_notes.rst   Saluzzo-RE releases 1.5 to 1.0
.. ==========================================================================

==============================
Saluzzo-RE release 1.5
==============================

Release 1.5 of Saluzzo-RE fixes the top's handling of ``test_mbist``. A
pulse of one to three ``clk`` edges left a free-entry count four above the
tile's free entries, or let ``upd_ready`` rise while the tables were still
initialising, and updates were lost. The pin also reached two registers with
no synchronizer and no timing. The tile is release 1.4's, the release 1.3
tile with the BIST stop ECO, and the top is a new layout run on it. It is
commit 1b27ae4.

``make signoff SIGNOFF_FLAGS=--record`` on a clean checkout of commit
1b27ae4 with an empty build folder (run R7) built both levels with the
tile's ECO, gave SIGNOFF PASS at each, and passed every own check, flat
timing and the IR maps, in one pass of 119 minutes. **The release is signed
off.** The run renewed the record of figures, because the top's layout is
new, so it ran without the release bars. ``make signoff
SIGNOFF_FLAGS=--release`` on a clean checkout of commit f199c50, which holds
the renewed record, then gave SIGNOFF PASS at both levels with the figures
compared (run R8, tile T20 with 29 checks, top S33 with 31), and every own check, flat timing and the IR maps passed.


1. The faults and the fix
=========================

The top held its free-entry counts at zero only while ``bist_mode`` was
high, for as many cycles as the pin was sampled high, and took
``upd_ready`` from the raw pin. Credits and updates in flight reached the
counts and the far tiles' queues after the clear, so a count stood four
above its tile's free entries and the queue overflowed (case A, a pulse of
three edges while tile 5 returned credits), or ``upd_ready`` rose during the
initialisation and updates taken then were lost (case B, a pulse of one or
two edges).

``test_mbist`` now passes a two-flop synchronizer, and every user takes its
level. ``bist_mode`` stays high for eight cycles after the BIST mode register
falls, longer than any update, credit or BIST read in flight, and
``upd_ready`` is low while the synchronized level, the mode register or
``bist_mode`` is high. The constraints time the pin as an asynchronous input
bounded to one ``clk`` period, in place of case analysis, and the sign-off
command's crossing check takes it as a synchronizer (review row R17, the
Saluzzo-RE specification, section 3.7, and the interface, section 6.2).
``upd_ready`` now falls at the third ``clk`` edge after ``test_mbist`` rises,
where it fell at the first. Every read of a stopped BIST is now compared.

The testbench gained ``+test=mbist_pulse``, cases A and B with pulses of one
to three edges, which fails on release 1.4's RTL (case A at every length and
case B at one and two edges, at 128 and 32 lanes) and passes now. The
sign-off bench's BIST run takes both cases (``+mbist_pulse``), and a fault
patch that lets ``bist_mode`` and ``upd_ready`` end with the synchronized
level fails it. The BIST stop groups lower ``test_mbist`` three edges ahead
of the stop edge, for the synchronizer.

The interface now also gives the update rate and latency bound at every
lane count, when an update counts as queued, when ``upd_ready`` rises after
a reset or BIST, when a configuration shows in results, the end of a ring
reset, the age of the status mirrors and the reading of ``config_synced``
and ``table_ready`` after resets (the Saluzzo-RE own checks, section 11,
says how each figure was checked).


2. Layout
=========

The tile is rebuilt from the release 1.3 tile RTL and the ECO of ``eco/``,
and its final DEF is equal to release 1.4's build. The top is a new run of
the top's flow. Its first layout missed setup at the update valid inputs by
18.3 ps, and the routed ECO now gives a clock buffer to an update leaf whose
registers are short of setup with hold to spare, swaps the output paths to
faster flavours, lets the port input buffers take part in the swaps, and
keeps floors just above flat timing's reading of the update window
(``runs/top-11-mbist-sync.rst``). The top's pins, die and macro places are
unchanged.


3. Verdicts
===========

Each step of run R7 is listed below with its verdict and time, from
``build/signoff/summary.txt``.

=================  ======================================================  ==========
Step               Verdict                                                 Time
=================  ======================================================  ==========
build              passed, the release 1.3 tile, its ECO and the top       19 min
reach_tile_eco     SIGNOFF PASS, 28 passed (run T19)                       29 min
reach_engine_eco   SIGNOFF PASS, 30 passed (run S32)                       54 min
eco-check-all      passed                                                  15 min
eco-top-flat       passed (run F15)                                        1.0 min
ir-maps            passed                                                  0.8 min
=================  ======================================================  ==========

``make test`` on a clean clone of commit e72d906, as CI runs it, passed all
seventeen steps in 33.2 minutes beside the release run (trial C12,
``runs/ci-09-release-1-5.rst``). Commit e72d906 changes only the make rule
that rebuilds the release 1.3 tile RTL, which trial C11 had found unsafe
when several make calls run at once.


4. Results
==========

The figures of release 1.5's runs against release 1.4's are given below.
Figures that rest on the SRAM's typical-only view are estimates.

=====================================  =================  ==========================  ==========================
Target                                 Specification      Release 1.4                 Release 1.5
=====================================  =================  ==========================  ==========================
Setup at SS, sign-off                  no miss            tile +9.0, top +4.9 ps      tile +9.0, top +4.2 ps
Hold at FF, sign-off                   no miss            tile +2.4, top +6.6 ps      tile +2.4, top +5.3 ps
Flat timing, setup at SS, hold at FF   no miss            +3.5, +1.9 ps (F9)          +1.1, +0.3 ps (F15)
Port registers from the mean arrival   at most 37 ps      tile 22.2, top 35.5 ps      tile 22.2, top 30.9 ps
Static drop at 1.0 times, tile         0.7%               0.451% VDD, 0.425% VSS      0.451% VDD, 0.425% VSS
Static drop at 1.0 times, top          1.7%               1.00% VDD, 1.03% VSS        0.956% VDD, 1.194% VSS
Combined drop at 1.25 times            3%                 1.82% on both rails         1.76% VDD, 2.02% VSS
DRC, the kit's deck                    no marker          none at both levels         none at both levels
Mutants, tile and top                  85% and 70%        28/30 20/20, 30/30 18/20    28/30 20/20, 30/30 18/20
Placed cells                           about 300,000      321,225                     321,733
Memory BIST on both final netlists     March C-, 48       pass, and six stop groups   pass, and six stop groups
Short test_mbist pulses, RTL           no lost update     not tested                  pass at 128 and 32 lanes
=====================================  =================  ==========================  ==========================


5. Open items
=============

``signoff/pending`` holds no row.

* Flat timing passes by 1.1 ps of setup and 0.3 ps of hold, thinner than in
  release 1.4.
* The top's hold of ``bist_mode`` hides the tile's BIST stop fix from the
  bench, so the tile's fault patch is no longer run.
* The clock gate check counts for mutants outside a release only, and the
  tile's other survivor, the reset value of ``stage_limit``, changes no
  result.


6. Hand-off set
===============

``make handoff`` at commit 1b27ae4 with a clean tree, in the checkout and
build of run R7, wrote the 26 files of both levels, and the manifest names
T19 and S32, SIGNOFF PASS, as having judged their DEFs. The SPEF files were
written by the run's own checks before the hand-off call, so the manifest
shows their commit as unknown.


==============================
Saluzzo-RE release 1.4
==============================

Release 1.4 of Saluzzo-RE is release 1.3 with one functional ECO on the
hardened tile ``reach_tile``, which all eight instances take. It is commit
bca2d74, whose design is that of commit be9c8e8. The ECO fixes the fault of release 1.3 in which a BIST stopped by
``test_mbist`` set the fail bits of sound SRAMs. The tile's pins, outline
and abstract, and the top's netlist, DEF and placement, are those of
release 1.3.

The release run, ``make signoff SIGNOFF_FLAGS=--release`` on a clean
checkout of commit be9c8e8 with an empty build folder (run R6), started at
12:33 UTC. Its first pass failed the tile's ``frozen`` and ``goals`` checks
for want of the start DEF of the tile's ``[frozen]`` table, which make did
not write. With that and the keeping of failed runs fixed (commits 787c4e4
and bca2d74, make files only), its third pass on the same checkout and
build gave SIGNOFF PASS at both levels, and the own checks, flat timing and
IR maps passed (section 2). **Release 1.4 is not yet signed off,** because
the specification asks for one pass, and no pass from an empty build
folder has been made at bca2d74.


1. The fault and the fix
========================

When ``test_mbist`` fell while a checked read was in flight, the row
port's compare pipeline ran on after ``bist_mode`` had fallen, while the
read register no longer took every read. The read was compared with the
word of the previous address, and on sound memory every fail bit of a tile
was set (``STATUS`` 0x09, fail bits ``03f03f03f03f``, ``fc0fc0fc0fc0`` or
``ffffffffffff``), at 128 and 64 lanes and on the final netlists.

The specification now says which reads of a stopped run are compared
(Saluzzo-RE specification, section 3.7, and the interface's Memory BIST
section): every read whose edge T2 falls while the tile's ``bist_mode`` is
high, so the last two commands of the run are not compared. The row port
loads ``check_ready`` only while ``bist_mode`` is high. The fix is review
row R16 (``doc/design_review.rst``).

The ECO (``eco/``) applies the patch to a copy of the RTL and tests,
synthesizes the patched tile, finds the changed register cones by
simulation against the routed netlist of release 1.3 (exactly the six
``check_ready`` inputs), and copies them into the routed database with
every other cell locked. The tile's own V0 repair, fill and final stages
follow. Its figures are these (run E1, whole tile run T16).

=========================  ======  ========================================
ECO figure                 Value   Goal
=========================  ======  ========================================
cells added                12      at most 12
cells removed              6       at most 6
cells moved, resized       0, 0    0, 0
nets rerouted              459     at most 600
tile abstract              equal   byte for byte with release 1.3's
=========================  ======  ========================================

The testbench gained the ``bist_stop`` run, six groups of stops by
``test_mbist`` in every March element of both backgrounds, each followed
by a whole BIST, which fails on release 1.3 and passes on release 1.4, and
the ECO's BIST run stops two BISTs at the change from M1 to M2. The queue
run reaches every tile, and a clock gate bench checks the idle edges of
the tiles' pipeline gates (``tb/README.rst``, section 7).


2. Verdicts
===========

Each step of run R6 is listed below with its verdict and time, from
``build/signoff/summary.txt`` of each pass.

=====  =================  ======================================================  ==========
Pass   Step               Verdict                                                 Time
=====  =================  ======================================================  ==========
R6a    build              passed, both levels and the ECO                         35 min
R6a    reach_tile_eco     failed, frozen and goals, 28 passed                     53 min
R6a    reach_engine_eco   stopped, its levels check could not pass                n/a
R6b    reach_tile_eco     failed, the failed run kept                             1 s
R6c    build              current                                                 14 s
R6c    reach_tile_eco     SIGNOFF PASS, 30 passed (run T17)                       48 min
R6c    reach_engine_eco   SIGNOFF PASS, 31 passed (run S25)                       74 min
R6c    eco-check-all      passed                                                  17 min
R6c    eco-top-flat       passed (run F9)                                         1.6 min
R6c    ir-maps            passed                                                  1.4 min
=====  =================  ======================================================  ==========

``make test`` on a clean clone of commit be9c8e8, as CI runs it, passed all
seventeen steps in 32.0 minutes beside the release run (trial C10,
``runs/ci-08-release-1-4.rst``).


3. Results
==========

The figures of release 1.4's runs against release 1.3's are given below.
Figures that rest on the SRAM's typical-only view are estimates.

=====================================  =================  ==========================  ==========================
Target                                 Specification      Release 1.3                 Release 1.4
=====================================  =================  ==========================  ==========================
Setup at SS, sign-off                  no miss            tile +9.2, top +4.8 ps      tile +9.0, top +4.9 ps
Hold at FF, sign-off                   no miss            tile +2.0, top +6.6 ps      tile +2.4, top +6.6 ps
Flat timing, setup at SS, hold at FF   no miss            +3.7, +2.1 ps (F7)          +3.5, +1.9 ps (F9)
Port registers from the mean arrival   at most 37 ps      tile 22.2, top 35.5 ps      tile 22.2, top 35.5 ps
Static drop at 1.0 times, tile         0.7%               0.451% VDD, 0.425% VSS      0.451% VDD, 0.425% VSS
Static drop at 1.0 times, top          1.7%               1.00% VDD, 1.03% VSS        1.00% VDD, 1.03% VSS
Combined drop at 1.25 times            3%                 1.82% on both rails         1.82% on both rails
DRC, the kit's deck                    no marker          none at both levels         none at both levels
Mutants, tile and top                  85% and 70%        28/30 20/20, 27/30 17/20    28/30 20/20, 30/30 18/20
Placed cells                           about 300,000      321,177                     321,225
Memory BIST on both final netlists     March C-, 48       pass                        pass, and six stop groups
=====================================  =================  ==========================  ==========================

The tile's mutant figure at a release leaves out the clock gate bench, which
catches the read gate held open (29 of 30 without the release bars, run M4).


4. Open items
=============

``signoff/pending`` holds no row.

* A one-pass release run from a clean checkout with an empty build folder.
* The top's ``[frozen]`` table holds its netlist only, since the sign-off
  command refuses a start layout equal to the final one. The project's GDS
  comparison holds the top's layout (``make eco-top-unchanged``).
* The clock gate check counts for mutants outside a release only.


5. Hand-off set
===============

``make handoff`` at commit bca2d74 with a clean tree, in the checkout and
build of run R6, wrote 26 files of the ECO'd levels, and the manifest names
T17 and S25, SIGNOFF PASS, as having judged their DEFs. The ECO'd tile's
files and the top's copied layout were written in pass R6a, before make
recorded the commit of ECO files, so the manifest lists their commit as
unknown.


==============================
Saluzzo-RE release 1.3
==============================

Release 1.3 of Saluzzo-RE is the reachability engine ``reach_engine`` with
its eight hardened tiles ``reach_tile`` and 48 SRAMs in the top, in ASAP7 at
1.35 GHz. It is commit 70f0507. ``make signoff SIGNOFF_FLAGS=--release``
on a clean checkout of that commit, started with an empty build folder
(run R5), built both levels and gave SIGNOFF PASS at each, and the
project's own checks, flat timing and the IR maps passed. **The release is
signed off.** The run took two passes on the same checkout: the first
stopped in the top's sign-off on a full disk, and the second found the
build and the tile's run current and passed every step (section 1). Later
commits hold run records and documents only.

Releases 1.1 and 1.2 were not signed off. Each level reached SIGNOFF PASS,
but the flat timing of both levels, one of the project's own checks, failed
at the top's output ports (runs F2 and F3), and the specification counts
the design signed off only when every own check passes as well.


1. Verdicts
===========

Each step of run R5 is listed below with its verdict and time, from
``build/signoff/summary.txt`` of each pass. In R5b the build and the tile's
run were found current (11 s and 2 s).

=========  ============  ===================================================  ==========
Pass       Step          Verdict                                              Time
=========  ============  ===================================================  ==========
R5a        build         passed, both levels                                  36 min
R5a        reach_tile    SIGNOFF PASS, 28 passed (run T15)                    53 min
R5a        reach_engine  stopped, no space left on device                     24 min
R5a        check-all     failed, no top report for the combined drop          7 min
R5a        top-flat      passed                                               1.7 min
R5a        ir-maps       failed, no top report                                12 s
R5b        reach_engine  SIGNOFF PASS, 30 passed (run S23)                    85 min
R5b        check-all     passed                                               5 min
R5b        top-flat      passed (run F7)                                      1.4 min
R5b        ir-maps       passed                                               40 s
=========  ============  ===================================================  ==========

``make test`` on a clean clone of commit 70f0507, as CI runs it, passed all
fourteen steps in 36.7 minutes beside the run's build (trial C9,
``runs/ci-07-v0-repair.rst``).


2. Results
==========

The figures of the release's runs against the specification's targets are
given below. Figures that rest on the SRAM's typical-only view are
estimates.

=======================================  =================  ==========================
Target                                   Specification      Release 1.3
=======================================  =================  ==========================
Setup at SS, every mode, sign-off        no miss            tile +9.2 ps, top +4.8 ps
Hold at SS and FF, sign-off              no miss            tile +2.0 ps, top +6.6 ps
Flat timing of both levels               no miss            +3.7 ps setup at SS,
                                                            +2.1 ps hold at FF (F7)
DRC, the kit's deck                      no marker          none at both levels
LVS, equivalence, crossings              pass               pass at both levels
Static drop at 1.0 times, tile           0.7%               0.451% VDD, 0.425% VSS
Static drop at 1.0 times, top            1.7%               1.00% VDD, 1.03% VSS
Combined drop at 1.25 times              3%                 1.82% VDD, 1.82% VSS
SLVT share                               at most 28%        tile 25.3%, top 21.5%
Port registers from the mean arrival     at most 37 ps      tile 22.2 ps, top 35.5 ps
SRAM clock lead at FF                    at least 40 ps     50.6 ps, least
Placed cells                             about 300,000      321,177
Die of the top, outline                  at most 222,000    221,299 um2, 2:1
Tile die, starting utilization           9,500 um2, 62%     8,282 um2, 62.0%
Memory BIST on both final netlists       March C-, 48       pass, clean and stuck cell
Scan shift on the final netlists         17 chains          pass
=======================================  =================  ==========================


3. Open items
=============

``signoff/pending`` holds no row. One design fault is open.

* A BIST that is stopped by ``test_mbist`` falling while a checked read is
  in flight sets the fail bits of every SRAM of a tile on sound memory
  (``doc/verification.rst``, section 9). The sign-off bench does not make
  such a stop. A fix in the tile's row port was tried in the simulator and
  is not in this release, because it changes the hardened tile.


4. Hand-off set
===============

``make handoff`` collects GDS, DEF, LEF, netlist, Liberty and SPEF per
corner and SDC per mode of both levels in ``build/handoff``, with a
manifest that names the commit that built each file and the sign-off run of
its level. The set of this release was built at 09:03 UTC on commit
70f0507 with a clean tree, from the build that runs T15 and S23 judged, and
holds 26 files. The manifest names each level's run, SIGNOFF PASS, as
having judged the DEF of the set, and every file but the SPEF files as
written at commit 70f0507 with a clean tree. The six SPEF files keep the
time of their level's ``final.spef``, of which they are copies, so the
manifest lists their commit as unknown; the final stages that wrote them
ran in pass R5a at commit 70f0507. The SPEF files are the final stage's
sign-off extraction, and the three of each level are one extraction,
since the kit has one rule set.


5. Changes since release 1.2
============================

* The tile pins have a clock branch of their own from the top's root
  buffer, a balanced binary tree built from the floorplan, so every pin
  sees the same wire and load. The strip's tree is SLVT, which shrinks from
  SS to FF as little as the tiles' registers do, and two delay buffers
  after the root, chosen with the branch's masters, meet the tiles at both
  corners (``runs/top-09-tile-branch.rst``).
* The tile writes the mean insertion of its registers beside each view,
  and the top's routed ECO reads every tile's registers flat on its own
  extracted layout before it trims the branch's flavours. No drift from an
  earlier run enters the aim.
* The ready register is held beside its pin during placement. The ECO's
  update window keeps margins for flat timing, each update leaf takes the
  flavour that widens its window, and the scan_out buffers are RVT.
* Flat timing passes in every mode: ``upd_ready`` +47.5 ps of setup at SS
  and the result ports +10.2 ps of hold at FF, where release 1.2 missed
  them by 5.8 and 2.6 ps. The spread of the tiles' registers fell from 16
  to 2 ps.
* The testbench has a queue run, which catches four mutants of the queue's
  in-place overwrite and age order. The tile's draw leaves two survivors,
  each with a written argument (``tb/README.rst``, section 7).
* The top has the tile's V0 repair, after detailed route and ahead of the
  routed ECO, which then times the repaired wires and searches again after
  its own routing. Run R4's one V0.M1.AUX.3 marker in the strip is gone,
  and the top's setup at SS rose from +2.0 to +4.8 ps and its port skew fell
  from 36.7 to 35.5 ps (``runs/top-10-v0-repair.rst``).
* The route audit reads each level's last routed stage in the order of its
  stages.
* CI runs the lane count test in the function group and starts the checks
  of the placed levels beside the top's tree, routing and ECO.


6. Known weaknesses
===================

The following weaknesses were found by the runs or by reading their
reports, and none of them is covered by a check that fails.

* Margins are thin: flat timing keeps +3.7 ps of setup at SS and +2.1 ps of
  hold at FF at the update inputs, the top's port skew is 35.5 ps against
  37 ps, its setup at SS is +4.8 ps, and the tile's hold at FF is +2.0
  ps, on a scan input.
* The tiles' registers stand 3 to 5 ps ahead of the top's flops at FF in
  flat timing while they meet at SS. A flavour swap moves both corners the
  same way, so the routed ECO cannot take this out.
* The tree stage chooses the branch on placement estimates, which routing
  moved by -8 ps at SS and -4.5 ps at FF. The routed ECO's trim corrects
  it on the same layout.
* The sign-off DRC samples part of each level's windows. Other rules are
  judged only where the deck looked.
* The SRAM has only a typical timing and power view. Every path through an
  SRAM, the block's power and the top's drop are estimates, and the SRAM
  is derated by 10% either way.
* The BIST fault of section 3.
* The top's mutant draw (90% of all and 85% of control mutants, run S23)
  keeps survivors in the tile's queue and merge logic that the top's bench
  does not reach; they are listed with their arguments in
  ``tb/README.rst``, section 7, and have no test of their own.


7. Release 1.2
==============

Release 1.2 was commit 8dbc9d4, judged by ``make signoff`` (run R3,
``runs/release-03-make-signoff.rst``). Both levels reached SIGNOFF PASS:
the tile in run T13 and the top in run S19, with +4.0 ps of setup at SS,
+3.1 ps of hold at FF and a port skew of 31.8 ps. It was not signed off:
flat timing missed setup at SS on ``upd_ready`` by 5.8 ps and output hold
at FF on the result ports by 2.6 ps (run F3). Its top aimed the tiles'
registers at its flops with a drift measured on run S18, and the route
audit read func and bist in the sign-off command's timer. Its hand-off set
of 26 files was built on commit fb1004e.


8. Release 1.1
==============

Release 1.1 was commit 3220bb5, judged by ``make signoff`` (run R2,
``runs/release-02-make-signoff.rst``). Both levels reached SIGNOFF PASS:
the tile in run T13, the top in run S18 with +3.7 ps of setup at SS, +2.9
ps of hold at FF and a port skew of 36.1 ps. Flat timing missed by 8.1 ps
of setup at the update inputs and 10.9 ps of output hold at FF (run F2),
and the route audit read two output ports with the layout tool's timer
(-3.7 ps on the tile, -5.6 ps on the top). Its changes since release 1.0
were these.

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


9. Release 1.0
==============

Release 1.0 was commit 4ad7f29, judged by ``make signoff`` from a clean
checkout (run R1, ``runs/release-01-make-signoff.rst``). Both levels gave
SIGNOFF FAIL with 27 checks passed: the tile on one DRC marker of rule
V0.M1.AUX.3, the top on the same marker read through the tile's GDS and on
its levels check. The tile's release run T11 gave the same verdict, and
the top had no release run. Flat timing missed setup by 22.9 ps in bist
and 7.9 ps in func inside the tiles, both from the flow timer's term for
inputs that switch together and the flow's extraction.
