.. ==========================================================================
.. eco-01-bist-stop.rst   release 1.4 ECO for the BIST stop fault
.. ==========================================================================

=====================================
ECO run E1: the BIST stop fault
=====================================

1. Cause
========

When ``test_mbist`` falls while a checked BIST read is in flight, the row
port's compare flags (``check_issued``, ``check_read``, ``check_ready`` in
``tile_row_port``) run on for three edges, but the read register takes every
read only while ``bist_mode`` is high. Without it the read clock gate opens
on alternate edges, and below 128 lanes the register shifts its chunks, so
the read is compared with the word of the previous address. The testbench
run ``bist_stop`` shows it on the release 1.3 RTL at 128 and 64 lanes and
on its final netlists. At 128 lanes groups 1, 4, 5 and 6 fail, with lines
such as these::

    19140.171 ns  ERROR  stop after solid M2 r1 of address 0: STATUS reads 00000009, expected 00000001
    19140.171 ns  ERROR  stop after solid M2 r1 of address 0: fail bits 03f03f03f03f, expected 000000000000
    21835.171 ns  ERROR  stop after checkerboard M1 w1 of address 60: fail bits fc0fc0fc0fc0, expected 000000000000
    19830.171 ns  ERROR  stop after checkerboard M5 r0 of address 140: fail bits ffffffffffff, expected 000000000000

At 64 lanes the same groups fail, for example::

    24215.171 ns  ERROR  stop after solid M2 w0 of address 0: fail bits fc0fc0fc0fc0, expected 000000000000
    3475.171 ns  ERROR  stop after checkerboard M2 r1 of address 80: fail bits ffffffffffff, expected 000000000000

The release 1.3 netlists fail the same stops with the same fail bits, and
the March C- monitors bound into the SRAM models saw no wrong word in those
runs, so the bits are set on sound memory.


2. Fix
======

The specification now says which reads of a stopped run are compared
(Saluzzo-RE specification, section 3.7): a read whose edge T2 falls while
the tile's ``bist_mode`` is high. The last two commands of the run reach T2
after ``bist_mode`` has fallen and are not compared. The row port loads
``check_ready`` only while ``bist_mode`` is high (``eco/bist_stop.patch``).

The other fix that meets the specification keeps the read register loading
while a check is in flight. It changes the gate enable and the load select
of the 768 read-register bits, where this one changes the next state of six
registers, so the smaller cone was taken.


3. ECO stage
============

The ECO starts from the routed, signed-off tile of release 1.3, which make
rebuilds from the frozen scripts (``build/reach_tile/final.odb``). The patch
is applied to a copy of ``rtl/``, ``tb/`` and ``checks/``, and the tile's
RTL in the copy is synthesized by the tile's own synthesis script.

``eco/cone_patch.py`` simulates the routed netlist of release 1.3 and the
patched netlist on 1,024 random patterns, with the same values at every
register output and input port, and compares the next state of every
register and every output. Exactly six register inputs differ, the D pins
of ``g_port[0..5].u_port.check_ready``, and no output. The patched netlist
gives each a NOR2 of ``check_read`` and an OR2 of the reset and
``bist_mode``. Every cone input is a net that the layout already has, found
by its value, and the stage connects each to the nearest copy::

    cone_patch: 6 register inputs changed, 7 gates to copy
      gate _51253_ OR2x2_ASAP7_75t_R: A from nets {{net11530} {net1513} ...}, B from nets {{_06852_} ...}
      gate _51635_ NOR2x1_ASAP7_75t_R: A from nets {{_04271_} {net10674} {net16847}}, B from gate {_51253_}

``eco/tile_cone.tcl`` then removes the fillers, locks every placed cell,
gives each register its own NOR2 and OR2 at its place, removes the six old
next-state gates (``_51464_`` to ``_51479_``, NOR2x1), legalises the twelve
new cells, and routes the 25 nets whose pins changed again. The tile's own
V0 repair, fill and final stages follow unchanged. The V0 search found no
cut under routed M1, and the router left no marker.

The stage's figures and the frozen figures of the sign-off command are
these.

=========================  =======  =====================================
Figure                     E1       Goal, from the cone
=========================  =======  =====================================
cells added                12       at most 12, two gates for each register
cells removed              6        at most 6, the old next-state gates
cells resized, moved       0, 0     0, 0
nets routed anew           25       (the cone's nets, the stage's count)
nets rerouted, sign-off    459      at most 600
=========================  =======  =====================================

The goals for cells follow from the cone alone. The router's incremental run
also rewired 434 nets beside the cone's 25, and the goal for rerouted nets
was set from this trial run, at 600, under 2% of the tile's 39,656 nets.
The four of the new cells that found no free site near their register moved
up to 15.5 um (``tools/README.rst``, section 4). The abstract written from
the ECO'd tile is equal to release 1.3's byte for byte.


