=======================
weft-rco Interface
=======================

:Block: ``weft_rco``
:Status: RTL freeze: not yet declared

1 Ports
=======

The block has four identical segment ports, a die-to-die message port, and
clock, reset and test pins. Every channel is valid/ready. A transfer takes
place at a rising edge of the channel's clock at which valid and ready are
both 1. Every output is driven from a flip-flop, and no input reaches an
output through logic alone. An output channel keeps its valid and data
unchanged until the transfer, except in reset. Data outputs are undefined
while their valid is 0.

1.1 Clocks, resets and test
---------------------------

The table lists the clock, reset and test pins.

================  ===  =====  ==================================================
Port              Dir  Width  Function
================  ===  =====  ==================================================
``clk_core``      in   1      main clock, 1.000 ns
``clk_d2d``       in   1      message port clock, 0.8889 ns, asynchronous to
                              ``clk_core``
``rst_core_n``    in   1      ``clk_core`` domain reset, active low,
                              asynchronous to the clock
``rst_d2d_n``     in   1      ``clk_d2d`` domain reset, active low, asynchronous
                              to the clock
``scan_clk``      in   1      shift clock, 10 ns, used only when ``test_mode``
                              is 1
``scan_en``       in   1      scan shift enable
``test_mode``     in   1      selects ``scan_clk`` at both clock roots and opens
                              every clock gate
``scan_in``       in   8      chain inputs, one per chain
``scan_out``      out  8      chain outputs, one per chain, 0 until the chains
                              are stitched
================  ===  =====  ==================================================

1.2 Segment ports
-----------------

Every segment port N (0 to 3) has the signals in the following tables under
the prefix ``segN_``, all on ``clk_core``. The first table gives the incoming
header channel.

============================  ===  =====  ===========================================
Port                          Dir  Width  Function
============================  ===  =====  ===========================================
``segN_in_hdr_valid``         in   1      header presented
``segN_in_hdr_ready``         out  1      header accepted at this edge if valid
``segN_in_hdr_data``          in   128    header (section 2.1)
``segN_in_hdr_ftag``          in   12     sibling-die tag of a write from the sibling
``segN_in_hdr_ftag_valid``    in   1      the header carries a sibling-die tag
``segN_in_hdr_handle``        in   8      bridge's handle of a completion (Cpl, CplD)
============================  ===  =====  ===========================================

The incoming beat channel carries the payload of posted writes in header
order and the data of released completions in release order.

========================  ===  =====  ========================================
Port                      Dir  Width  Function
========================  ===  =====  ========================================
``segN_in_beat_valid``    in   1      beat presented
``segN_in_beat_ready``    out  1      beat accepted at this edge if valid
``segN_in_beat_data``     in   256    payload
``segN_in_beat_last``     in   1      last beat of its packet
``segN_in_beat_cpl``      in   1      beat belongs to released completion data
========================  ===  =====  ========================================

The outgoing header and beat channels carry the packets granted to this
egress.

=============================  ===  =====  =======================================
Port                           Dir  Width  Function
=============================  ===  =====  =======================================
``segN_out_hdr_valid``         out  1      header presented
``segN_out_hdr_ready``         in   1      header taken by the bridge
``segN_out_hdr_data``          out  128    header
``segN_out_hdr_tag``           out  12     own tag of a posted write, 0 otherwise
``segN_out_hdr_ftag``          out  12     sibling-die tag, carried through,
                                           0 otherwise
``segN_out_hdr_ftag_valid``    out  1      the write came from the sibling die
``segN_out_beat_valid``        out  1      beat presented
``segN_out_beat_ready``        in   1      beat taken by the bridge
``segN_out_beat_data``         out  256    payload
``segN_out_beat_last``         out  1      last beat of its packet
``segN_out_np_stop``           in   1      the bridge takes no more memory reads
                                           (section 1.4)
=============================  ===  =====  =======================================

The acknowledgement and release channels, and the two stop outputs, complete
the port.

=========================  ===  =====  ========================================
Port                       Dir  Width  Function
=========================  ===  =====  ========================================
``segN_ack_valid``         in   1      acknowledgement of a posted write
``segN_ack_ready``         out  1      acknowledgement accepted at this edge
``segN_ack_tag``           in   12     own tag of the acknowledged write
``segN_ack_ftag``          in   12     sibling-die tag of that write
``segN_ack_ftag_valid``    in   1      the write came from the sibling die
``segN_cpl_rel_valid``     out  1      a completion of this segment is released
``segN_cpl_rel_ready``     in   1      the bridge takes the release
``segN_cpl_rel_handle``    out  8      handle of the released completion
``segN_cpl_stop``          out  1      present no completion
``segN_np_stop``           out  1      present no memory read
=========================  ===  =====  ========================================

1.3 Die-to-die port
-------------------

