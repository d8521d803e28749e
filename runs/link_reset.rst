=====================================
Link-reset handshake and ordering
=====================================

1. Runs
=======

The bench runs below were built with Verilator 5.046 (``--binary
--timing``) from the file lists of ``design.json`` and run outside CI, one
at a time. Run lr-1 is the RTL of commit 4a10d7d with the bench of commit
92d4cf8. Run lr-2 is ``signoff run signoff/weft_rco.toml --only
lock,design,bench`` on commit 65d98e3. Run lr-3 is the bench of lr-2 with
seeds 1 to 40 of ``resets`` and ``reset_lengths``, seeds 1 to 20 of
``ordering``, seeds 1 to 3 of ``stale_acks`` and seeds 2 and 3 of
``review``.

2. Cases on the earlier RTL
===========================

Each new case fails in lr-1. The table gives the case, its run and the
first failing line of seed 1.

===================================  ==========  ==============================================
Case                                 Run         First failure in lr-1
===================================  ==========  ==============================================
d2d reset behind sibling reset       resets      reply first after the reset, offsets 0 to 2
                                                 (cycles 2791, 2817, 2844)
done behind own link reset           resets      done first after the reset (cycle 2826)
sibling write returned               resets      no done by cycle 3831, and none after the
                                                 core reset by cycle 4468
DIE_LINK moved                       resets      no reply within 1000 cycles (cycle 5596)
sibling write across link reset      stale_acks  completions released at cycles 4566 and 4932,
                                                 writes acknowledged at 4802 and 5271
link reset, late increment           review      completions 887 and 902, and those of every
                                                 offset, released ahead of their writes
===================================  ==========  ==============================================

The ordering check of the model, which no longer exempts a write to the
sibling across a link event, also fails lr-1 in the random traffic of both
``resets`` seeds and in the mid-traffic ``clk_d2d`` reset of ``review``:

.. code-block:: text

   BENCH FAIL: completion 2301 (segment 0, accepted cycle 2158) released at cycle 2187, not after write 2304 acknowledged at cycle 2214
   BENCH FAIL: completion 5278 (segment 2, accepted cycle 15686) released at cycle 15753, not after write 5311 acknowledged at cycle 15798

3. Results
==========

In lr-2 both ``resets`` seeds pass. ``limits`` and ``review`` fail as
before, on review rows E3 and E9 alone, and every other run passes. The
table gives the simulation time of each run.

========================  ==========  ========================
Run                       Seconds     Result
========================  ==========  ========================
workload                  0.133       pass
review                    4.039       fails, review row E9
resets, seed 1            0.168       pass
resets, seed 3            0.167       pass
reset_lengths, seed 2     0.349       pass
reset_lengths, seed 3     0.381       pass
limits                    0.424       fails, review row E3
overflow                  8.028       pass
config                    0.158       pass
stale_acks                0.138       pass
ordering, seed 4          0.216       pass
ordering, seed 5          0.178       pass
total                     14.379
========================  ==========  ========================

In lr-3 every seed of ``resets``, ``reset_lengths``, ``ordering`` and
``stale_acks`` passes. Both ``review`` seeds fail only on the four
completions of the back-to-back messages case (review row E9).
