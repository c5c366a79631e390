.. ==========================================================================
.. integration.rst   Saluzzo-RE notes for chip integration
.. ==========================================================================

=================================
Saluzzo-RE integration notes
=================================

Saluzzo-RE is delivered as the hardened block ``reach_engine``, a 2:1
rectangle of 665.28 x 332.64 um (top run P5) that contains eight hardened
tiles ``reach_tile`` of 29.268 x 282.96 um and 48 SRAMs
(``fakeram_256x128``), six beside each tile. It runs at 1.35 GHz at SS
(0.63 V, 100 C). The block is not signed off, and its open items stand in
the repository's README.
The behaviour at the ports and the register map are given in the Saluzzo-RE
interface. The floorplan and budgets are derived in the Saluzzo-RE
specification.


1. Ports
========

The ports are placed by edge as follows. Every port on ``clk`` is registered
next to its pin inside the block.

==================  ======  ==========  =====  ==========================================
Group               Edge    Layers      Pins   Ports
==================  ======  ==========  =====  ==========================================
update bus          west    M4, M6      93     ``upd_valid[3:0]``, ``upd_dest[43:0]``, ``upd_link[27:0]``, ``upd_count[15:0]`` in, ``upd_ready`` out
result bus          east    M4, M6      576    ``res_valid[3:0]``, ``res_dest[43:0]``, ``res_min[15:0]``, ``res_mask[511:0]`` out
register ring       south   M5          36     ``ring_clk``, ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data[15:0]`` in, ``ring_out_valid``, ``ring_out_data[15:0]`` out
test                south   M5          37     ``test_mode``, ``test_mbist``, ``scan_en``, ``scan_in[16:0]`` in, ``scan_out[16:0]`` out
clock and reset     south   M5          2      ``clk``, ``rst_n`` in, at the centre of the edge
supply              die     M9          2      ``VDD``, ``VSS`` (section 5)
==================  ======  ==========  =====  ==========================================

The update and result pins lie within the bottom 45 um of the west and east
edges, next to the block's strip of top-level logic. The ring and test-mode
pins stand beside ``clk`` and ``rst_n``, and the scan pins are spread along
the south edge.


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

``test_mode`` and ``scan_en`` are static in every mode except scan shift, and
``test_mbist`` selects memory BIST. The three modes are set as below. The
top's SDC file of each mode holds the settings of ``test_mode``, ``scan_en``
and ``scan_in`` by case analysis, and times ``test_mbist`` as an asynchronous
input in every mode (section 4).

========  =============  ===========  ==============  ===========
Mode      ``test_mode``  ``scan_en``  ``test_mbist``  ``scan_in``
========  =============  ===========  ==============  ===========
func      0              0            0               0
shift     1              1            0               free
bist      0              0            1               0
========  =============  ===========  ==============  ===========

``test_mode`` bypasses the reset synchronizers, so that the tester drives the
resets straight from the pins. ``scan_en`` also opens every clock gate. In
shift mode ``scan_in`` and ``scan_out`` belong to the 10 ns shift clock, and
chain 16 is clocked by ``ring_clk`` while chains 0 to 15 are clocked by
``clk``. Memory BIST is started and read through the register ring while
``test_mbist`` is high. In that mode ``upd_ready`` and ``res_valid`` are low,
and when ``test_mbist`` falls the block initialises its table again, as after
a core reset.

``test_mbist`` is asynchronous to both clocks. It may be driven by the tester,
or by a register on any clock, and may change at any time. A pulse of any
length that a ``clk`` edge samples high discards the queued updates and
initialises the tables. ``upd_ready`` is low from the third ``clk`` edge after
the pin rises, and rises again between 256 P and 256 P + 20 cycles after it
falls (the Saluzzo-RE interface, section 6.2).

