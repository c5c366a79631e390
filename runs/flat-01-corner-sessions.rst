.. ==========================================================================
.. flat-01-corner-sessions.rst   causes of the flat timing misses
.. ==========================================================================

=================================================
Flat run F1: causes of the flat timing misses
=================================================

1. Runs
=======

Flat timing of both levels on the layouts of run R1 (tile T10, top S11)
missed setup at SS by 7.9 ps in func, by 22.9 ps in bist and by 3.7 ps on
the update inputs, while the tile's own sign-off read +9.2 ps and the top's
+4.1 ps. The causes were sought in sessions of one corner each on the same
layouts, with either the flow's SPEF files (``final.spef`` of each level)
or the sign-off command's, and with the multiple-input switching term of
the flow's timer on and off (``tools/README.rst``, section 6). The tile
was also timed in openroad on both SPEF files, to separate extraction from
delay calculation.

``make top-flat`` then ran on the R1 layouts at commit 0554bb4, which gives
every mode and corner a session of its own (run F1, 6 sessions, 1 min 53 s
at 4 threads).

2. Tile, flow against sign-off
==============================

The following table gives the setup slack at SS of the routed tile in func,
by timer and parasitics. Register paths and output ports are given apart,
because the output ports differ for a reason of their own.

==============================  ===========  ===============  ============
Timer                           Parasitics   Register paths   Output ports
==============================  ===========  ===============  ============
Flow, switching term on         flow         -7.9 ps          -2.5 ps
Flow, switching term off        flow         +1.6 ps          -2.5 ps
Flow, switching term on         sign-off     +3.9 ps          -4.0 ps
Flow, switching term off        sign-off     +9.2 ps          -4.0 ps
openroad                        flow         +1.6 ps          +24.1 ps
openroad                        sign-off     +9.2 ps          +23.0 ps
==============================  ===========  ===============  ============

The 17.1 ps between the flow's figure and sign-off's thus splits into two
causes. With the switching term off and the sign-off SPEF, the flow's timer
finds the sign-off's worst path at the same slack::

    reg2reg   9.17  u_select.select_valid$_DFFE_PP_/QN -> g_port[2].u_port.row_addr[1]$_DFF_P_/D

The first cause is the multiple-input switching term. On the flow's worst
path (``write_data[675]`` to ``u_reduce.candidate[119]``) every stage matches
openroad to 0.1 ps except the two gates whose inputs share a signal::

    _49138_/Y (AO332x1)   56.15 ps flow timer   48.67 ps openroad
    _49139_/Y (AO32x1)    36.19 ps flow timer   32.30 ps openroad

The second cause is extraction. The flow's extraction gives the tile 7.7%
more capacitance and 1.8% less resistance than the sign-off extraction of
the same layout. Most of the surplus is on short nets (16% on nets under
1 fF, 6% on nets over 20 fF). On the 21 data nets of the worst path the
sum is 81.4 against 76.8 fF and 12,242 against 12,435 ohm, so every cell
on the path is 0.7 to 1.3 ps slower. The cut resistances agree (17.2,
11.8 and 8.2 ohm on V1 to V7). No option of the flow's extraction moved its
capacitance by more than 0.7%. openroad's extraction of ``final.def`` with
those cut resistances reproduced the sign-off SPEF of the tile, to the
same totals.

The output ports are a third difference. The result ports' budget counts
from a reference register. For setup the flow's timer takes that
register's early arrival with reconvergence credit (388.98 + 27.64 ps),
openroad its late arrival (443.77 ps). The flow's reading is the stricter
one by 27 ps.

The flow would agree with sign-off on register paths if its final stage
(``flow/reach_tile/final.tcl``) timed with the switching term off and read a
SPEF from openroad's extraction of ``final.def``. Both were checked in a
session on the T10 layout with the two corners of the final stage. It read
+9.17 ps on register paths, -3.7 ps on the output ports for the reason
above, and +2.1 ps of hold at FF against sign-off's +2.0 ps. That change
is not made here, because the flow stages are unchanged in this run.

3. Flat timing in bist
======================