The message port runs on ``clk_d2d``. The table lists its signals.

==================  ===  =====  ======================================
Port                Dir  Width  Function
==================  ===  =====  ======================================
``d2d_tx_valid``    out  1      message to the sibling die presented
``d2d_tx_ready``    in   1      message taken
``d2d_tx_data``     out  64     message (section 2.4)
``d2d_rx_valid``    in   1      message from the sibling die presented
``d2d_rx_ready``    out  1      message accepted at this edge
``d2d_rx_data``     in   64     message (section 2.4)
==================  ===  =====  ======================================

1.4 Port rules
--------------

The bridge must follow these rules at each segment port:

* A completion header (kind Cpl or CplD) may be presented only in a cycle in
  which ``segN_cpl_stop`` is 0. One already presented may be held until it is
  accepted.
* A memory read header (kind MRd) may be presented only in a cycle in which
  ``segN_np_stop`` is 0, under the same hold rule. Other headers behind it
  may be presented meanwhile.
* ``segN_out_np_stop`` is registered at the egress. After it rises, the
  egress still presents a memory read that it already presents, and it can
  present one more, which it loaded in the cycle of the rise or holds in its
  skid entry. That one can come any number of cycles later, once the header
  ahead of it is taken. The bridge must raise it while it can still take
  both.
* The beats of a posted write follow its header in header order, and the
  header may be presented before its first beat.
* The data beats of a completion with data are sent after its release, in
  release order, with ``segN_in_beat_cpl`` set, and never inside another
  packet.
* The own tag of every posted write is returned on an acknowledgement, with
  the foreign tag when ``segN_out_hdr_ftag_valid`` was 1. Acknowledgements
  may come in any order and on any segment's port.
* The die-link bridge may replace a presented header of its own devices
  that the block has not taken by a posted write from the sibling (weft-rco
  Integration Notes, section 3). A steady stream of the sibling's writes
  keeps the die-link segment's own headers, configuration requests
  included, waiting until it pauses.

The acknowledgement channel is ready in every cycle outside reset, except
while a port queue of any tracker holds two entries or an entry stored while
its count read seven or more (weft-rco Specification, section 4.1), while the
message port's transmit FIFO is nearly full, or for the few cycles in which
a link-reset message, reply or done passes the acknowledgement messages
(weft-rco Specification, section 10.6).

``segN_in_hdr_ready`` is also held at 0 while a counter of the segment's
open epoch is at its limit and the wrap rule refuses that epoch's close. The
hold ends once the segment's oldest posted write is acknowledged (weft-rco
Specification, section 4.6).

1.5 Reset behaviour at the ports
--------------------------------

While the logic behind a port is in reset, its ready and valid outputs are 0,
and ``segN_cpl_stop`` and ``segN_np_stop`` are 1. A ``clk_core`` reset
affects every port, because the far halves of the message FIFOs are reset
with it. A ``clk_d2d`` reset affects only the ``d2d_*`` ports. A port
accepts a transfer in the first cycle in which its ready is 1 after the
reset. Each reset pin must be low for at least 16 ``clk_core`` cycles and 16
``clk_d2d`` cycles, with both clocks running. After either reset, the first
message on ``d2d_tx`` is a link-reset message. After a ``clk_core`` reset, and
after every link reset, the header ports of every segment but the die-link
segment stay at ready 0 until the sibling's link-reset done has arrived
(weft-rco Specification, section 10.6). Meanwhile the die-link port takes
no posted write without a foreign tag, and raises its ready only in a cycle
after one in which a header other than its own posted write was presented
and not taken, so a write of the sibling that replaced that header (section
1.4) can be taken in its first cycle.

2 Formats
=========

2.1 Header
----------

The 128-bit header is defined by this project. The table gives its fields.

============  =============================================================
Bits          Field
============  =============================================================
[127:125]     kind: 0 MWr (posted write, has payload), 1 MRd (memory read,
              no payload), 2 Cpl (completion without data), 3 CplD
              (completion with data, beats follow after the release), 4 Cfg
              (configuration request, segment 0 only, no payload), 5 to 7
              reserved
[124]         Cfg: 1 write, 0 read. Other kinds: passed through
[123:120]     passed through
[119:104]     requester ID, bus number in [119:112]
[103:96]      tag
[95:64]       MWr, MRd: attributes and length, passed through.
              Cpl, CplD: completer ID [95:80], status [79:77], byte count
              [76:65], bit 64 passed through.
              Cfg: register index [73:64]
[63:0]        MWr, MRd: address, of which [51:20] is used for routing.
              Cpl, CplD: [63:32] passed through, [31:0] reserved.
              Cfg: write data [31:0]
============  =============================================================

A completion leaves the block with bits [124:120] and [31:0] at 0, because
the hold queue does not carry them. Every other header leaves unchanged.

2.2 Routing
-----------

