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

The block is **not signed off**. The RTL, its testbench and reference model,
the two protocol models, the constraints, full scan and the whole flow to
GDS exist at full size, and RTL freeze is declared on the RTL of commit
2ad2e75 (specification section 19). The routed database of run drt-11 and
its GDS exist, and the first complete `signoff` run on them (run so-2,
`runs/signoff.rst`; so-1 before it lacked the timing audit) gives the
figures below: design, size, equiv, rtl, structure, crossings, LVS, power,
placement, macros, grid, corners, parasitics and goals pass, and sdc,
constrained and exceptions pass every item (they failed in so-2 only on
their stale pending rows, now removed); bench, coverage, mutants and
gatesim are open on the stated `stale_acks` hole; clocks (port skew
76.1 ps against 50, clock slew at TT), setup (-75.0 ps), hold (-23.1 ps),
slew, static drop (7.0% on VSS), 12 DRC markers and six routing markers
on the clock trunk, and the own clock skew and insertion checks miss,
each a row of `signoff/pending`; its verdict is SIGNOFF FAIL (15 checks
pass). Nothing is signed off until every row of `signoff/pending` is
closed.
Figures below come from the runs named, on the RTL of commit 2ad2e75.
The build was redone from empty on a new machine with the flow of commit
e41b7b8 (place-10 and cts-6, which gave place-9's and cts-5's figures
exactly); the global routes grt-9a to grt-11 ran the flow of commits
3b44fe7 and e389919, drt-11 that of commit e389919, and its ECO stage,
the final stage and so-1 that of commit 2bc7eba; so-2 judged the same
database with the configuration of commit e4acf24. The tracker, epoch
control and ingress changes for review rows D1 and D7 (commits a4b66af and
a670b33) came after drt-11
and have not been through synthesis or the flow, so every layout and
timing figure below is of the earlier RTL.

Closed:
- Bench: 11 of the 12 runs pass on the RTL, with the 8-cycle release bound
  asserted in every run, and the workload measures 32.00 GB/s per segment.
- Models: both Murphi models pass (`make model`).
- Placed timing (issue of the trial netlist): clk_core WNS -47.5 ps at
  placement with scan flops, clock gates and 5% OCV, inside the aim of
  -50 ps; clk_d2d met (place-8).
- Scan: all 27,437 flops are scan flops in 8 chains, seven of 3,774 or 3,775
  `clk_core` flops and one of 1,017 `clk_d2d` flops, none ending on a
  synchronizer's first stage (place-8, held by the floorplan check). The
  shift simulation passed on the place-6 netlist.
- Starting utilization 53.2% of the L with a 246 um die (place-8).
- Coverage and mutants over the 11 passing runs (see the open list for why
  not over all 12): 99.80% of lines, 99.74% of branches; 29 of 30 and 20 of
  20 mutants caught (run mut-2); survivor 1 is reachable by no legal message.
- Early sign-off and the 19 floorplan rules pass on the placed database.

Open, each with its reason:
- `stale_acks`: acknowledgements of writes sent before a core reset can
  release a completion early. This is the ordering hole that the
  specification states (section 10.6), kept as a failing run on the open
  list (`signoff/pending`).
- Coverage and mutants: signoff's checks judge nothing while any run fails,
  so both are pending rows whose reason starts with `tool:`, and
  `signoff/weft_rco_function.toml` (the same configuration over the 11
  passing runs, written by `scripts/passing_runs.py`) stands in. Survivor 1
  has no test, since only an illegal sibling message could show it.
- Overflow at the wrap limit (review row D7): an overflow close that the
  wrap rule refuses now holds the segment's whole header port until its
  oldest write is acknowledged (specification sections 4.6 and 18).
- Size: 132,272 standard cells placed against the specification's estimate
  of about 50,000 instances. `RELEASE_WINDOW_DEPTH` stays at 16, because no
  depth from 8 to 24 comes near 50,000 (each window entry is about 230
  cells).
- Release bound (review row D1): a count of three or more now releases in
  7 cycles, one inside the bound, and a second cycle of waiting in a source
  queue would miss it (specification section 18, `runs/release_bound.rst`).
  The concentrator's new path from the acknowledgement port registers to
  the counter macro's read address has not been timed.
- The tracker pipeline model runs the increments one cycle later than the
  RTL and has no source queues (specification section 18).
- Clock tree: run cts-5 on place-9 ended (`runs/cts.rst`), with setup met
  and hold at -26.9 ps on 74 endpoints at FF in its own report (placement
  parasitics). Its `clk_core` skew of 94.6 ps is over the 80 ps limit;
  insertion 240.6 to 335.2 ps is inside 350 ps at the stage. Hold repair
  stopped at its cap of 5% of the instances in buffers (9,487 hold buffers,
  share not measured). The `-max_iterations` caps given to setup and hold
  repair did not stop either resizer as expected (cts-4, cts-5). The
  tracker regfiles came out 25.8 to 59.3 ps early against the scheduled
  50 ps.
