===========================
weft-rco Design Review
===========================

:Block: ``weft_rco``
:Status: RTL freeze: not yet declared

1 Findings
==========

The plan was reviewed twice before the RTL, each time by reviewers who had no
part in it and who worked concrete cases through it. The table lists each
finding with its failing case, its severity, the fix or the reason for none,
and the test or run that covers it. R1 to R13 come from the review of the
plan, and C1 to C5 from the review of the fixed plan. The E rows come from
a review of the reset-ordering closure by a reviewer who had no part in it.
Row E8 comes from a later review of the handshake after a ``clk_d2d``
reset, and row E9 from the review of the coalescing table on branch
``e3-coalesce`` (its row F4), whose receiving side is this RTL's. Row E10
was found by a bench probe of the port stop of specification section 4.1.
Row G1 comes from a review, by a reviewer who had no part in them, of
four later changes: dropped writes from the sibling, the pacing of
``d2d_rx_ready``, loads that leave out lowered acknowledgements, and the
single answer to a link-reset message handled as this die queues its own.

.. list-table::
   :header-rows: 1
   :widths: 5 37 9 30 19

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - After reset a completion enters segment 0 while segment 3 has never
       written. Its field named segment 3's empty open epoch, which never
       closes, so the completion waited forever.
     - serious
     - A field names the open epoch only when that epoch holds writes, and
       the snapshot then closes it. Otherwise it names the epoch before.
     - ``model/messages.m``, ``bench run +test=review``
   * - R2
     - A write is tagged with epoch 5 in the cycle that 5 closes. The last
       acknowledgement of the earlier writes sets flag 5 before the late
       increment arrives, and a later completion passes the write.
     - serious
     - The closing row's zero flag stays clear, and the row stays in
       flip-flops, until the last increment that can carry its epoch.
     - ``model/tracker_pipeline.m``, ``bench run +test=review``
   * - R3
     - A released completion takes egress 1 while its data waits in the
       bridge behind a posted write to egress 1, which waits for the egress.
     - serious
     - A header waits at its switch input for its first beat, an egress is
       granted only to a packet whose first beat is present, and the bridge
       returns completion data in release order, never inside a packet.
     - ``bench run +test=review``, ``bench run +test=ordering``
   * - R4
     - Acknowledgements at full rate keep the macro's write port busy, so a
       closed row waits about 250 cycles to be written, and every completion
       waits for it.
     - serious
     - A row register applies consecutive updates to one row, the macro is
       written only when it takes another row, and the closing row takes the
       write port first.
     - ``model/tracker_pipeline.m``, ``bench run +test=review``, ``bench run +test=workload``
   * - R5
     - Writes to segments 1 and 2 share epoch 7 and are acknowledged in one
       cycle. The merged update lowers one counter only, and epoch 7 never
       retires.
     - serious
     - A merged update lowers each counter by its own number.
     - ``bench run +test=review``
   * - R6
     - The last acknowledgements of epochs 40, 41 and 42 reach tracker 0
       together. With one read port the third row is read two cycles late,
       and the release comes in cycle 10.
     - serious
     - A saturating count of outstanding writes per epoch in flip-flops sets
       the zero flag without a row read. The bound has no exception for load.
     - release-bound check in every run, ``bench run +test=review``, collisions in ``bench run +test=ordering``
   * - R7
     - Segment 1 has reached its wrap limit. Its oldest write waits on a
       device whose credit depends on a posted write stuck behind a
       completion that waits for a close.
     - serious
     - ``segN_cpl_stop`` is raised while the hold queue has reached its stop
       level or any segment's oldest referred epoch lies more than 98 behind its current one.
     - ``bench run +test=limits``
   * - R8
     - Writes W2 and W3 to the sibling share an epoch across a ``clk_d2d``
       reset. W2's late acknowledgement cancels W3's count, and a completion
       passes W3.
     - serious
     - The link reset closes every open epoch that holds writes, flips a
       generation carried in the tag, clears the sibling counters and
       discards acknowledgements of the old generation.
     - ``bench run +test=review``, ``bench run +test=resets``
   * - R9
     - A core reset on die A loses a write from die B, whose oldest epoch
       then never retires. A's FIFO halves also disagree on their pointers.
     - serious
     - Either reset resets both halves of both FIFOs, and a core reset sends
       a link-reset message.
     - ``bench run +test=review``, ``bench run +test=resets``, ``model/messages.m``
   * - R10
     - A window of 4 x 16 full entries needs 8,192 flip-flops and reaches
       15,360 instances before the picker, past the hold-queue budget.
     - serious
     - Only half A is kept in the window, and half B is read by slot on
       release. The depth follows the placed count.
     - first synthesis count and placement in runs/
   * - R11
     - A tree of about 290 ps plus a late 100 ps offset gives 390 ps of
       insertion, and late tracker macros take hold buffers past 8% of the
       cell area.
     - serious
     - Offsets are early only, taken from the trunk, the tracker macros are
       early and the retire pointer has none.
     - skew, insertion and hold-share scripts on the routed run in runs/
   * - R12
     - About 100 gated branches below a hand-listed trunk are left
       unbalanced, and the macros get a tree of their own.
     - moderate
     - The trunk ends at one tap per quadrant, the builder balances all
       below, and macro clock pins join the register tree after it is built.
     - skew script after the clock tree and after routing, in runs/
   * - R13
     - Updates e, f, e come in consecutive cycles. The third read meets the
       first write on the same edge and returns the old row, so a decrement
       is lost.
     - serious
     - The row read at one edge is loaded into the row register at the next,
       and a read of a row written on the same edge takes the written data.
     - ``model/tracker_pipeline.m``, ``bench run +test=review``
   * - C1
     - An epoch holds four writes, and its count saturates at 3. Three
       acknowledgements bring the count to 0, and the zero flag is set while
       one write is still in flight.
     - serious
     - 7 means seven or more. The count is loaded from the exact row total
       whenever the row is in the row register, and the flag is set only from
       an exact count.
     - ``model/tracker_pipeline.m``, ``bench run +test=review``, ``bench run +test=ordering``
   * - C2
     - A memory read at the head of a switch input waits for a bridge without
       non-posted credit, and the posted writes behind it wait too, so the
       hub deadlocks.
     - serious
     - Memory reads wait in a side queue of four per input, ``segN_np_stop``
       and ``segN_out_np_stop`` hold back reads, and writes pass them.
     - ``bench run +test=review``, ``bench run +test=ordering``
   * - C3
     - After a core reset the generation returns to 0, and an acknowledgement
       of a write sent before the reset lowers the count of a new write with
       the same tag.
     - serious
     - Closed by the link-reset handshake of specification section 10.6. The link is quiet from each reset until
       the sibling's done, which follows the acknowledgement of every write
       the sibling held, and the bridges are reset with ``rst_core_n``
       (integration notes, section 3). The done names the link reset it
       answers since row D9.
       The run ``stale_acks`` changed where that requirement makes it
       illegal: the acknowledgement of the write between segments from
       before the core reset is no longer returned. The new writes and the
       completion are now presented before the sibling's stale
       acknowledgement and wait at their closed ports until it has been
       discarded, because the handshake holds them.
     - ``bench run +test=stale_acks`` (failed before the handshake, passes
       now), ``model/messages.m`` with ``CORE_RESET_ACKS`` true
   * - C4
     - A field names an epoch that its snapshot has just closed, while the
       window still holds pointers from before the close. The half-open range
       shows it retired, and the completion leaves early.
     - serious
     - The pending range is closed, from oldest-open to current, and an entry
       is eligible only once the broadcast pipeline has passed its snapshot.
     - ``model/messages.m``, ``bench run +test=review``
   * - C5
     - A ``clk_d2d`` reset alone on die A loses A's acknowledgements of B's
       writes in the FIFO, and B's epochs never retire.
     - serious
     - After either reset a link-reset message is sent. A received one is
       handled as a ``clk_d2d`` reset and never answered.
     - ``model/messages.m``, ``bench run +test=review``, ``bench run +test=resets``
   * - D1
     - Ports 1 to 3 acknowledge the only writes of epochs 17, 18 and 19, and
       in the next cycle the three writes of epoch 20. With oldest-first
       service the row of epoch 20 is read after three queued updates, and
       the release comes in cycle 10.
     - serious
     - Every acknowledgement lowers its count at once. One that brings an
       exact count to zero is not stored, and a queue head whose epoch is
       flagged is dropped beside the served update. A closed epoch whose
       count reads seven or more is served first, and straight from the port
       register when its queue is empty, so its release shows in cycle 8 of
       the bound (specification sections 4.1 and 11).
     - ``bench run +test=review`` (queued row updates, where the count of
       three must release within 7 cycles and the RTL before the fix took
       8), the release-bound check, ``model/tracker_pipeline.m``
   * - D2
     - A message popped in the cycle after a received link-reset message is
       compared with the old generation, so old acknowledgements right behind
       the link reset are counted.
     - serious
     - Received tags are compared with the generation as it will be after
       the flip.
     - ``bench run +test=review`` (link reset burst)
   * - D3
     - A write to the sibling is tagged just before a link reset, and its
       increment arrives after the sibling counter was cleared. Its
       acknowledgement carries the old generation and is discarded, so the
       epoch never retires.
     - serious
     - The sibling counters are cleared when the quiet state ends, long
       after the increments of writes tagged before the flip, and the
       completion waits for the write's acknowledgement and the sibling's
       done. The late increment case changed with the link-reset
       handshake. Its write no longer comes from the die-link segment,
       because the die-link port takes no posted write of its own devices
       while the link is quiet (row E2). Its completion now comes through
       the die-link port, because the other ports stay closed until the
       sibling's done, and the done waits for the write's held
       acknowledgement.
     - ``model/messages.m`` counterexample behind a switch, and the late
       increment case of ``bench run +test=review``, a write to the sibling
       at ten offsets from a received link reset (offsets 0 to 5 old, and a
       tracker that keeps the increment of the flip cycle fails it)
   * - D4
     - Two ``clk_d2d`` resets flip the generation back, and an acknowledgement
       from before the first matches again.
     - moderate
     - Closed as C3. A link reset while the link is quiet keeps it quiet and
       is answered again, and the link-reset message waits until the writes
       for the sibling have left. Random traffic in the bench no longer
       presents a write for the sibling at the die-link port (row D8). The
       review run clears ERRORS before its link reset and removes the
       writes of its hand-made acknowledgement message from the sibling's
       pending list, because segment 0 stays closed and the sibling's done
       waits until those writes are acknowledged.
     - ``model/messages.m`` run ``messages_resets`` (two resets of either
       kind on either die), ``bench run +test=review``, ``+test=resets``
   * - D5
     - Each tracker left out one concentrator cycle at every close, so at one
       acknowledgement per cycle the source queues filled, acknowledgements
       were refused and a beat was lost every few completions.
     - serious
     - The closing row is written in the first cycle without a row update,
       and the concentrator never stops for it.
     - ``bench run +test=workload`` (32.00 GB/s, release bound)

   * - D6
     - Every failing endpoint of place-3 ran from a ready pin through the
       switch arbitration, so the ready inputs set the clock.
     - moderate
     - A skid entry behind each egress port register. The arbiter sees only
       the skid flags. A read waiting in the skid can still be presented
       after ``segN_out_np_stop`` rises, at most one in each stop interval.
     - ``bench run +test=ordering +seed=5`` and ``+test=review``; place-8
   * - D7
     - A sibling die that sends many link resets behind one held write can
       drive the current epoch to the wrap limit. The overflow close is then
       refused by the wrap rule, the open row's counter saturates at 0xFFFF,
       and a completion is released before the last write that it waited
       for is acknowledged.
     - moderate
     - While an overflow close is wanted and not accepted, the segment's
       header port is held, so at most five writes enter the full epoch
       after its counter reaches 0xFFF0 and no count is lost (specification
       section 4.6). The held port is listed in specification section 18.
     - ``bench run +test=overflow`` (overflow close under the wrap limit),
       which fails on the RTL before the fix
   * - D8
     - The handshake needs guarantees from the hub. Without them a write for
       the sibling passes the link-reset message, a write from the sibling
       arrives at the die-link port while it is quiet, or a bridge returns
       an acknowledgement from before a core reset.
     - serious
     - Stated as the hub's requirements in the integration notes,
       section 3: bridges reset with ``rst_core_n``, writes delivered ahead
       of a link-reset message or dropped, the die-link bridge draining
       during a link reset, a foreign tag on every write from the sibling,
       at most 65,535 unacknowledged writes from the sibling.
     - ``model/messages.m`` (``BRIDGES_RESET_WITH_CORE``, drain before the
       link-reset message), ``bench run +test=stale_acks``
   * - D9
     - A core reset of this die crosses a ``clk_d2d`` reset of the sibling.
       After the handshake the sibling sends a write that this die
       acknowledges right behind a done. A core reset of the sibling makes
       that acknowledgement stale, and the sibling takes the older done as
       the answer to its new link-reset message and counts it.
     - serious
     - Closed by a sequence value that each link-reset message and reply
       carries and each done echoes (specification, section 10.6). A done
       with another value is ignored. The value is held in a register
       without reset, because one cleared by ``rst_core_n`` repeats after a
       core reset. A hub that drops the messages in flight to a die in reset
       does not close the case, because the older done can be sent after
       the reset.
     - ``model/messages.m`` run ``messages_resets3`` (three resets of either
       kind on either die, no error). The same run finds the case with
       ``ECHO`` false or ``SEQUENCE_KEPT`` false, and with ``ECHO`` false
       and ``HUB_DROPS_IN_RESET`` true. No bench run takes an older done.
   * - E1
     - A write to the sibling has left the die-link egress and waits at the
       sibling's die-link header port, whose ready is low because its switch
       input is full or its overflow hold is on. A core reset of this die
       follows. Its link-reset message passes the write on the message port,
       and the sibling's done follows at once, because the write is not yet
       tagged there and its counter of foreign writes is zero. This die leaves
       the quiet state. The write, tagged with generation 0 before the
       reset, is then taken and acknowledged, and the acknowledgement lowers
       the count of a new write with the same tag. Requirement 2 of integration notes section 3 cannot mean
       that the block has taken the write, because that ready is the block's
       own, and delivery at the port alone leaves this gap.
     - serious
     - Closed in the block with a hub requirement (specification section
       10.6, integration notes section 3). A done also waits while the
       die-link header port presents a write from the sibling, and the
       die-link bridge presents the sibling's writes ahead of every other
       header, without a gap, and in place of an untaken header of its own
       devices (requirement 6). Requirement 2 now asks only for delivery to
       the sibling's die-link bridge ahead of the message, so the adapter
       never holds it. The done waits only for writes that the quiet state
       never holds and that pass the segment's own headers, so it waits for
       no handshake message and cannot deadlock as such a hold could.
       Still open: the model takes a die's knowledge of the waiting writes
       as given and has no order at the port, so neither it nor the bench
       checks requirement 6 or a bridge that breaks it. The end of an
       overflow hold during the quiet state is argued, not modelled,
       because the model has no overflow. A bridge that keeps a header of
       its own in front of the sibling's writes reopens the case.
     - ``model/messages.m`` with ``DONE_WAITS_FOR_PORT`` (run messages of
       ``make model``, 3,997,688 states, no error). With it false the model
       counts a stale acknowledgement after one core reset (192,578 states,
       under 1 s). The case ``sibling_port`` failed on the RTL before the
       fix (run e-old: done sent by cycle 237 while the write waited at the
       port) and passed on the fixed RTL in an extra bench (runs e-new and
       fn-3). In fn-3 the twelve runs of the bench pass, coverage passes
       over them and the extra bench, and the mutants catch 28 of 30 and
       20 of 20 (survivors 1 and 18 as before). The bench allows twelve
       runs, so the case now runs at the end of ``bench run
       +test=stale_acks`` and passes there (run fn-4). Its count of dones
       was read in the cycle in which the bench turned quiet, and there the
       done pushed at cycle 4670 reached the sibling two cycles later, so
       the count now waits up to 100 cycles for a done in flight. The
       done-waits case of the same run read its count in the same way and
       waits likewise.
   * - E2
     - The die-link segment has devices of its own, and a write of theirs
       whose address hits no window goes to the sibling through the same
       segment (interface specification, section 2.2). While the link is
       quiet the die-link port stays open, so such a write is tagged for the
       sibling. Its acknowledgement arrives while the link is still quiet and
       is discarded, its epoch never retires, and every completion that waits
       for it is held for good. Requirement 4 of integration notes section 3
       covers only writes from the sibling, and the die-link bridge sees
       neither the quiet state nor the routing, so a hub cannot hold such
       writes back. The message model and the bench never present a write
       for the sibling at the die-link port, even outside the quiet state.
     - serious
     - Closed in the block. While the link is quiet the die-link port takes
       no posted write without a foreign tag, so no write for the sibling is
       tagged at any port (specification section 10.6). A write from the
       sibling always carries a foreign tag (integration notes section 3,
       requirement 4), so the rule needs no second route decode at the port
       and also holds the own devices' writes to other segments, whose
       ports are closed meanwhile. The port's ready is registered, so while
       quiet it opens only in a cycle after one in which a header other
       than an own posted write was presented and not taken, and takes at
       most one header every two cycles. The held
       writes wait in the bridge, which lets the sibling's writes pass them
       (requirement 6), so they stop neither the done nor the sibling. The
       bench's own bridge does not reorder its headers, so no run shows a
       held write of its own in front of a write from the sibling.
     - ``model/messages.m`` with ``HOLD_SIBLING_WRITES`` and the die-link
       segment's writes to the sibling in every state (run messages of
       ``make model``, no error). With it false the model fails ``counts
       drain`` and ``completions released`` (4,555,144 states, 125 s, one
       ``clk_d2d`` reset). The case ``quiet_writes`` failed on the RTL
       before the fix (run e-old: the write taken at cycle 98 while quiet,
       its completion never released) and passed on the fixed RTL in an
       extra bench (runs e-new and fn-3). It now runs at the end of
       ``bench run +test=stale_acks`` and passes there (run fn-4).
   * - E3
     - The sibling is held in either reset for a long time while this die's
       bridges acknowledge writes that came from it. The sibling's receive
       port is not ready, so this die's transmit FIFO fills, and with four
       entries free ``tx_hold`` lowers the ready of every acknowledgement
       port. Writes between this die's own segments then stop retiring, and
       every completion on the die waits until the sibling leaves reset. The
       foreign tags that fill the FIFO are of no use, because the sibling's
       reset clears the counts they would lower. Neither the specification
       (sections 10 and 18) nor the integration notes say that a reset of
       the sibling stops this die.
     - moderate
     - Stated as a hub requirement, and the block's stall stays a listed
       miss. Integration notes section 7.2 requires the adapter to take and
       drop the messages to a die in either reset, and otherwise to hold
       ``d2d_tx_ready`` low only while the sibling's ``d2d_rx_ready`` is
       low. The block relies on that, because it cannot tell a sibling in
       reset from a slow one. Outside it the stall is unbounded, so the
       failing run is kept and listed in ``signoff/pending``. While it
       fails, the coverage and mutant checks judge nothing (runs rn-5 and
       rn-6, and fn-5 and fn-6 on the RTL of rows E1 and E2). Sign-off's
       gate-level check runs the case on the synthesized and the final
       netlist and fails it there in the same way, from each of its four
       start states (run so-3 on drt-16), so both gate-level rows are
       listed too. Specification section 18 lists the stall. An
       eight-entry table that merges acknowledgements of one sibling tag
       while the transmit FIFO holds was built on branch ``e3-coalesce``,
       where every bench run passes, ``limits`` included, with coverage
       and mutants met (runs e3-bench-3 and e3-cm-3). A review of that
       branch left eight rows open there (F1 to F8), among them a backlog
       that a steady stream of one tag never drains after a hold and a
       done that waits for acknowledgements that the sibling discards.
       Rows F1 to F3 and F6 to F8 were answered on that branch (runs
       e3-model-10, e3-bench-5 and e3-cm-5), while F4 (the table's order
       at the sibling's concentrator) and F5 (its timing at 1 GHz) stay
       open. No second review has read the answers and no synthesis or
       flow run has judged the table, so it is not in this RTL.
     - ``bench run +test=limits`` (long ``d2d_tx_ready`` hold): 16 writes
       from the sibling to segment 3 acknowledged with ``d2d_tx_ready``
       low, each in a message of its own, then eight completions between
       segments 1 and 3, each behind a write from segment 0. None of the
       eight was released during the hold of 3,340 cycles, and each of
       their writes stayed unacknowledged. All drained once the ready
       returned (runs rn-4 and fn-4, listed miss, 16 messages queued in
       fn-4). The writes first went to segments 1 and 3 in turn, and
       acknowledgements taken in one cycle share a message. Their
       acknowledgement delays are drawn from the bench's random stream,
       which moves with the RTL's timing, and on the RTL of rows E1 and E2
       the run's first case already ends two cycles later. There the 16
       acknowledgements formed 11 messages, seven entries stayed free, the hold level was never
       reached, and all eight completions were released in a hold of 212
       cycles. The case now fails if fewer than 12 messages are queued.
   * - E4
     - The sequence register starts from an arbitrary value whenever its die
       is powered up, or its scan chains shifted, while the sibling keeps
       running. A done that waits in the adapter or in the sibling's transmit
       FIFO echoes the last value sent before, and with one chance in 256 it
       equals the first value that the restarted die sends. It then ends the
       quiet state before the sibling has answered the new link-reset
       message, and the sibling's acknowledgements of writes from before the
       power loss, which carry generation 0, count against new writes as in
       row D9. Specification section 10.6 says that no hub guarantee on
       messages in flight is needed, and the integration notes do not require
       both dies to be powered and scanned together.
     - moderate
     - Stated as hub requirements 1 and 2 of integration notes section 7.2.
       Both dies are powered up and shifted together with both
       ``rst_core_n`` low across it, which clears the owed dones and both
       FIFOs, and the adapter drops the messages to a die in reset, which
       clears its buffer. The block relies on both. The sentence of
       specification section 10.6 that needs no hub guarantee on messages
       in flight disagrees with requirement 2 and is still to be brought
       in line. Open until then.
     - No run. The message model has no power-up with an arbitrary
       sequence value and a done in flight, and the bench never starts a
       die with one.
   * - E5
     - The ``clk_d2d`` domain of this die is reset again and again, as in
       repeated link training, while the adapter keeps a done from the
       sibling in its buffer. Each time the link comes up this die queues a
       link-reset message and raises its sequence value, so after 256 of them
       the old done matches and ends the quiet state before the sibling has
       handled the latest message. The argument of specification section
       10.6 that an older done would have to stay on its way across 256
       messages holds only if the adapter bounds how long it keeps a
       message, which the integration notes do not require.
     - minor
     - Stated as hub requirement 2 of integration notes section 7.2. The
       adapter drops every message to a die while either of its resets is
       low, taking from the sibling's transmit FIFO meanwhile, so no done
       outlasts the next ``clk_d2d`` reset of the die it was sent to. A done
       queued after that reset echoes a value that has reached the sibling,
       which lags the latest only by the messages still on their way to it.
       The block relies on this bound, and the
       same disagreement with specification section 10.6 as in row E4
       stays open.
     - No run. The bench's adapter never keeps a message across a reset.
   * - E6
     - Specification section 11 suspends the release bound for the whole
       quiet state, which lasts as long as the sibling takes to acknowledge
       the writes it holds, with no upper limit. The reason given, that the
       acknowledgement ports may be held for a handshake message, does not
       call for it, because the bound counts from the cycle in which the
       acknowledgement is taken. The die-link segment keeps taking
       completions and acknowledgements meanwhile, and the required bound of
       8 cycles has no exception for resets, so a late release there is
       neither bounded nor checked.
     - minor
     - Closed. Specification section 11 keeps the bound of 8 cycles from a
       segment-port acknowledgement while the link is quiet, and suspends it
       only for the link event and the walk of the closed rows. A held port
       delays only the cycle from which the bound counts, and
       acknowledgements on ``d2d_rx`` are discarded then and start no
       count. The RTL meets the bound there.
     - ``bench run +test=stale_acks`` (release bound while the link is
       quiet): the sibling holds a write from segment 0 after its link
       reset, so the link stays quiet for about 3,900 cycles. 24
       completions of the die-link segment wait in turn on one write from
       the sibling, on three acknowledged at three ports in one cycle, and
       on three acknowledged at one port in turn, each checked against 8
       cycles. Worst 7 cycles (run fn-4). The earlier rounds of one and of
       three writes sent own writes of the die-link segment, which the
       quiet port holds since row E2, so the case failed at its first round
       with write 35 never taken. Only the sibling's posted writes are
       taken there now, so every round sends writes from the sibling. The
       third kind of round already did and became the count of three at
       one port, so that no two kinds are alike. Runs rn-1 and rn-4 gave
       worst 7 cycles with the earlier stimulus on the RTL before row E2.
       Still open: the release-bound check of every run no longer measures
       these completions. The quiet port's ready is low in every cycle
       after one without a header, and the check takes each such cycle as
       a stall of the completion's entry, so its count starts only at the
       next round (25 measured in fn-4, worst 0 cycles).
   * - E7
     - Integration notes section 7 lists what the sibling die must do for
       the handshake, but not that its link-reset messages and replies carry
       a sequence value and that its done echoes the last value received. A
       sibling built to that list sends dones with bits [7:0] at 0, and this
       die then stays quiet unless its own value happens to be 0.
     - minor
     - Closed. Integration notes section 7.1 states that every link-reset
       message and reply carries the sender's sequence value in bits [7:0],
       raised by one for each and kept across resets, and that the done
       echoes the value of the last one received, with the encoding of the
       interface specification, section 2.4.
     - Document only. The bench's sibling echoes the value in every run,
       and a done with another value is not sent by any run.
   * - E8
     - A ``clk_d2d`` reset leaves ``done_owed``, ``announce_pending`` and
       ``announce_reply`` in ``d2d_port`` as they were, because only the
       core reset clears them. In the first cycle of ``link_up`` after the
       reset, ``link_event`` and ``link_reset`` are still low, so a reply
       that was waiting is queued at once. With no reply waiting, a done
       that is owed and ready is queued at once. The same edge sets
       ``announce_pending`` for this die's own link reset, which then waits
       two cycles for ``link_event`` and ``link_reset``, so the link-reset
       message follows three cycles later. Specification section 8.4 and
       interface specification section 1.5 say that the link-reset message
       comes first after a reset. A done is held back only by a link-reset
       message that is ready to go, so it also passes one that waits while
       writes for the sibling tagged before the reset are still inside the
       block. The scoreboard took any message of kind 1 as the first after
       a reset, so a reply passed.
     - moderate
     - Fixed in the RTL. The three registers clear when the link drops,
       and a pending link-reset message is kept only while the link has
       not come up since a core reset. A done waits while this die's
       link-reset message or reply is pending. The scoreboard requires
       this die's own link-reset message first after either reset. The
       netlists of this release carry the earlier RTL.
     - ``bench run +test=resets`` passes in seeds 1 and 3 with a
       ``clk_d2d`` reset while a reply is pending, while a done is owed,
       and while this die's own link-reset message waits for a write at a
       blocked die-link egress and the sibling's link reset arrives.
   * - E9
     - The concentrator of each tracker serves one epoch a cycle, and from
       the message at the head of its queue it takes only the slots that
       carry that epoch. A message whose four slots carry four epochs of
       one segment therefore takes four cycles, while the sibling can send
       one a cycle: each of its ports takes one acknowledgement a cycle
       for any write, and its transmit FIFO of 16 entries sends a
       backlog without a gap after a hold of its ``d2d_tx_ready``. Counts
       of three or more rank first, so the queue of messages and the port
       acknowledgements behind it wait, the receive FIFO fills and
       ``d2d_rx_ready`` falls. Specification section 11 bounds the
       release at 8 cycles after a port acknowledgement and 16 after a
       message.
     - moderate
     - Fixed in the RTL. ``d2d_rx_ready`` is paced by the cost of the
       received messages. Each costs one clk_core cycle for each epoch of
       its busiest segment, and a message is taken only while at most one
       cycle of row updates is owed for earlier ones (specification
       section 8.2), so the backlog waits in the sibling's transmit FIFO.
       The cost is taken from the receive port register. Until then the
       ready set at the edge that takes a message counts that message by
       its slot mask, so messages with one tag each are taken at one per
       clk_core cycle.
     - ``bench run +test=review`` (back-to-back messages): the sibling
       returns 108 acknowledgements of six closed epochs of segment 1 in
       28 messages without a gap, while younger epochs are acknowledged at
       ports. ``d2d_rx_ready`` is low in 80 of the 107 cycles, and all 193
       watched completions of the run keep the bound, worst 6 cycles (run
       dd-4, commit 323d49a). Before the pacing four of nine missed, the
       worst 73 cycles after its last message (run mb-1). ``bench run
       +test=workload`` (writes for the sibling at one a cycle): messages
       with one tag each are taken at 1.00 a cycle (run dd-4).
   * - E10
     - Four closed epochs of tracker 0 hold three writes each. The four
       ports return their acknowledgements four a cycle over three cycles,
       with one acknowledgement of each epoch in every cycle, and all 12
       are taken before the port stop of specification section 4.1 reaches
       the pins. With a 2-bit count each of them needed a row update from
       the macro, and the tracker lowers one row a cycle, so the four
       updates that finish the epochs fell due together. Specification
       section 11 bounds the release at 8 cycles with no exception for
       load, and interface specification section 1.4 allows
       acknowledgements in any order on any port.
     - moderate
     - Fixed. The outstanding count has three bits and is exact up to six
       (specification section 4.4), so an epoch of up to six writes
       finishes in the count array at the edge after its last port
       register. A row load only lowers an exact count, except after an
       underflow. An epoch of seven or more finishes through its row. The
       ports stay stopped while a port queue holds an entry of such a
       count, so its row load makes the count exact before the next
       acknowledgement arrives, and the 12 acknowledgements taken before
       the stop finish at most one such epoch (specification section 11).
     - ``bench run +test=review`` (epochs acknowledged together): the
       pattern, then two to four epochs with counts of three, four, seven
       and ten at every first port. Every release comes 6 cycles after the
       last acknowledgement (run ex-1).
   * - G1
     - ``DIE_LINK`` is 0 and the windows are programmed. A write from the
       sibling that no window takes is accepted at segment 0 while its beat
       is still in the bridge, and a memory read of segment 0's own device
       to segment 1 follows it. Specification section 7.1 says that a read
       behind such a write does not wait for it. The read records the
       dropped write among the writes ahead of it and is not offered until
       the write leaves the posted queue, which needs the write's first
       beat and room in the ingress's return register. The read accepted
       at cycle 80 still waits at cycle 120, while a read of segment 1
       accepted alongside leaves at cycle 82.
     - minor
     - Specification section 7.1 now says that the read waits until the
       dropped write leaves the queue, as a memory read waits for every
       posted write ahead of it. A read never passes a posted write in PCIe
       ordering, so the RTL is kept.
     - ``case_unrouted_read`` in bench run ``+test=stale_acks``: the read
       must wait while the write's beat is held and leave once it is
       taken (run rv-4 showed the wait).
