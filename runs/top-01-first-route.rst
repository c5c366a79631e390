.. ==========================================================================
.. top-01-first-route.rst   first top route, setup short at SS
.. ==========================================================================

==========================================
Top run 1: first route, setup short at SS
==========================================

1. Run
======

The top was synthesized with the tile as a black box and routed on the tile's
views of tile run 2 (flow of commit 47fd57a), then timed with ``signoff run
signoff/reach_engine.toml --only slack,electrical,clocks`` and across both
levels with ``make top-flat``.

2. Result
=========

The layout routed clean, but setup missed at SS.

==============================  ==========================
Figure                          Value
==============================  ==========================
Die                             665.28 x 332.64 um (2:1)
Channel between tiles           2.592 um
Cells of the top                13,032 (about 2,150 hold)
Nets crossing west of tile 7    716 (M2 16%, M4 31%, M6 33%)
Router markers, overflow        0, 0
Sign-off setup, SS              -5.9 ps (43 paths)
Sign-off hold, FF               +10 ps
Port registers vs mean          16 to 18 ps (limit 37)
Flat setup, SS                  -31.2 ps
Flat hold, FF                   -0.2 ps
==============================  ==========================

The failing paths run from ``upd_link[27]`` and its neighbours to the first
update stage of the strip::

    upd_link[27] (480 ps input budget) -> 5 to 7 hold buffers
      -> stage_link[27]                                slack -5.9 ps

3. Diagnosis
============

The tile's clock insertion is about 357 ps at SS, so the top's tree holds the
strip flops back to about 530 ps to meet the tile flops, which flat timing
confirms to within 0.6 ps. The tree splits at its root buffer, so the 5% OCV
derate acts on the whole 530 ps and opens about 55 ps between early and late
arrival on every port path. Hold repair then filled the update inputs' window
with buffer chains, and setup ended 6 ps short. A larger setup margin in repair
made hold fail by 2.3 ps at FF and was reverted.

4. Next
=======

The strip gets a common delay trunk ahead of its own tree, with the tile clock
pins taken off that trunk, so that the shared part of every strip-to-tile and
port path earns reconvergence credit. Top run 2 records the result.

The static drop reported by this run (0.65% VDD, 0.68% VSS) left out the tiles'
current and is not taken as a result.
