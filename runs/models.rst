=====================================
Protocol models after the link reset
=====================================

1. Runs
=======

The runs below used rumur 2025.02.02 (Debian package ``rumur``) and
``cc -O2 -mcx16`` (GCC 12.4.0) on two threads, on a machine shared with a
layout run. Memory is the largest resident size of each verifier. For
``messages_completions``, ``messages_resets`` and ``messages_resets3`` it
was taken from a second run of md-1's verifiers, which gave the same state
counts, and for the other runs it was sampled every 3 s.

* Run md-1 is ``make model MODEL_BUILD=build/model MODEL_THREADS=2`` on
  commit 7d47f8b.
* Run md-2 is the tracker pipeline model of commit 7d47f8b with two
  destinations (``DESTS`` 2) and its 3-bit count and seven writes, run
  outside ``make model``.
* Run md-3 is the messages model of commit 729213f with one setting
  changed in each run, outside ``make model``.
* Run md-4 repeats rows 2 to 11 of the counterexample table in the model
  notes on the models of commit 7d47f8b, each with its setting and the
  settings of its ``make model`` run, outside ``make model``.

2. Results
==========

Every run of md-1 gave no error, every cover was reached, and the target
ended with status 0 after 798 s, compilation included. The table gives the
figures of each run.

======================  ===========  ============  ========  ===========
Run                     States       Rules fired   Time (s)  Memory (MB)
======================  ===========  ============  ========  ===========
messages                2,380,853    7,746,535     49        146
messages_completions    456,147      1,351,956     9         32
messages_resets         2,471,674    8,214,177     52        150
messages_resets3        33,978,280   126,221,975   242       1,646
tracker_pipeline        2,342,788    33,350,088    295       128
tracker_counts          532,325      3,911,954     63        35
tracker_progress        234,758      2,839,371     54        16
======================  ===========  ============  ========  ===========

Run md-2 was stopped after 1,571 s, with 13.0 million states explored,
8.5 million in the queues and 1.0 GB resident. Its queues were still
growing, so the model with the 3-bit count runs one destination, and
``tracker_counts`` keeps two with a 2-bit count.

3. Counterexamples
==================

Each run of md-3 failed as the table gives. The failures are rows 1, 12
and 13 of the counterexample table in the model notes.

=================================  ================  =============================  ==========  ========
Setting                            Settings of       Failure                        States      Time (s)
=================================  ================  =============================  ==========  ========
``CLEAR_AT_QUIET_END`` false       messages          ``completions released`` and   3,330,603   114
                                                     ``counts drain`` violated
``DONE_WAITS_FOR_ANNOUNCE`` false  messages_resets   first message, on the sibling  298         under 1
``SIBLING_WRITES_RETURN`` true     messages          stale acknowledgement counted  118,068     under 1
=================================  ================  =============================  ==========  ========

``DONE_WAITS_FOR_ANNOUNCE`` false also ran with the settings of
``messages``, whose one reset cannot reach the case, and gave no error
after 3,276,875 states in 83 s.

4. Earlier counterexamples again
================================

Every setting of run md-4 fails again except row 6, as the table gives. Row
6 gives no error at three resets and fails with four. Row 11 now fails on a
stale acknowledgement in the same way as row 13, because the count of the
write tagged while the link is quiet is cleared when the quiet state ends.
Row 6 also ran at three resets with ``DONE_WAITS_FOR_ANNOUNCE`` false and
both first-message assertions taken out, and gave no error after
40,476,161 states in 270 s, so the new done rule is not what keeps it from
failing at three resets.

==  ===============================  ===================  ==========================  ========
#   Settings of                      Failure              States                      Time (s)
==  ===============================  ===================  ==========================  ========
2   messages                         stale                5,767                       under 1
                                     acknowledgement
3   messages                         stale segment-port   4,121                       under 1
                                     acknowledgement
4   messages_resets3                 stale                8,386,245                   38
                                     acknowledgement
5   messages_resets3                 stale                20,678,512                  107
                                     acknowledgement
6   messages_resets3                 none                 20,396,307                  120
6   messages_resets3, ``RESETS`` 4   stale                9,953,382                   60
                                     acknowledgement
7   tracker_pipeline                 ``order``            10                          under 1
7   tracker_counts                   ``order``            15                          under 1
8   tracker_pipeline                 two writes on one    983,911                     60
                                     port
8   tracker_counts                   ``data``             411,712                     32
9   messages                         stale                38,981                      1
                                     acknowledgement
10  messages                         stale                84,277                      under 1
                                     acknowledgement
11  messages                         stale                13,656                      under 1
                                     acknowledgement
==  ===============================  ===================  ==========================  ========

5. Writes from the sibling dropped
==================================

