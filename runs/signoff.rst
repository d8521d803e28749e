==========================
Full sign-off runs
==========================

so-0: first attempt on drt-11, stopped
======================================

``signoff run signoff/weft_rco.toml -j 8 --record`` on the final database
and GDS of drt-11 before the ECO stage existed. rtl, structure, crossings,
equiv, power and ir stopped at once: the final netlist that signoff writes
from the database had a wire and a cell both named ``clock_tap_nw`` (and
five more such pairs: the trunk and tap nets of ``flow/cts.tcl`` carry the
names of their buffers), which Yosys refuses. The run was stopped after
five minutes and its record was not kept; ``flow/eco.tcl`` now renames
such nets, and the final stage was run again.

so-1: the final database of drt-11
==================================

The same command on the final database and GDS of drt-11 after the ECO
stage (flow of commit 2bc7eba, RTL of commit 2ad2e75), 8 jobs. Its lines,
in the order signoff printed them (notes left out):

.. code-block:: text

   signoff 1.6d: weft_rco (block, asap7); logs in /var/cache/weft-rco/build/signoff/weft_rco
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 54 s
   PASS  placement    4 of 4 items passed, 65 s
   PASS  structure    7 of 7 items passed, 88 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  grid         7 of 7 items passed, 100 s
   OPEN  coverage     1 of 2 items passed, 121 s
           error run: run test=stale_acks of weft_rco_tb does not pass: BENCH FAIL: acknowledgements from before a core reset: completion 30 released at cycle 190 while its write is unacknowledged, after: bench: tags before the core reset 000 100, after it 000 100; see /var/cache/weft-rco/build/signoff/weft_rco/coverage/line0/test=
   OPEN  bench        16 of 17 items passed, 122 s
           fail run/test=stale_acks: BENCH FAIL: acknowledgements from before a core reset: completion 30 released at cycle 190 while its write is unacknowledged, after: bench: tags before the core reset 000 100, after it 000 100; see /var/cache/weft-rco/build/signoff/weft_rco/bench/run.test=stale_acks.log [open: acknowledgements o
   PASS  equiv        6 of 6 items passed, 164 s
   PASS  macros       11 of 11 items passed, 176 s
   OPEN  mutants      0 of 1 items passed, 201 s
           error run: with no mutant on, run test=stale_acks of weft_rco_tb does not pass on the RTL as Yosys reads it: BENCH FAIL: acknowledgements from before a core reset: completion 30 released at cycle 190 while its write is unacknowledged, after: bench: tags before the core reset 000 100, after it 000 100; see /var/cache/weft
   PASS  crossings    6 of 6 items passed, 206 s
   PASS  lvs          7 of 7 items passed, 656 s
   PASS  power        5 of 5 items passed, 1067 s
   PASS  parasitics   3 of 3 items passed, 1302 s
   FAIL  electrical   6 of 13 items passed, 1302 s
           fail slew/func/SS: 234 pins over; worst u_switch/_32395_/B1 0.3833 ns (at most 0.32), u_switch/place24254/A 0.3832 ns (at most 0.32)
           fail slew/func/TT: 62 pins over; worst u_switch/_38233_/B2 0.3472 ns (at most 0.32), u_switch/_38260_/B2 0.3472 ns (at most 0.32)
           fail slew/func/FF: 65 pins over; worst u_switch/_38233_/B2 0.3662 ns (at most 0.32), u_switch/_38260_/B2 0.3662 ns (at most 0.32)
           fail slew/shift/SS: 234 pins over; worst u_switch/_32395_/B1 0.3833 ns (at most 0.32), u_switch/place24254/A 0.3832 ns (at most 0.32)
           fail slew/shift/TT: 62 pins over; worst u_switch/_38233_/B2 0.3472 ns (at most 0.32), u_switch/_38260_/B2 0.3472 ns (at most 0.32)
           fail slew/shift/FF: 65 pins over; worst u_switch/_38233_/B2 0.3662 ns (at most 0.32), u_switch/_38260_/B2 0.3662 ns (at most 0.32)
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk
   FAIL  slack        30 of 36 items passed, 1309 s
           fail setup/func/SS: -0.075021 ns (at least 0), seg0_out_beat_ready to u_switch/g_egress[0].u_beat_gate/u_icg/ENA; 91 of 56050 endpoints miss, by 1.153 ns in all
           fail hold/func/FF: -0.012035 ns (at least 0), u_switch/g_input[0].g_cpl[3].stored[49]$_DFF_P_/QN to u_switch/g_input[0].g_posted[1].stored[79]$_DFF_P_/SI; 181 of 56026 endpoints miss, by 0.442 ns in all
           fail hold/shift/SS: -0.02311 ns (at least 0), rst_core_n to u_core_reset_sync/stages[0]$_DFF_P_/D; 1 of 56050 endpoints miss, by 0.02311 ns in all
           fail hold/shift/TT: -0.022106 ns (at least 0), rst_core_n to u_core_reset_sync/stages[0]$_DFF_P_/D; 1 of 56050 endpoints miss, by 0.02211 ns in all
           fail hold/shift/FF: -0.023112 ns (at least 0), rst_core_n to u_core_reset_sync/stages[0]$_DFF_P_/D; 197 of 56050 endpoints miss, by 0.4767 ns in all
           fail output_hold/shift/FF: -0.00037 ns (at least 0), u_d2d_port/d2d_tx_data[43]$_DFFE_PP_/QN to d2d_tx_data[43]; 1 of 1763 endpoints miss, by 0.00037 ns in all
   PASS  corners      11 of 11 items passed, 1309 s
   OPEN  gatesim      22 of 24 items passed, 1475 s
           fail synth/test=stale_acks: fails from seed1, seed2, seed3, ones: BENCH FAIL: acknowledgements from before a core reset: completion 30 released at cycle 190 while its write is unacknowledged, after: bench: tags before the core reset 000 100, after it 000 100; see /var/cache/weft-rco/build/signoff/weft_rco/gatesim/synth/r
           fail final/test=stale_acks: fails from seed1, seed2, seed3, ones: BENCH FAIL: acknowledgements from before a core reset: completion 30 released at cycle 190 while its write is unacknowledged, after: bench: tags before the core reset 000 100, after it 000 100; see /var/cache/weft-rco/build/signoff/weft_rco/gatesim/final/r
   FAIL  ir           0 of 2 items passed, 1499 s
           fail drop/VDD: 3.1623 % (at most 3), 22.1 mV at clkbuf_4_2_0_u_switch/g_egress[2].hdr_clock (6.588, 48.33)
           fail drop/VSS: 7.0064 % (at most 3), 49 mV at clkbuf_leaf_9_u_switch/g_egress[1].beat_clock (42.012, 4.86)
   FAIL  drc          3 of 7 items passed, 1786 s
           fail rule/M4.W.3: 6 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (175.17, 62.22) in weft_rco, (175.00, 62.22) in weft_rco, (120.61, 123.13) in weft_rco and 3 more; stock blocks have none
           fail rule/M5.AUX.3: 2 of 'M5 may not bend' at (120.62, 118.01) in weft_rco, (120.65, 118.01) in weft_rco; stock blocks have none
           fail rule/M5.W.3: 2 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (175.02, 62.24) in weft_rco, (175.02, 62.00) in weft_rco; stock blocks have none
           fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (120.67, 118.03) in weft_rco, (120.24, 118.03) in weft_rco; stock blocks have none
   PASS  rtl          6 of 6 items passed, 2032 s
   ERROR sdc          0 of 1 items passed, 5021 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/weft-rco/build/signoff/weft_rco/timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed, 5021 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/weft-rco/build/signoff/weft_rco/timing/func/SS/audit.log
   ERROR clocks       0 of 1 items passed, 5021 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/weft-rco/build/signoff/weft_rco/timing/func/SS/audit.log
   ERROR constrained  0 of 1 items passed, 5021 s
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/weft-rco/build/signoff/weft_rco/timing/func/SS/audit.log
   FAIL  routing      5 of 6 items passed, 6215 s
           fail rules/Rect_Only/M5: 6 in /var/cache/weft-rco/build/signoff/weft_rco/routing/violations.txt: clock_trunk_sw_net at 120.630 118.020 um, clock_trunk_sw_net at 120.636 118.018 um, clock_trunk_sw_net at 120.642 118.020 um and 3 more
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       10 figures were written to runs/signoff.csv, not compared
   figures: bench_segment_gbps=32 synth_cells=1.3005e+05 die_area_um2=60516 core_area_um2=58395 cell_area_um2=22835 wire_length_um=1.3069e+06 power_mw=82.845 period_ns=1 setup_slack_ns=-0.075021 hold_slack_ns=-0.023112
   SIGNOFF FAIL weft_rco (not signed off): 15 passed; failed: routing, ir, drc, slack, clocks, electrical, sdc, constrained, exceptions; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took about 110 minutes (8 jobs); the routing check, the last to
end, gave its verdict at 6,215 s. Its
verdict is SIGNOFF FAIL: 15 checks pass, routing, ir, drc, slack,
clocks, electrical, sdc, constrained and exceptions fail, and bench,
coverage, mutants and gatesim are open on the rows of the stated
``stale_acks`` hole. ``runs/signoff.csv`` holds the figures that
``--record`` wrote (power 82.8 mW at the workload, wire 1.307 m, cell
area 22,835 um2, setup -75.0 ps, hold -23.1 ps).

- clocks, sdc, constrained and exceptions ended in ERROR: the timing
  audit that they read, one OpenROAD session a mode at SS, had timed
  3,581 of the 3,615 ports once and 232 a second time when sign-off's
  60-minute time-out stopped it. ``signoff/weft_rco.toml`` now sets
  ``patience = 3``.
- The pending rows for slack, electrical, ir, drc and the own checks were
  written while the run went on, after those checks had printed, so this
  run counts them as failures; each miss is a row of ``signoff/pending``
  now.
- The own checks ran beside it on the same database with its SS
  parasitics (``runs/own_checks.rst``).

so-2: the final database of drt-11, complete
============================================

``signoff run signoff/weft_rco.toml -j 8 --record -D layout=<copy of
drt-11's final database and GDS> --out build/signoff/so-2`` (database of
the flow of commit 2bc7eba, configuration of commit e4acf24, RTL of commit
2ad2e75, sign-off 1.6d, 2026-12-24, 2 h 24 min). The
database and GDS are those of so-1, and every figure that so-1 gave came
out the same (the extracted SS parasitics differ from so-1's only in their
date line). With patience 3 the timing audit ended after 129 minutes, so
clocks, sdc, constrained and exceptions gave verdicts for the first time:
sdc, constrained and exceptions passed every item and failed only because
their pending rows (for the time-out of so-1) had nothing left to hold;
those rows are removed. clocks misses port skew at every corner and the
clock slew at TT; both have pending rows now. Its lines, notes left out,
each pending row's text shortened to '[pending row]':

