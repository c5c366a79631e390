.. ==========================================================================
.. tile-09-v0-repair.rst   V0 repair stage and the tile's release runs
.. ==========================================================================

=================================================
Tile runs 12 and 13: V0 repair, release sign-off
=================================================

1. Cause
========

Whole runs T9, T10 and T11 failed DRC on one marker of the kit's rule
V0.M1.AUX.3, which wants the M1 over each V0 cut exactly as wide as the
cut in one direction. On the T10 layout the marker lies on pin A of
``rebuffer2146`` (BUFx10), whose M1 finger runs east over a V0 cut at
(16.596, 237.186). The router had run a vertical M1 wire of the same net
(``net2144``) from a via at y = 237.141 to one at y = 237.249, straight
across the finger and the cut::

    V0 BUFx10_ASAP7_75t_SL (16.596,237.186;16.614,237.204)
    M1 reach_tile (16.596,237.132;16.596,237.258;16.614,237.258;16.614,237.132) net2144
    M1 BUFx10_ASAP7_75t_SL (16.542,237.087;...;16.56,237.204;16.619,237.204;16.619,237.186;...)

The M1 then reaches past all four sides of the cut. The router takes the
wire as a legal same-net overlap and does not know the rule. The tile
routes signals on M1 to M6, because on M2 to M6 its global route left
30,147 edges over capacity (run T6), so M1 wires cannot simply be barred.
The first attempt, mirroring the cell of the T9 marker in the routed ECO,
only moved the marker to another cell.

2. Fix
======

A new stage, ``v0_repair``, runs after the routed ECO (commit 4ee8c11).
It writes the DEF, streams it with the kit's cell layouts, and lists
every V0 cut that routed M1 (the top cell's own wires and patches, and
the M1 of its via cells) reaches and that has M1 beyond all four sides
(``flow/common/v0_sites.py``). Each listed cut gets an M1 obstruction of
its own size, the nets of the pins under it lose their wires, and they
are routed again. The obstructions are then removed and the search runs
again, for at most three rounds. The stage fails if any cut is left, if
the router leaves a marker, or if the search cannot read the layout.

On the T10 layout the search found the one cut of the sign-off marker,
and the repair needed one round::

    v0_sites: 1226310 cuts, 470961 reached by routed M1, 1 with M1 past every side
    v0_repair: round 1, 1 cuts under routed M1
    v0_repair: (16.605, 237.195) on net2144
    [INFO DRT-0199]   Number of violations = 0.
    v0_sites: 1226310 cuts, 470963 reached by routed M1, 0 with M1 past every side
    v0_repair: round 2, 0 cuts under routed M1

The stage took 292 s at 7 threads. The search on the final GDS of the
repaired tile, with its fillers, also found none. On the GDS of the top of
run S11 it found none in the top's own routing (25,576,290 cuts, of which
1,279,258 are reached by the top's routed M1), so the top has no repair
stage. The search was seen to fail on a GDS without a V0 layer and on a
missing file (exit 1 in both cases).

3. Release runs
===============

Run T12 is ``make signoff-reach_tile SIGNOFF_FLAGS=--release`` on commit
18c43fa, with the repaired tile. It passed every check in 43 minutes::

    PASS  drc          3 of 3 items passed, 1391 s
            note: the deck ran on 36 of the die's 87 windows; --seed draws others
    PASS  slack        45 of 45 items passed, 804 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS reach_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The GDS of run T12 was later streamed again when the final stage changed
how it extracts (``runs/top-07-update-window.rst``). The DEF stayed the
same, but the stream wrote time stamps, so the GDS differed in bytes and
the report of run T12 was no longer current. The stream now writes no
time stamps and runs only when the DEF, the stream script or the cell
views change (commit 51c23ed). Run T13 repeated the release run on that
GDS, on commit 51c23ed, with the same result in 44 minutes.

The table compares the release runs before and after the repair.

==============================  ==================  ================  ================
Figure                          T11, release 1.0    T12               T13
==============================  ==================  ================  ================
Verdict                         FAIL (drc)          PASS              PASS
Checks passed                   27                  28                28
V0.M1.AUX.3 markers             1                   0                 0
Setup at SS                     +9.2 ps             +9.2 ps           +9.2 ps
Hold at FF                      +2.0 ps             +2.0 ps           +2.0 ps
Power                           13.36 mW            13.36 mW          13.36 mW
Logic cells                     38,726              38,726            38,726
==============================  ==================  ================  ================

The deck still samples 36 of the 87 windows, so the runs show that the
marker is gone where the deck looked. The repair stage's own search
covers the whole tile for this rule only.
