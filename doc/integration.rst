===============================
weft-rco Integration Notes
===============================

:Block: ``weft_rco``
:Status: Not signed off. Hand-off views are built by ``make handoff``
          (section 8); the figures below name the runs that gave them.

1 Placement in the hub
======================

weft-rco is one flat hard block with an L-shaped outline of 246 um x 246 um
less its northeast quarter of 123 um x 123 um.
The four segment bridges abut it, segments 0 and 1 on the south edge and
segments 2 and 3 on the west edge. The die-to-die
adapter sits in the notch and abuts the notch's inner edges, where the
message port's pins are. The notch is kept free of cells, wires and power
straps on every layer of the block, so the adapter may use all of it.

Signal pins use M3 and M5 on the horizontal edges and M4 and M6 on the
vertical edges. The block's signals use M1 to M7, and its supply pins are on
M9.

2 Clocks
========

The block needs the clocks in the table. Each enters at a root mux that
selects ``scan_clk`` in shift mode.

============  ============================  =========  =================================
Pin           Source                        Period     Pin location
============  ============================  =========  =================================
``clk_core``  hub PLL                       1.000 ns   notch corner
``clk_d2d``   sibling-die adapter           0.8889 ns  notch inner edge
``scan_clk``  tester                        10 ns      north edge of the west arm
============  ============================  =========  =================================

``clk_core`` and ``clk_d2d`` are asynchronous to each other, and the block
crosses between them only through its message FIFOs and their reset
synchronizers. The insertion delay of
``clk_core`` from its pin to the registers is to be at most 350 ps, so the
hub can balance it with the bridges and the adapter. The table gives the
clock arrival at the registers' clock pins on the routed block, from the
clock pin, as sign-off run so-4 measured it on the final database of
drt-17 after ECO eco-9 with its extracted parasitics (func mode, no
derate). Sign-off run so-5 read the same means to 0.1 ps on the
database after ECO eco-12, whose swaps leave the tree alone. The hub balances
its bridges and the adapter against the mean, from which the port budgets
of section 4 count.

============  ======  =========  ==========  ===========  ===========
Clock         Corner  Registers  Mean (ps)   Earliest     Latest
============  ======  =========  ==========  ===========  ===========
``clk_core``  SS      24,351     274.0       247.7        306.6
``clk_core``  TT      24,351     213.9       192.1        245.3
``clk_core``  FF      24,351     182.6       162.9        215.6
``clk_d2d``   SS      1,018      227.7       212.3        239.4
``clk_d2d``   TT      1,018      169.7       154.7        178.7
``clk_d2d``   FF      1,018      139.4       124.4        147.6
============  ======  =========  ==========  ===========  ===========

With the 5% late derate the latest ``clk_core`` register reads 332.4 ps
at SS by the own clock check (runs own-4 and own-5), within the 350 ps that the block
is to meet, and the registers without an offset spread over 64.2 ps.

3 Resets
========

The block keeps posted-write order across any sequence of resets on either
die only with the guarantees in the table, which the hub must give. The
handshake that rests on them is described in weft-rco Specification,
section 10.6.

==  ==========================================================================
#   Requirement
==  ==========================================================================
1   The segment bridges are reset with ``rst_core_n``. A bridge returns no
    acknowledgement of a write that it took before the block's reset,
    because such an acknowledgement can lower the count of a new write with
    the same tag.
2   Every write for the sibling that the die-link egress handed over before
    a link-reset message was presented on ``d2d_tx`` is delivered to the
    sibling's die-link bridge ahead of that message, or dropped. The hub
    need not wait until the sibling's block has taken the write.
3   The die-link bridge keeps taking headers and beats from the die-link
    egress during a link reset and delivers or drops them, so that the
    writes for the sibling drain before the link-reset message is sent.
4   Every write from the sibling carries its foreign tag at the die-link
    port. The block takes a posted write without a foreign tag to be one
    of the die-link segment's own devices.
5   At most 65,535 writes from the sibling are unacknowledged on this die at
    a time, the range of the block's counter of them.
