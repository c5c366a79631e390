.. ==========================================================================
.. top-06-tile-t8.rst   top on the tile of run T8c
.. ==========================================================================

=====================================
Top run 7: the top on tile run T8c
=====================================

1. Runs
=======

The top was built again on the abstract and views of tile run T8c with
``make top-final top-views``. The tile's insertion grew by 10 to 26 ps at
SS against run T6, as its views give it::

    min_clock_tree_path at SS   341.3 ps (T6)   367.1 ps (T8c), least slew
    max_clock_tree_path at SS   396.4 ps (T6)   405.3 ps (T8c), least slew

2. Cause and fix
================

Run P6 took the tile's repair price of 20 at the top as well, through the
common hook of the layout stages. After its tree the strip flops stood up to
23 ps ahead of the tiles' registers, where the largest buffer before a tile
pin could no longer close the gap::

    tile clock u_tile_0: BUFx12f_ASAP7_75t_SL, registers by the view 22.9 and 26.5 ps from the strip flops at ss and ff, before 35.6 and 32.5

The update inputs then missed setup by 51.6 ps in the flow's timer and by
60.5 ps in sign-off (65 endpoints, ``upd_valid[2]`` to
``u_update_distribution.stage_valid[2]``). With the default price (run P6a
at 4 threads, then run P7 at 7) the tiles' registers come within 2.3 ps of
the strip flops at SS and the update leaves 26 to 28 ps ahead of them::

    tile clock u_tile_3: BUFx4_ASAP7_75t_SL, registers by the view -1.8 and 11.6 ps from the strip flops at ss and ff, before -13.1 and 5.5
    update clock clknet_leaf_10_clk: BUFx4_ASAP7_75t_L from clknet_14_0_0_clk, -28.2 ps from the strip flops' mean at ss, before -1.5

The price is therefore the tile's alone. Runs P6a and P7 gave the same
figures at every stage, at 4 and at 7 threads.

3. Results
==========

The table compares run P5 on tile run T6 with run P7. The flow's figures
are from its final stage, the sign-off figures from ``--only
slack,electrical`` (run P7s), and the flat figures from ``make top-flat``
(run P7f).

=======================================  ===================  ===================
Figure                                   P5                   P7
=======================================  ===================  ===================
Setup at SS, flow                        +3.2 ps              +8.2 ps
Hold at SS and FF, flow                  +12.3, +2.5 ps       +14.6, +4.1 ps
Setup at SS, sign-off                    +2.2 ps              +2.8 ps
Hold at FF, sign-off                     +0.96 ps             +4.4 ps
Top cells (own logic)                    11,499               11,407
Router markers                           0                    0
Edges over adjusted capacity             0                    13, all with free tracks
Port registers from mean, SS             14.6 ps              26.4 ps
Flat setup at SS                         -34.3 ps (tile)      -9.3 ps (update inputs)
Flat hold at FF                          +5.3 ps              +5.3 ps
SRAM lead over tile registers, FF        42.4 to 57.1 ps      54.4 to 73.5 ps
SRAM lead over tile registers, SS        56.4 to 89.0 ps      69.1 to 104.8 ps
=======================================  ===================  ===================

The top's own sign-off passes both items, with the worst setup and hold on
the update inputs::

    setup/func/SS  0.002817 ns, upd_dest[43] to u_update_distribution.stage_dest[43]$_DFF_P_/D
    hold/func/FF   0.004412 ns, upd_link[7] to u_update_distribution.stage_link[7]$_DFF_P_/D

Flat timing passes inside the tiles and on the row bus, and misses on the
same inputs at SS in func and bist::

    flat func  ss update capture registers: 92, -42.9 ps from the mean of all registers
    flat func  ss update inputs setup -9.3 ps at u_update_distribution.stage_link[11]$_DFF_P_/D
    flat func  ff update inputs hold  21.3 ps at u_update_distribution.stage_dest[42]$_DFF_P_/D

4. Open
=======

The update window is narrow at both levels of timing. The top alone leaves
7.2 ps between setup and hold, flat timing about 12 ps, and the two read the
capture clock against different references. A later capture clock that
closed flat setup would take the top's own hold below zero, so the flat
miss stays in the pending list with this cause. The sign-off command's
clocks, sdc, constrained and exceptions groups, power, IR, DRC and LVS were
not run on this layout here; they run in the whole sign-off.
