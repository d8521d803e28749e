==========================================
Repairs of ordering, liveness and rate
==========================================

1. Runs
=======

The bench runs were built with Verilator 5.046 by ``signoff run
signoff/weft_rco.toml --only lock,design,bench`` unless stated otherwise.
The seed sweeps repeat the sign-off binary of a run with ``+seed=N``,
two runs at a time. The placement trials are ``make place`` and ``make
place-report`` in a build folder of their own (``FLOW_DIR``), at 8
threads, with ideal clocks and placement parasitics at SS.

=========  ============================================================
Run        What ran
=========  ============================================================
hq-1       bench of commit e8ecffe (release-rate case) on the RTL of
           commit 4a10d7d
hq-2       bench of commit 4bbd294 (hold-queue credit repair)
tr-1       bench of commit 9d08b48 (port stop and underflow cases) on
           the RTL of commit 4a10d7d
tr-2       bench of commit b983fcc (port stop, receive pacing, underflow
           count)
int-1      bench of commit 19a9f88, the hold-queue, tracker and
           link-reset repairs merged
int-2      bench of commit 12f7b27, with the exact counts of review row
           E10 merged (run record Exact counts to six)
sd-1       int-2's binary, seeds 1 to 40 of ``ordering``, 1 to 10 of
           ``review``, 1 to 20 of ``resets``, 1 to 10 of
           ``reset_lengths`` and 1 to 5 of ``stale_acks``, ``workload``
           and ``config``
pipe-1     bench of commit 08b10dd (message copy in each tracker)
sd-2       sd-1's seeds on pipe-1's binary
trial-b    placement of commit d6fef95 (before the exact counts)
trial-c    placement of commit bdd4e43 (exact counts, before the crossing
           bound of ``quiet_end``)
=========  ============================================================

2. Completion release rate
==========================

Each hold queue held four release credits for the four-entry completion
side of its switch input, and a credit came back five cycles after its
pick: the pick, ``picked_valid``, ``rel_valid`` and the push, the earliest
pop, the ``cpl_credit`` register, and the counter. The picker therefore
stopped in every fifth cycle. The repair spends a returned credit in the
cycle it arrives, so the loop is four cycles long and four credits keep
the picker busy. The find-first works on ready entries with a free egress,
and the credit gates its result afterwards.

The workload run gained two checks. After one acknowledgement frees 40
completions of segment 0 to egresses 2 and 3 (once as Cpl, once as CplD of
one beat), the 40 releases and the 40 headers at the egresses must each
fit in 40 cycles. Then every segment sends completions to the next for
1,300 cycles, and in the last 1,000 each segment must take a header, and
for CplD a beat, in every cycle.

==================================  ==============  ==============
Measure                             hq-1            hq-2
==================================  ==============  ==============
40 releases                         49 cycles       40 cycles
40 headers at the egresses          49 cycles       40 cycles
Cpl headers in 1,000 cycles         800             1,000
CplD headers and beats              800 and 800     1,000 and 1,000
``segN_cpl_stop`` high              200 cycles      0
==================================  ==============  ==============

hq-1 failed the workload run with 12 errors, the first "release burst of
Cpl: 40 completions freed by one acknowledgement released over cycles 2770
to 2818, not one a cycle". A probe in a copy of ``switch.sv``, not kept,
found no run in which the completion side held more than four entries. The
loop has no spare cycle, so a bridge that presents the first data beat of a
CplD later than the cycle after ``segN_cpl_rel_valid`` lowers the rate to
4/(4+d) for a delay of d cycles.

3. Port stop and underflow count
================================

Each port's ready fell only when its own queue had two free entries left,
so an accepted acknowledgement could wait far beyond the bound while one
row was lowered a cycle. The repair stops every acknowledgement port while
a port queue of any tracker holds two entries or stores an entry of a
count needing its row (specification section 4.1), and paces
``d2d_rx_ready`` by the cost of the received messages (section 8.2). In
tr-1 the new case of 160 acknowledgements of 40 epochs of tracker 0, four a
cycle, printed "worst release 87 cycles after the last"; in tr-2 the worst
was 7. The back-to-back messages case of review row E9 gave 49 of 49
watched completions within the bound in tr-2, worst 7 cycles.

The underflow count of ``ERRORS[23:16]`` missed three paths: a flagged
acknowledgement dropped without a row update, an acknowledgement that
emptied an exact count and was not stored, and rows not written since
reset. An arrival whose epoch is not pending, or whose count reads zero,
is now counted and dropped where it arrives. The config run gained three
cases, read 40 cycles after each event.

====================================================  ========  ====  ====
Case                                                  Expected  tr-1  tr-2
====================================================  ========  ====  ====
retired epoch beside a live acknowledgement           1         0     1
sibling counters acknowledged again by message        6         0     6
counters whose last acknowledgement emptied a count   12        8     12
after a core reset, epochs not pending                12        11    12
====================================================  ========  ====  ====

4. Merged RTL
=============

int-1 passed 16 of 17 bench items. Only ``limits`` failed, with its
listed cause (review row E3). Its ``review`` run printed "release bound
measured on 49 of 49 watched completions, worst 7 cycles". On int-1's
binary, seed 24 of ``ordering`` failed with "configuration read of index
00000024 returned 000100cc, expected 000000cc", an underflow counted for
an acknowledgement that had a count. It was not traced. The exact counts
of review row E10 (int-2) pass that seed, and sd-1 passed 95 of 95 seed
runs with the worst release 6 cycles after the last acknowledgement.
pipe-1 gives the same verdict as int-2, and sd-2 passed the same 95 seed
runs with the worst release again 6 cycles after the last acknowledgement.

