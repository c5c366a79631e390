.. ==========================================================================
.. integration.rst   Saluzzo-RE notes for chip integration
.. ==========================================================================

=================================
Saluzzo-RE integration notes
=================================

Saluzzo-RE is delivered as the hardened block ``reach_engine``, a 2:1
rectangle of at most 666 x 333 um that contains eight hardened tiles
``reach_tile`` and 48 SRAMs (``fakeram_256x128``), six beside each tile. It
runs at 1.35 GHz at SS (0.63 V, 100 C).
The behaviour at the ports and the register map are given in the Saluzzo-RE
interface. The floorplan and budgets are derived in the Saluzzo-RE
specification.


1. Ports
========

The ports are placed by edge as follows. Every port on ``clk`` is registered
next to its pin inside the block.

==================  ======  =====  ==========================================
Group               Edge    Pins   Ports
==================  ======  =====  ==========================================
update bus          west    93     ``upd_valid[3:0]``, ``upd_dest[43:0]``, ``upd_link[27:0]``, ``upd_count[15:0]`` in, ``upd_ready`` out
result bus          east    576    ``res_valid[3:0]``, ``res_dest[43:0]``, ``res_min[15:0]``, ``res_mask[511:0]`` out
register ring       south   36     ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[15:0]`` in, ``ring_out_valid``, ``ring_out_data[15:0]`` out
test                south   37     ``test_mode``, ``test_mbist``, ``scan_en``, ``scan_in[16:0]`` in, ``scan_out[16:0]`` out
clock and reset     south   2      ``clk``, ``rst_n`` in, at the centre of the edge
==================  ======  =====  ==========================================

The update and result pins lie within the bottom 45 um of the west and east
edges, next to the block's strip of top-level logic.


2. Clocks and resets
====================

The block has two clocks, asynchronous to each other. Their periods in each
mode are given below.

==============  ==========  ==========  ==============================
Clock           func        bist        shift
==============  ==========  ==========  ==============================
``clk``         0.740 ns    0.740 ns    10.0 ns
``ring_clk``    5.0 ns      5.0 ns      10.0 ns
==============  ==========  ==========  ==============================

Both resets are active low and asynchronous at the pins. Each is synchronized
inside the block, so both clocks must run while either reset is low. The
minimum lengths are given below.

=================  ===============  ===========================================
Reset              Minimum low      Resets
=================  ===============  ===========================================
``rst_n``          25 ns            the core domain, the tiles and memory BIST
``ring_rst_n``     25 ns            the register ring node and its registers
=================  ===============  ===========================================

Either reset can be applied alone, at any time, and the other domain keeps
running. Note that after a core reset the block takes no updates until every
tile has initialised its table, about 530 cycles of ``clk`` after ``rst_n``
rises.


3. Modes and test pins
======================

The test pins are static in every mode except scan shift. The three modes are
set as follows.

========  =============  ===========  ==============
Mode      ``test_mode``  ``scan_en``  ``test_mbist``
========  =============  ===========  ==============
func      0              0            0
shift     1              1            0
bist      0              0            1
========  =============  ===========  ==============

``test_mode`` bypasses the reset synchronizers, so that the tester drives the
resets straight from the pins. ``scan_en`` also opens every clock gate. In
shift mode ``scan_in`` and ``scan_out`` belong to the 10 ns shift clock, and
chain 16 is clocked by ``ring_clk`` while chains 0 to 15 are clocked by
``clk``. Memory BIST is started and read through the register ring while
``test_mbist`` is high. In that mode ``upd_ready`` and ``res_valid`` are low,
and when ``test_mbist`` falls the block initialises its table again, as after
a core reset.


4. Port timing
==============

Every budget is counted from the mean clock arrival at the block's own
registers, not from the clock pin. The chip's clock tree must therefore
allow for the block's internal clock latency, which chip timing finds from
the top's netlist and parasitics (section 6). The budgets are given below.

============  =========  ==============  =================================================
Clock         Direction  External delay  Ports
============  =========  ==============  =================================================
``clk``       in         480 ps          ``upd_valid``, ``upd_dest``, ``upd_link``, ``upd_count``
``clk``       out        480 ps          ``upd_ready``
``clk``       out        300 ps          ``res_valid``, ``res_dest``, ``res_min``, ``res_mask``
``ring_clk``  in         2.5 ns (50%)    ``ring_in_valid``, ``ring_in_data``
``ring_clk``  out        2.5 ns (50%)    ``ring_out_valid``, ``ring_out_data``
============  =========  ==============  =================================================

