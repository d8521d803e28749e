# weft-rco

weft-rco is the cross-segment peer-to-peer ordering unit of a four-segment
PCIe root complex on one I/O die of a server hub. It switches TLP headers and
payload beats between the four segment bridges, tags every posted write with
its segment's epoch, counts the writes until they are acknowledged, and holds
each completion that crosses a segment boundary until every write that entered
the hub ahead of it has been acknowledged. Write acknowledgements are exchanged
with the sibling I/O die over a 64-bit message port on its own clock. The
block is one flat level, `weft_rco`, in ASAP7 at 1.0 GHz (SS), with 12
two-port register-file macros in an L-shaped outline.

![placed weft_rco](runs/placed.png)

The picture is the placed database of run place-8: standard cells in green,
the twelve regfiles, and the notch for the die-to-die adapter in the
northeast, kept free of cells, wires and straps.

![routed weft_rco](runs/final.png)

The second picture is the final database of run drt-16 (`make
final-picture`, RTL of commit a773a47): the signal wires on M4 to M7 and
the supply straps on M8 and M9 over the L, without cell outlines.

## Status

The block is **not signed off**. The current RTL (commit a773a47) has been
built to GDS once: placed (place-15), its tree built (cts-11), globally
routed (grt-15), routed with no router violation (drt-16), repaired by
threshold-voltage swaps (eco-7, again as eco-8 after the fix below) and
judged by a full `signoff run` (so-3, `runs/signoff.rst`), with the flow of
commit 73b4dc1. so-3 gave SIGNOFF FAIL with 18 checks passing: bench,
coverage and mutants are open on review row E3, and gatesim, routing, drc,
lvs, slack, clocks and electrical fail, partly on rows of so-2 that this
database closed. Its deck found 39,446 vias without their M2 enclosure,
which the ECO stage had caused by writing the database that its extraction
had rewritten, dropping the router's patches; the stage now applies its
swaps to the routed database as routed (eco-8, commit 1604161), on which the
rule finds none, and on eco-8's database the deck (drc-4) and the layout
comparison (lvs-4) pass; so-3's 53,691 markers of the router's rules came
from the same lost patches, since sign-off's routing check passes on
eco-8's database (rt-1, 17.5 minutes alone). The rows of `signoff/pending` hold every open sign-off item with
its figure and cause. Since those runs the flow changed at the tree stage (commits dcda184,
95f1fb5 and ae53463), at global route (commits b826a47 and 3ab0477) and in
the ECO stage (commits 1604161 and 95f1fb5), so `make signoff` on the
current commit builds again from the tree stage. That rebuild (cts-15 and
on, `runs/rebuild.rst`, flow of commit ae53463) was in detailed routing
(drt-17) at this landing, which ends that run, so `make final` next starts
again at detailed routing from grt-17's database where the build folder is
kept: its tree stage and its global route with repair
are recorded (grt-17: setup -5.0 ps, hold +4.0 ps, no slew miss at either
corner, on global-route parasitics), and no routed or sign-off figure of
it is in this README. Nothing is signed off until every item below is closed. Figures below name their runs, which are recorded in
`runs/rebuild.rst`, `runs/signoff.rst` and `runs/handoff.rst`.

Closed:
- Function: the link-reset handshake with a sequence echo (specification
  section 10.6) closes the ordering hole across resets; the concentrator
  serves counts of three or more first and drops flagged updates anywhere
  in its queues (review row D1); an overflow close refused at the wrap
  limit holds the segment's header port (D7); the D3 case is in the bench.
- Reset review rows E1 and E2: the done waits while the die-link port
  presents a sibling write, and the quiet die-link port takes no own
  posted write. The message model finds each case with its part of the fix
  switched off and passes with both; the bench cases `sibling_port` and
  `quiet_writes` failed on the RTL before the fix (run e-old) and pass at
  the end of `stale_acks` (fn-4). The fix rests on a new requirement on the
  hub's die-link bridge (integration notes, section 3), which neither the
  model nor the bench checks.