- The branch balancing step of `flow/cts.tcl` raised the hold work (trial
  on place-8: hold endpoints under 10 ps from 12,074 to 14,050) while it
  cut the worst setup path after the tree from -132.9 to -100.6 ps.
- The release bound: the over-bound releases that earlier bench builds
  reported on random traffic came from the bench's own count, which ignored
  the message crossing and writes tagged at the completion's edge; the
  corrected bench finds none on either RTL over 200 review and 100
  ordering seeds, and a directed case shows the old concentrator's miss
  (`runs/release_bound.rst`).
- Global route: the platform's layer setting (grt-5) routed without
  overflow, but its detailed route (drt-6, old machine) had 72,070
  violations after the first iteration, 47,000 of them on M2. Settings that
  left more of M2 and M3 to pin access overflowed while the layers above
  kept the platform's 0.25 (grt-7, grt-8). With M2 0.50, M3 0.40 and
  M4 to M7 0.10 (grt-9b, repeated in the build as grt-10), global route
  has no overflow, M2's demand is 26% below grt-5's and the wire 1.3%
  shorter. Its detailed route (drt-11) had 61,411 violations after the
  first iteration (72,070 in drt-6) and 6 after the twentieth.
- Timing at global route: nets of a few pins carry two to four times the
  wire capacitance at global route that the placement estimate gives them
  (grt-9b), so the tree stage's setup result (0.0 ps) says little. The
  global-route repair stage (`flow/grt_repair.tcl`) now repairs drive,
  then setup (the resizer's LEGACY phase, worst 5% of endpoints) and
  hold (capped at 2% of the instances in buffers); on grt-10 (run
  grt-11) setup went from -239.0 to -14.5 ps (TNS -43.6 ps) and hold from
  -52.3 to -7.1 ps, with 3,060 hold buffers, in 38 minutes. These are
  stage figures with global-route parasitics, not sign-off's; the setup
  repair's -max_iterations does not bind, and the stage relies on the
  LEGACY phase ending by itself.
- Detailed routing (drt-11, 12 threads) took 73 minutes and left six
  'Rect Only' markers on M5 of the southwest clock trunk; it takes about
  45 GB of the machine's 48 GB (peak 47.8 GB), and a 32 GB swap file was
  added to the machine by hand for it, which the build does not do. The
  new ECO stage (`flow/eco.tcl`, `make eco`) renames the six trunk and tap
  nets that shared their buffer's name (Yosys refused the netlist in a
  first sign-off attempt); its reroute of violating nets is written but
  off, since a trial assigned tracks to every wire again like a full route.
- First full sign-off (so-1, on drt-11; `runs/signoff.rst`), each miss a
  row of `signoff/pending`: setup at SS -75.0 ps on 91 endpoints (worst
  from the input seg0_out_beat_ready to a clock-gate enable); hold at FF
  -12.0 ps on 181 endpoints in function (scan inputs in the switch) and
  -23.1 ps in shift (rst_core_n into the reset synchronizer); 234 pins
  over the slew limit at SS; no buffer on the scan_clk port; static drop
  3.16% on VDD and 7.0% on VSS against 3%; 12 DRC markers (M4 to M6
  width and bend rules) where the clock trunk runs, whose double-width
  rule is an even multiple of the minimum width that the deck forbids.
  The tree's naming of trunk nets and its width rule are fixed in
  `flow/cts.tcl` as of commit 432ad66 (minimum width at twice the spacing,
  nets named apart from their buffers); that change reruns every later
  stage. Its tree run (cts-7, `runs/cts.rst`) gave a stage skew of
  63.4 ps and 7,168 hold buffers against cts-6's 94.6 ps and 9,487, since
  the builder's result most likely follows the net names (not traced);
  its global route (grt-12) has no overflow, and its repair stage was
  still running at this landing, so no routed figure comes from it.
- Complete sign-off so-2 (same database, patience 3): the timing audit
  ended after 129 minutes; clocks misses the port registers' skew at
  every corner (76.1 ps at SS against 50) and the clock slew at TT
  (128.3 ps against 60 on 11 pins, driving net not traced); sdc,
  constrained and exceptions pass every item.
- Drop: probes on copies of drt-11 judged by sign-off's drop check alone
  (`runs/power_grid.rst`) put the VSS drop in the M8 spread; a second M9
  and M8 strap beside each one (`flow/pdn_upper.tcl`, sourced by the ECO
  stage) gave 2.80% on VDD and 1.76% on VSS (run ir-4). The deck has not
  run on those straps yet; their first routed run is drt-12.
- The repair stage with so-1's fixes (grt-13, `runs/route.rst`): port
  buffer on scan_clk, a delay cell on rst_core_n, no slew or capacitance
  violator left, setup +7.1 ps and hold -16.1 ps at its cap on
  global-route parasitics. Its detailed route drt-12 ended with no
  violation (81 minutes); its ECO stage with the new straps, the final
  stage and a full sign-off run have not run on it yet.