5. Placement trials
===================

The table gives setup at SS with ideal clocks after placement.

===========  ========  =========  =====  ==========  ==========
Run          Cells     Cell area  SLVT   Worst       Failing
===========  ========  =========  =====  ==========  ==========
trial-b      147,827   19,742     24.9%  -320.9 ps   4,272
trial-c      170,863   22,317     27.9%  -315.9 ps   4,287
===========  ========  =========  =====  ==========  ==========

Cell area is in um2, from the flow's unit report after synthesis. The
exact counts of row E10 take each tracker from about 18,000 to 23,800
cells and from 2,060 to 2,700 um2. The trial global route of the placed
block ended without overflow in both, at 39.3% of the routing resources
and 1,724,501 um of wire in trial-b, and at 41.2% and 1,831,749 um in
trial-c.

The worst path in both trials ended at ``u_d2d_port/quiet_end``, which
reads the receive FIFO's words behind the synchronized write pointer like
``done_echo``, but was missing from the constraints' list of such
registers and was timed as a same-cycle path from ``clk_d2d``. It now has
the words' crossing bound. The rest of trial-c, by unit:

=========================  =========  =========
Start and end              Endpoints  Worst
=========================  =========  =========
d2d_port to trackers       1,830      -149.5 ps
ingress 3 to switch        1,775      -127.1 ps
tracker 3 to itself        176        -103.5 ps
tracker 1 to itself        188        -98.2 ps
=========================  =========  =========

The d2d_port paths ran from the message port's output register
(``remote_slot_tag``) through 230 ps of wire and buffers to the far
trackers, then through the slot decode and flag look-ups to
``slot_epoch``. Each tracker now registers its own copy of the message
before the decode (commit 08b10dd). The ring takes a fourth entry, because
a message can then be in the port's register and in the copy when
``remote_hold`` rises, and a message reaches its tracker one cycle later.
The ingress 3 paths run from the beat counters through the switch's input
selection to the egress header registers. In trial-b they read -202.8 ps,
so they vary with the placement, and the flow's repair after the tree
closed the same paths at -77.2 ps on place-15.

Coverage, mutants and the gate-level runs were not made on these commits.

6. Rebuild rb-1
===============

``make global-route`` from synthesis on commit 08b10dd (RTL with the
message copy), at the flow's pinned thread counts. Synthesis gave 173,818
standard cells (29.2% SLVT, 26,604 flops, 22,615.6 um2), and the own
utilization check read 62.8% of the L at the start of placement against
the plan's 53%, so the pending row of the start utilization now gives that
figure. The trial global route of the placed block ended without overflow
at 40.8% of the resources and 1,818,684 um of wire. The first picture of
the README is this placement (``make place-report``).

Setup at SS after placement with ideal clocks, by unit:

=========================  =========  =========
Start and end              Endpoints  Worst
=========================  =========  =========
tracker 2 to itself        580        -220.4 ps
tracker 3 to itself        546        -108.2 ps
tracker 1 to itself        575        -107.1 ps
ingress 3 to d2d_port      4          -103.9 ps
tracker 0 to itself        146        -34.1 ps
ingress 3 to switch        32         -29.6 ps
=========================  =========  =========

The message copy removed the d2d_port paths into the trackers, and the
ingress 3 paths into the switch came out short this time. The worst path
ran from the message slot's flag look-up (``slot_epoch_index``) through
the slot's underflow term into ``err_underflow``, 30 cells deep. The
underflow sources are now registered apart and joined a cycle later
(commit 86b8ac1, run err-1 and its seeds, after rb-1 was built). The next
paths run from the port registers' tags through the rank to ``ack_hold``
(-120.6 ps) and into the row decrement (-108.2 ps), the logic of the port
stop and the exact counts.

The tree stage took 70.8 minutes (5.9 GB peak), against 39.4 on the
earlier RTL. Its report at SS, M5 estimate of the clock wires:

.. code-block:: text

   clk_core all  registers  25379  insertion  269.6 to  318.2 ps  skew  48.6 ps
   clk_d2d  all  registers   1025  insertion  215.9 to  239.5 ps  skew  23.6 ps
   u_tracker3/u_counters/u_macro/wclk       offset   37.9 ps early  scheduled  30.0
   u_tracker3/u_counters/u_macro/rclk       offset    1.7 ps early  scheduled  20.0
   u_tracker2/u_counters/u_macro/wclk       offset   22.7 ps early  scheduled  30.0
   u_tracker2/u_counters/u_macro/rclk       offset   21.5 ps early  scheduled  20.0
   u_tracker1/u_counters/u_macro/wclk       offset   14.4 ps early  scheduled  30.0
   u_tracker1/u_counters/u_macro/rclk       offset   14.6 ps early  scheduled  20.0
   u_tracker0/u_counters/u_macro/wclk       offset   12.7 ps early  scheduled  30.0
   u_tracker0/u_counters/u_macro/rclk       offset   12.9 ps early  scheduled  20.0

Five of the eight tracker pins lie within 10 ps of the schedule by the
stage's measure, and three miss (tracker 3 read 18.3 ps, tracker 1 write
15.6 ps, tracker 0 write 17.3 ps off). The own clock check was not run on
this tree. Setup repair after the tree took the worst slack from -238.6
to -69.9 ps, with 1,824 endpoints still failing (-54.6 ns in all). Hold
repair inserted 9,639 buffers and stopped at the flow's buffer limit
(RSZ-0060) with -0.369 ps left, against 7,842 buffers on the earlier RTL.
``signoff run --only gatesim`` on rb-1's synthesized netlist (run gs-1)
passed 11 of its 12 runs from all four start states. ``limits`` fails as
at RTL (review row E3), and the final netlist's items stopped with "there
is no file" because no final database exists. With the pending list
naming that item, the same check read OPEN (run gs-1p).

