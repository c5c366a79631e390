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

====  ============  =======  ===============  =====  =======  =======  ========  ===  =======  =======================
Run   Level         Commit   Stage reached    WNS    TNS      Hold FF  Overflow  DRC  Cells    Record
====  ============  =======  ===============  =====  =======  =======  ========  ===  =======  =======================
T1    reach_tile    743bb40  global route     -53.9  -20,163  n/a      0         n/a  37,402   tile-01-first-route
T2    reach_tile    fa6e6e4  GDS, views       +16.7  0        +8.3     0         0    35,013   tile-02-signoff-timing
T2s   reach_tile    fa6e6e4  sign-off timing  +30.1  0        +6.4     n/a       n/a  35,013   tile-02-signoff-timing
P1    reach_engine  47fd57a  GDS              +0.9   0        +6.8     0         0    13,032   top-01-first-route
P1s   reach_engine  47fd57a  sign-off timing  -5.9   n/a      +10      n/a       n/a  13,032   top-01-first-route
P2    reach_engine  7d6523a  GDS, views       n/a    0        n/a      0         0    11,731   top-02-setup-closed
P2s   reach_engine  7d6523a  sign-off timing  +4.6   0        +5.0     n/a       n/a  11,731   top-02-setup-closed
P2f   both levels   7d6523a  flat timing      +5.5   0        +6.5     n/a       n/a  291,835  top-02-setup-closed
P3    reach_engine  7a1b2be  GDS, routed ECO  +0.3   0        +4.8     0         0    11,969   top-03-reset-bypass-eco
P3s   reach_engine  7a1b2be  sign-off timing  +6.3   0        +0.05    n/a       n/a  11,969   top-03-reset-bypass-eco
P3f   both levels   7a1b2be  flat timing      -5.0   n/a      +6.7     n/a       n/a  292,073  top-03-reset-bypass-eco
T6    reach_tile    9fb10fb  GDS, views       -40.3  -1,558   +4.0     1         0    37,485   tile-06-row-bus
T6s   reach_tile    9fb10fb  sign-off timing  -22.7  n/a      +2.2     n/a       n/a  37,485   tile-06-row-bus
T7    reach_tile    9fb10fb  routed ECO       -44.2  -1,165   -3.7     n/a       0    37,769   tile-06-row-bus
P5    reach_engine  3469126  GDS, views       +3.2   0        +2.5     0         0    11,499   top-05-srams-in-top
P5s   reach_engine  3469126  sign-off timing  +2.2   0        +0.96    n/a       n/a  11,499   top-05-srams-in-top
P5f   both levels   3469126  flat timing      -34.3  n/a      +5.3     n/a       n/a  311,379  top-05-srams-in-top
T8a   reach_tile    e228a71  GDS              -86.1  -6,793   +5.5     0         0    37,613   tile-07-grid-and-repair
T8b   reach_tile    e228a71  GDS, views       -54.3  -2,998   +6.6     0         0    37,342   tile-07-grid-and-repair
T8c   reach_tile    1a101c9  GDS, views       -8.2   -19.9    +5.3     0         0    38,726   tile-07-grid-and-repair
T8cs  reach_tile    1a101c9  sign-off timing  +9.1   0        +2.0     n/a       n/a  38,726   tile-07-grid-and-repair
T8d   reach_tile    1a101c9  GDS              -22.1  -504     +5.4     0         0    38,535   tile-07-grid-and-repair
T8e   reach_tile    1a101c9  detailed route   -17.8  -176     +5.1     0         0    n/a      tile-07-grid-and-repair
P6    reach_engine  c890841  GDS              -51.6  n/a      +6.6     0         0    n/a      top-06-tile-t8
P6s   reach_engine  c890841  sign-off timing  -60.5  n/a      +6.7     n/a       n/a  n/a      top-06-tile-t8
P6a   reach_engine  c890841  GDS              +8.2   0        +4.1     0         0    11,407   top-06-tile-t8
P7    reach_engine  b539aa2  GDS, views       +8.2   0        +4.1     0         0    11,407   top-06-tile-t8
P7s   reach_engine  b539aa2  sign-off timing  +2.8   0        +4.4     n/a       n/a  11,407   top-06-tile-t8
P7f   both levels   b539aa2  flat timing      -9.3   n/a      +5.3     n/a       n/a  321,271  top-06-tile-t8
T10   reach_tile    1a8245d  GDS, views       -7.9   -16.9    +5.4     0         0    38,726   tile-08-whole-signoff
T10s  reach_tile    1a8245d  sign-off timing  +9.2   0        +2.0     n/a       n/a  38,726   tile-08-whole-signoff
S11   reach_engine  4ad7f29  GDS, views       +3.9   0        +4.9     0         0    11,424   release-01-make-signoff
S11s  reach_engine  4ad7f29  sign-off timing  +4.1   0        +1.9     n/a       n/a  11,424   release-01-make-signoff
R1f   both levels   4ad7f29  flat timing      -22.9  n/a      +3.2     n/a       n/a  321,288  release-01-make-signoff
F1    both levels   3e49735  flat timing      -22.9  n/a      +1.4     n/a       n/a  321,288  flat-01-corner-sessions
T12   reach_tile    18c43fa  V0 repair, GDS   -7.8   -16.7    +5.4     0         0    38,726   tile-09-v0-repair
T12s  reach_tile    18c43fa  sign-off, whole  +9.2   0        +2.0     n/a       n/a  38,726   tile-09-v0-repair
T13   reach_tile    51c23ed  final, new read  -3.7   -10.6    +2.1     0         0    38,726   tile-09-v0-repair
T13s  reach_tile    51c23ed  sign-off, whole  +9.2   0        +2.0     n/a       n/a  38,726   tile-09-v0-repair
S12   reach_engine  18c43fa  GDS, views       -0.0   -0.0     +3.3     0         0    11,164   top-07-update-window
S12s  reach_engine  18c43fa  sign-off timing  -4.1   n/a      passed   n/a       n/a  11,164   top-07-update-window
S13   reach_engine  4bcb7e5  GDS, views       -1.9   -1.9     -2.8     0         0    11,000   top-07-update-window
S13s  reach_engine  4bcb7e5  sign-off timing  -4.2   n/a      -1.2     n/a       n/a  11,000   top-07-update-window
S14   reach_engine  51c23ed  GDS, views       +0.1   0        -4.4     0         0    11,157   top-07-update-window
S15   reach_engine  51c23ed  GDS, views       -3.4   -4.3     -2.9     0         0    11,206   top-07-update-window
S16   reach_engine  51c23ed  GDS, views       -3.4   -4.5     -1.1     0         0    11,207   top-07-update-window
S16s  reach_engine  51c23ed  sign-off timing  -0.02  n/a      -0.38    n/a       n/a  11,207   top-07-update-window
S17   reach_engine  59fca85  GDS, views       -3.4   -3.4     +2.1     0         0    11,213   top-07-update-window
S17s  reach_engine  59fca85  sign-off timing  +3.3   n/a      +2.9     n/a       n/a  11,213   top-07-update-window
S18   reach_engine  fbb8da2  GDS, views       -5.6   -5.6     +2.0     0         0    11,216   top-07-update-window
S18s  reach_engine  fbb8da2  sign-off, whole  +3.7   0        +2.9     n/a       n/a  11,216   top-07-update-window
F2    both levels   fbb8da2  flat timing      -8.1   n/a      -10.9    n/a       n/a  321,080  top-07-update-window
S19   reach_engine  9303570  GDS, views       -3.3   -3.3     +2.3     0         0    11,281   top-08-tile-aim
S19s  reach_engine  9303570  sign-off timing  +4.0   0        +3.1     n/a       n/a  11,281   top-08-tile-aim
F3    both levels   9303570  flat timing      -5.8   n/a      -2.6     n/a       n/a  321,145  top-08-tile-aim
F3o   both levels   9303570  flat, openroad   +9.2   n/a      -8.5     n/a       n/a  321,145  top-08-tile-aim
S20   reach_engine  129e3f0  GDS, views       +4.6   0        +5.1     0         0    11,384   top-09-tile-branch
S20s  reach_engine  129e3f0  sign-off timing  +2.0   0        +6.6     n/a       n/a  11,384   top-09-tile-branch
F4    both levels   129e3f0  flat timing      +1.0   n/a      +2.1     n/a       n/a  321,225  top-09-tile-branch
S21   reach_engine  1212e4d  sign-off, whole  +2.0   0        +6.6     n/a       1    11,384   release-04-make-signoff
F5    both levels   1212e4d  flat timing      +1.0   n/a      +2.1     n/a       n/a  321,225  release-04-make-signoff
S22   reach_engine  4841542  GDS, V0 repair   +4.6   0        +5.2     0         0    11,369   top-10-v0-repair
S22s  reach_engine  4841542  sign-off, part   +4.8   0        +6.6     n/a       n/a  11,369   top-10-v0-repair
F6    both levels   4841542  flat timing      +3.7   n/a      +2.1     n/a       n/a  321,233  top-10-v0-repair
S23   reach_engine  70f0507  sign-off, whole  +4.8   0        +6.6     n/a       0    11,369   release-05-make-signoff
F7    both levels   70f0507  flat timing      +3.7   n/a      +2.1     n/a       n/a  321,233  release-05-make-signoff
E1    reach_tile    64db0d5  ECO, final       -4.2   -11.5    +2.4     n/a       0    38,732   eco-01-bist-stop
S24a  reach_engine  64db0d5  sign-off, part   +4.9   0        +6.6     n/a       n/a  11,369   eco-01-bist-stop
F8    both levels   64db0d5  flat timing      +3.5   n/a      +1.9     n/a       n/a  321,281  eco-01-bist-stop
F9    both levels   bca2d74  flat timing      +3.5   n/a      +1.9     n/a       n/a  321,281  release-06-make-signoff
S26   reach_engine  126d3e2  GDS              -16.2  -26.7    +0.5     0         0    11,905   top-11-mbist-sync
S26s  reach_engine  126d3e2  sign-off timing  -18.3  n/a      +1.2     n/a       n/a  11,905   top-11-mbist-sync
S26r  reach_engine  5dd0cda  sign-off timing  -31.7  n/a      +7.8     n/a       n/a  11,663   top-11-mbist-sync
S27   reach_engine  a77b68d  GDS              +2.9   0        +0.5     0         0    n/a      top-11-mbist-sync
S27s  reach_engine  a77b68d  sign-off timing  +3.0   0        +1.7     n/a       n/a  n/a      top-11-mbist-sync
F10   both levels   a77b68d  flat timing      -3.9   n/a      -4.2     n/a       n/a  n/a      top-11-mbist-sync
F11   both levels   3b01574  flat timing      -0.6   n/a      -4.2     n/a       n/a  n/a      top-11-mbist-sync
F12   both levels   3b01574  flat timing      -0.7   n/a      +1.7     n/a       n/a  n/a      top-11-mbist-sync
F13   both levels   3b01574  flat timing      -1.6   n/a      -5.3     n/a       n/a  n/a      top-11-mbist-sync
S31   reach_engine  1b27ae4  GDS              +6.3   0        +4.6     0         0    11,877   top-11-mbist-sync
S31s  reach_engine  1b27ae4  sign-off timing  +4.2   0        +5.3     n/a       n/a  11,877   top-11-mbist-sync
F14   both levels   1b27ae4  flat timing      +1.1   n/a      +0.3     n/a       n/a  n/a      top-11-mbist-sync
S32   reach_engine  1b27ae4  sign-off, whole  +4.2   0        +5.3     n/a       0    11,877   release-07-make-signoff
F15   both levels   1b27ae4  flat timing      +1.1   n/a      +0.3     n/a       n/a  n/a      release-07-make-signoff
====  ============  =======  ===============  =====  =======  =======  ========  ===  =======  =======================

