.. ==========================================================================
.. interface.rst   Saluzzo-RE ports, registers and behaviour
.. ==========================================================================

=============================
Saluzzo-RE interface
=============================

Saluzzo-RE keeps the reachability table of a fabric element chip. For each of
2,048 destinations and each of 128 fabric links it holds the number of fabric
stages over which the link reaches the destination, and it publishes for every
destination the smallest count and the mask of the links that achieve it. This
document gives what is seen at the ports of the top level ``reach_engine`` and
of its tile ``reach_tile``, and the registers of the register ring, fully
enough to verify from. Figures are for ``LANES`` = 128 unless a formula is given.

1. Clocks and resets
====================

1.1 Clocks
----------

The block has two clocks, which are asynchronous to each other.

=============  ==========  =============  ==========================================
Port           Function    Scan shift     Notes
=============  ==========  =============  ==========================================
``clk``        0.740 ns    10.0 ns        core clock, every port of sections 2 and 3
``ring_clk``   5.0 ns      10.0 ns        register ring clock, section 4
=============  ==========  =============  ==========================================

All registers sample on the rising edge. Either clock may stop while no reset
is applied. The other domain keeps running, and a transfer between them
completes after the restart.

1.2 Resets
----------

Both resets are active low and may change at any time relative to either clock.
Each passes a two-flop synchronizer in its own clock domain, so both clocks must
run while a reset is applied.

=================  =======================================================
Reset              Minimum length
=================  =======================================================
``rst_n``          low for at least 25 ns, with both clocks running
``ring_rst_n``     low for at least 25 ns, with both clocks running
=================  =======================================================

25 ns is five ring periods and 33 core periods. It covers the synchronizers of
both domains and a full request and acknowledge cycle of each handshake in
section 5, so a handshake that a reset cuts is back at rest when the reset ends.

A core reset alone (``rst_n``) does the following:

* ``upd_ready`` and every ``res_valid`` bit are low from the third ``clk`` edge
  after ``rst_n`` falls (two synchronizer stages and the port register) until the table has been initialised again (section 3.5).
  Updates queued or in flight are discarded.
* The register ring keeps running. Ring accesses during a core reset are served
  as at any other time. Writes are held in the ring registers and reach the core
  after the reset ends (section 5.1). Status registers keep their last value
  until the first status transfer after the reset.
* The BIST state is cleared. ``STATUS.bist_done`` and the fail bits read 0 after
  the first status transfer that follows the reset.

A ring reset alone (``ring_rst_n``) does the following:

* ``ring_out_valid`` is low from the third ``ring_clk`` edge after
  ``ring_rst_n`` falls until the reset ends, and words arriving on the ring
  during the reset are neither acted on nor forwarded.
* The ring reset ends at the third ``ring_clk`` edge after ``ring_rst_n``
  rises. A word sampled at that edge or earlier is dropped, and
  ``ring_in_valid`` low at that edge counts as the cycle that the node must
  see low. After the reset the node ignores ``ring_in_valid`` until it has
  seen it low for one cycle, so the rest of a frame cut by the reset is
  dropped.
* Every ring register returns to its reset value, and the reset values are sent
  to the core as a new configuration (section 5.1).
* The core keeps running. Updates and results continue, with the old
  configuration until the defaults arrive.

No port accepts a transfer while the logic behind it is in reset.

2. Update bus
=============

2.1 Ports
---------

The update bus has four lanes and one ready. It sits on the west edge.

==================  ====  =====  =================================================
Port                Dir   Width  Description
==================  ====  =====  =================================================
``upd_valid``       in    4      lane l carries an update
``upd_dest``        in    44     lane l destination in bits 11l+10 to 11l
``upd_link``        in    28     lane l link in bits 7l+6 to 7l
``upd_count``       in    16     lane l stage count in bits 4l+3 to 4l
``upd_ready``       out   1      the block takes every valid lane at the next edge
==================  ====  =====  =================================================

A lane transfers when its ``upd_valid`` bit and ``upd_ready`` are both high at a
rising edge of ``clk``. The four lanes share the ready. Lanes whose valid bit is
low are ignored, and any combination of valid bits may be used.

2.2 Meaning of an update
------------------------

An update (d, j, c) sets the stored count of link j for destination d to c and
clears its age. A count of 15 marks link j as not reaching d. Destination bits
10 to 8 select the tile and bits 7 to 0 the row inside it.

