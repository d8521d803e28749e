=============================
weft-rco Clock Skew Schedule
=============================

:Block: ``weft_rco``
:Status: Figures from the clock-tree stage with placement parasitics
         (section 3) and from the final database of run drt-17 after
         ECO eco-12 (RTL of commit a773a47, flow of commit 66c43d9) with
         sign-off's extracted parasitics of run so-5 (section 4).

1 Clock tree
============

``clk_core`` enters at the notch corner and passes the core root mux
(``u_core_clock_mux``) beside it. Three trunk drivers stand at the mux, one
for each quadrant of the L. Each drives a single wire to its quadrant's tap,
which is placed at the centroid of the clock pins that it serves. The three
wires are of nearly equal length, so the taps are reached within a few
picoseconds of each other. The trunk nets carry a non-default rule of
minimum width and double spacing. The tree builder then builds and balances
everything below each tap, gated branches included.

``clk_d2d`` has its own tree from its own root mux (``u_d2d_clock_mux``),
which serves the message port along the notch edges. ``scan_clk`` enters
through both root muxes and uses both trees. The script is
``flow/cts.tcl``.

The table lists the cells of the tree.

==========================  ===========================  =====================================
Element                     Cell                         Placement
==========================  ===========================  =====================================
root muxes                  plain logic of the netlist   beside the notch corner
trunk drivers (3)           ``BUFx12f_ASAP7_75t_SL``     at the core root mux
taps (3)                    ``BUFx12f_ASAP7_75t_SL``     centroid of each quadrant's sinks
tree buffers                ``BUFx12f_ASAP7_75t_SL``     by the tree builder
clock gates (228)           ``ICGx4_ASAP7_75t_L``        as placed
==========================  ===========================  =====================================

The netlist's clock gates are the kit's smallest cell (``ICGx1``). The
script gives every gate the four-times cell, because a branch behind the
small cell is slow enough for the tree builder to delay every free register
to match it, which took the insertion delay over its limit.

The regfile clock pins are each driven by a clock gate of their own. These
24 gates are kept off the tree while it is built, so that the builder sees
no macro sink. Each is then hung on the register tree net whose arrival puts
the regfile pin at the balance point, less its scheduled offset, and the
choice is corrected once on the measured pin arrival. Clock wires are
estimated on M5 (19 ohm/um) during the stage.

The tree builder balances each tap's tree on its own. On place-8 it put a
chain of six delay buffers (88 ps) ahead of a northwest group of free
registers to match that tap's deepest gated branch, while a southwest gated
branch stayed 92 ps earlier; the worst setup path after the tree,
-132.9 ps, ran from the first to the second. The script therefore balances
every branch unit of ``clk_core`` across the three taps after the regfile
gates are hung: a unit is a clock gate or the builder's root buffer of a
free register group, and three rounds hang each unit whose registers are
more than 10 ps off the register mean on the tree net that brings them
nearest it, never on a net of its own branch. Delay buffers left without a
load are removed. In a trial on place-8's built tree, the step took the
worst setup slack from -132.9 to -100.6 ps, but raised the failing hold
endpoints under the 10 ps margin at FF from 12,074 to 14,050, and the
worst unit was still 36.5 ps off after four rounds. Run cts-3 on place-9
started setup repair at -108.5 ps over 3,082 endpoints, against -132.9 ps
over 3,546 in cts-2 on place-8 without the step.

2 Offsets
=========

Offsets are early only. An offset is made by hanging the clock gate of the
regfile on a net higher up its quadrant's tree, ahead of the balance point,
so no other register is delayed and the insertion delay does not grow. The
balance point is the mean clock arrival of all ``clk_core`` registers, which
is also the reference of the port budgets. The limits are those of the
weft-rco Specification, section 15.1.

The table gives the scheduled offsets.

=============  ========================================  ===========  ===========================================
Name           Clock pins                                Offset (ps)  Path served
=============  ========================================  ===========  ===========================================
tracker_read   ``u_tracker*/u_counters/u_macro/rclk``    -50          row read, ``rdata_out`` to the count and
                                                                      zero-flag registers
tracker_write  ``u_tracker*/u_counters/u_macro/wclk``    -50          hold on the write port (``wdata_in``,
                                                                      ``waddr_in``, ``wen_in``)
=============  ========================================  ===========  ===========================================

An offset is negative when the pins are clocked early.

The read offset gives the row read its time back at SS and costs the same
amount on the read address, whose source is the retire pointer. The write
offset moves the write port's capture edge ahead of the row register that
feeds it, which lowers the number of hold buffers on the macro inputs at FF.