Global routing of the repaired tree ended without overflow in 24.9
minutes (6.6 GB), at 43.2% of the resources (M2 61.5%, M3 62.5%) and
1,946,979 um of wire. The run was stopped at the start of the repair after
global routing, at the end of the session. Its databases carry the RTL of
commit 08b10dd, so the next rebuild starts again from synthesis.

7. Tracker arrivals from registered decodes (rb-2)
==================================================

rb-1's placement failed 1,885 ``clk_core`` endpoints, all but 37 inside the
trackers, and every tracker path began at the port registers' tags. Each
epoch bit of ``ack_tag`` drove the pairwise epoch compares of the count
array, the epoch decode of the flag look-ups and the concentrator's age
order, and took 180 to 280 ps of buffering before its first gate. The worst
count-array path ran 540 ps from the tag to the end of the pairwise
compares and the count adder. Commits f434f5a and b9b05ca register the
port epochs decoded beside the port registers, keep the message copy's
epochs decoded, compare the pairs of arrivals from an inverted copy of the
epochs kept for that alone, and give the age order and the pending test a
second inverted copy. The d2d port counts the tagged sibling writes a
cycle late, and the link-reset message waits for the registered tags too,
so the handshake is cycle for cycle unchanged. Each tracker gains 276 flops.

The bench runs of these commits (pre-1 on f434f5a without the age copy,
pre-3 with it) passed 16 of 17 items, with ``limits`` failing as before
(review row E3). The seed sweep of section 5 passed 95 of 95 runs on each
of the three binaries, with the worst release 6 cycles after the last
acknowledgement.

Rebuild rb-2 starts from synthesis on commit b9b05ca at the flow's
pinned thread counts. The table compares it with rb-1 at placement, with
ideal clocks and placement parasitics at SS.

===========================  ==============  ==============
Figure                       rb-1            rb-2
===========================  ==============  ==============
standard cells               173,818         170,897
cell area                    22,615.6 um2    22,737.2 um2
flops                        26,604          27,620
SLVT share                   29.2%           28.2%
start utilization of the L   62.8%           63.3%
worst setup slack            -220.4 ps       -105.0 ps
failing endpoints            1,885           1,173
total negative slack         -73.4 ns        -24.2 ns
===========================  ==============  ==============

The worst rb-2 paths still lie in tracker 3 (445 endpoints, -105.0 ps),
from the decoded index through the flag look-up, the rank and the row
decrement. The index register drives the look-ups of all 16 groups and
three count bits and takes three buffer levels (165 ps). The other groups
are ingress 3 to the switch (337 endpoints, -75.8 ps), which the repair
after the tree closed on earlier placements, and seven input paths from
``segN_ack_tag`` into tracker 3's epoch decode (-18.3 ps) behind a long
input wire and a small inverter.

The trial global route of the placed block ended without overflow, at
38.9% of the routing resources (M2 52.5%, M3 56.1%) and 1,742,166 um of
wire.

The tree stage took 48.8 minutes (6.1 GB peak), against 70.8 for rb-1.
Its report at SS, M5 estimate of the clock wires:

.. code-block:: text

   clk_core all  registers  26395  insertion  260.6 to  314.8 ps  skew  54.2 ps
   clk_d2d  all  registers   1025  insertion  180.0 to  191.5 ps  skew  11.5 ps
   u_tracker3/u_counters/u_macro/wclk       offset   27.1 ps early  scheduled  30.0
   u_tracker3/u_counters/u_macro/rclk       offset   12.5 ps early  scheduled  20.0
   u_tracker2/u_counters/u_macro/wclk       offset   27.5 ps early  scheduled  30.0
   u_tracker2/u_counters/u_macro/rclk       offset   12.6 ps early  scheduled  20.0
   u_tracker1/u_counters/u_macro/wclk       offset    8.5 ps early  scheduled  30.0
   u_tracker1/u_counters/u_macro/rclk       offset    8.9 ps early  scheduled  20.0
   u_tracker0/u_counters/u_macro/wclk       offset   11.3 ps early  scheduled  30.0
   u_tracker0/u_counters/u_macro/rclk       offset   11.6 ps early  scheduled  20.0
   Setup at SS   wns   -56.3 ps  tns    -6428.0 ps  failing 516  (before repair -146.9, -86308.0, 3161)
   Hold at FF    wns   -59.1 ps  tns    -1004.2 ps  failing 45  (before repair -95.3, -269859.4, 15837)
   Hold buffers  9212

Setup repair left 516 failing endpoints (-6.4 ns in all) against rb-1's
1,824 (-54.6 ns). Hold repair stopped at the flow's buffer limit
(RSZ-0060) after 9,212 buffers, this time with 45 endpoints left at FF;
the repair after global routing has a limit of its own. Three tracker pins
miss the schedule by more than 10 ps (tracker 1 write 21.5 ps and read
11.1 ps, tracker 0 write 18.7 ps), all late.

``signoff run --only gatesim`` on rb-2's synthesized netlist (run gs-2,
346 s) passed 11 of its 13 items. ``limits`` fails from all four start
states as at RTL (review row E3), and the final netlist's item stopped
with "there is no file", both listed in the pending list.

Global routing of the tree ended without overflow in about 17 minutes, at
40.9% of the resources (M2 60.9%, M3 61.3%) and 1,851,178 um of wire. The
repair stage then took 2 hours 48 minutes (8.0 GB peak). Its steps, at SS
for setup and FF for hold, with global-route parasitics:

