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

The second picture is the final database of run drt-17 after ECO eco-12
(`make final-picture`, RTL of commit a773a47, flow of commit 66c43d9): the
signal wires on M4 to M7 and the supply straps on M8 and M9 over the L,
without cell outlines.

## Status

The block is **not signed off**. Each figure below names its run, whose
record gives its commit, and every layout figure comes from the RTL of
commit a773a47 with the flow of commit 66c43d9 or an equal one. The run records in `runs/`
(Rebuild at window depth 8, Full sign-off runs, Own checks on faulty
inputs, Hand-off views and Release run rel-1) and its table of runs give
each run.

The current RTL (commit a773a47) was built with every flow fix of the
closure work: tree stage cts-15, global route grt-17, detailed route
drt-17 without a router violation, and ECO eco-12 (flow of commit
66c43d9). A full `signoff run` on that final database (so-5, 2 h 6 min)
gave **SIGNOFF OPEN**: 24 checks pass, and nothing fails that is not a row
of `signoff/pending`. Setup, hold in both modes at SS, TT and FF, slew,
capacitance, the clocks, static drop, the deck, the layout comparison and
the routing check all pass. What stays open is function: the bench runs
that fail on this RTL (review rows E3, E8 and E9, runs so-5 and fn-8), and
with them coverage, mutants and the gate-level runs of the same cases. The own checks (own-5) pass
but for the start utilization of the L. The hand-off views of that
database were built and read back (ho-5).

A `make signoff` from a clean checkout of commit 5fb51a7 (run rel-1) was
started for the release. Its floorplan, placement, tree stage, global
route and detailed route repeat place-15, cts-15, grt-17 and drt-17 bit
for bit, as the checksums of their databases show, and its ECO and final
stages give the database and netlist that so-5 judged, in 296 minutes of
stages. Its sign-off step was stopped at its start, because the clone lay
outside the folder that holds the locked limits and the lock check had
nothing to compare, so the sign-off step and own checks of rel-1 have not
run (Release run rel-1).

Closed:
- Timing on eco-12's database (so-5): setup +0.6 ps at SS, hold +0.14 ps
  (worst, at FF), both modes at SS, TT and FF, no slew or capacitance
  miss. The hold slack leaves no margin for the hub's flat timing, where
  the sign-off command's closing notes (`signoff help closing`, ASAP7 at
  20,000 cells and more) report hold inside a block 4 to 6 ps worse than
  in the block alone.
- Clocks: the port registers' skew at every corner (at most 24.2 ps for
  `clk_core`, limit 50 ps) and the clock-pin slew at TT (45.9 ps, limit 60
  ps) by so-5; by the own check (own-5) the skew outside the offsets is
  64.2 ps (limit 80 ps) and the insertion delay 332.4 ps (limit 350 ps).
- Routing: drt-17 ended without a router violation after eight iterations
  (94.7 minutes); the routing check, deck and layout comparison pass on
  eco-12's final database (so-5).
- Static IR drop: VDD 2.35%, VSS 1.44% (so-5, limit 3%).
- Hand-off: `make handoff` built every view from eco-12's final database,
  and `make handoff-check` read each back in its consumer; the Liberty
  models agree with the block within 1.91 ps on the judged port figures
  (ho-5). Each of eleven damaged views failed its check on ho-2's views.
- Hold buffers 6.85% of the standard-cell area (limit 8%) and SLVT 17.91%
  of the instances (limit 35%), own checks on eco-12's database (own-5);
  scan shift passes on all eight chains of the final netlist.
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
  (rb-2), and the same on the restructured tracker (tt-2), before the
  back-to-back messages case of row E9.
- `make -n signoff` now prints the sign-off command instead of running it
  (commit 5fb51a7, run so-4b).

