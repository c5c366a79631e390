.. ==========================================================================
.. protocol_models.rst   Murphi models of updates and handshakes
.. ==========================================================================

==========================
Saluzzo-RE protocol models
==========================

Two Murphi models check the update flow and the clock-domain handshakes of
Saluzzo-RE before the RTL is written. The message model holds the update lane
from the pins to one tile queue with its credits, and the configuration and
status handshakes between the ring and core domains. The pipeline model holds
one tile's passes cycle by cycle at 128 lanes (P = 2). Both are checked with
Rumur by ``make model``, which runs outside CI. The specification they follow
is the Saluzzo-RE interface (sections 2, 3 and 5) and the Saluzzo-RE
specification (pipeline, update queue, update distribution and clock-domain
handshakes).

1. Message model
================

1.1 Contents
------------

The model is scaled down so that requests still collide. The following table
gives each part against the design.

======================  ===========================  ==========================
Part                    In the model                 In the design
======================  ===========================  ==========================
update lanes            1                            4
tile queue              2 entries                    24 entries
credits returned        at most 1 a cycle            at most 4 a cycle
path to the queue       pin, tile input, queue       pin, strip stages, tile
                                                     input, queue
core edges per ring     2 or 3                       6 or 7
configuration data      1 bit                        ``CONTROL``, ``LINK_UP``
status data             transfer number              ``STATUS``, fail bits,
                                                     ``UPDATE_COUNT``
reset lengths           counted in ring edges        25 ns, five ring periods
======================  ===========================  ==========================

Two or three core edges per ring period are enough, because every core
synchronizer settles in two core edges. A signal sampled as it changes can
resolve either way, which the model covers by ordering the two clock edges both
ways. Either reset can be asserted at any step and released once it has lasted
its minimum.

1.2 Decisions
-------------

The specification leaves the following open, and the model fixes them. The RTL
must follow them.

* The top counts an update against a tile's free entries when the update
  leaves the pin register. The next ``upd_ready`` is high when the free count
  after this edge, less one batch more where ``upd_ready`` is already high,
  can still take a batch. This is the rule of design review finding R2.
* A receiver (the core for configuration, the ring for status) takes a request
  when its synchronized level is high and its own acknowledge is low, and
  drops the acknowledge when the level is low. It needs no further rule.
* A sender starts a transfer only after it has seen its synchronized
  acknowledge low. The ring's configuration sender returns to that wait at a
  ring reset, and the core's status sender at a core reset.
* The ring's configuration snapshot and the core's held status have no reset.
  They load only when a transfer starts, so data that the other side may still
  be sampling never changes under a reset.
* The core's configuration request is set by the core reset and cleared at the
  first configuration capture after it, whichever transfer that is. A capture
  of an older snapshot is safe, because a write that came later leaves the
  ring with a pending transfer.

1.3 Checks
----------

A message that a state does not expect is an error. The model checks the
following.

===========================================  ==================================
Check                                        Error or property
===========================================  ==================================
no update is lost or taken twice             free count below zero, free count
                                             above the queue size, update
                                             arrives at a full queue, free
                                             entries are conserved
the newest update to an entry wins           newest accepted update is in the
                                             table (whenever none is in flight)
no data changes under a request              configuration or status data
                                             changed under its request
no transfer is taken without its request     configuration acknowledge with no
                                             request
no status transfer is lost                   status transfer acknowledged but
                                             never captured
configuration in the core equals the ring's  invariant once the handshake has
                                             settled
no deadlock                                  ready, settled configuration and
                                             delivered status each reachable
                                             from every state, once resets stop
===========================================  ==================================

The liveness properties are asked only in states after the last reset, because
a reset would otherwise clear any stall.

1.4 Left out
------------

The model leaves out the ring frames and register map (a write is a new value
at any ring edge), the reset synchronizers (the logic enters reset at once),
the table initialisation after a core reset (the tile returns its credits when
the reset ends), BIST, the result bus and the other seven tiles. Data is
reduced to a flag or a transfer number, which catches loss and reordering but
not a wrong value.

2. Pipeline model
=================

2.1 Contents
------------

The model steps one tile through every ``clk`` edge. It holds the following.

=====================  ======================================================
Part                   In the model
=====================  ======================================================
rows                   3, of 2 links each
update lanes           2 into the queue a cycle, the higher lane newer
update queue           5 entries, kept in acceptance order
stage registers        row address (E0), SRAM read (E1), read register and
                       match (E2), write-back register and free (E3)
SRAM                   one port, read at E1 and written at E4
in-flight table        a row is in flight from E0 until its write at E4
row selection          forced sweep (share N = 3), oldest update whose row is
                       not in flight, sweep row, nothing
=====================  ======================================================

2.2 Decisions
-------------

* Three rows are used instead of two. With two rows, whenever a row is free to
  select it is the sweep row, so the sweep share never acts. A cover point
  confirmed that no forced sweep occurs with two rows.
* A slot that selects nothing does not count toward the sweep share.
* When the forced sweep row is in flight the model stops with an error. This
  never happens, because a pass that takes the sweep row for any reason
  advances the pointer (design review finding R7), so the sweep row is never
  one of the two rows in flight when a sweep is due.
* The match at E2 marks each matched queue entry, and the free at E3 removes
  the marked entries and closes up the queue. An update that is written into
  the queue at E1 joins the pass, and one written at E2 or later waits for the
  next pass over its row.
* Updates enter the queue only when it had room before the edge, as the credit
  loop of the message model ensures.

2.3 Checks
----------

The model checks the following.

