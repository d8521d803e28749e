=====================================
Placement of the re-pipelined tracker
=====================================

1. Runs
=======

Place-3 is the RTL of commit 990da4e (the tracker re-pipelined for timing,
synth-5 with 125,021 cells and 17,499 um2), placed with the settings of
place-2. Ci-gpl-1 is the same commit in a fresh clone through ``.ci/run``,
which then stopped after global placement. Both ran side by side on 8
threads each, and global placement took 22 minutes.

The table gives the figures of ``flow/report_place.tcl`` at the slow corner
with placement parasitics and ideal clocks, beside those of place-2.

=======================  ============  ============
Figure                   place-2       place-3
=======================  ============  ============
clk_core WNS             -71.8 ps      -94.3 ps
clk_core TNS             -9,262 ps     -3,288 ps
failing endpoints        735           126
clk_d2d, scan_clk WNS    met           met
placed instances         125,407       125,838
SLVT share of instances  not counted   17.1%
L utilization            56.8%         59.1%
global place overflow    0.099         0.193
=======================  ============  ============

Every failing endpoint of place-3 starts at a port. The tracker paths,
637 of place-2's failures, are gone.

.. code-block:: text

   setup clk_core  wns    -94.3 ps  tns    -3287.5 ps  failing 126
   failing port -> u_ingress0                       10  worst   -94.3 ps
   failing port -> u_switch                         87  worst   -63.0 ps
   failing port -> u_ingress2                        9  worst   -60.0 ps
   failing port -> u_ingress3                       10  worst   -59.3 ps
   failing port -> u_ingress1                       10  worst   -54.2 ps

2. Cause and next fix
=====================

The inputs arrive 450 ps after the mean clock edge. The ingress decodes a
header's kind a few gates ahead of its port register, and the egress ready
inputs pass the switch's arbitration before they reach a register. Both
leave under 550 ps for logic and wire from pins on the die edge. Plain port
registers on every input (the decode moved one stage in), and a registered
ready with a one-entry skid buffer per egress, would end these paths at the
edge. Neither change was made in this run.

3. The CI floorplan check on global placement
=============================================

Ci-gpl-1 ran the floorplan rules on the globally placed database. Six
buffers that timing-driven global placement had inserted lay inside the
notch, since cells are legalized only later:

.. code-block:: text

   FAIL notch_cells: 6 instances in the notch u_tracker1/place18858 place22640 u_tracker2/place22623 ...
   16 passed, 1 failed

The check is right about that database, so CI now runs repair and detailed
placement after global placement and holds the legal database to the rules.
On place-3 all 17 rules pass, with 0 instances in the notch and 59.1% of the
L used. The early sign-off run of ci-gpl-1 passed lock, placement (taps),
sdc, constrained and exceptions.

4. Not done
===========

No clock tree, setup repair after the tree, hold repair, scan stitching or
routing has run. The trial global route was not repeated for place-3.
Timing at the regfiles rests on their typical-only view and is an estimate.
