====================================
Rebuild at window depth 8 (trial)
====================================

This record follows the trial rebuild that takes every physical fix of the
closure work ahead of the function fixes. It starts from synthesis of the
RTL of commit 32be507 (window depth 8, egress port registers on the free
clock) and is judged at placement, tree and global route before any
detailed route.

Synthesis (synth-10)
====================

``make synth`` with ``FLOW_DIR=build/trial``: 124,947 standard cells,
25,261 flops and 12 regfiles, against 130,049 cells and 27,673 flops in
synth-9 at depth 16. The hold queues lost 2,213 cells each, and the switch
gained 3,687 cells for the load-enable muxes of its egress port registers.
The specification's section 2 gives the cells and flops of each group
beside the plan's budget.

Outline and grid (place-11, place-12)
=====================================

At 53% of the L the new size needs a core square of 235.8 um, so the die
is 240 um with the core at 2.16 to 237.84 um. The own utilization check on
the floorplan of place-11 read:

.. code-block:: text

   PASS start_utilization  53.1% of the L (plan 53%), 19101 um2 of cells and 2996 um2 of regfiles in 41628 um2

The second M8 and M9 strap of each pair, which the ECO stage added by
script in drt-12, is now drawn by ``flow/pdn.tcl`` with a second stripe
pattern on each layer. The floorplan of place-11 holds 12 VSS and 11 VDD
M9 straps (the twelfth VDD strap would fall outside the core) and 24 VSS and
23 VDD M8 straps, at the positions of the ECO script. The feed points of
the drop check are written by ``scripts/feed_points.py`` from the outline,
with VSS on the same rows as VDD. Sign-off's drop check on drt-12's final
database (straps added by the ECO stage) with these feed points, in a run
of its own (``--only parasitics,drc,routing,ir,antenna``, run p12):

.. code-block:: text

   VDD  Worstcase IR drop: 1.96e-02 V   Percentage drop  : 2.80 %
   VSS  Worstcase IR drop: 1.17e-02 V   Percentage drop  : 1.68 %

so both rails are inside 3% (so-2 on drt-11: 3.16% and 7.01%).

Checks on drt-12 (p12)
======================

Run p12 judged drt-12's final database (cts-7's trunk rule at the minimum
width, straps of the ECO script) with ``--only
parasitics,drc,routing,ir,antenna``. The deck and the routing check found
nothing on the trunk or the new straps, so the four W.3 and AUX.3 rows and
the Rect Only row left ``signoff/pending``:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 1289 s
   FAIL  routing      6 of 7 items passed, 2716 s
           fail pending/rules/Rect_Only/M5: nothing fails under the pending row ...: remove the row
   FAIL  drc          3 of 7 items passed, 3328 s
           fail pending/rule/M4.W.3: nothing fails under the pending row ...: remove the row
           (M5.AUX.3, M5.W.3 and M6.W.3 the same)
           note: the deck ran on 125 of the die's 625 windows; --seed draws others

The deck samples 125 of 625 windows, so a marker outside them is not
excluded. The own clock check on the same database with p12's SS
parasitics read 130.5 ps of skew and 403.4 ps of insertion (drt-11:
146.9 and 409.0 ps), latest again in the switch
(``u_switch/g_input[0].g_read[3].stored[67]``).

Clock wires: estimate, global route and extraction
==================================================