The top's cells are its own logic. Its die is 665.28 x 332.64 um (221,299
um2). Up to run P3 the eight tiles, each with its six SRAMs inside, took
8 x 79.49 x 282.96 um. From run T6 on the SRAMs stand in the top, and each
unit of two SRAM columns, two 2.16 um gaps and a tile of 29.268 x 282.96 um
takes 67.028 um of the width. Run T7 is the tile's routed ECO with clock
delays on the registers that missed setup, which was not kept (section 6 of
its record). Run P5 was built on the tile of run T6 before its SPEF naming
fix, with the same abstract.
Runs T8a, T8b, T8d, T8e and P6a were settings variants made beside run T8c in
working copies, so their commit column names the nearest commit, whose
settings differ from theirs as the record says.
Runs S14, S15 and S16 were steps of the working copy between commits 51c23ed
and 59fca85, which holds their changes together. Run F3o read the func mode
flat in the sign-off timer's program and was not kept, since that program
drops the inner part of every net across the tile's edge (its record,
section 4). Runs S12s to S17s were
partial sign-off runs (slack, electrical and clocks), and T12s, T13s and S18s
whole runs with the release bars. Tries V1 to V3 of the top's V0 repair ran
on S21's routed database in the working copy before commit 4841542 and
are listed in their record only; S22s was a partial run of placement,
electrical, slack and clocks. Run E1 is the release 1.4 ECO on the tile of
release 1.3 (its stage, V0 repair, fill and final), S24a the top's partial
run of slack, clocks and electrical on the ECO'd tile's views, and F8 the
flat timing with the ECO'd tile in all eight instances.
Run S26 is the top with the ``test_mbist`` synchronizer through the unchanged
flow on the ECO'd tile, built in a working copy of commit 5dd0cda with the
RTL and constraints of commit 126d3e2, and S26r the top of release 1.4's RTL
laid out again on the ECO'd tile's views. Runs F11 to F13 read the flat
timing of runs S28 to S30, working-copy steps of the routed ECO between
commits 3b01574 and 1b27ae4 that the record describes. Their flat figures
are the worst of the update inputs and the outputs.

