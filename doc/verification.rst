.. ==========================================================================
.. verification.rst   Saluzzo-RE own checks beside the sign-off command
.. ==========================================================================

==============================
Saluzzo-RE own checks
==============================

Beside the sign-off command, the project checks the netlists and layouts of
both levels, ``reach_tile`` and ``reach_engine``, with six checks of its own.
They cover what the sign-off command does not measure, and what CI must hold
on every landing before a level is signed off: the last netlist of each level
against its RTL, the scan chains, the outputs after reset, memory BIST on the
netlists of both levels together, the routed database, and the floorplan
targets of the Saluzzo-RE requirements that have no sign-off limit. Each check exits non-zero when it fails, and also when it
cannot run (a missing file, a line that it cannot read, a time-out).


1. Targets
==========

Each check has a make target, listed below. ``make check-all`` runs all of
them. Their files are written under ``build/checks/``.

===================  =====================================================  ==============
Target               Checks                                                 Typical time
===================  =====================================================  ==============
``check-equiv``      last netlist of each level equal to its RTL            30 s
``check-scan``       every scan chain shifts a pattern intact               10 s
``check-xprop``      no control output unknown after reset                  10 s
``check-bist``       March C- over the 48 SRAMs, clean and with a stuck     15 s
                     cell
``check-route``      constraints, slack and layout of the routed database   5 min
``check-targets``    SLVT share, outline, strip, bumps, channels, tile use  5 s
===================  =====================================================  ==============

Every target but ``check-bist``, which needs both levels, can be narrowed to
one level with the suffix ``-reach_tile`` or ``-reach_engine``
(``check-route`` takes ``LEVEL=`` instead). The inputs are
taken as follows, and each can be replaced by a make variable for a run on
another file.

==========================  ==================================================  ==========================
Input                       Default                                             Variable
==========================  ==================================================  ==========================
last netlist of a level     newer of ``final.v`` and ``place.v``                ``CHECK_NETLIST_LEVEL``
routed database             the level's last stage that exists, from            ``CHECK_DATABASE_LEVEL``
                            ``final.odb`` back to ``detail_route.odb``
top DEF                     newer of ``final.def`` and ``place.def``            ``CHECK_TOP_DEF``
bump feed points            ``signoff/reach_engine.bumps.toml``                 ``CHECK_BUMPS``
top placed database         ``place.odb`` of the top                            ``CHECK_TOP_PLACED``
tile at placement start     ``global_place.odb`` of the tile                    ``CHECK_TILE_PLACED``
pending rows                ``signoff/pending``                                 ``ROUTE_PENDING``
==========================  ==================================================  ==========================


2. Equivalence
==============

The equivalence checker proves the last netlist of each level equal to the
RTL of that level. A reference is written from the RTL with ``scan_out``
removed, because the RTL ties it low and the layout stitches the chains into
it. ``scan_out`` is removed from a copy of the netlist as well, and
``scan_en`` is held at 0. Registers are matched freely, with each power-up of
the netlist taken as one of the RTL's.

At both levels the SRAMs are boxes compared at their pins. At the top,
``reach_tile`` is a box as well, and the tile's own proof covers its inside.
The top has two clocks, so pulses on clocks and resets are not judged
there, and the clock-domain crossings are left to the sign-off command. The
jobs and the script are in ``tools/``, and the proof is given 1200 s
(``EQUIV_BUDGET_S``). Only a proof passes: a difference, an open proof and a
spent budget all fail.

The check does not prove the scan path (``scan_en`` = 1), does not judge the
RTL's own unknown values beyond what the reference reports, and uses no
guidance from synthesis. If a proof stays open, the stages that synthesis
can write are the next step.


3. Scan shift simulation
========================

