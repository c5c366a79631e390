.. ==========================================================================
.. specification.rst   Saluzzo-RE design, floorplan and budgets
.. ==========================================================================

===========================
Saluzzo-RE specification
===========================

Saluzzo-RE is the reachability engine of a fabric element chip. It is built in
ASAP7 for 1.35 GHz at the slow corner (SS, 0.63 V, 100 C). The top level
``reach_engine`` holds eight identical hardened tiles ``reach_tile`` and 48
single-port SRAMs. Each tile owns 256 of the 2,048 destinations, whose rows are
held in six SRAMs that stand in the top beside it, three on each long side. The
tile drives its SRAMs over a registered row bus and clocks them itself. The
top's own logic distributes updates to the tiles, merges their results, serves
the register ring and runs memory BIST for all 48 SRAMs.

What is seen at the ports and registers is given in the Saluzzo-RE interface,
which this document cites by section and does not repeat. Figures marked
(estimate) are to be replaced by measured ones. The SRAM has a typical-only
timing view, so every figure that rests on it is an estimate as well.


1. Organisation
===============

1.1 Names
---------

The following names are fixed, because the sign-off limits, the constraints and
the layout scripts use them.

====================  ======================================================
Item                  Name
====================  ======================================================
top level             ``reach_engine``
tile                  ``reach_tile``, instances ``u_tile_0`` (west) to ``u_tile_7`` (east)
core clock            ``clk``, 0.740 ns
ring clock            ``ring_clk``, 5.0 ns, asynchronous to ``clk``
resets                ``rst_n`` (core) and ``ring_rst_n`` (ring), active low
modes                 ``func``, ``shift``, ``bist``
SRAM                  ``fakeram_256x128`` in the wrapper ``row_sram``, instances ``u_sram_<t>_<m>`` in the top for SRAM m (0 to 5) of tile t (0 to 7)
row bus               tile ports with the prefix ``row_`` (section 2.8)
row port              ``tile_row_port``, instances ``g_port[m].u_port`` in the tile, one for each SRAM
SRAM clock buffer     ``BUFx4_ASAP7_75t_L`` in the wrapper ``clock_buffer``, instance ``g_port[m].u_port.u_clock_buffer.u_cell``
clock gate            ``ICGx2_ASAP7_75t_L`` in the wrapper ``clock_gate``
synchronizer          two flops with no reset, in the wrapper ``synchronizer``
sizing parameter      ``LANES`` of ``reach_tile``: 128, also built at 64 and 32
====================  ======================================================

``LANES`` (L below) is the number of link lanes that a tile's merge and reduce
logic handles in one cycle. The top instantiates the tiles without a parameter
override, so the value is the default in ``reach_tile``.

1.2 Rows and destinations
-------------------------

A row holds one destination as 128 entries of 6 bits. Entry j occupies row
bits 6j+5 to 6j. Its count (15 is unreachable) is in bits 6j+3 to 6j and its
age in bits 6j+5 to 6j+4. SRAM m of a tile holds row bits 128m+127 to 128m, so
entries 0 to 63 lie in SRAMs 0 to 2 (the west macro column) and entries 64 to
127 in SRAMs 3 to 5 (the east column). An initialised row is all ones, that is
every count 15 and every age 3.

Destination d is row d mod 256 of tile d / 256, so destination bits 10 to 8
select the tile and bits 7 to 0 the row.


2. Tile
=======

2.1 Pass
--------

A tile carries out the pass of the Saluzzo-RE interface, section 3.2, on one
row in each slot. The steps are built as follows.

Merge
   Every queue entry that matches the row sets its link's count and clears the
   age. The queue holds at most one unclaimed update for each link of a row
   (section 2.5), so the scatter decodes each matched entry onto its lane and
   ORs the results, with no priority between entries. The scatter result is
   held in two per-lane registers beside the lanes (``u_merge.hit`` and
   ``u_merge.update``), which load one cycle ahead of the merge, so the
   broadcast of the queue fields and the merge never share a cycle.

Ageing
   On an ageing sweep pass, every entry that no queue entry matched and whose
   count is not 15 has its age incremented, saturating at 3. An entry that
   reaches age 3 has its count set to 15.

Stage limit
   A count above ``stage_limit`` is set to 15. A link can then never count up
   past the limit through a loop in the fabric. The stored count and the
   update are limited separately and the hit bit picks between them, so the
   compare is not in series with the scatter.

Reduce
   The effective count of a link is its count, or 15 where the link is down.
   The minimum is found two bits at a time from the most significant end. In
   each step three L-input ORs over the remaining candidates find which of
   the values 0, 1 and 2 their two bits take, and the smallest value present
   (3 when none is) gives two bits of the minimum. Every candidate whose two
   bits differ from them then drops out. The reduce therefore lies along the
   lane column rather than in a comparator tree. After the two steps the
   candidates form the mask, which is forced to zero when the minimum is 15.

A pass uses the ``stage_limit``, ``age_shift`` and ``link_up`` that the
tile's own registers hold in the cycle after its capture edge (E2). The stage
limit, the ageing decision and the initialise flag are copied at E2 into one
register set for each group of 16 lanes, so that no setting fans out along the
whole lane column in the merge cycle. The reduce uses its own copy of
``link_up``, which loads with the first chunk of the write-back register. A
configuration write therefore takes effect at a pass boundary, and every
reduce step of a pass sees the same links.

2.2 Slot period
---------------

A tile starts a pass once every P = 128/L + 1 cycles, in a fixed slot counted
from the end of its reset. The lane logic is L lanes wide and is used K = 128/L
times in a pass, once for each chunk of L links. The extra cycle of the slot
keeps the read and the write of the single SRAM port on different edges. The
slot period and its consequences at each accepted value of ``LANES`` are given
below.

=======  =====  ==========  ===============  ==================
L        P      K           read to write    full sweep
=======  =====  ==========  ===============  ==================
128      2      1           3 cycles         512 cycles
64       3      2           4 cycles         768 cycles
32       5      4           6 cycles         1,280 cycles
=======  =====  ==========  ===============  ==================

A full sweep is 256 P cycles, because the eight tiles sweep their rows side by
side. The latency from a row's read to its write-back must not exceed 10
cycles, because the forwarding of updates into rows in flight is sized to that
window.

