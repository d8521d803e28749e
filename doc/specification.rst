==========================
weft-rco Specification
==========================

:Block: ``weft_rco``
:Process: ASAP7, 1.0 GHz at SS (0.63 V, 100 C)
:Status: RTL freeze declared on the RTL of commit 2ad2e75 (section 19)

1 Function
==========

weft-rco keeps PCIe ordering across the four segments of the root complex on
one I/O die of a server hub. Each segment bridge hands the block 128-bit TLP
headers and 256-bit payload beats on valid/ready channels, and the block
switches them to the other segments. A completion that crosses a segment
boundary is never delivered ahead of a posted write that entered the hub
before it, in any segment. Each of the hub's two I/O dies carries one copy,
and the two copies exchange write acknowledgements over a 64-bit message port
on the die-to-die clock.

Ordering is kept with epochs. Every posted write that leaves a segment is
tagged with that segment's current 7-bit epoch and counted in the segment's
tracker until its destination acknowledges it. A completion takes a vector of
the newest epoch that it must wait for in each segment, closes those epochs
that are still open, and waits in its own segment's hold queue until every
epoch in its vector has retired. Memory reads are switched without a tag.

The block is one flat level with 12 two-port register-file macros, planned
at about 50,000 placed instances. Synthesis counts 190,306 standard cells
(run th-place), 3.8 times the plan, for the reasons given in section 2.
Each segment accepts one header, one beat and one acknowledgement per
cycle, which is 32 GB/s of payload per segment (section 12). The ports, formats and registers are given in the interface
specification, weft-rco Interface.

2 Units and pipeline
====================

The block is built from the units in the table, each one module per file.
The budget column gives each group's share of the planned 50,000 instances.

============  ======  ====================================================  ==============
Unit          Copies  Contents                                              Budget
============  ======  ====================================================  ==============
ingress       4       port registers, route decode, epoch tagging,          14,000 with
                      acknowledgement registers, payload steering           the switch
switch        1       4x4 header and payload crossbar, side queues for      with ingress
                      memory reads, egress arbiters and port registers
tracker       4       copies of the acknowledgement port registers,         10,000 with
                      concentrator, counter macro, row register, open and   retire
                      closing rows, outstanding counts, zero flags
retire        4       rotating find-first, oldest-open pointer              with tracker
epoch_ctrl    1       current epochs, closes, vector snapshot, wrap rule    with d2d_port
hold_queue    4       two queue macros, release window, release picker      15,000
d2d_port      1       message packing, two asynchronous FIFOs, dispatch     11,000 with
                                                                            epoch_ctrl and
                                                                            config_regs
config_regs   1       in-band configuration, routing windows, status        with d2d_port
============  ======  ====================================================  ==============

A posted write is registered at its segment port, where the ingress decodes
its destination from the routing windows and tags it with the current epoch
of its segment (cycle T). The increment reaches the segment's tracker in
cycle T+1, and the header enters the switch. The egress presents the tag
beside the header. The destination bridge returns the tag with its
acknowledgement, which is registered at that segment's port and routed by the
tag's source field to the tracker that counted the write.

A completion is registered at its segment port, where the ingress requests a
vector from ``epoch_ctrl`` in cycle T and receives it, registered, in cycle
T+1. The compressed header and vector are pushed into the segment's hold
queue. The completion leaves the queue when its vector has retired and its
egress is free. The bridge then sends the completion's data beats, if it has
any, and the switch forwards the completion.

A memory read is registered at its port, decoded and placed in the
memory-read side queue of its switch input. It carries no tag and no vector.

Traffic for the sibling die leaves through the egress of the die-link
segment, which a configuration register names. A write to the sibling die is
counted like any other, and its tag's destination index is its own source
segment. A segment never writes to itself on the die, so that index is free.

The plan's budget was an estimate made before the RTL. The table sets it
beside the synthesized cells and flops of each group (run synth-10, RTL of
commit 32be507, window depth 8, regfiles not counted) and gives the main cause of each excess.
No function was cut to meet the budget.

==================  ======  ================  ======  ==================================================
Group               Budget  Cells (synth-10)  Flops   Main cause of the excess
==================  ======  ================  ======  ==================================================
ingress, switch     14,000  44,946            14,802  four 258-bit beat registers in each ingress
                                                      (4,128 flops), the switch's input queues for
                                                      posted writes, reads and completions (5,900
                                                      flops), and the egress header and beat port
                                                      registers with their skid entries (3,272 flops),
                                                      each with its selection muxes
tracker, retire     10,000  54,719            4,512   the per-epoch outstanding counts and zero flags
                                                      of 128 epochs in each tracker (1,024 count flops
                                                      in all), the concentrator's source queues (720
                                                      flops) and the per-epoch compare and update
                                                      logic around them
hold_queue          15,000  12,532            3,232   none, the window holds 8 entries
d2d_port,           11,000  12,702            2,709   the words of the two message FIFOs (1,712 flops)
epoch_ctrl,
config_regs
other               0       48                6       clock muxes and reset synchronizers
total               50,000  124,947           25,261
==================  ======  ================  ======  ==================================================

The concentrator rules of section 4.1 came after synth-10 and add about
4,600 cells to each tracker, 18 look-ups of a 128-wide flag vector in
place of 4 (run synth-11: 144,440 cells and 25,396 flops in all). The 3-bit
counts of section 4.4, the registered decodes and copies of section 4.1 and
the later repairs and the tracker's register copies bring the block to
190,306 cells and 28,401 flops (run th-place).

The window depth is the one size parameter of the RTL. It was set to the
lowest depth of its range (section 6.2), because every depth from 8 to 24
leaves the block above the plan.

3 Epochs
========

3.1 Tagging
-----------

Each segment t has a current epoch current(t), the open epoch, and an
oldest-open epoch oldest(t), both 7 bits wide. Epoch numbers wrap modulo 128.
A posted write accepted at segment s is tagged in its port cycle T with
current(s) as it stands in T, with its destination index and with the link
generation (section 8.3). The tag is 12 bits wide and its format is given in
the interface specification.

A segment's open epoch is said to hold writes from the cycle in which a write
is tagged with it. This flag lives in ``epoch_ctrl`` and is set at tagging,
so a write whose increment has not yet reached the tracker already counts.

3.2 Vector snapshot (rule R1)
-----------------------------

A completion's vector has one 7-bit field for each segment. ``epoch_ctrl``
forms it in one step for field t as follows:

* When the open epoch of segment t holds writes, the field is current(t), and
  a close of that epoch is requested.
* Otherwise the field is current(t) - 1, which is already closed.

A field therefore names the open epoch only while that epoch's close is still
pending, and an empty open epoch is never waited for.

A header is tagged or snapshot in its port cycle, which always follows the
edge that accepted it, so both take place a fixed cycle after acceptance. A
write tagged in the snapshot cycle counts as ahead of the completion. A
completion therefore waits for every posted write accepted at any segment
port at the same edge as the completion or at an earlier one.

3.3 Pending test
----------------

Field v for segment t is pending while it lies in the closed range from
oldest(t) to current(t):

  (v - oldest(t)) mod 128  <=  (current(t) - oldest(t)) mod 128

An entry is ready when none of its four fields is pending. The closed range
is needed because a field may name current(t) in the interval before the
close has been accepted, and the entry must wait for that close.

