======================================
Release bound and overflow at the wrap
======================================

1. Runs
=======

The bench runs below were built with Verilator 5.046 (``--binary
--timing``) from the file lists of ``design.json`` and run outside CI, three
at a time. Run rb-1 is the RTL of commit 8b44d1a and rb-2 the RTL of commit
a670b33, both with the bench of commit a670b33, except that in rb-1 the
count-of-three check of the queued row updates case was still at 8 cycles,
so that its random traffic is judged by the release-bound check alone. Run
tt-2 is the RTL of commit 0cd2fd1, whose trackers keep their own copies of
the acknowledgement port registers, with the bench of commit c0bcfec. Each
took the ``review`` run with seeds 1 to 200 and the ``ordering`` run with
seeds 1 to 100.

2. Release bound
================

The concentrator served the oldest epoch among the heads of its queues, and
every acknowledgement spent a cycle in its queue before the row read. A
count of three or more therefore released in cycle 9, on the bound, and
any update queued ahead of it missed the bound. The concentrator now takes
an acknowledgement from its port register in its own cycle, ranks a closed
epoch whose count reads three or more first, never stores an
acknowledgement that brings an exact count to zero, and drops a queue head
whose epoch is flagged. The release of a count of three now shows in cycle
8, one inside the bound (weft-rco Specification, sections 4.1 and 11).

A first sweep of the ``review`` run over seeds 1 to 500 on the old RTL, with
the bench as it stood, failed on four seeds:

.. code-block:: text

   BENCH FAIL: completion 3185 (segment 0, accepted cycle 13160) released at cycle 13197, 9 cycles after cycle 13188 (acknowledgement of write 3206 at cycle 13188, bound 8)
   BENCH FAIL: completion 3896 (segment 3, accepted cycle 13783) released at cycle 13806, 10 cycles after cycle 13796 (acknowledgement of write 3894 at cycle 13796, bound 8)
   BENCH FAIL: completion 3446 (segment 0, accepted cycle 13359) released at cycle 13412, 18 cycles after cycle 13394 (acknowledgement of write 3460 at cycle 13394, bound 16)

None of them was a miss of the design. The bench's count had two faults,
found by tracing the tracker state of seed 3 of ``resets`` and seed 109 of
``review``, which failed the same way on the new RTL:

* It started the clock at the acknowledgement taken last and gave it 8 or
  16 cycles by that acknowledgement's kind alone. An acknowledgement by
  message taken a few cycles before the last port acknowledgement reaches
  the tracker after it, and its own 16-cycle limit ends later. Seeds 216,
  319 and 473 failed so.
* It left out writes tagged at the completion's own edge, which the
  completion waits for (rule R1). Seed 432 of the old RTL and seed 109 of
  the new one failed so.

The bench now starts the clock at the latest limit over every
acknowledgement that the completion waits for, including those of writes
tagged at its edge. With that count, none of the 300 random runs of rb-1
misses the bound either, so no seed shows the old concentrator's miss. The
queued row updates case of ``review`` shows it instead: its check of the
count of three is now 7 cycles, which the old RTL fails at 8 in 40 of the
case's 129 passes.

.. code-block:: text

   BENCH FAIL: queued row updates at segment 0, turn 0: completion 803 released at cycle 2102, last acknowledgement at cycle 2094

The table gives the worst release latency, in cycles from the last
acknowledgement at a segment port, over each sweep. Releases that a message
acknowledgement bounds are checked but not counted in the worst figure.

=========================  ============  ============  ============
Sweep                      rb-1          rb-2          tt-2
=========================  ============  ============  ============
``review``, seeds 1-200    8, 200 pass   7, 200 pass   7, 200 pass
``ordering``, seeds 1-100  6, 100 pass   6, 100 pass   6, 100 pass
=========================  ============  ============  ============

3. Overflow close at the wrap limit
===================================

Segment 1 was driven to the wrap limit behind one held write, and 65,599
writes with held acknowledgements were then sent into its open epoch. On
the old RTL the overflow close was refused, the counter stopped at 0xFFFF,
and a completion left ahead of the 16 writes still unacknowledged:

.. code-block:: text

   bench: overflow at the wrap limit: 65594 of 65599 writes accepted, header port ready 1, STATUS_1 0100027f
   BENCH FAIL: segment 1 epoch 127 holds more than 65535 writes for index 2
   BENCH FAIL: overflow at the wrap limit: completion 328266 released at cycle 268511 while its write is unacknowledged

With the header port held while the close is refused, the epoch took five
writes past 0xFFF0, and the rest waited at the port until the held write
was acknowledged:

.. code-block:: text

   bench: overflow at the wrap limit: 65525 of 65599 writes accepted, header port ready 0, STATUS_1 0100027f

The ``overflow`` run now takes 25.9 s, and all twelve runs together 32.6 s
of the 40 s budget.

4. Late increment after a link reset
====================================

The new case of ``review`` sends a write to the sibling at ten offsets from
a received link reset. Writes up to offset 3 carried the old generation, so
the flip lies inside the range. A copy of the tracker that keeps the
increment arriving in the flip cycle in the sibling counter hangs in it:

.. code-block:: text

   BENCH FAIL: completion 2684 not released within 300 cycles (cycle 13248)

5. Not checked
==============

The new concentrator path, from the acknowledgement port registers through
the count lookups and the selection to the counter macro's read address,
has not been synthesized or timed. The tracker pipeline model passed with
the new rank (532,325 states in 74 s, and 96,149 states in 22 s for
progress), the same counts as before, so at its size the rank never changed
a choice. The messages model was not rerun, nor were coverage, mutants and the
netlist simulations on the new RTL. The counter's saturation at 0xFFFF
stays out of reach of the bench, now by design. The area cost is an estimate
from the added logic, not a synthesis count: about 20 flip-flops and 1,300
cells per tracker, some 5,000 cells for the four, about 4% of the placed
count of place-8.