No other register has an offset. The retire pointer has none, because its
find-first starts and ends in the same register. Port registers have none,
because the port budgets count from the mean clock arrival. The hold-queue
regfiles are balanced to the register mean like the flip-flops.

3 Measured figures
==================

The figures below come from trial run cts-0 of ``flow/cts.tcl`` on the placed
database of commit 990da4e (no scan flip-flops yet), after timing repair
and detailed placement, with placement parasitics and clock wires estimated
on M5. Latencies are the mean of early and late arrival at SS, from the
``clk_core`` pin.

The table gives the insertion delay and skew of the registers.

==============  ==========  ===================  ========
Tree            Registers   Insertion (ps)       Skew
==============  ==========  ===================  ========
``clk_core``    24,668      240.9 to 321.0       80.1 ps
tap southwest   10,198      243.5 to 316.3       72.8 ps
tap southeast   7,313       240.9 to 296.3       55.4 ps
tap northwest   7,157       260.6 to 321.0       60.4 ps
``clk_d2d``     1,017       210.9 to 231.6       20.7 ps
==============  ==========  ===================  ========

The ``clk_core`` skew misses its limit by 0.1 ps in this run. The run before
it, with one balancing round fewer for the regfiles, gave 78.1 ps.

The table gives the measured offsets of the regfile clock pins against the
``clk_core`` register mean, as the range over the four trackers or the
eight hold-queue regfiles.

===================  ===========  ==================
Pins                 Scheduled    Measured (early)
===================  ===========  ==================
tracker ``rclk``     50 ps        31.5 to 39.6 ps
tracker ``wclk``     50 ps        28.6 to 37.7 ps
hold-queue clocks    none         -37.6 to 8.5 ps
===================  ===========  ==================

The setup and hold slack of each offset's paths was not measured on cts-0;
section 4 gives it on the routed block.

4 Routed figures
================

The figures below come from the final database of run drt-17 (the
detailed route of grt-17 after ECO eco-12; RTL of commit a773a47, flow of
commit 66c43d9), with the parasitics that sign-off run so-5 extracted from
it (``SS.spef`` and ``FF.spef``; the kit's one set of RC rules serves every
corner). ``scripts/offset_slack.tcl`` loads one corner a session with
``constraints/func.sdc``, and the own clock check (``scripts/check_clock.tcl``,
run own-5) reads the SS views and SPEF alone.

Offsets, from the own clock check at SS:

===================  ===========  ==================  ============
Pins                 Scheduled    Measured (early)    Limit
===================  ===========  ==================  ============
tracker ``rclk``     50 ps        32.8 ps (4 pins)    within 100 ps
tracker ``wclk``     50 ps        32.3 ps (4 pins)    within 100 ps
===================  ===========  ==================  ============

The registers without an offset spread over 64.2 ps (limit 80 ps), from
``u_hold_queue3/g_entry[3].half_a[52]`` (earliest) to
``u_switch/g_input[3].g_posted[0].stored[108]`` (latest), and the latest
insertion delay is 332.4 ps (limit 350 ps): both pass. The tree stage's
estimate of the same tree read 334.4 ps and 65.7 ps by the check's
measure (cts-15), so the estimate on M5 to M7 held after routing. The
offsets come out 17 to 18 ps smaller than scheduled (12.9 to 30.1 ps at
the tree stage of cts-15). The paths that they serve pass setup and hold
at both corners, so the schedule is left as it is.

Worst slack of the paths that each offset serves, and of the read address
that the read offset costs, by ``scripts/offset_slack.tcl`` (read
address from so-5's own timing):

=====================  ======  ============  ============
Paths                  Corner  Setup         Hold
=====================  ======  ============  ============
tracker read data      SS      27.7 ps       204.2 ps
tracker write          SS      69.0 ps       56.0 ps
tracker read data      FF      351.7 ps      182.1 ps
tracker write          FF      402.2 ps      8.9 ps
=====================  ======  ============  ============

The read data paths run from a regfile's ``rdata_out`` to the epoch
counters (setup) and the row register (hold); the write paths end at
``wdata_in``, with the worst hold from the row register at FF (8.9 ps).
Setup at SS passes on every path of the block in so-5 (+0.6 ps), so the
read address, which was 29.9 ps short on drt-16 with an offset of 39.7 ps,
meets its setup with the smaller offset of this tree.

Hold buffers take 6.85% of the standard-cell area (1,643.9 of 24,005.6
um2, 16,108 buffers, of which 1,867 are named as hold buffers), under the
limit of 8%, by the own cell check on the same database (own-5).