Updates to one entry (the same destination and link) take effect in the order
in which they were accepted. Within one edge a higher lane number is newer, so
of two updates to one entry taken at the same edge, the one on the higher lane
wins. Updates to different entries are independent.

2.3 Flow control
----------------

``upd_ready`` comes straight from a register. After a core reset it is low
until every tile has initialised its table. While streaming it stays high as
long as every tile can still take four more updates, counted with the updates
already accepted but not yet queued. No accepted update is lost or merged
twice, whatever the destinations. Once every accepted update has been
reflected in a result and none has been accepted for 32 cycles,
``upd_ready`` is high. A pulse on ``test_mbist`` closes ``upd_ready`` as
section 6.2 gives.

Each tile queues up to 24 updates and merges all queued updates for a row in
one pass over it. With distinct destinations on every lane, the block takes a
sustained 8(N-1)/(N P) updates a cycle, where N is ``CONTROL.sweep_share`` and
P the tile's period of section 3.2: 3.5 a cycle at 128 lanes and the reset
value of 8. When every update goes to one tile, each to a row of its own, the
block takes (N-1)/(N P) updates a cycle. With one destination a cycle spread
over the tiles, as in the workload run, updates are taken at four a cycle. The
rate for other traffic that shares destinations is not specified.

Every accepted update is reflected in a result within 50 P + 100 cycles (200
at 128 lanes), provided the core is not reset and ``test_mbist`` stays low.

3. Result bus and table function
================================

3.1 Ports
---------

The result bus has four lanes and no ready. It sits on the east edge.

==================  ====  =====  =================================================
Port                Dir   Width  Description
==================  ====  =====  =================================================
``res_valid``       out   4      lane k carries a result
``res_dest``        out   44     lane k destination in bits 11k+10 to 11k
``res_min``         out   16     lane k minimum count in bits 4k+3 to 4k
``res_mask``        out   512    lane k eligible-link mask in bits 128k+127 to 128k
==================  ====  =====  =================================================

Lane k carries the results of tiles 2k and 2k+1, which own destinations
512k to 512k+511. Every result is delivered, one cycle after another, with no
back-pressure. All outputs come straight from registers.

3.2 Passes
----------

Each tile owns 256 destinations, one row each. The tile processes one row per
pass and starts a pass once every P = 128/L + 1 cycles, where L is ``LANES``, so
P is 2 at 128 lanes. A pass does the following, in order.

1. Every queued update for the row is merged. The newest update to a link sets
   its count and clears its age.
2. On an ageing sweep pass, every entry that was not updated in this pass and
   whose count is not 15 has its age incremented, saturating at 3. An entry that
   reaches age 3 has its count set to 15.
3. Every count above ``CONTROL.stage_limit`` is set to 15.
4. The row is written back.
5. The effective count of a link is its count, or 15 where the link is down in
   ``LINK_UP``. The minimum is taken over the effective counts. The mask has bit
   j set where link j's effective count equals the minimum, and is zero when the
   minimum is 15.
6. The result (destination, minimum, mask) is sent on the result bus.

Steps 3 and 5 use the configuration held by the tile when it carries out step 1,
so a configuration change takes effect between passes, never within one. The
five configuration words of one transfer reach a tile on consecutive cycles, so
when one transfer changes several registers, a pass can see some of the changes
and not yet the others. Each register on its own is always seen whole. Down
links keep their stored counts.

3.3 Row selection
-----------------

At each slot the tile takes, in order of preference:

1. the sweep row, when updates are queued and the last N-1 passes were all
   update passes that did not take the sweep row (N is the
   ``CONTROL.sweep_share`` that the tile holds when it selects the row);
2. the row of the oldest queued update whose row is not in flight;
3. the sweep row;
4. nothing, and the slot passes with no result.

A row is in flight from its selection until it has been written back, and is
never selected again before then. A pass that takes the sweep row, for whatever
reason, is a sweep pass: it ages on an ageing sweep and advances the sweep
pointer. The sweep pointer runs from row 0 to 255 and wraps. With no updates, a
tile sends a result for every row once every 256 P cycles, so the whole table
is published in 512 cycles at 128 lanes.

Sweeps are numbered from 1 after each table initialisation, in each tile. Sweep
s is an ageing sweep when ``CONTROL.age_shift`` is below 15 and s is a multiple
of 2 to the power ``age_shift``. ``age_shift`` = 15 turns ageing off.