The pointers that a window compares against reach it through registers, so a
window could see pointers older than an entry's own snapshot. Such stale
pointers can show a current(t) below a field that names a newly closed
epoch, and the field would then look retired. An entry therefore becomes
eligible only after the broadcast pipeline's length has passed since its
snapshot. The current epochs reach the window's broadcast register straight
from the register in ``epoch_ctrl``, so the pointers that an entry meets in
the cycle after its push are never older than its snapshot. The hold
queue's SNAPSHOT_WAIT is therefore 0, and an entry is compared from the
cycle after it is pushed.

3.4 Close sharing
-----------------

At most one close of a segment's epoch is outstanding at a time. A close is
requested by ``epoch_ctrl`` and accepted when the tracker's closing row is
free (section 4.3) and the wrap rule allows it, and never in two consecutive
cycles. current(t) advances at the edge that ends the accepting cycle, which
is at the earliest the edge that ends the snapshot cycle. Until then the
open epoch keeps its number and the close stays pending. A completion whose
snapshot finds a close pending shares it and takes current(t) as its field,
and writes tagged meanwhile join the closing epoch. Several completions that
request vectors in one cycle receive the same vector.

3.5 Wrap rule and cpl_stop margin
---------------------------------

An epoch number must never be referred to in two laps. For each segment t,
``epoch_ctrl`` measures how far behind current(t) the oldest epoch lies that
is still referred to, either as oldest(t) or as field t of any hold-queue
head:

  behind(t) = max over those epochs e of (current(t) - e) mod 128

The measure passes two registers. A close of segment t is accepted only
while the measured behind(t) is 124 or less, so that with the two cycles of
delay current(t) stays at most 126 epochs ahead and never advances onto an
epoch still referred to. A close that is refused stays pending, and
completions share it (section 3.4).

A waiting completion would block posted writes in its header channel, and a
posted write may be what retires the limit. ``segN_cpl_stop`` therefore tells
each bridge to present no completion while the measured behind(t) of any
segment exceeds 98, or while its own hold queue's occupancy has reached the
stop level. Because the measure may be one close stale, at least 24 closes
remain between 98 and the limit of 124. The margin must cover every close
that can still be asked for after the distance was sampled in cycle k.
Closes of one segment come at most one per cycle, and only from vector
requests, counter overflow and link resets. The table counts them.

======  ==============================================================
Closes  Source of a further close
======  ==============================================================
6       vector requests in cycles k to k+5, because the stop flag is
        high from k+3 and ``segN_cpl_stop`` from k+4, with one more
        cycle allowed for a bridge to react
8       completions already in the ingresses, one presented and one in
        the port register at each of the four segments, each asking in
        a cycle of its own
1       a link-reset close
1       a close forced by a counter near overflow
16      total, against the 24 available
======  ==============================================================

The stop is one flag for all segments, so every ``segN_cpl_stop`` rises
together. The hold queue's stop level of at most 60 of 64 entries leaves
room in the same way for the completions that can still arrive after its
own stop.

4 Tracker
=========

Each segment's tracker counts that segment's posted writes in flight, per
epoch and destination. The counts of closed epochs live in one 128x64
macro, one row per epoch of four 16-bit counters, counter d for destination
index d. The open row, the closing row, a 3-bit outstanding count per epoch
and 128 zero flags are flip-flops.

4.1 Concentrator
----------------

Every tracker loads its own copy of the acknowledgement port registers of
all four segment ports from the segment ports, as the ingresses load theirs,
and sees the four slots of each received message. It keeps those
acknowledgements whose tag names its segment as source. The copies sit with
the trackers at the centre, so the wire from each segment's pins is taken in
the port cycle and the concentrator starts from flip-flops beside it. Beside
each copy the tracker registers the epoch decoded for the flag lookups, an
inverted copy of the epoch for the age order and the pending test, another
for the epoch matches between arrivals (section 4.4), and three more copies
of the decoded low three bits: one for the count array's arrival
decrements and one each for the zero and seven-or-more lookups that the
rank reads. None of them loads the port register, and each lookup that the
rank reads starts from its own copy. Each
kept acknowledgement lowers its epoch's outstanding count in the cycle its
register is valid (section 4.4). Its row update is then served by the
concentrator, or waits for it in a source queue of five entries for its
port, or in a queue of four messages for the message port. Each tracker
takes its own copy of a received message from the message port's output
register before it reads the slots' flags, because that register lies far
from three of the trackers.

Each cycle the concentrator chooses one epoch among five candidates. For
each port the candidate is the head of its queue or the acknowledgement in
the port register. The port register is offered instead of the head when
the queue is empty, when the head is dropped in that cycle, or when only the
port register is urgent. An offered acknowledgement that is not taken is
stored at the tail of its queue, since row updates only lower counters and
may be served in any order. Each entry records whether the count of its
epoch read seven or more when it was stored, after any load of that cycle
(section 4.4). The fifth candidate is the
first waiting slot of the head message. A candidate of a closed epoch is
urgent in the cases of the table.

================  ==========================================================
Candidate         Urgent when
================  ==========================================================
port register     the outstanding count reads seven or more
queue head        it was stored while its count read seven or more, or
                  another entry waits behind it
message slot      always
================  ==========================================================

An entry stored while its count read seven or more never lowered the
count, and every row total that its epoch loads still holds it, so that
epoch cannot finish until it is served. Every other entry lowered the count
when it arrived, and no load puts it back (section 4.4). Candidates are
ranked as follows:

1. An urgent candidate comes first.
2. Among candidates of equal rank the oldest epoch, counting from oldest(t),
   comes first.

The concentrator takes every candidate and every slot of the head message
with the chosen epoch. The merged update lowers each of the row's four
counters by its own number of acknowledgements. Updates for the open or
closing row are applied in their flip-flops, and others go to the row
register (section 4.2).

A row update of a finished epoch is not needed, because that row is
rewritten from the open-row flip-flops when the epoch next closes. An
acknowledgement that brings an exact count to zero is therefore not stored,
and a queue head whose epoch's zero flag is set is dropped in the same cycle
as the update that the concentrator serves, without being offered. Each
queue drops at most one entry per cycle, so a flagged entry further back is
dropped when it reaches the head. Each head keeps its epoch decoded in
flip-flops for the flag lookups.

Every ``segN_ack_ready`` is lowered while a port queue of any tracker holds
two entries or an entry stored while its count read seven or more, and
while the message port's transmit FIFO is nearly full. Each port still
delivers two acknowledgements through the ready register and the port
register, so a queue holds at most four entries. The message queue stops
the message port when two messages are stored, with two more still in the
port's output register and the copy, and ``d2d_rx_ready`` is paced
by the cost of the received messages (section 8.2).

4.2 Row read and row register
-----------------------------

An update for a row in the macro reads that row at one clock edge (218 ps to
data), lowers it, and loads the result into the row register at the next
edge. Further updates to the row held in the register are applied there
without a read. The macro is written only when the register takes another
row, with the row that it gives up.

A read of the row being written at the same edge takes the written data
(same-edge bypass). Updates to epochs e, f and e in consecutive cycles
therefore give the third update the row that the first one wrote.

4.3 Closing row and late increments
-----------------------------------

A close moves the open row into the closing-row flip-flops and starts a new
open row at zero. An increment carries its epoch, so an increment that
arrives after its epoch has closed still lands in the right row. The
increment arrives in cycle T+1 for a write tagged in T. The closing row's
zero flag is held clear, and the row stays in flip-flops, until the last
increment that can carry its epoch has arrived. A write tagged in the cycle
of the close sends its increment in the next cycle, the cycle in which the
open row moves into the closing row, and that increment is folded in as it
moves, so the closing row is complete from its first cycle. The settled
row is written to the macro in the first cycle without a row update. The
concentrator never leaves out a cycle for it, so a long run of updates can
delay the write. A further close is accepted only when the closing row has
been written. Only the sweep at the end of a link reset's quiet state
(section 8.4) takes cycles from the concentrator.