2. Verification runs
====================

The verification runs are listed in the same way.

====  ======================  =======  =============================  =====================
Run   Check                   Commit   Result                         Record
====  ======================  =======  =============================  =====================
B1    bench, top              1dbfe5e  11 of 15, reset edge           bench-01-reset-edge
B2    bench, top              c47ebce  15 of 15, sweep 512 cycles     bench-01-reset-edge
M1    mutants, top            327f5bd  25 of 30, 12 of 20             mutants-01
T3    whole sign-off, tile    fa6e6e4  24 passed, 4 failed            tile-03-whole-signoff
C1    make test, clean clone  d81500a  10 passed, 2 failed, 17.7 min  ci-01-first-trial
T4    whole sign-off, tile    7336995  24 passed, 3 pending rows      tile-05-signoff-pass
T5    whole sign-off, tile    1d72ee7  SIGNOFF PASS, 27 checks        tile-05-signoff-pass
S10   whole sign-off, top     31dc9c3  SIGNOFF PASS, 29 checks        top-04-signoff-pass
C2    make test, clean clone  03856c6  12 passed, 0 failed, 18.9 min  ci-02-both-groups
B3    function groups, both   280e632  5 of 5 groups at each level    bench-02-srams-in-top
T6i   power and ir, tile      9fb10fb  12.9 mW, drop 0.744%, fails    tile-06-row-bus
P5i   power and ir, top       3469126  309 mW, 0.87% VDD, 0.90% VSS   top-05-srams-in-top
C3    make test, clean clone  b030925  10 passed, 2 failed, 44.0 min  ci-03-srams-in-top
C4    make test, clean clone  1d07f53  12 passed, 0 failed, 30.0 min  ci-03-srams-in-top
T8ci  ir, tile                1a101c9  0.451% VDD, 0.425% VSS         tile-07-grid-and-repair
T9    whole sign-off, tile    929cd2c  26 passed, drc, record fail     tile-08-whole-signoff
C5    make test, clean clone  2974c95  12 passed, 0 failed, 34.6 min  ci-03-srams-in-top
C6    make test, clean clone  3220bb5  11 passed, 1 failed, 30 min    ci-04-release-1-1
T10   whole sign-off, tile    1a8245d  27 passed, drc fails           tile-08-whole-signoff
S11   whole sign-off, top     4ad7f29  27 passed, levels fails        release-01-make-signoff
R1    make signoff            4ad7f29  3 of 6 steps fail, 131 min     release-01-make-signoff
T13   whole sign-off, tile    51c23ed  28 passed, SIGNOFF PASS        tile-09-v0-repair
S18   whole sign-off, top     cd3f041  30 passed, SIGNOFF PASS        top-07-update-window
R2    make signoff            3220bb5  flat step fails, 5 min         release-02-make-signoff
T11   release run, tile       4ad7f29  27 passed, drc fails           release-01-make-signoff
A1    route audit, both       f54b044  every item, T13 and S18        top-08-tile-aim
S19   whole sign-off, top     8dbc9d4  30 passed, SIGNOFF PASS        release-03-make-signoff
R3    make signoff            8dbc9d4  flat step fails, 15 min        release-03-make-signoff
C7    make test, clean clone  07529de  12 passed, 0 failed, 30.0 min  ci-05-release-1-2
M2    mutants, tile           4c5d689  28 of 30, 20 of 20             mutants-02-queue-gate
C8    make test, clean clone  7c83eff  14 passed, 0 failed, 30.1 min  ci-06-release-1-3
T14   whole sign-off, tile    1212e4d  28 passed, SIGNOFF PASS        release-04-make-signoff
S21   whole sign-off, top     1212e4d  28 passed, drc, record fail    release-04-make-signoff
R4    make signoff            1212e4d  top step fails, 175 min        release-04-make-signoff
C9    make test, clean clone  70f0507  14 passed, 0 failed, 36.7 min  ci-07-v0-repair
T15   whole sign-off, tile    70f0507  28 passed, SIGNOFF PASS        release-05-make-signoff
R5a   make signoff            70f0507  top stops, disk full, 122 min  release-05-make-signoff
S23   whole sign-off, top     70f0507  30 passed, SIGNOFF PASS        release-05-make-signoff
R5b   make signoff            70f0507  every step passes, 92 min      release-05-make-signoff
M3    mutants, top            664e151  30 of 30, 18 of 20             mutants-03-every-tile
M4    mutants, tile           664e151  29 of 30, 20 of 20             mutants-03-every-tile
B4    bench, coverage, top    664e151  4 checks pass, queue 5.2 s     mutants-03-every-tile
B5    bench, coverage, tile   664e151  4 checks pass                  mutants-03-every-tile
T16   whole sign-off, tile    f07e4e4  29 passed, SIGNOFF PASS        eco-01-bist-stop
S24r  record run, top         2ff2dda  9 checks pass, 16 figures      eco-01-bist-stop
C10   make test, clean clone  be9c8e8  17 passed, 0 failed, 32.0 min  ci-08-release-1-4
R6a   make signoff            be9c8e8  tile fails frozen, goals       release-06-make-signoff
R6b   make signoff            787c4e4  failed tile run kept           release-06-make-signoff
T17   whole sign-off, tile    bca2d74  30 passed, SIGNOFF PASS        release-06-make-signoff
S25   whole sign-off, top     bca2d74  31 passed, SIGNOFF PASS        release-06-make-signoff
R6c   make signoff            bca2d74  every step passes, 142 min     release-06-make-signoff
T18   whole sign-off, tile    3b01574  28 passed, SIGNOFF PASS        release-07-make-signoff
S31f  function checks, top    1b27ae4  14 checks pass, fault caught   release-07-make-signoff
C11   make test, clean clone  1b27ae4  16 passed, 1 failed, 31.0 min  ci-09-release-1-5
C12   make test, clean clone  e72d906  17 passed, 0 failed, 33.2 min  ci-09-release-1-5
T19   whole sign-off, tile    1b27ae4  28 passed, SIGNOFF PASS        release-07-make-signoff
S32   whole sign-off, top     1b27ae4  30 passed, SIGNOFF PASS        release-07-make-signoff
R7    make signoff            1b27ae4  every step passes, 119 min     release-07-make-signoff
T20   release run, tile       f199c50  29 passed, SIGNOFF PASS        release-07-make-signoff
S33   release run, top        f199c50  31 passed, SIGNOFF PASS        release-07-make-signoff
R8    make signoff, release   f199c50  every step passes, 126 min     release-07-make-signoff
====  ======================  =======  =============================  =====================
