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
function was closed in the RTL and the flow took the fixes that the
reports called for, but no database of the current RTL has been routed or
signed off. The rows of `signoff/pending` hold every open sign-off item
with its figure and cause; nothing is signed off until all are closed.
Figures below name their runs; the runs since so-2 are recorded in
`runs/rebuild.rst` (commits 32be507 to 2c1a796 and after).

Closed:
- Function: the link-reset handshake with a sequence echo (specification
  section 10.6) closes the ordering hole across resets that `stale_acks`
  showed; the concentrator serves counts of three or more first and drops
  flagged updates anywhere in its queues (release bound with a cycle of
  margin, review row D1); an overflow close refused at the wrap limit holds
  the segment's header port (D7); the D3 case is in the bench. On the RTL
  of commit 2c1a796 all 12 bench runs pass, and sign-off's coverage and
  mutant checks pass over every run (run fn-2: mutants 28 of 30 and 20 of
  20). They pass again on the tracker timing RTL of commit 0cd2fd1 (tt-3:
  mutants 28 of 30 and 18 of 20). The stand-in configuration of the 11
  passing runs is gone.
- Message model: `make model` passes every run under five minutes,
  including three resets of either kind on either die; with the echo, the
  kept sequence value or the bridges' reset switched off it finds the
  counterexamples (`model/README.rst`).
- Release bound over 200 `review` and 100 `ordering` seeds: worst 7 cycles
  (run rb-2, `runs/release_bound.rst`), and the same on the RTL with the
  trackers' own copies of the acknowledgement port registers (tt-2).
- Size: window depth 8; the specification's section 2 gives cells and
  flops by unit from synthesis beside the plan's budget (synth-10).