.. code-block:: text

   GRT-REPAIR start  22:36:07 setup_wns -92.9 setup_tns -29341.8 hold_wns -57.0 hold_tns -2823.1
   GRT-REPAIR design 22:41:04 setup_wns -74.0 setup_tns -24477.9 hold_wns -55.3 hold_tns -3017.9
   GRT-REPAIR setup  00:06:59 setup_wns -19.8 setup_tns   -118.8 hold_wns -55.3 hold_tns -3060.5
   GRT-REPAIR hold buffers 8202
   GRT-REPAIR hold   01:18:08 setup_wns -98.0 setup_tns -1153.9 hold_wns -42.9 hold_tns  -185.4
   GRT-REPAIR final  01:21:46 setup_wns -66.6 setup_tns -1133.7 hold_wns -42.9 hold_tns  -185.4

Setup repair took 86 minutes and hold repair 71, against 21 to 33
minutes for setup repair at global route on the earlier RTL. Hold repair
stopped at the stage's buffer limit with 8,202 buffers and gave back
setup: the worst path after it runs from ``seg2_in_beat_data[232]``
through three 100 to 160 ps delay cells into an ingress 2 beat register,
and the next from the receive FIFO's words through six delay cells into
``u_d2d_port/remote_slot_tag``. Detailed routing of this database started
at 01:24 and was still running at this landing.

A probe session on the repaired database (``5_1_grt.odb`` with its SDC,
global-route parasitics, FF for hold and SS for setup) read the hold slack
of that input path at +162.6 ps in function mode and +154.6 ps in shift
mode, with the three delay cells in place. The cells were therefore not
needed by the time the stage ended, and the stage's hold repair saw a
different requirement on these inputs than the stage's own database
gives. The cause was not found in this session. Taking such cells out
again is a task for the ECO stage on the routed database.

Both chains of delay cells were inserted by the hold repair of the tree
stage: every one of them is already in its database (``4_cts.odb``). A
second probe on that database with its SDC and placement parasitics at FF
shows why for the receive FIFO's words. With the test controls left free,
as the flow SDC leaves them, the storage flops and ``remote_slot_tag``
are both clocked by ``scan_clk``, and that path has a hold check of its
own (-56.4 ps on ``entry[14].entry_data[42]`` to ``remote_slot_tag[42]``
through the inserted cells), while the function-mode crossing has none.
The repair thus delays the words for a check that no sign-off mode makes
(shift mode selects the scan input), and the words then miss the
crossing's 888.9 ps bound in function mode. The input path's three cells
give it +111.0 ps in function mode and +100.4 ps against the shift
budget on that database, so they exceed what any check there asks; why
the repair inserted three was not found.

8. Writes from the sibling without a window
===========================================

The runs below were built as in section 1. sb-2 is the tree of commit
61ce3f9 with the bench files of commit 1edf495 laid over it.

=====  ==================================================================
Run    What ran
=====  ==================================================================
sb-1   bench of commit 61ce3f9
sb-2   bench of commit 1edf495 on the RTL of commit 61ce3f9
sb-3   bench of commit 1edf495
sb-4   sb-2's binary, ``unrouted_passing``, ``unrouted_waiting`` and
       ``unrouted_resets`` with seeds 1 to 4, each run alone
sb-5   sb-3's binary, seeds 1 to 20 of ``ordering`` and
       ``unrouted_resets``, 1 to 10 of ``resets``, and 1 to 5 of
       ``stale_acks``, ``config`` and ``reset_lengths``, three at a time
=====  ==================================================================

A posted write from the sibling whose address missed every window went
back to the sibling through the die-link egress, tagged as this die's own
write for the sibling. Nothing answered that tag reliably. Tagged after
this die's link-reset message or reply, it was not covered by the
sibling's done, so the clear at the end of the quiet state removed its
count and its late acknowledgement lowered the count of a newer own write
with the same tag. Tagged later, a sibling that carries this block would
send it back again and never acknowledge it. Its foreign tag was never
returned either, so the sibling's count of it stayed up until the
sibling's next link reset. After a core reset every window is empty, so
every write that the sibling sent meanwhile took this path.

Such a write has no destination on either die, and it is now dropped like
an unsupported request. The ingress puts it into the switch's posted queue
marked for dropping, with no tag and no increment. At the head of the
queue, with its first beat at the head of the beat FIFO, the switch input
pops it without a grant and pops the rest of its beats one a cycle. Its
foreign tag moves into a one-entry register of the ingress, which puts it
into the port's message slot in a cycle whose acknowledgement carries no
foreign tag. The count of foreign writes now runs to the packing register
for both kinds of return, so the done still follows every such tag, and
the header is counted in ``ERRORS[7:0]``.

The existing case of a write from the sibling sent back to it was changed
to the new rule. Three cases were added: the report's two inputs at the
end of ``stale_acks`` and four core resets in random traffic at the end of
``resets``. On the RTL of commit 61ce3f9 (sb-4):

.. code-block:: text

   unrouted_passing: completion 16 released at cycle 162 while its write is unacknowledged
   unrouted_passing: completion 16 (segment 2, accepted cycle 146) released at cycle 162, not after write 15 acknowledged at cycle 355
   unrouted_waiting: completion 28 not released within 5000 cycles (cycle 5278)
   unrouted_resets +seed=4: completion 745 (segment 1, accepted cycle 671) released at cycle 706, not after write 756 acknowledged at cycle 711
   unrouted_resets +seed=1: 68 writes from the sibling that no window takes left an egress
   unrouted_resets +seed=1: foreign tag 000000a5 owed to the sibling never returned in a message

On the repaired RTL (sb-3):

