.. ==========================================================================
.. top-05-srams-in-top.rst   top with the 48 SRAMs beside the tiles
.. ==========================================================================

==============================================
Top run 5: the 48 SRAMs beside their tiles
==============================================

1. Run
======

The top was synthesized from the RTL of commit c017caa, in which each tile
drives its six SRAMs over the row bus, and taken through the whole flow, the
routed ECO, the GDS and its views. While the tile's own flow ran, the top was
first run on provisional views of the tile, written by ``write_abstract_lef``
and ``write_timing_model`` (one session a corner) from the tile's clock-tree
database. The figures below come from the tile's first final views and
netlist, taken as one copy when its flow ended::

    make top-final top-views top-flat TOP_TILE_DIR=COPY PNR_THREADS=4
    signoff run signoff/reach_engine.toml -j 4 --only slack,clocks,electrical,sdc,constrained

That tile still misses its own setup by 40.3 ps, and its SRAM views are typical
only, so every timing figure here is an estimate until both levels are closed.

2. Floorplan and grid
=====================

Each unit is the west column (SRAMs 0 to 2, mirrored), a gap, the tile, a gap
and the east column (SRAMs 3 to 5). Each SRAM stands at the height of its
tile's ``row_clk`` pin less that of its own clock pin, so every row-bus pin
faces its tile pin on one M4 track. The tile's lower edge lies on a 2.16 um
grid, so the macro pins, the tile pins and the top's M4 tracks line up. The
outline is given in the table below.

==========================  =====================================
Item                        Value
==========================  =====================================
Die                         665.28 x 332.64 um, 221,299 um2 (2:1)
Tile                        29.268 x 282.96 um
Unit                        67.028 x 282.96 um
Gap, column to tile         2.16 um, no cells
Channel between units       11.596 um, no cells
Strip                       45.36 um
Row-bus nets                12,816, each one straight M4 run
==========================  =====================================

