===================================
Clock tree stage on place-8 and -9
===================================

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

4. Runs on place-9
==================

Place-9 is place-8's flow rerun after the scan ports got their function
delays (commit 412f926) and the flow SDC its fix (commit fd0a53d); its taps
got the same 2,099, 1,830 and 1,895 sinks. Two changes to ``flow/cts.tcl``
came from a trial on place-8's built tree (trial databases outside the
flow, not kept):

* The latencies there, mean of early and late at SS, were 245.6 to 330.7 ps
  (mean 282.6), 269.3 to 294.5 ps between the taps' means. The worst setup
  path, -132.9 ps from ``u_ingress3/beat_count[2]`` to
  ``u_switch/g_egress[2].hdr_out[65]``, was launched at 325.8 ps behind six
  of the builder's delay buffers in the northwest tap and captured at
  233.8 ps behind a southwest clock gate. The new balancing step
  (``doc/skew_schedule.rst``, section 1) took the trial's worst setup to
  -100.6 ps and its latencies to 238.6 to 346.1 ps, and raised the hold
  endpoints under 10 ps at FF from 12,074 to 14,050.
* A hold margin of 10 ps (``flow/config.mk``), and caps on both repairs.

================================  ==========================================
Step                              cts-3 (place-9, 8 threads)
================================  ==========================================
balancing                         4 rounds, worst unit 67.4 -> 42.0 ps off,
                                  29 idle delay buffers removed
setup at SS, start                -108.5 ps, 3,082 endpoints, TNS -84.9 ns
setup at SS, end                  +0.07 ps on the repaired 5% after 300
                                  iterations (23 min); start-point TNS
                                  -9.1 ns over the rest
hold at FF, start                 -136.9 ps, 23,514 endpoints, TNS -221.8 ns
hold at FF, last seen             -87.3 ps, TNS -12.3 ns after 19,250
                                  iterations (+6.6% area), stopped
================================  ==========================================

Hold repair in cts-3 reached a total of -14.7 ns after 8,230 iterations
(+2.2% area) and then gained nothing in 11,000 more while area grew, with
its worst endpoint fixed at ``u_hold_queue1/g_entry[10].half_a[28]/SI``
(-87.3 ps). It was stopped, and run cts-4 caps setup repair at 200
iterations and hold repair at 8,000.

Run cts-4 repeated cts-3 exactly up to hold repair (same balancing and
setup figures) with caps of 200 setup and 8,000 hold iterations; the hold
cap did not stop the resizer (12,760 iterations seen, total -12.4 ns, +4.0%
area), and the run was stopped.

Run cts-5 (three balancing rounds, setup cap 120 iterations, hold repair
stopped at 5% of the instances in buffers) ended and wrote ``4_cts.odb``
and ``4_cts_setup.odb``. Its own report, with placement parasitics and
clock wires estimated on M5, both corners loaded:

.. code-block:: text

   balance clock_tap_sw   mean  411.1 ps  worst unit   46.0 ps off  moved 97 of 223
   removed 32 idle clock buffers
   Took 1421 seconds: repair_timing ... -setup -max_iterations 120
   [ERROR RSZ-0060] Max buffer count reached.
   hold repair stopped: RSZ-0060
   Clock tree at SS (mean of early and late arrival)
     clk_core all  registers  26420  insertion  240.6 to  335.2 ps  skew  94.6 ps
     clk_core sw   registers  11269  insertion  262.0 to  333.9 ps  skew  71.9 ps
     clk_core se   registers   7481  insertion  240.6 to  335.2 ps  skew  94.6 ps
     clk_core nw   registers   7670  insertion  271.4 to  316.0 ps  skew  44.5 ps
     clk_d2d  all  registers   1017  insertion  217.7 to  235.1 ps  skew  17.4 ps
     clk_core register clock pin slew at most  54.1 ps
   Clock buffers and trunk cells  4144
   Setup at SS   wns     0.0 ps  tns        0.0 ps  failing 0  (before repair -100.4, -89783.4, 2727)
   Hold at FF    wns   -26.9 ps  tns     -785.8 ps  failing 74  (before repair -72.8, -289183.4, 16510)
   Hold buffers  9487

The setup repair ran 232 iterations (the cap of 120 did not bind in the
form given) and 24 minutes. The ``clk_core`` skew of 94.6 ps (southeast tap)
is over the 80 ps limit, and 9,487 hold buffers were inserted, whose area
share has not been measured. The tracker regfiles came out 25.8 to 59.3 ps
early against the scheduled 50 ps, and the hold-queue regfiles -17.7 to
6.3 ps. These are stage figures, not sign-off's.

5. Next
=======

Global route of cts-5 started at that landing. cts-6 repeated cts-5 on a
new machine; its global and detailed routes, the final database, the own
checks and the sign-off run so-1 are in the route and sign-off records.

6. cts-7: the tree stage of commit 432ad66
==========================================

On the machine of the route record's grt-9 runs, ``make global-route``
reran the tree stage on place-10 with the trunk rule at minimum width and
twice the spacing, and with the trunk and tap nets named apart from their
buffers (``clock_trunk_net_sw`` and so on). The stage took 40 minutes.
Its own report, with placement parasitics and clock wires estimated on M5,
both corners loaded:

