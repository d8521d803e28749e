=========================================
Placement with scan and the egress skids
=========================================

1. Runs
=======

Synth-6 is the RTL of commit 184a2df, which puts a skid entry behind every
egress port register so that the ready pins no longer reach the switch
arbitration. Place-6 is that netlist through the flow of commit 21cec6c:
scan flops swapped in at the floorplan, eight chains stitched after global
placement, and the die grown from 221 to 246 um to hold the cells at the
requirement's starting utilization. It ran on 8 threads.

The table gives the figures of ``flow/report_place.tcl`` at the slow corner
with placement parasitics and ideal clocks, the floorplan check and the own
cell check, beside place-3.

=========================  ============  ============
Figure                     place-3       place-6
=========================  ============  ============
synthesis cells            125,021       130,918
flops                      25,913        27,409 (all scan)
die                        221 um        246 um
starting utilization       58.2%         53.4%
placed instances           125,838       133,857
L utilization after place  59.1%         54.8%
SLVT share of instances    17.1%         17.07%
clk_core WNS               -94.3 ps      -134.8 ps
clk_core TNS               -3,288 ps     -22,839 ps
failing endpoints          126           831
clk_d2d, scan_clk          met           met
global place overflow      0.193         0.193
trial global route         not run       0 overflow, 34.6% usage
=========================  ============  ============

The scan stitch gave seven ``clk_core`` chains of 3,770 or 3,771 flops and
one ``clk_d2d`` chain of 1,017, with 24 synchronizer first stages kept off
every chain's end.

.. code-block:: text

   scan_stitch: chain 0 clk_core  3771 flops     3645 um head u_ingress0/port_hdr\[29\]$_DFF_P_ ...
   scan_stitch: chain 7 clk_d2d   1017 flops     1830 um head u_d2d_port/u_rx_write/entry\[13\]...
   setup clk_core  wns   -134.8 ps  tns   -22838.7 ps  failing 831
   failing u_switch -> u_switch                    625  worst  -134.8 ps
   failing u_ingress1 -> u_switch                  183  worst   -40.5 ps

2. Port paths
=============

No failing endpoint starts at a port any more. The paths of place-3 from
``segN_out_hdr_ready`` through the arbitration into the ingress beat FIFO
end at the skid flags now.

3. Exceptions lost at the floorplan
===================================

The first timing report of place-6 read clk_core as met and showed a
"path delay" group with -7,176 ps from the ``clk_core`` port to the regfile
clock pins. The floorplan's written SDC held the crossing exceptions
without their pin lists:

.. code-block:: text

   set_max_delay -ignore_clock_latency\
       -from [get_clocks {clk_core}] 888.9000
   set_false_path -hold\
       -from [get_clocks {clk_core}]

The scan swap rebuilds every flop, and the pins that the exceptions named
went with the old instances. Every path from each clock had thus become a
max-delay path, and hold was false from both clocks. Global placement of
place-6 ran with these constraints. Timed again with the source SDC, the
block reads the figures of the table. The floorplan target now puts the
source SDC in place of the written one (commit 2ad2e75). Place-6 itself was
not rerun; its clock tree stage reads the source SDC.

4. Switch paths and next fix
============================

All 831 failing endpoints are in or next to the switch. The worst runs from
a completion queue's read slot through the 4:1 mux of its head entry's
egress, eligibility, the class pick, the egress grant and a buffer tree of
256 loads into the beat port register, with the skid mux last:

.. code-block:: text

   u_switch/g_input[1].cpl_read_slot[0]/QN        90.0    90.0
   head egress mux (OA22, NAND2)                  172.3   262.3
   eligibility, class pick, offer egress          219.8   482.1
   request, grant                                  116.5   598.6
   beat select buffer tree (BUFx10 71, BUFx2 29)   325.3   923.9
   beat mux and skid mux (AO222, AO21, OA21)       157.4  1081.3

Commit 2ad2e75 keeps each queue's head routing bits in a register and makes
the full skid entry a fifth source of the beat mux. Its placement is
place-8.

5. Not done
===========

No setup repair ran on place-6, which the flow does only after the clock
tree. The SLVT share and utilization are those of the placed database
before the tree.
