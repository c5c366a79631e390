.. ==========================================================================
.. top-07-update-window.rst   top timing read as sign-off reads it
.. ==========================================================================

==============================================================
Top runs 12 to 18: the update window read as sign-off reads it
==============================================================

1. Start
========

The repaired tile of run T12 has new timing views, so the top was built
again from synthesis. That build (run S12) met the flow's own targets,
but a partial sign-off run (``--only slack,electrical,clocks``) failed
setup at SS on the update inputs::

    fail setup/func/SS: -0.004056 ns (at least 0), upd_dest[43] to u_update_distribution.stage_dest[43]$_DFF_P_/D; 3 of 19398 endpoints miss

The flow's routed ECO had read the same endpoint at +4.2 ps. The window
of the update inputs is only a few ps wide, because the input budget
counts from the mean clock arrival, and the reference register and the
capture register share no credit for the tree's 5% OCV: at SS the capture
clock came 71 ps before the reference in sign-off's reading, of which
only 13 ps was real skew. An 8 ps disagreement between the flow and
sign-off was enough to decide the run.

2. Flow reading
===============

The flat timing analysis of the release layouts (run F1,
``runs/flat-01-corner-sessions.rst``) found two causes of the flow's
disagreement with sign-off. The layout tool's timer adds delay where
several inputs of one gate come from one signal, which the sign-off timer
does not. Its extractor gives 7.7% more capacitance. The final stage of
both levels, the tile's views, the top's routed ECO, the flat timing and
the route audit now leave that term out and take their parasitics from
OpenROAD's extraction of the written DEF with the platform's cut
resistances, which gives the same SPEF as sign-off's (commits b399ccb to
51c23ed). On the tile of run T12 the flow's final reading went from -7.9
to -3.7 ps (an output port, which the layout tool's timer still reads
stricter than sign-off) and its hold at FF from +5.4 to +2.1 ps, against
sign-off's +2.0 ps.

With that reading (run S13) the flow and sign-off agreed to within 2 to 3
ps at the update inputs, and both showed the window short at both ends:

==============================  ==============  ==============
Update inputs                   Flow            Sign-off
==============================  ==============  ==============
Setup at SS                     -1.9 ps         -4.2 ps
Hold at FF                      -2.8 ps         -1.2 ps
==============================  ==============  ==============

3. Causes and fixes
===================

Three causes were found in the tree and the ECO, and fixed in turn.

* The tree aims the update capture leaves 20 ps ahead of the mean of the
  strip's flops, on its placement estimates. Routed, those leaves came
  27 ps later against that mean than aimed (+7 ps behind it at SS in run
  S13). The aim is now the intended lead plus that drift (run S14).
* 20 of the 92 capture registers sat on leaves that the builder shared
  with other registers, and came 20 to 30 ps behind the mean, where the
  window is narrowest. They now move to a copy of their leaf's buffer on
  the same parent, and their leaves are tuned with the others (run S15).
* The routed ECO inserted a hold buffer only where setup had 23 ps to
  spare, and never took one out. A BUFx2 adds about 9 ps at FF and 19 ps
  at SS, more than most endpoints need. The ECO now tries the buffer,
  wins setup back with faster flavours ahead of it while hold keeps its
  floor, and undoes both where setup still falls short. Where setup is
  short and hold has room, a hold buffer is taken out. A second pass
  repeats this on the rerouted layout. Since the ECO reads as sign-off
  does, its floors came down from 3 and 5 ps to 2 ps (runs S16 and S17).

Run S17 passed slack in every mode and corner, but its clocks check
failed on one register::

    fail port_skew/func/SS/clk: 0.042723 ns (at most 0.037), u_update_distribution.stage_dest[60]$_DFF_P_/CLK at 0.6373, mean 0.5946; 1 of 674 port registers over

That register ends the scan chain of ``scan_out[2]``, which the flow's
own port list did not hold. The list now holds the registers that drive
``scan_out``. A first fix gave each chain end a leaf of its own in the
tree, but the tree's estimates had put every chain end within 2 ps of the
mean, ``stage_dest[60]`` 1 ps early, so its lateness comes from routing.
Copying 21 leaves also moved the whole tree 12 ps later, with a port
register 50.9 ps from the mean, and that fix was dropped. The routed ECO
now gives the driver of a leaf whose port registers stand within 7 ps of
the limit the size and flavour that bring them nearest the mean, on the
routed reading. ``clknet_leaf_100_clk`` went from BUFx6f_L to BUFx12f_SL,
and ``stage_dest[60]`` came to 35.6 ps (run S18)::

    eco: port leaf clknet_leaf_100_clk, BUFx6f_ASAP7_75t_L to BUFx12f_ASAP7_75t_SL, farthest port register 35.6 ps from the mean

4. Results
==========

The table gives the update inputs' worst slack at each step, in the
flow's reading after the routed ECO and in the partial sign-off runs.

====  =============================  ==============  ==============  ==============  ==============
Run   Change                         Flow setup SS   Flow hold FF    Sign-off setup  Sign-off hold
====  =============================  ==============  ==============  ==============  ==============
S12   tile T12, old reading          +4.2            +3.3            -4.1            passed
S13   sign-off reading               -1.9            -2.8            -4.2            -1.2
S14   tree aim with the drift        +1.3            -4.4            not run         not run
S15   own leaves for all captures    -1.0            -2.9            not run         not run
S16   ECO trial buffers, floors      +1.9            -1.2            -0.02           -0.38
S17   ECO second pass, flavours      +6.1            +2.1            +3.3            +2.9
S18   late port leaf driver resized  +5.6            +2.0            +3.7            +2.9
====  =============================  ==============  ==============  ==============  ==============

The whole run of the top with the release bars (run S18, ``make
signoff-reach_engine SIGNOFF_FLAGS=--release`` on commit cd3f041, with the
layout of commit fbb8da2) then passed every check in 74 minutes, on the
tile of run T13::

    PASS  slack        54 of 54 items passed, 579 s
    PASS  clocks       24 of 24 items passed, 757 s
    PASS  ir           2 of 2 items passed, 1050 s
    PASS  drc          3 of 3 items passed, 4417 s
            note: the deck ran on 456 of the die's 2278 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS reach_engine: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Its record check compared the figures that a partial run with ``--record``
had written to ``runs/signoff.csv`` (commit 87f11c9), because the cell area
had moved 5% from run S11. The top's drop was 0.850% on VDD and 0.959% on
VSS at 416.2 mW, and its port skew 36.1 ps against 37 ps.

5. Unchecked
============

Runs S14 and S15 had no sign-off run. The margins are thin: the scan chain
end of ``scan_out[2]`` stands 0.9 ps inside the port skew limit, and the
update inputs keep +3.7 ps of setup and +2.9 ps of hold. The route audit
of the top reads ``upd_ready`` at -5.6 ps with the layout tool's timer,
which sign-off passes (``signoff/pending``).