Test software may stop a running BIST by lowering ``test_mbist``. Every read
of the stopped run is compared, so the fail bits and ``STATUS.bist_fail``
name exactly the SRAMs that returned a wrong word before the stop, and read 0
on sound memory. ``STATUS.bist_done`` stays 0. The fail bits hold until the
next BIST start or a core reset, so they can be read after ``test_mbist`` has
fallen or after it has risen again.

The tile's constraints have ``clk`` alone as a primary clock, at 0.740 ns in
func and bist and 10 ns in shift, and ``scan_en`` as their only case setting
(0 in func and bist, 1 in shift). Each ``row_clk[m]`` output carries the
generated clock ``row_clk_m``, a copy of ``clk`` that clocks SRAM m of the
tile's unit.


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
both          in, out    100 ps          ``scan_in``, ``scan_out``, on the clock of their chain
============  =========  ==============  =================================================

The scan budget is small because the flow times the scan pins at the
functional period. ``rst_n`` and ``ring_rst_n`` must reach the block within
one period of their own clock, with no hold check. ``test_mbist`` passes a
two-flop synchronizer, and the block's constraints bound the path from the
pin to its first stage to one ``clk`` period, with no hold check, so the chip
need not time the pin against any clock. ``test_mode`` is static and is not
timed. The link receivers sit at the die edge beside the
west side of the block.


5. Power
========

The block's supply pins are its M9 straps, 1.44 um wide, in VDD and VSS
pairs every 5 um across the whole die. They are fed by a bump array of one
site every 50 um, 13 columns by 7 rows centred on the die, with 46 VDD and 45
VSS sites in a checkerboard. M8 carries the block's own mesh below them. The
block uses signal routing on M1 to M7 only, so M8 and M9 above it carry
nothing but its own power.

The block is designed to a static drop of 3% per rail at 1.25 times the power
of its power-virus testbench run. At 1.0 times that power this is 2.4%,
shared as 1.7% on the top-level grid and 0.7% inside each tile. The measured
figures are given below, at 1.0 times virus power on the TT corner, whose
0.7 V supply the drop is counted from.

=================================  ======  ============================  ==========
Figure                             Limit   Measured                      Run
=================================  ======  ============================  ==========
Block power, virus workload        none    416.3 mW (estimate)           S23
Tile power, virus workload         none    13.36 mW                      T15
Top drop, VDD                      1.7%    1.00%, 7.01 mV (estimate)     S23
Top drop, VSS                      1.7%    1.03%, 7.20 mV (estimate)     S23
Tile drop, VDD                     0.7%    0.451%, 3.16 mV               T15
Tile drop, VSS                     0.7%    0.425%, 2.98 mV               T15
Sum at 1.25 times, VDD             3%      1.82% (estimate)              R5
Sum at 1.25 times, VSS             3%      1.82% (estimate)              R5
=================================  ======  ============================  ==========

The sums are those of ``make check-ir``, which adds the worst drop of each
rail at the two levels and scales it by 1.25. The block's power counts each
tile at the power of its own run and each SRAM at the power of its typical
view plus 2.5 mW, about 6.3 mW (estimate), which is more than the 2.5 mW
that the statement of work gives.

The IR analysis takes every bump as an ideal source. The chip's grid and
package must bring VDD and VSS to all 91 sites and carry the block's current
there, and any drop that they add comes on top of the block's own.


6. Hand-off set
===============

``make handoff`` builds both levels through their final stage and views,
writes the parasitics and constraints below, and collects every file in
``build/handoff/``, one folder per level. The files of each level are given
below, where ``LEVEL`` stands for ``reach_engine`` or ``reach_tile``.

