=============================
Global route of cts-5 (grt-5)
=============================

``make global-route`` on the clock tree database of run cts-5 (flow of
commit cdb8236, 8 threads), with no incremental repair. The stage took
2,160 s: pin access 1,134 s over 152,844 instances (no pin without an
access point), then global route with extra congestion iterations. It
ended with no overflow on any layer.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1010793        480897           47.58%             0 /  0 /  0
   M3             1467030        741911           50.57%             0 /  0 /  0
   M4             1126115        411691           36.56%             0 /  0 /  0
   M5             1112958        352483           31.67%             0 /  0 /  0
   M6              738394        198297           26.86%             0 /  0 /  0
   M7              745059         97210           13.05%             0 /  0 /  0
   Total          6200349       2282489           36.81%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1618102 um
   [INFO GRT-0014] Routed nets: 147134
   [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.

Timing with global-route parasitics
===================================

A session of its own on ``5_1_grt.odb`` (ORFS ``load_design`` with the
stage's SDC, both corners, ``estimate_parasitics -global_routing``; the
script was run from outside the repository and is not kept):

.. code-block:: text

   worst slack max -391.2
   tns max -399777.2
   worst slack min -109.2
   tns min -25041.0

The worst setup path, ``u_switch/lock_valid[2]`` to
``u_switch/g_egress[1].hdr_out[58]``, is launched at 346.7 ps and captured
at 251.1 ps (95.6 ps of skew against it), and its OR3x1 ``_28984_``
drives 31.1 fF with a slew of 503.8 ps, where placement parasitics had
seen none of that: the repair after the tree met setup on placement
estimates only. Timing is therefore far from met, and detailed routing
was not started. What the next run needs, from this path: repair of slew,
capacitance and setup at global route (the stage runs without its
incremental repair), and the tree's skew of 94.6 ps brought under the
80 ps limit. The congestion map and a picture were not made.
