=============================
Own checks on faulty inputs
=============================

1. Method
=========

Each of the project's own checks was run on a clean input and on inputs
with a planted fault, and a check counts as shown only when it failed on
its fault. The inputs were copies of the databases of the flow while it
ran: the trial clock tree cts-0 (place-3 database, RTL 990da4e), the
floorplan of place-6 and place-8, the netlist ``build/flow/synth.v``, and
the placed database of place-8.

.. code-block:: sh

   tests/cases/own_check_faults.sh CTS.odb FLOORPLAN.odb NETLIST.v
   tests/cases/scan_broken_chain.sh
   CASE_IN=build/flow/placed.odb CASE_OUT=build/scratch/faults.odb \
     openroad -no_init -exit tests/cases/floorplan_faults.tcl
   scripts/check_floorplan.sh build/scratch/faults.odb flow/config.mk

2. Results
==========

The table gives each check, its planted fault and what it printed.

=======================  ============================================  ==================================
Check                    Fault                                         Result on the fault
=======================  ============================================  ==================================
clock skew, offsets,     missing database; unreadable schedule row     all three keys fail
insertion
clock skew, insertion    six hold buffers ahead of one switch          skew 581 ps, insertion 1,142 ps
                         register's clock pin
clock offsets            a -150 ps row and a row matching no pin       both rows fail
clock offsets            tracker read clocks at 0 ps, write at -80 ps  8 pins off, fails (cts-sk1 tree)
Gray pointer skew,       twenty hold buffers in ``write_gray`` bit 0   skew 2,222.8 ps, delay 2,622.7 ps
delay
hold-buffer share        9% of the cell area renamed ``hold<N>``       9.09%
SLVT share               cells swapped to SLVT                         59.34%
starting utilization     cells added to the floorplan                  76.5%
reset simulation         driver of ``seg0_cpl_stop`` cut               output Z, fails
scan shift               one flop's scan enable tied low               48 of 48 bits wrong on chain 4
scan shift               one flop skipped in the chain                 trace fails
scan shift               missing netlist                               fails
floorplan scan_chains    one flop's SI disconnected                    chain 2 breaks after 579 flops,
                                                                       3,195 flops off every chain
floorplan scan_balance   same                                          spread 3,196 flops (limit 2)
=======================  ============================================  ==================================

On clean inputs the checks gave these figures. The clock and Gray figures
are from trial run cts-0 with placement parasitics and no offsets built,
and are not the design's figures.

.. code-block:: text

   FAIL clock_skew         136.1 ps (trial tree without repair)
   FAIL clock_insertion    467.0 ps (trial tree without repair)
   PASS gray_skew          worst 55.4 ps (u_tx_write/write_gray), 4 pointers found
   PASS gray_delay         worst 338.1 ps against 888.9 ps
   PASS start_utilization  53.2% of the L (plan 53%), 20318 um2 of cells and 2996 um2 of regfiles in 43800 um2
   PASS slvt_share         15.94% of standard-cell instances (limit 35%), 21084 SLVT of 132272
   PASS reset_sim          42 control outputs known for 64 cycles after reset
   PASS scan_shift         8 chains, 60,592 bits checked (place-6 netlist, 26.5 minutes)

3. The routed database of drt-11
================================

``make own-checks OWN_SPEF=.../SS.spef`` on the final database of run
drt-11 (flow of commit 2bc7eba), with the SS parasitics that sign-off run
so-1 extracted from it, and the final netlist (about 25 minutes, most of
it the scan shift simulation). The make target ends with status 1, since
the two clock checks fail; both misses are rows of ``signoff/pending``
(``clock_skew``, ``clock_insertion``).

.. code-block:: text

   FAIL clock_skew  146.9 ps outside the scheduled offsets (limit 80), 146.9 ps among the 26436 sinks without one, earliest u_tracker0/epoch_state[44].count[0]$_SDFF_PP1_/CLK, latest u_ingress0/g_beat[0].stored[77]$_DFF_P_/CLK, SPEF SS.spef
   PASS clock_offsets  2 scheduled (limit 100.0 ps each) tracker_read -57.6 ps for -50.0 over 4 pins, tracker_write -57.6 ps for -50.0 over 4 pins
   FAIL clock_insertion  409.0 ps at u_ingress0/g_beat[0].stored[77]$_DFF_P_/CLK (limit 350), 26420 register and 24 regfile clock pins
   PASS gray_skew  worst 74.2 ps on u_d2d_port/u_rx_write/write_gray (limit 150), u_rx_write/write_gray 74.2, u_rx_read/read_gray 23.3, u_tx_write/write_gray 54.2, u_tx_read/read_gray 44.5 ps, SPEF SS.spef
   PASS gray_delay  245.7 ps on u_d2d_port/u_tx_write/write_gray[4] against clk_d2d's 888.9 ps, margin 643.2 ps, longest from the launch clock pin 330.3 ps
   PASS hold_buffer_share  5.61% of standard-cell area (limit under 8%), 12545 hold buffers (1984 named hold) of 1280.3 um2 in 22834.9 um2
   PASS slvt_share  17.09% of standard-cell instances (limit 35%), 25490 SLVT of 149113
   PASS start_utilization  53.2% of the L (plan 53%), 20318 um2 of cells and 2996 um2 of regfiles in 43800 um2
   PASS reset_sim  42 control outputs known in each of 64 clk_core cycles after both resets (40 cycles) ended, 42 unknown in the first cycle
   scan_shift: PASS 8 chains, 60656 bits checked