6   The die-link bridge presents the posted writes from the sibling in
    arrival order, ahead of every header of its own devices and without a
    gap, and replaces a presented header of its own that the block has not
    taken by such a write. The block then knows that every write from the
    sibling has been taken once none is presented.
==  ==========================================================================

A write from the sibling whose address misses every window of this die has
no destination on either die, because the sibling found none for it
either. The block takes it with its payload, drops it, counts it in ERRORS
and returns its foreign tag to the sibling as if the write had been
acknowledged (weft-rco Interface, section 2.2). After a core reset every
window is empty, so every write from the sibling is dropped until the
windows are set, and the sibling need not stop writing meanwhile. Between a
core reset and the write of DIE_LINK the die-link port is segment 0's, so a
hub whose die-link bridge sits on another segment drops the sibling's
writes that arrive meanwhile.

4 Port budgets
==============

The port budgets are the external delays that the block's constraints
assume, in func mode, counted from the mean arrival of the port's clock at
the block's registers. The table gives them.

===================  ===========  ==========  ===========  ==========
Ports                Clock        Input       Output       Load
===================  ===========  ==========  ===========  ==========
``seg*``             clk_core     450 ps      450 ps       4 fF
``d2d_*``            clk_d2d      360 ps      360 ps       4 fF
all, shift mode      scan_clk     3.0 ns      3.0 ns       4 fF
===================  ===========  ==========  ===========  ==========

Each input is assumed to be driven by a BUFx4 of the kit. Every output comes
straight from a port register, and the data inputs and ``segN_out_np_stop``
go straight into one, with no register offset on either. The inputs in the
table below reach logic before their first register, which has no offset
either.

===============================  ===============================================
Input                            Logic before the first register
===============================  ===============================================
``segN_in_hdr_valid``            header take, the room counts and quiet-port
                                 condition behind ``segN_in_hdr_ready``, and
                                 the flag of a presented write from the sibling
``segN_in_hdr_data[127:125]``    kind decode of the header take, with the same
                                 paths as ``segN_in_hdr_valid``
``segN_in_hdr_ftag_valid``       ready of the quiet die-link port and the flag
                                 of a presented write from the sibling
``segN_in_beat_valid``           beat count and write slot of the ingress beat
                                 FIFO, and ``segN_in_beat_ready``
``segN_ack_valid``               gate with ``segN_ack_ready`` into the port
                                 register and the trackers' copies
``segN_ack_tag[7:1]``            the trackers' epoch decode and the inverters
                                 of their two inverted epoch copies
``segN_out_hdr_ready``           egress header take, load enables of the header
                                 port register and skid entry, the side queue's
                                 read-wait flags, and the count of writes for
                                 the sibling that leave the die
``segN_out_beat_ready``          load enables of the beat port register and skid
                                 entry
``segN_cpl_rel_ready``           release handle register and its skid entry
``d2d_tx_ready``                 transmit FIFO pop and the load enables of the
                                 ``d2d_tx`` output registers
``d2d_rx_valid``                 gate with ``d2d_rx_ready`` into the receive
                                 port register, and the pacing that sets
                                 ``d2d_rx_ready``
``d2d_rx_data[51:48]``           slot mask of a message taken at this edge,
                                 counted for the pacing that sets
                                 ``d2d_rx_ready``
``d2d_rx_data[63:62]``           kind decode of that count, with the same
                                 paths as ``d2d_rx_data[51:48]``
===============================  ===============================================

Sign-off times the paths from these inputs through that logic with the
input budgets above. The hub's own paths to and from the pins must
therefore fit in the budgets, measured from the same mean clock arrival.

5 Power and IR drop
===================

The block's grid is a mesh on M5 to M9 with supply pins on the M9 straps.
Each rail has a pair of M9 straps 10 um apart every 40 um. Its static IR
drop of at most 3% per rail is judged with feed points that stand for the
hub's bumps: one on the first M9 strap of each pair every 40 um, on the
same rows for both rails, with 1.5 mW in each of the 12 macros. The hub
must feed each rail at least that densely on the block's M9 straps. The
table gives the measured drop, which is the block's own share of the
supply drop. The drops of the hub's levels add to it, so the hub's budget
must leave it free.