Each header accepted at segment s is routed as follows:

* MWr and MRd go to the lowest-numbered segment t, other than s, whose memory
  window holds address [51:20] (MEM_BASE_t <= address <= MEM_LIMIT_t).
* Cpl and CplD go to the lowest-numbered segment t, other than s, whose bus
  range holds the requester's bus number.
* Without a hit, the header goes to the sibling die, through the egress of
  the die-link segment (DIE_LINK). This may be segment s itself.
* A posted write from the sibling (``segN_in_hdr_ftag_valid`` at 1) without
  a hit has no destination on either die. It is accepted with its payload,
  dropped and counted in ERRORS, and it is neither tagged nor counted in an
  epoch. Its foreign tag is returned on ``d2d_tx`` like that of an
  acknowledgement taken at port s (section 2.4).
* Cfg on segment 0 is consumed by the configuration registers and answered
  on segment 0's egress (section 3.2). Cfg on segments 1 to 3, and kinds 5
  to 7 on any segment, are accepted, dropped and counted in ERRORS.

Only posted writes are tagged and counted. Completions are held in the hold
queue, and memory reads pass through the memory-read side queue.

2.3 Tag
-------

Every posted write gets a 12-bit tag, which the egress presents on
``segN_out_hdr_tag``. The table gives its fields.

=======  ==============================================================
Bits     Field
=======  ==============================================================
[11:10]  source segment
[9:8]    destination index: the destination segment, or the source
         segment itself for a write to the sibling die
[7:1]    epoch of the source segment at tagging
[0]      link generation at tagging
=======  ==============================================================

2.4 Message
-----------

Both directions of the message port use the 64-bit format in the table.

=======  ==============================================================
Bits     Field
=======  ==============================================================
[63:62]  kind: 0 acknowledgements, 1 link reset, 2 reserved, 3
         link-reset done
[61:52]  0
[51:48]  valid mask of the four tag slots. In a link-reset message, bit
         [48] is 1 for a reply and [51:49] are 0
[47:0]   tag slots 0 to 3, slot k in [12k+11:12k]
=======  ==============================================================

A message on ``d2d_tx`` carries the foreign tags returned in one
``clk_core`` cycle. Slot k holds the foreign tag of an acknowledgement taken
at segment port k or, in a cycle in which that acknowledgement carries none,
the foreign tag of a write from the sibling dropped at port k (section 2.2).
A message on ``d2d_rx`` carries own tags of writes sent to the sibling die,
and each valid slot is one acknowledgement. A link-reset message carries
the sender's sequence value in bits [7:0] and has the other slot bits at 0.
A link-reset done has its mask at 0 and echoes in bits [7:0] the sequence
value of the last link-reset message or reply received, with the other
slot bits at 0. A received message of kind 2 is ignored, and the fields
marked 0 are not checked. A link-reset done is sent once the foreign tag of
every write from the sibling taken on this die, acknowledged or dropped, has
been sent ahead of it, none is presented at the die-link port, and this die
has no link-reset message or reply pending. One done answers every link-reset
message and reply received before it is queued, and echoes the latest.

2.5 Hold-queue entry
--------------------

A completion is kept as two 64-bit halves in the hold queue. Half A holds
the fields in the table, and half B holds header bits [95:32].

=======  ==============================================================
Bits     Field of half A
=======  ==============================================================
[27:0]   vector, field t in [7t+6:7t]
[43:28]  requester ID
[51:44]  tag
[53:52]  destination egress
[61:54]  handle
[62]     has data (kind CplD)
[63]     spare, 0
=======  ==============================================================

On release the header is rebuilt with kind CplD or Cpl from the has-data bit,
[124:120] at 0, the requester ID and tag, [95:32] from half B, and [31:0]
at 0.

3 Configuration
===============

3.1 Registers
-------------

The registers are 32 bits wide and addressed by the Cfg header's register
index [73:64]. The table gives each register, with t = 0 to 3.

===========  ===============  =====================  ============  ============================================
Index        Name             Access                 Reset         Contents
===========  ===============  =====================  ============  ============================================
0x000        ID               RO                     0x5752_0001   block identifier
0x001        DIE_LINK         RW                     0x0000_0000   [1:0] die-link segment
0x002        QUEUE_CTRL       RW                     0x0000_003C   [5:0] hold-queue stop level: cpl_stop while
                                                                   occupancy >= level, values above 60 act as 60
0x010+2t     MEM_BASE_t       RW                     0xFFFF_FFFF   memory window base, address [51:20]
0x011+2t     MEM_LIMIT_t      RW                     0x0000_0000   memory window limit, inclusive
0x018+t      BUS_RANGE_t      RW                     0x0000_00FF   [7:0] bus base, [15:8] bus limit, inclusive
0x020+t      STATUS_t         RO                     see contents  [6:0] current epoch, [14:8] oldest-open,
                                                                   [22:16] hold-queue occupancy, [24] cpl_stop