The ``slot_phase`` input of a tile is tied to 0 on even tiles and 1 on odd
tiles. With ``slot_phase`` at 1 every slot starts one cycle later. All tiles
leave reset in the same cycle (section 3.1), so tile 2k finishes its passes on
cycles x mod P and tile 2k+1 on cycles x+1 mod P. Because P is at least 2, the
two tiles of a pair never send a result in the same cycle.

2.3 Pipeline at 128 lanes
-------------------------

At 128 lanes a slot is two cycles. This table gives the stages of one pass
cycle by cycle, with edges counted from the selection.

=====  ========  ==============================================================
Edge   Stage     Work at the edge
=====  ========  ==============================================================
E0     select    the select register and the row ports' command registers load the chosen row
E1     read      the six SRAMs read the row
E2     capture   the read register (768 flops at the long edges, beside the row-bus pins), the 24-bit match vector, the claimed-entry count (``u_queue.claimed``), the per-lane scatter registers and the per-group pass settings load
E3     merge     the write-back register loads the merged, aged and limited row and drives it onto ``row_wdata``, the row ports load the write command, the reduce's ``link_up`` copy loads and the matched queue entries are freed
E4     write     the SRAMs write the row, and the reduce step for count bits 3 and 2 loads
E5     reduce    the reduce step for bits 1 and 0 loads, and the candidates are the mask
E6     result    the result register in the tile's interface band loads
=====  ========  ==============================================================

Reads fall on E1 of each slot and writes on E4, which is E0 of the slot after
the next, so reads and writes fall on edges of opposite parity. The row ports'
command registers load one edge ahead of each access, the read address at E0
and the write address at E3, and the write-back register holds the write data
from E3. Every SRAM input therefore comes straight from a register at the
tile's pin. The SRAM data is out about 240 ps after the SRAM's own edge E1
(estimate, from the 218 ps of the typical view and a 10% derate), and the read
register takes it at the pin at E2. The read,
scatter, write-back and reduce registers and the result register sit behind
clock gates, and at 128 lanes each loads once in a slot.

2.4 Pipeline at 64 and 32 lanes
-------------------------------

At fewer lanes the read and write-back registers still hold the whole row. The
merge takes one chunk of L links a cycle from the bottom of the read register,
which moves down a chunk after each step, and loads it into the top of the
write-back register, which moves down in the same way. The reduce takes each
chunk from the top of the write-back register a cycle after it enters, in the
same two steps of two bits as at 128 lanes. The result register then takes the
smallest of the K chunk minima, and the masks of the chunks that hold it. The
edges of one pass at each value of ``LANES`` are given below.

===================================  ========  ========  ========
Work                                 L = 128   L = 64    L = 32
===================================  ========  ========  ========
select                               E0        E0        E0
SRAM read                            E1        E1        E1
read register and match vector       E2        E2        E2
claimed count and pass settings      E2        E2        E2
scatter registers                    E2        E2, E3    E2 to E5
write-back chunks                    E3        E3, E4    E3 to E6
queue entries freed                  E3        E4        E6
SRAM write                           E4        E5        E7
reduce step for bits 3 and 2         E4        E4, E5    E4 to E7
reduce step for bits 1 and 0         E5        E5, E6    E5 to E8
result register                      E6        E7        E9
===================================  ========  ========  ========

The write at E(K+3) lies K+2 edges after the read at E1, and K+2 is 1 modulo
P = K+1. Counted from the select edges, reads fall on edges 1 modulo P and
writes on edges 2 modulo P, which differ for every P of 2 or more, so the
single port never sees both. Read-to-write is K+2 cycles, within the limit of
10 at every accepted L. The scatter for each chunk loads one edge ahead of
that chunk's write-back, and the pass settings taken at E2 hold for every
chunk of the pass.


2.5 Update queue and forwarding
-------------------------------

Each tile has a 24-entry update queue. An entry holds a row, a link, a count,
its order of arrival and a ``same_row`` flag. The queue takes up to four
updates a cycle from the tile's input register, and of two updates taken
together the higher lane is the newer. The queue holds at most one unclaimed
update for each link of a row, as follows:

* Two lanes of one cycle that update the same link of the same row are folded
  into the lower lane, which takes the higher lane's count.
* An update for a link whose queued entry no pass has yet claimed overwrites
  that entry's count.
* An update for a link whose entry a pass has claimed takes a new entry.

A row is in flight while it is in the select register, and its queued updates
are then neither chosen for another pass nor claimed by one. That is enough,
because the first selection that can take the row again is at E(2P), and its
read at E(2P+1) follows the write at E(K+3). No pass therefore reads a row
before the previous pass over it has written it.

The ``same_row`` flag of an entry loads at every edge with the compare of the
entry's row against the select register, or of the lane's row for an entry
written at that edge. This takes the 24 row compares off the choice and claim
paths. The flag lags the select register by one cycle, and it is read only in
the select and capture cycles, before which the select register has held
still for at least one cycle.

The match vector has one bit for each of the 24 queue entries, so one pass can
claim the whole queue. It loads at E2 with every queued entry for the row, that
is every update in the queue after E1. This is the forwarding of updates into rows in
flight. An update that reaches the queue later stays queued, and the row is
selected again after its write. An update that reaches the queue at E2 for a
link of the row being captured must take a new entry and not overwrite the
queued one, so that the pass sees no update that arrived after E1. Every
unmatched update for a row is then newer than every matched one, and each
result reflects a prefix of the updates to its row in order of acceptance.

The matched entries are freed when the last chunk of the write-back register
loads. One pass can free all 24 entries, so the tile adds the freed count to a
credit counter and returns at most four credits a cycle on ``upd_credit``.
The count of claimed entries is registered at E2 (``u_queue.claimed``), so no
count of the match vector lies on the credit path. An update that takes no
entry of its own, because it was folded or overwrote an entry, returns its
credit at once through the same counter.


2.6 Row selection, sweep and ageing
-----------------------------------

A tile selects rows by the order of preference in the Saluzzo-RE interface,
section 3.3. It keeps a sweep pointer (rows 0 to 255), a count of the update
passes since the last sweep pass, and a 14-bit count of sweeps. Every slot
selects a row, because the sweep row is never the row in flight. The pointer
leaves a row when a pass takes it, and an update pass never takes the sweep
row without being its sweep pass.