=====  ===========  ===================================================
Rail   Static drop  Run
=====  ===========  ===================================================
VDD    2.35%        so-5, drt-17's final database after ECO eco-12 (RTL of
                    commit a773a47)
VSS    1.44%        so-5, as VDD
=====  ===========  ===================================================

The workload's power was 82.60 mW at TT (run so-5, the same database). Both figures rest on the regfiles' typical-only model
and on the fixed 1.5 mW per regfile, so they are estimates.

6 What the bridges must do
==========================

Each segment bridge must do the following:

* Return the data of a completion (kind CplD) only after its release on
  ``segN_cpl_rel``, in release order, marked with ``segN_in_beat_cpl``, and
  never inside another packet.
* Present no completion while ``segN_cpl_stop`` is 1, and no memory read while
  ``segN_np_stop`` is 1. Posted writes and other headers may still be
  presented.
* Raise ``segN_out_np_stop`` while it can still take two more memory reads,
  because the block registers it. A read already presented stays presented,
  and one more can follow in the next cycle.
* Return the own tag of every posted write that it takes from the block on an
  acknowledgement, with the foreign tag when ``segN_out_hdr_ftag_valid`` was
  1, once the write has been accepted by its destination.
* Present the sibling die's tag of a write that came from the sibling on
  ``segN_in_hdr_ftag``, and the bridge's own handle of every completion on
  ``segN_in_hdr_handle``.
* Discard a packet that was cut short by a reset of the block.

The die-link bridge, named by the DIE_LINK register, also forwards writes
for the sibling die with their tags, and presents on its ingress the traffic
that comes from the sibling, as section 3 requires.

7 The sibling die and the adapter
=================================

7.1 Handshake of the sibling die
--------------------------------

The sibling die carries its own copy of the block, and the two message ports
are connected through the adapter. Both copies do all that this section
asks of the sibling themselves. A sibling of another design must do the
same.

The sibling handles a received link-reset message as a reset of its
``clk_d2d`` domain. It closes every open epoch, flips its link generation,
clears the sibling counter of every closed epoch, holds its writes for this
die and discards received acknowledgements until this die's link-reset done
arrives. It answers a link-reset message with a reply, never with another
link-reset message. After either of its own resets, it sends a link-reset
message before any other message. It returns the own tags of this die's
writes in acknowledgement messages once those writes have been accepted on
the sibling die.

Every link-reset message and reply of the sibling carries its sequence
value in bits [7:0], with bit 48 set in a reply and the other slot and mask
bits at 0. The value is raised by one for each message or reply sent, and
it is kept across the sibling's resets. Once it has acknowledged every
write that it received from this die, the sibling sends a link-reset done
with its mask at 0, echoing in bits [7:0] the sequence value of the last
link-reset message or reply that it received from this die. The block
ignores a done whose value differs from that of its own last message or
reply, so a sibling that sends a done with bits [7:0] at 0 keeps this die
quiet. The encoding is given in weft-rco Interface, section 2.4.

7.2 Power-up, scan and the adapter
----------------------------------

The sequence register of each die has no reset (weft-rco Specification,
section 10.6), so it takes an arbitrary value at power-up and whenever its
scan chains are shifted. The acknowledgement ports of every segment stop
when the transmit FIFO is nearly full (weft-rco Specification, section
8.2), and the FIFO gains a message in each ``clk_core`` cycle in which a
write from the sibling is acknowledged on this die. The hub must therefore
give the guarantees in the table.

==  ==========================================================================
#   Requirement
==  ==========================================================================
1   Both dies are powered up together, and their scan chains are shifted
    together. ``rst_core_n`` of both dies is low from the start of either
    die's power-up or scan shift until both are powered and back in
    function mode. A done sent before would otherwise match the arbitrary
    value of the restarted die with a chance of 1 in 256, end its quiet
    state early and let the sibling's acknowledgements of its older writes
    count against new ones.
