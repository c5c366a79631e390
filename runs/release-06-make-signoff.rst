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