Open, each with its reason:
- Review row E3 is a listed miss on this RTL: with `d2d_tx_ready` held
  low and 16 acknowledgement messages queued, the `limits` run releases
  none of eight completions between segments in 3,340 cycles (so-5, at
  RTL and gate level). A coalescing table for the acknowledgements of the
  sibling's writes is on branch `e3-coalesce`, not merged. A second review
  found its answers to rows F1 to F3, F6 and F8 sound and F7 closed in
  part, and added rows F9 to F11 (documents and one scoreboard gap). Its
  placement (run e3-place-1) misses setup by about 100 ps on the table's
  own paths (worst synchronous -111.0 ps, block -288.4 ps against -77.2 ps
  for place-15), so the table needs a pipeline stage with a fifth reserve
  entry. The restructured table (runs e3p-place-1 and e3p-place-2, merged
into the branch) meets setup on every path into it at placement with
71 ps to spare, and its bench, coverage and mutants pass without row F4's
case (e3p-bench-3). The path from the ingress tagging into the count of
sibling writes inside the block grew with the larger `d2d_port` to
-179.1 ps at placement, which needs a register and a cycle more before
the link-reset message, so the table is still not merged. Row F4's
  bench case showed that messages of several epochs received back to back
  miss the release bound at the receiving tracker, which is row E9 here.
  E4 and E5 rest on hub requirements of integration notes section 7.2,
  with no model or bench run.
- Review row E9 is a listed miss: back-to-back messages from the sibling,
  each with up to four epochs of one segment, hold the receiving
  tracker's concentrator, which serves one epoch a cycle. In the `review`
  run 4 of 9 watched completions miss the bound of specification section
  11, the worst 73 cycles after its last message against 16 (mb-1, fn-8).
  The same messages one every four cycles keep the bound (f4-3).
- Review row E8 is a listed miss: after a `clk_d2d` reset a waiting reply
  or an owed done is sent three cycles ahead of this die's link-reset
  message, against specification section 8.4, because those three
  registers have only the core reset (mb-2, fn-8 in both `resets` seeds).
  By the RTL an early done can let the sibling leave its quiet state
  before the link reset, and a write that it tags then loses its ordering
  guarantee; no run shows that release. A fix is on branch `e8-reset`:
  the three registers clear when the link drops, and a done waits while
  this die's own link-reset message is due. Both `resets` seeds pass with
  it, the other runs repeat fn-8 line for line (e8-3, e8-4), and the
  message model finds the early done without the fix and passes every run
  with it (e8-model-1 to e8-model-4). It is not merged, because the layout
  of this release carries the RTL of commit a773a47; it waits for the
  next rebuild.
- While `limits`, `review` and `resets` fail, the coverage and mutant
  checks judge nothing. On the tracker branch before those cases they
  reached 99.81% of lines and 99.52% of branches, and 28 of 30 and 18 of
  20 mutants (tt-3). Mutant survivors 24, 92 and 105 (tt-3, the
  concentrator) have no case that shows them; survivor 1 is reached by no
  legal message (test plan, section 4).
- The every-run release-bound check measures no completion of the
  die-link segment while the link is quiet (row E6), and four resets in
  flight are not shown by the model.
- Size: 142,912 standard cells (place-15), against the plan's 50,000
  instances; the specification's section 2 gives the excess by unit. The
  L starts at 54.8% in the goal's outline, above the planned 53% (own-5),
  because 53% would need more than the goal's die area. Of three synthesis
  attempts, flat synthesis reaches 52.7% (util-flat), but the flow's
  scripts and constraints name hierarchical instances and stop on its
  netlist; the mapper's area script (57.8%) and the kit's adder map
  (55.0%) do worse.
- Machine: the detailed router's resident size peaked at 47.8 GB at 8
  threads on the 47 GiB machine, with 7 to 8 GiB of the swap file in use
  (drt-17), so the build still needs the swap file that was added by
  hand. A cap on the C library's heap arenas did not shrink it
  (drt-probe-1). From a clean checkout the flow's stages took 296
  minutes (rel-1) and a full sign-off run 109 to 126 minutes (so-4,
  so-5), so `make signoff` takes about 7 hours, over the six-hour aim.
