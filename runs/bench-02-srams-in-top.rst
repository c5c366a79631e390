.. ==========================================================================
.. bench-02-srams-in-top.rst   function checks with the SRAMs in the top
.. ==========================================================================

======================================================
Bench run 2: function checks with the SRAMs in the top
======================================================

1. Runs
=======

The RTL that moves the 48 SRAMs into the top (commit c017caa, and commit
7167e61, which holds ``row_ce`` low while ``scan_en`` is high) was checked with
the function group of the sign-off command at both levels::

    signoff run signoff/reach_tile.toml -j 4 --only lock,design,bench,coverage,mutants
    signoff run signoff/reach_engine.toml -j 4 --only lock,design,bench,coverage,mutants

and with the eleven runs of ``designs/reach_engine.json`` in the simulator
(``tb/files.f``) and in a Verilator build of the same files.

2. Result on the unchanged bench
================================

Every run passed in both simulators, and the SRAM model found the macros at
their new paths::

    fakeram_256x128: reach_engine_tb.dut.u_sram_0_0.u_macro: bit 9 of word 77 stuck at 1

The tile's draw caught 26 of 30 and 17 of 20 mutants. One survivor was new::

    survivor 109 (control): rtl/tile_row_select.sv:87: '&sweep_row' inverted,
                            in the logic of u_select.sweep_number

With that mutant the sweep number moves on at every sweep pass but the last
row's, so the ageing decision follows the row and not the sweep. The limits
run drew its rows at random from 192 to 255, and none of them fell where the
ageing of sweeps 2 to 5 changed. Run on its own, the mutant passed the limits
run as well.

3. Changes
==========

The limits run now takes the rows of tile t at t modulo 8, so every residue
is present in some tile. The mutant then fails the limits run::

    ERROR  cycle 7231: destination 714 (tile 2 row 202, sweep pass) gave min 15
    ERROR    model gives min 7 mask ffffffffffffffffffffffffffffffff

The BIST run had checked one pattern, a stuck cell in every SRAM but
``u_sram_5_2``, and read the second BIST only until a fail bit rose. A stuck
cell in a single SRAM and a whole BIST on sound SRAMs were not checked. The
SRAM model now takes ``+sram_fault_late``, whose SRAMs keep their stuck cell
until ``+sram_fault_late_until_ns``. In the BIST run the first BIST reports
every SRAM but ``u_sram_5_2``. After a core reset, and once the other cells
have recovered, a second whole BIST must report ``u_sram_6_1`` alone
(``002000000000``), so 47 SRAMs pass a whole March C- clean. A wrong
expectation is seen to fail::

    ERROR  BIST fail bits 002000000000, expected 004000000000

A third whole BIST on all 48 sound SRAMs was tried and left out again, because
it added 3.8 us of simulated time, about 4 s of bench time. The third BIST
still starts on sound SRAMs, checks that every fail bit reads 0 and is
stopped by ``test_mbist``.

``tests/lanes/run.sh`` lists the model of the row clock buffer, without which
its Verilator build cannot find ``BUFx4_ASAP7_75t_L``.

After the changes all eleven runs passed again in the simulator and in the
function group at both levels. Every run took the same number of cycles in
both simulators (13,639 for the BIST run) except the minimum-length resets
run, which took 10,393 cycles in the simulator and 9,791 in Verilator. The
cause of that difference was not examined.

4. Figures
==========

The figures before and after the changes are given below. Bench time is the
sign-off command's sum over the eleven runs, which varies by a few seconds
with the load of the machine.

===========================  ==================  ==================  ==================
Figure                       Previous partition  SRAMs in the top,   SRAMs in the top,
                                                 first run           changed bench
===========================  ==================  ==================  ==================
bench runs passed            11 of 11            11 of 11            11 of 11
bench time                   36.9 s              43 s                41 s
BIST run, simulated time     6.5 us              6.5 us              10.1 us
tile lines, branches         99.70%, 98.47%      99.71%, 98.52%      99.71%, 98.52%
top lines, branches          99.84%, 99.12%      99.84%, 99.13%      99.84%, 99.13%
tile mutants (all, control)  27 of 30, 16 of 20  26 of 30, 17 of 20  26 of 30, 18 of 20
top mutants (all, control)   27 of 30, 15 of 20  27 of 30, 17 of 20  27 of 30, 17 of 20
===========================  ==================  ==================  ==================

The first run of the tile used the unchanged bench. The first run of the top
used the BIST change in its first form, with a whole third BIST, and took
52 s of bench time. The line and branch left out at both levels are the
same as before (``rtl/reach_tile.sv:158`` and the ``else`` of
``rtl/tile_row_select.sv:90``). The tile run took 8 min 45 s and the top run
20 min 12 s, each with four threads.

5. Open
=======

The bench takes 41 s, over the 40 s that the sign-off command asks for. On
the row-bus RTL every run is slower than before (the sweep run 1.2 s against
0.7 s), and the second whole BIST adds about 3.5 s. The remaining survivors
and their reasons are listed in the bench's README. The gate-level runs of
the bench (``gatesim``) were not part of these runs, so the fault paths and
the BIST timing of ``+sram_fault_until_ns`` (4,900 ns against a first BIST
that ends at 4,795 ns) and ``+sram_fault_late_until_ns`` (9,400 ns against
9,070 ns) are not yet seen on the netlists.

Outside CI, ``make lanes`` passed at 32 and 64 lanes (sweeps of 1,280 and 768
cycles, 312 s) and ``make model`` passed its ten cases (183 s).
