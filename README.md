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

The picture is the placed database of run place-3: standard cells in green,
the twelve regfiles, and the notch for the die-to-die adapter in the
northeast, kept free of cells, wires and straps.

## Status

The block is **not signed off**. The RTL, its testbench and reference model,
the two protocol models, the constraints and the flow through detailed
placement exist at full size. No clock tree, scan stitching, routing, GDS or
full `signoff` run exists yet, so every layout, power and sign-off timing
target is open. RTL freeze is not declared.

Closed:
- Bench: 11 of the 12 runs pass on the RTL, with the 8-cycle release bound
  asserted in every run, and the workload measures 32.00 GB/s per segment.
- Models: both Murphi models pass (`make model`).
- Early sign-off (constraints, exceptions, unconstrained endpoints) and the
  floorplan rules pass on the placed database.

Open, each with its reason:
- `stale_acks`: acknowledgements of writes sent before a core reset can
  release a completion early. This is the ordering hole that the
  specification states (section 10.6), kept as a failing run on the open list
  (`signoff/pending`).
- Size: 125,838 standard cells placed against the specification's estimate of
  about 50,000 instances. The switch, trackers and message FIFOs hold most of
  the 25,913 flip-flops. `RELEASE_WINDOW_DEPTH` stays at 16, because no depth
  from 8 to 24 comes near 50,000 (each window entry is about 230 cells).
- Setup at placement: clk_core WNS -94.3 ps (ideal clocks, 126 endpoints, all
  from input ports), against the aim of -50 ps before the clock tree. The
  cause and the next fix are in `runs/place3.rst`.
- Mutants and coverage are not in CI yet: signoff's mutant check needs every
  run to pass with no mutant on, and `stale_acks` fails by design.
- The tracker keeps two of the concentrator rules only in part
  (specification section 18); the release bound has no margin when a count of
  three or more drains.
- Scan is not stitched (`scan_out` is tied low), and the shift mode is
  checked only by the early run.
- The tracker pipeline model runs the increments one cycle later than the RTL
  and does not model the final concentrator, so it does not check the RTL's
  own timing (specification section 18).
- `.ci/run` was run in a fresh clone with an empty HOME on commit 990da4e: the
  bench step and the early run passed, and the floorplan check failed on the
  globally placed database (run ci-gpl-1). CI now checks the detailed
  placement instead, which passed all 17 rules in place-3; that `make ci`
  ordering itself was not run end to end before this landing.

## Targets and results

The table compares the specification's targets with the latest measured
figure and the run that gave it. Figures come from commit 55d6e86 (RTL of
commit 990da4e).

| Target | Limit | Result | Run |
|---|---|---|---|
| Payload per segment | 32 GB/s | 32.00 GB/s | bench `+test=workload` |
| Release after the last acknowledgement | 8 cycles | met in 11 of 12 runs; `stale_acks` fails (stated hole) | bench, all runs |
| Placed instances | about 50,000 | 125,838 | place-3 |
| Synthesized cells (sign-off bar 150,000) | 1.5 x 100,000 | 125,021 | synth-5 |
| Starting utilization of the L | 53% | 59.1% after placement | place-3 |
| Setup at SS, 5% OCV, func | 0 ps | -94.3 ps at placement, ideal clocks | place-3 |
| Setup, clk_d2d | 0 ps | met at placement | place-3 |
| Hold at SS and FF, both modes | 0 ps | not run (no clock tree) | |
| clk_core skew outside offsets | 80 ps | not run | |
| clk_core insertion delay | 350 ps | not run | |
| Gray pointer bit-to-bit skew | 150 ps | not run (bounded by `set_max_delay` 888.9 ps) | early sign-off |
| Hold buffers | under 8% of cell area | not run | |
| SLVT share of instances | at most 35% | 17.1% of placed instances | place-3 |
| Static IR drop per rail | 3% | not run | |
| Signal layers M1 to M7, supply M8 and M9 | | held by the flow settings and the floorplan rules | floorplan check |
| DRC, LVS, full sign-off | SIGNOFF PASS | not run | |

## Use

| command | what it does |
|---|---|
| `make ci` | the test command: bench, flow through global and detailed placement, early sign-off and floorplan rules on the placed database (what `.ci/run` calls) |
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make lint` | Verilator lint of the RTL against the kit's cell models |
| `make model` | both Murphi models with rumur (outside CI, about 5 minutes) |
| `make synth`, `make floorplan`, `make global-place`, `make place` | flow stages; each restarts when its inputs' content changes |
| `make place-report` | timing, area, a trial global route and the picture of the placed block |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan rules on the placed database |
| `make signoff` | the full sign-off run (it needs a routed database, which does not exist yet, so it fails today) |

`make ci` takes about 70 minutes on 8 cores, most of it synthesis and
placement of the full block. On the development machine `build/` is a link
to a cache folder outside the checkout; in a fresh clone it is an ordinary
folder, and every result is rebuilt from committed files.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also needs OpenROAD-flow-scripts
(`$FLOW_HOME`) with the ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator, KLayout for the picture, and, for `make model`, the Debian
package `rumur`.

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
