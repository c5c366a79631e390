.. ==========================================================================
.. release-01-make-signoff.rst   make signoff of release 1.0
.. ==========================================================================

=====================================
Run R1: make signoff for release 1.0
=====================================

1. Run
======

``make signoff`` ran on a clone of commit 1a8245d at the default 7 layout
threads. The clone had been made at commit c890841, with ``build`` a link to
an empty folder, and a first call of ``make signoff`` there had built the
tile from synthesis before it was stopped while the top was built, because
the top's repair price was being changed. Its tile DEF had the same SHA-256
as that of run T8c, and the tile's whole run T9 judged it. Run R1 built the
tile again from its routed ECO stage, whose script had changed, and the top
from synthesis. The checkout was fast-forwarded twice while it ran, and
both times only the pending list, the route audit, documents and run
records changed:

=============  ==========  =========================================================
Time (UTC)     Commit      Change
=============  ==========  =========================================================
04:36          1a8245d     start, build of both levels
04:40          2974c95     route audit reads flow-LEVEL rows, the flow-reach_tile row
05:13          4ad7f29     the tile's DRC row, after the tile's run had started
=============  ==========  =========================================================

The tile's whole run read the pending list as it stood when it started, so
its DRC marker counts as a failure there. The top's run, the own checks and
the flat timing ran on commit 4ad7f29. After the top's run the target
stopped, because the verdict of a step with no sign-off line was read with
a grep that failed under pipefail (fixed in commit 327b075). The remaining
steps (``make -k check-all``, ``make top-flat`` and ``make ir-hot-spots
tile-ir-maps top-ir-maps``) then ran by hand on the same checkout and build,
from 07:08 to 07:14. The summary that ``make signoff`` wrote is the
following::

    commit 1a8245d44e2fee212214b8e3ce97d067945ff032, started 2026-12-25 04:36 UTC
    build          passed     459 s
    reach_tile     failed    3115 s  SIGNOFF FAIL reach_tile (not signed off): 27 passed; failed: drc; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    reach_engine   failed    4201 s  SIGNOFF FAIL reach_engine (not signed off): 27 passed; failed: levels; open: drc, record; not applicable: frozen, antenna, rebuilt, faults

2. Results
==========

The table gives the result of every step. The whole runs are T10 and S11.

==============  =============================================================
Step            Result
==============  =============================================================
build           both levels to GDS in 459 s, the tile from its ECO stage on
reach_tile      SIGNOFF FAIL, 27 passed, drc failed on one V0.M1.AUX.3 marker
reach_engine    SIGNOFF FAIL, 27 passed, drc open on two tile markers, record
                open, levels failed because the tile's run says FAIL
check-all       passed: equivalence of both levels, scan shift (2 and 17
                chains), reset four-state simulation, memory BIST, route
                audit, targets, combined drop
top-flat        failed: setup at SS -7.9 ps in func, -22.9 ps in bist, both
                inside the tiles, and -3.7 ps on the update inputs
ir-maps         passed: hot-spot tables and IR maps of both levels
==============  =============================================================

The main figures of the two whole runs are given below.

===================================  ===================  ===================
Figure                               Tile (T10)           Top (S11)
===================================  ===================  ===================
Setup at SS, func and bist           +9.2 ps              +4.1 ps
Hold at FF                           +2.0 ps              +1.9 ps
Port register skew at SS             22.2 ps              21.7 ps
Clock latency, skew                  416.2 ps, 34.6 ps    613.6 ps, 31.4 ps
Clock pin slew at TT                 n/a                  32.0 ps
Placed cells                         38,726               11,424
Cell area                            5,257.7 um2          1,807.7 um2
Wire length                          414,702 um           398,567 um
Coverage, lines and branches         99.7%, 98.5%         99.8%, 99.1%
Mutants, all and control             26 of 30, 18 of 20   27 of 30, 17 of 20
Time of the whole run                52 min               70 min
===================================  ===================  ===================

3. Activity and drop
====================

The power check of each level ran the testbench's workload run, the power
virus (every tile sweeping, the update bus full on every cycle, entry data
toggling on each pass and every clock gate open), on the level's final
netlist, and the IR check took that power. The figures are at TT and 1.0
times virus power, and every SRAM is counted at its view's power plus 2.5
mW, so the top's figures are estimates.

========================================  ===================  ===================
Figure                                    Tile (T10)           Top (S11)
========================================  ===================  ===================
Annotated pins                            100% of 168,629      100% of 63,752
Power at TT                               13.36 mW             416.1 mW (estimate)
Of which SRAMs and tiles                  none                 409.1 mW
Worst drop, VDD                           0.451%, 3.16 mV      0.934%, 6.54 mV
Worst drop, VSS                           0.425%, 2.98 mV      1.039%, 7.27 mV
Limit at 1.0 times virus power            0.7%                 1.7%
========================================  ===================  ===================

Added and scaled to 1.25 times virus power by ``make check-ir``, the two
levels' drops come to 1.73% on VDD and 1.83% on VSS, against 3%. The top
counts each tile at the 13.36 mW of the tile's own run, and each
SRAM at its view's power plus 2.5 mW. The workload window of the bench runs
from 1,282.4 ns to 2,419.1 ns of the workload run.

