==========================
Supply grid and drop runs
==========================

Sign-off's drop check (``ir``) on the final database of drt-11 read 3.16%
on VDD and 7.01% on VSS in runs so-1 and so-2, against a limit of 3%, with
the workload's power (82.8 mW) and the 27 feed points per rail of the
configuration (``[power]`` in signoff/weft_rco.toml), which are the plan's
and stay unchanged.

Drop map of so-1
================

Worst drop per 25 um square (mV), read from the voltage files of so-1's
drop check (rows from north to south, columns from west to east; the notch
of the L is empty):

.. code-block:: text

   VDD        0    25    50    75   100   125   150   175   200   225
   225      5.9   6.4   5.9   6.2   5.6     .     .     .     .     .
   125     14.9  13.1  13.2  14.6  14.1     .     .     .     .     .
    75     19.2  17.2  15.1  12.5  11.7  13.0  11.7  12.8   9.4   7.2
     0     21.9  20.4  19.5  16.2  14.1  13.2  10.9   8.4   6.4   4.7
   VSS
   225     10.8  12.4  13.2  14.0  14.5     .     .     .     .     .
   125     21.3  21.9  26.3  27.0  25.9     .     .     .     .     .
    75     30.1  29.9  28.1  27.5  26.3  26.2  24.9  24.5  22.8  22.2
     0     47.6  49.0  48.7  45.4  42.5  40.0  36.6  32.3  29.8  27.7

The drop rises smoothly towards the southwest corner on both rails and
shows no step at single vias, which points at the spread of current
through the mesh rather than at a broken connection. The two rails' grids
are alike (the same strap and via counts on every layer in the final DEF);
why VSS reads about twice VDD everywhere was not traced. The VSS feed
points lie at y = 32, 72, ... um and the VDD points at y = 12, 52, ... um.

Probes
======

Copies of drt-11's final database with a changed grid, each judged by
``signoff run --only ir -D layout=...`` with its own output folder
(sign-off 1.6d, 2026-12-24). The copies were made by scripts/ir_probe.tcl
and by flow/pdn_upper.tcl; they were not routed again, and the deck did
not run on them.

.. list-table::
   :header-rows: 1

   * - Run
     - Change to the grid
     - VDD
     - VSS
   * - so-2
     - none (drt-11's final database)
     - 3.16%
     - 7.01%
   * - ir-1
     - a copy of each M9 strap 10 um east (first form of flow/pdn_upper.tcl)
     - 3.14%
     - 6.44%
   * - ir-2
     - ir-1 and a copy of each M8 strap 5 um north, joined to M9 only
       (scripts/ir_probe.tcl, mode m8)
     - 3.08%
     - 2.24%
   * - ir-3
     - ir-1 and the M5, M6 and M7 straps drawn twice as wide
       (scripts/ir_probe.tcl, mode lower; breaks spacing, probe only)
     - 2.75%
     - 5.58%
   * - ir-4
     - flow/pdn_upper.tcl as committed: the M9 and M8 copies, joined to
       M9, M8 and M7 by the grid's own vias
     - 2.80%
     - 1.76%

The second M8 strap is what brings VSS down; the copy of the VSS strap at
y = 27.16 um lands at y = 32.16 um, on the row of VSS feed points, which
may be why VSS gains more than VDD (not traced). VDD keeps 0.2 points of
margin in ir-4.

flow/pdn_upper.tcl is sourced by the ECO stage, since no signal is routed
above M7 and its M7-M8 vias lie inside the M7 supply straps. The first
routed run with it is drt-12 (route record); its DRC and drop are those of
the sign-off run on drt-12 (sign-off record).

Drop check on drt-12 with the new feed points (p12)
===================================================

drt-12's final database carries the straps of the ECO script. With the
feed points written by ``scripts/feed_points.py`` (VSS on the same rows as
VDD, so that the south edge gets a VSS feed point 12 um in, as VDD always
had), sign-off's drop check in run p12 read 2.80% on VDD and 1.68% on VSS,
so the drop rows left ``signoff/pending``. The straps are drawn by
``flow/pdn.tcl`` from the floorplan on as of the trial rebuild
(rebuild record); no drop check has yet run on a database drawn that way.