4.4 Outstanding counts
----------------------

The 3-bit outstanding count of an epoch means 0 to 6 writes exactly, and 7
means seven or more. An increment raises it and saturates at 7. A decrement
lowers an exact count exactly and leaves 7 at 7. The acknowledgements of one
cycle that share an epoch, at the ports and in the message slots, lower its
count together by their number. While an epoch is open its
count reads 7. The count is loaded from the total of the four counters when
the epoch's closing row settles and whenever its row is in the row register,
and a counter above 15 is taken as seven. A row total still holds every
acknowledgement of its epoch that waits in a queue or sits in a port
register or message slot. Those among them that lowered the count when they
arrived are counted in the cycle of the row read, from the queue entries'
flags and the arrivals, and taken off the total before it is loaded. The
loaded value therefore holds only writes in flight and acknowledgements
that arrived while the count read seven or more and had not reached the row
by the row read. Those taken in the cycle of the row read reach the next
load of the epoch. A load only lowers the count. A load whose row update underflowed may also raise it, because the
acknowledgement without a count lowered the count but stopped at zero in
its own counter.

4.5 Zero flags
--------------

A zero flag says that its closed epoch has no writes in flight. It is
decoded from the outstanding count (count zero and the epoch closed and
settled), so it is set only from an exact count. When acknowledgements bring
an exact count to zero, the flag is set at the edge after their port
registers, without waiting for the row read. When the count was 7, the row
is read at the second edge after the port registers, and a zero row total
clears the count at the third. A nonzero exact total reaches the count at
the fourth edge. The zero flag of the closing row stays clear until its late
increments have arrived, and a flag is cleared when its epoch opens again.

An acknowledgement has no count when its epoch is not pending (outside
oldest(t) to the open epoch) or its outstanding count reads zero, whatever
its row holds. Rows of epochs unused since reset keep their power-up
contents, and a finished row keeps the total from before its last
acknowledgements. Such an acknowledgement is therefore found in the cycle of
its port register or message slot, and it is dropped there without being
offered or stored. A queue head or message slot that was stored while its
count read seven or more and whose zero flag is set had no count either,
and neither had an acknowledgement that is not taken in the cycle in which
its row register reaches zero. An update that would take a counter below
zero leaves it at zero. Each of these is an underflow, and the tracker
counts at most one in the ERRORS register per cycle.

4.6 Overflow close
------------------

A counter of the open row that reaches 0xFFF0 forces a close of the open
epoch, which leaves 15 writes of headroom for those tagged before the close
is accepted. The close takes the same path as a close requested by a snapshot
and obeys the wrap rule.

The wrap rule can refuse the close for as long as the segment's oldest write
is held. While an overflow close is wanted and not accepted, ``epoch_ctrl``
therefore asks the segment's ingress to hold ``segN_in_hdr_ready`` low. The
request is registered, and so is the ready flag, so at most five writes are
tagged into the full epoch after its counter reaches 0xFFF0 and no count is
ever lost. The hold ends at the edge that accepts the close. A close that is
accepted when it is asked for holds nothing. Note that the hold stops every
header of that segment, completions and memory reads included, until its
oldest write is acknowledged.

5 Retire
========

Each cycle, the retire unit of segment t advances oldest(t) past every closed
epoch whose zero flag is set, and stops at the first closed epoch whose flag
is clear or at the open epoch. This is a rotating find-first over the 128
flags, starting at oldest(t), and it is fixed at one cycle. The oldest-open
pointers of the four segments and their current epochs (56 bits) are
broadcast to the four hold queues, where each window registers them. Each
retire unit loads a second copy of its pointer for its own tracker, whose
rank and pending tests read it, so that the broadcast does not drive the
tracker's logic.

6 Hold queue
============

6.1 Compression
---------------

A completion's header is compressed into a 128-bit entry across the segment's
two 64x64 macros. Half A holds what the release decides on: the vector, the
requester ID and tag, the destination egress, the bridge's handle and
whether data follows. Half B holds header bits [95:32]. On release the
header is rebuilt, and header bits [124:120] and [31:0] come out as zero. The
entry format is given in the interface specification.

6.2 Window
----------

The oldest RELEASE_WINDOW_DEPTH entries of half A are also kept in
flip-flops. The depth is 8, within an accepted range of 8 to 24, and it is
set from the placed instance count, because it moves the size most. The
window entries are compared in parallel against the registered pointers with
the pending test of section 3.3. Every entry's ready bit is registered.
Entries enter the window in arrival order as older ones leave. Vectors only
grow along a queue, because the snapshots are taken in arrival order, so the
ready entries form a prefix of the window.

6.3 Picker
----------

Each cycle the picker releases the oldest ready entry whose egress is free,
provided the completion side of the segment's switch input has room and the
``segN_cpl_rel`` channel can take the handle. An egress is free while its
header skid entry is empty. Released completions leave the switch input in
release order, so a completion can wait there behind an earlier one of its
queue. A released entry leaves a hole in the window, which the window head
passes one per cycle, and slots are reused in queue order.

Completions with the same requester ID and tag have the same destination and
vectors that only grow, so an older one is ready and eligible no later than
a younger one, and the oldest-first picker releases them in arrival order. A
bus range changed between two such completions can send them to different
egresses, and their order is then free.

6.4 Release and completion data
-------------------------------

On release the entry's half B is read from its macro by slot, the header is
rebuilt and placed in the completion side of the segment's switch input, and
the handle is presented on ``segN_cpl_rel_handle``. Completion data stays in
the bridge until then. For a completion with data, the bridge sends its
beats, marked with ``segN_in_beat_cpl``, in release order, and never inside
another packet. For a completion without data, the order of its handle on
``segN_cpl_rel`` and its header at the egress is free.

7 Switch
========

7.1 Inputs and headers
----------------------

Each switch input holds a queue of posted-write headers, a queue of released
completion headers, a side queue of four memory reads, and a FIFO of the
payload beats from its ingress. A header waits
at its switch input until the first beat of its packet is present. Beats
marked as completion data belong to released completions in release order,
and the other beats belong to posted writes in header order.

A posted write from the sibling that finds no window (weft-rco Interface,
section 2.2) enters the posted queue marked for dropping, with no tag and no
count. Once it heads the queue and its first beat heads the beat FIFO, it
leaves the queue without a grant, and the rest of its beats are popped as
they arrive, one a cycle. A memory read behind it waits until it leaves
the queue, as for any posted write ahead of a read. In
the same cycle its foreign tag moves into a one-entry register of its
ingress, and the input drops the next such write only while that register
is empty or empties in that cycle. The register passes the tag to the
message port's packing register in the port's own slot (section 8.1), in a
cycle in which the acknowledgement in the port's register carries no
foreign tag and the message port's hold on the acknowledgement ports
(section 8.2) was off in the cycle before. The dropped write still marks
its segment's open epoch as holding writes until that epoch closes (section
3.2), so a completion may close an open epoch that holds no count.

7.2 Egress grant
----------------

Each switch input offers one packet at a time, taking its posted stream,
its completion side and its memory-read side queue in rotation among those
that are eligible. A packet with payload is eligible only when its first
beat heads the input's beat FIFO, and the beat's completion mark tells which
of the two streams it belongs to. Each egress grants in rotation over the
inputs that offer it a packet, with the configuration response as a fifth
requester at egress 0. A granted packet holds its egress until its last beat
has left, so packets never interleave at an egress.

