=============================
Global route of cts-5 (grt-5)
=============================

``make global-route`` on the clock tree database of run cts-5 (flow of
commit cdb8236, 8 threads), with no incremental repair. The stage took
2,160 s: pin access 1,134 s over 152,844 instances (no pin without an
access point), then global route with extra congestion iterations. It
ended with no overflow on any layer.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1010793        480897           47.58%             0 /  0 /  0
   M3             1467030        741911           50.57%             0 /  0 /  0
   M4             1126115        411691           36.56%             0 /  0 /  0
   M5             1112958        352483           31.67%             0 /  0 /  0
   M6              738394        198297           26.86%             0 /  0 /  0
   M7              745059         97210           13.05%             0 /  0 /  0
   Total          6200349       2282489           36.81%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1618102 um
   [INFO GRT-0014] Routed nets: 147134
   [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.

Timing with global-route parasitics
===================================

A session of its own on ``5_1_grt.odb`` (ORFS ``load_design`` with the
stage's SDC, both corners, ``estimate_parasitics -global_routing``; the
script was run from outside the repository and is not kept):

.. code-block:: text

   worst slack max -391.2
   tns max -399777.2
   worst slack min -109.2
   tns min -25041.0

The worst setup path, ``u_switch/lock_valid[2]`` to
``u_switch/g_egress[1].hdr_out[58]``, is launched at 346.7 ps and captured
at 251.1 ps (95.6 ps of skew against it), and its OR3x1 ``_28984_``
drives 31.1 fF with a slew of 503.8 ps, where placement parasitics had
seen none of that: the repair after the tree met setup on placement
estimates only. Timing is therefore far from met, and detailed routing
was not started. What the next run needs, from this path: repair of slew,
capacitance and setup at global route (the stage runs without its
incremental repair), and the tree's skew of 94.6 ps brought under the
80 ps limit. The congestion map and a picture were not made.

Global route repair of grt-5 (grt-6)
====================================

``flow/grt_repair.tcl`` on grt-5's database (flow of this commit, 6
threads pinned by the script): ``repair_design`` with global-route
parasitics, ``detailed_placement`` and an incremental global route. It ran
outside the build folder, from a copy of ``5_1_grt.odb`` byte-identical to
grt-5's, and its database then took that place in ``build/flow``; the
route stamp was written by hand for it. The stage took 4 minutes.

.. code-block:: text

   GRT-REPAIR start  setup_wns -391.2 setup_tns -399777.2 hold_wns -109.2 hold_tns -25041.0
   GRT-REPAIR design setup_wns -295.9 setup_tns -339051.2 hold_wns -109.2 hold_tns -25539.8
   [INFO RSZ-0034] Found 157 slew violations.
   [INFO RSZ-0039] Resized 14 instances.
   [INFO RSZ-0038] Inserted 302 buffers in 157 nets.

Of the 788 lines of slew, capacitance and fanout misses, six remain: the
input of ``scan_out_buffer_0`` (402.1 ps against 320 ps), ``output3128``
(331.4 ps), and the inputs of four tree buffers behind the clock gate of
``u_switch/g_input[0].read_clock[1]`` (364.1 to 372.6 ps). repair_design
does not touch clock nets, and that branch is also the latest of the tree:
its registers are clocked at 351.8 ps at FF, against 214.1 ps for the
ingress registers that feed their scan inputs, which gives the worst hold
misses (-109.2 ps, ``u_ingress0/port_hdr[73]`` to
``u_switch/g_input[0].g_read[1].stored[97]``, SI pin). At global route,
3,626 endpoints miss hold at FF, nearly all scan inputs of the switch and
ingress storage.

A trial of setup repair after these steps (``repair_timing -setup
-repair_tns 5 -setup_margin 0``, the same database, 6 threads) took the
worst setup slack from -295.9 ps to -97.2 ps in 50 iterations, -44.0 ps
in 170, -37.6 ps in 240 and -31.1 ps in 634, and had not ended after
137 minutes (3,619 failing endpoints at the start); it was stopped there,
since detailed routing needs 39 GB of the machine's 47. A second trial with
``-max_iterations 40`` ran past 53 iterations (-106.3 ps at iteration 52), so the
cap does not stop it. Detailed routing could not wait for either, so
grt-6 carries no setup repair, and its setup misses go to sign-off.

