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

6. Setup at the south port registers
====================================

The sign-off slack run on the routed tile failed setup at SS in func and
bist on 25 of 8,625 endpoints. Nine are configuration inputs, about a dozen
are reg-to-reg paths into ``u_merge.update`` and ``u_merge.hit``, and one is
the result output ``res_mask[56]``::

    fail setup/func/SS: -0.022665 ns, cfg_data[29] to cfg_data_q[29]$_DFF_P_/D; 25 of 8625 endpoints miss
    fail output_setup/func/SS: -0.005859 ns, u_reduce.res_mask[56]$_DFF_P_/QN to res_mask[56]; 1 of 980 endpoints miss

The 59 ps between the reference pin (421 ps) and ``cfg_data_q[29]`` (362 ps)
in that report is mostly derate, not skew. The input budget counts from the
late arrival at the reference pin, and the register captures on the early
one, with no reconvergence credit between them. The mean arrivals that
sign-off lists per register are 396.2 ps for the tile and 388.7 ps for
``cfg_data_q[29]``, so the register is 7.5 ps early, well inside the 37 ps
bar. About 50 ps of the gap is the 5% derate on each side of some 400 ps of
tree, of which the four root delay buffers of the SRAM clocks carry about
110 ps. The rest of the miss is the 270 ps of buffered wire from the pin to
a register that the lanes pulled 100 um north.

A leaf of the tree near each missing register arrives within a few ps of
its own leaf, so moving clock pins between leaves gained at most 9 ps. The
routed ECO stage now delays the clock of every register that misses setup
at D through one to four BUFx2 on its own leaf, as far as the register's
launch paths and hold allow and, for a port register, to at most 30 ps
after the mean arrival at SS and FF. A shift to an earlier net for the
output registers was tried in the same stage and dropped, because loading
the net above a leaf moved the other registers of the gate by up to 30 ps.

The routed ECO moved 181 of 195 registers by 21 to 44 ps at SS through 188
buffers (``cfg_data_q[29]`` by 24.5 ps, ``cfg_data_q[22]`` by 38.5 ps),
which left 92 of 250 endpoints below the flow's 5 ps margin, nearly all of
them ``res_mask`` outputs. The later capture clocks cost hold on the scan
inputs of the moved registers (-55.7 ps at ``u_merge.update[504]`` SI with
scan_en free), so the hold repair added 576 buffers, and the ECO's detailed
route needed many passes.
The route of the ECO ended with no markers after about 20 passes. The table
compares the final stage before and after the clock shifts, from the flow's
own timer.

==============================  ==================  ==================
Figure                          Before              After
==============================  ==================  ==================
Final WNS / TNS at SS           -40.3 / -1,558 ps   -44.2 / -1,165 ps
Final hold at SS / FF           +16.7 / +4.0 ps     +5.3 / -3.7 ps
Cells                           37,485              37,769
Hold buffers                    2,168               2,264
row_clk lead at FF              42.4 to 56.9 ps     43.8 to 58.2 ps
row_clk lead at SS              56.4 to 88.2 ps     58.9 to 90.5 ps
Port register skew, SS / FF     28.1 / 17.3 ps      35.1 / 23.0 ps
==============================  ==================  ==================

The shifts do not close the tile. The worst path is still ``res_mask[56]``
(-44.2 ps), a new miss stands from ``write_data[740]`` to
``u_reduce.candidate[102]`` (-35.6 ps), hold at FF went negative, and the
delayed ``cfg_data_q[22]`` stands 35.1 ps after the mean at SS, 2 ps from
the bar. The result registers and the configuration registers still have
to be placed near their pins, which this change does not do.

The partial sign-off run on this layout (``--only slack,electrical,
parasitics``) had written its timing reports but not its verdict when this
record was written. Its reports give 9 of 8,625 setup misses at SS in func
and bist, where there were 25, and a hold miss at FF:

=======================================  ==============  ==============
Path                                     Before          After
=======================================  ==============  ==============
cfg_data[29] to cfg_data_q[29]           -22.7 ps        +6.7 ps
cfg_data[22] to cfg_data_q[22]           -18.1 ps        +14.6 ps
u_queue.link[67] to u_merge.update[460]  -20.2 ps        met
res_mask[56] output                      -5.9 ps         -4.2 ps
write_data[740] to candidate[102]        met             -20.6 ps
Hold at FF (u_merge.update[250] SI)      +2.2 ps         -3.5 ps
=======================================  ==============  ==============

The new setup misses all start at ``write_data[740]``, and the hold miss is
a scan path into a register whose clock was delayed. The clocks, sdc,
constrained and exceptions groups were not run on this layout.

The sign-off slack run on this ECO read 9 setup misses at SS (worst -20.6 ps,
``write_data[740]`` to ``u_reduce.candidate[102]``), -4.2 ps on
``res_mask[56]`` and a new hold miss at FF of -3.5 ps on the scan input of
``u_merge.update[250]``. A hold miss is worse than the setup it traded for,
so the clock delays were taken out of the routed ECO again, and the tile was
rebuilt from the ECO stage with the script of commit 9fb10fb. This is the
third failed attempt at the setup miss, which stands in the pending list.
