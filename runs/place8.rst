=====================================
Placement with registered queue heads
=====================================

1. Run
======

Synth-8 is the RTL of commit 2ad2e75, in which each switch queue keeps its
head entry's egress (and the completion queue its data flag) in a register,
and a full beat skid entry is a fifth source of the beat mux. Place-8 is
that netlist through the flow of the same commit, which puts the source SDC
in place of the floorplan's written one after the scan swap. It ran on 8
threads in a second build folder, which then became ``build/flow``.

The table gives the figures of ``flow/report_place.tcl`` (slow corner,
placement parasitics, ideal clocks), the floorplan check and the own cell
and utilization checks, beside place-6.

=========================  ============  ============
Figure                     place-6       place-8
=========================  ============  ============
synthesis cells            130,918       130,049
flops                      27,409        27,437 (all scan)
starting utilization       53.4%         53.2%
placed instances           133,857       132,272
L utilization after place  54.8%         54.5%
SLVT share of instances    17.07%        15.94%
clk_core WNS               -134.8 ps     -47.5 ps
clk_core TNS               -22,839 ps    -5,207 ps
failing endpoints          831           411
clk_d2d, scan_clk          met           met
scan chains                7 x 3,771     7 x 3,775
                           + 1,017       + 1,017
=========================  ============  ============

.. code-block:: text

   setup clk_core  wns    -47.5 ps  tns    -5207.4 ps  failing 411
   failing u_ingress3 -> u_switch                  265  worst   -47.5 ps
   failing u_ingress1 -> u_ingress3                  7  worst   -44.6 ps
   failing u_ingress1 -> u_switch                  110  worst   -17.3 ps
   PASS start_utilization  53.2% of the L (plan 53%), 20318 um2 of cells and 2996 um2 of regfiles in 43800 um2
   PASS slvt_share  15.94% of standard-cell instances (limit 35%), 21084 SLVT of 132272

2. Result
=========

The placed clk_core WNS of -47.5 ps is inside the aim of -50 ps (5% of the
period). The switch's internal paths, 625 failing endpoints in place-6, are
gone. What remains runs from the ingress units into the switch queues and
between segments' ingress units through the switch's read-order masks, and
is left to repair after the clock tree, which place-8 has not had. The
clk_d2d paths have no failing endpoint.

3. Not done
===========

No trial global route ran on place-8. Hold is not timed before the tree.