The hot spots over the reduce trees and the clock buffers, as ``make
ir-hot-spots`` gives them, are these.

=====  ====  =================  ======  =======  ===========  ===============================  =====  ======
Level  Rail  Group               Cells  Drop mV  % of 0.70 V  Worst instance                    X um    Y um
=====  ====  =================  ======  =======  ===========  ===============================  =====  ======
tile   VDD   worst overall      100896     3.16        0.451  _28040_                          26.70  170.91
tile   VDD   reduce tree          3062     2.43        0.347  u_reduce.chunk_mask[66]$_DFF_P_  17.58   69.93
tile   VDD   clock buffers         274     3.16        0.451  clkbuf_0__04314_                 26.57  170.91
tile   VDD   row clock buffers      38     2.99        0.427  row_clock_3_2                    15.66   69.93
tile   VDD   registers            4310     3.05        0.435  share_less_one[0]$_DFFE_PP_      16.07   69.93
tile   VSS   worst overall      100896     2.98        0.425  clkbuf_0_clk                     16.42   69.66
tile   VSS   reduce tree          3062     2.89        0.413  _48213_                          16.63   69.66
tile   VSS   clock buffers         274     2.98        0.425  clkbuf_0_clk                     16.42   69.66
tile   VSS   row clock buffers      38     2.82        0.403  row_clock_3_2                    15.66   69.66
tile   VSS   registers            4310     2.62        0.374  u_reduce.chunk_mask[71]$_DFF_P_  17.52   69.66
=====  ====  =================  ======  =======  ===========  ===============================  =====  ======

=====  ====  ===================  ======  =======  ===========  =============================================  ======  ======
Level  Rail  Group                 Cells  Drop mV  % of 0.70 V  Worst instance                                   X um    Y um
=====  ====  ===================  ======  =======  ===========  =============================================  ======  ======
top    VDD   worst overall        882223     6.54        0.934  clkbuf_3_1__f_clk                              306.13   42.93
top    VDD   result merge           3486     5.70        0.814  u_result_merge.merge_mask[195]$_DFF_P_         303.18   40.77
top    VDD   update distribution    1361     5.83        0.833  u_update_distribution.stage_count[37]$_DFF_P_  304.43   42.93
top    VDD   clock buffers           276     6.54        0.934  clkbuf_3_1__f_clk                              306.13   42.93
top    VDD   registers              2777     6.37        0.910  u_memory_bist.bist_addr[0]$_DFF_P_             306.91   42.93
top    VDD   SRAM macros              48     5.95        0.850  u_sram_1_4.u_macro                             161.18  199.97
top    VSS   worst overall        882223     7.27        1.039  clkbuf_3_1__f_clk                              306.13   43.20
top    VSS   result merge           3486     6.38        0.911  rebuffer1397                                   297.08   42.66
top    VSS   update distribution    1361     6.32        0.903  u_update_distribution.stage_dest[113]$_DFF_P_  303.83   43.20
top    VSS   clock buffers           276     7.27        1.039  clkbuf_3_1__f_clk                              306.13   43.20
top    VSS   registers              2777     6.32        0.903  u_update_distribution.stage_dest[113]$_DFF_P_  303.83   43.20
top    VSS   SRAM macros              48     5.89        0.842  u_sram_3_4.u_macro                             318.43  199.97
=====  ====  ===================  ======  =======  ===========  =============================================  ======  ======

In the top the worst points of every group lie in the strip near x = 306 um,
beside the clock buffer ``clkbuf_3_1__f_clk``, where the strip's own cells
are densest. The maps are ``runs/reach_tile_ir_VDD.png`` and the three
others beside it.

4. Hand-off set
===============

``make handoff`` ran on the same build after the remaining steps and wrote
26 files with their manifest::

    manifest: 26 files in build/handoff, listed in build/handoff/manifest.rst
    reach_tile/reach_tile_ss.spef   SPEF   ss   90011603   1724c0bfbc650408...
    reach_tile/reach_tile_tt.spef   SPEF   tt   90011603   1724c0bfbc650408...
    reach_engine/reach_engine.gds   GDS    all  169563722  5a13571124f28d0b...
    reach_tile/reach_tile.def   final stage   1a8245d...   clean   SIGNOFF FAIL, 2026-12-25 05:36 UTC, this DEF

5. Release bars
===============

After run R1, ``signoff run signoff/reach_tile.toml --release`` ran on the
same checkout and build (run T11, 07:07 to 07:58). Every check gave the
result of run T10, and the release bars counted the pending DRC row as a
failure::

    FAIL  drc          3 of 4 items passed, 1306 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (16.61, 237.19) in reach_tile; stock blocks have none [open: ...]
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF FAIL reach_tile (not signed off): 27 passed; failed: drc; not applicable: frozen, macros, antenna, rebuilt, levels, faults

The top's release run was not made, because its whole run takes 70 minutes
and its levels check fails while the tile's run says FAIL.