2   The adapter takes and drops every message to a die while either reset
    of that die is low or the die is unpowered, and meanwhile keeps
    ``d2d_tx_ready`` of the other die high. A done held in the adapter is
    therefore dropped at the next reset of the die it was sent to, and a
    sibling in reset does not stop this die's acknowledgements.
3   Outside those times the adapter holds ``d2d_tx_ready`` of a die low only
    while ``d2d_rx_ready`` of the other die is low.
==  ==========================================================================

While ``d2d_tx_ready`` stays low with the transmit FIFO nearly full, no
acknowledgement is taken at any segment port, so no write on this die
retires and every completion waits, those between its own segments
included. The block
cannot tell a sibling in reset from a slow one, and it keeps every foreign
tag, because a live sibling needs them all.

8 Hand-off views
================

``make handoff`` writes the views in the table into ``build/handoff/``
from one final database of the flow, and nothing in them is edited by hand.
The database, its GDS and its netlist are the make variables
``HANDOFF_ODB``, ``HANDOFF_GDS`` and ``HANDOFF_NETLIST``, which default to
the flow's own final results. ``make handoff-check`` reads each view back in
the tool that consumes it. The run record of the hand-off views gives
the results on the final database after ECO eco-12 (run ho-5) and on the
earlier ones.

=========  ===========================  ==========================================
View       File                         Made by
=========  ===========================  ==========================================
GDS        ``weft_rco.gds``             the flow's final GDS, copied
LEF        ``weft_rco.lef``             ``write_abstract_lef``, then a script that
                                        cuts the obstructions to the L
netlist    ``weft_rco.v``               the flow's final Verilog netlist, copied
SPEF       ``weft_rco_ss.spef``,        ``extract_parasitics`` with the kit's RCX
           ``_tt``, ``_ff``             rules
SDC        ``weft_rco_func.sdc``,       ``write_sdc`` after the project's SDC is
           ``weft_rco_shift.sdc``       read on the routed database at SS
Liberty    ``weft_rco_ss.lib``,         ``write_timing_model`` in func mode, one
           ``_tt``, ``_ff``             corner per session
=========  ===========================  ==========================================

The GDS holds the kit's cell layouts. The 12 regfiles are empty cells in
it, because the kit has only their abstracts, so their layout must be
merged before any full-chip check.

The LEF macro is the 246 um bounding box, and the L is given by its
obstructions. M1 to M8 are obstructed over the whole L, M8 for the block's
supply mesh, with a window of one track pitch on either side of each
signal pin along its edge on the pin's layer. The notch is left free on
every layer, and the supply pins are the M9 straps. A placer that sees
only the bounding box will not let the adapter into the notch, so the
adapter must be placed by hand or with overlap allowed.

The kit's RCX rules hold one process corner, so one extraction serves all
three corners and the three SPEF files are equal. The names in the SPEF are
the flat names of the netlist.

The hand-off SDC holds resolved numbers only and needs no procedure of the
sign-off tool. The port budgets count from the mean clock arrival at the
registers, which the SDC states as the arrival at one register's clock pin
(``-reference_pin``), chosen as the register nearest the mean at SS. The
comments of the project's SDC are not carried over. The driving cell of
every input (BUFx4) stays in the SDC.

Each Liberty model holds one corner. The models are written from the func
SDC without its driving cells, because ``write_timing_model`` adds a port's
driving cell to every arc from that port, the clock ports included. The
clock insertion delay is inside the model's arcs, with its early and late
values as clock tree path attributes of each clock pin. Each output has one
clock-to-output table, which is the late path and serves as the early one
too, so a hold check at the receiving end with the fast model is
optimistic by that path's spread (up to 13.8 ps on the compared ports at
FF in run ho-2, 18.9 ps in ho-1). The models hold no derate, although their SDC sets the 5%
derates, so the hub must apply its own derates to the block's arcs.

Every figure that times a path through the regfiles (the SPEF-based timing,
the reference arrivals of the SDC and the Liberty arcs) rests on their
typical-only view with a 10% derate and is an estimate.