``scripts/clock_wire_rc.tcl`` sums the clock nets' wire capacitance and
the spread of the ``clk_core`` register clock arrivals at SS under three
parasitics of the same tree (drt-11's, cts-6): the tree stage's estimate
(``set_wire_rc -clock -layer M5``, placement), global route, and sign-off's
extraction of the routed block.

==========================  ========  ===========  =============  ========
Parasitics                  Wire fF   Latest ps    Earliest ps    Spread
==========================  ========  ===========  =============  ========
estimate, M5                15,221.5  363.7        252.3          111.4
estimate, twice M5's R      15,412.2  409.4        276.9          132.5
global route (drt-11)       17,376.1  416.8        257.6          159.2
extraction, so-2 SS.spef    15,895.0  409.0        251.8          157.2
==========================  ========  ===========  =============  ========

The extraction agrees with global route within 12 ps at 95% of the
registers, and the total wire agrees with the estimate within 5%. The
miss lies in a few nets. The twelve nets with the largest excess all sit in
the switch, where a two-pin net that the estimate gives 3.2 fF carries
18.8 fF. Its global-route guides run 40 um north and back again on M5 to
M7. A uniform resistance factor on the estimate moves the latest register
but not the spread, so no layer setting of the estimate can make it true.
The detours come from global route's overflow iterations.

Where global route overflows
============================

``scripts/congestion_map.py`` sums the overflow of each congestion report
in 20 um cells. On grt-12 (cts-7) and on a global route of place-11's
placement (probe base), every overflow lies at x 80 to 100 um, y 0 to
60 um, and is horizontal. Hold queue 0's two regfiles were stacked there,
at x 87 um and y 21 to 98 um. Each blocks M1 to M4, so the horizontal
wires between the switch and segment 1 had only M6 across a 77 um stack and
crowded into the channel below it.

Two probes moved the pair and ran placement and global route alone
(``scripts/grt_probe.tcl`` on the placed database, FastRoute, 4 threads):

============================  ==========  ===========  ==========  ========
Hold queue 0 regfiles         Iteration   Extra        Wire um     Route
                              2 overflow  iterations               time
============================  ==========  ===========  ==========  ========
stacked at x 87 um (base)     693         10           1,422,760   8:46
southeast, below trackers     22          3            1,383,120   3:11
0 and 1 (probe A)
southwest, below hold         148         5            1,393,521   3:23
queue 2 (probe B)
============================  ==========  ===========  ==========  ========

Placement timing with the estimate (SS, ideal clocks) was -61.9 ps worst
and -9,173 ps in all for probe A, against -80.7 and -10,818 ps for the
base. ``flow/macros.tcl`` takes probe A's plan. The tree and global route
of that placement follow (place-12).

A global route with the CUGR router on cts-7 took 38 s, but left 4,378
of wire overflow on 20,065 nets, so it was not taken further.

Shift constraints in the flow
=============================

The flow's constraints now hold every segment and message port to the
shift budget against ``scan_clk`` too, so that hold repair sees the shift
paths that so-2 missed at the outputs. The first version included the
reset inputs, whose function-mode max-delay bound then counted the 3 ns
shift input delay against 888.9 ps and gave the tree stage's setup repair
a -2,550.8 ps endpoint at ``u_core_reset_sync/stages[0]``. That run was
stopped, and the reset inputs are left out. Their shift hold is met by the
repair stage's delay cell.

The floorplan and placement of place-11 ran with the constraints before
the shift lines. Their stamps were written by hand afterwards, so that the
tree stage could start from that placement. place-12 ran with the current
constraints from the floorplan on.

ECO repair on extracted parasitics (test on drt-12)
===================================================

The ECO stage (``flow/eco.tcl``, ``ECO_REPAIR``) extracts the routed block,
repairs drive, setup and hold on that extraction with placed cells locked,
and routes again only the nets of cells that changed. Its first test on
drt-12's routed database (4 threads):

.. code-block:: text

   ECO-REPAIR extracted setup_wns    -25.4 setup_tns     -125.4 hold_wns    -27.2 slew     4 cap     0
   ECO-REPAIR design   setup_wns    -25.4 setup_tns     -125.4 hold_wns    -27.2 slew     0 cap     0
   ECO-REPAIR setup    setup_wns      1.3 setup_tns        0.0 hold_wns    -27.2 slew     0 cap     0

The hold repair stopped at its buffer cap (RSZ-0060), which the first
version did not catch. With the catch, the second test read:

.. code-block:: text

   ECO-REPAIR hold     setup_wns      1.3 setup_tns        0.0 hold_wns      3.4 slew     0 cap     0
   ECO-REPAIR 1599 cells added, resized or moved

so the repair itself closes drt-12's setup, hold and slew on its own
extraction, with 1,556 hold buffers. Its detailed route, which must route
only the nets of the 1,599 cells, still held 38.8 GB at 4 threads in its
first iteration and had passed 20% of it after 13 minutes with no
violation. The machine then ran out of memory (19 GB of swap in use beside
the trial's global route), and the test was stopped there. The router
loads the whole block whatever the change, so the ECO stage costs about as
much memory as detailed routing and must run alone. Its routed result has
not been seen.

Tree and global route of place-12 (cts-8, grt-14)
=================================================

The tree stage on place-12 (hold queue 0's regfiles in the southeast, flow
constraints with the shift ports) took 46 minutes at 8 threads. Its own
report, placement parasitics with clock wires on M5:

.. code-block:: text

   clk_core all  registers  24048  insertion  271.7 to  329.4 ps  skew  57.7 ps
   clk_d2d  all  registers   1017  insertion  215.9 to  233.8 ps  skew  17.8 ps
   clk_core register clock pin slew at most  56.6 ps
   Setup at SS   wns   -42.6 ps  tns    -8010.0 ps  failing 645  (before repair -152.3, -130267.1, 2967)
   Hold at FF    wns   -27.1 ps  tns      -77.3 ps  failing 4  (before repair -75.6, -336139.0, 16695)
   Hold buffers  6871

Global route of it (grt-14) needed 4 extra iterations where grt-12 needed
11, took 2 min 24 s against 6 min 56 s, and used 1,463,643 um of wire
against 1,592,261 um. The repair stage started from -72.7 ps of setup and
-26.9 ps of hold, against -235.3 and -50.5 ps on grt-12, and its setup
repair reached +0.7 ps in 14 minutes:

.. code-block:: text

   GRT-REPAIR start 17:26:42 setup_wns -72.7 setup_tns -21988.3 hold_wns -26.9 hold_tns -908.6
   GRT-REPAIR setup 17:44:34 setup_wns 0.7 setup_tns 0.0 hold_wns -25.1 hold_tns -1583.7

The clock wire comparison of the same tree now agrees between the tree
stage's estimate and global route:

==========================  ========  ===========  =============  ========
Parasitics                  Wire fF   Latest ps    Earliest ps    Spread
==========================  ========  ===========  =============  ========
cts-7, estimate             15,189.5  358.4        264.4          94.0
grt-12, global route        17,271.8  395.7        270.5          125.2
cts-8, estimate             13,748.1  357.3        260.4          96.9
grt-14, global route        15,463.8  369.0        267.5          101.5
==========================  ========  ===========  =============  ========

With the overflow gone, global route adds 11.7 ps to the latest register
and 4.6 ps to the spread, where it added 37.3 and 31.2 ps before. The
figures are late arrivals with the 5% derates, as the own clock check
takes them. The latest register at 369.0 ps is still over the 350 ps
insertion limit, and the spread of 101.5 ps includes registers that the
own check's 80 ps limit counts, so the tree itself must come down by about
20 ps of insertion and skew. That is not yet done.

The repair stage of grt-14 then ran its hold repair to the cap of 3% of
the instances:

.. code-block:: text

   [INFO RSZ-0032] Inserted 4331 hold buffers.
   GRT-REPAIR hold buffers 6887
   GRT-REPAIR hold 18:12:51 setup_wns -12.0 setup_tns -38.1 hold_wns -16.5 hold_tns -51.3

so setup lost 12.7 ps to the hold buffers and hold stopped 16.5 ps short,
both on global-route parasitics. Most of the hold work was on shift paths
of the flow's constraints, in which ``scan_en`` is free, so that the
message FIFO's word registers (clocked from the ``clk_d2d`` tree) feed the
``clk_core`` registers under ``scan_clk``. The stage's worst hold endpoint,
``u_d2d_port/remote_slot_tag[42]``, stayed at -25.1 ps through the tree
and repair stages. Sign-off's shift mode holds ``scan_en`` at 1, where that
path is not timed, so the flow repairs more than sign-off asks here; this
was not changed in the trial.

Function fixes and their size (fn-1, synth-11)
==============================================

The link-reset handshake (specification section 10.6) and the concentrator
rules (section 4.1) were merged onto the trial's RTL. All twelve bench runs
pass on the merged RTL, ``stale_acks`` included. Sign-off's coverage and
mutant checks, now judged over every run (run fn-1, RTL of commit 265ceb1):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 142 s
   PASS  coverage     4 of 4 items passed, 198 s
   FAIL  mutants      1 of 2 items passed, 805 s
           fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The survivors are listed in ``signoff/pending`` and get bench cases of
their own.

Synthesis of the merged RTL (synth-11, before the sequence echo of review
row D9) counted 144,440 cells and 19,306 um2, against synth-10's 124,947
cells and 17,288 um2. Each tracker grew from about 12,400 to about 17,000
cells with the concentrator's flag look-ups. At 53% of the L that needs a
die of about 250.7 um, over the die-area goal of 60,516 um2 (246 um), so
the rebuild that had started from synth-11 was stopped at placement and
the look-ups are being made smaller. The 240 um outline of the trial does
not fit synth-11 (58% of the L).

After the merges (fn-2)
=======================

With the sequence echo of review row D9 and the bench cases for the
mutants' survivors merged (RTL and bench of commit 2c1a796), every function
check of sign-off passes (run fn-2, ``--only
lock,design,bench,coverage,mutants``):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 171 s
   PASS  coverage     4 of 4 items passed, 184 s
   PASS  mutants      2 of 2 items passed, 636 s
           note: survivor 1 (all): rtl/tracker.sv:423: u_d2d_port.remote_slot_tag[35] stuck at 0 ...
           note: survivor 18 (all): rtl/tracker.sv:219: ... stuck at 0, in the logic of u_tracker3.port_queue[2].head_many

Survivor 1 is reached by no legal message and survivor 18 has no case yet
(test plan, section 4).

Tracker area probe
==================

Synthesis of the tracker alone with the flow's settings (16,825 cells,
1,925.4 um2) with groups of the concentrator's flag look-ups removed in
turn put about 3,800 of the 4,600 added cells in the 18 look-ups, each
128 wide (the RTL before the concentrator rules had 4). A version that
reads the counts by a binary select on the stored epoch gave 143,094 cells
and 18,884 um2 for the block in the flow's synthesis (422 um2 less), which
still needs a die of about 248.3 um at 53%. It was not committed: part of
it was not proven equivalent by Yosys, and the message model was not run
on it. The die-area goal and the 53% starting utilization therefore do not
both hold on the current RTL, and the outline of ``flow/config.mk`` (240 um)
has not been set for it.

Detailed route of grt-14 at 8 threads (drt-13)
===============================================

``make route`` with ``FLOW_ROUTE_CORES=8`` on grt-14 started at 18:25. A
sampler of ``free -m`` every 30 s (``/var/cache`` log, not kept) and the
process table gave:

=============================  ==========================================
Figure                         Value
=============================  ==========================================
iteration 0                    40 minutes, 61,021 violations
iteration 1                    12,532 violations
iteration 2                    10,183 violations (at 19:58)
router's resident memory       41.3 GB at 8 threads (iteration 3)
machine memory in use, peak    48.1 GB with 2.4 GB of swap, while a
                               4-thread placement, sign-off's function
                               checks and three testbench sessions ran
                               beside it
=============================  ==========================================

The router alone at 8 threads takes 41.3 GB of the machine's 47 GB, so it
fits without swap only when nothing else of size runs beside it; the ECO
stage's router took 38.8 GB at 4 threads.

The run ended after the landing with 2 violations left, in 106 minutes of
detailed route and fill. Its step line read a peak of 46.6 GB, which the
machine held only with the swap file. The router's memory grows during
iteration 0 with the share of the block routed (5.1 GB before it, 19.8 GB
at 10%, 29.5 GB at 20%, 43.0 GB at its end) and stays there.

The tree's estimate now holds on the routed wires. OpenROAD's extraction
(``extract_parasitics`` with the platform's rules) of the routed database,
read by ``scripts/clock_wire_rc.tcl``, gave the ``clk_core`` arrivals at SS
in the table, beside the tree stage's estimate of cts-8.

=====================  =========  ===========  ========
Parasitics             Latest ps  Earliest ps  Spread
=====================  =========  ===========  ========
estimate, M5 (cts-8)   357.3      260.4        96.9
extraction (drt-13)    348.3      248.4        99.8
=====================  =========  ===========  ========

The earliest pins are the trackers' regfiles, which the schedule places
50 ps early. Among the 24,048 registers the arrivals run from 272.9 to
348.3 ps (75.4 ps). The free registers below the southeast tap are the
earliest (``u_d2d_port/remote_slot_tag``), and the latest are hold queue
3's gated entries, whose gates hang below the northwest tap's latency
chain of four buffers (58 ps). This is the trial's RTL (commit 32be507) at
240 um, so the figures judge the method, not the current block.

Step times
==========

``scripts/stage_times.py`` reads the time and peak-memory line of every
step log. On the logs of drt-12's build, whose own steps had no such line
yet, it listed the four steps without one as FAIL and exited with 1; the
own steps now write a ``.time`` file beside their log.

Placement of the current RTL at 246 um (place-13)
=================================================

``make place`` (4 threads) on the RTL of commit 2c1a796 in the 246 um
outline, then ``scripts/check_floorplan.sh``: the macro rule failed on
hold queue 0's regfiles, because it still held them to segment 0's
quadrant:

.. code-block:: text

   FAIL macros: 12 macros {u_hold_queue0/u_half_a/u_macro (fakeregfile_64x64) outside segment 0's quadrant} ...
   18 passed, 1 failed

With the rule following the specification's section 14.2, all 19 rules
pass, utilization 59.8% of the L after placement (band 53 +- 7 points).
No tree or route of place-13 has run.

Placement timing of the current RTL (place-13, cts-9)
======================================================

The tree stage on place-13 (cts-9) began its setup repair at -450.0 ps
with 4,412 failing endpoints, the worst at the enable of
``u_tracker0/u_counters/u_read_gate/u_icg``; the trial's tree stage
(cts-8, before the concentrator rules) began at -152.3 ps. The run was
stopped in its repair. A timing report on place-13's placement at SS with
ideal clocks and placement parasitics gave:

.. code-block:: text

   Startpoint: u_ingress0/ack_tag[2]$_DFF_P_
   Endpoint: u_tracker2/slot_epoch_index[4]$_SDFFCE_PN0P_
   ...
     1304.5   data arrival time
   wns max -356.97
   tns max -378097.69
   failing endpoints 2659

The path crosses about 30 logic levels of the tracker: the
acknowledgement port queue, the concentrator's selection, the drop of a
flagged update and the pick of the next sibling-die candidate. Probe A's
placement of the trial RTL read -61.9 ps on the same report, so the
concentrator rules of review row D1 added about 300 ps. The RTL is
restructured before the next tree stage, which makes this RTL's tree and
route of no further use.

Die-link port of the handshake (fn-3)
=====================================

With the RTL of review rows E1 and E2 (commit b13a7fd) and the extra bench
of runs ``sibling_port`` and ``quiet_writes``, the function checks of
sign-off gave the results below, each on two jobs of a shared machine
(``make bench``, ``make coverage`` and ``make mutants``):

.. code-block:: text

   PASS  bench        17 of 17 items passed, 97 s
   PASS  coverage     4 of 4 items passed, 186 s
   PASS  mutants      2 of 2 items passed, 898 s
           note: survivor 1 (all): rtl/tracker.sv:423: u_d2d_port.remote_slot_tag[35] stuck at 0 ...
           note: survivor 18 (all): rtl/tracker.sv:219: ... stuck at 0, in the logic of u_tracker3.port_queue[2].head_many

``make bench`` does not run the extra bench, so its two runs ran in the
coverage and mutant checks. On the RTL before the fix (commit 6c3ece2)
with the same bench (run e-old), ``sibling_port`` failed with a done sent
by cycle 237 while the sibling's write waited at the die-link port, and
``quiet_writes`` failed with the write for the sibling taken at cycle 98
while the link was quiet and its completion never released. On the fixed
RTL both pass (run e-new).

Reset review rows E3 to E7 (rn-1 to rn-6)
=========================================

Sign-off's function checks at 4 jobs on the RTL of commit 2c1a796, which
these runs leave unchanged. Runs rn-1 to rn-3 judge the bench of commit
631a6a1, with the release bound checked through a quiet state and the
stored count of three ahead of an arrival:

.. code-block:: text

   rn-1  PASS  bench        17 of 17 items passed, 82 s
   rn-2  PASS  coverage     4 of 4 items passed, 99 s
                            lines 99.811 % (1059 of 1061), branches 99.518 % (413 of 415)
   rn-3  PASS  mutants      2 of 2 items passed, 477 s
                            all 29 of 30 caught, control 20 of 20 caught
                            survivor 1 only; 18 caught by test=review

In rn-1 the stale_acks run measured 24 releases while the link was quiet
for about 3,900 cycles, worst 7 cycles. Runs rn-4 to rn-6 are ``make
bench``, ``make coverage`` and ``make mutants`` on commit 885ae95, which
adds the long ``d2d_tx_ready`` hold to the limits run:

.. code-block:: text

   rn-4  OPEN  bench        16 of 17 items passed, 70 s
                            fail run/test=limits: 0 of 8 completions between
                            segments released during a 3,340-cycle hold
   rn-5  OPEN  coverage     1 of 2 items passed, 88 s
                            error run: run test=limits does not pass
   rn-6  OPEN  mutants      0 of 1 items passed, 148 s
                            error run: with no mutant on, run test=limits
                            does not pass

Each is open on its row of ``signoff/pending`` (review row E3). The wall
times of the make targets were 1 min 12 s, 1 min 29 s and 2 min 30 s.

Tree method on place-13 (probes base, raw, tapalign, new)
=========================================================

Four runs of the tree stage's construction on place-13's placement, each
stopped before timing repair, compared ways of balancing the three taps
(``clk_core`` registers at SS under the tree stage's M5 estimate, mean of
early and late arrival):

==========  ============================================  ==============  ========
Probe       Balancing after the builder                   Insertion ps    Skew ps
==========  ============================================  ==============  ========
base        every gate and register group hung anew by    253.2 to 349.2  96.0
            arrival, three rounds (the stage until now)
raw         none                                          248.2 to 318.6  70.4
tapalign    trunk buffers on the early taps               273.6 to 326.1  52.5
new         trunk buffers, then the regfile gates hung    273.6 to 330.9  57.3
            by arrival (the stage now)
==========  ============================================  ==============  ========

The builder balances each tap's tree alone within 43 to 51 ps, and its
latency chains already match the gated branches to the free registers. The
rounds that hung every unit anew by arrival moved 89 to 153 of 183 units a
round without settling (worst unit still 50 ps off after three), and lost
26 ps of skew to the builder's own tree. The taps' register means differed
(421.9, 407.7 and 378.4 ps on the stage's arrival measure), so the
southeast and northwest trunks now take one and three buffers. The regfile
gates alone are then hung by arrival, three rounds: the hold queues' pins
end within 9.4 ps of the register mean and the trackers' 29.8 to 37.3 ps
early for a scheduled 50. The probe of the method that the extraction of
drt-13 judged (trial RTL) read 75.4 ps among its registers after routing.
Probe ``nodelay``, which removed the builder's 48 latency-chain buffers
before the old rounds, gave 124.0 ps.

Router memory (drtmem)
======================

Three starts of the detailed router on grt-14 at 8 threads, each stopped
in iteration 0, looked for the cause of its 43 GB:

==========================================  ===========  ===========
Router start                                10% routed   20% routed
==========================================  ===========  ===========
the flow's (drt-13)                         19.8 GB      29.5 GB
jemalloc in place of the C library's heap   17.8 GB      27.0 GB
without the maze log (-output_maze)         not read     28.4 GB
==========================================  ===========  ===========

A run with the C library's heap limited to two arenas (MALLOC_ARENA_MAX)
spent over 40 minutes in pin access, against 6 for the others, and was
stopped there. Neither the heap nor the maze log explains the growth, so
the router's memory is taken as its own: the flow runs it at 8 threads
with nothing else of size beside it, and the machine's 47 GB hold it
(peak 45.5 GB in drt-13's own log).

Die-link port cases in stale_acks (fn-4 to fn-6)
================================================

With the RTL of review rows E1 and E2 and the rows E3 to E7 merged, the
cases ``sibling_port`` and ``quiet_writes`` run at the end of
``stale_acks`` and the extra bench is gone. Runs fn-4 to fn-6 are ``make
bench``, ``make coverage`` and ``make mutants`` at 4 jobs on the bench of
commit 3d4cf64, with the RTL unchanged:

.. code-block:: text

   fn-4  OPEN  bench        16 of 17 items passed, 96 s
                            fail run/test=limits: 0 of 8 completions between
                            segments released during a 3,340-cycle hold,
                            16 acknowledgement messages queued
   fn-5  OPEN  coverage     1 of 2 items passed, 100 s
                            error run: run test=limits does not pass
   fn-6  OPEN  mutants      0 of 1 items passed, 161 s
                            error run: with no mutant on, run test=limits
                            does not pass

Each is open on its row of ``signoff/pending`` (review row E3). The wall
times of the make targets were 1 min 38 s, 1 min 42 s and 2 min 44 s. In
fn-4 ``stale_acks`` passes, with 24 releases measured while the link was
quiet, worst 7 cycles, and both die-link port cases after them.

The table gives the wall time of each run in fn-4, on a machine with a
load of about 10 on 15 cores.

==========================  ========
Run                         Time (s)
==========================  ========
test=workload               0.30
test=review                 9.86
test=resets,seed=1          0.21
test=resets,seed=3          0.21
test=reset_lengths,seed=2   0.68
test=reset_lengths,seed=3   0.85
test=limits                 0.91
test=overflow               22.52
test=config                 0.25
test=stale_acks             0.44
test=ordering,seed=4        0.36
test=ordering,seed=5        0.46
All runs                    36.92
==========================  ========

The runs stay under the bench's 40 seconds by 3.1 s, and the overflow run
takes 61% of the time. ``make bench`` on commit 782cc79, before the E6
case was changed, took 42.4 s in its runs, because the failing
``stale_acks`` run waited out its time-outs for 10.6 s.

Tracker timing at placement (tt-1 to tt-5)
==========================================

With ideal clocks and placement parasitics at SS, place-13 missed setup by
357.0 ps, -378.1 ns in all over 2,659 endpoints. The table groups its
failing endpoints by register, with the four trackers taken together.

==========================================  ========  ========  ========
Endpoints (place-13)                        Failing   Worst ps  Total ns
==========================================  ========  ========  ========
tracker sibling-queue head registers        188       -357.0    -57.5
tracker queue pointers and ``ack_hold``     192       -347.1    -54.4
tracker queue head registers                528       -336.8    -153.1
tracker update register                     112       -334.7    -32.4
tracker macro read port                     36        -333.6    -11.4
``d2d_port`` registers reading FIFO words   18        -335.2    -4.9
switch egress registers                     1,337     -173.7    -59.5
ingress, other switch and ``d2d_port``      248       -83.9     -4.6
==========================================  ========  ========  ========

Every failing tracker path started at an ingress's acknowledgement port
register. On the worst one, from ``u_ingress0/ack_tag[2]`` to
``u_tracker2/slot_epoch_index[4]``, the tag reached the tracker after
351 ps of wire and buffers, the flag look-up took another 260 ps, and the
five-way rank, the queue decisions and the sibling queue's pick took the
rest. The ``d2d_port`` endpoints (``done_echo``, ``done_owed``,
``announce_reply``, ``link_quiet`` and others) read words of the receive
FIFO across the clocks and are not among the FIFO words that the crossing
bound of the constraints names, so they are timed from the nearest
``clk_d2d`` edge, 110 ps earlier. They are not tracker paths.

The tracker was changed as follows (RTL of commit 0cd2fd1):

* Each tracker loads its own copy of the four acknowledgement port
  registers from the segment ports, so the wire to the centre falls in the
  port cycle. The copies are 52 flip-flops per tracker.
* The concentrator ranks nine sources (the four port registers, the four
  queue heads and the message head) in place of five candidates. The age
  order is formed from the epochs alone, beside the flag look-ups.
* The read enable of the counter macro and the write enable of each
  queue's storage no longer wait for a look-up or for the rank.
* An arrival that empties its count is found from a look-up of its own
  2-bit count, the held load and the other arrivals of its epoch, instead
  of from the next state of all 128 counts.

The latencies of specification section 11 are unchanged, and so is the
function at the ports, cycle for cycle. A lockstep simulation (tt-5) ran
the tracker of commit c0bcfec and the new one side by side under random
acknowledgements that respect ``ack_hold``, increments, closes, retirement
and link resets. Outputs, update register, row path and queue state
matched in each of 4,000,000 cycles (seeds 1 to 10 at each of the four
segment numbers). Two faults put by hand into an earlier revision of the
new tracker (the shared-epoch term of an emptied count, and the held-load
term) each showed a difference within 35,000 cycles on most seeds. The
bench's twelve runs, built once with each tracker, print the same lines.

The tracker alone was synthesized with the flow's settings and timed at
SS without wires (tt-4, Yosys and OpenSTA, inputs from other units at
100 ps to 300 ps, port register inputs at 300 ps for the old tracker and
segment port inputs at 650 ps for the new one). The table gives the worst
slack and the cells of each.

=====================  ==============  ========  ================================
Tracker                Worst slack ps  Cells     Worst endpoint
=====================  ==============  ========  ================================
commit c0bcfec         -95.1           16,677    macro read address
commit 0cd2fd1         +132.6          16,721    queue count, from macro read data
=====================  ==============  ========  ================================

``make place`` (4 threads, 30 min 40 s, peak 3.0 GB) then built tt-1 from
synthesis. Synthesis gave 143,014 cells, 19,166.7 um2 and 25,560 flops,
against 145,601 cells, 19,429.0 um2 and 25,412 flops in place-13's build.
The table gives the setup figures with ideal clocks and placement
parasitics at SS.

==========================================  =============  =============
Figure                                      place-13       tt-1
==========================================  =============  =============
worst slack                                 -357.0 ps      -319.4 ps
total negative slack                        -378.1 ns      -29.9 ns
failing endpoints                           2,659          1,174
tracker endpoints failing                   1,056          183
worst tracker slack                         -357.0 ps      -97.1 ps
worst slack outside the FIFO-word reads     -357.0 ps      -114.1 ps
switch egress, worst and failing            -173.7, 1,337  -114.1, 875
==========================================  =============  =============

The worst path of tt-1 is the ``d2d_port`` crossing above, at -319.4 ps
(-335.2 ps in place-13). Outside it the worst runs from ``u_ingress3/beat_read_slot[1]``
through the switch to ``u_switch/g_egress[3].hdr_out[126]``. The worst
tracker path, and 127 of the 183 tracker endpoints, lie in tracker 1 alone:
from ``slot_epoch_index[3]`` through the message head's flag look-ups
(420 ps with its buffers and weak AND4 cells), the rank and
``slot_done`` to ``remote_hold`` and the message head registers. Trackers
0, 2 and 3 have the same logic and fail by 1.3 ps, 24.5 ps and 76.3 ps,
the last from the macro read data to ``ack_hold``.

The release bound (tt-2) was measured with the bench of commit c0bcfec,
built with Verilator 5.046 as for rb-2, over ``review`` seeds 1 to 200 and
``ordering`` seeds 1 to 100. Every run passes, with a worst of 7 and 6
cycles, as in rb-2. Sign-off's function checks on commit 0cd2fd1 (tt-3,
4 jobs) all pass. Coverage reaches 99.81% of lines and 99.52% of
branches, and the mutants check catches 28 of 30 and 18 of 20 in control
logic.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 87 s
   PASS  coverage     4 of 4 items passed, 109 s
   PASS  mutants      2 of 2 items passed, 630 s

The new expressions of the tracker moved the draw. Survivor 1 stays the
source bit that no legal message reaches, and survivor 18 of fn-2 is no
longer drawn. Survivors 24, 92 and 105 are new, in the message head's urgent
flag, one age order and the zero-count term of the emptied-count decision
(test plan, section 4).

Still open after tt-1: tracker 1's message-head path, the ``d2d_port``
reads of FIFO words outside the crossing bound, and the switch egress
paths that place-13 already had. The copies add 208 port registers at the
centre, whose clock arrival joins the port-register skew that sign-off
judges. ``scripts/check_floorplan.sh`` passes all 19 rules on tt-1, with
56.7% of the L used after placement (59.8% in place-13). No tree or route
of tt-1 has run.

ECO stage without a new route (eco-2 to eco-4)
==============================================

The ECO stage repaired on its own extraction and then routed the changed
nets again. On drt-13 (trial, extraction by the platform's rules) it read:

.. code-block:: text

   ECO-REPAIR extracted setup_wns    -71.1 setup_tns    -1506.4 hold_wns     -8.2
   ECO-REPAIR setup    setup_wns      0.7 setup_tns        0.0 hold_wns     -8.2
   ECO-REPAIR hold     setup_wns      0.7 setup_tns        0.0 hold_wns      5.0
   ECO-REPAIR 613 cells added, resized or moved

Its detailed route (eco-2) then held 41.5 GB at a fifth of its first
iteration, against 29.5 GB for the full route at the same point, and the
machine went 17.9 GB into swap with the helpers' runs beside it. The run
was stopped. A route of the whole block is needed for any placement
change, so the stage now swaps threshold-voltage flavours only
(``flow/eco_vt.tcl``): the kit's R, L and SL cells share their layout
above the implant layers, so nothing is placed or routed again, and the
stage stops if a cell moved, changed width or was added.

OpenROAD's own swap move (``repair_timing -sequence vt_swap``) stopped
with a segmentation fault in its first pass on drt-13, so the swaps are
the project's: each setup pass moves every cell on a failing path one
flavour faster and undoes a swap that leaves its output under 2 ps of hold
slack; each hold pass moves the cell with the most setup slack on a
failing hold path one flavour slower. Two faults of the first version
showed on the way and are fixed in it: the timer's kept worst slack read
-625.7 ps after a pass whose paths all read -1.0 ps, so timing is now
invalidated before each figure (eco-3), and the timer stopped in a range
check when a path was read after a swap had rebuilt its edges, so each
pass reads its paths' cells before the first swap (eco-3).

.. code-block:: text

   ECO-REPAIR extracted setup_wns    -71.1 setup_tns    -1506.4 hold_wns     -8.2
   ECO-VT setup pass 1: 84 failing endpoints, 260 cells faster, 0 undone for hold, worst -1.0 ps
   ECO-VT setup pass 2: 1 failing endpoints, 1 cells faster, 0 undone for hold, worst -0.2 ps
   ECO-VT setup pass 3: 1 failing endpoints, 1 cells faster, 0 undone for hold, worst 0.4 ps
   ECO-REPAIR setup    setup_wns      0.4 setup_tns        0.0 hold_wns     -8.2

The first hold passes (eco-5) made the worst hold slack worse (-8.2 to
-14.5 ps), because cells of the clock muxes lie on test-mode data paths
and a slower flavour there delays the clock; cells that drive a clock net
are now left alone. With that (eco-6, 46 minutes in all at 4 threads):

.. code-block:: text

   ECO-VT hold pass 1: 54 failing endpoints, 15 cells slower, 0 undone for setup, worst -8.2 ps
   ECO-VT hold pass 4: 32 failing endpoints, 0 cells slower, 0 undone for setup, worst -8.2 ps
   ECO-REPAIR hold     setup_wns      0.4 setup_tns        0.0 hold_wns     -8.2
   ECO-REPAIR 262 cells faster, 19 slower, SLVT 20.3% of the cells

Swaps close setup but not the last hold misses, whose paths have no cell
with setup slack to spare, so hold must be met with margin before the
route. Slew and
capacitance are no longer repaired after routing, because a buffer needs a
route; the tree and global-route stages keep their repair.

Far clock sinks (probes repair, repair60, far to far3)
======================================================

On place-13's tree (probe new) seven register clock pins read over 60 ps
of slew at TT under the estimate, six of them the egress skid registers of
segment 3, 100 um from their leaf buffer, which legalization had moved
out of a macro (84.7 ps). ``repair_clock_nets`` at its default length of
151 um changed nothing (probe repair); at 60 um it inserted 33 buffers in
25 nets, trunk and tap nets among them, and the skew rose to 100.6 ps
(probe repair60). The tree stage now gives every leaf net of the
``clk_core`` taps whose sinks lie more than 40 um from the buffer a buffer
at their centroid, after the tree is legalized. Probes far to far3 missed
the fault in their first versions (STA pins looked up from a list of
database names found none, RSZ-3015); with the pins looked up one by one,
33 nets took a buffer on far3's tree and no clock pin was over 60 ps at TT
(worst 48.7 ps). The stage's skew with these buffers is first measured by
the next tree run.

Placement of the merged RTL (place-14)
======================================

``make place`` on commit f37d810 (review rows E1 to E7, the trackers'
own port registers, the handshake registers under the FIFO words'
crossing bound) in the 246 um outline: all 19 floorplan rules pass, at
56.6% of the L's core. At SS with ideal clocks and placement parasitics
setup read -183.7 ps, -7.27 ns in all over 506 endpoints (place-13:
-357.0 ps, -378.1 ns over 2,659). The worst path ran from the input
``seg3_out_hdr_ready`` (450 ps of input delay) across the die to
``u_d2d_port/sibling_inside``:

.. code-block:: text

   450.0  450.0 ^ input external delay
    55.9  505.9 ^ seg3_out_hdr_ready (in)
    ...
     0.0 1125.1 ^ u_d2d_port/sibling_inside[3]$_SDFF_PN0_/D
   -183.7   slack (VIOLATED)

The count of the block's writes to the sibling now takes the egress
handshake from a register (commit a773a47), so the link-reset message
waits one cycle longer after the last of them. With that change the bench
gives the same verdict as before (16 of 17 runs; only the listed miss of
``limits`` fails). The tree stage on place-14 (cts-10) was stopped after
its construction (taps 383.9, 376.4 and 384.8 ps before alignment, one
trunk buffer on the southeast tap, 56 leaf nets given a buffer for far
sinks) so that the placement of the changed RTL could take its place.

Placement of the current RTL (place-15)
=======================================

``make place`` on commit a773a47: 142,912 standard cells (24.4% SLVT)
and 25,565 flops after synthesis, all 19 floorplan rules pass at 56.4% of
the L's core. Setup at SS with ideal clocks and placement parasitics read
-77.2 ps, -11.1 ns in all over 705 endpoints, the worst from
``u_ingress1/beat_read_slot[1]`` to ``u_ingress3/beat_count[1]``. The
``d2d_port`` crossing registers now read +315.5 ps under their bound. The
same RTL's bench (fn-7) passes every run but the listed miss of
``limits``.

Tree stage of the current RTL (cts-11)
======================================

``make cts`` on place-15 with the new tree method, in 42 minutes (peak
4.9 GB). The taps' register means were 385.9, 395.8 and 382.4 ps, so the
southwest and northwest trunks took one buffer each; the regfile gates
settled within 23.6 ps of their aim in three rounds, and 37 leaf nets took
a buffer for far sinks. The stage's report (SS, M5 estimate of the clock
wires):

.. code-block:: text

   clk_core all  registers  24351  insertion  256.9 to  333.7 ps  skew  76.7 ps
   clk_core sw   registers  11177  insertion  266.3 to  331.1 ps  skew  64.9 ps
   clk_core se   registers   7039  insertion  263.6 to  333.7 ps  skew  70.0 ps
   clk_core nw   registers   6135  insertion  256.9 to  325.9 ps  skew  68.9 ps
   clk_d2d  all  registers   1018  insertion  225.4 to  253.3 ps  skew  27.9 ps
   clk_core register clock pin slew at most  47.9 ps
   clk_d2d  register clock pin slew at most  62.1 ps
   Setup at SS   wns   -51.4 ps  tns    -2742.0 ps  failing 216  (before repair -161.7, -179980.9, 3781)
   Hold at FF    wns    -7.4 ps  tns     -210.9 ps  failing 80  (before repair -67.7, -268370.2, 15907)
   Hold buffers  11086

Insertion (333.7 ps) is inside the 350 ps limit and skew (76.7 ps) inside
the own 80 ps, with little margin: each tap's own tree spreads 65 to 70 ps
here, against 44 to 57 ps on place-13's probe, after the tree's repair and
the far-sink buffers. The regfile pins sit from 18.6 ps late (hold queue
0) to 31.3 ps early (trackers, scheduled 50). Hold repair stopped at its
cap of 5% of the instances (RSZ-0060) with 80 endpoints left. These are
estimates; the routed figures decide.

Global route of the current RTL (grt-15)
========================================

``make global-route`` on cts-11: global route needed two extra iterations
and ended without overflow (M2 to M7 at 38.0% of their adjusted
capacity, 1,693,797 um of wire). The repair stage began at:

.. code-block:: text

   GRT-REPAIR start setup_wns -83.6 setup_tns -21183.9 hold_wns -12.9 hold_tns -333.1

against -72.7 ps of setup at the start of the trial's stage (grt-14),
with the hold cap now at 5% of the instances.

Its setup repair ran from 02:23 to 03:43 (the trial's took 14 minutes)
and ended short of its goal:

.. code-block:: text

   1121* |   2 |  734 | 199 | 16 | 84 | +0.1% | -39.367 | ... | 1753 | u_tracker3/u_counters/u_macro/raddr_in[2]
   final |   2 | 1425 | 199 | 16 | 84 | +0.1% | -32.346 | ... |   89 | u_tracker3/u_counters/u_macro/raddr_in[2]
   GRT-REPAIR setup 03:43:44 setup_wns -32.3 setup_tns -383.7 hold_wns -13.5 hold_tns -322.0

The worst endpoints are the read addresses of the trackers' counter
regfiles, whose clock the schedule places 50 ps early for the read data
path (skew schedule, tracker_read); the early clock costs the address
path as much. The offset is to be weighed again on routed slacks of both
sides. The hold repair, now capped at 5% of the instances, closed hold
with margin in 27 minutes:

.. code-block:: text

   GRT-REPAIR hold buffers 5361
   GRT-REPAIR hold 04:10:42 setup_wns -32.3 setup_tns -494.0 hold_wns 7.9 hold_tns 0.0

against -16.5 ps at the trial's 3% cap (grt-14). The stage took 2 hours
in all. No detailed route of grt-15 was started, because it would not
have ended before the session's end.
