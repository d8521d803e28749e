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

Not measured here: timing with global-route parasitics (the stage's
metrics report is skipped), the congestion map and a picture. Detailed
routing has not started; the database ``build/flow/global_routed.odb`` is
where it restarts.