When updates are queued, at least one pass in every N is a sweep pass, with N
from ``CONTROL.sweep_share`` (reset value 8). An update pass that takes the
current sweep row is that row's sweep pass. It ages on an ageing sweep and
advances the pointer, so a sweep slot is never lost to a row in flight.

Sweep s, counted from 1 after each table initialisation, is an ageing sweep
when ``age_shift`` is below 15 and the low ``age_shift`` bits of s are zero.
The select register carries the number of trailing zeros of s with the row,
and the capture edge compares it with ``age_shift`` to set the ageing flag of
the pass. Ageing is needed far less often than once every full sweep, because
the link receivers refresh an entry much more slowly than once every 512
cycles.

With distinct destinations on every lane, each update needs a pass of its own.
The eight tiles give four passes a cycle at 128 lanes, of which one in N is a
sweep pass, so the block sustains 4(N-1)/N updates a cycle (3.5 at N = 8).
Updates that share a destination are merged into one pass and are taken at
four a cycle. With one destination a cycle, as in the workload run, each tile
gets one update row in every eight cycles and so gives one of its four slots
to updates, and a sweep takes 4/3 x 512, about 683 cycles.

2.7 Table initialisation
------------------------

The SRAM contents are undefined at power-up, after BIST and after scan test.
In shift mode the row-bus registers are scan flops in the chains, and
``row_ce`` is held low while ``scan_en`` is high, so the shifted values never
reach an SRAM as an access. A capture cycle of scan test can access the SRAMs.
After ``rst`` falls, and after ``bist_mode`` falls, the tile passes rows 0 to
255 through the pipeline without reading them and writes all ones to each.
This takes 256 P cycles and sends no results. When it selects row 255, the
tile adds its 24 free entries to the credit counter, and its first results
are those of sweep 1.

While ``bist_mode`` is high the pipeline is idle, the queue is emptied and the
credit counter is cleared.

2.8 Tile ports
--------------

Every tile input but ``scan_en`` is registered next to its pin, and every
output but ``row_clk`` comes from a register at its pin. Each level therefore
times only its own half of a path across the tile boundary.
The row bus has its pins on the two long edges, SRAMs 0 to 2 on the west edge
and SRAMs 3 to 5 on the east edge. Every other pin is on the south edge. The
ports are given below.

==================  ====  =====  ==========================================================
Port                Dir   Width  Description
==================  ====  =====  ==========================================================
``clk``             in    1      core clock
``rst``             in    1      synchronous reset, active high, from the top's reset tree
``upd_valid``       in    4      lane l carries an update for this tile
``upd_row``         in    32     lane l row in bits 8l+7 to 8l
``upd_link``        in    28     lane l link in bits 7l+6 to 7l
``upd_count``       in    16     lane l stage count in bits 4l+3 to 4l
``upd_credit``      out   3      queue entries freed, at most four a cycle
``res_valid``       out   1      a result is on ``res_row``, ``res_min`` and ``res_mask``
``res_row``         out   8      row of the result
``res_min``         out   4      minimum effective count
``res_mask``        out   128    eligible-link mask
``cfg_valid``       in    1      a configuration word is on ``cfg_addr`` and ``cfg_data``
``cfg_addr``        in    3      0 ``CONTROL``, 1 to 4 ``LINK_UP0`` to ``LINK_UP3``
``cfg_data``        in    32     configuration word
``slot_phase``      in    1      tied, 0 on even tiles and 1 on odd tiles
``bist_mode``       in    1      memory BIST holds the pipeline and drives the row bus
``bist_ce``         in    1      BIST access
``bist_we``         in    1      BIST write
``bist_addr``       in    8      BIST row
``bist_pattern``    in    2      0 all zeros, 1 all ones, 2 checkerboard, 3 inverse checkerboard
``bist_check``      in    1      compare this read with the pattern
``bist_clear``      in    1      clear the fail bits
``bist_fail``       out   6      sticky fail bit of SRAM m in bit m
``row_clk``         out   6      clock of SRAM m in bit m
``row_ce``          out   6      chip enable of SRAM m in bit m
``row_we``          out   6      write enable of SRAM m in bit m
``row_addr``        out   48     row of SRAM m in bits 8m+7 to 8m
``row_wdata``       out   768    write data of SRAM m in bits 128m+127 to 128m
``row_rdata``       in    768    read data of SRAM m in bits 128m+127 to 128m
``scan_en``         in    1      scan shift enable, also opens every clock gate
``scan_in``         in    2      scan chain inputs
``scan_out``        out   2      scan chain outputs
==================  ====  =====  ==========================================================

2.9 Row bus
-----------

Each SRAM of the top is wired pin to pin to its tile's row bus, with no logic
between, so every SRAM input comes from a register in the tile and the read
data goes straight to a register in the tile. The register or cell behind each
row-bus pin is given below.

===============  ====================================================  ==========================
Port             Register or cell in the tile                          Loads at 128 lanes
===============  ====================================================  ==========================
``row_clk[m]``   ``g_port[m].u_port.u_clock_buffer.u_cell``            buffer of the tile's clock
``row_ce[m]``    ``ce_register`` of ``g_port[m].u_port``, AND not      E0 for a read, E3 for a write
                 ``scan_en``
``row_we[m]``    ``row_we`` of ``g_port[m].u_port``                    E0 and E3
``row_addr``     ``row_addr`` of ``g_port[m].u_port``                  E0 and E3
``row_wdata``    write-back register ``write_data``                    E3
``row_rdata``    read register ``read_entries``                        E2
===============  ====================================================  ==========================

In functional mode the six row ports take the same command in the same cycle
and the SRAMs act as one 768-bit memory. In BIST the row ports' command
registers take the BIST command instead, the write-back register takes the
test pattern on every cycle and the read register takes every read, so BIST
uses the functional path to and from each SRAM. ``row_ce`` is low while the
tile is in reset and while ``scan_en`` is high, and during table
initialisation it is high only for the writes.

The last buffer of each ``row_clk`` is placed beside its pin, and it is fed
from a tap of the tile's clock tree that gives the SRAM its lead over the
tile's registers (section 5.6). The pin lies opposite the macro's clock pin,
so the top's clock wire to the SRAM is a few um long and has no buffer.


3. Top logic
============

3.1 Resets
----------