The simulator runs the level's netlist with the PDK's cell models and the
project's SRAM model, with ``test_mode`` and ``scan_en`` at 1 and both clocks
at 10 ns. The tile's netlist holds no SRAM, and its ``row_rdata`` is tied low.
At the top the 48 SRAMs are instances of the top's netlist, clocked through
the ``clock_buffer`` cell of each tile's row port, and every tile instance
runs the tile's own last netlist. A random pattern goes into every
``scan_in``. The testbench finds, for each chain, the one length at which
``scan_out`` repeats the pattern, inverted at every stage (each scan flop
stores SI and drives QN). A chain passes when that repetition holds over the
whole run after the chain has filled. At the top, the testbench also finds the
pattern of chain c at ``u_tile_<c/2>.scan_out[c mod 2]``, which shows that the
chain runs through that tile chain first. The check then requires the
following:

* every chain shows its pattern intact, at the expected polarity;
* the chains together hold every scan flop of the netlist (at the top, the
  top's flops and eight times the tile's);
* at the top, chain c passes through tile c/2, and the tile part of every
  chain of the same parity has the same length;
* ``row_ce`` of every tile stays low in every shift cycle, because the SRAM
  enable registers are in the chains and shifted data must never reach an
  SRAM.

The kit's models have the sequential tables of the ASAP7 library and no
delays without their timing paths. A copy of them is made under each
flavour's names (LVT, RVT and SLVT cells share one model), with 10 ps from
clock to output on every flop. Without that delay a flop behind more clock
buffers than its driver would take the new value in the same edge, and a
chain would look one flop shorter.

Chains longer than a quarter above their mean are not found and fail the
run. The check does not cover capture, shift timing or the shift clock's
skew, which the sign-off command times in the shift mode.


4. Four-state reset simulation
==============================

The simulator runs the level's netlist from an unknown state, in four states,
with the reset at its least length from power-up and all other inputs idle.
The tile's ``rst`` is held for 30 cycles, and the top's ``rst_n`` and
``ring_rst_n`` for 25 ns with both clocks running. After reset the following
outputs must be 0 or 1 at every falling edge of their clock for 2000 core
cycles, which covers the table initialisation and the first sweep.

================  ======================================================================================
Level             Outputs
================  ======================================================================================
``reach_tile``    ``upd_credit``, ``res_valid``, ``bist_fail``, ``row_ce``, and ``row_we`` and
                  ``row_addr`` of each SRAM while its ``row_ce`` is high
``reach_engine``  ``upd_ready``, ``res_valid``, ``ring_out_valid``, and ``ring_out_data`` while it is high,
                  and ``row_ce`` at the pins of the eight tile instances
================  ======================================================================================

The tile's six SRAMs are models on its row bus, wired as the top wires them,
so the read register takes the unknown words of a memory that has not been
written yet. At the top the SRAMs are instances of the netlist.

At the top, four frames are sent on the ring after reset (reads of ``ID`` and
``STATUS``, a write of ``CONTROL`` and a frame for another node), so that
``ring_out_data`` is checked on real words. The run does not check values,
only that they are known. It takes no updates and does not enter memory
BIST, and a reset of one domain alone is left to the testbench.

With the SRAMs in the top, both simulations have passed at both levels on
the final netlists, the top's with the tile's in every tile instance. The
tile holds 4,310 scan flops in two chains of 2,155. At the top, chains 0 to
14 hold 2,298 flops (2,155 in the tile), chain 15 holds 2,299 and chain 16
holds 488, 37,257 in all. The top's netlist was written eight minutes
before the tile's, so the two were not taken from one build.


5. Memory BIST simulation
=========================

The simulator runs the top's last netlist with the tile's last netlist in all
eight tile instances, the project's SRAM model and the PDK's cell models, made
as in section 3. The testbench runs its BIST test. It enters BIST mode, starts
memory BIST through the register ring, and reads ``STATUS`` and the fail bits
back through the ring, while updates are offered on the update bus all along.
It then resets the core, runs BIST again where the first one had to fail,
and stops one more BIST by lowering ``test_mbist``.

