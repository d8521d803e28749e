===========================
Clock tree stage on place-8
===========================

1. Runs
=======

``flow/cts.tcl`` builds the trunk from the root mux at the notch corner to
one tap in each quadrant of the L, lets the tree builder balance everything
below the taps, hangs the regfile clock gates back on the register tree at
their scheduled offsets, reads the source SDC again and repairs setup, then
hold, with both corners loaded and a hold margin of 20 ps. It ran end to
end once on the trial database of place-3 (run cts-0, figures in
``doc/skew_schedule.rst``). On place-8 it ran twice on 8 threads.

The table gives what each run on place-8 reached.

==========================  ===============================  =====================================
Step                        cts-1                            cts-2
==========================  ===============================  =====================================
setup repair scope          all failing endpoints            worst 5% (``TNS_END_PERCENT=5``)
setup at SS, start          -132.9 ps, 3,546 endpoints       -132.9 ps, 3,546 endpoints
setup at SS, last seen      -29.8 ps after 181 iterations    +0.2 ps on the repaired 5% after 816
                            (40 min), stopped                iterations (75 min), 313 resized, 21
                                                             buffers inserted
hold at FF, start           not reached                      -85.0 ps, 29,170 endpoints
hold at FF, last seen       not reached                      -21.6 ps after 18,560 iterations
                                                             (60 min, +6.7% area), stopped
==========================  ===============================  =====================================

The taps stood at (72.0, 71.9), (181.9, 64.5) and (66.9, 177.7) um with
2,099, 1,830 and 1,895 sinks (register clock pins and gates). The southwest
branch's mean latency was 397 ps before repair, above the 350 ps limit for
insertion delay.

.. code-block:: text

   tap sw at 72.0 71.9 um, 2099 sinks
   balance clock_tap_sw   mean  398.3 ps  worst gate   30.5 ps off  moved 15
   [INFO RSZ-0094] Found 3546 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 177 out of 3546 (5.00%) violating endpoints...
       final |  4 | 313 | 21 | 0 | 9 | +0.0% |  0.180 | -9084.3 | 0.0 | 0 | u_hold_queue0/cpl_rel_handle\[2\]$_DFFE_PP_/D
   [INFO RSZ-0046] Found 29170 endpoints with hold violations.

2. Causes
=========

Setup repair in OpenROAD works endpoint by endpoint, and with all 3,546
failing endpoints in scope cts-1 made about five repairs a minute, so it
was stopped. Cts-2 limits the scope to the worst 5%, which reached zero on
that set; the start-point TNS of -9,084 ps shows that the other endpoints
were left with small negative slack.

Hold at FF fails on 29,170 endpoints, most of them scan inputs, where a
flop's QN drives the next flop's SI over a short wire. Their repair is the
bulk of the stage's time.

3. Next
=======

Mend the scan inputs' hold more cheaply than one endpoint at a time, for
example with a delay cell on each chain link at stitching, and measure the
hold-buffer share against the 8% limit. Bring the southwest branch's
insertion delay under 350 ps, which the 246 um die makes harder than the
221 um trial. None of the clock, Gray-pointer or hold-buffer checks has
run on place-8's tree.
