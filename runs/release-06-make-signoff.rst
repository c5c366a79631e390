.. ==========================================================================
.. release-06-make-signoff.rst   make signoff of release 1.4
.. ==========================================================================

=================================================
Release run 6: make signoff of release 1.4
=================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
be9c8e8 with an empty build folder (run R6), after the disk was checked
(77 GB free). Its first pass (R6a), from 12:33 UTC, built release 1.3's
tile and top from the frozen scripts, then the ECO, in 35 minutes. The
build gave the tile's and the top's final DEFs of release 1.3 and the ECO'd
tile's final DEF, netlist and cone file of run E1 (md5 compared).

The tile's whole run then failed two checks::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/eco/reach_tile/start.def
    ERROR goals        1 of 6 items passed, 0 s
            error cells_added: this run measured no figure cells_added; ...
    SIGNOFF FAIL reach_tile_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: macros, antenna, rebuilt, levels

``eco/eco.mk`` had a rule for the start DEF, but no target asked for it, and
the working build of runs E1 and T16 had the file from a copy by hand. The
goals failed in turn, since the frozen figures are measured by that check.
Every other check passed, the record check among them (17 of 17 figures
within their bounds). The top's whole run, which had started and whose
``levels`` check could not pass, was stopped.

``eco-tile-final`` now asks for the start DEF (commit 787c4e4). A second
pass on the same checkout, pulled to that commit (R6b), wrote the file but
kept the tile's failed run, because ``make signoff`` kept a level's whole
run whenever the inputs that its report lists were unchanged, and the
missing file was not among them. It now keeps a run only when it passed
(commit bca2d74). The third pass (R6c) started at 14:08 UTC on the same
checkout, pulled to bca2d74, and the same build.

The summary of R6a::

    release 1.4, commit be9c8e8e30d937b5404c5001d76e29a2f89cc485, started 2026-12-26 12:33 UTC
    build            passed    2074 s
    reach_tile_eco   failed    3166 s  SIGNOFF FAIL reach_tile_eco (not signed off): 28 passed; failed: frozen, goals; not applicable: macros, antenna, rebuilt, levels

In R6c the build was current (14 s) and the tile's whole run (T17) gave
SIGNOFF PASS with 30 checks in 48 minutes, with the figures of run T16:
+9.0 ps of setup at SS, +2.4 ps of hold at FF, a drop of 0.451% on VDD and
0.425% on VSS at 13.36 mW, 28 of 30 and 20 of 20 mutants caught, and the
frozen figures of the ECO (12 cells added, 6 removed, none moved or
resized, 459 nets rerouted)::

    PASS  frozen       6 of 6 items passed, 208 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 224 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS reach_tile_eco: 30 passed; not applicable: macros, antenna, rebuilt, levels

The top's whole run (S25) gave SIGNOFF PASS with 31 checks in 74 minutes.
Its ``levels`` check took T17 as the tile's run, ``frozen`` held the top's
ports, netlist, clock tree and logic to release 1.3's netlist, and DRC found
no marker where the deck looked::

    PASS  frozen       4 of 4 items passed, 62 s
    PASS  drc          3 of 3 items passed, 4416 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS reach_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults
    setup/func/SS       0.004869 ns (at least 0), u_tile_3/res_valid to u_result_merge.merge_row[11]$_DFF_P_/D
    hold/func/FF        0.006579 ns (at least 0), ring_in_data[10] to u_ring_node.stage_data[10]$_DFF_P_/D
    drop/VDD            1.0016 % (at most 1.7), 7.01 mV at clkbuf_18_6__f_clk (295.785, 39.69)
    drop/VSS            1.0286 % (at most 1.7), 7.2 mV at clkbuf_leaf_82_clk (453.816, 41.58)

Port skew is 35.5 ps against 37, clock slew 34.7 ps at TT, power 416.3 mW,
and the mutant draw caught 30 of 30 and 18 of 20. The own checks of the
ECO'd levels passed (``make eco-check-all``): equivalence of both final
netlists with the patched RTL, scan shift through 17 chains, the four-state
reset runs, the route audit of both levels, the targets (SLVT 25.3% and
21.5%, channels 11.60 um, tile start 62.0%), the combined drop (1.82% on
both rails at 1.25 times virus power), the six stop groups on the patched
RTL at 128 and 64 lanes, March C- and the six stop groups on both final
netlists, and the top's GDS against release 1.3's. Flat timing (run F9)
passed in every mode with the figures of run F8, +3.5 ps of setup at SS
and +1.9 ps of hold at FF, and the SRAM clock lead at FF is 50.5 to
74.7 ps. The IR maps passed.

The summary of R6c, ``build/signoff/summary.txt``::

    release 1.4, commit bca2d743d77e9120e37252cea5c036379e24bdfa, started 2026-12-26 14:08 UTC
    build            passed      14 s
    reach_tile_eco   passed    2869 s  SIGNOFF PASS reach_tile_eco: 30 passed; not applicable: macros, antenna, rebuilt, levels
    reach_engine_eco passed    4425 s  SIGNOFF PASS reach_engine_eco: 31 passed; not applicable: antenna, rebuilt, faults
    eco-check-all    passed     992 s
    eco-top-flat     passed      98 s
    ir-maps          passed      82 s
    ended 2026-12-26 16:30 UTC

``make handoff`` was then run in the same checkout, at commit bca2d74 with
a clean tree. It wrote 26 files, and the manifest names T17 and S25,
SIGNOFF PASS, as having judged the DEFs of the set. The ECO'd tile's views
and the top's copied layout were written in pass R6a, before make recorded
the commit beside ECO files (commit 38aa8fc, later than bca2d74), so the
manifest lists their commit as unknown. The top's views and the SDC files
were written at bca2d74.


2. Not met
==========

The release run did not sign off release 1.4 in one pass from an empty
build folder. The three passes ran on one clean checkout and one build,
and the two fixes between them changed make files only, so the design
that T17 and S25 judged is the one that R6a built. A one-pass run from a
clean checkout at bca2d74 or later has not been made.

