.. ==========================================================================
.. README.rst   table of layout and verification runs
.. ==========================================================================

=========
Run table
=========

Every run that decided something has a record in this folder. Slack is in ps at
the SS corner for setup and at FF for hold, from the flow's own timer unless the
stage says sign-off. Overflow counts global-route edges without free tracks, and
DRC counts the router's markers after detailed routing.

1. Layout runs
==============

The layout runs are listed in the order they were made.

===  ============  =======  ===============  =====  =======  =======  ========  ===  =======  =======================
Run  Level         Commit   Stage reached    WNS    TNS      Hold FF  Overflow  DRC  Cells    Record
===  ============  =======  ===============  =====  =======  =======  ========  ===  =======  =======================
T1   reach_tile    743bb40  global route     -53.9  -20,163  n/a      0         n/a  37,402   tile-01-first-route
T2   reach_tile    fa6e6e4  GDS, views       +16.7  0        +8.3     0         0    35,013   tile-02-signoff-timing
T2s  reach_tile    fa6e6e4  sign-off timing  +30.1  0        +6.4     n/a       n/a  35,013   tile-02-signoff-timing
P1   reach_engine  47fd57a  GDS              +0.9   0        +6.8     0         0    13,032   top-01-first-route
P1s  reach_engine  47fd57a  sign-off timing  -5.9   n/a      +10      n/a       n/a  13,032   top-01-first-route
P2   reach_engine  7d6523a  GDS, views       n/a    0        n/a      0         0    11,731   top-02-setup-closed
P2s  reach_engine  7d6523a  sign-off timing  +4.6   0        +5.0     n/a       n/a  11,731   top-02-setup-closed
P2f  both levels   7d6523a  flat timing      +5.5   0        +6.5     n/a       n/a  291,835  top-02-setup-closed
P3   reach_engine  7a1b2be  GDS, routed ECO  +0.3   0        +4.8     0         0    11,969   top-03-reset-bypass-eco
P3s  reach_engine  7a1b2be  sign-off timing  +6.3   0        +0.05    n/a       n/a  11,969   top-03-reset-bypass-eco
P3f  both levels   7a1b2be  flat timing      -5.0   n/a      +6.7     n/a       n/a  292,073  top-03-reset-bypass-eco
===  ============  =======  ===============  =====  =======  =======  ========  ===  =======  =======================

The top's cells are its own logic. Its die is 665.28 x 332.64 um (221,299
um2), of which the eight tiles take 8 x 79.49 x 282.96 um.

2. Verification runs
====================

The verification runs are listed in the same way.

===  ======================  =======  =============================  =====================
Run  Check                   Commit   Result                         Record
===  ======================  =======  =============================  =====================
B1   bench, top              1dbfe5e  11 of 15, reset edge           bench-01-reset-edge
B2   bench, top              c47ebce  15 of 15, sweep 512 cycles     bench-01-reset-edge
M1   mutants, top            327f5bd  25 of 30, 12 of 20             mutants-01
T3   whole sign-off, tile    fa6e6e4  24 passed, 4 failed            tile-03-whole-signoff
C1   make test, clean clone  d81500a  10 passed, 2 failed, 17.7 min  ci-01-first-trial
T4   whole sign-off, tile    7336995  24 passed, 3 pending rows      tile-05-signoff-pass
T5   whole sign-off, tile    1d72ee7  SIGNOFF PASS, 27 checks        tile-05-signoff-pass
S10  whole sign-off, top     31dc9c3  SIGNOFF PASS, 29 checks        top-04-signoff-pass
C2   make test, clean clone  03856c6  12 passed, 0 failed, 18.9 min  ci-02-both-groups
===  ======================  =======  =============================  =====================
