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

The second picture is the final database of run drt-17 after ECO eco-9
(`make final-picture`, RTL of commit a773a47, flow of commit 60198a0): the
signal wires on M4 to M7 and the supply straps on M8 and M9 over the L,
without cell outlines.

## Status

The block is **not signed off**. The current RTL (commit a773a47) was
rebuilt with every flow fix of the closure work (tree stage cts-15, global
route grt-17, detailed route drt-17 without a router violation, ECO eco-9;
flow of commit 60198a0, `runs/rebuild.rst`) and judged by a full `signoff
run` (so-4, `runs/signoff.rst`, 1 h 49 min) and the own checks (own-4,
`runs/own_checks.rst`). so-4 gave SIGNOFF FAIL with 21 checks passing.
Setup, slew, capacitance, hold at SS and TT, the clocks, static drop, the
deck, the layout comparison and the routing check pass. Two kinds of
item were open: hold at FF, since closed by the ECO stage (eco-12), and
the function rows of review row E3
(`limits`, and with it coverage, mutants and both gate-level rows). The
own clock check passes for the first time on this RTL, and the start
utilization of the L misses its plan. The ECO stage was then changed
(commits 49aba0a and 66c43d9): its run eco-12 on drt-17's routed
database, judged by `signoff run --only slack,electrical,drc,lvs`
(eco12-t), passes every slack and electrical item (setup +0.6 ps, hold
+0.14 ps) and the deck and layout comparison. `make final` on commit
66c43d9 repeated eco-12 in the flow folder (410 swaps, 27.5 minutes from
the routed database), and no full sign-off run has judged that database
yet. `make -n signoff` starts the sign-off command, because the recipe
line that runs it also calls `$(MAKE)` (run so-4b, `runs/signoff.rst`). The rows of `signoff/pending` hold every open item with its
figure and cause. Nothing is signed off until every item below is closed.
Figures below name their runs, which are recorded in `runs/rebuild.rst`,
`runs/signoff.rst`, `runs/own_checks.rst` and `runs/handoff.rst`.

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
  final netlist for every bench run but `limits` (so-4).
- Timing on eco-12's database (eco12-t): setup +0.6 ps, hold +0.14 ps,
  both modes at SS, TT and FF, no slew or capacitance miss. On eco-9's
  (so-4) everything but hold at FF passed. The hold slack leaves no margin
  for the hub's flat timing, where the sign-off command's closing notes
  (`signoff help closing`, ASAP7 at 20,000 cells and more) report hold
  inside a block 4 to 6 ps worse than in the block alone.
- Clocks: the port registers' skew at every corner (at most 24.2 ps for
  `clk_core`, limit 50 ps) and the clock-pin slew at TT (45.9 ps, limit 60
  ps) by so-4; by the own check (own-4) the skew outside the offsets is
  64.2 ps (limit 80 ps) and the insertion delay 332.4 ps (limit 350 ps).
- Routing: drt-17 ended without a router violation after eight iterations
  (94.7 minutes), and sign-off's routing check, deck and layout comparison
  pass on its final database (so-4), and the deck and comparison again on
  eco-11's and eco-12's (eco11-t, eco12-t).
- Static IR drop: VDD 2.35%, VSS 1.44% (so-4, limit 3%).
- Hand-off: `make handoff` built every view from eco-9's final database,
  and `make handoff-check` read each back in its consumer; the Liberty
  models agree with the block within 1.9 ps on the judged port figures
  (ho-4). Each of eleven damaged views failed its check on ho-2's views.
- Hold buffers 6.85% of the standard-cell area (limit 8%) and SLVT 17.87%
  of the instances (limit 35%), own checks on drt-17 (own-4); scan shift
  passes on all eight chains of the final netlist.

Open, each with its reason:
- Reset review row E3 is a listed miss on this RTL: with `d2d_tx_ready`
  held low and 16 acknowledgement messages queued, the `limits` run
  releases none of eight completions between segments in 3,340 cycles
  (so-4, at RTL and gate level), and while it fails the coverage and
  mutant checks judge nothing. A coalescing table for the acknowledgements
  of the sibling's writes was built on branch `e3-coalesce` (every bench
  run passes there, `limits` included, with coverage and mutants met; no
  synthesis or flow run yet). A review of it found eight open rows (F1 to
  F8 on that branch), among them a backlog that a steady stream of one
  tag never drains after a hold and a done that waits for acknowledgements
  that the sibling discards. Six of them (F1 to F3 and F6 to F8) were then
  answered on the branch (runs e3-model-10, e3-bench-5 and e3-cm-5 pass;
  coverage 99.83% of lines and 99.55% of branches, mutants 28 of 30). F4,
  the order of the table's acknowledgements at the sibling's concentrator,
  and F5, the table's timing at 1 GHz, stay open, and no second review has
  read the answers, so the table is not merged. E4 and E5 rest on hub
  requirements of integration notes section 7.2, with no model or bench
  run. The every-run release-bound check measures no completion of the
  die-link segment while the link is quiet (row E6). Four resets in flight
  are not shown by the model.
