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

The second picture is the final database of run drt-11 (`make
final-picture`): the signal wires on M4 to M7 and the supply straps on M8
and M9 over the L, without cell outlines.

## Status

The block is **not signed off**. The last complete `signoff` run (so-2,
`runs/signoff.rst`) judged drt-11's database, built from the RTL of commit
2ad2e75; it gave SIGNOFF FAIL with 15 checks passing. Since then the
function was closed in the RTL, the reset review's rows were worked, the
tracker was restructured for timing and the flow took the fixes that the
reports called for. The current RTL (commit a773a47) has been placed
(place-15) and its tree built (cts-11, skew 76.7 ps and insertion 333.7
ps on the estimate) and globally routed without overflow (grt-15, whose
repair ended at -32.3 ps setup on the trackers' regfile read addresses and
+7.9 ps hold on global-route parasitics); no database of it has been
routed or signed off. The rows of `signoff/pending` hold
every open sign-off item with its figure and cause; nothing is signed off
until all are closed. Figures below name their runs, which are recorded in
`runs/rebuild.rst`.

Closed:
- Function: the link-reset handshake with a sequence echo (specification
  section 10.6) closes the ordering hole across resets; the concentrator
  serves counts of three or more first and drops flagged updates anywhere
  in its queues (review row D1); an overflow close refused at the wrap
  limit holds the segment's header port (D7); the D3 case is in the bench.
