.. ==========================================================================
.. tile-06-row-bus.rst   tile without SRAMs, row bus on the long edges
.. ==========================================================================

=================================================
Tile run 6: row bus on the long edges, no SRAMs
=================================================

1. Run
======

The tile of commit c017caa, which drives its six SRAMs in the top over the
row bus, was taken through the flow with ``make tile-final tile-views
PNR_THREADS=8``. The SRAMs left the tile, so the core is sized for 62% of
standard cells alone: 24.948 x 278.640 um in a die of 29.268 x 282.960 um
(8,282 um2). The row-bus pins stand on the long edges at the heights of the
macro pins that they join, and the M5 straps keep 4.2 um clear of each long
edge. Each ``row_clk`` pin is driven from a tap of the tile's tree through a
chain of BUFx8 and the RTL's buffer beside the pin.

2. Cause and fix
================

The first global route, on M2 to M6 with every layer held back by 25%, left
30,147 gcell edges over capacity, nearly all of them vertical::

    [INFO GRT-9010] 30147 gcell edges exceed the adjusted capacity by 50653 tracks
    [WARNING GRT-9012] 78% of the die asks for more than detailed routing can fill, up to 138%

About 1,130 distinct signals cross the tile's middle (queue broadcast to the
lanes, reduce steps, result mask, configuration), against about 1,200 M3 and
M5 tracks in a 25 um core. The old tile spread the same logic over about
40 um between its SRAM columns. Holding M3 and M5 back by 5% alone left 198
edges over and 79% of the die above what the router fills. With M1 allowed as
well, which the specification's M1 to M6 permits, the route ended with one
edge over, and detailed routing went from 90,711 markers after its first pass
to none::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks
    [INFO DRT-0199]   Number of violations = 0.

The worst paths after global route then ran from the result and
configuration registers, which the lanes had pulled up to 100 um from their
south pins (``res_mask[34]``, -39.4 ps). Two fixes of that were tried and
dropped. A region that held the 278 south port registers in an 8.4 um strip
kept every other cell out of it, and the route failed with 5,955 edges short
of tracks. Moving the registers beside their pins after global placement
pushed the queue out of the south rows, and the repaired route ended at
-292.5 ps with 1,807 edges over. The flow is back at the routed placement.

3. Before and after
===================

The table compares the first global route on M2 to M6 with the routed run
and its final stage. Slack is from the flow's own timer.

==============================  ==================  ==================
Figure                          M2 to M6            M1 to M6, final
==============================  ==================  ==================
Edges over capacity             30,147              1
Global route WNS at SS          -169.6 ps           -39.4 ps
Detailed route markers          not run             0
Final WNS / TNS at SS           n/a                 -40.3 ps / -1,558 ps
Final hold at SS / FF           n/a                 +16.7 ps / +4.0 ps
Cells (SLVT share)              36,977 at the tree  37,485 (16.4%)
row_clk lead at FF              n/a                 42.4 to 56.9 ps
row_clk lead at SS              n/a                 56.4 to 88.2 ps
Port register skew, SS / FF     n/a                 28.1 ps / 17.3 ps
==============================  ==================  ==================

The partial sign-off run (``--only slack,electrical,clocks,sdc,constrained,
exceptions``) passed electrical and failed slack at SS in func and bist::

    fail setup/func/SS: -0.022529 ns, cfg_data[29] to cfg_data_q[29]$_DFF_P_/D; 25 of 8625 endpoints miss
    fail output_setup/func/SS: -0.013043 ns, g_port[5].u_port.row_addr[2]$_DFF_P_/QN to row_addr[42]; 3 of 980 endpoints miss
    fail hold/func/SS: -0.003071 ns, row_rdata[641] to read_entries[641]$_DFF_P_/D; 1 of 8625 endpoints miss

The setup misses are the south port registers that stand away from their
pins. The row-bus misses come from the SRAM clock: in sign-off's paths the
cells of each ``row_clk`` chain drive only the next cell's pin (0.62 fF),
without the wire that the layout and the sign-off SPEF give them (10.3 fF on
``row_clock_5_3``), so ``row_clk[5]`` arrives at 193 ps at SS where the
flow's view measures 286 ps. The timer's log gives the cause::

    [WARNING STA-1652] .../parasitics/SS.spef line 146048, pin row_clock_5_0:10 not found.

Each chain cell and the net that it drives had the same name, so a SPEF node
such as ``row_clock_5_0:10`` was read as a pin of the cell, and the net's
wire was lost. The lead that sign-off saw was about 90 ps larger than the
flow's, which cost setup into the SRAM and hold at the read register. The
chain's nets and the root delay nets now end in ``_net``. On the same layout
with the nets renamed, ``--only slack,electrical,parasitics`` passed
parasitics and electrical, every row-bus path and every hold check (+2.2 ps
at FF, +18.7 ps at SS), and left only the south port registers::

    fail setup/func/SS: -0.022665 ns, cfg_data[29] to cfg_data_q[29]$_DFF_P_/D; 25 of 8625 endpoints miss
    fail output_setup/func/SS: -0.005859 ns, u_reduce.res_mask[56]$_DFF_P_/QN to res_mask[56]; 1 of 980 endpoints miss

The same misses stand in bist. They are the next work: the configuration and
result registers must stand at their pins without taking the south rows
from the queue.

4. Congestion along the long edges
==================================

The global route's guides were counted per gcell against each layer's tracks,
in 3 um bands along the long edges of the core and in the middle. The share
is an upper bound, because a guide covers a whole gcell.

=====  ===============  ===============  ===============
Layer  West band        Middle           East band
=====  ===============  ===============  ===============
M1     40%, most 133%   44%, most 133%   40%, most 101%
M2     38%, most 133%   63%, most 145%   39%, most 107%
M3     83%, most 152%   98%, most 152%   90%, most 152%
M4     40%, most 118%   61%, most 135%   43%, most 118%
M5     75%, most 126%   77%, most 135%   82%, most 152%
M6     24%, most 67%    36%, most 90%    26%, most 79%
=====  ===============  ===============  ===============

The row bus keeps its M4 tracks: M4 is less used in the edge bands than in
the middle, and no supply shape touches M3 or M4 there. The vertical layers
are full everywhere.

5. Not checked
==============

The run is not signed off. The groups clocks, sdc, constrained and
exceptions had not finished when this record was written. DRC, LVS,
antennas, routing, power, IR, gate-level simulation and the whole sign-off
run were not run on this layout. The
function checks design and bench passed without the tile's SRAM entry in its
sign-off configuration, and the macros check has nothing to judge. The IR
maps and the README's tile figures still show the old tile.
