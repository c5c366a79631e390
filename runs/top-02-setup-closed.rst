.. ==========================================================================
.. top-02-setup-closed.rst   top setup closed by lighter hold repair
.. ==========================================================================

==============================================
Top run 2: setup closed by lighter hold repair
==============================================

1. Run
======

The top of run 1 was rebuilt from synthesis with three repair changes (commit
7d6523a) and timed with ``signoff run signoff/reach_engine.toml --only
slack,electrical,clocks`` and ``make top-flat``.

2. Diagnosis
============

Run 1 put the blame on OCV over the strip's 530 ps of clock latency and
proposed a common delay trunk. The sign-off timer showed that a trunk cannot
help the update inputs: an input delay set against a reference pin earns no
reconvergence credit, so their early/late spread follows the strip's whole
latency wherever the tree splits. The spread was not new, and what cost the
setup was hold repair at global route. The clock estimate there put the mean
flop arrival at 605 ps at SS, against 549 ps after the tree and 541 ps
extracted, so repair added 1,123 hold buffers on the update inputs, which cost
about 2.4 times their FF delay at SS.

3. Fix
======

* Global route repairs setup only. Hold is repaired after the clock tree and
  after detailed routing, on real clock arrivals.
* Setup repair keeps a 10 ps margin, because the flow's extraction read the
  worst update path 7 ps faster than sign-off's.
* A lone buffer on a port net is kept through repair, since repair removed one
  on ``upd_valid[1]`` and the electrical check failed.

4. Before and after
===================

The table gives the sign-off and flat figures before and after.

========================  ==================  =============
Figure                    Before              After
========================  ==================  =============
Sign-off setup, SS        -5.9 ps (43 paths)  +4.6 ps
Sign-off hold, FF         +10.1 ps            +5.0 ps
Port registers from mean  17.5 ps             6.9 ps
Flat setup, SS            -31.2 ps            +5.5 ps
Flat hold, FF             -0.2 ps             +6.5 ps
Cells, hold buffers       13,032, 2,167       11,731, 1,323
========================  ==================  =============

The router left no marker. Top and tile flops arrive 0.1 ps apart at SS in the
flat run. About 5 ps remains on setup at the update inputs and on hold at FF.
If more margin is needed, the 92 update capture registers can be clocked early
by a measured lead within the 37 ps port-skew limit.
