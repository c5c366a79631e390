.. ==========================================================================
.. top-08-tile-aim.rst   tiles' registers on the strip's arrival, audit timer
.. ==========================================================================

===========================================================
Top run 19: the tiles' registers aimed at the strip's flops
===========================================================

1. Start
========

Flat run F2, on the layouts of tile run T13 and top run S18, failed only at
the top's ports: setup at SS on the update inputs by 8.1 ps
(``stage_link[22]``) and output hold at FF on the result ports by 10.9 ps
(``res_mask[508]``). Its record put the cause in the top's tree, which it
read 10 ps later flat than through the tile's view (604.5 against 594.8 ps
at SS).

2. Cause
========

That reading was a fault of the flat script. In the linked hierarchy a
cell query also returns the tiles' cells, so the "top flops" that it
averaged were all 37,257 registers, and it compared that mean with the
tiles' own. Counted apart (commit 9303570), the same layout gave::

    flat func  ss clock arrival: top flops 594.8 ps (2777), tile flops 605.5 ps, apart 10.7 ps
    flat func  ff clock arrival: top flops 353.3 ps (2777), tile flops 370.7 ps, apart 17.4 ps

The top's flops arrive flat exactly as in the top's own timing (the five
flops compared agree to 0.001 ps). It is the tiles' 34,480 registers that
stand behind them, and since they are 93% of all registers they carry the
mean of all registers, from which the port budgets count in flat timing,
10 ps later at SS and 16 ps later at FF. The update capture registers
then stand 25.3 ps ahead of that mean, against 17 ps ahead of the top's
own mean, which costs their setup at SS, and the later mean takes output
hold from the result ports at FF.

The tree had aimed each tile at the strip flops' mean, through the size
and flavour of the last buffer before the tile's clock pin, on the tree
stage's estimates and the middle of the tile view's insertion. Per tile,
the estimate and the flat result of run S18 were:

======  ===================  ===================  ==============
Tile    Estimate, SS and FF  Flat, SS and FF      Drift, SS, FF
======  ===================  ===================  ==============
0       -0.9, 16.1 ps        14.9, 26.2 ps        15.8, 10.1 ps
1       -1.1, 14.8 ps        13.0, 23.3 ps        14.1, 8.5 ps
2       0.2, 7.8 ps          13.8, 14.4 ps        13.6, 6.6 ps
3       -1.8, 7.8 ps         12.5, 15.9 ps        14.3, 8.1 ps
4       0.4, 9.4 ps          9.4, 15.1 ps         9.0, 5.7 ps
5       0.4, 6.7 ps          9.0, 12.1 ps         8.6, 5.4 ps
6       -0.3, 10.9 ps        6.9, 14.8 ps         7.2, 3.9 ps
7       -0.8, 13.4 ps        6.2, 17.6 ps         7.0, 4.2 ps
======  ===================  ===================  ==============

The drift averages 11.2 ps at SS and 6.6 ps at FF. At FF the tiles also
stood 7 to 16 ps behind already in the estimate, because the aim counted
FF only against tiles that came early.

3. Fix
======

The tree stage now chooses each tile pin's last buffer for an aim of
-11 ps at SS and -7 ps at FF, at both corners with equal weight (commit
9303570, ``flow/reach_engine/cts.tcl``). Run S19 is the top built with it
at four threads on the tile of run T13; every stage up to placement was
unchanged. The tree stage chose::

    tile clock u_tile_0: BUFx12f_ASAP7_75t_SL, registers by the view -7.5 and 12.9 ps from the strip flops at ss and ff (aim -11.0 and -7.0), before 5.5 and 19.1
    tile clock u_tile_2: BUFx6f_ASAP7_75t_SL, registers by the view -16.9 and -1.7 ps from the strip flops at ss and ff (aim -11.0 and -7.0), before -10.0 and 2.1
    tile clock u_tile_7: BUFx12f_ASAP7_75t_SL, registers by the view -7.6 and 10.3 ps from the strip flops at ss and ff (aim -11.0 and -7.0), before 7.0 and 17.0

