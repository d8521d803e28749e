===================
First placed blocks
===================

1. Runs
=======

The flow ran through detailed placement twice, each time on the RTL of the
moment: place-1 on synth-3 and place-2 on synth-4 (115,202 cells). Both use
the outline of 221 um, the regfile plan of ``flow/macros.tcl`` and the pin
regions of ``flow/pins.tcl``, with timing-driven and routability-driven
global placement at a density of 0.62. Clocks are ideal. The table gives
the figures read by ``flow/report_place.tcl`` at the slow corner with
placement parasitics.

=======================  ============  ============
Figure                   place-1       place-2
=======================  ============  ============
clk_core WNS             -130.4 ps     -71.8 ps
clk_core TNS             -118,359 ps   -9,262 ps
failing endpoints        1,732         735
clk_d2d, scan_clk WNS    met           met
instances                128,338       125,407
cell area                20,232 um2    20,002 um2
L utilization            57.5%         56.8%
global place overflow    0.099         0.099
trial route overflow     not run       0
=======================  ============  ============

Global placement took 14 and 21 minutes, detailed placement 9 on 8 threads.
The floorplan check passed all 16 rules on both databases, and the early
sign-off run on place-2 passed lock, placement (taps), sdc, constrained and
exceptions.

2. Worst paths in place-2
=========================

The failing endpoints are counted by the units at both ends.

==============================  =========  ==========
Start to end                    Endpoints  Worst (ps)
==============================  =========  ==========
u_ingress2 to u_switch          16         -71.8
ports to u_ingress0..3          35         -59.3
u_ingress0..3 to u_tracker0..3  637        -34.9
u_ingress1 to u_switch          42         -23.2
ports to u_switch               4          -16.4
==============================  =========  ==========

**Beat grant into the egress register.** The read slot of the ingress 2
beat FIFO feeds the switch's grant, whose select fans out over 256 beat
bits through three BUFx6f, and a final AO21x1 drives 19 fF to the
egress 1 register near the segment 1 pins:

.. code-block:: text

   21   38.6   87.6   43.5  803.5 ^ u_switch/place21159/Y (BUFx6f_ASAP7_75t_L)
    1   19.2  215.4  169.4  972.9 ^ u_switch/_21044_/Y (AO21x1_ASAP7_75t_SL)
        233.7   34.6 1007.6 ^ u_switch/g_egress[1].beat_out[213]$_DFF_P_/D
                            -71.8   slack (VIOLATED)

The flow repairs setup only after the clock tree, so these cells are still
at their synthesized size. Sizing the last gate alone is worth about
100 ps.

**Acknowledgement into the tracker.** The registered acknowledgement
leaves the ingress at the segment edge, and the tracker's concentrator,
count and zero flag follow in the same cycle, 25 gates in all. The wire
from the south edge to the tracker beside the notch corner costs 125 ps
(an INVx3 at 27 fF and 153 ps of slew), and the logic takes 800 ps:

.. code-block:: text

    6   27.4  152.7   92.4  185.5 ^ u_ingress0/_2880_/Y (INVx3_ASAP7_75t_R)
    ...
                984.0 ^ u_tracker0/zero_flags[93]$_SDFF_PP0_/D
                -34.0   slack (VIOLATED)

Every ingress feeds every tracker, so no tracker position shortens all of
these wires. A register at the tracker's input, taken from the two spare
cycles of the acknowledgement budget, would remove the wire from the
concentrator cycle. That is an RTL change, and it was passed on.

**Egress ready through the switch.** ``seg0_out_hdr_ready`` arrives at
450 ps and passes the switch's arbitration before it reaches the ingress
beat count, 12 gates after the input buffer, and misses by 12 to 59 ps. A
port register on the ready inputs would end these paths at the edge.

In place-1 the tracker path was the worst (-130.4 ps, ``u_ingress1`` to
``u_tracker1``). The tracker was changed between synth-3 and synth-4, which
took most of the TNS away.

3. Congestion
=============

A trial global route of place-2 (``flow/trial_route.tcl``, never saved)
ended without overflow after its extra iterations. Usage was 50% on M2 and
M3, 27 to 29% on M4 and M5, 22% on M6 and 10% on M7, with 1,203 mm of
wire. Global placement's routability mode ended at a weighted congestion of
1.10.

4. Hold
=======

The worst hold figure, -4,878 ps, is a clock gating check that the timer
put on the root clock muxes, where the free ``test_mode`` of the flow SDC
meets the falling edge of ``scan_clk``. It is not a real path:
``test_mode`` is static. ``flow/flow.sdc`` now disables that check on the
two muxes, so hold repair after the tree will not pad it. The runs above
predate that change. The regfile write inputs need about 50 ps of hold at
the fast corner, as expected.

5. Not done
===========

No clock tree, setup repair, routing or scan insertion has run. The port
budgets are read against ideal clocks. The timing at the regfiles rests on
their typical-only view and is an estimate.