- Setup fix at its cause: the egress port registers take a load enable on
  the free clock instead of a clock gate whose enable came from the ready
  input (so-2's worst path, -75.0 ps).
- Congestion and clock estimate: hold queue 0's regfiles moved out from
  between the switch and segment 1, where all global-route overflow lay
  (probes A and B). Global route now needs 4 extra iterations instead of
  11, the repair stage starts at -72.7 ps instead of -235.3 ps, and the
  tree stage's clock estimate agrees with global route within 12 ps of
  insertion (37 ps before) (cts-8, grt-14).
- Supply grid: the second M8 and M9 straps are drawn by `flow/pdn.tcl`;
  the feed points come from `scripts/feed_points.py` with VSS on the same
  rows as VDD. Sign-off's drop check read 2.80% on VDD and 1.68% on VSS
  on drt-12 (run p12), whose straps the ECO stage had added.
- DRC and routing on drt-12 (p12, minimum-width trunk rule): no marker in
  the deck's sampled windows and no routing marker, so the W.3, AUX.3 and
  Rect Only rows are closed.
- Hand-off: `make handoff` builds GDS, LEF of the L, netlist, SPEF, SDC per
  mode and Liberty per corner from a final database; `make handoff-check`
  reads each back in its consumer and compares the models with the block
  on ten ports (5 ps); `make test-handoff-check` fails on 11 damaged views
  (run ho-1 on drt-12, `runs/handoff.rst`).

Open, each with its reason:
- Reset review (rows E1 to E7 of `doc/design_review.rst`, from a review of
  the closure by a reviewer with no part in it): a write to the sibling
  still waiting at the sibling's die-link port when a core reset's message
  overtakes it (E1, serious), and writes of the die-link segment's own
  devices to the sibling while the link is quiet (E2, serious), broke the
  closure. Both are fixed in the RTL and the model, with a new hub
  requirement on the die-link bridge that neither the model nor the bench
  checks, and the cases `sibling_port` and `quiet_writes`, now at the end
  of the `stale_acks` run, show them (review rows E1 and E2, run fn-4).
  Four resets in flight are not shown by the model.
- Reset review, rows E3 to E7: E6 and E7 are closed (release bound kept
  through the quiet state, worst 7 cycles over about 3,900 quiet cycles in
  `stale_acks`, run fn-4; the sibling's sequence echo in the integration
  notes). The every-run release-bound check measures no completion of the
  die-link segment while the link is quiet (row E6). E4 and E5 rest on new
  hub requirements (integration notes, section 7.2). E3 is a listed miss:
  with `d2d_tx_ready` held low and 16 acknowledgement messages queued, the
  `limits` run releases none of eight completions between segments in
  3,340 cycles (run fn-4), and while it fails the coverage and mutant
  checks judge nothing (fn-5, fn-6).
- Mutant survivors 24, 92 and 105 of tt-3 (the message head's urgent flag,
  one age order and one emptied-count term of the concentrator) have no case
  that shows them; survivor 1 is reached by no legal message (test plan,
  section 4). The check passes with 28 of 30 and 18 of 20.
- Size against the die-area goal: the concentrator's flag look-ups grew
  each tracker by about 4,600 cells (synth-11: 144,440 cells, 19,306 um2).
  At 53% of the L that needs a 250.7 um die, over the locked goal of
  60,516 um2 (246 um). A smaller version (248.3 um) is held back unproven.
  The outline in `flow/config.mk` is therefore set at the goal's 246 um,
  where the L starts at about 55% and the own utilization check (53%)
  would miss; its placement (place-13) passes the 19 floorplan rules at
  59.8% of the L, and nothing later has run.
- Clock tree: on grt-14 the latest register reads 369.0 ps against the
  350 ps insertion limit (hold queue 3's gated entries) and the spread is
  101.5 ps (own skew limit 80 ps); so-2's port-register skew (76.1 ps
  against 50) and TT clock slew rows stand until a routed run of the new
  tree is judged.
- Timing: grt-14's repair stage ended at -12.0 ps setup and -16.5 ps hold
  (at its 3% buffer cap) on global-route parasitics. At placement of the
  current RTL with ideal clocks (tt-1) setup misses by 319.4 ps on the
  `d2d_port` registers that read receive-FIFO words outside the crossing
  bound of the constraints, by 114.1 ps on the switch egress and by 97.1 ps
  on one tracker's message head; -29.9 ns over 1,174 endpoints, against
  place-13's -357.0 ps and -378.1 ns over 2,659 (`runs/rebuild.rst`). No
  tree or route of tt-1 has run. The flow's constraints leave
  `scan_en` free, so hold repair also works on shift paths that sign-off
  does not time (worst `u_d2d_port/remote_slot_tag[42]`).
- ECO stage: its repair on extraction closed drt-12's setup (+1.3 ps),
  hold (+3.4 ps) and slew, but its reroute loads the whole block (38.8 GB
  at 4 threads) and was stopped; no routed ECO result exists.
- Machine: the detailed router alone takes 41.3 GB at 8 threads (drt-13
  on grt-14, still running at this landing with 10,183 violations after
  its third iteration), so the build fits the 47 GB machine without swap
  only with nothing else of size beside it; `make signoff` from a clean
  checkout has not been run or timed.
- The pictures above are of place-8 and drt-11, before the current
  outline.

## Targets and results

The table compares the specification's targets with the latest measured
figure and the run that gave it. The function rows are on the RTL of
commit 0cd2fd1 (the tracker timing RTL); the layout rows name their run, and runs before synth-10
are on the RTL of commit 2ad2e75 (so-2 and drt-11 with the flow of commit
2bc7eba, drt-12 with that of commit 02eb962, the trial runs place-11 to
grt-14 with that of commits 030aee4 to e1d853a). `runs/signoff.csv` is
written by `signoff run --record` (so-2).

| Target | Limit | Result | Run |
|---|---|---|---|
| Payload per segment | 32 GB/s | 32.00 GB/s | tt-3 (`workload`) |
| Bench runs | all pass | 12 of 12 | tt-3 |
| Release after the last acknowledgement | 8 cycles | worst 7 cycles over 300 seeds | tt-2 |
| Coverage, lines and branches | 90% | passes (99.81% of lines, 99.52% of branches) | tt-3 |
| Mutants, all and control | 85% | 28 of 30, 18 of 20 | tt-3 |
| Synthesized cells | about 50,000 instances planned | 144,440 (124,947 before the concentrator rules) | synth-11 (synth-10) |
| Die area (goal) | 60,516 um2 | 60,516 um2 (246 um) set in the flow; 53% of the L would need about 62,850 um2 for synth-11 | synth-11 |
| Starting utilization of the L | 53% | 53.1% (synth-10) | place-11 |
| Setup at SS | 0 ps | -75.0 ps routed (so-2); -12.0 ps on global-route parasitics after repair (grt-14); -319.4 ps at placement of the current RTL | so-2, grt-14, tt-1 |
| Hold at SS and FF, both modes | 0 ps | -23.1 ps routed (so-2); -16.5 ps on global-route parasitics (grt-14) | so-2, grt-14 |
| clk_core skew outside offsets | 80 ps | 130.5 ps routed (drt-12); spread 101.5 ps on global route (grt-14) | own check on drt-12, grt-14 |
| clk_core insertion delay | 350 ps | 403.4 ps routed (drt-12); 369.0 ps on global route (grt-14) | own check on drt-12, grt-14 |
| clk_core port registers' skew | 50 ps | 76.1 ps SS, 65.0 TT, 59.3 FF | so-2 |
| Clock-pin slew at TT | 60 ps | 128.3 ps on 11 pins | so-2 |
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