.. code-block:: text

   write 171 accepted at cycle 5931 and acknowledged at cycle 6147, completion 172 accepted at cycle 5936 and released at cycle 6158
   completion 214 accepted at cycle 6465 and released at cycle 6474
   write from the sibling that no window takes, 16 beats taken in 15 cycles from cycle 3070
   7 core resets with the sibling writing, 59 of its writes found no window, 11 headers dropped since the last reset

The table gives the bench items that passed. ``limits`` fails in every
run with the listed cause of review row E3 and the same messages.

=============================  =======  =======  =======
Measure                        sb-1     sb-2     sb-3
=============================  =======  =======  =======
bench items passed             16 / 17  13 / 17  16 / 17
``resets`` seeds 1 and 3       pass     fail     pass
``stale_acks``                 pass     fail     pass
simulation time of the runs    27.0 s   40.0 s   28.6 s
=============================  =======  =======  =======

sb-5 passed 65 of 65 runs. Its ``unrouted_resets`` runs dropped 47 to 76
writes from the sibling each, and ``ERRORS[7:0]`` matched the model in
every one. In sb-4, seeds 1 to 3 of ``unrouted_resets`` fail through the
writes sent back and the foreign tags never returned, and only seed 4
shows a completion passing an own write, as in the report's second
example.

Not done: no synthesis or placement of this RTL, so the added logic is not
timed. It adds one OR term to ``beat_pop`` and ``posted_pop`` of every
switch input and two gates between the ingress port registers and the
packing register. The message model leaves dropped writes out. A dropped
write still counts for the snapshot of its cycle, so a completion at that
edge can close an epoch with no count. Coverage and mutants were not run,
since they judge nothing while ``limits`` fails.

9. Receive pacing at the egress rate and one answer per link reset
==================================================================

The runs of this section are in the table. The bench runs are the sign-off
command of section 1 with ``-j 3``. Run dd-1 ran it without the lock check
on a copy of the RTL of commit 61ce3f9 with the testbench of commit
323d49a.

=====  ==================================================================
Run    What ran
=====  ==================================================================
dd-1   bench of commit 323d49a on the RTL of commit 61ce3f9
dd-2   bench of the RTL and testbench of commit 323d49a, before its
       documents
dd-3   bench of commit 5f30250 (receive pacing only)
dd-4   bench of commit 323d49a
dd-5   ``d2d_port`` alone through Yosys (slang front end, ABC on the RVT
       SS libraries) and OpenSTA with ideal clocks and no wires, on the
       RTL of commits 61ce3f9 and 323d49a
=====  ==================================================================

The receive port counted a message that might be taken at the current
edge as four cycles of row updates until its port register gave the real
cost, so ``d2d_rx_ready`` fell after every message. A sibling whose
bridges acknowledge one write a cycle, each in a message of its own, was
then taken at 0.56 acknowledgements a cycle, and its transmit FIFO filled
to the level that stops its acknowledgement ports. Commit 5f30250 lets the
ready register see the message being taken: ``d2d_rx_valid``, the kind
and the slot mask reach it through four gates. A message with one tag
costs exactly one cycle, and one with more tags lowers the ready for a
cycle until its port register gives the cost. The limit is the debt owed
for earlier messages at the edge that takes a message, after that edge's
payment, at most one ``clk_core`` cycle (nine ninths). Messages with one tag are then taken at one
per ``clk_core`` cycle.

When the core side handled a received link-reset message in the cycle
that queued this die's own link-reset message, the branch for the
received message kept ``announce_pending`` set, so the own message was
queued a second time (sequence 0x43 and then 0x44 in one failing case).
Commit 323d49a leaves ``announce_pending`` clear when an announcement goes
out in that cycle, for the own message and for a reply alike. The link
has been quiet since the link reset that the queued message answers, so
that message covers the same writes. The message model already allows
this outcome, as the interleaving in which the received message is taken
before the send, and was not run again.

The new workload case and the two new resets cases, from dd-1 and dd-4:

.. code-block:: text

   dd-1  writes for the sibling at one a cycle: 2000 writes left egress 0 in cycles 5567 to 7566 (1.00 a cycle),
         d2d_rx took 1124 acknowledgements meanwhile (0.56 a cycle), at most 12 messages in the sibling's FIFO
         and 866 acknowledgements waiting there
   dd-1  BENCH FAIL: clk_d2d reset of both dies, 18 cycles long, sibling's link reset 0 cycles after:
         2 link-reset messages, 0 replies and 3 dones sent by cycle 3633
   dd-4  writes for the sibling at one a cycle: 2000 writes left egress 0 in cycles 5566 to 7565 (1.00 a cycle),
         d2d_rx took 1998 acknowledgements meanwhile (1.00 a cycle), at most 0 messages in the sibling's FIFO
         and 2 acknowledgements waiting there
   dd-4  clk_d2d resets of both dies, 75 rounds, the sibling's link reset answered by the own one in 26,
         by a reply in the rest

The table compares the two RTLs under the testbench of commit 323d49a.
The resets figures are those of seeds 1 and 3.

================================================  ==============  ==============
Measure                                           dd-1            dd-4
================================================  ==============  ==============
bench items passed                                13 of 17        16 of 17
sibling acknowledgements taken a cycle            0.56            1.00
most acknowledgements waiting at the sibling      866             2
both-dies rounds sending two link-reset messages  10 and 7 of 75  0 and 0 of 75
gaps with one reply for two link-reset messages   2 of 7          4 of 7
cycles taken by the review's 28 messages          120             107
``d2d_rx_ready`` low in that case                 96 cycles       80 cycles
worst of 193 watched releases (review)            6 cycles        6 cycles
================================================  ==============  ==============

