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

The picture is the placed database of run th-place (RTL of commit 3e8cba3, `make place-report`):
standard cells in green, the twelve regfiles, and the notch for the
die-to-die adapter in the northeast, kept free of cells, wires and straps.

![routed weft_rco](runs/final.png)

The second picture is the final database of run drt-17 after ECO eco-12
(`make final-picture`, earlier RTL of commit a773a47, flow of commit
66c43d9): the signal wires on M4 to M7 and the supply straps on M8 and M9
over the L, without cell outlines.

## Status

The block is **not signed off**. Each figure below names its run, whose
record in `runs/` gives its commit.

The RTL of commit a9ac835 carries the repairs of ordering across link
resets, handshake liveness, release rate and bound, and the underflow
count (run records Repairs of ordering, liveness and rate, Link-reset
handshake and ordering, and Exact counts to six). A write from the sibling
that no window takes is now dropped and its foreign tag returned, the
message port takes the sibling's acknowledgements at the egress rate, a
load of an outstanding count leaves out the acknowledgements that already
lowered it, and a link-reset message handled as this die queues its own
gets one answer (same record, sections 8 to 10). The tracker, the switch
and the retire units were then retimed without a change at any port
(sections 10 to 12). The bench passes every run but `limits` (review row
E3, a listed miss, pre-8), and 179 seed runs of nine tests pass with the
worst release 7 cycles after the last acknowledgement (sd-3, on the RTL
before the retiming; each retiming left every bench line of 42 seed runs
unchanged, and the last two also every output of a side-by-side random
comparison of the old and new tracker).