.. code-block:: text

   balance clock_tap_net_sw mean  405.9 ps  worst unit   65.3 ps off  moved 125 of 223
   balance clock_tap_net_sw mean  413.2 ps  worst unit   47.4 ps off  moved 94 of 223
   balance clock_tap_net_sw mean  416.6 ps  worst unit   40.1 ps off  moved 92 of 223
   removed 34 idle clock buffers
   Clock tree at SS (mean of early and late arrival)
     clk_core all  registers  26420  insertion  265.2 to  328.6 ps  skew  63.4 ps
     clk_core sw   registers  11269  insertion  277.3 to  323.1 ps  skew  45.8 ps
     clk_core se   registers   7481  insertion  265.2 to  328.6 ps  skew  63.4 ps
     clk_core nw   registers   7670  insertion  277.8 to  322.4 ps  skew  44.5 ps
     clk_d2d  all  registers   1017  insertion  217.7 to  235.1 ps  skew  17.4 ps
   Clock buffers and trunk cells  4142
   Setup at SS   wns     0.0 ps  tns        0.0 ps  failing 0  (before repair -93.6, -81702.4, 3082)
   Hold at FF    wns    -3.0 ps  tns       -9.1 ps  failing 3  (before repair -85.7, -210416.7, 13260)
   Hold buffers  7168

The tracker regfiles came out 21.9 to 52.7 ps early against the scheduled
50 ps. The rule's width does not enter this estimate, but the balancing
ran differently from cts-6 from its first round (mean 405.9 against
397.0 ps, 125 against 135 units moved). The names are the only input that
changed for this estimate, so the builder's result most likely follows
them through the order it visits nets in; this was not traced. The stage's skew fell
from 94.6 to 63.4 ps and its hold buffers from 9,487 to 7,168; the same
estimate gave 94.6 ps for cts-6, whose routed skew was 146.9 ps, so the
routed figure of cts-7 is not known. Its global route is grt-12 in the
route record.

8. Tracker regfile clocks to the skew schedule (sk-base, sk-land, cts-sk1)
==========================================================================

The skew schedule gave -50 ps on the tracker regfiles' read and write
clocks, while cts-15 built them 12.9 to 30.1 ps early at the tree stage
and own-5 measured them 32.8 and 32.3 ps early on the routed block. The
schedule now gives -20 ps on the read clocks and -30 ps on the write
clocks, each pin within 10 ps (weft-rco Specification, section 15.2).
The read offset moves toward the midpoint between the row read (27.7 ps
of setup at SS on so-5, at 32.8 ps early) and the read address, which
met setup there with the block at +0.6 ps and missed it by 29.9 ps on
drt-16 at 39.7 ps early. The write offset stays near what the tree
built, where so-5 had 8.9 ps of hold on the write port at FF and 69.0 ps
of setup at SS.

All runs started from ``make place`` in the worktree of branch
``fix-skew``, with the RTL and flow of place-15 and rel-1, at 8 threads
unless noted. The placed database was not compared with place-15 by
checksum, but the tree of sk-base repeats cts-15's figures to 0.1 ps.

Probe sk-base ran ``flow/cts.tcl`` of commit 4a10d7d up to the far-sink
buffers and their legalization (4 threads). It repeats cts-15's tree:
``clk_core`` 261.4 to 308.9 ps, skew 47.4 ps, trackers 12.9 to 30.1 ps
early against the scheduled 50 ps, hold-queue regfiles -7.9 to 9.3 ps.
Its balancing left the worst regfile gate 34.9 ps off after three rounds.
Within 30 um of the tracker gates the tree's nets differ in arrival by up
to about 50 ps (tracker 1: 269.6, 323.0 and 342.5 ps, late arrivals in
the stage's own measure), so hanging on an existing net cannot land a
pin within 10 ps.

Probe sk-land loaded sk-base's tree and ran a landing step for every
regfile gate: a gate more than 4 ps off its aim gets tree buffers in front
of its clock pin, placed at the gate, or is hung again one buffer early and
trimmed in the next round (five rounds). The tracker pins came 16.4 to
21.1 ps early on the read clocks and 25.4 to 32.7 ps on the write clocks,
within 4.6 ps of the schedule by the stage's measure. Landing the
hold-queue gates too moved them to -16.7 to 2.3 ps, and ``clk_core`` read
263.1 to 320.9 ps with 57.8 ps of skew (sk-base: 261.4 to 308.9 ps, 47.4
ps). The hold-queue gates have no offset and were balanced already, so
the step now acts on the gates of scheduled offsets only; which of the
moves raised the skew was not traced.

Run cts-sk1 was ``make cts`` with that step for the tracker gates only. Its
landing rounds left the worst tracker pin 19.0, 24.0, 55.2 and 33.9 ps off
its aim by the stage's measure, the re-hung gates landing far from their
aim. Setup repair went from -123.0 ps over 2,753 endpoints to -30.4 ps
(cts-15: -121.9 over 2,630 to -34.0), and hold repair stopped at its cap of
7,842 buffers at +3.1 ps at FF. ``flow/cts.tcl`` was edited while the run
was in its repair, and OpenROAD reads its script as it goes, so the
stage's end report stopped on an incomplete command after ``4_cts.odb``
was written. The clock figures come from the own clock check on that
database instead (placement estimate with the kit's clock wire RC):

=========================  ======================  ======================
Own clock check            sk-base (cts-15 tree)   cts-sk1
=========================  ======================  ======================
skew outside offsets       85.3 ps                 124.1 ps
latest clock pin           402.0 ps                410.8 ps
tracker read pins          -41.3 to +11.8 ps       -36.6 to +64.0 ps
tracker write pins         -40.9 to +12.2 ps       -32.6 to +64.9 ps
=========================  ======================  ======================

The check's estimate reads far later than the routed tree (own-5 on
cts-15's routed block: 332.4 ps and 64.2 ps), but it ranks the two trees
the same way: the landing step moved tracker pins onto distant nets whose
wires the stage's M5 estimate underrates. It is therefore not in
``flow/cts.tcl``; the script only aims at the new schedule, by pin. No
tree of this session meets the 10 ps tolerance, and the offsets of the
rebuild are listed as a miss in ``signoff/pending`` until measured.