The top's M5 to M7 straps over each SRAM cross every M4 supply bar of the
macro. The M9 straps stand in VDD and VSS pairs every 5 um, twice as dense as
before, and the M8 straps are 2.0 um wide (the layer's widest) at the old
10 um pitch.

3. Causes and fixes
===================

The first detailed route stopped on 1,783 tile pins without an access point
(DRT-0073). The tile's south pins lie on its M3 and M5 tracks, which meet the
top's only where the tile's lower left corner is on the 0.432 um placement
grid. The SRAM columns had pushed the tile off it. The tile now stands on the
grid and the SRAMs keep their 2.16 um gap to it.

The next routes left 130, then 158 markers. With M8 at a 5 um pitch, an M8
strap crossed the strip's top edge, where the strip's via stacks met the
signal wires into the tiles' south pins. Below each lower SRAM and in the gaps,
the strip grid's M5 straps reached up beside the macro grids, and their cuts to
M8 stood within the spacing of the macro grids' M7 cuts::

    violation type: Cut Short  srcs: net:VDD  bbox = (164.6360, 73.3030) - (164.6380, 73.3290) on Layer V7

M8 went back to a 10 um pitch, and the tile and SRAM grids got halos of the
gap's width, which keep the strip grid out of the gaps. The route then left no
marker.

The open flat miss of run P3f had two causes, both in the clock arrival of the
update capture registers against the mean of all registers. The tree builder
places each tile's clock pin so that the tile's earliest register (the view's
``min_clock_tree_path``) meets the strip flops, so the tile's registers came
behind them by half the tile's own spread. Flat timing takes the port budgets
from the mean of all registers, nine tenths of which are the tiles', and so
read the update capture registers early. The last buffer before each tile pin
now gets the size and flavour that bring the middle of the tile's insertion
nearest the strip flops' mean at SS::

    tile clock u_tile_2: BUFx4_ASAP7_75t_SL, registers by the view -3.9 and -1.7 ps
        from the strip flops at ss and ff, before -14.0 and -7.3

Flat timing then puts the tile flops 0.1 ps from the top's own at SS and 0.3 ps
at FF, where run P3f had 6 and 12 ps.

The update window itself is narrow, because the reference register and the
capture register carry the tree's 5% OCV with no shared credit, which takes
about a tenth of the 590 ps latency at each corner. The hold buffers on these
paths are about 2.4 times slower at SS than at FF, and the clock buffers about
1.7 times, so an early capture clock needs fewer hold buffers than it gives up
in setup. The three leaves that clock only update capture registers are driven
from a tap and by a buffer that put them 20 to 22 ps ahead of the strip flops'
mean, within the 37 ps port skew limit. A lead of 28 ps brought ``upd_ready``,
whose register shares the tap, to -11.7 ps of setup and was not kept. The
routed ECO now reads hold at both corners, gives a buffer that drives a long
wire a stronger size where setup is short, and aims at 8 ps of setup and 6 ps
of hold.

4. Results
==========

The table gives the figures of the first complete route on the tile's views
and of the last one.

======================================  ===================  ===================
Figure                                  First                Last
======================================  ===================  ===================
Router markers after detailed route     130                  0
Global route edges over capacity        0                    0
Top cells (own logic), SLVT share       11,498, n/a          11,499, 22.7%
Setup, SS, flow (final stage)           -0.7 ps              +3.2 ps
Hold, SS and FF, flow                   +12.3, +0.7 ps       +12.3, +2.5 ps
Setup, SS, sign-off                     -4.4 ps (upd_dest)   +2.2 ps
Hold, SS and FF, sign-off               +11.6, +1.5 ps       +11.6, +1.0 ps
Flat, update inputs, setup SS           -1.3 ps              +2.5 ps
Flat, update inputs, hold SS and FF     +9.5, +3.5 ps        +9.5, +5.3 ps
Flat, tile flops from top flops, SS/FF  -0.1, +0.3 ps        -0.1, +0.3 ps
SRAM lead over tile registers, SS       56.4 to 89.0 ps      56.4 to 89.0 ps
SRAM lead over tile registers, FF       42.4 to 57.1 ps      42.4 to 57.1 ps
======================================  ===================  ===================

On the last layout the sign-off run passed all five groups that it ran, in
every mode (shift: +4,434.5 ps of setup, hold as in func), with port registers
14.6 ps from the mean, a clock latency of 593 ps at SS and the worst clock pin
slew 33.0 ps::

    PASS  slack        54 of 54 items passed, 622 s
    PASS  clocks       24 of 24 items passed, 958 s
    SIGNOFF PARTIAL reach_engine (not signed off): 5 passed

The timer carries ``clk`` through the tile's arc from ``clk`` to each
``row_clk`` and times every SRAM path in both directions::

    row bus: 48 SRAMs, 0 clock pins without clk
    row bus read  at ss: setup 370.7 ps, hold 76.5 ps
    row bus write at ss: setup 94.6 ps, hold 99.9 ps
    row bus read  at ff: setup 428.8 ps, hold 113.0 ps
    row bus write at ff: setup 361.7 ps, hold 29.1 ps

Flat timing of both levels still fails in func and bist, on the tile's own
setup miss (-34.3 ps from ``u_tile_0/u_queue.link[67]`` to
``u_tile_0/u_merge.update[460]``). The whole flow takes about 6.5 minutes on
4 threads, of which detailed routing takes 2.

5. Static drop
==============

The sign-off command's power and ir checks ran on this layout (run P5i, with
the tile's power from its partial power run on tile run 6). The workload run
gives 309.3 mW at TT with 100% of 63,909 pins annotated, each SRAM counted at
its view's power plus the locked 2.5 mW. The drop is well inside the top's
1.7%, and the worst points are the clock buffers in the strip below tile 4,
not the SRAM columns::

    PASS  ir           2 of 2 items passed, 1355 s
        drop/VDD: 0.869 % (at most 1.7), 6.08 mV at clkbuf_2_1_0_clk (448.578, 42.93)
        drop/VSS: 0.89757 % (at most 1.7), 6.28 mV at clkbuf_leaf_5_clk (447.903, 42.66)

The last top (run S10) read 1.68% on VDD with the SRAMs inside the tiles.
The denser M9 pairs of this grid and the SRAM column straps take the drop to
about half of that, although all SRAM current now flows in the top's grid.
The maps per rail are ``reach_engine_ir_VDD.png`` and ``reach_engine_ir_VSS.png``.
Each SRAM appears as its supply point, and the hot spots lie along the
strip's upper edge, where the tile pin buffers and the leaf clock buffers
stand (6.1 mV on VDD, 6.3 mV on VSS).

6. Not checked
==============

No sign-off check beyond the timing groups and the power and ir checks above
was run on this layout: drc, lvs, routing, equivalence and the function
checks of the whole run are still to come. The update window is about 10 ps
wide, so sign-off's margins on it are 2.2 ps of setup at SS and 1.0 ps of
hold at FF, and a later ECO on these paths has little room.
