.. ==========================================================================
.. tile-02-signoff-timing.rst   tile routed and timed
.. ==========================================================================

===================================
Tile run 2: routed, timing met
===================================

1. Run
======

The tile RTL after the fixes of run 1 (commit ab6943b, with c50988d) was taken
to GDS with ``make tile-final tile-views`` (flow of commit fa6e6e4) and timed
with ``signoff run signoff/reach_tile.toml --only slack,electrical,clocks``.
Power and static drop came from ``--only power,ir`` on the same layout.

2. Before and after
===================

The table compares the routed figures of the RTL before and after the fixes.

=======================  ==========  ==========
Figure                   Before      After
=======================  ==========  ==========
Global route, repaired   -21.8 ps    +12.3 ps
Detailed route           -24.0 ps    +16.7 ps
Sign-off setup (SS)      n/a         +30.1 ps
Sign-off hold (FF)       -2.7 ps     +6.4 ps
Sign-off hold (SS)       n/a         +21.8 ps
=======================  ==========  ==========

The final tile holds 35,013 cells (11.3% SLVT) on a 79.5 x 283.0 um die at
62.2% starting utilization. The router left no marker. Clock-pin slew at TT is
29.1 ps (limit 60), port registers lie 17.7 ps from the mean arrival (limit 37
ps), and the SRAMs are clocked 37.6 ps ahead of the flops at FF and 58.5 ps at
SS.

Power at the workload is 50.4 mW per tile, 37.8 mW of it in the SRAMs, and the
static drop is 0.565% (3.96 mV) against the tile's share of 0.7%. The SRAM
figures rest on its typical-only view and are estimates.

3. Causes and fixes along the way
=================================

* Stacked SRAMs that abutted, or stood one M4 pitch apart, left four M4 spacing
  markers at the upper macros. Two pitches (0.096 um) removed them.
* One buffer per SRAM hung on the root net saw 340 ps of input slew. Each SRAM
  now gets a chain of three BUFx8, and up to four delay buffers ahead of the
  register tree give the SRAMs their lead.
* 2,899 hold buffers were inserted, one of them on an SRAM input. Most pad the
  repair's 5 ps margin and are the first place to look for area.

4. Not checked in this run
==========================

DRC, LVS, antennas, routing and gate-level simulation were left to the whole
sign-off run. The kit has no GDS for ``fakeram_256x128``, so its cell is empty
in the tile's GDS.