Each egress has a port register and one skid entry for headers, and the
same pair for beats. The arbiter sees only whether the skid entry is empty,
so the ready inputs reach the load enables and never the arbitration. A
word granted while the port register is held waits in the skid entry and
moves to the port register when the bridge takes the word ahead of it. With
the ready inputs high, every word goes straight to the port register, so the
skid adds no latency.

An egress grants no memory read while its registered copy of
``segN_out_np_stop`` is 1. Because the pin is registered, one read can still
be granted in the cycle in which it rises, and a read that waits in the skid
entry is presented when the header ahead of it is taken.

7.3 Memory-read side queue
--------------------------

Memory reads wait in their input's side queue of four entries, so posted
writes and completions pass a read that its egress cannot take. Each read
records the posted writes of its input that were ahead of it, and it is not
offered until every one of them has been taken at its egress port, so a read
never passes a posted write that entered the same ingress before it.

``segN_np_stop`` is registered. It is 1 while the reads in the side queue,
the read in the ingress port stage and a read accepted at that edge number
four or more. With the bridge presenting a read only while ``segN_np_stop``
is 0, the queue can never overflow.

8 Message port
==============

8.1 Messages
------------

The message port exchanges 64-bit messages with the sibling die on
``clk_d2d``. The table lists the kinds. Their encoding is given in the
interface specification.

=================  =========================================================
Kind               Meaning
=================  =========================================================
acknowledgements   up to four 12-bit tags with a valid mask
link reset         this die has performed a link reset (section 8.4). A
                   reply is the answer to a received link reset and causes
                   none. Both carry the sender's sequence value
link-reset done    every write received from the sibling before its last
                   link reset or reply has been acknowledged or dropped,
                   and the foreign tags of those writes were sent ahead of
                   this message. It echoes the sequence value of that link
                   reset or reply
=================  =========================================================

``d2d_tx`` carries acknowledgements of the sibling's tags, which are the
foreign tags of writes that came from the sibling and were acknowledged or
dropped on this die. Each cycle, the foreign tags that reach the packing
register are packed into one message, the tag from segment port k in slot
k. ``d2d_rx`` carries acknowledgements of this die's own tags for writes
sent to the sibling. Each tag of a received message is routed by its source
field to a tracker.

8.2 FIFOs
---------

Each direction crosses between ``clk_core`` and ``clk_d2d`` through an
asynchronous FIFO of 16 messages, whose pointers cross in Gray code through
two-flop synchronizers. Bits [61:52] of a message are zero by format and
are not stored. The transmit FIFO raises the hold on every acknowledgement
port while four or fewer entries are free. ``segN_ack_ready`` falls two
cycles after the FIFO holds 12 messages, and the acknowledgements taken
meanwhile can fill it. ``d2d_rx_ready`` falls while fewer than three entries
of the receive FIFO are free. Every crossing is a Gray pointer or data
qualified by one. Each pointer bus is held to a delay under one
destination period (0.8889 ns) and 150 ps between its bits.

``d2d_rx_ready`` is also paced by the trackers' service rate. A message
costs one ``clk_core`` cycle for each epoch of its busiest segment, and the
cost is kept as a debt in ninths of a ``clk_core`` cycle, from which each
``clk_d2d`` cycle pays off eight. A message is taken only while the debt of
the earlier messages, after the payment of the edge that takes it, is at
most one ``clk_core`` cycle. The cost is found in the receive port
register and enters the debt one edge after the message is taken. The
ready that is set at the edge taking a message therefore counts that
message from its slot mask: a message with one tag costs one cycle, and
one with more tags lowers the ready for one cycle until its cost is known.
Messages with one tag each are taken in up to eight of every nine
``clk_d2d`` cycles, one per ``clk_core`` cycle, which is the rate at which
the die-link egress sends writes to the sibling. Messages of four epochs of
one segment come about every four and a half ``clk_d2d`` cycles.

8.3 Link generation
-------------------

Bit 0 of every tag is the link generation at tagging. A received
acknowledgement whose generation differs from the current one, or that is
received while the link is quiet (section 10.6), is discarded and counted in
the ERRORS register. The generation is compared only for acknowledgements
received on ``d2d_rx``, because a link reset clears only the sibling
counters. Acknowledgements at segment ports always count.

8.4 Link reset
--------------

A link reset is what the end of a ``clk_d2d`` reset, or a received link-reset
message that is not a reply, does to the ordering state on this die:

1. The link becomes quiet (section 10.6), and one cycle later every open
   epoch that holds writes is closed. The close is requested like any other
   and may stay pending (section 3.4).
2. The generation is flipped in the same cycle, and writes tagged from then
   on carry the new one.
3. Later acknowledgements of the old generation are discarded.
4. The sibling counters keep their writes until the link leaves the quiet
   state. The sibling counter of the open row and of the closing row is
   cleared in the cycle after the sibling's done ends it. The tracker then
   walks the closed rows in the macro, from the newest down to oldest(t),
   one row per cycle, and clears their sibling counters. Acknowledgements
   wait in the source queues during the walk, which takes at most 126
   cycles.

A completion that waits for a write to the sibling tagged before the link
reset is therefore released only after the sibling's done, which follows
the sibling's acknowledgement of that write.

After either reset ends, the message port sends a link-reset message before
any other, so the sibling die forgets the writes that this die lost. A reply
or done that was owed when the ``clk_d2d`` reset began is dropped, because
the link-reset message supersedes it. Foreign tags that reach the packing
register until it is queued are dropped, because the sibling clears their
counts when its quiet state ends. A received link-reset message is handled as a
link reset and answered with a reply. While this die's own link-reset
message still waits to be queued, that message answers it instead, and so
does one queued in the cycle in which the received message is handled.
Link-reset messages handled before the reply is queued, or in the cycle
that queues it, are all answered by it. The link has been quiet since the
link reset that the queued message answers, so no further answer is
needed. A reply is never answered with a link reset, so two dies never
exchange resets in a loop. The handshake that follows is described in
section 10.6.

9 Configuration
===============

Configuration arrives as in-band requests (kind Cfg) on segment 0, and each
is answered on segment 0's egress with a completion header and never
forwarded. The registers program the memory window and bus-number range of
each segment, the die-link segment and the hold-queue stop level, and read
back each segment's epochs, occupancy and stop, and the error counts. Cfg
headers on segments 1 to 3, and the reserved kinds on any segment, are
accepted, dropped and counted.

A configuration write takes effect for every header accepted at any segment
after the write's response header has been presented. Headers accepted
between the request's acceptance and its response may see either value.

10 Resets
=========

10.1 Structure
--------------

Each functional domain has its own active-low reset, ``rst_core_n`` and
``rst_d2d_n``. Each pin may change at any time, and each is synchronized
into its domain by a three-flop reset synchronizer, which asserts and
releases the domain's reset three cycles after the pin. The logic behind it
resets synchronously, because the kit's scan flip-flops have no asynchronous
reset. Every control register takes its reset on an ungated clock, and the
registers behind clock gates hold data only. The sequence register of the
message port has no reset (section 10.6). No port accepts a transfer while
the logic behind it is in reset. Its ready outputs are 0, its valid outputs
are 0, and its stop outputs are 1.

Either reset resets both halves of both message FIFOs. Each side of the
message port is held in reset while its own domain's reset or the other
domain's synchronized reset is asserted, and the other domain's reset
reaches it through a two-flop synchronizer. A half resets its pointer one
cycle after its reset flag changes, and the pointer crosses through a
two-flop synchronizer as well, so the far half always sees the reset no
later than the pointer's jump to zero and never reads or writes against it.