Each reset pin passes a two-flop synchronizer in its own clock domain, and the
domain's registers take the result synchronously. The synchronizers are
bypassed by ``test_mode``, so that scan test controls the resets from the pins.
Each bypass is one AND-OR cell of the kit behind the ``reset_bypass`` wrapper.
With ``test_mode`` low the pin's path then ends inside that cell. Merged by
synthesis into the gates behind it, the selection kept a consensus term that
left the raw pin reaching 249 registers and clock-gate enables in functional
mode.

The core reset reaches the tiles and the top's core logic through a tree of
three register levels (root, pair and leaf), with the same latency to every
tile, so all tiles leave reset in the same cycle. The result merging of section
3.4 depends on this. The tile registers ``rst`` once more at its pin. A core
reset of the minimum length in section 3.6 holds the tile's ``rst`` for at
least 33 cycles.

No port accepts a transfer while the logic behind it is in reset. The
registers of ``upd_ready`` and the result valid bits take the core reset
straight from the synchronizer, ahead of the tree, so the ports close at the
third edge after the pin falls, before the logic behind them enters reset,
and open only after it has left. Updates taken in the last cycles before the
ports close are discarded with the queues. The ring node neither acts on nor
forwards words in a ring reset.

3.2 Update distribution
-----------------------

The update bus is registered at the west edge. One shared copy of the four
lanes is pipelined east along the strip in four stages, and stage k feeds
tiles 2k and 2k+1, which keeps every hop well within the 320 um of wire
allowed in a cycle (section 6). Each tile takes the lanes whose destination
bits 10 to 8 select it into its own input register. Lanes for other tiles
reach the tile with their valid bit low. From stage 1 on, each stage also
holds the lane valids already decoded for its own two tiles, so the taps at
the far tiles are plain wires. The credits come back through one register,
and through two from tiles 4 to 7.

The top keeps a count of free entries for each tile. The count rises with the
tile's ``upd_credit``, falls by every update for the tile as the update leaves
the pin register, and is held at zero while ``bist_mode`` is high (section
3.7), while the tiles empty their queues. It starts at zero after reset and
after BIST, and the tiles return their 24 credits once their tables are
initialised. ``upd_ready`` therefore rises only after every tile has finished.

3.3 Registered ready
--------------------

``upd_ready`` comes straight from a register at the west edge. The batch
taken at an edge is still on the pins while that edge loads the next ready, so
the next ready cannot count it. For that reason the next ready is high only
when, for every tile, the free entries, less the updates accepted but not yet
counted, less four more when ready is already high, still leave four. While
streaming, each tile needs eight free entries.

The following example shows the rule for tile 3 with eight free entries and no
updates pending before edge n, with ready high and every lane carrying an
update for tile 3 in every cycle.

=====  ==========  =====================  =============  =======================
Edge   Taken       Ready loaded           Taken without  Ready loaded without
                                          the reserve    the reserve
=====  ==========  =====================  =============  =======================
n      4           8 - 0 - 4 = 4, high    4              8 - 0 = 8, high
n+1    4           8 - 4 - 4 = 0, low     4              8 - 4 = 4, high
n+2    0           8 - 8 - 0 = 0, low     4              8 - 8 = 0, low
=====  ==========  =====================  =============  =======================

Each ready is worked out from the free entries, less the updates accepted
before the edge, less the reserve. With the rule, eight updates are taken for
eight free entries. Without the reserve, ready stays high through edge n+1, a
third batch is taken at n+2, and four updates are lost. With four free
entries the rule keeps ready low from edge n on and only the first batch is
taken. No update is lost or counted twice, whatever the destinations.

3.4 Result merging
------------------

Result lane k carries the results of tiles 2k and 2k+1. The two never finish
in the same cycle (section 2.2), so lane k takes whichever of the pair is
valid, without arbitration or a buffer. The destination is the tile index
followed by the row. Results are pipelined east along the strip to output
registers at the east end. Lanes 0 and 1, which are merged more than 400 um
from the east edge, take one register more on the way.

3.5 Register ring
-----------------

The register ring node, its registers and a mirror of the core's status lie in
the ring domain. Frames, the forwarding delay and the register map are given
in the Saluzzo-RE interface, section 4.

The node forwards every word through a three-stage pipeline. It recognises a
header only in a cycle that follows one with ``ring_in_valid`` low. After a
ring reset it takes no word at all until it has seen ``ring_in_valid`` low for
a cycle, so a reset that ends in the middle of a frame never lets a data word
be taken for a header. The node serves a frame when its header reaches the
last stage with both data words behind it and no fourth word at the pins, so a
frame shorter or longer than three words has no effect.

3.6 Clock-domain crossings
--------------------------

The configuration (``CONTROL``, ``LINK_UP0`` to ``LINK_UP3`` and the start
request of memory BIST) crosses from the ring to the core as held data with a
four-phase request and acknowledge. Status (``STATUS`` fields 1 to 4, the 48
fail bits and ``UPDATE_COUNT``) crosses from the core to the ring the same way.
Each request and acknowledge passes a two-flop synchronizer. The behaviour at
the ports is given in the Saluzzo-RE interface, section 5.

The protocol models fixed the handshake rules below, and the RTL follows
them.

* A receiver (the core for configuration, the ring for status) captures when
  its synchronized request is high and its own acknowledge is low, and drops
  the acknowledge when the request is low.
* A sender starts a transfer only after it has seen its synchronized
  acknowledge low. The ring's configuration sender returns to that wait at a
  ring reset, and the core's status sender at a core reset.
* The ring's configuration snapshot and the core's status snapshot have no
  reset. They load only when a transfer starts, so data that the other side
  may still be sampling never changes under a reset.
* The core's configuration request is set by the core reset and cleared at
  the first configuration capture after it, whichever transfer that is. A
  capture of an older snapshot is safe, because a write that came later
  leaves the ring with a transfer pending.

The synchronizers of signals from the other domain carry no reset, so a reset
of one domain leaves them tracking the other domain. Until its first capture
after a core reset, the core uses the reset values of the registers. After a
ring reset, the ring sends its reset values as a new configuration. The ring
clears ``config_synced`` at every write to ``CONTROL`` to ``BIST_CONTROL`` and
sets it again once no write waits for a snapshot, the ring's request has
been acknowledged and no core request is pending.