Detailed route of grt-6 (drt-6), stopped
========================================

``make route`` on grt-6's database (8 threads, at most 20 iterations).
Pin access took 14.5 minutes, and the first (0th) iteration 52.7 minutes,
after which the router held 45.2 GB (peak 46.9 GB) of the machine's
48.3 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 72070.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      0      1      0      1      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0      0    701      0    261      0     65      0     31      0
   EOL                  0      0   4589      0    957      0    397      0     23      0      4      0      3
   Metal Spacing      397      0   1793      0   3474      0    510      0     70      0     15      0      3
   Recheck             43      0   9278      0   6577      0   2049      0    474      0    122      0     13
   Rect Only            0      0      6      0      0      0      9      0      0      0      0      0      0
   Short                0      1   6777    291   2231     59    682     36    240     24    203     16     23
   eolKeepOut           0      0  24379      0   3099      0   1964      0    158      0     12      0      9
   Total wire length = 1334506 um.
   Total number of vias = 1812108.

The first optimization iteration had reached 10% after 7.3 minutes at
46.4 GB and was stopped at 11.6 minutes: at that pace and memory the
bounded route could not end in the session, and the machine had no
memory left for anything beside it. M2 holds 47,000 of the violations
and M3 17,000, though global route had used them to 47.6% and 50.6%; the
layers above were 13 to 37% used. A count of cell area in 10 um bins on
grt-6's database (a script run from outside the repository, not kept)
gave 59.4% of the row area in cells, 54 of 469 bins over 70% and none
over 90%; the fullest, 80 to 85%, lie along the south edge between x = 90
and 160 um. The next global route (grt-7) therefore leaves more of M2 and
M3 to pin access (``flow/global_route.tcl``). No routed database, GDS or
sign-off run came from drt-6.

Global route with M2 to M4 adjusted (grt-7), congested
======================================================