- Rows E6 and E7: the release bound is kept through the quiet state
  (worst 7 cycles over about 3,900 quiet cycles in `stale_acks`, fn-4),
  and integration notes section 7 gives the sibling's sequence echo.
- Release bound over 200 `review` and 100 `ordering` seeds: worst 7 cycles
  (rb-2), and the same on the restructured tracker (tt-2).
- Gate level: sign-off's gate-level runs pass on the synthesized and the
  final netlist for every bench run but `limits` (so-3).
- Routing: drt-16 ended without a router violation or an antenna marker
  after eight iterations (109 minutes).
- Static IR drop on the current RTL: VDD 2.35%, VSS 1.45% (so-3, limit 3%).
- Timing fixes that so-3 shows: the reset input's hold in shift mode
  (so-2: -23.1 ps) and the output hold of `d2d_tx_data[43]` pass; the
  scan clock port has its buffer; slew at TT passes.
- Hand-off: `make handoff` built every view from drt-16's final database,
  and `make handoff-check` read each back in its consumer; the Liberty
  models agree with the block within 2.1 ps on the judged port figures,
  and each of eleven damaged views fails its check (ho-2). ho-3 built and
  read back the views again from eco-8's database, whose GDS keeps the
  router's patches (`runs/handoff.rst`).
- Hold buffers 6.98% of the standard-cell area (limit 8%) and SLVT 18.00%
  of the instances (limit 35%), own checks on drt-16; scan shift passes on
  all eight chains of the final netlist.

Open, each with its reason:
- Reset review row E3 is a listed miss: with `d2d_tx_ready` held low and
  16 acknowledgement messages queued, the `limits` run releases none of
  eight completions between segments in 3,340 cycles (fn-4, and again in
  so-3 at RTL and gate level), and while it fails the coverage and mutant
  checks judge nothing (their last figures are rn-2 and rn-3 on commit
  631a6a1 and tt-3 on the tracker branch). E4 and E5 rest on hub
  requirements of integration notes section 7.2, with no model or bench
  run. The every-run release-bound check measures no completion of the
  die-link segment while the link is quiet (row E6). Four resets in flight
  are not shown by the model.
- Mutant survivors 24, 92 and 105 (tt-3, the concentrator) have no case
  that shows them; survivor 1 is reached by no legal message (test plan,
  section 4).
- Setup at SS: -48.5 ps over 64 endpoints (so-3): the switch's egress
  arbitration from `np_stop_seen` (41 endpoints, 14 logic levels) and the
  trackers' regfile read addresses, which the read offset's early clock
  costs 29.9 ps (skew schedule, section 4). The ECO's swaps have no faster
  flavour left on these paths. On the balanced tree the global-route
  repair left -5.0 ps (grt-17, from `u_retire3/oldest` to tracker 3's
  read-gate enable), not yet routed.
- Hold: -10.1 ps at FF and -5.3 ps at TT on scan-input hops into the
  switch's latest gated registers (18 and 6 endpoints, so-3); the routed
  clock makes them later than the tree's estimate, and the swaps cannot
  slow a wire from Q to SI.
- Slew: 2 pins at 320.2 ps at SS and 25 pins up to 331.5 ps at FF against
  320 ps (so-3). The ECO stage now swaps the driver of each slew miss to a
  faster flavour at both corners (trial on eco-8's database: the two SS
  misses go, 24 of the FF misses stay, because their buffer had no faster
  flavour), and the global-route repair runs its slew pass with a 30%
  margin and again after the hold repair. A fanout bound of 64 and an
  upsizing of large-fanout drivers at global route were tried and taken
  out (grt-16a). Not yet routed.
