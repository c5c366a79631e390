.. ==========================================================================
.. top-11-mbist-sync.rst   top layout with the test_mbist synchronizer
.. ==========================================================================

===========================================
Top layout with the test_mbist synchronizer
===========================================

1. Change
=========

The top takes ``test_mbist`` through a two-flop synchronizer, holds
``bist_mode`` for eight cycles after the synchronized request falls, and
keeps ``upd_ready`` low while the request, the mode register or
``bist_mode`` is high (commit 64adfed, review row R17). Its constraints time
the pin as an asynchronous input in every mode (commit 126d3e2). The tile is
the ECO'd tile of release 1.4, rebuilt from the release 1.3 tile RTL and the
ECO. Its final DEF is equal (md5) to the one of the earlier build, so the
top alone was laid out again, as a new run on the ECO'd tile's views.

2. First layout and the update window
=====================================

Run S26, the new RTL through the unchanged top flow, missed setup at the
update valid inputs in a partial sign-off run of slack, electrical and
crossings (S26s)::

    FAIL  slack        52 of 54 items passed, 180 s
            fail setup/func/SS: -0.018342 ns (at least 0), upd_valid[2] to u_update_distribution.stage_valid[2]$_DFF_P_/D

The top of release 1.4's RTL, laid out again by the same flow on the ECO'd
tile's views (run S26r, commit 5dd0cda), missed setup as well, by 31.7 ps
at ``stage_valid[1]`` to ``free_entries[19]``. The release 1.4 top had been
laid out on the release 1.3 tile's views, which differ from the ECO'd
tile's by up to 20 ps in a table point, so the update window of this flow
moves by tens of ps with small changes of its inputs.

The valid and tile-select capture registers stand about 250 um east of the
update pins, beside the logic that counts arriving updates, and take their
update through an AND gate and two repeaters (96 ps at SS). The tree aims
every update leaf 47 ps ahead of the strip flops' mean, which suits the
registers at the pins. The routed ECO read ``stage_valid[0]`` and
``stage_valid[2]`` at -10.5 and -16.2 ps of setup with 34 and 37 ps of hold,
and its flavour swap of their leaf driver gained 3 ps only.

3. Fixes in the routed ECO
==========================

Each fix went into the top's routed ECO (``flow/reach_engine/eco.tcl``) and
was judged by the top's partial sign-off run and by flat timing.

* A leaf whose registers stay short of the setup target with hold to spare
  gets a clock buffer behind its driver (commit a77b68d). Three leaves took
  one, and ``stage_valid[2]`` went from -16.2 to +6.2 ps in the ECO's own
  reading (run S27).
* Flat timing of S27 (run F10) then failed: -3.9 ps on ``res_dest[25]``,
  whose path ran through two RVT BUFx2 repeaters with 130 ps of slew, and
  -4.2 ps of hold at ``stage_link[15]``. The output paths short of the update
  setup target now take faster flavours (run S28, results at +10.9 ps).
* ``stage_link[15]`` had 20.3 ps of setup but 0.5 ps of hold, and a hold
  buffer costs about 18 ps at SS for 9 ps at FF. The port input buffers,
  which repair leaves alone, now take part in the flavour swaps, including
  those that win setup back after a hold buffer (run S29, hold +1.7 ps).
* The ECO's floors were 5 ps of setup and 7 ps of hold, where flat timing
  read the window 5.6 ps narrower at SS setup and 4.6 ps at FF hold. Floors
  of 7 and 6 ps (run S30) left ``stage_link[15]`` without its hold buffer.
  Floors of 6 and 5 ps, just above flat timing's reading, let every update
  endpoint pass flat timing (run S31, commit 1b27ae4).

The following table gives the runs. The flow's figures are those of its
final stage, the sign-off figures those of the partial runs, and the flat
figures the worst of the func mode.

======  ===========  ===========  ==============  ==================  ================  ============
Run     Flow WNS     Flow hold    Sign-off slack  Flat update inputs  Flat outputs      Flat run
======  ===========  ===========  ==============  ==================  ================  ============
S26     -16.2 ps     +0.5 ps      -18.3 / +1.2    not run             not run           none
S26r    -31.9 ps     +7.0 ps      -31.7 / +7.8    not run             not run           none
S27     +2.9 ps      +0.5 ps      +3.0 / +1.7     -0.6 / -4.2         results -3.9      F10
S28     n/a          n/a          not run         -0.6 / -4.2         results +10.9     F11
S29     n/a          n/a          not run         -0.7 / +1.7         ready +1.0        F12
S30     n/a          n/a          not run         -1.6 / -5.3         ready -0.6        F13
S31     +6.3 ps      +4.6 ps      see below       +1.1 / +0.3         ready +1.2        F14
======  ===========  ===========  ==============  ==================  ================  ============

Sign-off and flat figures are setup at SS and hold at FF, in ps. The flat
runs read every mode at SS and FF, each in a session of its own
(``make eco-top-flat``). Runs S28 to S30 were steps of the working copy
between commits 3b01574 and 1b27ae4, which holds their changes with the
floors of S31. Run S31's sign-off figures are those of the release run
(``runs/release-07-make-signoff.rst``).

4. What stays thin
==================

Flat timing of S31 passes by 1.1 ps of setup at SS and 0.3 ps of hold at
FF at the update inputs, and by 1.2 ps at the ready output. The floors were
set from the readings of runs F10 to F13, whose flat offsets vary by about
1 ps from endpoint to endpoint, so another layout of this flow can miss
again. The ECO reads the top alone, and only a flat reading inside the ECO
would aim at flat timing directly. That was not tried.