10.2 Core reset alone
---------------------

A ``clk_core`` reset clears all ordering state. Every epoch restarts at 0
with oldest-open equal to current, the hold queues and side queues are
emptied, the generation returns to 0 and the configuration registers take
their reset values. Headers, beats and acknowledgements in flight are lost,
and an egress may stop in the middle of a packet. The ``clk_d2d`` halves of
the FIFOs are reset with it, and the message port is idle. The link leaves
the reset quiet, and when the reset ends, the message port sends a
link-reset message first. The header ports other than the die-link
segment's open when the sibling's done arrives (section 10.6).

10.3 Die-to-die reset alone
---------------------------

A ``clk_d2d`` reset resets the message port and both halves of both FIFOs.
Messages in flight are lost in both directions. When it ends, the core
domain performs a link reset (section 8.4), and the message port sends a
link-reset message first. The segment ports keep working during the reset.
From the link reset until the sibling's done, the header ports other than
the die-link segment's are closed (section 10.6). Foreign tags of
acknowledgements accepted meanwhile are dropped, because the sibling will
clear the counts they would have lowered.

10.4 Both resets
----------------

When both resets are asserted, the block does what a core reset does. The
two may be asserted and released in either order. The link comes up when
both have ended, and the first time it comes up after a core reset it needs
no link reset, because the core reset cleared every count. When one reset
pin changes within a few cycles of the other, whether this die's generation
flips is free. One link-reset message is sent each time the link comes up,
so resets that overlap send one, and the sibling's generation flips once.

10.5 Minimum lengths
--------------------

While a reset pin is low, its own domain must take the reset, the far half
of each FIFO must be reset, and the far half's reset pointer must have
reached the near half before the near domain leaves reset. The pin's
synchronizer delays the release as much as the assertion, so the pin's low
time must cover this round trip. The table gives the worst case, with each
step counted in cycles of the clock that it runs on.

==========  =========  ====================================================
Near clock  Far clock  Step
==========  =========  ====================================================
1                      capture uncertainty of the near reset synchronizer
            3          two-flop synchronizer of the reset flag into the far
                       domain, with its capture edge
            1          far FIFO half resets its pointer
3                      two-flop pointer synchronizer back into the near
                       domain, with its capture edge
==========  =========  ====================================================

For ``rst_core_n`` this is 4 clk_core and 4 clk_d2d cycles, or
4 x 1.0 + 4 x 0.8889 = 7.56 ns, which is 8 clk_core cycles. For
``rst_d2d_n`` it is the same 7.56 ns, which is 9 clk_d2d cycles. The rest of
each domain needs less, because every control register takes its
synchronous reset at the first edge after the synchronizer's output falls.

Each reset pin must therefore be low for at least 16 clk_core cycles and 16
clk_d2d cycles, with both clocks running. Because clk_core is the slower
clock, this is 16 ns (18 clk_d2d cycles). It leaves 8 clk_core cycles of
margin for ``rst_core_n`` and 7 clk_d2d cycles for ``rst_d2d_n``, counted in
the pin's own clock. The same
figures hold for both resets together, and for either reset asserted in any
cycle of a transfer between the clocks. After the pin rises, a port accepts
a transfer in the first cycle in which its ready output is 1.

10.6 Ordering across resets
---------------------------

No acknowledgement of a write tagged before a reset of either die may lower
the count of a write tagged after it. The one-bit generation cannot ensure
this alone, because a core reset returns it to 0 and two link resets return
it to its earlier value. The two dies therefore close every reset with a
handshake of their own. Both carry this block.

The link of a die is quiet from each of its link resets, and from its core
reset, until the sibling's link-reset done arrives. While the link is quiet:

* every acknowledgement received on ``d2d_rx`` is discarded and counted as
  in section 8.3, and
* the header ports of every segment but the die-link segment are closed,
  and the die-link port takes no posted write of the die-link segment's own
  devices, so that no write for the sibling is tagged at any port. The
  die-link port stays open for the sibling's headers and for the other
  headers of its own devices. A posted write without a foreign tag is taken
  to be the segment's own, whatever its route, because a write from the
  sibling always carries one. The port raises its ready only as weft-rco
  Interface, section 1.5 gives, so it takes at most one header every two
  cycles. The ports close one cycle before the generation flips, so a
  header taken in that cycle is tagged with the old generation and
  counted before the flip.

The link-reset message, or the reply, is queued only once every write to the
sibling tagged before the link reset has left the die-link egress. A counter
of such writes in the block is raised a cycle after tagging and lowered a
cycle after a posted write for the sibling, known by its tag, is taken at
any egress. The message also waits while a tagged write is on its way to
the counter. A write routed before a change of DIE_LINK leaves through the
old die-link egress and is counted there. The counter needs 5 bits, because at most 4 x 4 posted
entries and the egress port and skid registers can hold them.

A die that receives a link-reset message or a reply owes the sibling a done.
The done is queued once this die has no link-reset message or reply pending,
once the foreign tag of every write from the sibling has reached the
packing register, and once no write from the sibling is presented at the
die-link header port. A 16-bit counter of foreign writes follows each one
from its switch input to the packing register, whether its tag comes with
the acknowledgement at a segment port or from a dropped write (section
7.1), and the done never passes a message in the packing register. A write
that arrived ahead of the sibling's message may still wait at the port
untaken, because the port's ready also falls while its switch input is
full, its overflow hold is on, or the quiet state spaces its headers. The
hub presents the sibling's writes ahead of every other header and without a
gap (weft-rco Integration Notes, section 3), so a cycle without one at the
port means that every such write has been taken and counted. The presented flag is registered from the port, so the
done waits one cycle longer than the port needs. A done received while this
die's own link-reset message or reply still waits to be queued is ignored,
and one received after it ends the quiet if it echoes that message's
sequence value. The acknowledgement ports are held for the few cycles that a
ready link-reset message or done needs to pass the acknowledgement messages
in the packing register.

The closure follows from the facts below. Every write to the sibling tagged
before a link reset left this die ahead of the link-reset message, and the
hub delivers it at the sibling's die-link bridge ahead of that message or
drops it (weft-rco Integration Notes, section 3). The sibling takes it
before its done, and its done follows the acknowledgements of every write it
had taken, so all those from before the reset arrive while the link is
quiet, and their counts are cleared when it ends. No write to the sibling is
tagged while the link is quiet, at any port, because a write from the
sibling that finds no window is dropped and never sent back. Segment-port
acknowledgements of writes from before a core reset never arrive, because
the bridges are reset with ``rst_core_n``. A
second link reset while the link is quiet keeps it quiet and leads to
another link-reset message or reply, so the two-generation aliasing of
section 8.3 does not arise from two link resets. Only the done that answers
the latest link-reset message or reply ends the quiet state.

The handshake also serves liveness. Once the resets stop, both links leave
the quiet state and every count drains, because the counts of writes for the
sibling tagged before its end are cleared when it ends, and the
acknowledgement of every later one is counted.
The done waits only for writes from the sibling at the die-link port, for
the tags of those already taken, and for this die's own link-reset message
or reply, and that message waits only for writes to the sibling to leave
the block. The tag of a dropped write waits only for the write's first beat
and a free slot. The quiet state never holds the
sibling's writes, and the hub lets them pass the die-link segment's own
headers, so they are taken once the die-link switch input has room and no
overflow hold is on, and neither waits for the handshake. A hub that held
the link-reset message until the block had taken the write could deadlock
instead, because an acknowledgement behind that message can be what ends the
overflow hold. The own posted writes that the die-link port holds wait in
its bridge and stop none of the sibling's writes. When the sibling resets,
its reset sends a link-reset message that this die answers, so a done lost
in the sibling's reset is owed again. Each die answers at most once per
received message, and neither answers a reply with a link reset.