=========================================  =================================
Check                                      Error or property
=========================================  =================================
no row is read before its previous write   row read before its previous
                                           write
the SRAM port never reads and writes in    SRAM port sees a read and a write
one cycle                                  in one cycle
the newest update to an entry wins         newest accepted update is in the
                                           table (row not in flight, no
                                           entry queued)
no queue entry is merged twice             queue entry matched by two passes
the sweep share holds                      forced sweep row is in flight
no update waits without bound              oldest queued update waits too
                                           long (more than 6 cycles as the
                                           oldest)
no deadlock                                queue drains, reachable from
                                           every state
=========================================  =================================

Cover points show that a forced sweep, an update that arrives too late for the
pass over its row, and an oldest update waiting for its row in flight are all
reached.

2.4 Left out
------------

The model leaves out ageing, the stage limit, ``link_up`` and the reduce (E5
and E6), because none of them changes which update reaches the table. It also
leaves out table initialisation, BIST, configuration writes and the
fewer-lane settings (P = 3 and 5). The wait bound holds for the oldest entry in
a queue of five, not for the 24-entry queue of the design.

3. Results
==========

These runs were measured on the project machine with two threads, Rumur
2025.02.02, and the verifiers compiled with ``-O2 -mcx16``. The first two cases
are the models as specified. Each other case takes one rule out, or shortens a
reset, and must stop on the error given.

=============================  ==========================  ==========  ======
Case                           End                         States      Time
=============================  ==========================  ==========  ======
messages                       no error                    2,285,196   72 s
pipeline                       no error                    750,700     58 s
messages-short-core-reset      status transfer lost        10,723      < 1 s
messages-short-ring-reset      status data changed         87,151      1 s
messages-no-seen-low-rule      status transfer lost        28,331      < 1 s
messages-no-batch-reserve      free count below zero       521         < 1 s
pipeline-no-in-flight-block    row read before its write   526         < 1 s
pipeline-write-at-merge        read and write in a cycle   3,522       < 1 s
pipeline-merge-oldest          newest update not in table  1,299       < 1 s
pipeline-shorter-wait          waits too long              198,204     5 s
=============================  ==========================  ==========  ======

The state count at which a case stops varies from run to run, because two
threads search at once. ``make model`` takes about 3 minutes. The message model at first
reached 11.5 million states and took 9 minutes, almost all of it in the
liveness pass. Carrying a newest flag instead of a data value, and asking
liveness only after the last reset, brought it to the figures above.

4. Findings
===========

4.1 Registered ready without the batch reserve
----------------------------------------------

With ``upd_ready`` high and two free entries, an update is taken at three
edges in a row. The ready loaded at the second edge sees one entry still free,
because the update taken at that same edge is not yet counted, so the third
update has no entry. This is design review finding R2, and the reserve of one
batch while ``upd_ready`` is high removes it.

4.2 Short core reset loses a status transfer
--------------------------------------------

A core reset of two ring cycles begins just after the core raises a status
request. The ring captures that transfer and acknowledges it during the reset.
When the reset ends, the acknowledge has reached only the first flop of the
core's synchronizer, so the core sees it low, starts a new transfer with the
post-reset status, and takes the old acknowledge for the new transfer. The
ring keeps the status from before the reset. A reset of one ring cycle or less
goes further: the core changes its data while the ring still sees the old
request. The model passes from three ring cycles. The specified minimum of
five ring cycles leaves two cycles of margin.

4.3 Seen-low rule
-----------------

With the rule that the core takes no acknowledge as new until it has seen it
low taken out, a core reset of three ring cycles loses a status transfer, and
four pass. The rule therefore buys one ring cycle, and both the rule and the
minimum length are kept.

4.4 Short ring reset
--------------------

The ring acknowledges a status transfer, and a ring reset of two ring cycles
clears the acknowledge. The core sees it low and starts a new transfer, but
the ring's request synchronizer still holds the earlier request when the reset
ends, so the ring captures data that has just changed. The model passes from
three ring cycles.

4.5 Configuration handshake under short resets
----------------------------------------------

With the status checks turned off by hand, a core or ring reset of two ring
cycles makes the ring take a stale acknowledge from before the reset for a new
configuration request, and the ring then sees an acknowledge with no request
outstanding. Both resets pass from three ring cycles. This run is not part of
``make model``.

4.6 Oldest update wait
----------------------

In the pipeline model the oldest queued update is freed at most 7 cycles after
it becomes the oldest. The worst case is an update written into the queue just
after E1 of the pass over its row, which waits for that pass's write, the next
slot and its own E3.

5. Tests
========

Every finding above becomes a testbench case that drives only legal inputs.
The following table gives the cases.

====  ===========================================================================
Case  Stimulus and check
====  ===========================================================================
4.1   every lane sends to one tile on every cycle until back-pressure, then
      keeps sending whenever ``upd_ready`` is high; each update is merged once
4.2   a core reset of exactly 25 ns starts in each core cycle of a status
      transfer, above all the one in which the ring acknowledges; ``STATUS``
      reads the post-reset values once the next transfer has completed
4.4   a ring reset of exactly 25 ns starts in each ring cycle of a status
      transfer, above all just after the acknowledge; ``STATUS`` and the fail
      bits match the core after the reset
4.5   a ring write of ``LINK_UP0`` lands in each phase of a configuration
      transfer cut by a core or ring reset of 25 ns; results use the written
      links once ``STATUS.config_synced`` is high
4.6   updates to one entry land in the cycles around the read of their row,
      with the sweep row among them; results show a prefix of the updates and
      the last result the newest
====  ===========================================================================