- Reset review rows E1 and E2 (a sibling write still waiting at the
  die-link port when a core reset's message overtakes it, and the
  die-link segment's own writes to the sibling while the link is quiet):
  the done waits while the die-link port presents a sibling write, and the
  quiet die-link port takes no own posted write. The message model finds
  each case with its part of the fix switched off and passes with both;
  the bench cases `sibling_port` and `quiet_writes` failed on the RTL
  before the fix (run e-old) and pass at the end of `stale_acks` (fn-4).
  The fix rests on a new requirement on the hub's die-link bridge
  (integration notes, section 3), which neither the model nor the bench
  checks.
- Rows E6 and E7: the release bound is kept through the quiet state
  (worst 7 cycles over about 3,900 quiet cycles in `stale_acks`, fn-4),
  and integration notes section 7 gives the sibling's sequence echo.
- Mutant survivor 18 is caught by the `review` run (rn-3).
- Release bound over 200 `review` and 100 `ordering` seeds: worst 7 cycles
  (rb-2), and the same on the restructured tracker (tt-2).
- Tracker timing: each tracker copies the acknowledgement port registers
  and ranks a flatter concentrator, with every latency unchanged; the
  tracker's worst placement slack went from -357.0 to -97.1 ps (tt-1).
  The handshake registers that read receive-FIFO words now carry the FIFO
  words' crossing bound, and the die-link egress count takes its handshake
  from a register. The block's placement slack with ideal clocks went from
  -357.0 ps over 2,659 endpoints (place-13) to -77.2 ps over 705
  (place-15), where the flow's repair takes over.
- Floorplan: place-15 passes all 19 floorplan rules at 56.4% of the L in
  the goal's 246 um outline.
- Tree method: the taps are aligned by trunk buffers and only the regfile
  gates are hung by arrival, which gave 57.3 ps of skew and 330.9 ps of
  insertion at the tree stage of place-13 against 96.0 and 349.2 ps
  before; leaf sinks far from their buffer get one of their own (no clock
  pin over 60 ps at TT on that tree, 84.7 ps before). On the trial route
  (drt-13) the extracted clock matched the tree estimate (latest 348.3
  against 357.3 ps).
- ECO stage: setup and hold are repaired by threshold-voltage swaps on the
  block's own extraction, so nothing is placed or routed again; on drt-13
  setup went from -71.1 to +0.4 ps (eco-6).
- Supply grid and DRC on drt-12 (p12): drop 2.80% on VDD and 1.68% on VSS,
  no DRC or routing marker in the sampled windows.
- Hand-off: `make handoff`, `make handoff-check` and `make
  test-handoff-check` (ho-1 on drt-12, `runs/handoff.rst`).

Open, each with its reason:
- Reset review row E3 is a listed miss: with `d2d_tx_ready` held low and
  16 acknowledgement messages queued, the `limits` run releases none of
  eight completions between segments in 3,340 cycles (fn-4, and again on
  commit a773a47), and while it fails the coverage and mutant checks judge
  nothing (fn-5, fn-6; their last figures are rn-2 and rn-3 on commit
  631a6a1 and tt-3 on the tracker branch). E4 and E5 rest on hub
  requirements of integration notes section 7.2, with no model or bench
  run. The every-run release-bound check measures no completion of the
  die-link segment while the link is quiet (row E6). Four resets in flight
  are not shown by the model.
- Mutant survivors 24, 92 and 105 (tt-3, the concentrator) have no case
  that shows them; survivor 1 is reached by no legal message (test plan,
  section 4).
- Size: 142,912 standard cells on the current RTL (place-15), against the
  plan's 50,000 instances; the specification's section 2 gives the excess
  by unit. The L starts at about 55% in the goal's outline, above the
  planned 53%.
- Clock tree on the current RTL: the tree stage of place-15 is the first
  of the new method on a full run; skew, insertion, port-register skew and
  TT clock slew are judged only by a routed run, and so-2's rows stand.
- Timing: no tree, route or extraction of the current RTL yet. On the
  trial route, setup was -71.1 ps after extraction against -12.0 ps at
  global route, which the ECO's swaps closed, and hold stayed at -8.2 ps
  on regfile inputs and scan inputs, which swaps cannot close (eco-6), so
  hold must be met with margin before routing.
- Machine: the detailed router takes 43 to 45.5 GB at 8 threads whatever
  the heap or the maze log (drtmem), so it runs alone on the 47 GB
  machine; `make signoff` from a clean checkout has not been run or timed.
- Hand-off views, integration clock figures and the skew schedule still
  rest on drt-12, before the current RTL.
- The pictures above are of place-8 and drt-11, before the current
  outline.

## Targets and results

The table compares the specification's targets with the latest measured
figure and the run that gave it. The function rows name their run and
commit (fn-7 is `make bench` on commit a773a47, the current RTL); the
layout rows name their run, and runs before synth-10
are on the RTL of commit 2ad2e75 (so-2 and drt-11 with the flow of commit
2bc7eba, drt-12 with that of commit 02eb962, the trial runs place-11 to
grt-14 with that of commits 030aee4 to e1d853a). `runs/signoff.csv` is
written by `signoff run --record` (so-2).

| Target | Limit | Result | Run |
|---|---|---|---|
| Payload per segment | 32 GB/s | 32.00 GB/s | fn-7 (`workload`) |
| Bench runs | all pass | 11 of 12 (`limits` fails, review row E3, listed miss) | fn-7 |
| Release after the last acknowledgement | 8 cycles | worst 7 cycles over 300 seeds | tt-2 |
| Coverage, lines and branches | 90% | not judged while `limits` fails (fn-5); 99.81% of lines, 99.52% of branches on the tracker branch | fn-5, tt-3 |
| Mutants, all and control | 85% | not judged while `limits` fails (fn-6); 28 of 30, 18 of 20 on the tracker branch | fn-6, tt-3 |
| Synthesized cells | about 50,000 instances planned | 142,912 (124,947 before the concentrator rules) | place-15 (synth-10) |
| Die area (goal) | 60,516 um2 | 60,516 um2 (246 um) set in the flow; 53% of the L would need about 62,850 um2 for synth-11 | synth-11 |
| Starting utilization of the L | 53% | 53.1% (synth-10) | place-11 |
| Setup at SS | 0 ps | -75.0 ps routed (so-2); trial route -71.1 ps extracted, +0.4 ps after the ECO swaps (eco-6); -77.2 ps at placement of the current RTL, ideal clocks | so-2, eco-6, place-15 |
| Hold at SS and FF, both modes | 0 ps | -23.1 ps routed (so-2); trial route -8.2 ps extracted after the ECO swaps (eco-6) | so-2, eco-6 |
| clk_core skew outside offsets | 80 ps | 130.5 ps routed (drt-12); 76.7 ps at the tree stage of the current RTL, estimate | own check on drt-12, cts-11 |
| clk_core insertion delay | 350 ps | 403.4 ps routed (drt-12); 333.7 ps at the tree stage of the current RTL, estimate | own check on drt-12, cts-11 |
| clk_core port registers' skew | 50 ps | 76.1 ps SS, 65.0 TT, 59.3 FF | so-2 |
| Clock-pin slew at TT | 60 ps | 128.3 ps on 11 pins routed (so-2); at most 47.9 ps at SS on the tree stage of the current RTL, estimate | so-2, cts-11 |
| Static IR drop per rail | 3% | VDD 2.80%, VSS 1.68% | p12 (drt-12) |
| DRC and routing markers | none | none found (125 of 625 windows) | p12 (drt-12) |
| Power at the workload | | 82.8 mW (regfiles at 1.5 mW each) | so-2 |
| Hold buffers | under 8% of cell area | 5.61% | own check on drt-11 |
| SLVT share of instances | at most 35% | 17.09% | own check on drt-11 |
| Full sign-off | SIGNOFF PASS | SIGNOFF FAIL, 15 checks pass | so-2 |

## Use

| command | what it does |
|---|---|
| `make ci` | the test command (what `.ci/run` calls): bench, coverage and mutants over every bench run, the scan fault case, the flow through detailed placement, early sign-off and the floorplan and scan-chain rules on the placed database |
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make coverage`, `make mutants` | `signoff run --only coverage` and `--only mutants` over every bench run |
| `make lint` | Verilator lint of the RTL against the kit's cell models |
| `make model` | the Murphi models with rumur (outside CI, about 15 minutes in all on two threads, of which `messages_resets3` takes 9) |
| `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make final` | flow stages; each restarts when its inputs' content changes; `FLOW_DIR` names another build folder for a trial (`make eco` renames nets that share a cell's name and repairs drive, setup and hold on its own extraction of the routed block) |
| `make place-report` | timing, area, a trial global route and the picture of the placed block |
| `make final-picture` | the picture of the final database (`runs/final.png`) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan-chain rules on the placed database |
| `make own-checks` | the project's clock, Gray-pointer, cell-share, utilization, reset and scan-shift checks on the final database and netlist; `make test-own-checks` shows each failing on a bad input |
| `make signoff` | rebuilds to GDS, then runs `signoff` in full and the own checks, and prints the wall time and peak memory of every step (`scripts/stage_times.py`; outside CI) |
| `make handoff` | the hand-off views (GDS, LEF, netlist, SPEF, SDC, Liberty) in `build/handoff/` from the final database named by `HANDOFF_ODB`, `HANDOFF_GDS` and `HANDOFF_NETLIST` (about 15 minutes with `-j2`) |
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