- Own checks on drt-11 with sign-off's SS parasitics (`runs/own_checks.rst`):
  clk_core skew 146.9 ps (limit 80) and insertion 409.0 ps (limit 350)
  miss, against the tree stage's estimate of 94.6 and 335.2 ps; offsets,
  Gray pointers, hold-buffer share (5.61%), SLVT share (17.09%),
  utilization, the reset simulation and the scan shift simulation
  (8 chains, 60,656 bits on the final netlist) pass.
- A dry run of size, structure, crossings, equiv, rtl and gatesim on
  place-9's database passed all but gatesim's two `stale_acks` runs (the
  stated hole, now pending rows); it first found a crossing entry that
  named no register and unlisted constant outputs and unread inputs, now
  fixed in `signoff/weft_rco.toml`.
- The coverage and mutant 'tool:' rows were tried again with signoff 1.6d
  in two sessions and are unchanged.
- Some new bench checks (read order on every egress pair, the epoch sweep,
  sibling slots) have not been seen to fail on a bad design.
- CI now runs coverage, mutants and the scan fault case as well, about 90
  minutes in all; that `make ci` was not run end to end before this landing.
  Its steps were run one by one here on the same commits. Place-8 ran
  before the scan ports got their input and output delays in `func.sdc`
  and their budget in `signoff/weft_rco.toml`, which the early run of
  place-8 found missing; the early run passed once they were added.

## Targets and results

The table compares the specification's targets with the latest measured
figure and the run that gave it. Figures come from the runs named in the
table, on the RTL of commit 2ad2e75: the placement rows from the flow of
commit 4520087, cts-6 from that of commit e41b7b8 (repeating cts-5 of
commit cdb8236), grt-11 from commit e389919, and drt-11's final database,
the own checks on it and the sign-off runs so-1 and so-2 from commit
2bc7eba (so-2 with the configuration of commit e4acf24); the mutant
figures are those of the bench of commit e34e9f6. `runs/signoff.csv` is
written by `signoff run --record` (so-2).

| Target | Limit | Result | Run |
|---|---|---|---|
| Payload per segment | 32 GB/s | 32.00 GB/s | bench `+test=workload` |
| Release after the last acknowledgement | 8 cycles | met in 11 of 12 runs, worst 7 cycles over 300 seeds (rb-2); `stale_acks` fails (stated hole) | bench, all runs; `runs/release_bound.rst` |
| Placed instances | about 50,000 | 132,272 | place-8 |
| Synthesized cells (sign-off bar 150,000) | 1.5 x 100,000 | 130,049 | synth-8 |
| Starting utilization of the L | 53% | 53.2% | place-8 |
| Setup at placement, clk_core | -50 ps | -47.5 ps, ideal clocks | place-8 |
| Setup, clk_d2d | 0 ps | met at placement | place-8 |
| Setup at SS after the tree | 0 ps | -75.0 ps on 91 endpoints, function mode, extracted (global-route stage: -14.5 ps) | so-2 (grt-11) |
| Hold at SS and FF, both modes | 0 ps | -12.0 ps at FF in function (181 endpoints); -23.1 ps in shift at SS, TT and FF | so-2 |
| clk_core skew outside offsets | 80 ps | 146.9 ps routed, SS (94.6 ps estimated at the tree stage) | own check on drt-11 |
| clk_core insertion delay | 350 ps | 409.0 ps routed, SS (240.6 to 335.2 ps estimated at the tree stage) | own check on drt-11 |
| Hold buffers | under 8% of cell area | 5.61% (12,545 buffers) | own check on drt-11 |
| clk_core port registers' skew (sign-off clocks) | 50 ps | 76.1 ps SS, 65.0 TT, 59.3 FF | so-2 |
| Gray pointer bit-to-bit skew | 150 ps | 74.2 ps worst (u_rx_write) | own check on drt-11 |
| SLVT share of instances | at most 35% | 17.09% | own check on drt-11 |
| Coverage, lines and branches | 90% | 99.80%, 99.74% (11 passing runs) | cov-1 |
| Mutants, all and control | 26 of 30, 14 of 20 | 29, 20 (11 passing runs) | mut-2 |
| Power at the workload | | 82.8 mW (sign-off's default corner; regfiles at 1.5 mW each) | so-2 |
| Static IR drop per rail | 3% | VDD 3.16%, VSS 7.01% (2.80% and 1.76% with the straps of `flow/pdn_upper.tcl` on a copy, run ir-4) | so-2 |
| Signal layers M1 to M7, supply M8 and M9 | | held by the flow settings and the floorplan rules | floorplan check |
| DRC, LVS, full sign-off | SIGNOFF PASS | LVS passes; 12 DRC markers on the clock trunk; not signed off | so-2 |

## Use

| command | what it does |
|---|---|
| `make ci` | the test command (what `.ci/run` calls): bench, coverage and mutants over every bench run, the scan fault case, the flow through detailed placement, early sign-off and the floorplan and scan-chain rules on the placed database |
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make coverage`, `make mutants` | `signoff run --only coverage` and `--only mutants` over every bench run |
| `make lint` | Verilator lint of the RTL against the kit's cell models |
| `make model` | the Murphi models with rumur, each run under five minutes (outside CI, about 7 minutes in all) |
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