- Release 1.0 has not been cut: rel-1's sign-off step has not run.
- The first picture is of place-8, before the current outline.

## Targets and results

The table compares the specification's targets with the latest measured
figure and the run that gave it. so-5, own-5 and ho-5 judged the final
database of drt-17 after ECO eco-12 (RTL of commit a773a47, flow of
commit 66c43d9). fn-8 ran the function checks on commit 5b3ecde, whose
bench adds the cases of review rows E8 and E9 to the RTL of commit
a773a47. `runs/signoff.csv` is written by `signoff run --record` (so-5).

| Target | Limit | Result | Run |
|---|---|---|---|
| Payload per segment | 32 GB/s | 32.00 GB/s | so-5 (`workload`) |
| Bench runs | all pass | 13 of 17 items (`limits`, `review` and both `resets` seeds fail, review rows E3, E8 and E9, listed misses) | fn-8 |
| Gate-level runs | all pass | 16 of 24 (`limits`, `review` and both `resets` seeds on both netlists, as at RTL) | fn-8 |
| Release after the last acknowledgement | 8 cycles (16 after a message) | 73 cycles after a message in the back-to-back messages case (E9); worst 7 cycles over 300 random seeds | fn-8, mb-1, tt-2 |
| Coverage, lines and branches | 90% | not judged while bench runs fail; 99.81% of lines, 99.52% of branches on the tracker branch | fn-8, tt-3 |
| Mutants, all and control | 85% | not judged while bench runs fail; 28 of 30, 18 of 20 on the tracker branch | fn-8, tt-3 |
| Synthesized cells | about 50,000 instances planned | 142,912 | so-5 (synth-10) |
| Die area (goal) | 60,516 um2 | 60,516 um2 (246 um) | so-5 |
| Starting utilization of the L | 53% | 54.8% | own-5 |
| Setup at SS | 0 ps | +0.6 ps | so-5 |
| Hold at SS, TT and FF, both modes | 0 ps | +0.14 ps (FF) | so-5 |
| Slew and capacitance | 320 ps | no pin over at any corner | so-5 |
| clk_core skew outside offsets | 80 ps | 64.2 ps | own-5 |
| clk_core insertion delay | 350 ps | 332.4 ps | own-5 |
| Tracker regfile clock offsets (read -20 ps, write -30 ps) | within 10 ps of the skew schedule | not measured yet | |
| clk_core port registers' skew | 50 ps | 24.2 ps at most (SS, TT and FF) | so-5 |
| Clock-pin slew at TT | 60 ps | 45.9 ps | so-5 |
| Gray pointers of the message FIFOs | 150 ps bit to bit, delay under 888.9 ps | 32.7 ps bit to bit, worst delay 198.9 ps against 888.9 ps | own-5 |
| Static IR drop per rail | 3% | VDD 2.35%, VSS 1.44% | so-5 |
| DRC markers | none | none in the deck's windows | so-5 |
| Layout against netlist | match | passes | so-5 |
| Router violations | none | 0 at the router's end; routing check passes (6 of 6) | drt-17, so-5 |
| Power at the workload | | 82.60 mW at TT (regfiles at 1.5 mW each, estimate) | so-5 |
| Hold buffers | under 8% of cell area | 6.85% | own-5 |
| SLVT share of instances | at most 35% | 17.91% | own-5 |
| Full sign-off | SIGNOFF PASS | SIGNOFF OPEN, 24 checks pass (bench of commit 3f5e61d) | so-5 |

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
| `make handoff` | the hand-off views (GDS, LEF, netlist, SPEF, SDC, Liberty) in `build/handoff/` from the final database named by `HANDOFF_ODB`, `HANDOFF_GDS` and `HANDOFF_NETLIST` (19 minutes one session at a time, ho-5) |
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