A monitor is bound into every SRAM model and follows its pins while
``test_mbist`` is high. Every whole BIST must reach every SRAM as March C- of
the Saluzzo-RE specification, section 3.7: the six elements in order, first in
the solid and then in the checkerboard background, with each of the 5,120
accesses at its address and each written word equal to its pattern. An access
out of that order fails the run, and a BIST cut short by ``test_mbist`` is not
counted. The monitor also compares every word read with the pattern and
records the SRAMs that returned a wrong word. Once every SRAM has finished a
run, that set must equal the fail bits at the ``bist_fail`` pins of the eight
tiles, and the testbench requires the fail bits and ``STATUS.bist_fail`` read
through the ring to equal it too.

The check makes two runs, which must both pass. They are listed below.

=========  ===============================================  =================================================
Run        Stuck cell                                       Required
=========  ===============================================  =================================================
clean      none                                             one whole March C- over the 48 SRAMs, no wrong
                                                            word, every fail bit 0
stuck      bit 77 of word 37 of ``u_sram_3_4`` at 1, until  first BIST: wrong words and fail bit 22 from
           4,900 ns                                         ``u_sram_3_4`` alone; second BIST after a core
                                                            reset: no wrong word, every fail bit 0
=========  ===============================================  =================================================

``BIST_FAULT_SRAM`` names another SRAM for the stuck run, and the fail bit
6t+m of ``u_sram_<t>_<m>`` is then required. The model's report must show
the stuck cell in that SRAM and in no other. The first BIST ends at 4,795 ns
with the testbench's default seed, so the cell recovers between the two.
The testbench waits for every stuck cell to recover before its last BIST,
and the default recovery time is never, so the clean run sets
``+sram_fault_until_ns=0``. Each run is stopped after 900 s
(``BIST_TIME_LIMIT``).

The simulation has no delays, so it shows the BIST's function at the
netlist's clock period and not its timing, which the sign-off command checks
in the bist mode. Only one stuck cell in one SRAM is injected. Coupling,
address and transition faults are not, and neither are two failing SRAMs at
once. On the final netlists both runs passed, the clean run in 5 s and the
stuck run in 7 s.


6. Routed level audit
=====================

