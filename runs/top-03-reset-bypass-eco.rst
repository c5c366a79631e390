.. ==========================================================================
.. top-03-reset-bypass-eco.rst   reset bypass cell and the update bus ECO
.. ==========================================================================

=====================================================
Top run 3: reset bypass cell and the update bus ECO
=====================================================

1. Run
======

The top was rebuilt from synthesis at commit afb38af, after the reset bypass
change, and then taken through a new routed ECO stage (commits 3f33133 to
7a1b2be). Each round was timed with ``signoff run signoff/reach_engine.toml
--only parasitics,slack`` and ``make top-flat``. The tile is that of tile run
2, signed off in tile run 5.

2. Reset crossing
=================

The crossing check of the earlier whole run failed ``reset/rst_n``::

    fail reset/rst_n: ring_rst_n reaches u_config_crossing.u_snapshot_gate.u_cell.ENA,
        which is no flip-flop, ... and 246 more

Synthesis had merged each ``test_mode`` bypass multiplexer into the logic
behind it. One resulting gate was ``OA222 (A1 | rst) & (test_mode | B2) &
(rst | B2)``, whose consensus term keeps the raw pin's path open with
``test_mode`` held at 0. Each of the twelve bypasses is now one AO22 cell of
the kit behind the ``reset_bypass`` wrapper. The crossing check then passed 9
of 9 items once its pending row was removed.

3. Update bus window
====================

The new layout met the flow's own timing (setup +0.6 ps, hold +0.3 ps), but
flat timing read -15.4 ps of setup on the update inputs, and sign-off's hold
at FF came out 4.5 ps below the flow's on the same paths. Three causes were
found.

* The port budgets count from a reference register that the SDC picks from
  the clock arrivals when it is read. The flow, its final report and flat
  timing read the SDC before the parasitics, so they picked it on estimated
  wires. All three now read it after extraction.
* Hold repair at the tree stage leaves up to 25 ps of hold at FF on update
  inputs that are short of setup at SS.
* Flat timing puts the update inputs' capture registers about 9 ps ahead of
  the mean arrival of all 36,721 registers, which the top's own reading, with
  the tiles as views, does not see. Flat setup on these inputs is therefore
  lower than the top's by about 10 ps.

The ECO stage (``flow/reach_engine/eco.tcl``) works on the update input
endpoints only. It swaps hold buffers to a slower flavour where hold is short
and to a faster one where setup is short, gives BUFx4 (the slowest buffer at a
light load) where flavours run out, inserts a hold buffer where setup allows,
and reroutes the touched nets and those near any router marker.

4. Before and after
===================

The table gives sign-off's slack and flat timing for each round.

=================================  =============  =========================  ==========
Round                              Setup, SS      Hold, FF                   Flat setup
=================================  =============  =========================  ==========
Before the ECO (flow's reading)    +0.6 ps        +0.3 ps                    -15.4 ps
Faster swaps only, 174             +20.3 ps       -4.5 ps, 32 misses         +0.6 ps
Swaps both ways on extracted SDC   +8.1 ps        -4.5 ps, 2 misses          -3.1 ps
With one inserted hold buffer      +8.1 ps        -0.7 ps (upd_link[6])      -3.1 ps
With BUFx4 where flavours run out  +6.3 ps        +0.05 ps                   -5.0 ps
=================================  =============  =========================  ==========

The last round is the layout of the whole run below. Its flat setup miss of
-5.0 ps on ``upd_link[6]`` stands in ``signoff/pending``. The hold margin that
sign-off reads, 0.05 ps, leaves nothing for a later change on these paths.
