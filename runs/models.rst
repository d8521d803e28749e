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