.. code-block:: text

   signoff 1.6d: weft_rco (block, asap7); logs in /var/cache/weft-rco/build/signoff/so-2
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 52 s
   PASS  size         2 of 2 items passed, 55 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  grid         7 of 7 items passed, 82 s
   PASS  design       14 of 14 items passed, 84 s
   OPEN  coverage     1 of 2 items passed, 112 s
           error run: run test=stale_acks of weft_rco_tb does not pass: BENCH FAIL: acknowledgements from before a core reset: completion 30 released at cycle 190 while its write is unacknowledged, af...
   OPEN  bench        16 of 17 items passed, 112 s
           fail run/test=stale_acks: BENCH FAIL: acknowledgements from before a core reset: completion 30 released at cycle 190 while its write is unacknowledged, after: bench: tags before the core re...
   PASS  equiv        6 of 6 items passed, 142 s
   PASS  crossings    6 of 6 items passed, 164 s
   OPEN  mutants      0 of 1 items passed, 171 s
           error run: with no mutant on, run test=stale_acks of weft_rco_tb does not pass on the RTL as Yosys reads it: BENCH FAIL: acknowledgements from before a core reset: completion 30 released at...
   PASS  lvs          7 of 7 items passed, 476 s
   PASS  power        5 of 5 items passed, 807 s
   PASS  macros       11 of 11 items passed, 872 s
   PASS  parasitics   3 of 3 items passed, 970 s
   OPEN  electrical   6 of 13 items passed, 970 s
           fail slew/func/SS: 234 pins over; worst u_switch/_32395_/B1 0.3833 ns (at most 0.32), u_switch/place24254/A 0.3832 ns (at most 0.32) [pending row]
           fail slew/func/TT: 62 pins over; worst u_switch/_38233_/B2 0.3472 ns (at most 0.32), u_switch/_38260_/B2 0.3472 ns (at most 0.32) [pending row]
           fail slew/func/FF: 65 pins over; worst u_switch/_38233_/B2 0.3662 ns (at most 0.32), u_switch/_38260_/B2 0.3662 ns (at most 0.32) [pending row]
           fail slew/shift/SS: 234 pins over; worst u_switch/_32395_/B1 0.3833 ns (at most 0.32), u_switch/place24254/A 0.3832 ns (at most 0.32) [pending row]
           fail slew/shift/TT: 62 pins over; worst u_switch/_38233_/B2 0.3472 ns (at most 0.32), u_switch/_38260_/B2 0.3472 ns (at most 0.32) [pending row]
           fail slew/shift/FF: 65 pins over; worst u_switch/_38233_/B2 0.3662 ns (at most 0.32), u_switch/_38260_/B2 0.3662 ns (at most 0.32) [pending row]
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_clk [pending row]
   OPEN  slack        30 of 36 items passed, 973 s
           fail setup/func/SS: -0.075021 ns (at least 0), seg0_out_beat_ready to u_switch/g_egress[0].u_beat_gate/u_icg/ENA; 91 of 56050 endpoints miss, by 1.153 ns in all [pending row]
           fail hold/func/FF: -0.012035 ns (at least 0), u_switch/g_input[0].g_cpl[3].stored[49]$_DFF_P_/QN to u_switch/g_input[0].g_posted[1].stored[79]$_DFF_P_/SI; 181 of 56026 endpoints miss, by 0....
           fail hold/shift/SS: -0.02311 ns (at least 0), rst_core_n to u_core_reset_sync/stages[0]$_DFF_P_/D; 1 of 56050 endpoints miss, by 0.02311 ns in all [pending row]
           fail hold/shift/TT: -0.022106 ns (at least 0), rst_core_n to u_core_reset_sync/stages[0]$_DFF_P_/D; 1 of 56050 endpoints miss, by 0.02211 ns in all [pending row]
           fail hold/shift/FF: -0.023112 ns (at least 0), rst_core_n to u_core_reset_sync/stages[0]$_DFF_P_/D; 197 of 56050 endpoints miss, by 0.4767 ns in all [pending row]
           fail output_hold/shift/FF: -0.00037 ns (at least 0), u_d2d_port/d2d_tx_data[43]$_DFFE_PP_/QN to d2d_tx_data[43]; 1 of 1763 endpoints miss, by 0.00037 ns in all [pending row]
   PASS  corners      11 of 11 items passed, 973 s
   OPEN  ir           0 of 2 items passed, 1110 s
           fail drop/VDD: 3.1623 % (at most 3), 22.1 mV at clkbuf_4_2_0_u_switch/g_egress[2].hdr_clock (6.588, 48.33) [pending row]
           fail drop/VSS: 7.0064 % (at most 3), 49 mV at clkbuf_leaf_9_u_switch/g_egress[1].beat_clock (42.012, 4.86) [pending row]
   OPEN  gatesim      22 of 24 items passed, 1457 s
           fail synth/test=stale_acks: fails from seed1, seed2, seed3, ones: BENCH FAIL: acknowledgements from before a core reset: completion 30 released at cycle 190 while its write is unacknowledge...
           fail final/test=stale_acks: fails from seed1, seed2, seed3, ones: BENCH FAIL: acknowledgements from before a core reset: completion 30 released at cycle 190 while its write is unacknowledge...
   OPEN  drc          3 of 7 items passed, 1663 s
           fail rule/M4.W.3: 6 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (175.17, 62.22) in weft_rco, (175.00, 62.22) in weft_rco, (120.61, 123.13) in weft_rco...
           fail rule/M5.AUX.3: 2 of 'M5 may not bend' at (120.62, 118.01) in weft_rco, (120.65, 118.01) in weft_rco; stock blocks have none [pending row]
           fail rule/M5.W.3: 2 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (175.02, 62.24) in weft_rco, (175.02, 62.00) in weft_rco; stock blocks have none [pe...
           fail rule/M6.W.3: 2 of 'M6 vertical width may not be an even integer multiple of its minimum width' at (120.67, 118.03) in weft_rco, (120.24, 118.03) in weft_rco; stock blocks have none [pe...
   PASS  rtl          6 of 6 items passed, 1904 s
   FAIL  exceptions   3 of 4 items passed, 7732 s
           fail pending/run: nothing fails under the pending row weft_rco:exceptions:run: remove the row
   FAIL  constrained  19 of 20 items passed, 7732 s
           fail pending/run: nothing fails under the pending row weft_rco:constrained:run: remove the row
   FAIL  clocks       8 of 14 items passed, 7732 s
           fail port_skew/func/SS/clk_core: 0.076146 ns (at most 0.05), u_ingress0/g_beat[1].stored[168]$_DFF_P_/CLK at 0.3781, mean 0.302; 1032 of 6777 port registers over
           fail slew/func/TT: 128.27 ps (at most 60), u_switch/g_input[1].g_posted[2].stored[127]$_DFF_P_/CLK; 11 of 27437 pins over
           fail port_skew/func/TT/clk_core: 0.065042 ns (at most 0.05), u_ingress0/g_beat[0].stored[77]$_DFF_P_/CLK at 0.3019, mean 0.2368; 1028 of 6777 port registers over
           fail port_skew/func/FF/clk_core: 0.059261 ns (at most 0.05), u_ingress0/g_beat[0].stored[77]$_DFF_P_/CLK at 0.2625, mean 0.2032; 563 of 6777 port registers over
           fail slew/shift/TT: 128.27 ps (at most 60), u_switch/g_input[1].g_posted[2].stored[127]$_DFF_P_/CLK; 11 of 27437 pins over
           fail pending/run: nothing fails under the pending row weft_rco:clocks:run: remove the row
   FAIL  sdc          24 of 25 items passed, 7735 s
           fail pending/run: nothing fails under the pending row weft_rco:sdc:run: remove the row
   OPEN  routing      5 of 6 items passed, 8646 s
           fail rules/Rect_Only/M5: 6 in /var/cache/weft-rco/build/signoff/so-2/routing/violations.txt: clock_trunk_sw_net at 120.630 118.020 um, clock_trunk_sw_net at 120.636 118.018 um, clock_trunk_...
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL weft_rco (not signed off): 15 passed; failed: clocks, sdc, constrained, exceptions; open: bench, coverage, mutants, gatesim, routing, ir, drc, slack, electrical; not applicable: frozen...

The figures that --record wrote are in runs/signoff.csv. The project's own
checks ran on the same database with so-2's SS parasitics (own-2, section 3
of 'Own checks on faulty inputs') and gave the figures of own-1.

so-3: the final database of drt-16 (current RTL)
================================================

``signoff run signoff/weft_rco.toml -j 8 --record --out build/signoff/so-3``
on the final database and GDS of drt-16 after ECO eco-7 (RTL of commit
a773a47, flow of commit 73b4dc1), started at 07:16 with the pending list
of that commit. It took 3 h 21 min (peak 17.8 GB, GNU time). Its lines, in
the order signoff printed them (notes left out, lines cut at 170
characters):

.. code-block:: text

   signoff 1.6d: weft_rco (block, asap7); logs in /var/cache/weft-rco/build/signoff/so-3
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 40 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  design       14 of 14 items passed, 52 s
   OPEN  bench        16 of 17 items passed, 99 s
           fail run/test=limits: BENCH FAIL: long d2d_tx_ready hold: completion 1292 between segments 1 and 3 not released within 400 cycles (write 1291 unacknowledged), aft
   PASS  equiv        6 of 6 items passed, 108 s
   OPEN  coverage     1 of 2 items passed, 112 s
           error run: run test=limits of weft_rco_tb does not pass: BENCH FAIL: long d2d_tx_ready hold: completion 1292 between segments 1 and 3 not released within 400 cycl
   OPEN  mutants      0 of 1 items passed, 194 s
           error run: with no mutant on, run test=limits of weft_rco_tb does not pass on the RTL as Yosys reads it: BENCH FAIL: long d2d_tx_ready hold: completion 1292 betwe
   PASS  rtl          6 of 6 items passed, 830 s
   PASS  crossings    6 of 6 items passed, 854 s
   FAIL  gatesim      22 of 24 items passed, 1380 s
           fail synth/test=limits: fails from seed1, seed2, seed3, ones: BENCH FAIL: long d2d_tx_ready hold: completion 1292 between segments 1 and 3 not released within 400
           fail final/test=limits: fails from seed1, seed2, seed3, ones: BENCH FAIL: long d2d_tx_ready hold: completion 1292 between segments 1 and 3 not released within 400
   PASS  grid         7 of 7 items passed, 1547 s
   PASS  parasitics   3 of 3 items passed, 1904 s
   FAIL  electrical   9 of 16 items passed, 1904 s
           fail pending/slew/func/TT: nothing fails under the pending row weft_rco:electrical:slew/func/TT: remove the row
           fail pending/slew/shift/TT: nothing fails under the pending row weft_rco:electrical:slew/shift/TT: remove the row
           fail pending/port_buffers: nothing fails under the pending row weft_rco:electrical:port_buffers: remove the row
           fail slew/func/SS: 2 pins over; worst u_ingress0/_3315_/A1 0.3202 ns (at most 0.32), u_ingress0/_3309_/A1 0.32 ns (at most 0.32) [open: 234 pins over the 320 ps l
           fail slew/func/FF: 25 pins over; worst u_switch/_45062_/B 0.3315 ns (at most 0.32), u_switch/_44866_/B 0.3314 ns (at most 0.32) [open: 65 pins over 320 ps at FF (
           fail slew/shift/SS: 2 pins over; worst u_ingress0/_3315_/A1 0.3202 ns (at most 0.32), u_ingress0/_3309_/A1 0.32 ns (at most 0.32) [open: the same 234 pins as in f
           fail slew/shift/FF: 25 pins over; worst u_switch/_45062_/B 0.3315 ns (at most 0.32), u_switch/_44866_/B 0.3314 ns (at most 0.32) [open: the same 65 pins as in fun
   FAIL  slack        31 of 38 items passed, 1909 s
           fail hold/func/TT: -0.005279 ns (at least 0), u_ingress1/port_hdr[36]$_DFF_P_/QN to u_switch/g_egress[1].hdr_skid[12]$_DFF_P_/SI; 6 of 51846 endpoints miss, by 0.
           fail pending/hold/shift/SS: nothing fails under the pending row weft_rco:slack:hold/shift/SS: remove the row
           fail pending/output_hold/shift/FF: nothing fails under the pending row weft_rco:slack:output_hold/shift/FF: remove the row
           fail setup/func/SS: -0.048545 ns (at least 0), u_switch/np_stop_seen[3]$_SDFF_PN1_/QN to u_switch/g_egress[2].hdr_out[29]$_DFFE_PP_/D; 64 of 51870 endpoints miss,
           fail hold/func/FF: -0.010122 ns (at least 0), u_hold_queue0/rel_skid_handle[1]$_DFFE_PP_/QN to u_switch/g_egress[1].hdr_skid[144]$_DFF_P_/SI; 18 of 51846 endpoint
           fail hold/shift/TT: -0.005279 ns (at least 0), u_ingress1/port_hdr[36]$_DFF_P_/QN to u_switch/g_egress[1].hdr_skid[12]$_DFF_P_/SI; 6 of 51870 endpoints miss, by 0
           fail hold/shift/FF: -0.010122 ns (at least 0), u_hold_queue0/rel_skid_handle[1]$_DFFE_PP_/QN to u_switch/g_egress[1].hdr_skid[144]$_DFF_P_/SI; 22 of 51870 endpoin
   PASS  placement    4 of 4 items passed, 1910 s
   PASS  corners      11 of 11 items passed, 1910 s
   PASS  power        5 of 5 items passed, 5825 s
   FAIL  drc          2 of 9 items passed, 6614 s
           fail gds/wires: 35 wires, vias or pins of the database are missing from the GDS: on M2 at 128.814 10.143 um, on M2 at 152.754 10.917 um, on M2 at 128.814 15.237 u
           fail rule/M2.S.2: 3 of 'Min. spacing between two M2' edges, when one edge is > 36 nm : 25nm' at (33.04, 173.01) in weft_rco, (84.63, 106.28) in weft_rco, (13.49, 
           fail rule/M2.S.6: 903 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (197.06, 99.80) in weft_rco, (197.63, 103.28) in weft_rco, (198.28, 101.15) in w
           fail rule/M3.S.6: 3713 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (200.69, 103.24) in weft_rco, (201.30, 103.24) in weft_rco, (201.70, 103.28) in
           fail rule/M4.S.2: 2 of 'Min. horizontal spacing between M4 : 40nm' at (37.00, 31.74) in weft_rco, (37.03, 31.74) in weft_rco; stock blocks have none
           fail rule/V1.M2.EN.2: 39446 of 'enclosure of V1 by M2 on one side : 5nm' at (201.72, 107.27) in weft_rco, (201.72, 102.75) in weft_rco, (204.63, 107.85) in weft_r
           fail rule/V1.S.3: 25 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' at (33.04, 173.01) in weft_rco, (33.04, 173
   PASS  exceptions   3 of 3 items passed, 10204 s
   PASS  constrained  19 of 19 items passed, 10204 s
   FAIL  clocks       11 of 16 items passed, 10204 s
           fail pending/port_skew/func/SS/clk_core: nothing fails under the pending row weft_rco:clocks:port_skew/func/SS/clk_core: remove the row
           fail pending/port_skew/func/TT/clk_core: nothing fails under the pending row weft_rco:clocks:port_skew/func/TT/clk_core: remove the row
           fail pending/port_skew/func/FF/clk_core: nothing fails under the pending row weft_rco:clocks:port_skew/func/FF/clk_core: remove the row
           fail slew/func/TT: 67.248 ps (at most 60), u_d2d_port/rx_port_entry[19]$_DFF_P_/CLK; 15 of 25369 pins over [open: 128.3 ps against 60 ps at the clock pin of u_swi
           fail slew/shift/TT: 67.248 ps (at most 60), u_d2d_port/rx_port_entry[19]$_DFF_P_/CLK; 15 of 25369 pins over [open: the same 11 clock pins as slew/func/TT (128.3 p
   PASS  sdc          24 of 24 items passed, 10207 s
   FAIL  lvs          6 of 7 items passed, 10416 s
           fail gds/wires: 35 wires, vias or pins of the database are missing from the GDS: on M2 at 128.814 10.143 um, on M2 at 152.754 10.917 um, on M2 at 128.814 15.237 u
   PASS  ir           2 of 2 items passed, 10526 s
   PASS  macros       11 of 11 items passed, 10529 s
   FAIL  routing      5 of 24 items passed, 12049 s
           fail rules/Corner_Spacing/M2: 2710 in /var/cache/weft-rco/build/signoff/so-3/routing/violations.txt: ack_ftag[32] and rst_n at 5.427 209.115 um, beat_data[105] an
           fail rules/Corner_Spacing/M3: 13718 in /var/cache/weft-rco/build/signoff/so-3/routing/violations.txt: _003_ and net34338 at 88.983 50.244 um, _003_ and net34338 a
           fail rules/Corner_Spacing/M4: 5597 in /var/cache/weft-rco/build/signoff/so-3/routing/violations.txt: VDD and u_ingress1/_0147_ at 121.514 14.337 um, VSS and u_swi
           fail rules/Corner_Spacing/M5: 440 in /var/cache/weft-rco/build/signoff/so-3/routing/violations.txt: beat_data[100] and u_switch/net30321 at 76.788 5.936 um, beat_
           fail rules/Corner_Spacing/M6: 8 in /var/cache/weft-rco/build/signoff/so-3/routing/violations.txt: net33134 and u_switch/net27701 at 56.916 22.320 um, net33700 and
           fail rules/Corner_Spacing/M7: 5 in /var/cache/weft-rco/build/signoff/so-3/routing/violations.txt: u_switch/net30148 at 40.880 37.488 um, u_switch/net30148 at 40.9
           fail rules/Lef58EolKeepOut/M2: 3 in /var/cache/weft-rco/build/signoff/so-3/routing/violations.txt: u_tracker2/_06382_ at 100.899 191.736 um, u_tracker2/_06382_ at
           fail rules/Lef58EolKeepOut/M3: 12 in /var/cache/weft-rco/build/signoff/so-3/routing/violations.txt: bus_range[56] at 53.892 33.075 um, bus_range[56] at 53.901 33.
           fail rules/Lef58EolKeepOut/M4: 18 in /var/cache/weft-rco/build/signoff/so-3/routing/violations.txt: clknet_0_u_switch/g_input[2].posted_clock[1] at 37.017 31.728 
           fail rules/Lef58SpacingEndOfLine/M3: 4 in /var/cache/weft-rco/build/signoff/so-3/routing/violations.txt: bus_range[56] at 53.901 33.075 um, net1168 at 98.181 9.11
           fail rules/Lef58SpacingEndOfLine/M4: 6 in /var/cache/weft-rco/build/signoff/so-3/routing/violations.txt: clknet_0_u_switch/g_input[2].posted_clock[1] at 37.017 31
           fail rules/Metal_Spacing/M2: 1 in /var/cache/weft-rco/build/signoff/so-3/routing/violations.txt: u_tracker2/_06382_ at 100.899 191.745 um
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL weft_rco (not signed off): 18 passed; failed: gatesim, routing, drc, lvs, slack, clocks, electrical; open: bench, coverage, mutants; not applicable: frozen, 

What it decided:

* Every "nothing fails under the pending row" line is a row of so-2 that
  this database closed: slew at TT, the scan clock's port buffer, the
  reset input's hold in shift mode, the output hold of ``d2d_tx_data[43]``
  and the port registers' skew at all three corners. The rows are removed.
* New misses, each now a row with its cause: hold at TT (-5.3 ps, scan-input
  hops), clock-pin slew at TT on one ``clk_d2d`` leaf net (67.2 ps), and
  the gate-level runs of ``limits`` on both netlists (review row E3).
* Setup went from -75.0 ps over 91 endpoints (so-2) to -48.5 ps over 64,
  hold at FF from -12.0 ps over 181 to -10.1 ps over 18, slew at SS from
  234 pins to 2, and static drop to 2.35% on VDD and 1.45% on VSS.
* The deck's and the GDS comparison's failures came from the ECO stage,
  which wrote a database without the router's patches (run record "Router
  patches lost in the ECO stage"). Run lvs-4 on eco-8's database passed
  the GDS comparison, and drc-4 on it passed the deck with no judged
  marker in its 125 windows.
* The routing check (3 h 21 min, the run's longest) read 53,691 markers
  of the router's own rules on eco-7's database, most of them corner
  spacing on M2 to M4, the kind of shape that the lost patches fill; the
  router had ended with none on the same wires before the ECO (drt-16).
  Run rt-1 later ran the routing check alone on eco-8's database, which
  keeps the patches: it passed 6 of 6 items in 17.5 minutes (run record
  "Routing check on eco-8's database"), so the patches account for the
  markers; in so-3 the check had shared the cores with every other check.
* Power at the workload: 82.45 mW at the default corner (so-2: 82.8 mW).

so-4: the final database of drt-17 (current RTL, rebuilt flow)
===============================================================

``signoff run signoff/weft_rco.toml -j 8 --record --out build/signoff/so-4``
on the final database and GDS of drt-17 after ECO eco-9 (RTL of commit
a773a47, flow of commit 60198a0, run record "Detailed route of grt-17
(drt-17) and its ECO (eco-9)"), started at 20:06 with the pending list of
that commit. It took 1 h 49 min (peak 14.8 GB, GNU time), against 3 h 21
min for so-3, whose routing check alone had run for over three hours on
its markers. Its lines, in the order signoff printed them (notes left out,
lines cut at 170 characters):

.. code-block:: text

   signoff 1.6d: weft_rco (block, asap7); logs in /var/cache/weft-rco/build/signoff/so-4
   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 48 s
   PASS  size         2 of 2 items passed, 60 s
   PASS  structure    7 of 7 items passed, 75 s
   PASS  design       14 of 14 items passed, 80 s
   PASS  grid         7 of 7 items passed, 80 s
   OPEN  coverage     1 of 2 items passed, 150 s
           error run: run test=limits of weft_rco_tb does not pass: BENCH FAIL: long d2d_tx_ready hold: completion 1292 between segments 1 and 3 not released within 400 cycl
   OPEN  bench        16 of 17 items passed, 152 s
           fail run/test=limits: BENCH FAIL: long d2d_tx_ready hold: completion 1292 between segments 1 and 3 not released within 400 cycles (write 1291 unacknowledged), aft
   PASS  equiv        6 of 6 items passed, 157 s
   OPEN  mutants      0 of 1 items passed, 183 s
           error run: with no mutant on, run test=limits of weft_rco_tb does not pass on the RTL as Yosys reads it: BENCH FAIL: long d2d_tx_ready hold: completion 1292 betwe
   PASS  crossings    6 of 6 items passed, 193 s
   PASS  lvs          7 of 7 items passed, 451 s
   PASS  macros       11 of 11 items passed, 469 s
   FAIL  electrical   13 of 17 items passed, 1072 s
           fail pending/slew/func/SS: nothing fails under the pending row weft_rco:electrical:slew/func/SS: remove the row
           fail pending/slew/func/FF: nothing fails under the pending row weft_rco:electrical:slew/func/FF: remove the row
           fail pending/slew/shift/SS: nothing fails under the pending row weft_rco:electrical:slew/shift/SS: remove the row
           fail pending/slew/shift/FF: nothing fails under the pending row weft_rco:electrical:slew/shift/FF: remove the row
   PASS  parasitics   3 of 3 items passed, 1077 s
   FAIL  slack        34 of 39 items passed, 1088 s
           fail pending/setup/func/SS: nothing fails under the pending row weft_rco:slack:setup/func/SS: remove the row
           fail pending/hold/func/TT: nothing fails under the pending row weft_rco:slack:hold/func/TT: remove the row
           fail pending/hold/shift/TT: nothing fails under the pending row weft_rco:slack:hold/shift/TT: remove the row
           fail hold/func/FF: -0.00203 ns (at least 0), u_ingress1/port_hdr[88]$_DFF_P_/QN to u_switch/g_input[0].g_posted[1].stored[82]$_DFF_P_/SI; 5 of 51846 endpoints mis
           fail hold/shift/FF: -0.00203 ns (at least 0), u_ingress1/port_hdr[88]$_DFF_P_/QN to u_switch/g_input[0].g_posted[1].stored[82]$_DFF_P_/SI; 11 of 51870 endpoints m
   PASS  corners      11 of 11 items passed, 1088 s
   PASS  power        5 of 5 items passed, 1105 s
   PASS  ir           2 of 2 items passed, 1435 s
   OPEN  gatesim      22 of 24 items passed, 1815 s
           fail synth/test=limits: fails from seed1, seed2, seed3, ones: BENCH FAIL: long d2d_tx_ready hold: completion 1292 between segments 1 and 3 not released within 400
           fail final/test=limits: fails from seed1, seed2, seed3, ones: BENCH FAIL: long d2d_tx_ready hold: completion 1292 between segments 1 and 3 not released within 400
   PASS  drc          3 of 3 items passed, 2037 s
   PASS  rtl          6 of 6 items passed, 2069 s
   PASS  exceptions   3 of 3 items passed, 6064 s
   PASS  constrained  19 of 19 items passed, 6064 s
   FAIL  clocks       13 of 15 items passed, 6064 s
           fail pending/slew/func/TT: nothing fails under the pending row weft_rco:clocks:slew/func/TT: remove the row
           fail pending/slew/shift/TT: nothing fails under the pending row weft_rco:clocks:slew/shift/TT: remove the row
   PASS  sdc          24 of 24 items passed, 6066 s
   PASS  routing      6 of 6 items passed, 6517 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL weft_rco (not signed off): 21 passed; failed: slack, clocks, electrical; open: bench, coverage, mutants, gatesim; not applicable: frozen, antenna, rebuilt, l

What it decided:

* Setup at SS, slew at every corner, hold at TT and the clock-pin slew at
  TT pass on this database, so their rows are removed. Setup went from
  -48.5 ps over 64 endpoints (so-3) to +0.2 ps, slew at SS and FF from 2
  and 25 pins over to none, and the worst clock-pin slew at TT from 67.2 to
  45.9 ps. The port registers' skew is at most 24.2 ps for ``clk_core``
  and 15.4 ps for ``clk_d2d`` (limits 50 and 44.4 ps).
* Hold at FF is the one timing miss: -2.0 ps over 5 endpoints in function
  mode and 11 in shift mode, scan-input hops and shift-mode port inputs
  (run record "Hold at FF after eco-9 (eco-10 to eco-12)" gives the cause
  and the fix).
* The deck (drc), the layout comparison (lvs) and the routing check pass
  on this database, the routing check in 6,517 s among the other checks.
* Static drop 2.35% on VDD and 1.44% on VSS (limit 3%), power at the
  workload 82.59 mW at TT.
* bench, coverage, mutants and both gate-level ``limits`` rows stay on
  review row E3, unchanged.

The own checks ran on the same database with so-4's ``SS.spef`` (run
own-4, ``make own-checks``): the clock check passes for the first time on
the current RTL (skew 64.2 ps outside the offsets against 80 ps, insertion
332.4 ps against 350 ps, tracker offsets 32.8 and 32.3 ps early for a
scheduled 50), the Gray-code checks, cell shares (hold buffers 6.85%, SLVT
17.87%), the reset simulation and the scan shift pass, and the start
utilization of the L misses (54.8% against 53%).

so-4b: an unintended repeat of so-4
===================================

A dry run of the new ``make signoff`` recipe (``make -n signoff``, to read
the commands of commit 7ddf9fd) started the full sign-off command at 22:07
into ``build/signoff/weft_rco``, because GNU make runs a recipe line that
calls ``$(MAKE)`` even under ``-n``, and the sign-off command shares that
line. It judged eco-9's final database with the pending list of that time,
beside the ECO trials (so those shared the cores with it), and took 111.5
minutes. Its verdict repeats so-4 item for item: SIGNOFF FAIL with hold at
FF -2.0 ps over 5 and 11 endpoints, the same pending rows to remove, and
bench, coverage, mutants and gatesim open on review row E3. The own checks
did not run in it (the inner make was a dry run), and its record was not
written to ``runs/signoff.csv``. The recipe line was not changed in this
session, so ``make -n signoff`` still starts the sign-off command.

The recipe line now calls the own checks through another name for make
(commit 5fb51a7), and ``make -n signoff`` prints the sign-off command
without running it.

so-5: eco-12's final database
=============================

``signoff run signoff/weft_rco.toml -j 8 --record`` on the flow folder's
final database, which ``make final`` on commit 66c43d9 built by repeating
eco-12 on drt-17's routed database. Its bench ran on commit 3f5e61d. It
ran beside a flow run, a routing probe and three
bench sessions, and took 2 h 6 min, of which the routing check waited
about 85 minutes for a slot before its second strip.

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1350 s
   PASS  slack        36 of 36 items passed, 1362 s
   OPEN  gatesim      22 of 24 items passed, 2026 s
           fail synth/test=limits: fails from seed1, seed2, seed3, ones: BENCH FAIL: long d2d_tx_ready hold: ...
   PASS  drc          3 of 3 items passed, 2130 s
   PASS  clocks       13 of 13 items passed, 6907 s
   PASS  routing      6 of 6 items passed, 7582 s
   figures: ... power_mw=82.598 period_ns=1 setup_slack_ns=0.0006 hold_slack_ns=0.000137 ...
   SIGNOFF OPEN weft_rco (not signed off): 24 passed; open: bench, coverage, mutants, gatesim

Every check outside the function rows passes, and for the first time
nothing fails that is not on the pending list. Hold at FF, the one timing
miss of so-4, now passes at +0.14 ps in both modes. The open checks are
the rows of review row E3: run ``limits`` on the RTL and on both
netlists, and with it coverage and mutants.

=============================  ============  ============
Figure                         so-4 (eco-9)  so-5 (eco-12)
=============================  ============  ============
Verdict                        FAIL          OPEN
Checks passing                 21            24
Setup at SS                    +0.2 ps       +0.6 ps
Hold, worst of all corners     -2.0 ps (FF)  +0.14 ps (FF)
clk_core port skew, worst      24.2 ps       24.2 ps
Clock-pin slew at TT           45.9 ps       45.9 ps
Static IR drop, VDD            2.35%         2.35%
Power at the workload          82.59 mW      82.60 mW
=============================  ============  ============

so-5 did not judge the bench cases added after it started (review rows
E8 and E9, runs mb-1 and mb-2), which fail on the same RTL. Run fn-8
judged those.

fn-8: function checks with the cases of rows E8 and E9
======================================================

``signoff run --only lock,design,bench,coverage,mutants,gatesim -j 4`` on
commit 5b3ecde, the RTL of commit a773a47 with the bench cases of review
rows E8 (first message after a ``clk_d2d`` reset) and E9 (back-to-back
messages), and the gate-level runs on the synthesized netlist and eco-12's
final netlist. Both new cases fail at RTL and on both netlists, from all
four start states, as the listed ``limits`` case does.

.. code-block:: text

   OPEN  bench        13 of 17 items passed, 217 s
           fail run/test=review: BENCH FAIL: completion 23661 (segment 0, accepted cycle 121630) released at cycle 122000, 55 cycles after cycle 121945 (acknowledgement of write 23660 at cycle 121937 by message, bound 8), ...
           fail run/test=resets,seed=1: BENCH FAIL: first message after a reset is a link-reset reply, not this die's link-reset message (cycle 2625), ...
           fail run/test=resets,seed=3: BENCH FAIL: first message after a reset is a link-reset reply, not this die's link-reset message (cycle 2591), ...
   FAIL  gatesim      16 of 24 items passed, 1681 s
           fail synth/test=review: fails from seed1, seed2, seed3, ones: BENCH FAIL: completion 23661 ...
           fail final/test=resets,seed=1: fails from seed1, seed2, seed3, ones: BENCH FAIL: first message after a reset is a link-reset reply, ...

The bench rows were in ``signoff/pending`` for this run, and the six new
gate-level items were added after it, so the gate-level check failed
here instead of staying open.

bf-0, bf-1 and fn-9: the tag of configuration answers
=====================================================

The fault: in ``rtl/ingress.sv``, line 271, the configuration answer's
tag taken from header bits [102:96] instead of [103:96], so bit 7 of the
tag that segment 0's answers carry is always 0.

=====  ==============================================================
Run    What was run
=====  ==============================================================
bf-0   ``tests/cases/bench_faults.sh`` of commit 37899bc with the
       bench of commit 6ff59cf, where a request's tag is the high
       byte of its sequence number
bf-1   ``make bench-faults`` on commit 37899bc
fn-9   ``make bench`` (``signoff run --only lock,design,bench``, 4 jobs)
       on the tree of commit 37899bc, unchanged RTL
=====  ==============================================================

.. code-block:: text

   bf-0   fault 1 (rtl/ingress.sv:271): survives +test=config
          0 of 1 faults caught
   bf-1   fault 1 (rtl/ingress.sv:271): caught by +test=config: BENCH FAIL: configuration response for unknown request 32769 at cycle 34
          1 of 1 faults caught
   fn-9   PASS  lock         2 of 2 items passed, 0 s
          PASS  design       14 of 14 items passed, 9 s
          OPEN  bench        16 of 17 items passed, 104 s
                  fail run/test=limits: BENCH FAIL: long d2d_tx_ready hold: completion 1292 between segments 1 and 3 not released within 400 cycles (write 1291 unacknowledged), ...

bf-0 exits with an error, as the case must on a bench that misses the
fault. In bf-1 the second request of the config run (sequence number 1,
tag 0xB5) is answered with tag 0x35, which decodes to sequence number
32,769, and the run fails. bf-1 took 2 minutes 46 seconds, most of it
the bench's C++ build. fn-9 fails only the listed ``limits`` run of
review row E3, as pre-8 did, and its twelve runs took 31.3 s of
simulation in all on this machine (pre-8 took 46 s on the earlier one).