- Clock tree: routed insertion 389.1 ps (limit 350) and skew 113.9 ps
  (limit 80) by the own check on drt-16. The tree stage now bypasses the
  builder's delay buffers where their registers trail the tap, buffers
  branches that lead it, and places far-sink buffers halfway to their
  sinks (commit ae53463, tree-depth probes td-base to td-balance): by the
  own check's measure its estimate reads 334.4 ps latest and 65.7 ps of
  spread (cts-15), against 359.9 and 83.2 ps (cts-11, cts-14), and on
  global-route parasitics 343.8 ps and 76.3 ps (grt-17), with the clock
  nets held to M5 to M7. The tracker regfiles'
  offsets come out smaller than the scheduled 50 ps at the tree stage.
  Clock-pin slew at TT was 67.2 ps on one `clk_d2d` leaf net (15 pins,
  limit 60 ps, so-3); the far-sink step covers the `clk_d2d` tree since
  cts-13 (36.6 ps at SS at the tree stage, 39.0 ps in cts-15). None of
  this is routed yet. The port registers' skew passes at every corner.
- Size: 142,912 standard cells on the current RTL (place-15), against the
  plan's 50,000 instances; the specification's section 2 gives the excess
  by unit. The L starts at 54.8% in the goal's outline, above the planned
  53% (own utilization check), because 53% would need more than the goal's
  die area.
- Machine: the detailed router's resident size peaked at 46.7 GiB at 8
  threads on the 47 GiB machine, and up to 9.4 GiB went to the swap file
  that was added by hand (drt-16), so the build still needs it. The flow's
  stages of this build took 328 minutes and so-3 over three hours, so
  `make signoff` from a clean checkout would take about nine hours, over
  the six-hour aim; it has not been run. In the rebuild the tree stage took
  41 minutes, global route 16 and its repair 97 (113 on grt-15), and
  sign-off's routing check took 17.5 minutes alone (rt-1), where it had
  run for over three hours among the other checks of so-3.
- Release 1.0 has not been cut: it rests on a `make signoff` from a clean
  checkout, which has not been run.
- The first picture is of place-8, before the current outline.

## Targets and results

The table compares the specification's targets with the latest measured
figure and the run that gave it. The function rows name their run and
commit (fn-7 is `make bench` on commit a773a47, the current RTL); so-3,
the own checks and ho-2 judged drt-16's final database (RTL of commit
a773a47, flow of commit 73b4dc1; eco-7's database, whose router patches
eco-8 restored). `runs/signoff.csv` is written by `signoff run --record`
(so-3).