3.4 Updates for a row in flight
-------------------------------

From the sixth ``clk`` edge after its acceptance an update is queued: it
counts for rule 2 of section 3.3 and is merged by the next pass selected over
its row. An update accepted while its row is in flight joins that pass if it
is accepted early enough, and otherwise stays queued for the next pass over
the row. Either way it is merged exactly once, and every result for the row
reflects a prefix, in acceptance order, of the updates to that row.

3.5 Table initialisation
------------------------

After a core reset, and when ``test_mbist`` falls, every tile writes every row
to count 15 and age 3 before it takes updates. This takes 256 P cycles and sends
no results. The first results after it are those of sweep 1, all with minimum
15 and an empty mask. ``upd_ready`` rises once every tile has finished,
between 256 P and 256 P + 20 ``clk`` cycles after ``rst_n`` rises or
``test_mbist`` falls.

4. Register ring
================

4.1 Ports
---------

The ring ports sit on the south edge and belong to ``ring_clk``.

===================  ====  =====  ================================================
Port                 Dir   Width  Description
===================  ====  =====  ================================================
``ring_in_valid``    in    1      a frame word is on ``ring_in_data``
``ring_in_data``     in    16     frame word
``ring_out_valid``   out   1      a frame word is on ``ring_out_data``
``ring_out_data``    out   16     frame word
===================  ====  =====  ================================================

4.2 Frames
----------

A frame is three words: a header, then the high and low halves of a 32-bit
data word. ``ring_in_valid`` is high for exactly the three words of a frame,
and frames are separated by at least one cycle with ``ring_in_valid`` low. A
header is accepted only in a cycle that follows one with ``ring_in_valid`` low.

The header has the following fields.

======  =============  ======================================================
Bits    Field          Meaning
======  =============  ======================================================
15:12   ``node``       ring node address; this block answers to 4'hA
11      ``write``      1 for a write, 0 for a read
10      ``done``       set by the node that served the frame
9       ``error``      set by the node for an unmapped register index
8       reserved       forwarded unchanged
7:0     ``index``      register index
======  =============  ======================================================

Every word taken in is forwarded with a fixed delay: a word sampled on
``ring_in_*`` at a ``ring_clk`` edge appears on ``ring_out_*`` after the third
edge that follows, and ``ring_out_valid`` follows ``ring_in_valid`` with the
same delay. Words are forwarded unchanged except in a frame that this node
serves.

The node serves a frame whose header has ``node`` = 4'hA and ``done`` = 0 and
which is exactly three words long. It forwards the header with ``done`` set,
and with ``error`` set where the index is unmapped. An ``error`` bit that
arrives set is kept. For a read it replaces the
two data words with the register's value (zero for an unmapped index). For a
write it forwards the data words unchanged and writes the register after the
third word. A frame that ends before its third word is forwarded as it came
and has no effect. A frame longer than three words is forwarded unchanged and
has no effect. A frame addressed to another node or already done is forwarded
unchanged.

4.3 Register map
----------------

The registers are 32 bits wide. Unlisted bits read 0 and ignore writes.

=====  ================  ======  ============  ===========================================
Index  Name              Access  Reset         Contents
=====  ================  ======  ============  ===========================================
0x00   ``ID``            RO      0x5245_0001   block identification
0x01   ``CONTROL``       RW      0x0000_08FE   see below
0x02   ``LINK_UP0``      RW      0xFFFF_FFFF   bit i: link i is up
0x03   ``LINK_UP1``      RW      0xFFFF_FFFF   bit i: link 32+i is up
0x04   ``LINK_UP2``      RW      0xFFFF_FFFF   bit i: link 64+i is up
0x05   ``LINK_UP3``      RW      0xFFFF_FFFF   bit i: link 96+i is up
0x06   ``BIST_CONTROL``  WO      0             bit 0 written as 1 starts memory BIST; reads 0
0x07   ``STATUS``        RO      0             see below
0x08   ``BIST_FAIL_LO``  RO      0             fail bits of SRAMs 0 to 31
0x09   ``BIST_FAIL_HI``  RO      0             bits 15:0: fail bits of SRAMs 32 to 47
0x0A   ``UPDATE_COUNT``  RO      0             updates accepted, modulo 2 to the 32
=====  ================  ======  ============  ===========================================

``CONTROL`` has the following fields.