========================  ===============  ===========================================================
File                      Corner or mode   Content
========================  ===============  ===========================================================
``LEVEL.gds``             all              routed layout, the top with the eight tiles' GDS merged in
``LEVEL.def``             all              routed layout, with the tiles and SRAMs as macros in the top
``LEVEL.lef``             all              abstract, with every layer that the level uses blocked
``LEVEL.v``               all              netlist without fill and tap cells
``LEVEL_CORNER.lib``      ss, tt, ff       timing view of the routed layout in func mode
``LEVEL_CORNER.spef``     ss, tt, ff       parasitics of the level's own nets, the top's outside the tiles
``LEVEL_MODE.sdc``        func, shift,     constraints of the mode, standing alone
                          bist
``manifest.rst``                           size, SHA-256, commit and sign-off run of every file
========================  ===============  ===========================================================

The kit ships one extraction rule set (``rcx_patterns.rules``) with a single
model, so every corner gets the same RC. Each level is therefore extracted
once from its final database, and the same parasitics are written under the
name of each corner. The three SPEF files of a level are identical, and the
manifest says so. The timing views were written from the final stage's own
extraction with the same rules.

The mode files in the repository source a shared file and a procedure of the
sign-off command that picks the register nearest the mean clock arrival as
the reference of every port budget. Each hand-off SDC file is written from a
session that has read the final database, the level's ss and ff SPEF and the
mode file, so it names that register and sources nothing. Its first lines
name the files that it was written from. Times are in ps and capacitances in
fF. Read alone, each of the six files gave the same worst setup and hold
slack at ss and ff as its mode file on the flow's timer.

The manifest lists every file with its size and SHA-256. It also gives the
commit and tree state of the make call that built the file, which make
records beside each view when it builds it, and the verdict and date of the
level's sign-off run, with whether that run judged the DEF of the set. A file
built before make kept such records shows the commit as unknown. The set
fails to build, and has no manifest, when any file or record is missing or
empty, or when a sign-off report cannot be read.

The top's GDS contains the tile's GDS, so it alone is the whole block. The
tile's files serve timing and the checks that read the tile as a macro. The
kit has no layout of the SRAM, so each of the 48 SRAMs is an empty cell of
its name in the top's GDS, and its views (LEF and typical Liberty) are the
kit's.

Chip timing can read the top's Liberty at each corner, or the top's netlist
and SPEF with the tile's Liberty and the SRAM's typical Liberty. The tile's
Liberty arcs count from the tile's ``clk`` pin, so they include the tile's
own clock latency. It also carries the clock arc from ``clk`` to each
``row_clk`` port, which clocks one SRAM, and the arcs of the row-bus ports,
so chip timing reaches every SRAM through its tile. The SRAMs take no clock
from the chip's tree.

The SRAM has a typical-only timing view, which the block's timing derates by
10% either way. The Liberty figures for paths through an SRAM, the block's
power and the top's drop in section 5 are therefore estimates.

The set of release 1.5 was built from the layouts of ``make signoff`` run
R7, and its manifest names run T19 for the tile and run S32 for the top,
both SIGNOFF PASS, as having judged its DEF files.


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


8. Layout of the levels
=======================

The tile is the routed tile of release 1.3 with a functional ECO (``eco/``):
twelve cells added and six removed beside the six ``check_ready`` registers,
with their wires. Its pins, outline and abstract are those of release 1.3,
and its LEF is equal byte for byte. The top is a new layout run on that
tile, with the ``test_mbist`` synchronizer, the held ``bist_mode`` and the
new ready term of the Saluzzo-RE specification, section 3.7. Its floorplan,
pins, die and macro places are those of the earlier releases, and its
netlist, DEF, SPEF, GDS and Liberty are new. The files that change for chip
integration against release 1.4 are listed below.

==================  ===========================================================
View                Change
==================  ===========================================================
top netlist         the synchronizer, the hold counter, the ready term, and
                    the placement, tree and repair of a new layout run
top DEF, GDS, SPEF  new layout run, same pins and outline
top Liberty         written again from the new layout
top LEF             written again, with the same pins and outline
top SDC             ``test_mbist`` timed as an asynchronous input in every
                    mode, in place of case analysis
tile views          unchanged
==================  ===========================================================