| Target | Limit | Result | Run |
|---|---|---|---|
| Payload per segment | 32 GB/s | 32.00 GB/s | fn-7 (`workload`), so-3 |
| Bench runs | all pass | 11 of 12 (`limits` fails, review row E3, listed miss) | fn-7, so-3 |
| Gate-level runs | all pass | 22 of 24 (`limits` on both netlists) | so-3 |
| Release after the last acknowledgement | 8 cycles | worst 7 cycles over 300 seeds | tt-2 |
| Coverage, lines and branches | 90% | not judged while `limits` fails; 99.81% of lines, 99.52% of branches on the tracker branch | so-3, tt-3 |
| Mutants, all and control | 85% | not judged while `limits` fails; 28 of 30, 18 of 20 on the tracker branch | so-3, tt-3 |
| Synthesized cells | about 50,000 instances planned | 142,912 | place-15 (synth-10) |
| Die area (goal) | 60,516 um2 | 60,516 um2 (246 um) | so-3 |
| Starting utilization of the L | 53% | 54.8% | own check on drt-16 |
| Setup at SS | 0 ps | -48.5 ps, 64 endpoints | so-3 |
| Hold at SS, TT and FF, both modes | 0 ps | -10.1 ps at FF, -5.3 ps at TT; SS passes | so-3 |
| Slew | 320 ps | 2 pins at 320.2 ps (SS), 25 up to 331.5 ps (FF) | so-3 |
| clk_core skew outside offsets | 80 ps | 113.9 ps | own check on drt-16 |
| clk_core insertion delay | 350 ps | 389.1 ps | own check on drt-16 |
| clk_core port registers' skew | 50 ps | passes at SS, TT and FF | so-3 |
| Clock-pin slew at TT | 60 ps | 67.2 ps on 15 clk_d2d pins | so-3 |
| Static IR drop per rail | 3% | VDD 2.35%, VSS 1.45% | so-3 |
| DRC markers | none | none in 125 of 625 windows (eco-7's database: 44,092 from the lost patches) | drc-4 (so-3) |
| Layout against netlist | match | passes | lvs-4 |
| Router violations | none | 0 at the router's end (drt-16); 53,691 by sign-off's routing check on eco-7's database without patches; routing check passes on eco-8's (6 of 6) | drt-16, so-3, rt-1 |
| Power at the workload | | 82.45 mW (regfiles at 1.5 mW each) | so-3 |
| Hold buffers | under 8% of cell area | 6.98% | own check on drt-16 |
| SLVT share of instances | at most 35% | 18.00% | own check on drt-16 |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL, 18 checks pass | so-3 |

## Use

| command | what it does |
|---|---|
| `make ci` | the test command (what `.ci/run` calls): bench, coverage and mutants over every bench run, the scan fault case, the flow through detailed placement, early sign-off and the floorplan and scan-chain rules on the placed database |
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make coverage`, `make mutants` | `signoff run --only coverage` and `--only mutants` over every bench run |
| `make lint` | Verilator lint of the RTL against the kit's cell models |
| `make model` | the Murphi models with rumur (outside CI, about 15 minutes in all on two threads, of which `messages_resets3` takes 9) |
| `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make final` | flow stages; each restarts when its inputs' content changes; `FLOW_DIR` names another build folder for a trial (`make eco` renames nets that share a cell's name, chooses threshold-voltage swaps for setup and hold on its own extraction of the routed block and applies them to the routed database as routed; a stage's stamp names its build folder, so a copied folder synthesizes again) |
| `make place-report` | timing, area, a trial global route and the picture of the placed block |
| `make final-picture` | the picture of the final database (`runs/final.png`) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan-chain rules on the placed database |
| `make own-checks` | the project's clock, Gray-pointer, cell-share, utilization, reset and scan-shift checks on the final database and netlist; `make test-own-checks` shows each failing on a bad input |
| `make signoff` | rebuilds to GDS, then runs `signoff` in full and the own checks, and prints the wall time and peak memory of every step (`scripts/stage_times.py`; outside CI) |
| `make handoff` | the hand-off views (GDS, LEF, netlist, SPEF, SDC, Liberty) in `build/handoff/` from the final database named by `HANDOFF_ODB`, `HANDOFF_GDS` and `HANDOFF_NETLIST` (16 minutes one session at a time, ho-2) |
| `make handoff-check` | reads each hand-off view back in its consumer and compares the timing models with the block; `make test-handoff-check` shows each read-back failing on a damaged view |

`make ci` takes about 90 minutes on 8 cores, most of it synthesis and
placement of the full block. On the development machine `build/` is a link
to a cache folder outside the checkout; in a fresh clone it is an ordinary
folder, and every result is rebuilt from committed files.

The block is flat, so timing is judged on the flat layout by `signoff`
itself and the project keeps no separate flat-timing script.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog for the reset and scan-shift simulations, KLayout
for the picture and the GDS read-back, GNU `time` for the step times, and,
for `make model`, the Debian package `rumur`.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `models/` | behavioural models of the two regfile macros |
| `tb/` | the self-checking testbench and its reference model |
| `model/` | the Murphi models of the ordering protocol, with their notes |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) |
| `flow/` | ORFS settings and the project's Tcl hooks |
| `scripts/` | the project's own checks and the lint waivers for kit models |
| `signoff/` | sign-off configuration, the specification's locked limits and the open items |
| `doc/` | specification, interface, integration notes, review table, test plan |
| `runs/` | run table, run records and the layout picture |
| `tests/cases/` | inputs that the project's own checks are tested on |