A done must name the link reset it answers, because a done sent before the
sibling took this die's latest link-reset message or reply would otherwise
end the quiet state too early. Such a done is still owed, or still on its
way, when this die resets, and it covers none of the writes that this die
sent before the reset and the sibling has not yet received. Each
link-reset message and reply therefore carries an 8-bit sequence value in
bits [7:0] of slot 0, which the sender raises by one for each one it
queues. A die stores the value of the last link-reset message or reply it
received and echoes it in its done. A done whose value differs from that of
this die's last link-reset message or reply is ignored, and the latest one
is answered with another done, so the quiet state still ends.

The sequence register has no reset. A register cleared by ``rst_core_n``
would return to the same value after every core reset, and the message
model shows an older done with that value ending the quiet state. The
register starts from its power-up value, which both dies accept because the
first done echoes whatever was sent. A value repeats only after 256
link-reset messages and replies of one die, and an older done would have to
stay owed or on its way across all of them. No hub guarantee on messages in
flight is needed for this. Dropping the
messages in flight to a die in reset does not close the case alone, because
the sibling can send the older done after the reset has ended.

11 Latency budget
=================

The release bound is 8 cycles, with no exception for load. It is counted
from the cycle in which the last acknowledgement that a completion waited for
is taken at a segment port (``segN_ack_valid`` and ``segN_ack_ready`` high) to
the first cycle in which that completion's ``segN_cpl_rel_valid`` is high,
while its egress and ``segN_cpl_rel_ready`` are free and no earlier
completion of its queue waits at its switch input (section 6.3). In the
table the acknowledgement's cycle is cycle 1, so the release must show by
cycle 9. Each stage loads its register at the end of its cycle. The
pipeline shows the release in cycle 7 with an exact count. With a count of
seven or more the concentrator takes the acknowledgement from its port
register (section 4.1), and the release shows in cycle 8, one cycle inside
the bound.

=====  ======================================  ======================================  ==========
Cycle  Exact count                             Count of seven or more                  Placed at
=====  ======================================  ======================================  ==========
1      port register copies in the trackers    port register copies in the trackers    centre
2      count, zero flag                        concentrator, update register           centre
3      find-first, oldest-open register        row read, row total, count, zero flag   centre
4      broadcast register                      find-first, oldest-open register        centre
5      compare, ready register                 broadcast register                      window
6      picker, release register                compare, ready register                 window
7      ``segN_cpl_rel_valid`` high             picker, release register                window
8                                              ``segN_cpl_rel_valid`` high             segment
=====  ======================================  ======================================  ==========

An exact count needs no row update for the acknowledgements that arrive
while it is exact. Each of them lowers it at the edge after its port
register, and no later load puts it back while it waits in a queue, because
a load leaves out every acknowledgement that has lowered the count
(section 4.4). An epoch whose count is exact before its last
acknowledgements arrive therefore meets the exact column whatever the
queues and the other epochs hold. An exact count still holds the
acknowledgements that arrived while it read seven or more and have not
been loaded since. Those stored in a queue are urgent and stop the ports,
as below, and one taken in the cycle of a row read is removed by the load
of its own update two cycles later.

The spare cycle covers an acknowledgement of a count of seven or more that
is stored in its queue rather than taken at once, which happens when
another epoch is chosen in its cycle. Such an entry stops every
acknowledgement port until it is served (section 4.1). The stop reaches the
ports two cycles after the store, so at most 12 acknowledgements are taken
meanwhile, and an epoch of seven or more needs seven of them to finish. An
entry served in cycle n loads its count by the end of cycle n + 2, and the
next acknowledgement reaches the port registers in cycle n + 3, so it finds
the count exact once six or fewer writes are left. A completion waits for
every older epoch of the tracker as well, so the one epoch of seven or
more that can finish in those cycles outranks every urgent candidate that
its completion does not already wait for. Two or more cycles of waiting
miss the bound (section 18).

The bound counts from a later point in three cases, because the completion
cannot be released earlier:

* A completion that arrives after its last acknowledgement reaches its
  window and is compared within 8 cycles, and shows its release within 16
  cycles of the edge that accepted its header.
* Further completions freed by the same acknowledgement in one hold queue
  leave one per cycle, and each count starts at the transfer of the
  segment's previous release.
