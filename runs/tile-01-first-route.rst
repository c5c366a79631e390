.. ==========================================================================
.. tile-01-first-route.rst   first tile route, merge stage short
.. ==========================================================================

==========================================
Tile run 1: first route, merge stage short
==========================================

1. Run
======

The first full-size tile (128 lanes) was synthesized and taken through
floorplan, scan, power grid, placement, clock tree and global route on the
first tile RTL (commit 82cbdb5 with the flow of commit 743bb40). Figures come
from ``make tile-global_route``.

2. Result
=========

Placement met the stage target, but global route with repair missed it.

=================  ======  =========  ==========  ============
Stage              Cells   WNS (ps)   TNS (ps)    Utilization
=================  ======  =========  ==========  ============
Synthesis          28,900  n/a        n/a         n/a
Placed             33,338  +18.2      0           62.4%
Clock tree         34,346  +3.1       0           n/a
Global route       37,402  -53.9      -20,163     n/a
=================  ======  =========  ==========  ============

The global router left no real overflow (2,650 gcell edges over the 25%
reduced capacity, all with free tracks).

3. Failing paths
================

The worst path ran from a queue entry's count field to the write-back
register::

    u_queue.count[13] -> 5 buffer levels (about 280 ps at SS)
      -> AO32 AO331 OR4 OR4 OA21 AO32 OA331 OA331 NAND2 (about 340 ps)
      -> write_data[699]                               slack -53.9 ps

Each queue field was broadcast to all 128 lanes and then selected by a
24-entry newest-match in the same cycle. Three other groups followed it: the
sticky BIST fail flop beside each SRAM drove a south-edge pin 250 um away
(-106 ps before repair), the credit counter added a 24-bit popcount and the
accumulate in one cycle (-61 ps in a trial placement), and the pass settings
fanned out to 128 lanes through about 415 ps of buffering.

4. Fix
======

The RTL was changed, with the pipeline edges and the behaviour at the ports
kept as they were (commits f82d15f, e7510ba, 583436e, 712868e, ab6943b):

* a per-lane hit and count register loads at E2 from the claimed queue
  entries, so E3 holds only the lane logic;
* the claimed-entry count is registered at E2 and added when the pass frees
  its entries;
* ``bist_fail`` leaves the tile through a register in the interface band;
* every group of 16 lanes holds its own copy of the pass settings;
* each reduce step finds which of the counts 0, 1 and 2 are present with three
  parallel ORs.

Trial synthesis moved from -58.4 ps to -36.2 ps of ideal-clock slack and from
3,580 to 4,298 registers. Run 2 records the routed result.
