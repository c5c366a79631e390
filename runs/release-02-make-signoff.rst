.. ==========================================================================
.. release-02-make-signoff.rst   make signoff of release 1.1
.. ==========================================================================

=====================================
Run R2: make signoff for release 1.1
=====================================

1. Run
======

``make signoff SIGNOFF_FLAGS=--release`` ran in the working checkout at
commit 3220bb5 with a clean tree, at the default 7 layout threads. Its
build folder held the layouts of tile run T13 and top run S18, which the
build step found unchanged by content. The whole runs of both levels had
been made with the same flags on the same inputs (T13 on commit 51c23ed,
S18 on commit cd3f041), and the step of each level found its report
current, so neither ran again. The own checks, flat timing and the IR maps
ran in full. The summary that ``make signoff`` wrote is the following::

    commit 3220bb52f5784f2b36195eacbdd28385ba9daa89, started 2026-12-25 13:33 UTC
    build          passed       7 s
    reach_tile     passed       1 s  SIGNOFF PASS reach_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    reach_engine   passed       2 s  SIGNOFF PASS reach_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    check-all      passed     113 s  
    top-flat       failed     107 s  
    ir-maps        passed      46 s  
    ended 2026-12-25 13:38 UTC

The target ended with exit status 2, because the flat timing step failed.

2. Results
==========

The table gives the result of every step.

==============  =============================================================
Step            Result
==============  =============================================================
build           unchanged by content, 7 s
reach_tile      whole run T13 current: SIGNOFF PASS, 28 passed
reach_engine    whole run S18 current: SIGNOFF PASS, 30 passed
check-all       passed: equivalence of both levels, scan shift (2 and 17
                chains), reset four-state simulation, memory BIST (clean
                and a stuck cell in ``u_sram_3_4``), route audit with its
                two pending rows, targets, combined drop
top-flat        failed: setup at SS -8.1 ps on the update inputs, output
                hold at FF -10.9 ps on the result ports (section 3)
ir-maps         passed: hot-spot tables and IR maps of both levels
==============  =============================================================

The main figures of the two whole runs are given below.

===================================  ===================  ===================
Figure                               Tile (T13)           Top (S18)
===================================  ===================  ===================
Setup at SS, every mode              +9.2 ps              +3.7 ps
Hold at FF                           +2.0 ps              +2.9 ps
Port registers from the mean         22.2 ps              36.1 ps
Clock latency                        416 ps               595 ps
Clock pin slew at TT                 32.8 ps              23.0 ps
Power, virus workload                13.36 mW             416.2 mW
Static drop, VDD and VSS             0.451%, 0.425%       0.850%, 0.959%
Line and branch coverage             99.7%, 98.5%         99.8%, 99.1%
Mutants caught, all and control      86.7%, 90.0%         90.0%, 85.0%
Placed logic cells                   38,726               11,216
Wire length                          414,714 um           398,255 um
DRC windows read                     36 of 87             456 of 2,278
===================================  ===================  ===================

3. Flat timing
==============

Flat timing (run F2) now reads both levels with the sign-off extraction and
the sign-off timer's settings, one session per mode and corner. Inside the
tiles nothing misses. It fails at the top's ports only::

    flat func  ss setup    -8.1 ps  hold     7.0 ps
    flat func  ss update inputs setup -8.1 ps at u_update_distribution.stage_link[22]$_DFF_P_/D
    flat func  ss update capture registers: 92, -25.6 ps from the mean of all registers
    flat func  ff setup    88.1 ps  hold   -10.9 ps
    flat func  ff SRAM clock lead over its tile's registers: 48 SRAMs, 50.3 to 74.7 ps (least at u_sram_4_1.u_macro)

The port budgets count from the mean clock arrival of all registers. Flat,
that mean takes in the tiles' 24,000 registers, and the top's tree runs
about 10 ps later than in the top's own timing, which reaches the tiles
through their timing view (top flops at 604.5 ps flat against 594.8 ps at
SS). The update capture registers stand 25.6 ps ahead of the flat mean at
SS, against about 12 ps in the top's own reading, and at FF the flat mean
stands later, which takes output hold from the result ports. The top's own
sign-off passes the same ports. The item stays in ``signoff/pending``.

4. Unchecked
============

The DRC deck of each whole run samples windows of the die (36 of the
tile's 87 and 456 of the top's 2,278). ``make signoff`` ran in the working
checkout, not in a fresh clone, and reused the whole runs by the content of
their inputs. The hand-off set was built after the run from the same build.

The combined drop of ``make check-ir`` and the IR hot spots of the top are
the following::

    pass   combined_ir VDD    1.63% at 1.25 times virus power (tile 0.45% + top 0.85% at 1.0 times), most 3.0%
    pass   combined_ir VSS    1.73% at 1.25 times virus power (tile 0.43% + top 0.96% at 1.0 times), most 3.0%
    top    VDD   worst overall        885247     5.95        0.850  rebuffer4092       134.78   42.93
    top    VSS   worst overall        885247     6.71        0.959  FILLER_149_2457    134.89   42.66
    top    VSS   clock buffers           312     6.71        0.959  clkbuf_7_0_0_clk   134.78   42.66
    top    VSS   result merge           3596     6.33        0.905  rebuffer1388       296.30   42.66
