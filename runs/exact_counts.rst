==============================================
Exact counts to six, review row E10
==============================================

1. Runs
=======

The bench runs below were built with Verilator 5.046 from the file lists
of ``design.json``. Runs ex-1 and ex-0 are ``signoff run
signoff/weft_rco.toml --only lock,design,bench -j 3`` on commit 1f0e5f6
and on commit d6fef95, before the change. Run ex-2 repeats the bench
binaries of ex-0 and ex-1 with seeds 2 to 8 of ``review`` and seeds 1 to
30 of ``ordering``. Runs ex-3 and ex-4 were built outside sign-off with
``-O0``. Run ex-3 is a copy of the bench whose case of epochs acknowledged
together runs counts of 6 to 12 writes, on the tracker of commits 1653f40
and 8ec41bf. Run ex-4 is the bench of commit 1f0e5f6 on the tracker of
commit 1653f40. Run ex-5 is sign-off's bench on commit 48b3cd3, whose
tracker forms the kept-entry term of the port hold ahead of the rank, with
the seeds of ex-2 on its binary.

2. Case figures
===============

The table gives the worst release after the last acknowledgement in the
review run's case of epochs acknowledged together, over the four first
ports. The bound is 8 cycles.

==============  ========  ========  ========  ========
Epochs          3 writes  4 writes  7 writes  10 writes
==============  ========  ========  ========  ========
2, ex-0         8         6         none      none
3, ex-0         10        6         none      none
4, ex-0         13        6         none      none
2 to 4, ex-1    6         6         6         6
==============  ========  ========  ========  ========

Commit 171a1ea widened the count to three bits alone. Its review run gave
9 cycles for four epochs of three writes and 12 for four of four, because
a row load that missed the entries still queued raised an exact count, and
the flag then waited for a non-urgent update. From that commit on, a load
only lowers the count. Run ``config`` then read 13 in ERRORS[23:16] where
its underflow case sent 9, because an acknowledgement without a count for
an empty counter lowered the exact count of its epoch, and a later real
acknowledgement found the count at zero. Commit 1653f40 lets a load after
an underflow raise the count, and ``config`` passed.

In ex-3 on commit 1653f40, four epochs of 7 and of 10 writes were released
11 cycles after their last acknowledgement at every first port, and every
other case within 6. A single stored entry of a count of seven or more did
not hold the ports, so the next acknowledgements of its epoch arrived
before its row load. On commit 8ec41bf every case of two to four epochs of
6 to 12 writes came within 6 cycles. In ex-4 the bench's case failed in
the same way, with 32 late releases, all in the eight rounds of four
epochs of seven and ten writes, at 11 cycles.

3. Bench
========

============  =====================================  =====================================
Run           ex-0, commit d6fef95                   ex-1, commit 1f0e5f6
============  =====================================  =====================================
Result        15 of 17 items (``limits``,            16 of 18 items (``limits``, and the
              ``review``)                            pending row of ``review`` to remove)
Simulation    19.7 s over the twelve runs            19.5 s over the twelve runs
Review        4.5 s, worst release 13 cycles         4.4 s, 193 watched completions, worst
                                                     6 cycles
============  =====================================  =====================================

In ex-2, ``review`` failed with every seed on ex-0's binary, at a worst
release of 13 cycles, and passed with every seed on ex-1's, at 6. Of the
30 ``ordering`` seeds, ex-1's binary passed all, with a worst measured
release of 6 cycles, and ex-0's failed seed 24 alone, reading 1 in
ERRORS[23:16] where 0 was expected. That failure was not traced.

Run ex-5 passed 16 of 17 items, with ``limits`` open as before, and every
seed of ``review`` and ``ordering`` passed with a worst release of 6
cycles. The twelve runs took 32.3 s on a machine at a load of about 9.
Run alone at that load, ``review`` took 7.3 s on ex-0's binary and 7.5 s
on ex-5's.

4. Size
=======

The tracker was not synthesized with the kit. As a comparison only, the
tracker of commits d6fef95 and 48b3cd3 was read with Yosys 0.69 and the
slang front end and mapped to generic gates (``synth -flatten``), with the
clock gate and the register file as black boxes.

===============  =============  ======================
Tracker          Generic cells  Of which reset flops
===============  =============  ======================
d6fef95          22,412         256 set to one
48b3cd3          30,063         384 set to one
===============  =============  ======================

Each tracker gains 128 count flops, and most of the other 7,500 cells are
the per-epoch decrement of the count array and the four more look-ups.
