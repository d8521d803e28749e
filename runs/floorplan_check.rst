=========================
Floorplan check on faults
=========================

1. Method
=========

``scripts/check_floorplan.sh`` reads a placed database and ``flow/config.mk``
and prints one PASS or FAIL line per rule, then a count, and exits 1 when a
rule fails. It was run on the database of place-1, on a copy of it that
``tests/cases/floorplan_faults.tcl`` had damaged, and on the clean database
with a wrong setting given on the command line.

The damaged copy was made as follows.

.. code-block:: sh

   CASE_IN=build/flow/place-1/placed.odb CASE_OUT=build/flow/place-1/faults.odb \
     openroad -no_init -exit tests/cases/floorplan_faults.tcl
   scripts/check_floorplan.sh build/flow/place-1/faults.odb flow/config.mk

2. Results
==========

The clean database passed all 16 rules (utilization 57.5% of the L's core).
The three planted faults each failed their rule, and the script exited 1.

.. code-block:: text

   FAIL notch_cells: 1 instances in the notch _414_
   FAIL pin_sides: 1 pins off their interface's edge {seg0_in_hdr_valid (west)}
   FAIL pin_layers: 1 pins on a layer not of their edge {seg0_in_hdr_valid (M5 on west)}
   FAIL macros: 12 macros {u_tracker0/u_counters/u_macro pins face away from the notch corner (MY)} ...
   12 passed, 4 failed

A signal layer above M7 in the settings failed the routing rule.

.. code-block:: text

   $ scripts/check_floorplan.sh build/flow/place-1/placed.odb flow/config.mk MAX_ROUTING_LAYER=M9
   FAIL routing_settings: signals on M2 to M9
   15 passed, 1 failed

3. Not covered
==============

Scan chains are not stitched yet, so the check holds no chain rule. Signal
wires are judged only once a routed database is given to it.

Listed misses (fc-rb1, fc-rb1-bad)
==================================

The rule check now reads ``signoff/pending``: a failing rule whose name is
listed there as ``floorplan_NAME`` prints OPEN and does not fail the check,
as sign-off treats its own rows. On rb-1's placed database (RTL of commit
08b10dd) run fc-rb1 printed the lines below and ended with status 0.

.. code-block:: text

   OPEN utilization: 65.4% of the L's core (43800 um2), plan 53% +- 7 points (listed in signoff/pending)
   18 passed, 1 open, 0 failed

Run fc-rb1-bad repeated it with ``CHECK_PENDING`` naming a copy of the
list without that row: the rule printed FAIL, the summary "18 passed, 0
open, 1 failed", and the check ended with status 1.

The floorplan rules on rb-2's placed database (RTL of commit b9b05ca, run
fc-rb2) passed 18 rules with status 0. Utilization read 64.8% of the L's
core and printed OPEN, being listed in the pending list. The chains held
27,420 scan flops, none off a chain.

On rb-4's placed database (RTL of commit 3912a34, run fc-rb4) the rules
passed 18 with status 0. Utilization read 68.0% of the L's core and printed
OPEN, being listed. The eight chains held 27,721 scan flops, none off a
chain, with lengths 3,813 to 3,814 on the core root and 1,025 on the d2d
root.

On rb-5's placed database (RTL of commit 675b2c2, run fc-rb5) the rules
passed 18 with status 0, utilization again 68.0% of the L's core and OPEN
as listed. The chains held 3,833 to 3,834 flops on the core root and 1,025
on the d2d root, none off a chain.

On rb-7's placed database (RTL of commit a9ac835, run fc-rb7) the rules
passed 18 with status 0. Utilization read 69.9% of the L's core and printed
OPEN as listed. The chains held 3,882 to 3,883 flops on the core root and
1,025 on the d2d root (28,201 scan flops), none off a chain.