4. Timing and views
===================

The ECO'd tile's views were written in a session for each corner, as
before. ``eco/liberty_delta.py`` compares every table point of the two
releases' views. Of 16,299 tables at SS, 5 have moved index points and
are not compared. The largest change is 20.1 ps of 574.4 ps at
``row_wdata[673]`` (cell rise), and the mean register insertion moved from
385.17 to 385.10 ps at SS and from 240.25 to 240.21 ps at FF.

The figures of release 1.3 and of the ECO on the same build are given
below. The top's sign-off slack and clocks (run S24a) read the ECO'd tile's
views, and flat timing (run F8) reads both levels' final netlists and
parasitics.

=================================  ================  ================
Figure                             Release 1.3       ECO
=================================  ================  ================
tile setup at SS, sign-off         +9.2 ps (T15)     +9.0 ps (T16)
tile hold at FF, sign-off          +2.0 ps (T15)     +2.4 ps (T16)
top setup at SS, sign-off          +4.8 ps (S23)     +4.9 ps (S24a)
top hold at FF, sign-off           +6.6 ps (S23)     +6.6 ps (S24a)
top port skew                      35.5 of 37 ps     35.5 of 37 ps
top clock slew at TT               34.7 ps           34.7 ps
flat setup at SS                   +3.7 ps (F7)      +3.5 ps (F8)
flat hold at FF                    +2.1 ps (F7)      +1.9 ps (F8)
=================================  ================  ================

The worst paths are those of release 1.3 at both levels. In the tile the
setup path runs from ``u_select.select_valid`` to
``g_port[2].u_port.row_addr[1]`` (+9.17 to +9.02 ps), beside which the
ECO placed the gates of port 2, and the hold path is the scan path from
``link_up[118]`` to ``u_reduce.low0[120]`` (+2.05 to +2.39 ps). At the top
the setup path runs from ``u_tile_3/res_valid`` to
``u_result_merge.merge_row[11]`` (+4.84 to +4.87 ps), the hold path from
``ring_in_data[10]`` (+6.58 ps in both), and the port skew stands at
``u_update_distribution.stage_link[23]`` (35.45 ps in both).

Every tile's registers moved about 0.1 ps earlier against the top's flops,
and the port budgets, which count from the mean of all registers, moved
with them. The worst flat hold at FF is now at the update inputs
(``u_update_distribution.stage_link[4]``, +1.9 ps, +2.3 ps in F7), where
release 1.3's worst of +2.1 ps lay elsewhere, and the flat setup at SS at
``u_update_distribution.stage_link[15]`` lost 0.2 ps. No margin went below
zero.


5. Whole run of the ECO'd tile
==============================

Run T16 is the whole sign-off of the tile's ECO configuration
(``signoff/reach_tile_eco.toml``) on the layout of run E1, at commit f07e4e4,
with ``--record``. It gave SIGNOFF PASS with 29 checks passed in 56
minutes::

    PASS  frozen       6 of 6 items passed, 324 s
    PASS  equiv        5 of 5 items passed, 467 s
    PASS  mutants      2 of 2 items passed, 1502 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  faults       1 of 1 items passed, 278 s
    SIGNOFF PASS reach_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, record

Setup at SS is +9.0 ps and hold at FF +2.4 ps, the drop is 0.451% at
13.36 mW, and the mutant draw caught 28 of 30 and 20 of 20, with the two
survivors of run T15 (the stage limit's reset value and the read clock
gate held open). The fault patch, which takes ``bist_mode`` out of the
``check_ready`` register again, made the BIST run fail at its stop
window::

    10915.171 ns  ERROR  stop after solid M2 r1 of address 0: STATUS reads 00000009, expected 00000001

The figures went into ``runs/signoff.csv`` under ``reach_tile_eco``.

The top's record run S24r (commit 2ff2dda) ran the checks that give the
main figures on the ECO'd tiles, with ``--record``. Bench, size,
placement, routing, slack, exceptions, constraints, power and ir passed:
setup +4.9 ps at SS, hold +6.6 ps at FF, 416.28 mW, and a drop of 1.03%
on the worse rail. Its 16 figures went into ``runs/signoff.csv`` under
``reach_engine_eco``.


6. Not run
==========

No whole sign-off of the top's ECO configuration ran before the release run.
Run S24a judged slack, clocks and electrical, S24r the checks above, and
the top's ``frozen`` table, with release 1.3's netlist as its start, passed
alone (4 of 4 items). The top's ``levels``, ``drc``, ``lvs`` and the rest
ran first in the release run. Sign-off refused release 1.3's DEF as the
start of the top's table (``frozen.start is the final layout itself``),
because the top's DEF did not change, so the layout is held by the GDS
comparison of ``make eco-top-unchanged``, which passed on the layout of E1.