======  =================  =====  ===============================================
Bits    Field              Reset  Meaning
======  =================  =====  ===============================================
3:0     ``stage_limit``    14     counts above it are set to 15
7:4     ``age_shift``      15     ageing sweep every 2^age_shift sweeps; 15 is off
12:8    ``sweep_share``    8      at least one pass in N is a sweep pass, 2 to 16
16      ``gate_force``     0      holds every clock gate of the pipeline open
======  =================  =====  ===============================================

A write of ``sweep_share`` below 2 stores 2, and above 16 stores 16.

``STATUS`` has the following fields.

======  =================  ================================================
Bits    Field              Meaning
======  =================  ================================================
0       ``config_synced``  the core holds the ring's current configuration
1       ``bist_busy``      memory BIST is running
2       ``bist_done``      memory BIST has finished since it was last started
3       ``bist_fail``      a fail bit is set
4       ``table_ready``    every tile has initialised its table; 0 from a
                           core reset or the rise of ``test_mbist`` until
                           the initialisation that follows
======  =================  ================================================

Fail bit 6t+m belongs to SRAM m of tile t (instance ``u_sram_<t>_<m>``). SRAM
m holds row bits 128m to 128m+127, so entries 0 to 63 lie in SRAMs 0 to 2 and entries 64 to 127 in
SRAMs 3 to 5.

Fields 1 to 4 of ``STATUS``, ``BIST_FAIL_*`` and ``UPDATE_COUNT`` are mirrors of
core state, refreshed by the status transfer of section 5.2 at least once
every 16 ring cycles, and a read returns core state at most 24 ring cycles
old while both clocks run and neither domain is in reset. ``config_synced``
is ring state: it falls at a write to a configuration register (``CONTROL``
to ``BIST_CONTROL``) and rises when the core has acknowledged the transfer
that carries that write. It also reads 0 from a core reset until the
configuration transfer that the core requests after it has been
acknowledged. A core reset clears ``UPDATE_COUNT``.

5. Clock-domain crossings
=========================

5.1 Configuration
-----------------

The configuration (``CONTROL``, ``LINK_UP0`` to ``LINK_UP3`` and a start request
for memory BIST) crosses from the ring to the core as held data with a
four-phase request and acknowledge, each through a two-flop synchronizer. The
ring takes a snapshot at the start of a transfer and holds it until the
acknowledge has been seen. A write during a transfer is sent by the next one.
After a ring reset the ring sends its reset values. After a core reset the
core raises a configuration request level that the ring answers with a full
transfer, and the core holds the request until the transfer has arrived. The
core starts no transfer and takes no acknowledge as new until it has seen the
synchronized acknowledge low. Until its first transfer after reset the core
uses the reset values of section 4.3.

A configuration transfer reaches the core within 10 ring cycles of the write
that started it, when no other transfer is in progress. Every result that
leaves the block 20 ``clk`` cycles or more after the transfer reaches the
core uses it. A BIST start request
rides in one snapshot. If a core reset falls between the core taking that
snapshot and the ring ending the transfer, the core takes the snapshot again
after the reset and BIST runs a second time, with the same result.

5.2 Status
----------

Status (the ``STATUS`` fields 1 to 4, the 48 fail bits and ``UPDATE_COUNT``)
crosses from the core to the ring the same way, as held data with a request and
acknowledge. The core starts a new transfer as soon as the previous one has
completed.

6. Test
=======

6.1 Ports
---------

``test_mode`` and ``scan_en`` are static in every mode but scan shift, where
``scan_in`` and ``scan_out`` belong to the shift clock. ``test_mbist`` is
asynchronous to both clocks and may change at any time (section 6.2).

===============  ====  =====  ==================================================
Port             Dir   Width  Description
===============  ====  =====  ==================================================
``test_mode``    in    1      scan test: reset synchronizers are bypassed
``test_mbist``   in    1      memory BIST mode, asynchronous
``scan_en``      in    1      scan shift enable, also opens every clock gate
``scan_in``      in    17     scan chain inputs
``scan_out``     out   17     scan chain outputs
===============  ====  =====  ==================================================

The three modes are set by the test pins as follows.

========  ==========  ============  =============  ===========  ==============
Mode      ``clk``     ``ring_clk``  ``test_mode``  ``scan_en``  ``test_mbist``
========  ==========  ============  =============  ===========  ==============
func      0.740 ns    5.0 ns        0              0            0
shift     10.0 ns     10.0 ns       1              1            0
bist      0.740 ns    5.0 ns        0              0            1
========  ==========  ============  =============  ===========  ==============

