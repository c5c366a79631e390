.. ==========================================================================
.. tile-07-grid-and-repair.rst   tile edge bands and routed repair price
.. ==========================================================================

=================================================
Tile run 8: edge bands of the grid, repair price
=================================================

1. Runs
=======

Run T6 left the tile with two misses, setup at SS on its south port paths
(-22.7 ps in sign-off, -40.3 ps in the flow's own timer) and a static drop
of 0.744% against 0.7%. Five layouts of the same netlist were made side by
side, each from the power grid on, with ``make tile-final tile-views`` at 7
or 8 threads. They differ only in the settings below.

====  ==============================================  ====================
Run   Change from run T6                              Threads
====  ==============================================  ====================
T8a   M5 straps 1.5 um from the long edges            8
T8b   as T8a, and south port budgets 50 ps shorter    7
      during global placement and placed repair
T8c   as T8a, and repair price raised to 20           7
T8d   M5 pitch 6.48 um, 2.6 um from the edges, and    7
      repair price raised to 20
T8e   as T8c, and the shorter budgets of T8b          7
====  ==============================================  ====================

Run T8c is the one kept (commits 9354a5d, 1a101c9 and e228a71). The
message of commit 089c900 calls it T7c, its working name.

2. Causes and fixes
===================

Static drop. The four M5 strap pairs of run T6 were centred on the core
and left 4.2 um clear at each long edge for the row bus on M4. The cells in
those bands, the row-bus registers and the row clock buffers among them,
drew their current over up to 4.2 um of the 18 nm M1 and M2 rails. The
sign-off run's voltage files put the worst point of each rail there, and
the middle of the tile well below it::

    VDD band      5.21 mV  0.745%  g_port[2].u_port.u_clock_buffer.u_cell (2.46, 280.53)
    VDD middle    3.21 mV  0.458%  clkbuf_3_2__f__04313_ (14.20, 65.07)

With a band of 1.4 um in the settings the grid takes five pairs, the first
1.488 um from the west edge and the last ending 1.548 um from the east
edge. The floorplan check still finds no supply shape on M3 or M4 within
the band.

Setup. The routed repair of run T8a stopped at -85.6 ps with a third of the
core free, and its log gave the reason::

    [INFO RSZ-9933] Room was not short (1790 um^2 free, 35.0 % of the cells):
    further steps gained less than they cost (rows marked x). At this slack
    1 % of the period is worth 1.4 % of area.

The repair's price of speed is a setting of the layout tool, which now
stands in its hook file at 20, the middle of the range that the tool
advises for a core with room. Every repair of the flow uses it, at both
levels.

3. Before and after
===================

The table gives the flow's own timer at SS for setup and at FF for hold.
Overflow is the count of edges over the adjusted capacity after repair, and
every run had free tracks on each of them. No run left a router marker.

=====  ========  ========  ========  ========  ======  =======  ===========
Run    GR WNS    Final     Final     Hold FF   Edges   Cells    SLVT share
                 WNS       TNS                 over
=====  ========  ========  ========  ========  ======  =======  ===========
T6     -39.4     -40.3     -1,558    +4.0      1       37,485   16.4%
T8a    -61.8     -86.1     -6,793    +5.5      2       37,613   13.8%
T8b    -72.2     -54.3     -2,998    +6.6      38      37,342   15.6%
T8c    -87.0     -8.2      -19.9     +5.3      40      38,726   25.3%
T8d    -20.6     -22.1     -504      +5.4      14      38,535   26.1%
T8e    -25.6     n/a       n/a       n/a       84      n/a      n/a
=====  ========  ========  ========  ========  ======  =======  ===========

The grid alone (T8a) cost timing, and the repair price recovered it and more
(T8c), mostly in the routed repair, which took the worst slack from -19.7 ps
after detailed routing to -8.1 ps. The shorter port budgets helped the
default repair (T8b against T8a) and changed little once the price was
raised (T8e was -17.8 ps after detailed routing against -19.7 ps for T8c),
so they were not kept. Run T8e was stopped after detailed routing. Run T8a
also missed the SRAM clock lead (35.7 ps at FF on ``row_clk[2]``), and the
final stage stopped on it. The price spends area and SLVT cells: run T8c has
1,241 cells and 8.9 points of SLVT share more than run T6, within the
specification's 28%.

4. Sign-off
===========

On run T8c, the sign-off command's partial runs ``--only
slack,electrical,parasitics`` and ``--only ir`` passed every item but the
pending rows, which then had nothing left to cover and were removed::

    PASS  parasitics   3 of 3 items passed, 635 s
    PASS  electrical   19 of 19 items passed, 635 s
    slack setup/func/SS   0.009079 ns, u_select.select_valid$_DFFE_PP_/QN to g_port[2].u_port.row_addr[1]$_DFF_P_/D
    slack output_setup/func/SS   0.02036 ns, u_reduce.res_mask[62]$_DFF_P_/QN to res_mask[62]
    slack hold/func/FF    0.001961 ns, link_up[118]$_DFFE_PP_/QN to u_reduce.low0[120]$_DFF_P_/SI
    ir drop/VDD 0.45071 % (at most 0.7), 3.15 mV at _28040_ (26.703, 170.91)
    ir drop/VSS 0.42543 % (at most 0.7), 2.98 mV at _49639_ (16.389, 69.66)

The same figures stand in bist and, at half the period, in shift. The
configuration inputs that missed in run T6 now have 85 ps at TT and pass at
SS. Hold at FF has 2 ps of margin, on a scan input, which flat timing of
both levels can read a few ps worse.

=================================  ===============  ===============
Figure                             T6 (sign-off)    T8c (sign-off)
=================================  ===============  ===============
Setup at SS                        -22.7 ps         +9.1 ps
Output setup at SS                 -5.9 ps          +20.4 ps
Hold at FF                         +2.2 ps          +2.0 ps
Static drop VDD / VSS              0.744 / 0.744%   0.451 / 0.425%
SRAM clock lead at FF              42.4 to 56.9 ps  54.0 to 73.1 ps
Port register skew SS / FF         28.1 / 17.3 ps   15.5 / 11.0 ps
=================================  ===============  ===============

5. Congestion along the long edges
==================================

The global route's guides of run T8c were counted per gcell against each
layer's tracks, in 3 um bands along the long edges and in the middle. M4,
on which the row bus enters, stays under half full in the edge bands.

=====  ===============  ===============  ===============
Layer  West band        Middle           East band
=====  ===============  ===============  ===============
M1     39%, most 107%   44%, most 126%   40%, most 120%
M2     37%, most 114%   64%, most 152%   39%, most 133%
M3     83%, most 139%   97%, most 158%   88%, most 164%
M4     39%, most 109%   61%, most 135%   41%, most 126%
M5     70%, most 126%   80%, most 135%   76%, most 152%
M6     22%, most 90%    34%, most 90%    23%, most 79%
=====  ===============  ===============  ===============

6. Not checked here
===================

These are partial runs. The whole sign-off of the tile, DRC, LVS and
antennas among it, runs in ``make signoff`` and has its own record. Run T8c
was built at 7 threads, so the flow's default thread count is now 7.