Tiles 0, 1 and 7 could not reach the aim with the strongest buffer: their
pins hang from late taps of the tree.

4. Result
=========

Flat timing (run F3, ``make top-flat`` on runs T13 and S19)::

    flat func  ss setup    -5.8 ps  hold    14.8 ps
    flat func  ss clock arrival: top flops 597.0 ps (2777), tile flops 594.7 ps, apart -2.2 ps
    flat func  ss update inputs setup 4.4 ps at u_update_distribution.stage_count[2]$_DFF_P_/D
    flat func  ff setup    91.4 ps  hold    -2.6 ps
    flat func  ff clock arrival: top flops 354.7 ps (2777), tile flops 365.6 ps, apart 10.9 ps
    flat func  ff update inputs hold  11.8 ps at u_update_distribution.stage_link[26]$_DFF_P_/D

The shift and bist modes read the same. The update inputs now pass flat
at both corners (setup +4.4 ps at SS, against -8.1 ps in run F2). Two
output readings remain:

* setup at SS on ``upd_ready``, -5.8 ps. The path is the top's register to
  its port, and the output budget counts from a reference register in
  tile 5. The layout tool's timer takes that register's early arrival
  with reconvergence credit, where the sign-off timer takes its late
  arrival (``tools/README.rst``, section 6). The top's own sign-off passes
  this port; its worst setup, +4.0 ps, is at the update inputs.
* hold at FF on the result ports, -2.6 ps (``res_mask[508]``). The tiles'
  registers still stand 10.9 ps behind the top's flops at FF, tiles 0 and
  1 by 19 ps: the tiles' trees shrink less from SS to FF than the top's,
  and one buffer per tile sets only one delay for both corners.

A flat reading in openroad, the sign-off command's timer, was tried on the
same layouts for the func mode. It needs the hierarchical link, which took
12 minutes and 8 GB a session, and it dropped the inner part of every net
that crosses the tile's edge: the top's last clock buffer before
``u_tile_2/clk`` drove 3.3 fF there against 16.3 fF through the tile's view,
and the tile's ``output7550`` drove 0.4 fF where its net and the top's wire
hold 14 fF. Its figures (setup +9.2 ps at SS, hold -8.7 ps at SS and -8.5
ps at FF, the latter on ``u_tile_2/u_queue.credit[0]`` to
``credit_near[6]``, which the top reads at +48.5 ps) therefore do not
stand, and the project's flat timing stays in the layout tool.

The top's own timing improved. A partial sign-off run (S19s, ``--only
slack,electrical,clocks``)::

    PASS  electrical   19 of 19 items passed, 205 s
    PASS  slack        54 of 54 items passed, 205 s
    PASS  clocks       24 of 24 items passed, 302 s
    figures: period_ns=0.74 setup_slack_ns=0.003955 hold_slack_ns=0.003059

=====================================  ==========  ==========
Top                                    Run S18     Run S19
=====================================  ==========  ==========
Setup at SS, sign-off                  +3.7 ps     +4.0 ps
Hold at FF, sign-off                   +2.9 ps     +3.1 ps
Port skew, sign-off (limit 37 ps)      36.1 ps     31.8 ps
Clock pin slew at TT                   23.0 ps     23.1 ps
Cells                                  11,216      11,281
=====================================  ==========  ==========

5. Route audit
==============

The route audit had read the output ports with the layout tool's timer
and so failed ``res_*`` on the tile (-3.7 ps) and ``upd_ready`` on the top
(-5.6 ps), which two rows of ``signoff/pending`` carried. It now checks
the layout in the layout tool, and reads each mode and corner of the DEF
in a session of its own: func and bist in openroad, shift in the layout
tool, since openroad passes no clock through a clock gate whose test
enable is held at 1 and left 4,568 of the tile's endpoints untimed there
(commits 2a428b3 and f54b044). On the layouts of runs T13 and S18 every
item passed, with setup at SS of +9.2 ps (tile) and +3.7 ps (top), equal
to sign-off's, and the two rows were removed. The audit had also passed a
design that it could not time, at an endless slack: a mode with no clock
or no timed path now fails (``doc/verification.rst``, section 8).