Run dd-3 passed 16 of 17 items with the pacing alone. In every run
``limits`` fails as before on its long ``d2d_tx_ready`` hold (review row
E3), with the same failures as on commit 61ce3f9.

In dd-5 the path from ``d2d_rx_data[50]`` to the ready register has four
gates (151 ps, 313.8 ps of slack against the 360 ps input budget). The
register path into the ready register reads -288.7 ps against -514.8 ps
on commit 61ce3f9, because the adder of the worst-case cost and its
compare are gone. The mapping has no sizing or buffering, so both figures
only compare the two RTLs. The flow has not been run on commit 323d49a.
Gate-level runs, coverage, mutants and the message model were not run.
The bench samples the sibling's FIFO once per ``clk_core`` cycle, after
its messages have usually left, so the waiting acknowledgements are the
better figure. The release bound with the new limit is measured only on
the review cases. Going by the difference between dd-1 and dd-4, the
same-cycle case of a reply is reached at 2 of the 7 gaps, which the bench
cannot see at the pins.

10. Loads that leave out lowered acknowledgements
=================================================

Two defects of the tracker's outstanding counts were found with legal
input on the RTL of commit 61ce3f9. Both are repaired in ``tracker.sv``.

A load of an epoch's count took the row total, and that total still holds
every acknowledgement of the epoch that waits in a queue or sits in a port
register or message slot. Those that arrived while the count was exact had
already lowered it. A count overstated by an acknowledgement taken in the
cycle of a row read let the next load apply, and that load put the waiting
acknowledgements back. The exact count then waited for their row updates,
which lost the rank to the urgent entries of newer epochs. In the failing
case the last acknowledgement of segment 2's epoch 94 left the count at
one, and its zero flag was set three edges after the count took that
acknowledgement, one edge past the bound. Commit 9ca2a4c counts, in the cycle of the row
read, the entries and arrivals of the load's epoch that lowered the count
(queue heads and ring entries and waiting slots without the seven-or-more
flag, and arrivals with an exact base), and the count array and the port
path take the held class less that number.

A message slot was stored as a count of seven or more from the count as it
stood before the held load of its cycle, while the port path forms the
flag after it. A slot that arrived in the cycle in which a settled total
of one was loaded was later dropped as one without a count, and
ERRORS[23:16] counted an underflow. Commit 4a641ef forms the slot's flag
after the held load. The port register and the queue store already did.

The logic added to timing paths is a 3-bit subtraction between the held
class and the new 3-bit register, ahead of the count array's compare and
the port path's base. In the row-read cycle 48 epoch compares against the
load's epoch and a sum to seven feed that register, partly from the port
arrivals' base and the slots' flag look-ups. None of it passes through the
rank or reaches ``ack_hold``. The slot's flag gains one look-up of the held
load's one-hot epoch into the message queue's flags. When
``segN_ack_ready`` falls is unchanged.

=====  ==========================================================
Run    What ran
=====  ==========================================================
tr-3   bench of commit 61ce3f9
tr-4   the bench of commit 9ca2a4c on the RTL of commit 61ce3f9,
       runs review and config, built by hand with the sign-off
       tool's Verilator options
tr-5   bench of commit 9ca2a4c
tr-6   ``+test=ack_bursts`` with seeds 1 to 64 and 60 bursts each,
       on tr-4's and tr-5's sources, three runs at a time
=====  ==========================================================

tr-4 on the RTL of 61ce3f9:

.. code-block:: text

   BENCH FAIL: completion 1337 (segment 0, accepted cycle 808) released at cycle 1232,
               9 cycles after cycle 1223 (acknowledgement of write 1636 at cycle 1223, bound 8)
   BENCH FAIL: slot at the settled load, offset 28: ERRORS reads 00010000 after
               acknowledgements that each had a count

The table compares the RTL before and after the two repairs.

==========================================  ===============  ===============
Figure                                      61ce3f9          9ca2a4c
==========================================  ===============  ===============
bench items passed (tr-3, tr-5)             16 of 17         16 of 17
review run                                  fail, 4 late     pass
config run                                  fail, 3 offsets  pass
burst seeds that miss the bound (tr-6)      13 of 64         0 of 64
worst release over tr-6                     11 cycles        7 cycles
releases measured over tr-6                 not summed       382,143
bench run time in all                       29.0 s           34.0 s
==========================================  ===============  ===============

``limits`` fails on both as listed (review row E3). The review run took
11.1 s against 7.1 s, most of it for the bursts, and the config run 0.5 s
against 0.4 s. The count of seven or more is still
argued rather than proven (weft-rco Specification, section 18), and the
sweep covers only the burst pattern. Neither synthesis nor placement was
run on the repaired RTL, so the depth of the added logic is estimated from
its structure only.

The tracker logic of the two repairs was then retimed without a change at
any port (commit a9a68ad, runs tt-1 to tt-6). The flag
of seven or more that a port arrival stores, holds the ports with and leaves
out of the lowered total is formed from the held class and the lookups,
without the compare against the held count. The ports and slots read their
own inverted copy of the held class, the lowered total and the underflow bit,
so the subtract that feeds the 128 counts has no other load. The arrivals in
the port registers and message slots, which end in the flag lookups, join
the lowered total at its last adder. The count array takes its own inverted
copy of the decoded low index, which halves the load of the decoded copy at
the head of the concentrator's path (98 to 50 pins per bit in tt-5).

=====  ==============================================================
Run    What ran
=====  ==============================================================
tt-1   bench of commit 916ba04
tt-2   bench of the retimed RTL
tt-3   tt-1's binary, seeds 1 to 16 of ``ack_bursts``, 1 to 10 of
       ``ordering``, 1 to 5 of ``resets`` and ``unrouted_resets``, 1 to
       3 of ``review``, 1 and 2 of ``stale_acks`` and 1 of ``config``
