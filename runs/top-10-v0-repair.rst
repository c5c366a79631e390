.. ==========================================================================
.. top-10-v0-repair.rst   V0 repair at the top
.. ==========================================================================

================================
Top run 22: V0 repair at the top
================================

1. Cause
========

The top's whole run S21 (release run R4, commit 1212e4d) failed ``drc`` on
one marker of the kit's rule V0.M1.AUX.3 at (328.29, 30.64). The search of
the tile's V0 repair stage (``flow/common/v0_sites.py``), run on R4's top
GDS with the tiles in it, found the same cut and no other::

    v0_sites: 25567913 cuts, 1278412 reached by routed M1, 1 with M1 past every side
    x_um,y_um
    328.2930,30.6450

The cut is the V0 of pin A1 of ``_22483_`` (AO21x1, SLVT, orientation FS
at (328.212, 30.510)), at the east end of the pin's horizontal finger. The
router used the pin to join two M2 wires of net ``_18458_``: one VIA12 at
y = 30.627 and one at y = 30.663, with an M1 patch between them straight
across the finger and the cut. The M1 then reaches past all four sides of
the cut, as in the tile's case (``runs/tile-09-v0-repair.rst``). Run S11's
top had no such cut, so the top had no repair stage.

2. Tries
========

The tile's procedures moved to ``flow/common/v0_repair.tcl``, and the top
got a ``v0_repair`` stage. Its search streams the strip with the tiles and
SRAMs left empty (415,378 cuts instead of 25.6 million, about a minute
instead of 11), since the tile's own stage has searched the tiles and the
top routes no M1 over them. Each try below ran on the same routed database.

====  ===============================  =====================================  ===========================
Try   Stage order, nets routed again   Router result                          Port skew at SS, sign-off
====  ===============================  =====================================  ===========================
V1    after the ECO, the cut's net     1 open at (328.25, 30.63), more nets   n/a (stage failed)
                                       than tracks
V2    after the ECO, cells within      8 opens                                n/a (scratch run)
      0.3 um (14 nets)
V3    after the ECO, cells within      0 markers, no cut left                 37.1 ps against 37
      0.6 um (26 nets)
S22   before the ECO, cells within     0 markers, no cut left                 35.5 ps
      0.6 um (26 nets)
====  ===============================  =====================================  ===========================

In V1 the obstruction closed the finger's end, and the router found no
other way into A1 between the wires of its neighbours. With the nets of
the cells around the cut routed again (V3) it routed clean, but the
repair's detailed route also added the router's M1 patches on about 900
other nets, 52 clock nets among them, and put 633 of the strip's flops
0.6 ps earlier at SS. The update capture registers, which lead the mean
by design, then stood 37.1 ps from it. The ECO had already left them at
the nearest that a leaf driver could bring them (36.7 ps in S21).

So the repair runs after detailed route and ahead of the routed ECO (S22,
commit 4841542), which then times the repaired wires with their patches.
The ECO searches again after its own routing, with the same procedure;
on S22 it found no cut. Each try of a round routes again the nets of the
cells within its reach of each cut and of each marker that the try before
left: 0.6, 1.2 and 2.4 um at the top. The tile keeps its first try at the
cut's own net (0, 0.6 and 1.2 um), which found and fixed its cut as before,
and its final DEF and netlist are unchanged (md5 compared).

The stage log of S22::

    v0_sites: 414208 cuts, 179825 reached by routed M1, 1 with M1 past every side
    v0_repair: round 1, 1 cuts under routed M1
    v0_repair: (328.293, 30.645) on _18458_
    v0_repair: round 1, reach 0.6 um, 26 nets routed again
    v0_repair: round 1, reach 0.6 um, 0 router markers
    v0_sites: 414208 cuts, 179826 reached by routed M1, 0 with M1 past every side
    v0_repair: round 2, 0 cuts under routed M1

The stage took 129 s at 7 threads and the ECO's second search 41 s more.

3. Results
==========

On S22's final GDS, with the tiles in it, the search found no cut::

    v0_sites: 25567603 cuts, 1278150 reached by routed M1, 0 with M1 past every side

A partial sign-off (run S22s: placement, electrical, slack and clocks,
commit 4841542) passed all four checks. Flat timing on S22 and the tile of
T14 (run F6) passed in every mode. The route audit of S22's ECO database
(the database that CI audits) passed every item.

==============================  ==================  ==================
Figure                          S21 (R4)            S22s, F6
==============================  ==================  ==================
V0.M1.AUX.3 cuts, own search    1                   0
Setup at SS, sign-off           +2.0 ps             +4.8 ps
Hold at FF, sign-off            +6.6 ps             +6.6 ps
Port skew at SS                 36.7 ps             35.5 ps
Clock slew at TT                34.7 ps             34.7 ps
Cell area                       1,783.1 um2         1,782 um2
Cells                           11,384              11,369
Flat setup at SS                +1.0 ps             +3.7 ps
Flat hold at FF                 +2.1 ps             +2.1 ps
==============================  ==================  ==================

The sign-off DRC was not run on S22. The release run that follows runs it
in the top's whole sign-off.

4. Bad inputs
=============

The try V1 failed the stage with ``v0_repair: 1 router markers``. The
marker reader stops on a report whose marker count and box count differ
(a report with a marker line and no box line gave ``1 markers but 0
boxes``).
