.. ==========================================================================
.. bench-01-reset-edge.rst   first full bench, reset edge disagreement
.. ==========================================================================

==============================================
Bench run 1: reset edge against the interface
==============================================

1. Run
======

The first full testbench ran on the first complete RTL with ``signoff run
signoff/reach_engine.toml --only bench`` (commit 9bcd8f5 and later bench
commits up to 1dbfe5e).

2. Result
=========

Eleven of fifteen items passed. The four failures shared one cause::

    fail run/test=resets: ERROR cycle 1421: upd_ready is 1 during reset
    fail run/test=min_resets: ERROR ring edge 90: ring_out_valid is 1
         during ring reset (fell after edge 88)

The interface then said that the outputs fall on the second edge after a
reset pin falls. A two-flop synchronizer followed by a register at the port
can only reach the third edge, and meeting the second would have put the
synchronizer's first stage into logic.

3. Fix and result
=================

The interface was corrected to the third edge (commit 7b7b0ae) and the bench
followed it (commit c47ebce). The same command then passed 15 of 15 items in
101 s, with ``bench_sweep_cycles`` = 512 and the power window from 1,282.4 ns
to 2,419.1 ns. The workload run accepted 4.000 updates a cycle with
``upd_ready`` never low, and each tile swept every 681.5 cycles.