6.2 Memory BIST
---------------

Memory BIST tests all 48 SRAMs at once, at speed, with March C- in two
backgrounds: solid (all 0) and checkerboard (bit b of address a holds
(a + b) mod 2). It runs only while ``test_mbist`` is high. A write of 1 to
``BIST_CONTROL`` bit 0 starts it once the configuration transfer has arrived
in the core. It clears the fail bits, runs 2 x 10 x 256 SRAM cycles, sets a
fail bit for every SRAM that returned a wrong word, and then sets
``bist_done``. A start while ``test_mbist`` is low is ignored, and a start
while BIST runs restarts it. When ``test_mbist`` falls, a running BIST stops
without setting ``bist_done``, and the tiles initialise their tables (section
3.5).

Every read of a stopped run is compared, and a wrong word sets the fail bit
of its SRAM, because the tiles stay in BIST mode for eight cycles after the
last BIST command. On sound memory a stopped run therefore leaves every fail
bit, ``STATUS.bist_fail`` and ``STATUS.bist_done`` at 0. The fail bits and
``STATUS.bist_fail`` hold until the next BIST start or a core reset.

``test_mbist`` passes a two-flop synchronizer in the ``clk`` domain. While it
is high the functional pipeline is idle, ``upd_ready`` and ``res_valid`` are
low, and updates that were queued are discarded. A pulse of any length that
at least one ``clk`` edge samples high has the effects below, so even a pulse
of one cycle discards the queues and initialises the tables. A pulse that no
edge samples high has no effect. Edges are counted from the pin's change, and
a change inside the synchronizer's sampling window can take effect one edge
later.

=================================  ==============================================
Time                               Effect
=================================  ==============================================
third ``clk`` edge after the rise  last edge that takes updates; ``upd_ready`` is
                                   low after it, and the updates taken up to it
                                   may be discarded with the queues
16 cycles after the rise           ``res_valid`` low at the latest
256 P to 256 P + 20 cycles after   ``upd_ready`` rises, with every table
the fall                           initialised
=================================  ==============================================


7. Tile row bus
===============

7.1 Ports
---------

Each tile drives its six SRAMs in the top over its row bus. SRAM m of tile t
(``u_sram_<t>_<m>``, a ``fakeram_256x128`` in the wrapper ``row_sram``) is
wired pin to pin to the tile's ports below, with no logic between them.

===============================  ====  =====================================================
Tile port                        Dir   SRAM pin
===============================  ====  =====================================================
``row_clk[m]``                   out   ``clk``
``row_ce[m]``                    out   ``ce_in``, high for an access
``row_we[m]``                    out   ``we_in``, high for a write, low for a read
``row_addr[8m+7:8m]``            out   ``addr_in``, the row
``row_wdata[128m+127:128m]``     out   ``wd_in``, row bits 128m+127 to 128m
``row_rdata[128m+127:128m]``     in    ``rd_out``, row bits 128m+127 to 128m
===============================  ====  =====================================================

The SRAM samples its inputs at the rising edge of ``row_clk[m]``, which the
tile buffers from ``clk`` so that it leads the tile's registers (the
Saluzzo-RE specification, section 5.6). Every other output of the row bus
comes from a register that loads on ``clk``. An access that the SRAM makes at
an edge was loaded into those registers at the edge before, and the data of a
read is taken into a register at the pins at the edge after.

7.2 Accesses
------------

The single port of each SRAM is shared by the reads and writes of the passes
and by memory BIST. These never meet, and the outcome is fixed as follows.

* In functional mode a tile reads a row at E1 of a pass and writes it at
  E(K+3), where K = 128/L. Counted from the edges that select a row, reads
  fall on edges 1 modulo P and writes on edges 2 modulo P, so no edge carries
  both.
* A row is not selected again until its pass has written it, so a read of a
  row always returns the data of the last write to it.
* The six SRAMs of a tile take the same command at the same edge in
  functional mode.
* While ``bist_mode`` is high the functional pipeline is idle, and only the
  BIST commands reach the SRAMs, one access a cycle.
* In scan shift ``row_ce`` is held low, so no shifted value reaches an SRAM
  as an access. Capture cycles of scan test can access the SRAMs, so their
  contents are undefined after scan test. A core reset must follow scan test,
  and the table is initialised after it (section 3.5).
* During table initialisation every row is written once and none is read.