One corner per session does not explain the bist figure. The SS session of
bist reads -22.9 ps alone, as the session with both corners did. Nor does
a clock mix. The flat session has no generated or divided clock, only
``clk`` and ``ring_clk``. The cause is the switching term again, which follows
the mode's case analysis. With ``test_mbist`` held at 1, input E of
``u_tile_1/remap8828`` (AND5x2) is reached from ``links_copy[110]``
instead of ``write_data[674]``. All five inputs then come from
``links_copy`` registers, and the gate's delay grows::

    u_tile_1/remap8828/Y   41.66 ps func   60.02 ps bist
    u_tile_1/_49138_/Y     56.46 ps func   63.48 ps bist (through C1)

With the switching term off, bist and func both read +1.6 ps inside the tiles
on the flow's SPEF files, and +9.2 ps on the sign-off's, as the tile alone
does.

4. Update inputs
================

The 92 registers that capture the update inputs are
``u_update_distribution.stage_valid``, ``stage_dest``, ``stage_link`` and
``stage_count``. The following table compares their mean clock arrival with
the mean over all registers. Flat timing counts over the registers of both
levels, and the top's sign-off over its own 2,289, since it sees the tiles
through their views.

=====================  ======  =======  ========  ========  ======
Reading                Corner  Capture  Mean      Offset    Update
=====================  ======  =======  ========  ========  ======
Flat, flow SPEF        SS      581.9    605.3     -23.5     -3.8
Flat, sign-off SPEF    SS      596.8    613.0     -16.2     +4.2
Top sign-off           SS      596.9    613.6     -16.7     +4.1
Flat, flow SPEF        FF      345.3    369.2     -23.8     +17.6
Flat, sign-off SPEF    FF      356.8    376.5     -19.7     +11.7
Top sign-off           FF      356.7    365.7     -9.0      +1.9
=====================  ======  =======  ========  ========  ======

Arrivals are in ps, midway between early and late. The update column is
setup slack at SS and hold slack at FF, in ps. At SS the flat miss comes
from the flow's extraction of the top. It brings the capture registers'
clock 15 ps sooner, and the reference register only 7.4 ps sooner, so
``upd_dest[10]`` goes from +7.9 to -3.8 ps. On the sign-off SPEF files the
flat setup reads +4.2 ps, as the top's sign-off does. At FF the capture
registers arrive alike in both readings. The mean differs by 10.8 ps,
because the tiles' registers stand later against the top's at FF than at
SS. The budgets therefore count from a later reference flat, which gives
hold 9.8 ps more and setup at FF 11.7 ps less. On the sign-off SPEF files
the update inputs thus read +4.2 ps of setup at SS and +11.7 ps of hold at
FF flat, against +4.1 and +1.9 ps at the top alone.

With the switching term off and the sign-off SPEF files at both levels, flat
timing at SS reads +4.2 ps of setup in func and in bist (worst on the
update inputs, +9.2 ps inside the tiles), and at FF +2.1 ps of hold in
func.

5. Results
==========

The table compares ``make top-flat`` with both corners in one session
(run R1f) and with one corner per session (run F1), on the same layouts
and SPEF files.

=========================  ===========  ===========
Figure                     R1f          F1
=========================  ===========  ===========
Setup at SS, func          -7.9 ps      -7.9 ps
Setup at SS, bist          -22.9 ps     -22.9 ps
Update inputs setup, SS    -3.7 ps      -3.8 ps
Hold at SS                 +21.3 ps     +21.1 ps
Setup at FF                +85.0 ps     +84.8 ps
Hold at FF                 +3.2 ps      +1.4 ps
Update inputs hold, FF     +17.5 ps     +17.6 ps
=========================  ===========  ===========

Hold at FF moves because the port budgets' reference register is now
chosen for FF alone, as sign-off chooses it. The worst hold is the scan
output ``scan_out[2]`` from ``u_result_merge.middle_min[0]``::

    R1f  394.8 ^ u_tile_1/read_entries[256]$_DFF_P_/CLK     3.2   slack (MET)
    F1   396.7 ^ u_tile_5/u_queue.claimed[0]$_DFFE_PP_/CLK  1.4   slack (MET)

6. Open
=======

Flat timing still fails at SS in func and bist, so the ``flat`` row of the
pending list stays, with the causes above. The flow's final stage, its
extraction and the switching term were not changed. The flat sessions on the
sign-off SPEF files and with the switching term off were probes and are not
part of ``make top-flat``. The shift mode was only run through
``make top-flat``. No sign-off command ran in this record, and its figures
are those of runs T10s and S11s.