``make global-route`` on cts-5's database with the layer adjustments of
commit be6cad7 in ``flow/global_route.tcl`` (M2 0.55, M3 0.40,
M4 0.30, the platform's 0.25 above; 8 threads). The stage took 66
minutes, ran all 30 extra congestion iterations (grt-5 needed 14) and
stopped with GRT-0116:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              560659        319375           56.96%             1 /  0 / 10
   M3             1123346        677562           60.32%             0 /  0 /  0
   M4             1006901        550433           54.67%             1 /  0 / 21
   M5             1112958        505473           45.42%             0 /  1 /  2
   M6              738394        239275           32.40%             1 /  0 / 29
   M7              745059        160343           21.52%             0 /  0 /  0
   Total          5287317       2452461           46.38%             3 /  1 / 62
   [INFO GRT-0018] Total wirelength: 1770569 um

Against grt-5, M2's demand fell by 34% (480,897 to 319,375) and M3's by
9%, M4's rose by 34%, and the wire grew by 9.4%. The 62 overflowing
edges are on M2, M4, M5 and M6, so the setting takes too much capacity.
The flow now carries a setting between the two (M2 0.45, M3 0.35, M4 at
the platform's 0.25), which has not been run.

Global route with the middle setting (grt-8), congested
=======================================================

``make global-route`` on cts-5's database with M2 0.45 and M3 0.35 (flow
of commit 29fff8c's ``flow/global_route.tcl``, 8 threads). It ran all 30
extra iterations in 58 minutes and stopped with GRT-0116:

.. code-block:: text

   M2              719698        369233           51.30%             0 /  0 /  0
   M3             1222414        703403           57.54%             0 /  0 /  0
   M4             1126115        524444           46.57%             1 /  0 /  2
   M5             1112958        440563           39.58%             0 /  0 /  0
   M6              738394        210398           28.49%             1 /  0 /  6
   M7              745059        128724           17.28%             0 /  0 /  0
   Total          5664638       2376765           41.96%             2 /  0 /  8
   [INFO GRT-0018] Total wirelength: 1703977 um

M2's demand is 23% below grt-5's, with 8 overflowing edges on M4 and M6
left. The congestion map was not read.

Three layer settings side by side (grt-9a, grt-9b, grt-9c)
==========================================================

The session's machine was new, so the build was redone from an empty
folder: synthesis, floorplan and placement (place-10) and the tree stage
(cts-6) ran on the flow of commit e41b7b8 and gave the figures of synth-8,
place-9 and cts-5 again (130,049 cells; clk_core skew 94.6 ps, insertion
240.6 to 335.2 ps, setup 0.0 ps, hold -26.9 ps on 74 endpoints at FF,
9,487 hold buffers). On cts-6's database, three global routes then ran at
once, each in a work tree of its own with five threads (pin access 12
minutes, then global route), all with M2 to M7:

========  ====  ====  =====  ========  ========  ===========  =======================
run       M2    M3    M4-M7  overflow  extra     wire (um)    repair start: setup, hold
========  ====  ====  =====  ========  ========  ===========  =======================
grt-9a    0.45  0.35  0.15   0         13        1,614,197    -312.5 ps, -48.4 ps
grt-9b    0.50  0.40  0.10   0         11        1,596,539    -239.0 ps, -52.3 ps
grt-9c    0.35  0.30  0.20   0         13        1,628,113    -395.0 ps, -65.7 ps
========  ====  ====  =====  ========  ========  ===========  =======================

'extra' counts the global router's congestion iterations; the slack is the
repair stage's first status line (global-route parasitics, SS for setup and
FF for hold). Demand by layer:

.. code-block:: text

             grt-9a              grt-9b              grt-9c
   M2   374,413  52.0%     356,714  53.2%     427,668  50.6%
   M3   641,061  52.4%     596,587  53.1%     713,173  52.8%
   M4   487,435  38.8%     495,949  39.2%     462,436  40.7%
   M5   426,797  34.3%     438,394  34.9%     367,643  32.8%
   M6   223,560  26.6%     231,105  24.2%     197,931  23.6%
   M7   121,903  14.3%     128,552  13.3%     110,567  13.0%

grt-9b cut M2's demand by 26% and M3's by 20% against grt-5 (480,897 and
741,911), with 1.3% less wire, and started the repair 73 ps better in
setup than grt-9a. The layers above M3 had overflowed in grt-7 and grt-8
only because they kept the platform's 0.25; at 0.10 they take the wire
that M2 and M3 give up. ``flow/global_route.tcl`` now carries grt-9b's
setting, and ``make global-route`` was run with it in the build (grt-10),
so that the database comes from the committed flow. The other two runs
were stopped in their repair stage.

Why the tree stage sees no setup miss
=====================================

The same nets of grt-9b's worst path, with the placement estimate and with
the global route (one session, ``report_net``):

=========================  ===============  ==============  ===================
driver                     loads            wire, placement  wire, global route
=========================  ===============  ==============  ===================
``_27695_`` (OR3x1)        4                4.35 fF         17.96 fF
``_23908_`` (INVx1)        6                5.42 fF         16.86 fF
``place28072`` (BUFx2)     9                8.25 fF         19.52 fF
``place22510`` (BUFx5)     27               20.21 fF        20.45 fF
``place21130`` (BUFx6f)    2                9.61 fF         23.46 fF
=========================  ===============  ==============  ===================

Nets of a few pins carry two to four times the wire capacitance at global
route that the placement estimate gives them, while a net of 27 loads
agrees; weak drivers sized on the estimate then make slews of 200 to
310 ps. Where the difference comes from (routing on the gcell grid, the
upper layers, or detours) was not traced. The tree stage's repair works on
the placement estimate, so its setup result (0.0 ps) says little about the
routed block.

Setup repair at global route, two forms (grt-9b)
================================================

Sessions of their own on grt-9b's repaired database (after repair_design,
4 threads each, side by side), each with ``repair_timing -setup -repair_tns
5 -setup_margin 0`` inside an incremental route, then legalization:

=====================================  ===========  ===========  ==========
form                                   worst setup  total setup  time
=====================================  ===========  ===========  ==========
start                                  -206.5 ps    -177,156 ps
``-phases WNS``                        -21.3 ps     -69.4 ps     33 minutes
``-phases LEGACY -max_iterations 100`` -16.7 ps     -67.1 ps     21 minutes
=====================================  ===========  ===========  ==========