* An acknowledgement received on ``d2d_rx`` crosses the message FIFO first
  (port register and FIFO write, 2 clk_d2d cycles, then the Gray pointer
  register and synchronizer and the pop, 4 clk_core cycles, then the
  tracker's copy, 1 clk_core cycle, about 6.8 ns),
  so its bound is 16 cycles, counted from the first clk_core edge after it
  is accepted at ``d2d_rx``. A message that arrives behind others waits in
  the receive FIFO one clk_core cycle for each message ahead of it, and its
  bound grows by that wait. A completion that waits for acknowledgements of
  both kinds is held to the later of their limits. The pacing of
  ``d2d_rx_ready`` (section 8.2) takes a message only while at most one
  cycle of row updates is owed for earlier messages, so its slots are served
  within the bound.

The bound does not apply during a link reset's walk of the closed rows
(section 8.4), which takes the concentrator's cycles. It holds while the
link is quiet (section 10.6). A port held for a handshake message only
delays the cycle from which the bound counts, and an acknowledgement
received on ``d2d_rx`` in the quiet state is discarded and starts no
count.

12 Throughput
=============

Each segment moves one 256-bit beat per clk_core cycle in each direction.
At 1.0 GHz this is 256 bits x 10^9 /s = 256 Gb/s = 32 GB/s, which matches a
x8 PCIe port at 32 GT/s (8 lanes x 32 Gb/s). A header, a beat and an
acknowledgement can be accepted in every cycle, and each tracker serves one
row update per cycle, which keeps up because a segment tags at most one
write per cycle. The figure holds while no egress is asked for more than one
beat per cycle. A read waits for the writes ahead of it (section 7.3), so
with reads and writes for one fully loaded egress ``segN_np_stop`` can rise,
and the segment then takes only the bridge's other headers. The sustained
workload offers traffic in a rotating permutation and reports the lowest
segment's accepted payload bandwidth as ``FIGURE segment_gbps``. Its
measured value is recorded in runs/.

13 Memories
===========

All 12 macros are the kit's two-port register files, with separate read and
write clocks and a bit write mask. Each macro sits behind a wrapper, and its
read and write clocks come through their own clock-gate wrappers. The kit's
simulation model has the wrong ports, so the project uses its own
behavioural model with the kit's pin names. The table lists the macros.

==================  ======  ==============  =========  ============================
Macro               Copies  Size (um)       Area each  Use
==================  ======  ==============  =========  ============================
fakeregfile_128x64  4       8.36 x 33.60    280.9 um2  tracker counter rows
fakeregfile_64x64   8       8.36 x 28.00    234.1 um2  hold-queue halves A and B
==================  ======  ==============  =========  ============================

The macros take 4 x 280.9 + 8 x 234.1 = 2,996 um2. Their pins lie on the
west edge on M4, and each macro is placed with that edge toward the logic
that drives it. The kit ships only a typical timing view for them, with a
read clock-to-data of 218 ps. Timing through the macros is therefore an
estimate, and it carries the 10% derate for such views (218 ps becomes
240 ps).

14 Floorplan
============

14.1 Outline
------------

The outline is an L: a square bounding box with its northeast quarter
removed for the die-to-die adapter. The notch is kept free of cells, wires
and power straps on every layer. The size follows from the cell and macro
area at 53% utilization, with the L taking three quarters of the core's
square. The table gives the plan's figures and those of the floorplan of
run place-12, at window depth 8, whose cells include the scan flops swapped
in there.

==================  ================================  ================================
Quantity            Plan                              Floorplan of place-12
==================  ================================  ================================
standard cells      11,000 um2 (50,000 instances      19,101 um2 (124,947 cells of
                    at about 0.22 um2)                synth-10, 25,261 scan flops)
macros              2,996 um2                         2,996 um2
L at 53%            13,996 / 0.53 = 26,408 um2        22,097 / 0.53 = 41,692 um2
core square         26,408 / 0.75 = 35,211 um2        41,692 / 0.75 = 55,589 um2
side                187.6 um, rounded to 188 um       235.8 um, core set to 235.68 um
arm width           94 um                             120 um (die 240 um)
==================  ================================  ================================

The cell area came out at 1.7 times the plan's and the instance count at
2.5 times, so the outline is set from the floorplan, with a die of 240 um, a
core inset of 2.16 um and arms and notch 120 um wide. The core's L is
41,628 um2, which gives a starting utilization of 53.1%. Repair and the
clock tree still add area, and the placed figures are recorded in runs/.

The concentrator rules of section 4.1 then grew each tracker by about 4,600
cells (run synth-11: 144,440 cells, 19,306 um2). At 53% that needs a die of
about 250.7 um, above the die-area goal of 60,516 um2, so the outline is
set at the goal's 246 um (arms and notch 123 um wide), where the L starts
at about 55%. The excess is open (section 18).

14.2 Unit placement
-------------------

The three quadrants of the L meet at the notch corner, where ``clk_core``
enters. The units that every segment shares sit around that corner. Each
segment's ingress, egress and hold queue lie between its pins and the
centre. The table gives the placement.

===============================================  ======================================
Units                                            Region
===============================================  ======================================
segment 0 slice                                  southwest quadrant, along the south edge
hold queue 0 macros                              southeast quadrant, below trackers 0 and 1
segment 2 slice, hold queue 2 macros             southwest quadrant, along the west edge
switch                                           southwest quadrant, at the corner
segment 1 slice, hold queue 1 macros             southeast quadrant, along the south edge
segment 3 slice, hold queue 3 macros             northwest quadrant, along the west edge
trackers 0 and 1 with macros, retire 0 and 1     southeast quadrant, at the corner
trackers 2 and 3 with macros, retire 2 and 3     northwest quadrant, at the corner
epoch_ctrl, config_regs                          at the notch corner
d2d_port                                         along the notch's inner edges
===============================================  ======================================

The southwest quadrant holds two segment slices and the switch, so the
trackers are placed in the other two quadrants, beside the corner. Hold
queue 0's macros are placed in the southeast quadrant too. Each macro
blocks M1 to M4, and a stack of them in segment 0's slice stood between the
switch and segment 1, where every overflow of global route lay. Each
tracker sits in the quadrant next to its own segment's ingress, which sends
it an increment in the cycle after tagging. From the corner the retire
broadcast reaches all four windows in one registered stage.

14.3 Pins
---------

Signal pins use M3 and M5 on a horizontal edge and M4 and M6 on a vertical
one, at three tracks' spacing. Signals route on M1 to M7, and power on M8
and M9. The table gives the pin edges.

===============================================  ===================================
Pins                                             Edge
===============================================  ===================================
segment 0 (865)                                  south edge, west half
segment 1 (865)                                  south edge, east half
segment 2 (865)                                  west edge, south half
segment 3 (865)                                  west edge, north half
``d2d_*`` (132), ``clk_d2d``, ``rst_d2d_n``      notch inner edges
``clk_core``                                     notch corner
``rst_core_n``, ``scan_*``, ``test_mode``        north edge of the west arm
===============================================  ===================================

A segment has 865 signal pins on a 118 um half edge, 7.3 pins per um. M3 and
M5 at three tracks give 1 / 0.108 + 1 / 0.144 = 16.2 pins per um on a
horizontal edge. M4 and M6 give 1 / 0.144 + 1 / 0.192 = 12.2 pins per um on
a vertical edge. The block has 3,615 signal pins in all.

14.4 Power
----------

The grid has followpin rails, via stacks and a mesh on M5 to M9, with
supply pins on M9. Each rail has a pair of 1.6 um M9 straps 10 um apart
every 40 um, and a pair of 1.6 um M8 straps 5 um apart every 20 um. A macro
grid of M5 straps crosses the macros' M4 supply pins. Static IR drop is at
most 3% per rail, with 1.5 mW in each macro. It is judged with feed points
that stand for the hub's bumps, one on the first M9 strap of each pair
every 40 um, on the same rows for both rails.

15 Clocking
===========

15.1 Tree
---------

A clock mux at each functional root, beside the notch corner, selects
``scan_clk`` when ``test_mode`` is 1. A hand-built ``clk_core`` trunk on M5
to M7, under a non-default rule, runs from the mux to one tap in each of the
three quadrants. The tree builder balances everything below the taps, gated
branches included. Macro clock pins are moved onto the register tree after
it is built. ``clk_d2d`` has its own small tree along the notch edges.
In shift mode both roots carry ``scan_clk``, so the message port's paths
between its ``clk_d2d`` and ``clk_core`` registers are timed; the
``clk_d2d`` root is therefore padded with buffers behind its mux gate
towards the ``clk_core`` register mean. In function mode the two clocks
are asynchronous, and the padding only moves the message port's port
budgets, which follow the tree's mean.

The table gives the clock targets for ``clk_core``.

==================================================  ==============
Target                                              Limit
==================================================  ==============
insertion delay                                     at most 350 ps
skew outside scheduled offsets                      at most 80 ps
share of skew allotted to the trunk                 30 ps
each scheduled offset                               at most 100 ps
each regfile clock pin from its scheduled offset    within 10 ps
==================================================  ==============

15.2 Skew schedule
------------------

Offsets are early only. They are taken from the trunk ahead of the balance
point, so they never add insertion delay. The tracker macros' clocks are
planned early, which gives the row read more time and lowers the hold cost
on the macro inputs. The retire pointer gets no offset, because its
find-first starts and ends in the same register. Port registers get none,
because the port budgets count from the mean clock arrival. The skew
schedule, kept with the routed runs in runs/, records each offset, the path
that it serves, and its routed setup and hold slack at SS and FF.

A pin's offset is its late arrival at SS, with the derates of the
constraints, less the mean late arrival of the ``clk_core`` sinks that have
no offset. Each regfile clock pin is to lie within 10 ps of its scheduled
offset.

The tolerance follows from what the paths of each offset can absorb. It is
no finer than half a buffer stage of the tree (about 7.5 ps at SS), the
smallest step in which a regfile gate can be moved. A read clock that
lands off its offset moves as much setup slack at SS between the row read
and the read address. The read offset is therefore set midway between the
two paths' setup slack, which absorbs 10 ps as long as the two add up to at
least 20 ps. A write clock that lands late takes about two thirds of the
amount from the write port's hold at FF, the ratio of the tree's delays at
FF and SS. At 10 ps that is about 7 ps, inside the 10 ps margin to which the
flow repairs hold.

16 Modes and scan
=================

The block has two modes. The table gives the pin settings.

=====  =============  ===========  ===============================
Mode   ``test_mode``  ``scan_en``  Clocks
=====  =============  ===========  ===============================
func   0              0            ``clk_core``, ``clk_d2d``
shift  1              1            ``scan_clk`` at both roots
=====  =============  ===========  ===============================

Every flip-flop is a scan flip-flop, on one of 8 chains between
``scan_in[k]`` and ``scan_out[k]``. A chain never mixes the two functional
domains, and none ends on a synchronizer's first stage. In shift mode
``test_mode`` opens every clock gate.

Placement stitches each chain in a serpentine by location. Once the tree
is built, the tree stage keeps each chain's flops, head and tail, and
regroups its inner flops by leaf clock net, the groups in a serpentine
over their centroids, so that most hops from QN to SI, which have no
logic, join two flops of one leaf net and need no hold buffer.

17 Protocol models
==================

The ordering protocol is checked in two Murphi models before its RTL, run by
``make model`` outside CI. Each checks that no completion is released before
every posted write that it must wait for has been acknowledged, and that
every completion is released and every count drains.

``model/messages.m`` models the messages between two segments of this die
and the sibling die, with both resets of both dies and the handshake of
section 10.6, at 2 writes and up to 2 completions. It leaves out segments 2 and 3,
payload and memory reads, counter overflow, the packing of four tags in one
message, changes of DIE_LINK, and the sibling die's own trackers, which it
reduces to one count of the sibling's writes to this die and its half of the
handshake. Any write from the sibling may miss every window and be dropped
(section 7.1). Its foreign tag then waits only for room in the message
queue, not for a free slot of its port. Besides
the order of completions, it checks that no acknowledgement of a write
tagged before a reset lowers a count on either die. Its writer decided that
a link reset closes only an open epoch that holds writes, since an empty one
has nothing to clear, that acknowledgements already past this die's FIFO
halves survive a ``clk_d2d`` reset with the old generation, and that
acknowledgements of this die's writes held at the sibling survive a core
reset of this die. Two completions run without resets. The runs with
repeated resets, two and three of either kind on either die, leave out the
completions and run at 3 epochs. The run with three leaves out the
progress properties, whose pass alone takes over ten minutes, and the
dropped writes, which took it past five minutes. Dropped writes are run
with one reset and with two.

``model/tracker_pipeline.m`` models one tracker cycle by cycle, with its
macro, row register, open and closing rows, outstanding counts and zero
flags, and only the stalls and bypasses of section 4, with 2 ports. It runs
at 4 epochs with one destination, the 3-bit outstanding count and at most 7
writes outstanding, and in a second copy at 2 destinations with a 2-bit
count and at most 3 writes. It leaves out the other destinations, the other
ports and the message port as sources, counter overflow, the retire
broadcast, the hold queues and resets. It checks that each epoch's count is
where the pipeline says it is, that a zero flag is set only for a closed
epoch with no count and no increment in flight, and that the outstanding
count is exact below its saturation value. Its writer decided that
a row still in the row register from the previous lap of an epoch number is
dropped when that number opens again, so it never overwrites the new row.
It runs the increments two cycles behind tagging with the closing row held
one cycle, which is one cycle longer than the RTL's increment path. The
results of both models, with their run times and state counts, are given in
the models' own notes (``model/README.rst``).

18 Known weaknesses
===================

The points below are open in the current RTL. Each is also listed in the
README.

* The release bound of section 11 has one cycle of margin for a count of
  seven or more, which finishes through its row, and each tracker lowers
  one row a cycle. The worst case of section 11 is argued from the rank
  and the port stop, not proven. The bench checks it for the patterns of
  review row E10, with up to four epochs of up to ten writes, and for
  acknowledgements held for 200 to 600 cycles under 0.9 headers a cycle
  on every segment and then returned together on random ports (review
  run, four seeds of 20 bursts, and 64 seeds of 60 bursts in run tr-6 on
  the RTL of commit 9ca2a4c, worst release 7 cycles after the last
  acknowledgement). A queue drops one flagged entry a cycle, and a
  message slot is always urgent, and neither is covered by that argument.
* Every acknowledgement port stops while a port queue of any tracker holds
  two entries or an entry of a count of seven or more, so one tracker's
  backlog holds the acknowledgements of all four.
* The message model shows the closure of section 10.6 for up to three
  resets of either kind on either die, and for up to two where writes from
  the sibling are dropped. A run with four stopped unfinished at its time
  limit. The sequence value repeats after 256 link-reset
  messages and replies of one die. No bench run takes an older done after a
  reset.
* The release bound is suspended for up to 126 cycles while a tracker sweeps
  its closed rows at the end of the quiet state.
* Every acknowledgement port stops when the transmit FIFO is nearly full
  (section 8.2). If ``d2d_tx_ready`` stays low while writes from the
  sibling are acknowledged, no write on the die retires and every
  completion waits, those between its own segments included, for as long
  as it stays low.
  The hub keeps it from a sibling in reset (weft-rco Integration Notes,
  section 7.2). The limits run holds it low for 3,340 cycles and fails (runs
  rn-4 and fn-4).
* While the link is quiet, the header ports of three segments stay closed
  for as long as the sibling takes to acknowledge the writes it holds from
  this die. The block cannot tell a write for the sibling before it is
  tagged, so it closes the whole port. The die-link port holds every posted
  write of its own devices, whatever its route, and takes at most one
  header every two cycles.
* The done's wait for the sibling's writes at the die-link port rests on
  the die-link bridge presenting them ahead of its own headers (weft-rco
  Integration Notes, section 3). A bridge that keeps a header of its own in
  front of them lets a done pass a write that arrived ahead of the
  sibling's link-reset message. Neither the message model nor the bench
  checks that requirement.
* An overflow close that the wrap rule refuses holds the whole header port
  of its segment, completions and memory reads included, until the oldest
  write of that segment is acknowledged (section 4.6). A device whose
  acknowledgement of that write waits for a later request of the same
  segment would deadlock.
* The tracker pipeline model runs the increments one cycle later than the
  RTL and selects among every port register, with the rank of section 4.1
  but without source queues, so it does not check the RTL's own concentrator
  timing or its dropped updates. It keeps a 2-bit count that each load
  replaces, not the 3-bit count of section 4.4.
* At placement with ideal clocks (run th-place, RTL of commit 3e8cba3)
  setup misses by 77.1 ps on 437 endpoints: 229 from ingress 0's beat
  valid through the switch's grant into the ingresses' beat write, and 195
  inside trackers 1 to 3 (worst -45.4 ps).
* The cells fill 69.9% of the L's core after placement against the plan's
  53% (run fc-rb7), mostly for the concentrator's flag look-ups, their
  register copies and the exact counts of section 4.4. The outline is set at the die-area goal of
  246 um.
* The block is about 3.8 times the planned instance count (section 2), mostly
  in flip-flops and selection logic of the switch, the trackers and the
  message FIFOs.
* The longest paths after the clock tree run from the ingress beat counters
  and beat registers through the switch's input selection to the egress
  header and beat registers (run records of the clock tree stage). Since
  the egress skid entry the egress ready inputs reach the load enables, the
  side queue's read-wait flags and the registers that count writes for the
  sibling, and never the arbitration (weft-rco Integration Notes, section
  4).

19 RTL freeze
=============

RTL freeze is declared on the RTL of commit 2ad2e75 (every file in
``rtl/``), on which the first full pass to GDS and sign-off ran. The runs of
that pass called for no RTL change: the worst setup paths after the clock
tree are closed or missed in the flow, and coverage over the passing bench
runs stands at 99.80% of lines and 99.74% of branches against the 90% limit
(run cov-1). From the freeze on, an RTL change needs a reason from a report,
a review or a failing test, and its commit message gives that reason.