tt-4   tt-3's seeds on tt-2's binary
tt-5   ``tracker`` with SEGMENT 3 alone through Yosys (slang front end,
       ABC on the RVT SS libraries) and OpenSTA with ideal clocks,
       1.0 ns and no wires, on commits b9b05ca, 916ba04 and the retimed
       RTL, once as dd-5 and once with ABC's buffering and sizing
tt-6   the retimed tracker and that of commit 916ba04 side by side
       under random input, seeds 1 to 5 of 200,000 cycles for each of
       segments 0 to 3, every output compared each cycle
=====  ==============================================================

The table gives the worst slack from the decoded port index (the start of
every rb-3 tracker path) into the named registers in tt-5, in ps.

Columns A to C use the dd-5 method on commits b9b05ca and 916ba04 and on
the retimed RTL, and columns D to F the same with ABC's buffering.

================  =======  =======  =======  =======  =======  =======
Endpoint          A        B        C        D        E        F
================  =======  =======  =======  =======  =======  =======
``written_hit``   -189.0   -237.2   -190.1   7.6      -125.4   -86.4
``row_hit``       -189.3   -183.7   -107.4   12.9     -44.4    -47.7
``path_open``     -245.9   -228.0   -131.4   -19.5    -93.2    -9.8
``remote_hold``   -247.1   -229.8   -295.7   -59.0    -64.6    -125.8
``ack_hold[0]``   -680.9   -919.7   -836.6   -119.4   -251.9   -256.4
slot epoch group  -564.0   -756.8   -576.1   -133.8   -235.6   -186.5
update decrement  -472.3   -438.5   -370.9   -177.1   -272.1   -266.3
macro ``raddr``   -269.9   -273.6   -167.4   -63.3    -155.6   -83.5
``held_lowered``  none     -631.9   -61.3    none     -405.1   -63.1
================  =======  =======  =======  =======  =======  =======

The bench gave 16 of 17 on tt-1 and tt-2, and ``limits`` fails on both
with the same message (review row E3). The 42 seed runs of tt-3 and tt-4
give identical logs apart from run time, last ``bench:`` lines included.
tt-6 found no difference in any output. Its stimulus is random rather
than legal, and a mutant that dropped the lowered arrivals from the total
was found in the first 300 cycles, while one that dropped the underflow
term from the arrival's flag of seven or more was not found in 100,000.

The unit figures have no wires and the mapping differs from run to run
by about 100 ps on the same logic, so they only rank the RTLs. From the
port index, ``remote_hold`` and ``ack_hold[0]`` remain worse than on
commit b9b05ca, and the subtract still feeds the 128 counts through one
net. Neither synthesis nor placement of the whole block was run on the
retimed RTL.

The switch input's posted stream was retimed after placement rb-3, whose
worst path from an ingress beat FIFO head into the switch ended at
``out_beat_valid[3]`` (-90.5 ps, 1,586 failing endpoints from ingress 1
against 32 in rb-2). The drop flag of the head entry had added one AND
term to ``eligible_posted``, and removing that term alone restored the
path in a trial mapping. Each input now registers two flags a cycle ahead,
the head present and routed and the head present and marked for dropping,
from the same two next-head candidates that the egress register already
picks between with the late pop. ``eligible_posted`` and ``unrouted_pop``
each take one flag where they took the count compare and the route bit, so
the grant cone has one term fewer than on commit b9b05ca. The ports behave
the same in every cycle.

=====  ==================================================================
Run    What ran
=====  ==================================================================
st-1   bench of commit 916ba04
st-2   bench of the retimed switch with the route's unused bit still kept
st-3   bench of the retimed switch, and the seed set below on its binary
       and on st-1's
st-4   ``switch`` alone, and ``weft_rco`` with every unit except the four
       ingresses and the switch left as a black box, through Yosys (slang
       front end, ABC on the RVT SS libraries) and OpenSTA with ideal
       clocks, 1.0 ns and no wires, on commits b9b05ca, 916ba04 and the
       retimed RTL
=====  ==================================================================

The table gives the worst slack of st-4 into the named endpoints and, in
parentheses, the cells on that path. The mapping has no buffering or
sizing, so nets of high fanout dominate and the figures only compare RTLs.

==================================================  ===============  ===============  ===============
Path                                                b9b05ca          916ba04          retimed
==================================================  ===============  ===============  ===============
switch alone, beat inputs to ``out_beat_valid``     -2413.3 (13)     -3083.2 (14)     -2119.0 (14)
switch alone, beat inputs to ``out_hdr_valid``      -2381.6 (14)     -3120.4 (14)     -1904.3 (12)
switch alone, beat inputs to ``hdr_out``            -2353.7 (12)     -3130.7 (13)     -2248.3 (15)
switch alone, beat inputs to ``beat_out``           -4192.7 (13)     -3891.7 (12)     -4409.9 (12)
switch alone, beat inputs to ``beat_pop``           -2432.9 (13)     -2595.6 (13)     -2083.9 (12)
switch alone, beat inputs to ``posted_count``       -2674.1 (16)     -2739.7 (16)     -2164.6 (14)
ingress 1 to ``out_beat_valid``                     -1529.9 (15)     -2217.2 (15)     -1651.6 (14)
any ingress to ``out_beat_valid``                   -2470.3 (14)     -3003.1 (15)     -2789.0 (15)
any ingress to ``hdr_out``                          -2479.2 (14)     -2801.5 (14)     -2834.2 (14)
any ingress to ``beat_out``                         -3900.6 (15)     -5104.8 (15)     -4556.0 (16)
any ingress to ``in_hdr_ready``                     -2965.8 (16)     -3616.4 (16)     -2972.7 (17)
any ingress to ``in_beat_ready``                    -2900.9 (16)     -3426.1 (18)     -2706.9 (18)
==================================================  ===============  ===============  ===============

