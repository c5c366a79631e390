.. ==========================================================================
.. release-03-make-signoff.rst   make signoff of release 1.2
.. ==========================================================================

=====================================
Run R3: make signoff for release 1.2
=====================================

1. Run
======

``make signoff-reach_engine SIGNOFF_FLAGS=--release`` first ran the top's
whole sign-off (run S19) on the layout of top run S19 and the tile of run
T13, at commit 8dbc9d4 with a clean tree, in 73 minutes::

    PASS  slack        54 of 54 items passed, 708 s
    PASS  clocks       24 of 24 items passed, 854 s
    PASS  ir           2 of 2 items passed, 1364 s
    PASS  drc          3 of 3 items passed, 4351 s
            note: the deck ran on 456 of the die's 2278 windows; --seed draws others
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS reach_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its record check compared the figures that the partial run with
``--record`` had written to ``runs/signoff.csv`` (commit 8dbc9d4).

``make signoff SIGNOFF_FLAGS=--release`` then ran in the working checkout
at the same commit, at the default 7 layout threads. Its build step found
both layouts unchanged by content, and the step of each level found its
whole run current (T13 from release 1.1, S19 above). The own checks, flat
timing and the IR maps ran in full::

    commit 8dbc9d4de8a66f0ddd202019261dc8d36c4ab4a5, started 2026-12-25 17:53 UTC
    build          passed       8 s
    reach_tile     passed       1 s  SIGNOFF PASS reach_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    reach_engine   passed       2 s  SIGNOFF PASS reach_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check-all      passed     790 s
    top-flat       failed      94 s
    ir-maps        passed      44 s
    ended 2026-12-25 18:08 UTC

The target ended with exit status 2, because the flat timing step failed.
The route audit took most of ``check-all``, since it then read its twelve
mode and corner sessions one after another; they now run side by side
after the first (``checks/checks.mk``).

2. Results
==========

==============  =============================================================
Step            Result
==============  =============================================================
build           unchanged by content, 8 s
reach_tile      whole run T13 current: SIGNOFF PASS, 28 passed
reach_engine    whole run S19 current: SIGNOFF PASS, 30 passed
check-all       passed: equivalence of both levels, scan shift (2 and 17
                chains), reset four-state simulation, memory BIST (clean
                and a stuck cell in ``u_sram_3_4``), route audit with no
                pending row, targets, combined drop
top-flat        failed: setup at SS -5.8 ps on ``upd_ready``, output hold at
                FF -2.6 ps on the result ports, in every mode (run F3,
                ``runs/top-08-tile-aim.rst``)
ir-maps         passed: hot-spot tables and IR maps of both levels
==============  =============================================================

The main figures of the two whole runs are given below.

===================================  ===================  ===================
Figure                               Tile (T13)           Top (S19)
===================================  ===================  ===================
Setup at SS, every mode              +9.2 ps              +4.0 ps
Hold at FF                           +2.0 ps              +3.1 ps
Port registers from the mean         22.2 ps              31.8 ps
Clock latency                        416 ps               597 ps
Clock pin slew at TT                 32.8 ps              23.1 ps
Power, virus workload                13.36 mW             416.2 mW
Static drop, VDD and VSS             0.451%, 0.425%       0.885%, 0.984%
Line and branch coverage             99.7%, 98.5%         99.8%, 99.1%
Mutants caught, all and control      86.7%, 90.0%         90.0%, 85.0%
Placed logic cells                   38,726               11,281
Wire length                          414,714 um           398,090 um
DRC windows read                     36 of 87             456 of 2,278
===================================  ===================  ===================

The combined drop of ``make check-ir`` and the IR hot spots of the top are
the following::

    pass   combined_ir VDD    1.67% at 1.25 times virus power (tile 0.45% + top 0.89% at 1.0 times), most 3.0%
    pass   combined_ir VSS    1.76% at 1.25 times virus power (tile 0.43% + top 0.98% at 1.0 times), most 3.0%
    top    VDD   worst overall        884534     6.19        0.885  FILLER_151_2456                               134.84   42.93
    top    VSS   worst overall        884534     6.89        0.984  FILLER_149_2456                               134.84   42.66
    top    VSS   clock buffers           312     6.89        0.984  clkbuf_7_0_0_clk                              134.78   42.66
    top    VSS   result merge           3626     6.38        0.912  rebuffer4023                                  453.92   42.66

The top's worst drop rose by 0.035 and 0.025 points from run S18, at the
same clock buffer beside the strip's west end.

3. Unchecked
============

The DRC deck of each whole run samples windows of the die (36 of the
tile's 87 and 456 of the top's 2,278). ``make signoff`` ran in the working
checkout, not in a fresh clone, and reused the whole runs by the content of
their inputs. The hand-off set was built after the run from the same build.