Both ended by themselves; the LEGACY form ran 190 iterations, so its cap of
100 did not bind either. Hold at FF stayed at -52.7 ps (total -10.1 ns).
A third session, setup and then hold repair, was stopped before its hold
step to free the cores. ``flow/grt_repair.tcl`` now runs the LEGACY form
and then hold repair capped at 2% of the instances in buffers.

Repair stage with setup and hold (grt-11)
=========================================

``make global-route`` with the new ``flow/grt_repair.tcl`` reran only the
repair stage on grt-10's route (6 threads pinned), 38 minutes in all:

.. code-block:: text

   GRT-REPAIR start  01:18:25 setup_wns -239.0 setup_tns -185898.7 hold_wns -52.3 hold_tns -10038.0
   GRT-REPAIR design 01:20:30 setup_wns -206.5 setup_tns -177155.7 hold_wns -52.7 hold_tns -10111.0
   GRT-REPAIR setup  01:41:45 setup_wns  -14.5 setup_tns    -23.8 hold_wns -69.2 hold_tns -10332.4
   [INFO RSZ-0046] Found 5737 endpoints with hold violations.
   [ERROR RSZ-0060] Max buffer count reached.
   GRT-REPAIR hold buffers 3060
   GRT-REPAIR hold   01:56:12 setup_wns  -14.5 setup_tns    -43.6 hold_wns  -7.1 hold_tns   -124.1

Setup repair resized 581 cells and inserted 10 buffers; hold repair stopped
at its cap of 2% of the instances (3,060 buffers) with 7.1 ps left. These
are stage figures with global-route parasitics, not sign-off's. Detailed
routing (drt-11) started on this database with 12 threads.

Detailed route of grt-11 (drt-11)
=================================

``make route`` on grt-11's database (12 threads, at most 20 iterations).
It took 73 minutes for pin access and routing (``detailed_route`` 4,380 s)
and ended with six violations. The router held 45.2 GB after the first
iteration, peak 47.8 GB of the machine's 48.3 GB; a 32 GB swap file was
added to the machine by hand during the first iteration (about 4 GB of it
used), which the build does not do.

.. code-block:: text

   iteration   violations   elapsed
   0           61,411       16:14
   1           11,940       19:23
   2            9,342       13:08
   3              597        7:04
   4               70        1:17
   5               18        1:11
   9                6        4:00
   10 to 20         6        under 1 minute each

The first iteration's table still had most violations on M2 (end-of-line
keep-out 20,763, against 24,379 in drt-6), but from the third on the
router cleared them. The six that remain are 'Rect Only' markers on M5,
all on ``clock_trunk_sw``, the southwest trunk wire that carries the
project's double-width rule (``flow/cts.tcl``), at two of its bends
(near x = 120.6, y = 118.0 um and x = 84.0, y = 86.5 um). The antenna
check after routing found nothing (ASAP7 has no antenna rules).

Clock path of the latest register, estimate against extraction
==============================================================

The clock path to ``u_ingress0/g_beat[0].stored[77]`` (the latest
register in the own clock check), read in two sessions with the SS views
and ``constraints/func.sdc``: on cts-6's database with the tree stage's
estimate (clock wires on M5), and on drt-11's final database with so-1's
SS parasitics (scripts run from outside the repository, not kept):

.. code-block:: text

                                              estimate          extracted
                                              cap    arrival    cap    arrival
   clock_trunk_sw/Y                           16.3   1051.2     12.1   1048.8
   clock_tap_sw/Y                              6.1   1076.1      6.2   1074.3
   delaybuf_15 .. clkbuf_regs_0 (6 buffers)          1158.2            1157.2
   clkbuf_0_clock_tap_sw_regs/Y               18.5   1176.1     22.2   1175.7
   clkbuf_2_1_0_clock_tap_sw_regs/Y           22.7   1199.6     42.3   1203.0
   u_ingress0/g_beat[0].u_gate/u_icg/GCLK      2.1   1240.6      2.0   1274.2
   clkbuf_1_0__f_u_ingress0/beat_clock[0]/Y   17.4   1276.1     24.9   1312.8
   clkbuf_leaf_0_u_ingress0/beat_clock[0]/Y   15.5   1299.8     16.4   1343.1
   register CLK                                      1301.3            1347.2