st-1 and st-3 both passed 16 of 17 items, with ``limits`` failing for the
listed cause only (review row E3). The seed set was ``ack_bursts`` 1 to
16, ``ordering`` 1 to 10, ``resets`` 1 to 5, ``review`` 1 to 3,
``stale_acks`` 1 and 2, ``config`` 1 and ``unrouted_resets`` 1 to 5. All
42 runs passed on both binaries, and every ``bench:`` line of every run is
identical between them.

Not done: the switch alone is at or under commit b9b05ca on every valid
and count path except ``beat_out``, whose select net of 257 loads swings
from mapping to mapping. With the ingresses mapped together, the paths
into ``out_beat_valid``, ``hdr_out`` and ``beat_out`` are shorter than on
commit 916ba04 but still above commit b9b05ca. The OR terms of the drop
pop in ``beat_pop`` and ``posted_pop`` are unchanged, since removing them
in a trial gained nothing. No buffered mapping, synthesis of the whole
block or placement was run.

A second retiming of the same logic followed (commit a46bd6b, runs tt-7 to
tt-14). In the unit netlist of commit 7dd44a6 the subtract of the lowered
total from the held class still drove all 128 counts through one net per
bit, the 48 compares against the load epoch shared the load epoch's mux
(70 loads), and both port holds took the rank's result through the done
and store nets of the port queues (48 loads). The held class, lowered
total and underflow bit are now kept once for each quarter of the count
array and written only by loads of that quarter's 32 epochs. The compares
read their own register of the load epoch. ``port_waiting`` and
``remote_hold`` are selected last by the take bits, from candidates formed
ahead of the rank.

=====  ==============================================================
Run    What ran
=====  ==============================================================
tt-7   bench of commit 7dd44a6
tt-8   tt-5's synthesis and timing on the retimed RTL, both mappings
tt-9   a trial that formed the load epoch copy behind two register
       copies instead, rejected (``held_lowered`` at -2022.5 ps and
       -609.2 ps)
tt-10  tt-3's seeds on tt-7's binary
tt-11  bench of the retimed RTL
tt-12  tt-3's seeds on tt-11's binary
tt-13  the retimed tracker and that of commit 7dd44a6 side by side, as
       tt-6, segments 0 and 3, seeds 1 to 3, and two mutants
tt-14  tt-5 and tt-8 again with ABC delay targets of 950 and 1050 ps
tt-15  tt-8 on a trial without either hold change
tt-16  tt-8 on a trial with the port hold change only
=====  ==============================================================

The table gives the worst slack in tt-5 and tt-8, in ps, from the decoded
port index except in the last two rows, which take any start point.
Columns A to C use the dd-5 method on commits b9b05ca, 7dd44a6 and
a46bd6b, and columns D to F the same with ABC's buffering.

=====================  =======  =======  =======  =======  =======  =======
Endpoint               A        B        C        D        E        F
=====================  =======  =======  =======  =======  =======  =======
``written_hit``        -189.0   -190.1   -195.9   7.6      -86.4    -90.0
``row_hit``            -189.3   -107.4   -239.4   12.9     -47.7    -84.9
``path_open``          -245.9   -131.4   -221.4   -19.5    -9.8     -58.6
``remote_hold``        -247.1   -295.7   -387.3   -59.0    -125.8   -148.7
``ack_hold[0]``        -680.9   -836.6   -474.6   -119.4   -256.4   -144.0
slot epoch group       -564.0   -576.1   -1030.4  -133.8   -186.5   -206.2
update decrement       -472.3   -370.9   -435.6   -177.1   -266.3   -259.9
macro ``raddr``        -269.9   -167.4   -342.6   -63.3    -83.5    -181.7
``held_lowered``       none     -61.3    -69.7    none     -63.1    -45.2
``held_lowered``, any  none     -1600.4  -1241.5  none     -523.9   -507.7
count array, any       -781.1   -2318.0  -887.6   -274.1   -411.3   -396.0
=====================  =======  =======  =======  =======  =======  =======

tt-7 and tt-11 gave 16 of 17, and ``limits`` fails on both with the same
message (review row E3). The 42 seed runs of tt-10 and tt-12 give
identical logs apart from run time, last ``bench:`` lines included. tt-13
found no output difference. A mutant that read the wrong quarter's copy
was found within 40 cycles, and one that dropped the kept entry's flag
when an arrival is taken beside a dropped head was found in four of eight
seeds.

Not done: the rank's own logic is unchanged, yet its paths into
``written_hit``, ``row_hit``, ``path_open`` and ``raddr`` moved by up to
175 ps between mappings of B and C, and ``remote_hold`` and the slot epoch
group remain above commit b9b05ca in both mappings. ABC gave identical
netlists for all three delay targets in tt-14, so the spread of one
mapping cannot be measured that way. The two trials show it instead.
Without either hold change (tt-15), ``remote_hold`` reached -189.6 and
-62.1 ps and ``ack_hold[0]`` fell back to -926.2 and -222.1 ps. With the
port hold change alone (tt-16), ``ack_hold[0]`` reached -496.1 and
-80.9 ps, yet ``remote_hold``, whose logic was then that of commit
7dd44a6, fell to -699.9 and -183.5 ps. Neither synthesis nor placement of
the whole block was run on the retimed RTL.