When a configuration transfer arrives, the core writes its five words to
every tile on ``cfg_valid``, ``cfg_addr`` and ``cfg_data``, in consecutive
cycles. Note that a pass can therefore see the words of one transfer partly
applied. Each word is whole.

A write of 1 to ``BIST_CONTROL`` sets a start request in the ring domain. The
request rides in the next configuration snapshot and is cleared when that
snapshot loads, and the core starts memory BIST when it captures a transfer
that carries it. A ring reset clears the request. A core reset that falls
between the core's capture and the end of the transfer makes the core capture
the same snapshot again, so BIST can start twice. The second run gives the
same result.

A reset of one domain alone has the effects given in the Saluzzo-RE interface,
section 1.2. Both resets must be low for at least 25 ns with both clocks
running. A domain enters reset and leaves it through the same synchronizer, so
its logic is held in reset for the pin's length less at most one of its own
periods. The table below gives the worst case for each event that a reset must
cover. The first row is counted from the pin, and the rest from the first edge
at which the domain's handshake registers are in reset.

=====================================================  ===============  ===============
Event                                                  Core reset       Ring reset
=====================================================  ===============  ===============
pin to the handshake registers (6 and 3 own periods)   4.4 ns           15 ns
other side answers the low signal (3 of its periods)   15 ns            2.2 ns
own synchronizers show the other side low (2 periods)  1.5 ns           10 ns
time to rest, inside the reset                         16.5 ns          12.2 ns
reset held inside the domain at 25 ns                  24.3 ns          20 ns
periods of the other clock in 25 ns                    5                33
=====================================================  ===============  ===============

The answer of the other side includes a whole stray four-phase cycle. That
happens when a request raised just before the reset was already in the other
side's first synchronizer stage. The other side then raises its acknowledge,
sees the request low and drops it again within three of its periods. Both
handshakes are thus at rest before either reset ends. The length also gives the
other domain at least two of its clock periods, so its synchronizer samples
the reset side's signals low at least twice. The message model fails with a
core or ring reset of two ring periods and passes from three, so the five ring
periods of the minimum leave two periods of margin.

Paths between the clocks carry only the held data and the request and
acknowledge into the synchronizers. The held data must settle before its
request has passed the two synchronizer stages, which takes at least one period
of the receiving clock. The constraints therefore bound every path between the
clocks to one core period (0.740 ns, the shorter of the two) without clock
latency, and check no hold on them.

3.7 Memory BIST
---------------

The memory BIST controller lies in the core domain and tests all 48 SRAMs at
once, at speed, through the tiles' BIST ports. It runs March C- in a solid
background (all zeros) and then a checkerboard background (bit b of address a
holds (a + b) mod 2). The elements are given below, where 0 is the background
and 1 its inverse.

=======  ==========  ============  ====================
Element  Order       Operations    Cycles per address
=======  ==========  ============  ====================
M0       up          w0            1
M1       up          r0, w1        2
M2       up          r1, w0        2
M3       down        r0, w1        2
M4       down        r1, w0        2
M5       up          r0            1
=======  ==========  ============  ====================

A run takes 2 x 10 x 256 = 5,120 SRAM cycles (3.8 us). The SRAMs are reached
through the tiles' row buses (section 2.9). Each row port holds the BIST
command multiplexer and a comparator, and the write-back register of the tile
takes the pattern for every write. A read with ``bist_check`` is compared with
the pattern for its address (``bist_pattern``: 0 all zeros, 1 all ones, 2
checkerboard, 3 inverse checkerboard), and a wrong word sets the macro's
sticky fail bit. The fail bits are cleared by ``bist_clear`` at the start of a
run and by reset.

Every BIST command leaves the controller from a register and goes straight to
the tiles' input registers, so the comparison is fixed relative to the command
at the tile pins. The following table gives the edges of one checked read,
counted from the edge at which the tile's input registers sample the command.

=====  ==================================================================
Edge   Work at the edge
=====  ==================================================================
T0     the tile's input registers sample the command
T1     the row port's command registers load the read, and the expected pattern loads
T2     the SRAM reads at its own clock edge
T3     the read register takes the word at the ``row_rdata`` pins
T4     the row port compares the read register and sets the sticky fail bit on a wrong word
T5     the fail register in the tile's interface band loads ``bist_fail``
T6     the controller's fail register loads
=====  ==================================================================

A write takes the same first two edges. At T1 the write-back register loads
the pattern with the command, and the SRAM writes at T2. The check compares
the read register rather than the macro output, so the fail bit is set one
edge later than a compare at the macro would set it. The fail bits sit beside
the long edges, far from the tile's south edge, which is why they leave
through the register at T5. The controller sets ``bist_done`` 16 edges after
its last read leaves the command registers, one edge before T0, so the fail
bits have settled 9 edges before it.

``test_mbist`` is asynchronous to ``clk``. It passes the two-flop synchronizer
``u_mbist_sync``, and every user takes the synchronized level. The
controller's mode register follows that level, and the controller drives the
SRAMs only while the mode register is high. ``bist_mode`` leaves the
controller from a register that follows the mode register and stays high for
eight cycles after the mode register falls. The tiles take ``bist_mode`` into
their own input register and hold their queues, pipelines and credit
counters clear while it is high, and the top holds its free-entry counts at
zero (section 3.2). ``upd_ready`` is low while the synchronized level, the
mode register or ``bist_mode`` is high, and afterwards until the counts show
free entries again. When the mode register falls, a running BIST stops
without setting ``bist_done``, and once ``bist_mode`` has fallen the tiles
initialise their tables.

The edges of one pulse are given below, counted from edge s, the first
``clk`` edge at which the synchronizer samples ``test_mbist`` high, and edge
f, the first at which it samples the pin low again. A pulse that no edge
samples high has no effect.

=======  =====================================================================
Edge     Work at the edge
=======  =====================================================================
s + 2    ``upd_ready`` loads low, so this is the last edge that takes updates
s + 3    ``bist_mode`` rises, and the free-entry counts are zero from s + 4
s + 4    the tiles' ``bist_mode`` register rises, and their queues, pipelines and credit counters are clear from s + 5
f + 2    the mode register falls, and the controller issues no command after this edge
f + 11   ``bist_mode`` falls, so it is high for eight cycles more than the pulse was sampled high
f + 12   the tiles' ``bist_mode`` register falls, and the tiles start to initialise their tables
=======  =====================================================================

