.. ==========================================================================
.. ci-03-srams-in-top.rst   landing checks on the new partition
.. ==========================================================================

==================================================
CI run 3: landing checks with the SRAMs in the top
==================================================

1. Run
======

``.ci/run`` ran on a fresh clone of commit b030925 with an empty HOME, as CI
runs it, while a whole sign-off run of the tile and two audit runs shared the
machine. It took 43 minutes 58 s, against 18 minutes 51 s for CI run 2 on an
idle machine.

2. Result
=========

Ten of twelve steps passed. The function group passed at both levels, both
levels routed with no marker, and equivalence, the floorplan check and the
targets passed on the new partition::

    floorplan check: all passed
    equivalence: pass (reach_engine) in 8 s
    targets: all passed
    pass   start_utilization  62.0% (standard cells 4309 um2, core 6952 um2, 0 macros)
    10 passed, 2 failed
    failed steps:  early check-route

The two failures had the same root, the six forwarded SRAM clocks of the
tile::

    fail uncertainty/func: row_clk_0, row_clk_1, row_clk_2 and 3 more: no [[timing.clock]] gives uncertainty_ns
    FAIL    constrained unconstrained/func     6 unconstrained endpoints {row_clk[0]} {row_clk[1]} {row_clk[2]} {row_clk[3]}

3. Fix
======

The tile's sign-off configuration now gives ``row_clk_0`` to ``row_clk_5``
the core clock's margins, which the SDC already sets. The sign-off command's
own ``constrained`` check passed in the same early run, so it does not count
an output port that forwards a generated clock as an unconstrained endpoint.
The route audit now does the same. It was seen to pass on the tile's
constraints and to fail on a copy of them without the output delay of
``res_valid``::

    audit: 6 output ports forward a generated clock and are not data endpoints
    pass    constrained unconstrained/func     0 unconstrained endpoints
    FAIL    constrained unconstrained/func     1 unconstrained endpoints res_valid

The early run stops at the first level that fails, so the top's early check
did not run in this trial.

4. Run again
============

``.ci/run`` ran again on a fresh clone of commit 1d07f53, with a whole
sign-off run of the tile on the same machine. All twelve steps passed in
29 minutes 59 s. The tile's setup miss at SS is the one pending row that the
route audit met::

    route audit reach_tile func: 0 failed, 1 pending
    route audit reach_engine bist: 0 failed, 0 pending
    equivalence: pass (reach_tile) in 31 s
    equivalence: pass (reach_engine) in 6 s
    12 passed, 0 failed

Both levels' early checks passed (tile sdc 29 of 29, top sdc 30 of 30).

5. Run on the tile of run T8c
=============================

``.ci/run`` ran on a fresh clone of commit 2974c95, with the tile's whole
sign-off run of ``make signoff`` on the same machine. All twelve steps
passed in 34 minutes 34 s. The route audit met the tile's one flow-only
row, the flow's own reading of setup at SS::

    route audit reach_tile func: 0 failed, 1 pending
    route audit reach_tile bist: 0 failed, 1 pending
    route audit reach_engine func: 0 failed, 0 pending
    pass   start_utilization  0.617 (standard cells 4287 um2, core 6952 um2), target 0.60 to 0.64
    pass   edge_keep_outs     0 supply shapes on M3 or M4 within 1.40 um of the core's long edges
    12 passed, 0 failed

Both levels' early checks passed (tile sdc 29 of 29, top sdc 30 of 30). The
run took 4.6 minutes more than run C4, because the whole sign-off run shared
the machine with it.
