.. ==========================================================================
.. tile-08-whole-signoff.rst   whole sign-off of the tile on the new partition
.. ==========================================================================

=========================================
Tile run 9: whole sign-off, new partition
=========================================

1. Run
======

The tile of run T8c, rebuilt from a clean checkout of commit 929cd2c by
``make signoff`` and taken through ``make signoff-reach_tile``, had its
first whole sign-off run on the partition with the SRAMs in the top. Its
final DEF had the same SHA-256 as that of run T8c, which was built in
another working copy at the same thread count. The run took 50 minutes, of
which the timing audit of the six forwarded SRAM clocks took most::

    PASS  exceptions   3 of 3 items passed, 3011 s
    FAIL  drc          3 of 4 items passed, 1450 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (25.14, 259.88) in reach_tile; stock blocks have none
    FAIL  record       11 of 17 items passed, 0 s
    SIGNOFF FAIL reach_tile (not signed off): 26 passed; failed: drc, record; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Every other check passed, among them slack (+9.1 ps setup at SS, +2.0 ps
hold at FF), lvs, equiv, gatesim, crossings, bench, coverage (99.7% of
lines, 98.5% of branches), mutants (26 of 30 and 18 of 20), power and ir.

2. Causes and fixes
===================

The DRC marker lies on pin B of ``_50995_``, an XOR2x2 whose net
``_02380_`` the router had reached with two small M1 patches beside the
pin::

    - _02380_ ( _50995_ B ) ( _37901_ A ) ( _37885_ A1 ) ( read_entries\[683\]$_DFF_P_ QN ) ...
      + ROUTED M1 ( 25137 259857 ) RECT ( 9 27 17 46 )
      NEW M1 ( 25137 259857 ) RECT ( 9 -11 17 9 )

The patches widen the cell's M1 where it lands on its V0, which the kit's
rule forbids, and which the router's own check does not see. The routed ECO
stage now mirrors that cell in its place, so that its nets are routed again
to pins at other places (commit 2a32b48). After the ECO the net reaches the
pin on M2 and M3 with no M1 patch, and the flow reads -7.9 ps of setup at SS
where it read -8.2 ps.

The record check compares the run's figures with ``runs/signoff.csv``,
which still held those of the tile with its SRAMs inside (run T5). The
tile's rows now hold this run's figures.

3. Power and drop
=================

The power check ran the testbench's workload run, the power virus, on the
final netlist. The figures below are at TT and 1.0 times virus power.

==============================  ============================================
Figure                          Value
==============================  ============================================
Annotated pins                  100% of 168,629
Tile power                      13.36 mW
Worst drop, VDD                 0.451%, 3.15 mV at ``_28040_`` (26.70, 170.91)
Worst drop, VSS                 0.425%, 2.98 mV at ``_49639_`` (16.39, 69.66)
==============================  ============================================

4. Not checked
==============

The sign-off DRC ran on 36 of the die's 87 windows, as it draws them, so the
rest of the tile was not checked for rules that the router does not know.
Hold at FF has 2 ps of margin.
