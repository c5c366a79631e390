.. ==========================================================================
.. design_review.rst   Saluzzo-RE plan review findings and fixes
.. ==========================================================================

============================
Saluzzo-RE design review
============================

The plan of Saluzzo-RE was reviewed against the statement of work before
design work started. The change of partition that moved the 48 SRAMs from the
tiles to the top was reviewed the same way, by working cases through the
revised plan against the statement of work and the figures of the built
design. Each finding below was shown with a failing case, and the
specification carries every fix.

The results given are those of the following runs:

* the 11 testbench runs, named by their plusargs, which passed on the RTL with
  the SRAMs in the top and gave the figures of R6 again;
* the top's sign-off bench group with the SRAMs inside the tiles (15 of 15
  items passed);
* ``make lanes`` and ``make model``, both of which passed with the SRAMs
  inside the tiles, with each of the eight model cases that take one rule out
  stopping on its own error, as intended;
* the first layout run of the top, with the SRAMs inside the tiles, for R8 and
  R9.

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
     - passed with the SRAMs inside the tiles, sweeps of 1,280 and 768
       cycles, and with the SRAMs in the top (CI run C5)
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
     - The lead is at least 40 ps at FF, about 60 ps at SS. Every SRAM input
       comes from a register at the tile's pin, whose launch at FF is about
       30 ps, so the hold bound is 33 ps and 40 ps keeps 7 ps of margin.
     - The tile's final stage, which measures each SRAM's lead at SS and FF
       and fails under 40 ps at FF. Hold at FF on the row-bus outputs in the
       tile's sign-off
     - passed: lead 54.0 to 73.1 ps at FF (tile run T8c), output hold at FF
       +23.9 ps (run T8cs)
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
     - The statement of work places the 48 SRAMs in the top, has each row bus
       enter on the tile's long edge that faces its macro column, and gives
       the tile 62% utilization. With the SRAMs inside, the tile reached 62%
       only by counting their area, and its cells filled about 39% of the
       core beside the macros.
     - serious
     - The SRAMs stand in the top (``u_sram_<t>_<m>``), six beside each tile
       in two columns, and each tile drives its six over a registered row bus
       with its pins on the long edges. The earlier reason for no change, that
       the tile's limits carried the SRAMs' power, no longer stands, because
       that power is now in the top's limits.
     - The 11 testbench runs, with ``+test=bist`` injecting a fault into the
       macros at their new paths. The floorplan check of macro placement and
       orientation, pin sides and tile utilization
     - testbench: passed, 11 of 11. Floorplan check: passed, tile
       utilization 61.7% (CI run C5)


2. Findings on the partition
============================

The following table gives the findings of the review of the partition with the
SRAMs in the top, in the same form.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - Result
   * - R11
     - The SRAM clock is a leaf of the top's tree, balanced to the tile's
       clock pin. The SRAM then leads the tile's registers by the tile's
       whole insertion delay, about 260 to 357 ps at SS. Its data changes
       196 ps after its edge at the earliest, so the read register fails
       hold by about 80 to 190 ps on 768 bits of every tile, in function and
       in BIST. The tile's own sign-off does not see it, because its input
       budget hides the SRAM's clock.
     - serious
     - Each SRAM is clocked by its tile through ``row_clk[m]``, from a tap of
       the tile's tree through a buffer beside the pin, opposite the macro's
       clock pin. The lead over the tile's registers is at least 40 ps at FF
       and under about 170 ps, and each ``row_clk`` carries a generated clock
       that the row-bus budgets count from.
     - Hold at SS and FF on the read register and the SRAM inputs, in each
       level's sign-off and in the flat timing of both levels. The tile's
       final stage lead check at SS and FF
     - passed: hold at FF +2.0 ps in the tile (run T13), row-bus read hold
       62.5 ps at SS and 94.4 ps at FF in flat timing (run F3)
   * - R12
     - The SRAM clock pin lies 0.4 um below the macro's upper edge, the gaps
       and channels hold no cells and stacked macros stand 0.096 um apart, so
       the nearest cell site is about 84 um from the clock pin of the middle
       and lower SRAMs. A wire of that length into the 25 fF pin gives about
       70 ps of slew on M7, over the 60 ps limit on clock pins, on at least 32
       of the 48 SRAMs.
     - serious
     - The tile-driven clock of R11, whose last buffer stands beside the tile
       pin, a few um from the macro's clock pin.
     - The sign-off clock-pin slew at every SRAM, and the final stage's lead
       at SS and FF
     - lead passed (above). The top's clock-pin slew check gave 23.1 ps at
       TT (run S19), which may leave out the SRAMs' pins
   * - R13
     - The farthest SRAM clock pin is about 608 um of route from ``clk``,
       against about 310 um for the farthest tile clock pin. With every SRAM
       on the tiles' arrival, the tiles and the strip registers move about
       180 ps later, and the window of the update inputs widens by about
       18 ps, where the top had +6.3 ps of setup, +0.05 ps of hold at FF and
       a flat miss of 5.0 ps (estimate).
     - serious
     - The top's tree serves only the tiles' clock pins and the top's own
       registers, and each SRAM clock pin is wired straight from its tile's
       ``row_clk`` pin.
     - The top's sign-off slack, and the flat timing of both levels
     - top's slack passed, +4.8 ps setup and +6.6 ps hold (run S23). Flat
       timing passes in every mode, +3.7 ps setup at SS and +2.1 ps hold at
       FF, with the tiles' clock pins on a branch of their own and every
       tile within 2 ps of the strip at SS and 5 ps at FF (runs F4 to F7)
   * - R14
     - The sign-off command adds the locked 2.5 mW of each SRAM to the power
       of its own view, about 3.8 mW at the workload, so each SRAM counts as
       about 6.3 mW and the 48 as about 300 of the block's 410 mW (estimate).
       With the SRAMs in the top, all of it flows in the top's grid.
     - minor
     - The SRAMs' power is in the top's limits and none is in the tile's. The
       stricter reading is kept, the column straps are sized for about
       6.3 mW for each SRAM, and the run records say how the power of each
       SRAM was counted.
     - The top's sign-off ir check and its IR maps per rail
     - limits: SRAM power in the top's only. IR: passed, 0.885% VDD and
       0.984% VSS at 416.2 mW (run S19)
   * - R15
     - A match vector of 16 bits for a queue of 24 entries. In R1's case of
       24 updates to one row in flight, entries 16 to 23 are never marked,
       merged or freed, and 8 credits are lost.
     - minor
     - The match vector has one bit for each queue entry, 24 bits. The RTL's
       queue and merge take their width from the entry count, and the
       specification gives 24.
     - ``+test=hazards``: the bursts of R1, 24 updates to a row in flight
     - passed


