.. ==========================================================================
.. release-07-make-signoff.rst   make signoff of release 1.5
.. ==========================================================================

=================================================
Release run 7: make signoff of release 1.5
=================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--record`` ran on a clean clone of commit
1b27ae4 with an empty build folder (run R7), from 03:31 to 05:30 UTC, in one
pass. The top's figures had moved with its new layout, and the sign-off
command refuses ``--record`` together with ``--release``, so the run renewed
the record (``runs/signoff.csv``) in place of comparing with it. No run with
the release bars followed.

The build rebuilt the release 1.3 tile from the release 1.3 tile RTL, the
tile's BIST stop ECO and the top on the ECO'd tile in 19 minutes. Its final
DEFs of both levels were equal (``cmp``) to those of the working build in
which runs S31 and F14 were made. Every step passed::

    release 1.5, commit 1b27ae41df6d25df7c69523c1e0d75d41a717f1d, started 2026-12-27 03:31 UTC
    build            passed    1134 s
    reach_tile_eco   passed    1736 s  SIGNOFF PASS reach_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
    reach_engine_eco passed    3231 s  SIGNOFF PASS reach_engine_eco: 30 passed; not applicable: frozen, antenna, rebuilt, record
    eco-check-all    passed     885 s
    eco-top-flat     passed      62 s
    ir-maps          passed      49 s
    ended 2026-12-27 05:30 UTC

Before the run, in the working build, the tile's whole run T18 (commit
3b01574) had given SIGNOFF PASS with 28 checks and the figures of run T17,
and the top's design, bench, coverage, mutant, gate simulation, proof,
structure, constraint, level and fault checks (run S31f, commit 1b27ae4)
had passed. The verdict lines of both whole runs are in ``runs/excerpts/tile-09-eco-signoff.txt``
(run T19) and ``runs/excerpts/top-07-signoff.txt`` (run S32).


2. Figures
==========

The table compares the runs with those of release 1.4 (runs T17, S25 and
F9 of run R6).

======================================  ==========================  ==========================
Figure                                  Release 1.4                 Release 1.5 (R7)
======================================  ==========================  ==========================
Tile setup at SS, hold at FF            +9.0, +2.4 ps               +9.0, +2.4 ps (T19)
Top setup at SS, hold at FF             +4.9, +6.6 ps               +4.2, +5.3 ps (S32)
Flat timing, setup at SS, hold at FF    +3.5, +1.9 ps               +1.1, +0.3 ps (F15)
Top port registers from the mean        35.5 of 37 ps               30.9 of 37 ps
Top clock slew at TT                    34.7 ps                     27.0 ps
Tile drop at 1.0 times virus power      0.451% VDD, 0.425% VSS      0.451% VDD, 0.425% VSS
Top drop at 1.0 times virus power       1.00% VDD, 1.03% VSS        0.956% VDD, 1.194% VSS
Combined drop at 1.25 times             1.82% on both rails         1.76% VDD, 2.02% VSS
Top power at virus activity             416.3 mW                    416.7 mW
Top cells, placed                       11,369                      11,877
Mutants, tile and top                   28/30 20/20, 30/30 18/20    28/30 20/20, 30/30 18/20
======================================  ==========================  ==========================

The tile's whole run counts 28 checks where T17 counted 30, because its
fault is no longer listed and the record was written rather than compared.
The top's fault, which lets ``bist_mode`` and ``upd_ready`` end with the
synchronized ``test_mbist``, failed the bench as it must. Flat timing (F15)
read the same figures as run F14 in the working build: +1.1 ps of setup at
``stage_valid[2]`` at SS, +0.3 ps of hold at ``stage_count[14]`` at FF, and
+1.2 ps at the ready output at SS.

The own checks passed at both levels, among them the BIST stop groups at
128 and 64 lanes, both short pulse cases at 128 and 32 lanes, the netlist
BIST with the stop groups, the route audit of every mode and corner and the
combined drop::

    pass   combined_ir VDD    1.76% at 1.25 times virus power (tile 0.45% + top 0.96% at 1.0 times), most 3.0%
    pass   combined_ir VSS    2.02% at 1.25 times virus power (tile 0.43% + top 1.19% at 1.0 times), most 3.0%


3. Hand-off
===========

``make handoff`` in the run's checkout and build, with the renewed record
set aside so that the tree was clean, wrote the 26 files of the set at
commit 1b27ae4, and the manifest names T19 and S32, SIGNOFF PASS, as having
judged their DEFs. The six SPEF files were written by the run's own checks
before the hand-off call, which records no commit for them, so the manifest
shows their commit as unknown.


4. Run with the release bars
============================

``make signoff SIGNOFF_FLAGS=--release`` then ran on a clean clone of
commit f199c50, which holds the renewed record, with an empty build folder
(run R8), from 05:35 UTC. The build took 21 minutes, both levels gave
SIGNOFF PASS with their figures compared with the record, and every own
check, flat timing and the IR maps passed again, in 126 minutes::

    release 1.5, commit f199c50b2deff2260c391e2da69baac7562fbe7d, started 2026-12-27 05:35 UTC
    build            passed    1279 s
    reach_tile_eco   passed    1930 s  SIGNOFF PASS reach_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    reach_engine_eco passed    3372 s  SIGNOFF PASS reach_engine_eco: 31 passed; not applicable: frozen, antenna, rebuilt
    eco-check-all    passed     881 s
    eco-top-flat     passed      62 s
    ir-maps          passed      47 s
    ended 2026-12-27 07:41 UTC

The figures of both whole runs (T20 and S33) are those of T19 and S32.


5. Not done
===========

* Flat timing passes by 1.1 ps of setup and 0.3 ps of hold, thinner than
  release 1.4's +3.5 and +1.9 ps.
* The tile's survivor at ``rtl/reach_tile.sv`` line 133 sets the reset
  value of ``stage_limit`` to 15 in place of 14. Every count above 14 is 15,
  which both values leave at 15, so the mutant changes no output, but the
  sign-off command's proof left it undecided.