The test pins are static and are not timed in function. The link receivers
sit at the die edge beside the west side of the block.


5. Power
========

The block's grid runs on M8 and M9 and is fed by a VDD and VSS bump array at
50 um pitch over the whole block. The bumps are the sources of the block's IR
analysis, so the drop in the package and above the bumps belongs to the chip.

The block is designed to a static drop of 3% per rail at 1.25 times the power
of its power-virus testbench run. At 1.0 times that power this is 2.4%, shared as
1.7% on the top-level grid and 0.7% inside each tile. The SRAMs are fed by the
top's grid alone. Each is counted at the power of its own view plus 2.5 mW,
about 6.3 mW (estimate), which is more than the 2.5 mW that the statement of
work gives. The block uses signal routing on M1 to M7 only, so M8 and M9 above
it carry nothing but its own power.


6. Hand-off views
=================

``make handoff`` builds both levels through their final stage and the tile's
views, and then collects the files below under ``build/handoff/``. The top's
GDS contains the tile's GDS, so it alone is the whole block. The tile's files
are there for timing and for checks that read the tile as a macro.

===============  =============================================  =============================================
File             In ``reach_tile/``                             In ``reach_engine/``
===============  =============================================  =============================================
``final.gds``    routed tile                                    routed block, with the eight tiles merged in
``final.def``    routed tile                                    routed top, with the tiles and SRAMs as macros
``final.v``      netlist of the tile                            netlist of the top, with the tiles and SRAMs as macros
``final.spef``   parasitics of the tile                         parasitics of the top, outside the tiles
LEF              ``reach_tile.lef``, the tile's abstract        none
Liberty          ``reach_tile_CORNER.lib`` for ss, tt and ff    none
``sdc/``         mode files and ``common.sdc``                  mode files and ``interfaces.sdc``
===============  =============================================  =============================================

The mode files are ``func.sdc``, ``shift.sdc`` and ``bist.sdc``. The kit has
no layout of the SRAM, so each of the 48 SRAMs is an empty cell of its name in
the top's GDS, and its views (LEF and typical Liberty) are the kit's.

The block has no abstract or timing view of its own. Chip timing reads the
top's netlist and parasitics with the tile's Liberty at each corner and the
SRAM's typical Liberty, and the chip's floorplan takes the block's outline and pins from
the top's DEF. The tile's Liberty is written from its routed layout, one
corner at a time, and its arcs count from the tile's ``clk`` pin, so they
include the tile's own clock latency. It also carries the clock arc from
``clk`` to each ``row_clk`` port, which clocks one SRAM, and the arcs of the
row-bus ports, so chip timing reaches every SRAM through its tile. The SRAMs
take no clock from the chip's tree. Each level has one parasitics file,
extracted with the kit's rules.

Each mode file is read alone and brings in its level's shared file. The
tile's mode files name ``common.sdc`` by its path from the top of the
repository. Both levels also source the sign-off command's SDC procedures
from their installed location, for the port budgets counted from the mean
clock arrival. Both files must be found where the constraints are read.

The SRAM has a typical-only timing view, which the block's timing derates.
The Liberty figures for paths through an SRAM are therefore estimates. No
hand-off set has yet been built from a signed-off layout.


7. Tie and drive
================

The integrator must tie or drive the block's inputs as follows:

* ``clk`` and ``ring_clk`` must run whenever a reset is applied.
* ``rst_n`` and ``ring_rst_n`` must be held low for at least 25 ns.
* ``test_mode``, ``scan_en`` and ``test_mbist`` are tied or driven low in
  function.
* ``scan_in`` is driven by the tester or tied low, and ``scan_out`` can be left
  unconnected in function.
* ``ring_in_valid`` and ``ring_in_data`` come from the previous node of the
  register ring, and ``ring_out_*`` go to the next. Without a ring,
  ``ring_in_valid`` must be tied low.
* The result bus has no ready, so its receiver must take a result on every
  lane in every cycle.