The hold covers every path that a clear must empty, whatever the pulse
length. An update taken at edge s + 2 reaches the farthest tile's queue at
s + 7, inside the tiles' clear. A credit that a tile loaded before its clear
reaches the count through ``credit_near`` and ``credit_far`` by s + 8, while
the counts are still held at zero. ``upd_ready`` rises once every tile has
initialised its table and returned its credits, within 256 P + 20 cycles of
edge f (the Saluzzo-RE interface, section 3.5). Result merging holds no state
that a clear must empty: results already on their way through the top leave
as usual, and the result valid bits are low within 16 cycles of the rise.

A read with ``bist_check`` is compared if the tile's ``bist_mode`` input is
still high at its edge T2, and so sets its fail bit on a wrong word. The row
port therefore loads its compare flag at T3 only while ``bist_mode`` is high.
The last command of a stopped run leaves the controller at edge f + 2 and
reaches its edge T2 at f + 5, well before the tiles' ``bist_mode`` falls, so
every read of a stopped run is compared. The fail bits and
``STATUS.bist_fail`` of a stopped run hold until the next BIST start or a core
reset.


4. Modes and test
=================

4.1 Modes
---------

The three modes are set by the test pins. The constraints fix ``test_mode``,
``scan_en`` and the scan inputs by case analysis in each mode. ``test_mbist``
is asynchronous and passes a synchronizer (section 3.7), so in every mode the
constraints bound its path from the pin to one core period, with no hold
check, as for the resets.

========  ==========  ============  =============  ===========  ==============
Mode      ``clk``     ``ring_clk``  ``test_mode``  ``scan_en``  ``test_mbist``
========  ==========  ============  =============  ===========  ==============
func      0.740 ns    5.0 ns        0              0            0
shift     10.0 ns     10.0 ns       1              1            0
bist      0.740 ns    5.0 ns        0              0            1
========  ==========  ============  =============  ===========  ==============

In every mode setup is checked at SS and hold at SS and FF, with 25 ps of
setup uncertainty, 8 ps of hold uncertainty and 5% OCV. In shift mode the
reset synchronizers are bypassed, every clock gate is open and only the scan
paths are active.

4.2 Scan
--------

Every flop is an ASAP7 scan flop. Registers that need a reset take it
synchronously, because no ASAP7 scan flop has an asynchronous reset. Flops are
swapped to their scan versions after the floorplan and stitched by location
after a first placement. The block has 17 chains.

==========  ======================================================  ============
Chain       Flops, from ``scan_in`` to ``scan_out``                 Clock
==========  ======================================================  ============
c = 0..15   chain c mod 2 of tile c/2, then a segment of the top's  ``clk``
            core flops
16          the ring domain                                         ``ring_clk``
==========  ======================================================  ============

No chain mixes clocks. No chain ends on the first stage of a synchronizer,
because in functional mode that stage can go metastable and must drive only
its second stage.

4.3 Clock gating
----------------

Clock gates are ASAP7 ICG cells in the ``clock_gate`` wrapper. The enable of a
pipeline gate is its register's load enable or ``CONTROL.gate_force``, which
holds every pipeline gate open for power measurement. The test enable of every
gate is ``scan_en``, so every flop is clocked in scan shift.


5. Floorplan and clocking
=========================

5.1 Die
-------

The data flows west to east, so the tiles stand in one row, ``u_tile_0`` at
the west end, and the top's logic lies in a strip along the south edge under
them. Each tile stands between its two macro columns, and the eight units of
west column, tile and east column stand side by side. The die is a 2:1
rectangle. Its height, not its width, is set by the floorplan: three stacked
SRAMs, the tile's south band, the strip and the margins. These figures are
estimates for the floorplan.

====================  =====================  ==============================================
Item                  Size                   Rule
====================  =====================  ==============================================
SRAM                  16.72 x 84.0 um        every pin on one long edge, on M4, placed R0 or MY only, because M4 is horizontal
macro column          16.72 x 252 um         three SRAMs stacked, the west column MY and the east column R0, so that both pin edges face the tile
gap                   at most 12 um          a few um planned, no standard cells, straight row-bus wires from macro pin to tile pin
tile                  about 28 x 285 um      62% starting utilization of standard cells over the tile's core, no macros
unit                  about 71 um wide       west column, gap, tile, gap, east column
channel               at most 12 um          between neighbouring units, no standard cells, power and routing only
top strip             at least 45 um         the full die width, along the south edge
die                   at most 666 x 333 um   2:1 and at most 222,000 um2, eight units and seven channels take about 590 um of the width
====================  =====================  ==============================================

The strip holds update distribution, result merging, the ring node and its
registers, the BIST controller, the reset control and the clock entry. It is
the only place where the top can run wires east and west, because over the
tiles the top has only M7, which is vertical.

5.2 Units and tile
------------------

The west column holds SRAMs 0 to 2 of its tile and the east column SRAMs 3 to
5. The west column is mirrored (MY) and the east column is not (R0), so that
each column's pin edge faces the tile across its gap. The gaps and channels
hold no standard cells. Each row bus enters the tile on the long edge that
faces its macro column, and each tile pin, ``row_clk[m]`` included, lies
opposite its macro pin, so the top's row-bus wires are straight M4 runs across
the gap.

The tile contains no macros. Its read and write-back registers lie along the
long edges beside the row-bus pins, entries 0 to 63 on the west side and 64 to
127 on the east side. Lane j and lane j+64 lie at the same height, so the
first OR of each reduce step joins them across the tile. An interface band of
about 25 um (estimate) at the tile's south end holds the south-edge port
registers, the update queue and the result register. The tile's core is sized
for 62% utilization of standard cells at placement, counted by the project's
own check with no macro area. Synthesis gives 3,941 um2 of cells, which needs
about 6,400 um2 of core before placement buffers.

5.3 Pins
--------

Pins are placed by script from the port groups. The edges of the top's pins
are given below.

====================  ======  ================================================
Group                 Edge    Position
====================  ======  ================================================
update bus            west    within the strip's height
result bus            east    within the strip's height (576 pins, about 32 um)
register ring         south   in the strip
test                  south   in the strip
``clk``, ``rst_n``    south   at the centre
====================  ======  ================================================

The edges of the tile's pins are given below.