- Mutant survivors 24, 92 and 105 (tt-3, the concentrator) have no case
  that shows them; survivor 1 is reached by no legal message (test plan,
  section 4).
- Full sign-off of the current flow: so-4 judged eco-9's database, where
  hold at FF missed by 2.0 ps (scan-input hops whose launching scan
  flip-flop the ECO could not slow while the don't-use list barred its
  family, and shift-mode port inputs measured from a reference register
  chosen on the tree stage's estimate). Both causes are fixed in the ECO
  stage and eco-12 passes timing by `signoff run --only`, but the other
  checks have not run on eco-12's database, and the hand-off views are
  eco-9's.
- Size: 142,912 standard cells on the current RTL (place-15), against the
  plan's 50,000 instances; the specification's section 2 gives the excess
  by unit. The L starts at 54.8% in the goal's outline, above the planned
  53% (own utilization check, own-4), because 53% would need more than the
  goal's die area.
- Machine: the detailed router's resident size peaked at 47.8 GB at 8
  threads on the 47 GiB machine, with 7 to 8 GiB of the swap file in use
  (drt-17), so the build still needs the swap file that was added by
  hand. The flow's stages of this build took 293 minutes (synthesis 8,
  placement 15, tree 41, global route 16 and its repair 97, detailed route
  95, ECO 11, final 8) and so-4 took 109, so `make signoff` from a clean
  checkout would take about 6 h 40 min with the own checks now beside the
  sign-off command (commit 7ddf9fd), over the six-hour aim; it has not
  been run.
- Release 1.0 has not been cut: it rests on a `make signoff` from a clean
  checkout, which has not been run.
- The first picture is of place-8, before the current outline.

## Targets and results

The table compares the specification's targets with the latest measured
figure and the run that gave it. The function rows name their run and
commit (fn-7 is `make bench` on commit a773a47, the current RTL); so-4,
own-4 and ho-4 judged eco-9's final database of drt-17 (RTL of commit
a773a47, flow of commit 60198a0), eco11-t eco-11's (flow of commit
49aba0a) and eco12-t eco-12's (flow of commit 66c43d9). `runs/signoff.csv` is written by `signoff run --record` (so-4).

| Target | Limit | Result | Run |
|---|---|---|---|
| Payload per segment | 32 GB/s | 32.00 GB/s | fn-7 (`workload`), so-4 |
| Bench runs | all pass | 16 of 17 items (`limits` fails, review row E3, listed miss) | fn-7, so-4 |
| Gate-level runs | all pass | 22 of 24 (`limits` on both netlists) | so-4 |
| Release after the last acknowledgement | 8 cycles | worst 7 cycles over 300 seeds | tt-2 |
| Coverage, lines and branches | 90% | not judged while `limits` fails; 99.81% of lines, 99.52% of branches on the tracker branch | so-4, tt-3 |
| Mutants, all and control | 85% | not judged while `limits` fails; 28 of 30, 18 of 20 on the tracker branch | so-4, tt-3 |
| Synthesized cells | about 50,000 instances planned | 142,912 | place-15 (synth-10) |
| Die area (goal) | 60,516 um2 | 60,516 um2 (246 um) | so-4 |
| Starting utilization of the L | 53% | 54.8% | own-4 |
| Setup at SS | 0 ps | +0.6 ps (eco-12); +0.2 ps (eco-9) | eco12-t, so-4 |
| Hold at SS, TT and FF, both modes | 0 ps | +0.14 ps (eco-12); -2.0 ps at FF (eco-9) | eco12-t, so-4 |
| Slew and capacitance | 320 ps | no pin over at any corner | so-4, eco12-t |
| clk_core skew outside offsets | 80 ps | 64.2 ps | own-4 |
| clk_core insertion delay | 350 ps | 332.4 ps | own-4 |
| clk_core port registers' skew | 50 ps | 24.2 ps at most (SS, TT and FF) | so-4 |
| Clock-pin slew at TT | 60 ps | 45.9 ps | so-4 |
| Static IR drop per rail | 3% | VDD 2.35%, VSS 1.44% | so-4 |
| DRC markers | none | none in the deck's windows | so-4, eco12-t |
| Layout against netlist | match | passes | so-4, eco12-t |
| Router violations | none | 0 at the router's end; routing check passes (6 of 6) | drt-17, so-4 |
| Power at the workload | | 82.59 mW at TT (regfiles at 1.5 mW each) | so-4 |
| Hold buffers | under 8% of cell area | 6.85% | own-4 |
| SLVT share of instances | at most 35% | 17.87% | own-4 |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL, 21 checks pass | so-4 |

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
| `make signoff` | rebuilds to GDS, then runs `signoff` in full with the own checks beside it, and prints the wall time and peak memory of every step (`scripts/stage_times.py`; outside CI) |
| `make handoff` | the hand-off views (GDS, LEF, netlist, SPEF, SDC, Liberty) in `build/handoff/` from the final database named by `HANDOFF_ODB`, `HANDOFF_GDS` and `HANDOFF_NETLIST` (17 minutes one session at a time, ho-4) |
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