The messages model of commit 7c6ca3b drops any write from the sibling at
the die-link port and returns its foreign tag like an acknowledgement's,
as the RTL of commit 1edf495 does for one that misses every window. The
runs used the tools of section 1 on a shared machine.

* Run md-5 is ``make model MODEL_BUILD=build/model MODEL_THREADS=2`` on
  commit 7c6ca3b. Memory was sampled every 3 s, and for
  ``messages_resets`` it was taken from a second run of its verifier,
  which gave the same state count.
* Run md-6 is the messages model of commit 7c6ca3b with one of the two new
  settings changed in each run, outside ``make model``, on one thread.

Every run of md-5 gave no error, every cover was reached, and the target
ended with status 0 after 965.8 s, compilation included. The tracker runs
have the state counts of md-1. The table compares the messages runs with
md-1.

======================  ===========  ===========  ========  ========  ===========
Run                     States md-1  States md-5  md-1 (s)  md-5 (s)  md-5 (MB)
======================  ===========  ===========  ========  ========  ===========
messages                2,380,853    3,009,984    49        66        175
messages_completions    456,147      550,332      9         13        36
messages_resets         2,471,674    3,434,425    52        74        245
messages_resets3        33,978,280   46,630,658   242       349       2,065
tracker_pipeline        2,342,788    2,342,788    295       304       128
tracker_counts          532,325      532,325      63        68        35
tracker_progress        234,758      234,758      54        59        16
======================  ===========  ===========  ========  ========  ===========

.. code-block:: text

   model: messages_resets3
   	46630658 states, 175551485 rules fired in 349s.

Each run of md-6 failed as the table gives. The failures are rows 13 and
14 of the counterexample table in the model notes.

===============================  ===================================  ==========  ========
Setting                          Failure                              States      Time (s)
===============================  ===================================  ==========  ========
``DROP_RETURNS_TAG`` false       ``counts drain`` violated            2,627,346   80
``DONE_WAITS_FOR_DROP`` false    stale acknowledgement counted by     287,575     3
                                 the sibling
===============================  ===================================  ==========  ========

.. code-block:: text

   liveness property "counts drain" violated:
   Assertion failed: done.m:831.7-62: sibling counts a stale acknowledgement

In the second run the sibling's write is dropped, a core reset of the
sibling follows, and this die's reply and done leave ahead of the write's
foreign tag. The done ends the sibling's quiet state, and the tag then
carries the generation that the core reset brought back. The earlier
setting ``SIBLING_WRITES_RETURN`` of md-3 is gone with its rule, and row 13
of the model notes now holds the first of the two new settings.

``messages_resets3`` now takes 349 s, past the five minutes that the runs
were sized for, and the whole target 966 s. Neither failing setting was
run with more than one reset.

6. Three resets without dropped writes
======================================

``messages_resets3`` took 349 s in md-5, past the five minutes that a
model run must stay under. Commit 0290c45 guards the drop rule of the
messages model with the constant ``DROP_SIBLING_WRITES``, which the
derivation of ``messages_resets3`` sets false. Dropped writes and their
returned tags stay in ``messages`` with one reset and in
``messages_resets`` with two, and counterexamples 13 and 14 of the model
notes fail with one reset. No run now takes a dropped write through a third
reset.

Run md-7 is ``make model MODEL_BUILD=build/md-7 MODEL_THREADS=2`` on
commit 0290c45, from an empty build folder, on the shared machine of
section 1. Memory was sampled every 3 s.

Every run of md-7 gave no error, every cover was reached, and the target
ended with status 0 after 866.0 s, compilation included, against 965.8 s
in md-5. ``messages_resets3`` has the 33,978,280 states of md-1 again, so
the drop rule made the whole of its growth in md-5. The other runs have the
state counts of md-5. The table compares the two runs.

======================  ===========  ===========  ========  ========  ===========
Run                     States md-5  States md-7  md-5 (s)  md-7 (s)  md-7 (MB)
======================  ===========  ===========  ========  ========  ===========
messages                3,009,984    3,009,984    66        67        175
messages_completions    550,332      550,332      13        12        36
messages_resets         3,434,425    3,434,425    74        78        232
messages_resets3        46,630,658   33,978,280   349       255       1,648
tracker_pipeline        2,342,788    2,342,788    304       298       129
tracker_counts          532,325      532,325      68        67        35
tracker_progress        234,758      234,758      59        60        16
======================  ===========  ===========  ========  ========  ===========

.. code-block:: text

   model: messages_resets3
   	33978280 states, 126221975 rules fired in 255s.
   model: tracker_pipeline
   	2342788 states, 33350088 rules fired in 298s.

``tracker_pipeline`` ends 2 s under five minutes in md-7 and took 304 s in
md-5, so on a loaded machine it can pass the limit. It was not cut here.
The whole target still takes over ten minutes. Dropped writes with three
resets are not checked.