======================  ======  ==================================================
Group                   Edge    Position
======================  ======  ==================================================
row bus of SRAMs 0-2    west    on M4, each pin at the height of its macro pin and in the macro's pin order
row bus of SRAMs 3-5    east    on M4, each pin at the height of its macro pin and in the macro's pin order
every other port        south   facing the strip, 289 pins
======================  ======  ==================================================

Each SRAM has 267 signal pins at a pitch of 0.288 um, its clock 0.4 um below
its upper edge. The row bus of one SRAM is therefore 267 tile pins, 801 on
each long edge and 1,602 in all.

5.4 Clocks
----------

``clk`` enters at the south centre. The top's tree runs along the strip to the
tiles' clock pins and the strip's flops, and serves nothing else. It allows
for the tile's own latency, taken from the tile's Liberty view, so that the
top's registers and the tiles' registers share one arrival. Every port
register of either level lies within 37 ps of that level's mean clock arrival
at every corner. ``ring_clk`` clocks only flops in the strip.

Each SRAM is clocked by its tile. ``row_clk[m]`` is driven by a buffer beside
the pin, fed from a tap of the tile's tree, and the top wires it straight to
the SRAM's clock pin. The tile's constraints put a generated clock on each
``row_clk`` port (``row_clk_0`` to ``row_clk_5``), the row bus is budgeted
against it (section 5.6), and the tile's Liberty view carries the clock arc
from ``clk`` to each ``row_clk``, so that the top times every SRAM through the
tile. The flat timing of both levels checks the same paths on the netlists,
because each level's sign-off sees only the other's view.

The SRAM clock is not a leaf of the top's tree, for the following reasons.

* Balanced to the tile's clock pin, the SRAM would lead the tile's registers
  by the tile's whole insertion delay, about 260 to 357 ps at SS. That is far
  above the bound of about 170 ps in section 5.6, so every read register would
  fail hold.
* The gaps and channels hold no cells and stacked macros stand 0.096 um
  apart, so the nearest cell site is about 84 um from the clock pins of the
  middle and lower SRAMs. A wire of that length into the 25 fF pin gives about
  70 ps of slew on M7, over the sign-off limit of 60 ps on clock pins.
* With 48 far SRAM clock pins on the tiles' arrival, the top's tree would grow
  by about 180 ps (estimate), and the window of the update inputs would widen
  with it.

5.5 Routing and power
---------------------

The routing layers of each level are given below.

======  ==========  ==============================================================
Level   Signals     Power
======  ==========  ==============================================================
tile    M1 to M6    M1 and M2 rails, M5 and M6 straps, none on M3 or M4
top     M1 to M7    M5 to M7 straps over the macro columns, M7 straps over the tiles, M8 and M9 mesh from the bumps
======  ==========  ==============================================================

The tile has no straps on M3 or M4, because the row bus enters it on M4, and
its M5 and M6 straps are placed so that the row bus keeps its tracks into the
tile. The top's M7 straps join the tiles' straps. Over each macro column the
top's own M5 to M7 straps reach the SRAMs' supply bars, which run across the
macro on M4. M8 and M9 carry power from a VDD and VSS bump array at 50 um
pitch over the whole die.

The static IR limit is 3% per rail at 1.25 times virus power. Static drop
scales with current, so that is 2.4% at 1.0 times virus power. The drops of
the two levels add, and the limit is shared as 0.7% inside the tile and 1.7%
on the top's grid, both at 1.0 times virus power. The SRAMs' current flows in
the top's grid alone. The sign-off command adds the 2.5 mW of each SRAM to the
power that its own view gives at the workload (about 3.8 mW, estimate), so
each SRAM counts as about 6.3 mW in the top's IR analysis, more than the 2.5
mW of the statement of work, and the column straps are sized for that. The
tile's cells stand at 62% utilization, about 1.6 times their density when the
SRAMs were inside the tile, so the tile's own drop rises (estimate).

5.6 SRAM clock lead and row-bus budgets
---------------------------------------

The SRAM's timing view is typical only. It gives the following, the same at
every corner.

=========================  =======  ==================  ========================
Arc                        View     With 10% derate     Use
=========================  =======  ==================  ========================
clock to ``rd_out``        218 ps   196 ps to 240 ps    read path, early and late
setup of every input       50 ps    55 ps               write and command paths
hold of every input        50 ps    55 ps               write and command paths
clock pin capacitance      25 fF                        ``row_clk`` load
=========================  =======  ==================  ========================

A view that is typical only takes 10% either way instead of the 5% OCV of the
cells. The gap's straight M4 wire is a few um long and adds under 2 ps. It is
allowed as 5 ps on the max side and as nothing on the min side. The tile's
budgets count from the generated clock ``row_clk_<m>`` at the ``row_clk[m]``
pin, which is the SRAM's clock within the few um of wire. They are given
below in ps.

=========================================================  =========  ======  ======  ===================================
Ports of SRAM m                                            Direction  Max     Min     Derivation
=========================================================  =========  ======  ======  ===================================
``row_ce[m]``, ``row_we[m]``, ``row_addr``, ``row_wdata``  out        60      -55     setup 55 plus wire 5, hold 55
``row_rdata``                                              in         245     196     late 240 plus wire 5, early 196
=========================================================  =========  ======  ======  ===================================

The lead is the arrival of the SRAM's clock less the mean arrival at the
tile's registers. It must satisfy four paths. The following figures come from
the kit's LVT scan flop (``SDFHx1``) and D flop (``DFFHQNx1``). Their
clock-to-output at FF is about 30 ps with a light load (1.44 fF) and about 43
ps with the 5 fF of an SRAM pin and its wire. Their SLVT twins are about 5 ps
faster. Clock-to-output at SS is about 60 to 85 ps, setup at SS about 30 ps,
and hold at most about 19 ps. Figures are in ps, with the lead at about 60 ps
at SS where a slack is given.

===========================  ======  ===============================================  ======================
Path                         Corner  Requirement                                      Result
===========================  ======  ===============================================  ======================
hold at the SRAM inputs      FF      lead + 30 launch - 55 hold - 8 >= 0              lead at least 33 ps
setup at the SRAM inputs     SS      740 - lead - 85 launch - 5 wire - 55 - 25        slack over 500 ps
read register setup          SS      740 - 25 - 245 + lead - 30 setup                 slack about 500 ps
read register hold           FF, SS  196 - lead - 19 hold - 8 >= 0                    lead under about 170 ps
===========================  ======  ===============================================  ======================

