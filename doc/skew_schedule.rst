=============================
weft-rco Clock Skew Schedule
=============================

:Block: ``weft_rco``
:Status: Offsets scheduled; their measured figures on the database that
         is signed off are not measured yet (section 3).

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
choice is corrected in three rounds on the measured pin arrival. Clock
wires are estimated on M5 (19 ohm/um) during the stage.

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
is also the reference of the port budgets. The limits and the tolerance are
those of the weft-rco Specification, sections 15.1 and 15.2.

The table gives the scheduled offsets.

=============  ========================================  ===========  ===========================================
Name           Clock pins                                Offset (ps)  Path served
=============  ========================================  ===========  ===========================================
tracker_read   ``u_tracker*/u_counters/u_macro/rclk``    -20          row read, ``rdata_out`` to the count and
                                                                      zero-flag registers
tracker_write  ``u_tracker*/u_counters/u_macro/wclk``    -30          hold on the write port (``wdata_in``,
                                                                      ``waddr_in``, ``wen_in``)
=============  ========================================  ===========  ===========================================

An offset is negative when the pins are clocked early.

The read offset gives the row read its time back at SS and costs the same
amount on the read address, whose source is the retire pointer. It is set
midway between the setup slack of the two paths. The write offset moves the
write port's capture edge ahead of the row register that feeds it, which
lowers the number of hold buffers on the macro inputs at FF.

No other register has an offset. The retire pointer has none, because its
find-first starts and ends in the same register. Port registers have none,
because the port budgets count from the mean clock arrival. The hold-queue
regfiles are balanced to the register mean like the flip-flops.

3 Measured figures
==================

The figures of this section are taken on the database that is signed off,
with sign-off's extracted parasitics at SS and FF. The offsets come from
the own clock check (``scripts/check_clock.tcl``), and the slacks from
``scripts/offset_slack.tcl``, which loads one corner a session with
``constraints/func.sdc``.

The table gives the measured offset of each group of pins.

===================  ===========  ====================  ==========
Pins                 Scheduled    Measured              Tolerance
===================  ===========  ====================  ==========
tracker ``rclk``     -20 ps       not measured yet      10 ps
tracker ``wclk``     -30 ps       not measured yet      10 ps
===================  ===========  ====================  ==========

The table gives the worst slack of the paths that each offset serves, and
of the read address that the read offset costs.

=====================  ======  ==================  ==================
Paths                  Corner  Setup               Hold
=====================  ======  ==================  ==================
tracker read data      SS      not measured yet    not measured yet
tracker read address   SS      not measured yet    not measured yet
tracker write          SS      not measured yet    not measured yet
tracker read data      FF      not measured yet    not measured yet
tracker write          FF      not measured yet    not measured yet
=====================  ======  ==================  ==================

The read data paths run from a regfile's ``rdata_out`` to the epoch
counters (setup) and the row register (hold). The read address paths end at
``raddr_in``, and the write paths at ``wdata_in``, ``waddr_in`` and
``wen_in``.
