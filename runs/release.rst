================================================
Release run rel-1 (make signoff, clean checkout)
================================================

Release 1.0 rests on one ``make signoff`` from a clean checkout. Run rel-1
is that run on commit 5fb51a7, in a fresh clone whose ``build/`` began
empty, on the 15-core machine with the swap file of the closure work. It
started at 01:14 UTC on 26 December beside other work: a
sign-off run (so-5) until 02:40, bench and placement runs of three
branches, a hand-off build and probes of synthesis. The thread counts are
the flow's pinned ones.

1. Stages
=========

The table gives each stage's wall time and peak resident size, from
``scripts/stage_times.py`` on the run's logs, with the figures of the
closure build (drt-17, eco-12) beside them. The last column compares the
stage's database with that of the closure build by checksum.

=============================  =========  =======  ===========  ==========
Stage                          rel-1      Peak     Closure      Database
=============================  =========  =======  ===========  ==========
Synthesis                      7.0 min    1.0 GB   8 min        (1)
Floorplan                      1.3 min    1.7 GB               identical
Placement                      13.0 min   2.9 GB   15 min       identical
Clock tree                     39.4 min   4.8 GB   41 min       identical
Global route                   14.8 min   5.4 GB   16 min       identical
Global-route repair            89.5 min   5.5 GB   97 min       identical
Detailed route and fill        105.6 min  46.6 GB  95 min       identical
ECO stage                      18.9 min   5.9 GB   19 min       identical
Final stage and GDS            7 min               9 min        (2)
=============================  =========  =======  ===========  ==========

(1) The synthesized netlist differs from the closure build's file, while
the floorplan database made from it is identical.

(2) The final database and netlist are identical to those that so-5
judged and ho-5 handed off (checksums bb3fe30eafe75ba155f7dd63b9d7a132
and 767720f906587e868ecc0ac2103e51ea). The GDS differs in its bytes, and
no comparison of its shapes was run.

Detailed routing ended without a violation after the same iterations as
drt-17 (71,981, 16,550 and 14,008 violations after the first three), with
a peak resident size of 47.7 GB and up to 6 GiB of the swap file in use.
It took 10 minutes more than drt-17, with three bench sessions and two
synthesis trials beside it.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 11:46:51, elapsed time = 01:35:58, memory = 41222.41 (MB), peak = 47710.71 (MB)
   caae42c5bc77fd3cbc63fb6351b2234d  rel-1 routed.odb
   caae42c5bc77fd3cbc63fb6351b2234d  drt-17 routed.odb

The ECO stage made the same 410 swaps as eco-12, and its database is the
one that so-5 judged (checksum d95203d60be8e3825227703c1f08f7fe of the
routed database after the swaps). The final stage ended at 06:13.

2. Not yet run
==============

The sign-off step started at 06:13 and was stopped a minute later,
together with the own checks. Its lock check printed N/A with nothing to
compare, because the clean clone lies outside the folder that holds the
locked limits, so its verdict could not have served the release. The stages are stamped by content, so ``make
signoff`` in a checkout beside the lock, with ``build/`` linked to this
run's build folder, resumes at the sign-off step. Every commit after
5fb51a7 up to this record changed documents, run records, the bench and
``signoff/pending`` only, none of them an input of a flow stage, so the
sign-off step then judges the checked-out commit on this run's layout.
