.. ==========================================================================
.. release-05-make-signoff.rst   make signoff with the top's V0 repair
.. ==========================================================================

=================================================
Release run 5: make signoff from a clean checkout
=================================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran on a clean clone of commit
70f0507 with an empty build folder (run R5). Its first pass (R5a), from
05:25 to 07:27 UTC, built both levels and made the whole sign-off of the
tile (run T15). The top's whole sign-off then stopped after 24 minutes on
a full disk, which scratch folders of earlier runs had filled::

    OSError: [Errno 28] No space left on device

check-all and the IR maps failed in turn, since the top's report was not
written; flat timing passed. With the scratch folders removed (72 GB free),
the same command ran again on the same checkout and build (R5b), from
07:29 UTC. It found the build and the tile's run current, made the whole
sign-off of the top (run S23), and ran the project's own checks, the flat
timing of both levels (run F7) and the IR maps. The build gave the tile's
final DEF of run T13 and the top's final DEF of run S22 (md5 compared).

2. Result
=========

The summary of R5a::

    build          passed    2166 s
    reach_tile     passed    3177 s  SIGNOFF PASS reach_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    reach_engine   failed    1422 s
    check-all      failed     423 s
    top-flat       passed     101 s
    ir-maps        failed      12 s
    failed steps: reach_engine check-all ir-maps

The summary of R5b, ``build/signoff/summary.txt``::

    commit 70f0507e312b80cc2342f419ee3f0247739ec290, started 2026-12-26 07:29 UTC
    build          passed      11 s
    reach_tile     passed       2 s  SIGNOFF PASS reach_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    reach_engine   passed    5080 s  SIGNOFF PASS reach_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check-all      passed     302 s
    top-flat       passed      83 s
    ir-maps        passed      40 s
    ended 2026-12-26 09:01 UTC

The tile (T15) passed 28 checks with +9.2 ps of setup at SS, +2.0 ps of hold
at FF, a drop of 0.451% on VDD and 0.425% on VSS at 13.36 mW, and 28 of 30
and 20 of 20 mutants caught. Its figures moved by under 0.1 ps from run
T14 on the same layout.

The top (S23) passed 30 checks. DRC found no marker in the 456 of 2,278
windows that the deck sampled, where run S21 found the V0.M1.AUX.3 marker::

    PASS  drc          3 of 3 items passed, 5065 s
    setup/func/SS       0.004836 ns (at least 0), u_tile_3/res_valid to u_result_merge.merge_row[11]$_DFF_P_/D
    hold/func/FF        0.006579 ns (at least 0), ring_in_data[10] to u_ring_node.stage_data[10]$_DFF_P_/D
    port_skew/func/SS   0.035454 ns (at most 0.037), u_update_distribution.stage_link[23]$_DFF_P_/CLK
    drop/VDD            1.0016 % (at most 1.7), 7.01 mV at clkbuf_18_6__f_clk
    drop/VSS            1.0286 % (at most 1.7), 7.2 mV at clkbuf_leaf_82_clk
    PASS  record       every figure within its bound of runs/signoff.csv

Clock slew is 34.7 ps at TT, power 416.3 mW, the mutant draw 90% of all and
85% of control mutants, and the top has 11,369 cells (SLVT 21.5%).

The own checks passed: equivalence, scan, x-propagation, BIST (clean, and
``u_sram_3_4`` alone failing), the route audit at both levels with no
pending row, the targets, and the combined drop::

    pass   combined_ir VDD    1.82% at 1.25 times virus power (tile 0.45% + top 1.00% at 1.0 times), most 3.0%
    pass   combined_ir VSS    1.82% at 1.25 times virus power (tile 0.43% + top 1.03% at 1.0 times), most 3.0%

Flat timing passed in every mode, with the same figures as run F6. bist
reads as func does, and shift has 4.5 ns of setup and the same hold::

    flat func  ss setup     3.7 ps  hold    16.4 ps
    flat func  ff setup    96.6 ps  hold     2.1 ps
    flat func  ss ready   outputs setup 47.8 ps
    flat func  ff results outputs hold  10.2 ps
    flat func  ff scan    outputs hold  2.2 ps
    flat func  ff SRAM clock lead over its tile's registers: 48 SRAMs, 50.6 to 74.7 ps

3. Unchecked
============

The second pass did not rebuild the levels or run the tile's whole
sign-off again; it took them as current, as ``make signoff`` does when
their inputs are unchanged. The DRC of each level was judged only in the
windows that the deck sampled; the V0 repair's own search covered the
whole layout for its one rule. No CI trial ran on an idle machine.