(capacitance in fF, arrival in ps from the edge at 1000 ps.) The trunk
agrees; below the tap, the net that drives the clock gate carries 42.3 fF
where the estimate gave 22.7, its slew rises from 28.2 to 44.4 ps, and
the gate's delay grows from 41.0 to 71.3 ps. Of the 45.9 ps by which this
register comes later, 30 ps are that gate. The six buffers in series
above it (about 80 ps) are the builder's delay chain that holds the free
registers back to the gated branches. The tree stage's wire estimate on
M5 therefore misses the lower tree levels, as the placement estimate
misses short signal nets.

Global route of cts-7 (grt-12), at the landing
==============================================

``make global-route`` after cts-7 (flow of commit 432ad66): global route
without overflow, 11 extra iterations, 1,592,261 um of wire, and usage
within 0.5 points of grt-10 on every layer (M2 53.1%, M3 53.3%, M4 39.4%,
M5 34.6%, M6 23.6%, M7 13.1%). The repair stage's first lines:

.. code-block:: text

   GRT-REPAIR start  06:37:00 setup_wns -235.3 setup_tns -197361.5 hold_wns -50.5 hold_tns -5905.4
   GRT-REPAIR design 06:39:12 setup_wns -164.9 setup_tns -185330.1 hold_wns -50.5 hold_tns -5933.1

Against grt-10 the total hold miss at the start is 41% smaller (-5.9 ns
against -10.0 ns). The setup and hold repairs were still running at the
session's landing and had not written a database; the routed stages of
cts-7 have not run.

Repair stage of grt-12 with the so-1 fixes (grt-13)
===================================================

The repair stage of grt-12 was run again with the flow of this record's
commit, whose ``flow/grt_repair.tcl`` adds what run so-1 called for: a
BUFx12f at the scan_clk port (sign-off's port_buffers), one HB4xp67 delay
cell in front of the first stage of the core reset synchronizer (shift-mode
hold of rst_core_n, -23.1 ps in so-1), slew and capacitance margins of 20%
in the drive repair, setup and hold margins of 10 ps and a hold cap of 3%
of the instances. Two first attempts stopped: insert_buffer with a
floating-point exception in the detailed placer's legality check (the
placer had not run in the session), and cells made by odb with EST-0104
(inconsistent parasitics) at the next repair_design; the stage now runs
the detailed placer once before insert_buffer. Status lines (6 threads,
ps):

.. code-block:: text

   GRT-REPAIR start  09:26:55 setup_wns -235.3 setup_tns -197361.5 hold_wns -50.5 hold_tns -5905.4
   GRT-REPAIR design 09:30:27 setup_wns -148.2 setup_tns  -84170.7 hold_wns -51.2 hold_tns -6105.3
   GRT-REPAIR setup  09:57:47 setup_wns   10.7 setup_tns       0.0 hold_wns -51.2 hold_tns -6167.5
   hold repair stopped: RSZ-0060
   GRT-REPAIR hold buffers 4529
   GRT-REPAIR hold   10:24:21 setup_wns    7.1 setup_tns       0.0 hold_wns -16.1 hold_tns   -73.7

The slew, capacitance and fanout violators (report_check_types) went from
336 at the start to none after the drive repair and stayed at none. The
reset path's arrival at SS rose from 48.4 to 153.7 ps against its bound of
888.9 ps (the delay cell gives 104 ps at SS). Setup ends 7.1 ps above zero
on global-route parasitics, where grt-11 ended at -14.5 ps; hold stopped at
the cap with -16.1 ps (total -73.7 ps) left, where grt-11 stopped at
-7.1 ps after 3,060 buffers. All figures are the stage's own, on global-route
parasitics. Its detailed route is drt-12.

Detailed route of grt-13 (drt-12)
=================================

``make route`` on grt-13's database (12 threads, 20 iterations): 61,673
violations after iteration 0 (drt-11: 61,411) and 0 at the end; 81
minutes, peak 47.8 GB (swap file of the machine in use). The trunk rule of
cts-7 (minimum width, twice the spacing) left none of drt-11's six
'Rect Only' markers. The ECO stage (with the straps of flow/pdn_upper.tcl),
the final stage and sign-off had not run on it at this landing, so no
extracted or sign-off figure comes from drt-12 yet.
