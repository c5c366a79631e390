.. ==========================================================================
.. top-09-tile-branch.rst   tile clock branch and SLVT strip tree
.. ==========================================================================

==========================================================
Top run 20: a clock branch for the tiles, flat timing met
==========================================================

1. Start
========

Flat run F3, on the layouts of tile run T13 and top run S19, missed two of
the top's output ports in every mode: setup at SS on ``upd_ready`` by 5.8 ps
and output hold at FF on the result ports by 2.6 ps (``res_mask[508]``).
Both budgets count from a reference register at the mean clock arrival of
all registers, and 93% of the registers are the tiles'. Run F3 put the
tiles' registers 10.9 ps behind the strip's flops at FF while they met at
SS, and tiles 0 and 1 19 ps behind.

2. Cause
========

The tiles' registers did not track the strip's flops from SS to FF, for
three reasons.

* The tile pins hung from whatever taps the tree builder had made. Tiles 0,
  1 and 7 sat at the end of long links from the root, and wire delay is the
  same at both corners, so those tiles shrank least from SS to FF.
* The strip's tree is padded to the tiles' insertion with about 17 levels
  of short-wired LVT buffers, whose delay falls to 0.59 of its SS value at
  FF. The tiles' own LVT tree, with its long wires up the 283 um tile,
  falls only to 0.62. The kit's buffers fall to about 0.52 (RVT), 0.56
  (LVT) and 0.60 (SLVT) of their SS delay at FF, so the flavour sets how a
  path shrinks.
* The tree stage aimed the tile pins with the middle of the view's earliest
  and latest register, while the mean of the tile's registers lies 4.9 ps
  (SS) and 1.4 ps (FF) nearer the earliest. It made up for this with a
  drift measured on run S18.

The ``upd_ready`` path of run F3 had two terms out of line. Its register
was clocked 653.6 ps late at SS, about 25 ps after the mean, from the 96th
leaf of the tree. It was also placed 160 um from its pin, among its loads
(the update capture registers and the free-entry reserve of every tile),
behind an inverter and three buffers, so its data path took 149 ps.

3. Fix
======

The commits are c247c16 (tile views) and 129e3f0 (top flow).

* The tile writes the mean insertion of its registers beside each view,
  385.2 ps at SS and 240.3 ps at FF from an ideal clock at its pin.
* The tile pins leave the built tree for a branch of their own from the
  root buffer. It is a binary tree at the midpoints of the pins, with a
  repeater on each 157 um link and a last buffer under each pin, so every
  pin sees the same wire and load (17 buffers).
* The strip's tree is built from SLVT buffers. It then shrinks from SS to FF
  as little as the tiles' registers do.
* Two delay buffers after the root move every strip flop alike. Their
  masters and those of each branch level are chosen together, for the
  tiles' registers to meet the strip flops' mean at SS and at FF.
* The routed ECO reads each tile's registers flat, on the extracted layout
  of the same run, and keeps that reading's difference from the view's
  while it chooses the branch's flavours again. Flavour swaps need no new
  routing. No drift from an earlier run enters the aim.
* The ready register is held beside its pin during global placement.
* The ECO's update window keeps margins of 9 ps of setup and 7 ps of hold,
  with floors of 5 and 7 ps, because flat timing read the window up to 7 ps
  narrower than the top's own timing. Each update leaf takes the flavour
  that widens its registers' window, and the scan_out buffers take RVT.

Two branches were tried and dropped before this one. A branch from the clk
port, beside the root buffer, was fast enough without a strip delay, but
it shared no clock path with the strip, so flat timing lost its
reconvergence credit and missed output hold at FF by 13.8 ps. A branch in
LVT from the root, with the strip's tree in LVT, could not meet the strip
at FF: it stood 17 ps late at SS and 33 ps late at FF on the tree stage's
estimates, with every level at its fastest master.

4. Result
=========

