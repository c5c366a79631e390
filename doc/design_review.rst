.. ==========================================================================
.. design_review.rst   Saluzzo-RE plan review findings and fixes
.. ==========================================================================

============================
Saluzzo-RE design review
============================

The plan of Saluzzo-RE was reviewed against the statement of work before
design work started. Each finding below was shown with a failing case, and the
specification carries every fix.

The results given are those of the following runs, on the RTL and models as
they stand:

* the testbench runs of the top's sign-off bench group, named by their
  plusargs (15 of 15 items passed), and one more ``+test=workload`` run on
  its own, which gave the figures of R6;
* ``make lanes``, which passed;
* ``make model``, in which both models passed and each of the eight cases
  that take one rule out stopped on its own error, as intended;
* the first layout run of the top, for R8 and R9.

Where a result reads "no result recorded here", no passing run of that check
stands behind the row yet.


1. Findings
===========

The following table gives each finding with its failing case, its severity,
the fix or the reason for none, the run or case that covers it, and its
result.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - Result
   * - R1
     - Sixteen queued updates for one row are freed by a single pass. A 3-bit
       credit port can return at most 7, so 16 mod 8 = 0 credits come back and
       ``upd_ready`` stays low for good.
     - serious
     - The tile adds freed entries to a credit counter and returns at most
       four a cycle.
     - ``+test=hazards``: 24 bursts of 24 updates, each to a row just ahead of
       the sweep pointer, every update checked as merged once
     - passed
   * - R2
     - A tile has four free entries and ready is high. Four updates are taken
       at edge n, the ready loaded at n cannot count them, and four more are
       taken at n+1. Four updates are lost.
     - serious
     - The next ready reserves four more entries while ready is high, so each
       tile needs eight free while streaming. The queue grows from 16 to 24
       entries to keep the throughput over the credit loop.
     - ``+test=hazards``: every lane to one tile until back-pressure, in two
       rounds. Model cases ``messages`` and ``messages-no-batch-reserve``
     - passed. The second case stops on "free count below zero"
   * - R3
     - A ``link_up`` write takes the only reachable link down between the two
       reduce steps of a pass. The result shows a minimum that no link holds,
       on a link that is down.
     - serious
     - The reduce uses its own copy of ``link_up``, loaded with the write-back
       register, so a change takes effect at a pass boundary.
     - ``+test=links``: 24 link state writes landing at random offsets of a
       pass, each result checked against the state before or after
     - passed
   * - R4
     - At 32 lanes a pass takes 5 cycles, so tile 0 finishes on odd cycles
       too. An even and odd merge of a tile pair drops half the results, and a
       read-on-odd, write-on-even rule has no meaning for a 5-cycle slot.
     - serious
     - The slot period is P = 128/L + 1 from the common reset, the odd tile of
       each pair starts one cycle later, a result lane takes whichever tile of
       its pair is valid, and the read and write edges differ modulo P.
     - ``make lanes``: ``+test=sweep`` and ``+test=random`` with seeds 1 and
       2, at 32 and 64 lanes
     - passed, sweeps of 1,280 and 768 cycles
   * - R5
     - A core reset of six core cycles falls between two ring edges. The ring
       never sees the core's request drop, the core takes the stale
       acknowledge for its new request, and it runs with the default
       configuration while the ring shows the programmed one.
     - serious
     - The core holds its post-reset request as a level until a whole
       configuration has arrived, starts no transfer until it has seen the
       synchronized acknowledge low, and each reset has a minimum length.
     - ``+test=min_resets`` and ``+test=resets``. Model cases ``messages``,
       ``messages-short-core-reset`` and ``messages-short-ring-reset``
     - passed. The two short-reset cases stop on their errors
   * - R6
     - With distinct destinations and a sweep share of one pass in two, the
       block takes about 2 updates a cycle, the queues fill and the sweep
       stretches to 1,024 cycles. Four distinct rows a cycle leave no slot for
       the sweep at all.
     - serious
     - The sweep share resets to one pass in eight, the sustained rate of
       4(N-1)/N is specified, and the workload carries one destination on four
       links in each cycle.
     - ``+test=workload``, which prints the accepted update rate and the
       sweep rate, and fails if ``upd_ready`` is ever low in its window
     - passed: 4.000 updates a cycle, one sweep every 681.5 cycles in each
       tile
   * - R7
     - The oldest update is for the current sweep row. The forced sweep slot
       then finds that row in flight and four cycles are lost.
     - minor
     - An update pass that takes the sweep row counts as its sweep pass, with
       ageing, and the sweep pointer advances.
     - ``+test=hazards``: updates aimed at the sweep row, failing if no sweep
       pass merged one. Model case ``pipeline``, in which a forced sweep row
       in flight is an error
     - passed
   * - R8
     - The port registers at the west and east edges lie far from the clock
       pin, and with the tree balanced to the tiles their latency would exceed
       port budgets counted from the pin.
     - none
     - Not a fault, because the budgets count from the mean clock arrival at
       the level's registers. Every port register must lie within 37 ps of
       that mean at every corner.
     - First top layout run. Sign-off timing at every corner and the flat
       timing script across both levels
     - top port registers within 6.3 ps of the mean arrival. Sign-off and
       flat timing: no result recorded here
   * - R9
     - About 720 wires run east just west of tile 7. A 30 um strip leaves 84%
       of its tracks used before local wiring, and the 576 result pins need
       about 32 um of edge.
     - serious
     - The strip is at least 45 um tall, one shared update bus runs east, and
       the result pins and their registers lie within the strip's height.
     - Global route of the first top layout run, and the floorplan check of
       pin sides
     - about 710 nets cross, using at most 33% of the tracks of any layer in
       the 45 um strip, overflow 0. Pin sides: no result recorded here
   * - R10
     - A 40 ps SRAM clock lead built at SS is about 22 ps at FF, just the
       hold that the macros need, with no margin on 6,624 checks.
     - minor
     - The lead is at least 30 ps at FF, about 55 ps at SS. Once every SRAM
       input came from a register beside its macro, the launch at FF fell to
       about 30 ps, and the lead was raised to at least 40 ps at FF.
     - The SRAM clock lead at FF, measured by the tile's layout flow. Hold at
       FF on the SRAM inputs in the tile's sign-off
     - lead measured in the tile's run record. Sign-off: no result recorded
       here
   * - S1
     - A core reset of two ring periods and a synchronizer clears the core's
       acknowledge synchronizer while the ring's acknowledge of the last status
       transfer is still high. The next status request takes it as its own
       acknowledge and one status transfer is lost.
     - serious
     - The minimum reset is 25 ns (five ring periods) with both clocks
       running, the core's synchronizers of ring signals carry no reset, and
       the core starts no transfer until it has seen the synchronized
       acknowledge low.
     - ``+test=min_resets``. Model cases ``messages``,
       ``messages-short-core-reset`` and ``messages-no-seen-low-rule``
     - passed. The last two cases stop on "status transfer acknowledged but
       never captured"
   * - S2
     - A ring reset ends in the middle of a frame. A node that counts words
       from valid takes a data word for a header and misreads every later
       frame.
     - serious
     - A frame is exactly three words with valid high throughout and at least
       one idle cycle after it. A header is accepted only after a cycle with
       valid low, after a ring reset the node takes no word until it has seen
       valid low, and a short frame is ignored.
     - ``+test=resets``: a ring reset ending between the header and the data
       of a write, and a frame in the first ring cycle after a reset.
       ``+test=ring``: short and long frames
     - passed
   * - S3
     - One sentence of the statement of work places the 48 SRAMs in the top
       level, not in the tiles.
     - none
     - Not a fault of this design, and no change. The six SRAMs of each tile
       stay inside it, because the tile's limits include their power and 48
       row buses of 768 bits across the tile boundaries would need 12,288
       tile pins for each pair of directions. The row buses enter on each
       macro's pin edge, which faces the lane logic.
     - The floorplan check of macro placement and orientation
     - no result recorded here