The faulty-input cases of section 2 were not run again on this database.

Run own-2 repeated the same command on the same database and netlist with
the SS parasitics of the complete sign-off run so-2 (whose body is the same
as so-1's), on 2026-12-24: every line above came out the same.

4. The routed database of drt-17
================================

``make own-checks OWN_SPEF=.../SS.spef`` on the final database of run
drt-17 after ECO eco-9 (flow of commit 60198a0, RTL of commit a773a47),
with the SS parasitics of sign-off run so-4, and the final netlist (run
own-4, 20 minutes). The make target ends with status 1 on the start
utilization of the L, which is a row of ``signoff/pending``. Every other
check passes, the clock checks for the first time on this RTL.

.. code-block:: text

   PASS clock_skew  64.2 ps outside the scheduled offsets (limit 80), 64.2 ps among the 24367 sinks without one, earliest u_hold_queue3/g_entry[3].half_a[52]$_DFF_P_/CLK, latest u_switch/g_input[3].g_posted[0].stored[108]$_DFF_P_/CLK, SPEF SS.spef
   PASS clock_offsets  2 scheduled (limit 100.0 ps each) tracker_read -32.8 ps for -50.0 over 4 pins, tracker_write -32.3 ps for -50.0 over 4 pins
   PASS clock_insertion  332.4 ps at u_switch/g_input[3].g_posted[0].stored[108]$_DFF_P_/CLK (limit 350), 24351 register and 24 regfile clock pins
   PASS gray_skew  worst 32.7 ps on u_d2d_port/u_tx_read/read_gray (limit 150), u_rx_write/write_gray 15.6, u_rx_read/read_gray 18.4, u_tx_write/write_gray 22.0, u_tx_read/read_gray 32.7 ps, SPEF SS.spef
   PASS gray_delay  198.9 ps on u_d2d_port/u_rx_read/read_gray[4] against clk_d2d's 888.9 ps, margin 690.0 ps, longest from the launch clock pin 324.4 ps
   PASS hold_buffer_share  6.85% of standard-cell area (limit under 8%), 16108 hold buffers (1867 named hold) of 1643.9 um2 in 24005.6 um2
   PASS slvt_share  17.87% of standard-cell instances (limit 35%), 29727 SLVT of 166359
   FAIL start_utilization  54.8% of the L (plan 53%), 20995 um2 of cells and 2996 um2 of regfiles in 43800 um2
   PASS reset_sim  42 control outputs known in each of 64 clk_core cycles after both resets (40 cycles) ended, 42 unknown in the first cycle
   scan_shift: PASS 8 chains, 55920 bits checked

The faulty-input cases of section 2 were not run again on this database.

The same checks ran on the final database after ECO eco-12 with the SS
parasitics of sign-off run so-5 (run own-5, 20 minutes beside a flow
run). The ECO's swaps leave the tree alone, so the clock, Gray and reset
figures repeat own-4. The SLVT share rose from 17.87% to 17.91% (29,790 of
166,359 instances), and the start utilization still fails.

.. code-block:: text

   PASS clock_skew  64.2 ps outside the scheduled offsets (limit 80), 64.2 ps among the 24367 sinks without one, ...
   PASS clock_insertion  332.4 ps at u_switch/g_input[3].g_posted[0].stored[108]$_DFF_P_/CLK (limit 350), 24351 register and 24 regfile clock pins
   PASS hold_buffer_share  6.85% of standard-cell area (limit under 8%), 16108 hold buffers (1867 named hold) of 1643.9 um2 in 24005.6 um2
   PASS slvt_share  17.91% of standard-cell instances (limit 35%), 29790 SLVT of 166359
   FAIL start_utilization  54.8% of the L (plan 53%), 20995 um2 of cells and 2996 um2 of regfiles in 43800 um2
   scan_shift: PASS 8 chains, 55920 bits checked

5. Not checked
==============

The reset simulation uses
the kit's zero-delay models and releases both resets together. The scan
shift simulation covers the shift cone only, without capture or timing.