0x024        ERRORS           RO, clear on read      0x0000_0000   [7:0] dropped headers, [15:8] discarded
                                                                   acknowledgements (old generation or quiet
                                                                   link), [23:16] acknowledgements without a
                                                                   count (underflow)
===========  ===============  =====================  ============  ============================================

Bits not named in a register read as 0 and ignore writes. After reset every
memory window and bus range is empty, so all routed traffic goes to the
sibling die through segment 0, and every posted write from the sibling is
dropped. Each ERRORS
count stops at 0xFF. An event in the cycle of the clearing read is counted
after the clear. A write to a read-only register is ignored and answered
with status 0. Any other index answers with status 1, read data 0, and a
write to it is ignored.

3.2 Response
------------

Each Cfg request on segment 0 is answered on segment 0's egress with a
header of kind Cpl and no payload. The table gives its fields.

===========  ==============================================================
Bits         Value
===========  ==============================================================
[127:125]    2 (Cpl)
[124:120]    0
[119:96]     requester ID and tag, copied from the request
[95:80]      completer ID, 0
[79:77]      status: 0 success, 1 unsupported register
[76:32]      0
[31:0]       read data for a read, 0 for a write
===========  ==============================================================

The response is not held in the hold queue. It is an input of egress 0 like
any switch input, and ``segN_out_hdr_tag`` is 0 for it.

4 Outcomes where requests meet
==============================

The list gives, for every case in which requests meet on one address or
resource, the outcome or the statement that the order is free.

Same-epoch updates
  Acknowledgements of one epoch accepted in one cycle, at any ports and in
  any message slots, are all applied. Each counter of the row is lowered by
  its own number, and the result does not depend on their order. An
  increment and acknowledgements of one row in one cycle are all applied.
  Two writes may carry identical tags, and an acknowledgement lowers the
  count of its tag, whichever of those writes it was sent for.

A close against an update
  An acknowledgement of an epoch that closes in the same cycle is applied to
  the closing row. A write tagged in the cycle in which its segment's close
  is accepted carries the closing epoch, and every completion that requested
  or shared that close waits for it. A completion whose snapshot finds a
  close pending shares it. Completions at several segments that request
  vectors in one cycle get the same vector.

A write and a completion at different segments in one cycle
  A completion waits for every posted write accepted at any segment port at
  the same edge as the completion or at an earlier one.

Simultaneous acknowledgements from several ports
  All are accepted in the same cycle while their ready is 1, and each lowers
  its epoch's outstanding count in the next cycle. Their counter updates are
  merged per epoch and applied in the order of weft-rco Specification,
  section 4.1, and the counts do not depend on the port. Their foreign tags leave
  in one message, the tag from port k in slot k.

Same requester ID and tag
  Completions of one segment with the same requester ID and tag are released
  on ``segN_cpl_rel`` and leave their egress in arrival order, unless a bus
  range changed between them sends them to different egresses. Between
  segments the order is free.

A configuration write in mid-traffic
  The new value applies to every header accepted at any segment after the
  write's response header has been presented on segment 0. Headers accepted
  between the request's acceptance and that cycle may see either value. A
  STATUS read returns values from one cycle in that interval.

Two completions released to one egress
  Completions from one hold queue leave the egress in release order.
  Completions from different hold queues leave in a free order, each as a
  whole packet. The same holds for the configuration response at egress 0.

A memory read and a posted write to one egress
  A posted write that entered the same ingress before the read leaves first.
  A posted write that entered after it may pass it, and does so whenever the
  read waits for ``segN_out_np_stop``. Between different ingresses the order
  is free.

Posted writes to one egress
  Posted writes from one ingress leave each egress in arrival order. Between
  ingresses the order is free, and each packet leaves whole.

A release and a push in one hold queue
  Both take place in the same cycle. The occupancy counts every slot from
  the queue's head to its tail, so it counts the push at once, and a
  released entry until the head has passed its slot.

A link-reset message among acknowledgements
  Messages are handled in arrival order. Acknowledgements received before a
  link-reset message that is not a reply count. Those received after it are
  discarded until a link-reset done that echoes the sequence value of this
  die's own last link-reset message or reply has arrived after it, and from
  then on count only if they carry the current generation.

A reset during a transfer
  A transfer either completed at an edge before the port's reset took effect
  or did not take place. In reset every valid output falls to 0, also in the
  middle of a packet, and the rest of that packet is lost. Packets, releases
  and acknowledgements held in the block are lost with a ``clk_core`` reset,
  and messages in either FIFO with either reset. A ``clk_d2d`` reset alone
  leaves the segment ports running until the link comes up, and foreign tags
  returned until the link-reset message is queued are dropped. The header
  ports then close until the handshake ends.