3. Findings after release 1.3
=============================

The following findings came from probes of releases 1.3 and 1.4 outside the
sign-off bench. R16 is fixed by the tile's ECO and R17 by the top's new
layout run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 25 22 10

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - Result
   * - R16
     - ``test_mbist`` falls while a checked BIST read is in flight. The row
       port's compare pipeline runs on after ``bist_mode`` has fallen, but
       without ``bist_mode`` the read register loads only on alternate
       edges, so the read is compared with the word of the previous
       address. On sound memory every fail bit of the tile is set
       (``STATUS`` 0x09, fail bits ``03f03f03f03f``, ``fc0fc0fc0fc0`` or
       ``ffffffffffff``), and test software that stops a BIST and reads
       the fail bits rejects good parts.
     - serious
     - The specification (Memory BIST) says which reads of a stopped run
       are compared: those whose edge T2 falls while the tile's
       ``bist_mode`` is high. ``check_ready`` loads only while
       ``bist_mode`` is high. Keeping the
       read register loading while a check is in flight would also meet the
       specification, but changes the gate enable and load select of 768
       registers, where this fix changes the next state of six.
     - The ``bist_stop`` groups on the patched RTL at 128 and 64 lanes and on
       the final netlists, and the ECO's BIST run with ``+stop_window``.
       With R17's hold of ``bist_mode`` no read is in flight when it
       falls, so the bench no longer sees the fix at the ports.
     - release 1.3: groups 1, 4, 5 and 6 fail at 128 and 64 lanes and on
       its netlists. With the fix every group passes at both lane counts
       and on the final netlists
   * - R17
     - A ``test_mbist`` pulse of one to three edges. The free-entry counts
       were held at zero only while ``bist_mode`` was high, for as many
       cycles as the pin was, and ``upd_ready`` took the raw pin. Credits in
       flight were added after the clear, so a count stood four above the
       tile's free entries and the queue overflowed (case A). After a pulse
       of one or two edges ``upd_ready`` rose during the initialisation and
       updates were lost (case B). The raw pin also reached two registers
       with no synchronizer and no timing.
     - serious
     - ``test_mbist`` passes a two-flop synchronizer and every user takes
       its level. ``bist_mode`` stays high for eight cycles after the mode
       register falls, longer than any update, credit or BIST read in
       flight, and ``upd_ready`` is low while the synchronized level, the
       mode register or ``bist_mode`` is high. The constraints bound the pin
       to one core period with no hold check, and the crossing check takes
       it as a synchronizer.
     - ``+test=mbist_pulse``, cases A and B with pulses of one to three
       edges at 128 and 32 lanes (``make check-mbist-pulse``), and the same
       cases in the sign-off bench's BIST run. The fault patch that lets
       ``bist_mode`` and ``upd_ready`` end with the synchronized level must
       fail the bench.
     - release 1.4 RTL: case A fails at every length and case B at one and
       two edges, at both lane counts. Fixed RTL: every case passes, and the
       fault patch fails four of the six cases