Flat timing (run F4, ``make top-flat`` on the layouts of T13 and of this
run, commit 129e3f0) passes in every mode::

    flat func  ss setup     1.0 ps  hold    18.6 ps
    flat func  ss clock arrival: top flops 595.8 ps (2777), tile flops 595.0 ps, apart -0.8 ps
    flat func  ss ready   outputs setup 47.5 ps
    flat func  ff setup    97.3 ps  hold     2.1 ps
    flat func  ff clock arrival: top flops 377.6 ps (2777), tile flops 373.9 ps, apart -3.7 ps
    flat func  ff results outputs hold 10.2 ps
    flat func  ff scan    outputs hold 2.2 ps

The tiles' registers, in ps from the top's flops, read flat:

======  ==============  ==============  ==============  ==============
Tile    F3, SS          F3, FF          F4, SS          F4, FF
======  ==============  ==============  ==============  ==============
0       3.7             19.6            -0.6            -3.5
1       2.8             18.8            0.3             -2.7
2       -7.7            3.2             -1.3            -3.5
3       -3.2            7.3             -1.5            -3.7
4       0.6             10.2            -0.7            -3.8
5       -2.4            7.3             0.4             -2.8
6       -8.3            8.1             -1.5            -4.6
7       -3.2            12.9            -1.7            -4.7
======  ==============  ==============  ==============  ==============

The spread over the tiles fell from 16 ps to 2 ps. The ECO's flat reading
had put them at -1 ps at SS and -4 ps at FF, which the flat run confirmed
to 0.3 ps. A flavour cannot move SS and FF apart, so the FF offset of
-3.7 ps is left.

The terms of the ``upd_ready`` path at SS, flat:

=========================================  ===========  ===========
Term                                       Run F3       Run F4
=========================================  ===========  ===========
Ready register's clock, late               653.6 ps     603.0 ps
Register to pin                            149 ps       145 ps
Reference register's clock, early          556.0 ps     556.3 ps
Reconvergence credit                       5.5 ps       4.5 ps
Slack                                      -5.8 ps      +47.5 ps
=========================================  ===========  ===========

The clock term is fixed: the register now hangs from an ordinary leaf of
the strip's tree. The data path is not shorter. With the register beside
its pin, the port's hold budget of 0 ps asked for a hold buffer (23.8 ps),
and a buffer of 28.5 ps splits off the register's internal loads.

The top's own timing, in a partial sign-off run (S20s, ``--only
slack,electrical,clocks``)::

    PASS  slack        54 of 54 items passed, 248 s
    PASS  electrical   19 of 19 items passed, 248 s
    PASS  clocks       24 of 24 items passed, 338 s
    figures: period_ns=0.74 setup_slack_ns=0.001954 hold_slack_ns=0.006581

The table compares the top's figures.

=====================================  ==========  ==========
Top                                    Run S19     Run S20
=====================================  ==========  ==========
Setup at SS, sign-off                  +4.0 ps     +2.0 ps
Hold at FF, sign-off                   +3.1 ps     +6.6 ps
Port skew, sign-off (limit 37 ps)      31.8 ps     36.7 ps
Flat setup at SS                       -5.8 ps     +1.0 ps
Flat hold at FF                        -2.6 ps     +2.1 ps
Power, sign-off                        416.2 mW    416.3 mW
=====================================  ==========  ==========

5. Unchecked and thin
=====================

A first build of this run with the ECO's old window margins (5 and 4 ps)
failed the top's sign-off: setup at SS on ``stage_valid[3]`` by 1.2 ps
and port skew by 6.5 ps on the same register, whose leaf stood 43.5 ps
ahead of the mean. The update leaves' flavour step fixed both. The port
skew now stands 0.3 ps inside its limit (36.7 ps in run S20s), flat setup at SS 1.0 ps and flat
hold at FF 2.1 ps above zero, which are the thinnest margins of the
design. The search over the branch at the tree stage runs on placement
estimates, which the routed layout moved by -8 ps at SS and -4.5 ps at FF
before the ECO's trim.