``check-route`` audits a level's routed database in two parts, the two
levels side by side. The layout
tool reads the database, checks its layout and, unless it is the final
stage's, writes it as a DEF. The constraints and timing of that DEF, or of
the final stage's own, are then read in one session for each mode (func,
shift and bist) and corner (SS and FF), as the sign-off command reads them,
with the parasitics of the final stage or a fresh extraction of any other
database. The func and bist modes are read by the timer that the sign-off
command runs, since the layout tool's timer reads setup at an output port
against a reference pin from that pin's early arrival, with reconvergence
credit, where sign-off takes its late arrival without credit (27 ps on the
tile's result ports). The shift mode is read by the layout tool's timer with
the timing hooks, since the sign-off command's timer passes no clock through
a clock gate whose test enable is held at 1, and so leaves every gated
register untimed in shift (4,568 unconstrained endpoints on the tile),
where the sign-off command and the layout tool time them. The first
timing session of a level extracts a DEF that has no SPEF beside it, and
the other five then run side by side. The audit reports
each item under the sign-off check of the same subject, so that a row of
``signoff/pending`` covers it. The items are listed below.

===============  ==============================  ========================================================
Check            Item                            Fails on
===============  ==============================  ========================================================
``sdc``          ``unmatched/MODE``              a warning, while the mode's SDC is read, that an object is not found or a command does nothing
``sdc``          ``read/MODE``                   an SDC that is missing or cannot be read
``sdc``          ``read/MODE``                   an SDC that defines no clock
``constrained``  ``unconstrained/MODE/CORNER``   any unconstrained endpoint
``slack``        ``setup/MODE/CORNER``           negative setup slack, or no timed path
``slack``        ``hold/MODE/CORNER``            negative hold slack, or no timed path
``slack``        ``parasitics/MODE``             wires that cannot be extracted, so nothing is timed
``placement``    ``legal``                       an illegal placement
``macros``       ``placed``, ``inside``,         a macro not placed, beyond the core, or overlapping another
                 ``overlap``
``grid``         ``supply_pins``                 a supply pin of any instance off its supply net
``grid``         ``VDD``, ``VSS``                a supply net in more than one piece
``routing``      ``unrouted``                    a signal net with two or more pins and no wire
``routing``      ``markers``                     any marker of the router's own design rule check
===============  ==============================  ========================================================

A row of ``signoff/pending`` has the key ``NAME:CHECK[:ITEM]`` and a reason,
with ``*`` allowed in NAME and ITEM (``reach_engine:slack:hold/*/ff``). A
failure under a row is printed as pending with the row's key, and does not
fail the run. The layout items are checked once. NAME may also be
``flow-LEVEL``, for a miss that only the audit reads, because the sign-off
command takes every row with the level's own name as one of its items and
fails a row under which it finds nothing.

The audit does not check antennas, opens inside a routed net, the kit's DRC
deck, the TT corner or crosstalk, and it takes the tile views that the top's
flow reads, so a top database built on older tile views is timed against
the new ones.


7. Own targets
==============

``check-targets`` holds the level to the targets of the Saluzzo-RE
requirements that the sign-off command does not measure. The targets and
their sources are given below.

=======================  ==============================  =======================================================
Target                   Rule                            Measured on
=======================  ==============================  =======================================================
SLVT share               at most 28% of cells            last netlist of each level, without taps, fill, decaps
                                                         and macros
die aspect               width twice the height, within  top DEF
                         one placement site
strip                    at least 45 um tall             top DEF, from the south edge to the lowest tile
bump pitch               50 um                           bump feed points, in a VDD and VSS checkerboard that
                                                         covers the die
channels                 at most 12 um                   the floorplan check's ``channels`` verdict on the top
tile utilization         62%, within half a point        cells and SRAMs over the core of the tile's first
                                                         placed database
=======================  ==============================  =======================================================

Each bump feeds its rail at points 2 um apart along one M9 strap, so the
points of a bump share x and form one run in y. The check takes each run as
a bump and requires the same-rail bumps to step by exactly one pitch in
rows and columns and by two pitches along a row, the VSS strap of every bump
pair to lie at one fixed offset from the VDD strap, and every die edge to lie
within one pitch of a bump.

The floorplan check already holds the placed tile between 60% and 64%. The
starting figure is taken at the first placed database, which holds the scan
flops and taps but no port or repair buffers yet. The strip's full die width
is set by the floorplan and is not checked here.


8. Failures seen
================

Each check was seen to fail on a bad input, as listed below. The bad inputs
were copies in the build folder, passed through the variables of section 1.

=================  ============================================================  ==============================================
Check              Bad input                                                     Result
=================  ============================================================  ==============================================
``check-equiv``    top netlist with one AND2 cell turned into an OR2             not equivalent, exit 1
``check-equiv``    tile netlist of an older RTL                                  not equivalent, 8426 registers without partner
``check-equiv``    proof budget of 2 s                                           open proof, exit 2, failed
``check-scan``     tile netlist with the SI pin of one flop tied low             chain 1 shows no intact pattern
``check-scan``     top netlist with ``scan_in[0]`` and ``scan_in[1]`` swapped    chains 0 and 1 show no intact pattern
``check-scan``     time limit of 1 s                                             stopped, failed
``check-xprop``    tile netlist with the ``rst`` input buffer tied low           ``upd_credit``, ``res_valid``, ``bist_fail`` unknown
``check-xprop``    tile netlist with the D pin of SRAM 0's enable register open  ``row_ce`` unknown from the first checked edge
``check-scan``     tile netlist with the ``scan_en`` input of SRAM 0's enable    ``row_ce`` not low in 1739 of 3013 shift cycles
                   gate tied low
``check-bist``     top netlist with the fail bit of ``u_sram_3_4`` tied low at   clean run passed, stuck run read fail bits
                   the top                                                       000000000000 through the ring
``check-bist``     top netlist with ``we_in`` of ``u_sram_2_1`` tied low         ``u_sram_2_1`` not covered by March C-
``check-bist``     top netlist with ``bist_pattern[1]`` of every tile tied low   testbench passed, 96 accesses out of March C-
                                                                                 order, no SRAM covered
``check-bist``     a copy of the script whose stuck run expects ``u_sram_3_5``   fail bits 000000400000, expected 000000800000
``check-bist``     time limit of 2 s                                             stopped, failed
``check-route``    tile SDC with a false path from a missing pin                 ``sdc unmatched/func``, 2 warnings
``check-route``    tile SDC with a load and no clock                             ``sdc read/func``, no clock, failed
``check-route``    tile SDC with a virtual clock only                            13,926 unconstrained endpoints, ``hold/func/ss``
                                                                                 no timed path, failed
``check-route``    tile database with one net's wire removed, one VDD pin        ``unrouted``, ``supply_pins``, ``overlap``,
                   disconnected and one SRAM moved onto its neighbour            ``legal``, 558 router markers, no timing
``check-route``    top database timed against newer tile views, with a row       hold items pending, setup at SS failed
                   ``reach_engine:slack:hold/*``
``check-targets``  tile netlist with every RVT cell renamed SLVT                 SLVT share 66.5%
``check-targets``  top DEF 2.16 um taller                                        aspect off by 4.32 um
``check-targets``  top DEF with the tiles 2.16 um lower                          strip 43.2 um
``check-targets``  bump file with one VDD column moved 4 um                      column step 46 um
``check-targets``  top database with ``u_tile_7`` moved 10 um east               widest channel 13.02 um
``check-targets``  tile floorplan database in place of the placed one            utilization 59.4%
ECO flat reading   tile folder without the tile's SPEF, read alone               stopped with exit 1, which the ECO turns into
                                                                                 a failed stage
V0 repair markers  router report with a marker line and no box line              stopped: 1 markers but 0 boxes
V0 repair          the top's try with the cut's own net only (run R4's layout)   1 router marker left, stage failed
ECO cones          release 1.3's synthesized netlist given as the patched one    ``no register input changed``, exit 1
ECO stop groups    release 1.3 RTL with the patched bench, 128 lanes             groups 1, 4, 5 and 6 failed, STATUS 0x09
ECO netlist BIST   release 1.3 final netlists in the patched copy                stop group 1 exited with 1
Short pulses       release 1.4 RTL, 128 and 32 lanes                             case A at every length and case B at one and
                                                                                 two edges failed, 10 failures
Short pulses       ``tests/faults/mbist_pulse_undone.patch`` on rtl/, 128 lanes  cases A1, A2, B1 and B2 failed
=================  ============================================================  ==============================================

A missing netlist, database, DEF or bump file fails each check with a
message that names the file.


9. Surviving mutants
====================

The tile's mutant draw (mutant run M4) leaves one survivor, which stays in
the draw. The stage limit's reset value of 15 in place of 14 changes no
count, since a count has four bits and step 3 of a pass sets every count
above the limit to 15. The read clock gate held open, which mutant run 2
left, changes only power. The clock gate bench now catches it with a check
of the pipeline gate enables that is bound to the gate cells, and that bench
does not count at a release. The top's draw (mutant run M3) leaves two
survivors, the overwrite guard of entry 20, which the top's flow control
keeps out of reach at 128 lanes, and a trailing-zero count that only sweep
4,096 uses. The arguments are given in the testbench document (Saluzzo-RE
testbench, section 7).

A probe outside the sign-off bench found a design fault in the tile of
release 1.3. When ``test_mbist`` falls during a BIST run, the row port's
compare pipeline (``check_issued``, ``check_read``, ``check_ready`` in
``tile_row_port``) keeps running after ``bist_mode`` has fallen, while the
read register loads only when the read clock gate is open, which without
``bist_mode`` happens on alternate edges. A read in flight at the stop is
then compared with the stale word of the previous address and sets the
sticky fail bits of every SRAM of the tile, on sound memory (``STATUS``
0x09, fail bits ``03f03f03f03f``, ``fc0fc0fc0fc0`` or ``ffffffffffff``, at
128 and 64 lanes). The release 1.3 sign-off bench stops its third BIST
early in the solid background and does not see it. Release 1.4 fixes it by
an ECO on the tile (review row R16, ``runs/eco-01-bist-stop.rst``), and the
testbench's ``bist_stop`` run, whose six groups run as the checks of
section 10, failed on release 1.3 in groups 1, 4, 5 and 6. Since the top
holds ``bist_mode`` after a stop (review row R17), those groups pass on the
release 1.3 tile as well.


10. Released levels
===================

The released levels are the ECO'd tile and the top laid out on it, and
their own checks run with ``make eco-check-all``. They run the checks of
section 1 with the ECO's folder (``build/eco``) as their build root: the
ECO'd tile's final netlist and database, copies of the top's final files,
the RTL of ``rtl/`` for the proofs, and the drop of the levels' whole runs.
The floorplan targets read the top's placed database and the release 1.3
tile's, which the ECO does not change. The checks below are added.

=========================  ==========================================================  ============
Target                     Checks                                                      Typical time
=========================  ==========================================================  ============
``eco-check-bist-stop``    the six BIST stop groups of the bench on ``rtl/``, at 128   6 min
                           and 64 lanes, each with ``BENCH PASS``
``check-mbist-pulse``      both short ``test_mbist`` pulse cases with pulses of one    4 min
                           to three edges, on ``rtl/`` at 128 and 32 lanes
``eco-check-bist``         ``check-bist`` on the final netlists of both levels, and    2.5 min
                           then the six stop groups
=========================  ==========================================================  ============

The ECO stage guards itself as well. The cone comparison
(``eco/cone_patch.py``) requires exactly six changed register inputs and no
changed output, and the abstract written from the ECO'd tile must equal
release 1.3's. The equivalence of the ECO'd tile with the RTL is
``check-equiv-reach_tile`` on that folder (``make eco-check-equiv-tile``).


11. Interface figures
=====================

The figures of the Saluzzo-RE interface were checked as follows.

=========================================  ============================================================
Figure                                     Check
=========================================  ============================================================
no update taken after the third edge       the bench's quiet window after every rise of
after ``test_mbist`` rises                 ``test_mbist``, in every run that raises it
``upd_ready`` within 256 P + 20 cycles     the bench checks 256 P + 64 cycles only. A probe of the
after ``rst_n`` rises or ``test_mbist``    bench, not kept, read 8 to 11 cycles over 256 P after
falls                                      ``rst_n`` and 16 to 18 after ``test_mbist``, at 128, 64 and
                                           32 lanes
update reflected within 50 P + 100         the model's bound of 200 cycles, in every run at 128
cycles                                     lanes and in the runs of the 32- and 64-lane test
8(N-1)/(N P) and (N-1)/(N P) updates a     read from the RTL: one pass per tile every P cycles, one in
cycle                                      N a sweep, one distinct row a pass
queued from the sixth edge after           read from the RTL for tiles 6 and 7: three pipeline stages,
acceptance                                 the tile's input register and the queue's entry register
results 20 cycles after a configuration    read from the RTL and the pipeline tables of the
transfer use it                            specification, sections 2.3 and 2.4
ring reset ends at the third edge          read from the RTL: two synchronizer stages, then the
                                           node's ``armed`` register
mirrors at most 24 ring cycles old         read from the RTL of the status transfer
=========================================  ============================================================
