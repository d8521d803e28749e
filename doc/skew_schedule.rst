=============================
weft-rco Clock Skew Schedule
=============================

:Block: ``weft_rco``
:Status: Figures from the clock-tree stage with placement parasitics. The
         routed figures have not been measured yet.

1 Clock tree
============

``clk_core`` enters at the notch corner and passes the core root mux
(``u_core_clock_mux``) beside it. Three trunk drivers stand at the mux, one
for each quadrant of the L. Each drives a single wire to its quadrant's tap,
which is placed at the centroid of the clock pins that it serves. The three
wires are of nearly equal length, so the taps are reached within a few
picoseconds of each other. The trunk nets carry a non-default rule of
double width and double spacing. The tree builder then builds and balances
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

2 Offsets
=========

Offsets are early only. An offset is made by hanging the clock gate of the
regfile on a net higher up its quadrant's tree, ahead of the balance point,
so no other register is delayed and the insertion delay does not grow. The
balance point is the mean clock arrival of all ``clk_core`` registers, which
is also the reference of the port budgets. The limits are those of the
weft-rco Specification, section 15.1.

The table gives the scheduled offsets.

=================  ============================================  ===========  =============================================
Offset             Clock pins                                    Early by     Path served
=================  ============================================  ===========  =============================================
tracker read       ``u_tracker[0-3]/u_counters/u_macro/rclk``    50 ps        row read, ``rdata_out`` to the count and zero-flag registers
tracker write      ``u_tracker[0-3]/u_counters/u_macro/wclk``    50 ps        hold on the write port (``wdata_in``, ``waddr_in``, ``wen_in``)
=================  ============================================  ===========  =============================================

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

RESULTS_PLACEHOLDER