The lead is therefore held at 40 ps or more at FF, which keeps 7 ps over the
hold bound and also covers an SLVT launch flop at light load, with no hold
buffer on the 138 inputs of each SRAM. It is built from clock tree delay,
which shrinks at FF, so it is sized at FF and is about 60 ps at SS. Setup into
the SRAM loses the lead from the period and the read path gains it, and both
keep hundreds of ps at any lead in the window. The upper bound is what rules
out clocking the SRAMs from the top (section 5.4).

Note that hold depends on the lead over the register that launches each
input, not over the mean. A row-bus register whose clock arrives early eats
into the 7 ps. The 30 ps launch is that of a light load, and the 5 fF of the
SRAM pin gives about 43 ps, which adds about 13 ps of room. Timing checks
every path with its own register's arrival, so the mean only sizes the tap.


6. Sizes and margins
====================

The main budgets are derived below. Every figure that depends on wire or SRAM
timing is an estimate until measured. The tile's cell and register counts are
those of synthesis, before layout. The strip figures were measured in the
first top layout run, whose strip holds the same logic. The top's cell count
is that of its last placed layout.

=============================  ==================  ====================================================
Budget                         Figure              Derivation
=============================  ==================  ====================================================
logic per stage at SS          about 600 ps        740 ps less 25 ps uncertainty, about 60 ps of clock-to-output and setup and about 30 ps of OCV
SRAM clock lead                40 ps to 170 ps     at least 40 ps at FF for hold at the SRAM inputs, under about 170 ps for hold at the read register (section 5.6)
SRAM read path slack           about 500 ps        data 240 ps after the SRAM clock and 5 ps of wire, a lead of about 60 ps at SS, into the read register at the pin (estimate)
SRAM input setup at SS         over 500 ps slack   740 ps less the lead, 55 ps setup, 25 ps uncertainty and about 90 ps of launch and wire (estimate)
SRAM hold at FF                about 7 ps margin   55 ps hold and 8 ps uncertainty need a lead of 33 ps over a launch of about 30 ps (estimate), against 40 ps built
row-bus budgets                60/-55 and 245/196  outputs and ``row_rdata``, max and min in ps against ``row_clk_<m>`` (section 5.6)
wire per cycle in the strip    about 320 um        about 0.7 ps/um for repeated wire on M4 to M6 at SS (estimate), under half the stage
strip tracks                   at most 60% used    about 720 wires cross west of tile 7, on about 1,290 usable tracks of M4 and M6 in 45 um (estimate). Measured: about 710 nets, at most 33% of the tracks of any layer, no overflow
result pins                    about 32 um         576 pins on alternate tracks of M4 and M6 at the east edge
port registers                 37 ps               5% of the period, from the level's mean clock arrival, the row-bus registers included
tile ports                     370 ps each side    half the period for every port but the row bus, because both levels register those ports at the pin
SLVT cells                     at most 28%         of the cells at each level, LVT elsewhere
cells per tile                 28,403              at 128 lanes, 3,941 um2 without SRAMs, against an estimate of 33,000 and a ceiling of 66,000
registers per tile             4,310               row registers 1,536, queue and credits 817, reduce and result 668, scatter 640, ``link_up`` and its copy 256, input registers, row choice, row ports and pass settings 393
cells of the top's logic       11,969              placed, against an estimate of 32,000 and a ceiling of 64,000
sweep                          512 cycles          256 rows of P = 2 cycles at 128 lanes
sustained update rate          8(N-1)/(N P)        eight tiles with one pass each every P cycles, one in N a sweep, for distinct destinations
update to result               about 115 cycles    at most 24 queued rows, 48 passes at N = 2, one slot in flight, pipeline and strip
=============================  ==================  ====================================================

The 720 wires planned across the strip west of tile 7 are three result lanes
of 144, tile 6's result, the shared update lanes, configuration, BIST and
test. The first top global route counted about 710.

The estimate of 32,000 cells for the top's own logic was high, although the
top holds every function that the statement of work gives it. The top's logic
is small for the following reasons, which the RTL shows:

* Update distribution pipelines one shared copy of the four lanes (92 bits)
  east along the strip in four stages, and each pair of tiles taps its stage
  with only its lane valids decoded. No tile gets a copy of its own.
* Memory BIST is one controller whose registered command bus (15 bits) goes
  to all eight tiles at once. The pattern multiplexers and the 48 comparators
  of 128 bits are in the tiles' row ports, so the top keeps only the sequence,
  the drain counter and the 48 fail bits.
* Result merging takes the two tiles of a pair onto one lane without
  arbitration or a buffer, so the top registers four result lanes of 142 bits
  rather than eight.

The register ring, its registers and the two crossings are small, fixed
pieces. The top now also holds the 48 SRAMs, which are macros and add no
cells.

The bound on update-to-result latency is within the 50 P + 100 cycles of the
Saluzzo-RE interface, section 2.3, at every ``LANES``: about 115 against 200
cycles at 128 lanes, and about 260 against 350 cycles at 32 lanes.


7. Verification
===============

Two protocol models are checked with ``make model``, outside CI. The message
model holds one update lane, a two-entry tile queue with credits and the
registered ready, and both clock-domain handshakes with a reset of either side
at any step. The pipeline model steps one tile through every edge at 128
lanes, with three rows of two links, a five-entry queue, the in-flight table
and the SRAM port. Both check that no accepted update is lost, that the newest
update to an entry wins, that no row is read before its previous write, and
that nothing deadlocks. Their contents, what they leave out, and the eight
cases that each take one rule out and must fail, are given in the Saluzzo-RE
protocol models.

The self-checking testbench drives the top's ports only and compares every
result with a reference model. Its runs are ``+test=sweep``, ``workload``
(the power virus), ``random`` (seeds 1 and 2), ``hazards``, ``links``,
``limits``, ``resets``, ``min_resets``, ``ring`` and ``bist``. What each
covers is given in the Saluzzo-RE testbench, section 2. The tile is tested
where it stands, through the top. ``make lanes`` builds the design at 32 and
64 lanes and runs the sweep and both random runs, in which a full sweep must
take 1,280 and 768 cycles. The design review table gives the run or case that
covers each finding of the review.