No layout of this RTL has been finished or judged by `signoff`. Placement
judged each step (record Repairs, sections 11 and 12, ideal clocks at SS):
rb-5 (commit 675b2c2) -218.0 ps on 2,560 endpoints in the trackers' rank,
tl-place (own register copies for the rank's look-ups) -136.2 ps on 1,933,
and th-place (the lowered count in thermometer code and the read row's
zero test picking the hold last, commit 3e8cba3) -77.1 ps on 437
endpoints, TNS -8.6 ns, worst from ingress 0 through the switch's grant.
rb-8 takes th-place's placement through the current flow (record
Repairs, section 13). The `clk_d2d` root is padded towards the
`clk_core` register mean, since shift mode times the message port's
crossings as `scan_clk` paths, and once the tree is built the scan chains
are reordered by leaf clock net. Two thirds of the hold work had been scan
hops from QN to SI (13,698 of 20,450 `clk_core` endpoints under the 10 ps
margin at FF on rb-8's tree, hk-1); with the new order the tree stage's
hold repair needs 4,660 buffers, ends in about ten minutes and leaves no
endpoint under zero at FF, where every earlier tree stage stopped at the
cap of 5% of the instances after one to two hours with endpoints left.
Setup after the tree stage is -57.1 ps on 452 endpoints at SS with
placement parasitics (rb-8h2). The build machine was then replaced and
rb-8's databases were lost; rb-9 rebuilt the block from synthesis and
repeated every figure of rb-8 up to global route (record Repairs, section
14). Global route ends without overflow (2,074,832 um of wire), and its
repair begins from -72.5 ps of setup (TNS -13.2 ns) and -8.2 ps of hold.
Uncapped, that repair's setup step took 2 hours 32 minutes to reach
-12.7 ps (rb-8), since each of its 685 iterations updates the required
times of the whole block; capped at 60 iterations (gr-f, now the flow's
setting) the stage ends in 42 minutes at -18.7 ps of setup (TNS -0.83
ns) with hold met at FF and 195 more hold buffers, with global-route
parasitics.
Detailed routing of gr-f's database at 12 threads (drt-18) left 106,760
violations after its first iteration, against 61,000 to 72,000 in earlier
routes, then 29,528 and 26,808; it was stopped by the end of its session
in its fourth iteration, and that database was lost with the build
machine. rb-10 rebuilt the block from synthesis with the flow of commit
f2eb99a (detailed routing at 8 threads) and repeated rb-9 and gr-f figure
for figure up to the repair at global route (record Repairs, section 15).
Its detailed routing (drt-19) gave the same counts as drt-18, 106,760 and
29,528 violations after iterations 0 and 1, so the thread count does not
change the route. Those iterations took 43 and 59 minutes, against 24 and
28 for drt-17 on the earlier RTL, with the router's resident size at the
machine's 47.8 GB and up to 16 GB of the swap file in use. drt-19 was
stopped at the start of its third iteration so that the session could end
between runs; rb-10's global-route database is kept in the build folder.
Earlier trial trees on tl-place's placement: the stage as before (cts-tl) left -132.9 ps of setup
and stopped its hold repair at the cap with 59 endpoints at up to -41.2 ps;
with the late clock-gate branches hung higher (lg-1) the repair reached a
lower total with 9,145 buffers before the cap, but legalization then failed
on 20 cells in the southwest corner (DPL-0036). Soft blockage stripes over
a third of that corner (sw-2) gave nothing at the tree stage that rb-8
lacks, with a slower placement (-91.2 ps on 693 endpoints), and are not in
the flow.
The build machine was replaced between sessions, and rb-2's databases
(commit b9b05ca, detailed routing not finished) were lost with it. Where
the table below has no layout figure of the current RTL, it gives the
earlier RTL (commit a773a47, flow of commit 66c43d9): the full sign-off
run so-5 on the final database of drt-17 after ECO eco-12 gave **SIGNOFF
OPEN** with 24 checks passing and nothing failing off the pending list,
the own checks own-5 passed but for the start utilization, and the
hand-off views ho-5 were built and read back. Those databases were on an
earlier build machine and are not at hand. No ECO script or patch of an
earlier layout is kept outside the flow: `make eco` (threshold-voltage
swaps on the routed database) is part of every rebuild.

Closed on the current RTL:
- Ordering across link resets: a write for the sibling is counted at
  whichever egress it leaves, so a change of DIE_LINK no longer keeps the
  link quiet. The sibling counters clear when the quiet state ends, not
  at the generation flip. After a `clk_d2d` reset the link-reset message
  leaves first (review row E8). A write from the sibling that no window
  takes is dropped like an unsupported request and its foreign tag
  returned, so no count waits for it on either die and nothing passes it
  (sb-3; a core reset in mid-traffic with the sibling writing, sd-3). Each
  has a bench case that failed on the earlier RTL (records Link-reset
  handshake and ordering, and Repairs, section 8).
- Release bound under load: every acknowledgement port stops while a
  tracker holds a backlog, `d2d_rx_ready` is paced by the cost of the
  received messages (review row E9), outstanding counts are exact up to
  six (review row E10), and a load no longer puts back acknowledgements
  that wait in the queues, so acknowledgements held for hundreds of
  cycles and returned together keep the bound (tr-6, sd-3, worst 7
  cycles).
- The message port takes one acknowledgement message per `clk_d2d`
  cycle when each carries one tag, so a sibling that acknowledges one
  write a cycle is served at 1.00 a cycle (dd-4).
- A link-reset message handled in the cycle in which this die queues its
  own link-reset message or reply gets that message as its only answer
  (dd-4).
- Completions leave a hold queue one a cycle, and completion-only traffic
  takes one header and one beat a cycle on every segment (hq-2).
- `ERRORS[23:16]` counts every acknowledgement without a count in the four
  cases of the config run (tr-2), and no longer counts a message slot that
  arrives in the cycle of its epoch's load (tr-5).
- The Murphi models follow the link-reset handshake as built, the 3-bit
  outstanding counts and the dropped writes, and `make model` ends
  without an error in all seven runs (md-7); each new rule's property
  fails with the rule switched off (md-3, md-6).
- The own clock check compares each tracker regfile clock pin with its
  scheduled offset within 10 ps, and fails on a wrong schedule (own-sk1).
- Every configuration answer must return its request's requester ID and
  tag, and the tags of each run's first four configuration requests set
  and clear all eight tag bits. With the answer's tag taken from header
  bits [102:96] instead of [103:96] in the ingresses, the config run
  fails on its second request (bf-1); `make bench-faults`, a step of
  `make ci`, repeats that case, and it reports the fault as surviving on
  the bench of commit 6ff59cf (bf-0).

Open, each with its reason:
- Review row E3 is a listed miss: with `d2d_tx_ready` held low and 16
  acknowledgement messages queued, the `limits` run releases none of eight
  completions between segments in 3,340 cycles (pre-7). The hub keeps a
  sibling in reset from holding `d2d_tx_ready` (integration notes,
  section 7.2). Three attempts are recorded in its pending row.
- While `limits` fails, the coverage and mutant checks judge nothing. On
  commit 631a6a1, before that case, they reached 99.81% of lines and
  99.52% of branches, and 29 of 30 and 20 of 20 mutants (rn-2, rn-3).
  Survivors 24, 92 and 105 of an earlier tracker have no case that shows
  them.
- Layout of the current RTL: no route of it has finished. drt-18 (12
  threads) and drt-19 (8 threads, on rb-10's rebuild) were stopped in
  their fourth and third iterations with 26,808 and 29,528 violations
  left, since the route, at up to an hour an iteration with the swap
  file in use, did not fit the session after the rebuild's 3 hours up
  to the repair at global route (rb-10). The ECO stage, the final netlist's
  gate-level runs, the sign-off run, the own checks and the hand-off
  views have not been run on this RTL. The route's first iterations
  leave 106,760 and 29,528 violations at 8 or 12 threads, against 71,981
  and 16,550 on the earlier RTL (drt-17), whose global route had 23% less
  wire; the cause of the count and of the memory was not measured apart
  from that. The router's memory grows with what it has routed and
  hardly with its threads (23.0 GB at 4 and 23.8 GB at 8 threads at 10%
  of iteration 0, drt-p4), so fewer threads would not keep it out of the
  swap file. The segment inputs into
  ingresses 0, 2 and 3 still need a hold buffer each (about 1,200 an
  ingress under the margin at FF, hk-1), because their beat registers are
  clocked later than the port delays' reference register (ih-1). The tree
  stage's far-sink buffers can add over 100 ps to a leaf net (105.3 ps at
  FF in hm-2); the scan order no longer puts hops across them, but their
  registers remain late. The scan order after the tree adds 33,656 um of
  chain wire and 173 buffers on hops over 20 um (ro-1, rb-8h2), and the
  clk_d2d padding's estimate of 15 ps a buffer left its register mean
  26.6 ps short of clk_core's (rb-8). An exception that kept `scan_clk` out of every D
  pin was tried and taken out again, because sign-off's shift mode times
  those pins (sdc-1).
- Tracker regfile clock offsets (-20 ps read, -30 ps write, each within
  10 ps): no tree built so far lands every pin within the tolerance. On
  rb-8's tree stage five of eight pins were 11.0 to 24.1 ps late by the
  own check with the placement estimate (ck-1); the routed figure waits
  for detailed routing (pending row `clock_offsets`).
- Start utilization: 69.9% of the L's core after placement (fc-rb7, on
  th-place's database) against the plan's 53%, listed as
  `floorplan_utilization` and `start_utilization`. The exact counts, the
  message copies and the repairs added cells to the 54.8% of the earlier
  RTL (own-5). Of three synthesis attempts on the earlier RTL, flat
  synthesis reached 52.7% (util-flat), but the flow's scripts name
  hierarchical instances.
- Weaknesses of the current RTL, each in specification section 18: one
  tracker's backlog stops every acknowledgement port; the walk of the
  closed rows at the end of the quiet state suspends the bound for up to
  126 cycles; the completion credit loop has no spare cycle for a bridge
  that presents a CplD's first beat late; the release-bound argument of
  section 11 is not a proof and does not cover flagged entries dropped one
  a cycle or the always-urgent message slot. The tracker pipeline model
  saturates the 3-bit count only with one destination, and reaches a zero
  flag set by a row read only with a 2-bit count (model notes, section
  2); no model run takes a dropped write through a third reset; the
  tracker pipeline run takes 298 s, at the five-minute limit (md-7).
- Size: 190,306 standard cells after synthesis (th-place) against the plan's
  50,000 instances; specification section 2 gives the excess by unit.
- Machine: detailed routing needs the whole 47 GiB machine and a swap
  file (drt-17 needed 47.8 GB at 8 threads; drt-19 on the current RTL
  held the machine's 47.8 GB and up to 16 GB of swap at 8 threads, and
  drt-18 about 17 GB of swap at 12), and
  `make signoff` took about 7 hours on the earlier RTL (rel-1 stages and
  so-5), over the six-hour aim. rb-10's stages from synthesis to the
  repair at global route took about 3 hours on this machine (synthesis
  to placement 37, tree stage 78, global route 19, repair at global
  route 49 minutes; rb-9 took 2 hours 30 minutes), so a rebuild to the
  final database and a full sign-off run do not fit one session.
- The bench's runs took 46 s in all on the earlier build machine, over
  the 40 s that the sign-off command notes as its aim (pre-8); on this
  one they took 31.3 s (fn-9), so the figure depends on the machine.
- Release 1.0 has not been cut.

## Targets and results

The table compares the specification's targets with the latest measured
figure and the run that gave it. Rows of runs so-5, own-5, ho-5, drt-17
and fn-8 belong to the earlier RTL of commit a773a47 (flow of commit
66c43d9), rows of rb-2 to commit b9b05ca, before the repairs of sections 8
to 10 of the record Repairs, rows of rb-5 to commit 675b2c2 and of cts-tl
to commit 3a05d19, before the last tracker retiming. Rows of rb-8h2,
grt-21 and rb-8's repair at global route belong to the current RTL
(commit a9ac835, flow of commit e9e16e9), and rows of rb-9, gr-f and
rb-10 to the same RTL with the flows of commits 422e9cc and f2eb99a;
its layout has not gone past global route. `runs/signoff.csv`
is written by `signoff run --record` (so-5).

| Target | Limit | Result | Run |
|---|---|---|---|
| Payload per segment | 32 GB/s | 32.00 GB/s | pre-8 (`workload`) |
| Bench runs | all pass | 16 of 17 items (`limits` fails, review row E3, listed miss) | pre-8 |
| Gate-level runs | all pass | synthesized netlist: 11 of 13 items (`limits`, as at RTL; final netlist not built) | gs-4 |
| Release after the last acknowledgement | 8 cycles (16 after a message) | worst 7 cycles over 179 seed runs and the directed cases | sd-3 |
| Coverage, lines and branches | 90% | not judged while `limits` fails; 99.81% of lines, 99.52% of branches on commit 631a6a1 | rn-2 |
| Mutants, all and control | 85% | not judged while `limits` fails; 29 of 30, 20 of 20 on commit 631a6a1 | rn-3 |
| Synthesized cells | about 50,000 instances planned | 190,306 | th-place |
| Die area (goal) | 60,516 um2 | 60,516 um2 (246 um) | rb-2 |
| Starting utilization of the L | 53% | 69.9% of the L's core after placement (current RTL); 65.0% at the start of placement of rb-5 | fc-rb7, rb-5 |
| Setup at SS | 0 ps | -18.7 ps (TNS -0.83 ns) after the flow's repair at global route, capped at 60 iterations, with -72.5 ps at its start and -57.1 ps after the tree stage (current RTL, gr-f on rb-9, repeated by rb-10); -12.7 ps (TNS -0.22 ns) after the uncapped repair (rb-8); -77.1 ps at placement with ideal clocks (th-place); -132.9 ps after the tree stage's repair on tl-place's RTL; -121.1 ps after the tree stage's repair of rb-5; -66.6 ps after the repair at global route on commit b9b05ca; +0.6 ps signed off on the earlier RTL | gr-f, rb-9, rb-10, rb-8 grt repair, grt-21, rb-8h2, th-place, cts-tl, rb-5, rb-2, so-5 |
| Hold at SS, TT and FF, both modes | 0 ps | +8.5 ps (FF) after the repair at global route, -8.2 ps (FF) at its start and 0.0 ps (FF, no endpoint under zero) after the tree stage's repair (current RTL, gr-f and rb-9, as in rb-8 and rb-10); -41.2 ps (FF) on 59 endpoints after the tree stage's capped repair on tl-place's RTL; -26.0 ps (FF) on 51 endpoints for rb-5; -42.9 ps (FF) after the repair at global route on commit b9b05ca; +0.14 ps (FF) signed off on the earlier RTL | gr-f, rb-9, rb-10, rb-8 grt repair, grt-21, rb-8h2, cts-tl, rb-5, rb-2, so-5 |
| Slew and capacitance | 320 ps | no pin over at any corner, earlier RTL | so-5 |
| clk_core skew outside offsets | 80 ps | 101.5 ps at the tree stage of the current RTL by the own check with the placement estimate (rb-8h2); 52.6 ps at the tree stage on tl-place's RTL; 71.8 ps at the tree stage of rb-5; 54.2 ps at the tree stage of commit b9b05ca; 64.2 ps routed on the earlier RTL | ck-1, cts-tl, rb-5, rb-2, own-5 |
| clk_core insertion delay | 350 ps | 448.3 ps at the tree stage of the current RTL by the own check with the placement estimate (rb-8h2); 333.7 ps at the tree stage on tl-place's RTL; 335.9 ps at the tree stage of rb-5; 314.8 ps at the tree stage of commit b9b05ca; 332.4 ps routed on the earlier RTL | ck-1, cts-tl, rb-5, rb-2, own-5 |
| Tracker regfile clock offsets (read -20 ps, write -30 ps) | within 10 ps of the skew schedule | five of eight pins 11.0 to 24.1 ps late at the tree stage of the current RTL by the own check with the placement estimate (rb-8h2); three of eight pins 10.1 to 19.4 ps late at the tree stage on tl-place's RTL; three of eight 10.8 to 18.2 ps late for rb-5; three of eight 11.1 to 21.5 ps late on commit b9b05ca; routed figure not measured | ck-1, cts-tl, rb-5, rb-2 |
| clk_core port registers' skew | 50 ps | 24.2 ps at most (SS, TT and FF), earlier RTL | so-5 |
| Clock-pin slew at TT | 60 ps | 45.9 ps, earlier RTL | so-5 |
| Gray pointers of the message FIFOs | 150 ps bit to bit, delay under 888.9 ps | 32.7 ps bit to bit, worst delay 198.9 ps against 888.9 ps, earlier RTL | own-5 |
| Static IR drop per rail | 3% | VDD 2.35%, VSS 1.44%, earlier RTL | so-5 |
| DRC markers | none | none in the deck's windows, earlier RTL | so-5 |
| Layout against netlist | match | passes, earlier RTL | so-5 |
| Router violations | none | current RTL: 29,528 after iteration 1 when stopped (drt-19); 0 at the router's end and routing check passes (6 of 6), earlier RTL | drt-19, drt-17, so-5 |
| Power at the workload | | 82.60 mW at TT (regfiles at 1.5 mW each, estimate), earlier RTL | so-5 |
| Hold buffers | under 8% of cell area | 4,660 buffers at the tree stage and 195 at global route (current RTL, rb-8h2 and its repair at global route, repeated by rb-9 and gr-f); 6.85%, earlier RTL; 10,158 buffers at the tree stage on tl-place's RTL and 10,010 for rb-5, at the flow's cap; 9,212 buffers at the tree stage and 8,202 more at global route on commit b9b05ca | rb-8h2, rb-9, gr-f, own-5, cts-tl, rb-5, rb-2 |
| SLVT share of instances | at most 35% | 17.91% routed on the earlier RTL; 27.7% after synthesis of the current RTL | own-5, th-place |
| Full sign-off | SIGNOFF PASS | not run on the current RTL; SIGNOFF OPEN, 24 checks pass, on the earlier RTL | so-5 |

## Use

| command | what it does |
|---|---|
| `make ci` | the test command (what `.ci/run` calls): bench, coverage and mutants over every bench run, the bench fault cases, the scan fault case, the flow through detailed placement, early sign-off and the floorplan and scan-chain rules on the placed database |
| `make bench` | `signoff run --only lock,design,bench` on the RTL |
| `make coverage`, `make mutants` | `signoff run --only coverage` and `--only mutants` over every bench run |
| `make bench-faults` | puts each one-line RTL fault of `tests/cases/bench_faults.sh` into a copy of the RTL and requires its bench run to fail as expected (about three minutes a fault) |
| `make lint` | Verilator lint of the RTL against the kit's cell models |
| `make model` | the Murphi models with rumur (outside CI, about 14 minutes in all on two threads, of which `tracker_pipeline` takes 5 and `messages_resets3` 4) |
| `make synth`, `make floorplan`, `make global-place`, `make place`, `make cts`, `make global-route`, `make route`, `make eco`, `make final` | flow stages; each restarts when its inputs' content changes; `FLOW_DIR` names another build folder for a trial (`make eco` renames nets that share a cell's name, chooses threshold-voltage swaps for setup and hold on its own extraction of the routed block and applies them to the routed database as routed; a stage's stamp names its build folder, so a copied folder synthesizes again) |
| `make place-report` | timing, area, a trial global route and the picture of the placed block |
| `make final-picture` | the picture of the final database (`runs/final.png`) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and scan-chain rules on the placed database; a rule listed in `signoff/pending` as `floorplan_NAME` prints OPEN and does not fail |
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
