run,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,cell_area_um2,cells,record
synth-1,synthesis,,,,,,19054,142301,outline.rst
synth-2,synthesis,,,,,,16347,117255,outline.rst
synth-3,synthesis,,,,,,16387,115864,outline.rst
place-1,detailed placement of synth-3,-130.4,-118359,-4878,0.099,,20232,128338,placement.rst
synth-4,synthesis,,,,,,16334,115202,placement.rst
place-2,detailed placement of synth-4,-71.8,-9262,-4878,0,,20002,125407,placement.rst
synth-5,synthesis,,,,,,17499,125021,place3.rst
ci-gpl-1,global placement of synth-5 (CI check on the unlegalized database),,,,0.193,,,125826,place3.rst
place-3,detailed placement of synth-5,-94.3,-3288,,0.193,,17800,125838,place3.rst
synth-6,synthesis,,,,,,18412,130918,place6.rst
place-6,detailed placement of synth-6 with scan,-134.8,-22839,,0.193,,20808,133857,place6.rst
synth-8,synthesis,,,,,,18332,130049,place8.rst
place-8,detailed placement of synth-8 with scan,-47.5,-5207,,,,20655,132272,place8.rst
cts-1,clock tree of place-8 (setup repair stopped),-29.8,,,,,,,cts.rst
cts-2,clock tree of place-8 (hold repair stopped),0.2,-9084,-21.6,,,,,cts.rst
place-9,detailed placement of synth-8 with scan (scan port delays and flow SDC fix),,,,,,,,cts.rst
cts-3,clock tree of place-9 with branch balancing (hold repair stopped),0.07,-9108,-87.3,,,,,cts.rst
cts-4,clock tree of place-9 (hold repair stopped),,,,,,,,cts.rst
cts-5,clock tree of place-9 with branch balancing and capped repairs,0.0,0.0,-26.9,,,,,cts.rst
grt-5,global route of cts-5,-391.2,-399777,-109.2,0,,,,route.rst
grt-6,drive repair at global route of grt-5 (repair_design only),-295.9,-339051,-109.2,,,,,route.rst
drt-6,detailed route of grt-6 (stopped after the first iteration),,,,,72070,,,route.rst
grt-7,global route of cts-5 with M2 to M4 adjusted (stopped congested),,,,62,,,,route.rst
grt-8,global route of cts-5 with M2 0.45 and M3 0.35 (stopped congested),,,,8,,,,route.rst
synth-9,synthesis on a new machine (same RTL and flow as synth-8),,,,,,18332,130049,route.rst
place-10,detailed placement of synth-9 (repeats place-9),-47.5,,,,,,,route.rst
cts-6,clock tree of place-10 (repeats cts-5),0.0,0.0,-26.9,,,,,route.rst
grt-9a,global route of cts-6 with M2 0.45 M3 0.35 M4-M7 0.15 (repair stopped),-312.5,-289612,-48.4,0,,,,route.rst
grt-9b,global route of cts-6 with M2 0.50 M3 0.40 M4-M7 0.10,-239.0,-185899,-52.3,0,,,,route.rst
grt-9c,global route of cts-6 with M2 0.35 M3 0.30 M4-M7 0.20 (repair stopped),-395.0,-361432,-65.7,0,,,,route.rst
grt-10,global route of cts-6 in the build with grt-9b's setting and drive repair,-206.5,-177156,-52.7,0,,,,route.rst
grt-11,repair stage on grt-10: drive, setup (LEGACY) and capped hold repair,-14.5,-43.6,-7.1,,,,,route.rst
drt-11,detailed route of grt-11 (20 iterations; 6 Rect Only markers left),,,,,6,,,route.rst
so-1,full sign-off run on drt-11's final database (ECO stage renames only),-75.0,-1153,-23.1,,12,,149113,signoff.rst
cts-7,clock tree of place-10 with the trunk rule and net names of commit 432ad66,0.0,0.0,-3.0,,,,,cts.rst
grt-12,global route of cts-7 and drive repair (setup and hold repair still running at landing),-164.9,-185330,-50.5,0,,,,route.rst
so-2,complete sign-off run on drt-11's final database (as so-1 with patience 3),-75.0,-1153,-23.1,,12,22835,149113,signoff.rst
grt-13,repair stage of grt-12 with the so-1 fixes (port buffer; reset delay cell; 20% slew margin; 10 ps margins; hold cap 3%),7.1,0.0,-16.1,0,,,,route.rst
ir-1,drop probe on a copy of drt-11: M9 doubled (VDD 3.14% VSS 6.44%),,,,,,,,power_grid.rst
ir-2,drop probe: ir-1 and M8 doubled without M7-M8 vias (VDD 3.08% VSS 2.24%),,,,,,,,power_grid.rst
ir-3,drop probe: ir-1 and M5-M7 twice as wide (VDD 2.75% VSS 5.58%),,,,,,,,power_grid.rst
ir-4,drop probe: flow/pdn_upper.tcl on a copy of drt-11 (VDD 2.80% VSS 1.76%),,,,,,,,power_grid.rst
drt-12,detailed route of grt-13 (20 iterations; 0 violations left; ECO and final stages not run),,,,,0,,,route.rst
ho-1,hand-off views of drt-12 (slacks at SS under the source SDC in func mode),-25.4,-146,,,,,,handoff.rst
synth-10,synthesis at window depth 8 with the egress port registers on the free clock (commit 32be507),,,,,,17288,124947,rebuild.rst
place-11,detailed placement of synth-10 in the 240 um outline (trial; floorplan 53.1% of the L),,,,,,,,rebuild.rst
p12,sign-off parasitics drc routing ir antenna on drt-12's final database with the new feed points (VDD 2.80% VSS 1.68%; drc and routing clean),,,,,,,,rebuild.rst
place-12,detailed placement of synth-10 with hold queue 0's regfiles in the southeast (trial; placed WNS -61.9 ps estimate),-61.9,-9173,,,,,,rebuild.rst
cts-8,clock tree of place-12 (trial; skew 57.7 ps insertion 271.7 to 329.4 ps at the stage),-42.6,-8010,-27.1,,,,,rebuild.rst
grt-14,global route and repair of cts-8 (trial; 4 extra iterations; hold at its 3% cap),-12.0,-38.1,-16.5,0,,,,rebuild.rst
eco-1,ECO repair test on drt-12's routed database (repair closes setup hold slew; reroute stopped for memory),1.3,0.0,3.4,,,,,rebuild.rst
fn-1,coverage and mutants over all 12 bench runs after the handshake and concentrator merges (coverage passes; mutants 24 of 30),,,,,,,,rebuild.rst
synth-11,synthesis of the merged function RTL (handshake and concentrator; commit 265ceb1),,,,,,19306,144440,rebuild.rst
fn-2,coverage and mutants over all 12 bench runs on the merged RTL and bench (commit 2c1a796; all pass; mutants 28 of 30 and 20 of 20),,,,,,,,rebuild.rst
drt-13,detailed route of grt-14 at 8 threads (trial; 2 violations; 106 min; peak 46.6 GB with swap; extracted clk_core registers 272.9 to 348.3 ps),,,,,2,,,rebuild.rst
place-13,detailed placement of the current RTL (commit 2c1a796) at 246 um (59.8% of the L placed; floorplan rules pass),,,,,,,,rebuild.rst
fn-3,bench coverage and mutants with the die-link port fix of review rows E1 and E2 (commit b13a7fd; all pass; mutants 28 of 30 and 20 of 20),,,,,,,,rebuild.rst
fn-4,bench on the merged RTL of review rows E1 and E2 with the die-link port cases in stale_acks (commit 3d4cf64; limits open on review row E3; runs 36.9 s),,,,,,,,rebuild.rst
fn-5,coverage on the bench of fn-4 (open: judges nothing while limits fails),,,,,,,,rebuild.rst
fn-6,mutants on the bench of fn-4 (open: draws no mutant while limits fails),,,,,,,,rebuild.rst
tt-1,placement of the RTL with the trackers' port register copies (commit 0cd2fd1) at 246 um (ideal clocks; worst on d2d_port FIFO-word reads; trackers -97.1 ps on 183 endpoints; 56.7% of the L; floorplan rules pass),-319.4,-29912,,,,19167,143014,rebuild.rst
tt-2,release bound over review seeds 1-200 and ordering seeds 1-100 on commit 0cd2fd1 (all pass; worst 7 and 6 cycles),,,,,,,,release_bound.rst
tt-4,synthesis and timing of the tracker alone without wires (commit c0bcfec -95.1 ps; commit 0cd2fd1 +132.6 ps),132.6,,,,,,16721,rebuild.rst
tt-3,bench coverage and mutants on commit 0cd2fd1 (all pass; coverage 99.81% of lines and 99.52% of branches; mutants 28 of 30 and 18 of 20),,,,,,,,rebuild.rst
tt-5,lockstep simulation of the trackers of commits c0bcfec and 0cd2fd1 (4000000 cycles at four segment numbers; no difference),,,,,,,,rebuild.rst
place-14,detailed placement of commit f37d810 (merged RTL; 56.6% of the L; floorplan rules pass; ideal clocks),-183.7,-7269,,,,,,rebuild.rst
eco-6,ECO by threshold-voltage swaps on drt-13 (trial; extracted -71.1 ps setup; 262 cells faster and 19 slower),0.4,0,-8.2,,,,,rebuild.rst
fn-7,make bench on commit a773a47 (11 of 12 runs; limits fails as the listed miss of review row E3),,,,,,,,rebuild.rst
place-15,detailed placement of commit a773a47 (56.4% of the L; floorplan rules pass; ideal clocks; 142912 cells),-77.2,-11113,,,,,142912,rebuild.rst
cts-11,tree stage of place-15 (new tree method; clk_core 256.9 to 333.7 ps; skew 76.7 ps; 11086 hold buffers),-51.4,-2742,-7.4,,,,,rebuild.rst
grt-15,global route and repair of cts-11 (2 extra iterations; no overflow; setup worst on the tracker regfile read addresses; 5361 hold buffers),-32.3,-494,7.9,0,,,,rebuild.rst
drt-16,detailed route of grt-15 at 8 threads (0 violations; 109 min; peak resident 46.7 GiB with up to 9.4 GiB in swap),,,,,0,,,rebuild.rst
eco-7,ECO by threshold-voltage swaps on drt-16 (extracted -48.2 ps setup; 609 cells faster and 2 slower; hold -11.5 ps left),-48.5,-870.8,-11.5,,,,,rebuild.rst
clkbase,global route probe of cts-11 as the flow routes clocks (clock latest 389.5 ps on global-route parasitics),,,,0,,,,rebuild.rst
clkm4,global route probe of cts-11 with clock nets on M4 to M7 (same figures as clkbase),,,,0,,,,rebuild.rst
clkm5,global route probe of cts-11 with clock nets on M5 to M7 (clock latest 369.8 ps; 47 s against 2:05),,,,0,,,,rebuild.rst
ho-2,hand-off views of drt-16's final database (every read-back passes; eleven damaged views fail),,,,,,,,handoff.rst
clone,tree stage of place-15 with clock-gate clones (probe; 640 clones; latest 362.0 ps estimate against 359.9; stopped in hold repair),,,,,,,,rebuild.rst
eco-8,ECO of drt-16 with the swaps applied to the routed database as routed (605 swaps; the router's patches kept),-48.5,-870.8,-11.5,,,,,rebuild.rst
lvs-4,signoff --only lvs on eco-8's final database (7 of 7 pass; GDS wires complete),,,,,,,,rebuild.rst
drc-4,signoff --only drc on eco-8's final database (3 of 3 pass; no judged marker in 125 of 625 windows),,,,,0,,,rebuild.rst
ho-3,hand-off views of eco-8's final database (every read-back passes as in ho-2),,,,,,,,handoff.rst
cts-13,tree stage of place-15 with far-sink buffers on the clk_d2d tree too (clk_d2d clock-pin slew 36.6 ps at SS against 62.1; clk_core unchanged),-51.4,-2742,-7.4,,,,,rebuild.rst
rt-1,signoff --only routing on eco-8's final database (6 of 6 pass; 1049 s at 6 cores),,,,,0,,,rebuild.rst
td-balance,tree stage probe on place-15 with delay chains trimmed and balanced and far-sink buffers halfway (estimate: latest 334.4 ps; spread 65.7 ps; 52.3 ps among registers),,,,,,,,rebuild.rst
grt-16a,global-route repair of cts-14 with a fanout bound of 64 (stopped: 2046 slew misses at up to 415 ps; setup -156.7 ps),-156.7,-84759,,0,,,,rebuild.rst
cts-15,tree stage of place-15 with trimmed and balanced delay chains (latest 334.4 ps and spread 65.7 ps by the own check; stage skew 47.4 ps; 7842 hold buffers; hold met),-34.0,-1028,0.0,,,,,rebuild.rst
grt-17,global route and repair of cts-15 (no overflow; clock latest 343.8 ps and spread 76.3 ps on global-route parasitics; 8266 hold buffers; no slew miss at SS or FF),-5.0,-8.2,4.0,0,,,,rebuild.rst
drt-17,detailed route of grt-17 at 8 threads (0 violations; 94.7 min; peak resident 47.8 GB with the swap file in use),,,,,0,,,rebuild.rst
eco-9,ECO by threshold-voltage swaps on drt-17 (extracted -34.2 ps setup; 248 cells faster; no slew or cap miss at SS or FF; 18 hold endpoints at -2.5 ps left),0.2,0.0,-2.5,,,,,rebuild.rst
so-4,full signoff run on eco-9's final database (SIGNOFF FAIL; 21 checks pass; failed slack on hold at FF only; clocks and electrical only on pending rows to remove; open bench coverage mutants gatesim on review row E3; 1 h 49 min),0.2,0.0,-2.0,,0,24006,,signoff.rst
own-4,own checks on eco-9's final database with so-4's SS.spef (clock skew 64.2 ps; insertion 332.4 ps; start utilization 54.8% fails),,,,,,,,own_checks.rst
ho-4,hand-off views of eco-9's final database built and read back (17 min; Liberty models within 1.9 ps at SS and 1.5 ps at FF),,,,,,,,handoff.rst
eco-10,ECO with flavour swaps of placed scan flip-flops on drt-17 (scratch folder; sign-off --only: hold -0.7 ps function and -1.3 ps shift at FF),0.6,0.0,-1.3,,,,,rebuild.rst
eco-11,ECO of commit 49aba0a with a 3 ps hold margin on drt-17 (scratch folder; sign-off --only: hold met in function mode; -1.0 ps on 6 shift-mode port inputs at FF; drc and lvs pass),0.6,0.0,-1.0,,0,,,rebuild.rst
eco-12,ECO of commit 66c43d9 on drt-17 with shift-mode inputs also measured from the routed mean (scratch folder; sign-off --only slack electrical drc lvs all pass; hold +0.14 ps),0.6,0.0,0.14,,0,,,rebuild.rst
drt-probe-1,detailed route of grt-17 with MALLOC_ARENA_MAX=2 at 8 threads (stopped in iteration 0; resident 21.0 GB before a tenth of it as in drt-17; no gain),,,,,,,,rebuild.rst
mb-1,bench on commit f5f3aa4 with the back-to-back messages case in the review run (FAIL in test=review and test=limits; worst watched release 73 cycles after its last message against 16; 62 cycles after a younger epoch's port acknowledgement against 8),,,,,,,,rebuild.rst
mb-2,bench on commit 167c51b with the first-message check and the clk_d2d reset case in test=resets (FAIL in test=resets seeds 1 and 3 with a reply and a done first; test=review and test=limits as in mb-1),,,,,,,,rebuild.rst
mb-2p,probe build of test=resets seed 1 outside sign-off (reply queued in the first cycle of link_up at cycle 2621 and done at 2757; each three cycles ahead of the link-reset message),,,,,,,,rebuild.rst
mb-cm,bench coverage and mutants on commit 57ea2d1 (SIGNOFF FAIL; bench fails in test=review and test=resets seeds 1 and 3 beside the listed test=limits; coverage and mutants open and judge nothing; 3 min 34 s),,,,,,,,rebuild.rst
so-5,full signoff run on eco-12's final database (SIGNOFF OPEN; 24 checks pass; open bench coverage mutants gatesim on review row E3 only; 2 h 6 min beside other runs),0.6,0.0,0.14,,0,24006,,signoff.rst
own-5,own checks on eco-12's final database with so-5's SS.spef (all pass but start utilization 54.8%; SLVT 17.91%),,,,,,,,own_checks.rst
ho-5,hand-off views of eco-12's final database built and read back (19 min and about 15 for the read-back; Liberty models within 1.91 ps at SS and 1.54 ps at FF),,,,,,,,handoff.rst
fn-8,lock design bench coverage mutants gatesim on commit 5b3ecde (bench 13 of 17 and gatesim 16 of 24: review resets seeds 1 and 3 and limits fail at RTL and on both netlists; coverage and mutants judge nothing),,,,,,,,signoff.rst
e9-study,study of review row E9 on copies of the RTL (pacing d2d_rx_ready by each message's epochs passes the review run at worst 7 cycles; sender-side packing fails; not built),,,,,,,,rebuild.rst
rel-1,make signoff from a clean checkout of commit 5fb51a7 (synthesis to the final stage repeat the closure build's databases by checksum; 0 router violations; stages 296 min; sign-off step stopped at its start, outside the folder with the locked limits),-5.0,-8.2,4.0,0,0,,,release.rst
util-area,synthesis and floorplan with the mapper's area script (start utilization 57.8%),,,,,,22302,,rebuild.rst
util-adder,synthesis and floorplan with the kit's adder map (start utilization 55.0%),,,,,,21091,,rebuild.rst
util-flat,flat synthesis and first floorplan (start utilization 52.7%; macro placement stops on flat instance names),,,,,,20070,,rebuild.rst
te-1,bench on commit 11604b2 with the case of epochs of counts of three acknowledged together in the review run (OPEN; test=review fails with 28 of 72 watched completions late and worst 13 cycles against 8; resets seeds 1 and 3 and limits as before),,,,,,,,rebuild.rst
te-1off,bench of commit 89cada9 built outside sign-off with the call of that case left out (test=review passes; same lines as on commit 2678ee4),,,,,,,,rebuild.rst
ex-0,bench of commit d6fef95 before the change of review row E10 (OPEN; test=review fails at 13 cycles against 8 and test=limits as before),,,,,,,,exact_counts.rst
ex-1,bench of commit 1f0e5f6 with 3-bit counts and the port hold on stored counts of seven or more (test=review passes at 6 cycles; test=limits fails as before; pending row of test=review to remove),,,,,,,,exact_counts.rst
ex-2,bench binaries of ex-0 and ex-1 with seeds 2 to 8 of review and 1 to 30 of ordering (ex-1 passes every seed; ex-0 fails every review seed and ordering seed 24),,,,,,,,exact_counts.rst
ex-3,bench copy with epochs of 6 to 12 writes acknowledged together on the trackers of commits 1653f40 and 8ec41bf (11 cycles for four epochs of 7 and 10 writes on 1653f40; 6 cycles on 8ec41bf),,,,,,,,exact_counts.rst
ex-4,bench of commit 1f0e5f6 on the tracker of commit 1653f40 (test=review fails with 32 late releases at 11 cycles),,,,,,,,exact_counts.rst
ex-5,bench of commit 48b3cd3 and the seeds of ex-2 on its binary (16 of 17 items; test=limits as before; every seed passes at 6 cycles; 32.3 s of simulation at a load of about 9),,,,,,,,exact_counts.rst
sk-base,tree stage probe of place-15 up to the far-sink buffers with the flow of commit 4a10d7d (repeats cts-15: trackers 12.9 to 30.1 ps early at the stage; own clock check with the new schedule: pins -41.3 to +12.2 ps),,,,,,,,cts.rst
sk-land,landing probe on sk-base's tree (tracker pins within 4.6 ps of the schedule by the stage's measure; clk_core skew 47.4 to 57.8 ps),,,,,,,,cts.rst
cts-sk1,tree stage with the landing step for the tracker gates (end report lost to a script edit during the run; own clock check: skew 124.1 ps; tracker pins -36.6 to +64.9 ps; landing step not kept),-30.4,,3.1,,,,,cts.rst
own-sk1,own clock check and its bad inputs on cts-sk1's tree (every case fails as it must; the project's schedule fails too),,,,,,,,own_checks.rst
hq-1,bench of commit e8ecffe on the RTL of commit 4a10d7d (workload fails: 40 releases in 49 cycles; completion-only streams at 0.80 a cycle),,,,,,,,repairs.rst
hq-2,bench of commit 4bbd294 with the hold-queue credit repair (workload passes: 40 releases in 40 cycles; streams at 1.00 a cycle),,,,,,,,repairs.rst
tr-1,bench of commit 9d08b48 on the RTL of commit 4a10d7d (four epochs acknowledged a cycle: worst release 87 cycles; underflow cases read 0 of 1 and 0 of 6 and 8 of 12 and 11 of 12),,,,,,,,repairs.rst
tr-2,bench of commit b983fcc with the port stop and receive pacing and underflow count (worst release 7 cycles; underflow cases read as expected),,,,,,,,repairs.rst
int-1,bench of commit 19a9f88 with the hold-queue and tracker and link-reset repairs merged (16 of 17; test=limits as before),,,,,,,,repairs.rst
int-2,bench of commit 12f7b27 with the exact counts merged (16 of 17; test=limits as before),,,,,,,,repairs.rst
sd-1,int-2's binary with 95 seed runs of seven tests (95 pass; worst release 6 cycles),,,,,,,,repairs.rst
pipe-1,bench of commit 08b10dd with the message copy in each tracker (16 of 17; test=limits as before),,,,,,,,repairs.rst
trial-b,placement of commit d6fef95,-320.9,-273312.8,,,,19742,147827,repairs.rst
trial-c,placement of commit bdd4e43,-315.9,-260284.1,,,,22317,170863,repairs.rst
sd-2,pipe-1's binary with the seeds of sd-1 (95 pass; worst release 6 cycles),,,,,,,,repairs.rst
err-1,bench of commit 86b8ac1 with the underflow report registered in two steps and the seeds of sd-1 on its binary (16 of 17; test=limits as before; 95 seed runs pass at worst 6 cycles),,,,,,,,repairs.rst
rb-1 place,placement of commit 08b10dd (start utilization 62.8%; trial route without overflow),-220.4,-73437.0,,0,,22616,173818,repairs.rst
rb-1 cts,tree stage of rb-1 (insertion 269.6 to 318.2 ps; skew 48.6 ps; three of eight tracker pins more than 10 ps off the schedule; 9639 hold buffers at the flow's limit),-69.9,-54612.6,-0.369,,,,,repairs.rst
gs-1,gate-level runs of rb-1's synthesized netlist (11 of 12 synth runs pass from all four start states; test=limits fails as at RTL; final netlist absent),,,,,,,,repairs.rst
gs-1p,gatesim of gs-1 again with the pending row of the absent final netlist (OPEN; every failing item listed),,,,,,,,repairs.rst
rb-1 grt,global route of rb-1's tree (no overflow; 43.2% of the resources; stopped at the start of the repair),,,,,0,,,,repairs.rst
fc-rb1,floorplan rules on rb-1's placed database with the utilization row listed (18 pass; utilization 65.4% open; status 0),,,,,,,,floorplan_check.rst
fc-rb1-bad,fc-rb1 with a pending list without the utilization row (utilization fails; status 1),,,,,,,,floorplan_check.rst
pre-1,bench of commit f434f5a (tracker arrivals from registered decodes and compares; 16 of 17; test=limits as before; 95 seed runs pass at worst 6 cycles),,,,,,,,repairs.rst
pre-3,bench of commit b9b05ca (age order from its own epoch copy; 16 of 17; test=limits as before; 95 seed runs pass at worst 6 cycles),,,,,,,,repairs.rst
rb-2 place,placement of commit b9b05ca (start utilization 63.3%; trial route without overflow at 38.9%),-105.0,-24209.0,,0,,22737,170897,repairs.rst
rb-2 cts,tree stage of rb-2 (insertion 260.6 to 314.8 ps; skew 54.2 ps; three of eight tracker pins more than 10 ps off the schedule; 9212 hold buffers at the flow's limit with 45 hold endpoints left),-56.3,-6428.0,-59.1,,,,,repairs.rst
md-1,make model on commit 7d47f8b (seven runs; no error; 798 s on two threads; largest verifier messages_resets3 at 1.6 GB),,,,,,,,models.rst
md-2,tracker pipeline model of commit 7d47f8b with two destinations and seven writes (stopped after 1571 s with 13.0 million states explored and 8.5 million queued),,,,,,,,models.rst
md-3,messages model of commit 729213f with one setting changed (CLEAR_AT_QUIET_END false; DONE_WAITS_FOR_ANNOUNCE false; SIBLING_WRITES_RETURN true; each fails),,,,,,,,models.rst
md-4,counterexample settings of rows 2 to 11 of the model notes again on the models of commit 7d47f8b (each fails except row 6 at three resets; row 6 fails with four),,,,,,,,models.rst
gs-2,gate-level runs of rb-2's synthesized netlist (11 of 13 items; test=limits fails as at RTL; final netlist absent),,,,,,,,repairs.rst
rb-2 grt,global route and repair of rb-2's tree (no overflow at 40.9%; setup repair to -19.8 ps; hold repair stopped at 8202 buffers and gave back setup; 2 h 48 min),-66.6,-1133.7,-42.9,0,,,,repairs.rst
fc-rb2,floorplan rules on rb-2's placed database (18 pass; utilization 64.8% open; status 0),,,,,,,,floorplan_check.rst
sb-1,bench of commit 61ce3f9 (16 of 17; limits fails as the listed miss of review row E3),,,,,,,,repairs.rst
sb-2,bench of commit 1edf495 on the RTL of commit 61ce3f9 (13 of 17; resets seeds 1 and 3 and stale_acks fail on the cases of writes from the sibling without a window),,,,,,,,repairs.rst
sb-3,bench of commit 1edf495 (16 of 17; limits fails as the listed miss of review row E3; runs 28.6 s),,,,,,,,repairs.rst
sb-4,the three cases of writes from the sibling without a window run alone on sb-2's binary (all fail),,,,,,,,repairs.rst
sb-5,seed runs on sb-3's binary (65 of 65 pass),,,,,,,,repairs.rst
dd-1,bench of commit 323d49a on the RTL of commit 61ce3f9 (13 of 17; workload 0.56 acknowledgements a cycle; resets send a second link-reset message in 10 and 7 of 75 rounds),,,,,,,,repairs.rst
dd-3,bench of commit 5f30250 with the receive pacing (16 of 17; test=limits as before),,,,,,,,repairs.rst
dd-4,bench of commit 323d49a (16 of 17; test=limits as before; workload 1.00 acknowledgements a cycle),,,,,,,,repairs.rst
dd-5,d2d_port alone through Yosys and OpenSTA without wires on commits 61ce3f9 and 323d49a (pin path into d2d_rx_ready four gates with 313.8 ps slack),,,,,,,,repairs.rst
md-5,make model on commit 7c6ca3b with writes from the sibling dropped (seven runs; no error; 965.8 s on two threads; messages_resets3 46.6 million states in 349 s at 2.1 GB),,,,,,,,models.rst
md-6,messages model of commit 7c6ca3b with one setting changed (DROP_RETURNS_TAG false fails counts drain; DONE_WAITS_FOR_DROP false fails a stale acknowledgement at the sibling),,,,,,,,models.rst
md-7,make model on commit 0290c45 with messages_resets3 run without dropped writes (seven runs; no error; 866.0 s on two threads; messages_resets3 34.0 million states in 255 s at 1.6 GB; tracker_pipeline 298 s),,,,,,,,models.rst
tr-5,bench of commit cef73a3 with the tracker repairs (16 of 17; test=limits as before),,,,,,,,repairs.rst
tr-6,ack_bursts seeds 1 to 64 of 60 bursts on the RTL of commits 61ce3f9 and 9ca2a4c (13 of 64 miss the bound before at worst 11 cycles; none after at worst 7),,,,,,,,repairs.rst
tt-2,bench of commit a9a68ad with the tracker retimed (16 of 17; test=limits as before; 42 seed runs identical to tt-1),,,,,,,,repairs.rst
st-3,bench of commit 22bc425 with the switch's head flags registered (16 of 17; test=limits as before; 42 seed runs identical to st-1),,,,,,,,repairs.rst
st-6,bench of commit 4754a24 with the beat head flags from flops and the data grant copies (16 of 17; test=limits as before; 42 seed runs identical to st-5),,,,,,,,repairs.rst
rv-1,seed sweep of the review of the four repairs on the RTL of commit 77a149c (560 runs of unrouted_resets resets ordering reset_lengths and ack_bursts; all pass),,,,,,,,design_review.rst
rv-4,review case of a read behind a dropped write (read waits until the write leaves the posted queue; review row G1),,,,,,,,design_review.rst
pre-4,bench of the merged repairs (commit 2752e91; RTL as d7f768c; 16 of 17; test=limits as before),,,,,,,,repairs.rst
sd-3,179 seed runs on pre-4's binary (all pass; worst release 7 cycles in ack_bursts seeds 28 and 49),,,,,,,,repairs.rst
rb-3 place,placement of commit d7f768c (176035 cells; trackers from the queue heads' decoded epochs and ingress 1 to the switch's grant; stopped),-175.7,-127859.0,,,,23231,176035,repairs.rst
sdc-1,tree stage of rb-2's netlist with the flow SDC of commit a8b970c (setup -56.3 ps as rb-2; hold repair at the cap of 9212 buffers; report stopped after 35 minutes),,,,,,,,repairs.rst
pre-5,bench of commit 5c6d47a (16 of 17; test=limits as before; review row G1 cases pass),,,,,,,,repairs.rst
pre-6,bench of commit 7dd44a6 (16 of 17; test=limits as before),,,,,,,,repairs.rst
pre-7,bench of commit 3912a34 (16 of 17; test=limits as before; runs take 45 s in all),,,,,,,,repairs.rst
rb-4 place,placement of commit 3912a34 (177988 cells; start utilization 64.6%; trial route without overflow at 40.9%; trackers and retire to tracker fail; stopped),-216.6,-231694.0,,0,,23279,177988,repairs.rst
gs-3,gate-level runs of rb-4's synthesized netlist (11 of 13 items; test=limits fails as at RTL; final netlist absent),,,,,,,,repairs.rst
fc-rb4,floorplan rules on rb-4's placed database (18 pass; utilization 68.0% open; status 0),,,,,,,,floorplan_check.rst
tt-place,placement of commit a46bd6b (177840 cells; retire 3 to tracker 3 worst),-164.3,-129148.9,,,,,177840,repairs.rst
ret-1,bench of commit 3b99ce4 (16 of 17; test=limits as before; 42 seed runs identical to tt-12),,,,,,,,repairs.rst
rb-5 place,placement of commit 675b2c2 (179706 cells; start utilization 65.0%; trackers' rank worst),-218.0,-165009.3,,,,23463,179706,repairs.rst
gs-4,gate-level runs of rb-5's synthesized netlist (11 of 13 items; test=limits fails as at RTL; final netlist absent),,,,,,,,repairs.rst
fc-rb5,floorplan rules on rb-5's placed database (18 pass; utilization 68.0% open; status 0),,,,,,,,floorplan_check.rst
hm-1,hold endpoints at FF before hold repair by clock and unit pair (21143; segment inputs into the ingresses about 9600 of them),,,,,,,,repairs.rst
rb-5 cts,tree stage of rb-5 (insertion 264.1 to 335.9 ps; skew 71.8 ps; three of eight tracker pins more than 10 ps late; hold repair at the cap of 10010 buffers with 51 endpoints left; 58.7 min),-121.1,-162021.7,-26.0,,,,,repairs.rst
hx-1,tree stage of rb-5's placement with a delay cell after each of the 1636 segment input ports (17794 hold endpoints under the margin against 19610; hold repair at the cap of 10091 buffers),,,,,,,,repairs.rst
grt-19,global route of rb-5's tree stage (GRT-0116: 1789 overflowing edges in the southwest corner; M4 to M7 adjustment 0.10),,,,1789,,,,repairs.rst
grt-20,global route of rb-5's tree stage with M4 to M7 adjustment 0.0 (no overflow; 2013087 um; setup and hold at the start of its repair),-160.8,-195410.7,-19.2,0,,,,repairs.rst
tl-place,placement of commit 3a05d19 (tracker look-ups from own index copies; 183762 cells; SLVT 25.1%),-136.2,-80143.2,,0,,23961,183762,repairs.rst
th-place,placement of commit 3e8cba3 (tracker lowered count in thermometer code and row zero test picking the hold last; 190306 cells; SLVT 27.7%),-77.1,-8596.6,,0,,24741,190306,repairs.rst
pre-8,bench on commit a9ac835 (16 of 17; test=limits fails as listed; 46 s of runs),,,,,,,,repairs.rst
hb-1,hold buffers of rb-5's tree stage by driver and load unit (14319; 1703 on input ports; 4672 inside the switch),,,,,,,,repairs.rst
ih-1,hold paths at FF of segment inputs on rb-5's tree stage (reference register 201.7 ps; ingress 0 beat registers 255.4 ps),,,,,,,,repairs.rst
fc-rb7,floorplan rules on rb-7's placed database (18 pass; utilization 69.9% open),,,,,,,,floorplan_check.rst
cts-tl,tree stage of tl-place's placement (skew 52.6 ps; insertion 281.1 to 333.7 ps; hold repair at the cap with 59 endpoints left; three of eight tracker pins 10.1 to 19.4 ps late),-132.9,-123337.3,-41.2,,,,,repairs.rst
lg-1,tree stage of tl-place's placement with late clock-gate branches hung higher (hold repair 9145 buffers to -32.9 ps; legalization failed on 20 cells in the southwest corner; no database),,,-32.9,,,,,repairs.rst
bl-1,tree stage of tl-place's placement with the builder's -balance_levels (builder messages and endpoint counts identical to cts-tl; stopped),,,,,,,,repairs.rst
sw-1 place,placement of th-place's synthesis with soft blockage stripes over a third of the southwest 48 um (branch place-sw),-96.9,-19343.9,,0,,,,repairs.rst
rb-7 cts,tree stage of rb-7 in progress at landing (setup -49.4 ps on 1922 endpoints before repair; hold repair at 1467 buffers with remote_slot_tag at -76.1 ps; no database yet),-49.4,,-76.1,,,,,repairs.rst
rb-8 cts,tree stage of rb-7's placement with the clk_d2d root padded (9 buffers); hold repair from -79.2 ps to -5.3 ps and -18.9 ps total after 8470 iterations then without gain; stopped,,,-5.3,,,,,repairs.rst
hk-1,hold endpoints under the 10 ps margin at FF on rb-8's setup database by pin kind (clk_core: 13698 SI and 5717 D pins),,,,,,,,repairs.rst
ro-1,scan chains reordered by leaf clock net on rb-8's setup database (hops on one leaf net 8560 to 25562 of 28393; chain wire 43237 to 76893 um),,,,,,,,repairs.rst
rb-8h1,tree stage hold step with the new chain order on rb-8's setup database (4663 hold buffers in 617 s; one QN net with a long hop),-202.5,-48461.1,0.0,,,,,repairs.rst
sw-2,th-place's synthesis with southwest stripes through the tree stage and hold step (4835 hold buffers; placement -91.2 ps on 693 endpoints),-92.3,-15686.1,0.0,,,,,repairs.rst
rb-8h2,tree stage hold step with a buffer on each hop over 20 um (173; 4660 hold buffers; setup -36.1 ps before hold repair),-57.1,-7065.5,0.0,,,,,repairs.rst
grt-21,global route of rb-8h2 (no overflow; 2074832 um; setup and hold at the start of its repair),-72.5,-13177.9,-8.2,0,,,,repairs.rst
ck-1,own clock check on rb-8h2's tree stage with the placement estimate (skew 101.5 ps; insertion 448.3 ps; five of eight tracker pins off the schedule),,,,,,,,repairs.rst
gr-ns,repair at global route of grt-21 without its setup step (196 hold buffers; 15 minutes),-78.4,-15500.7,8.5,0,,,,repairs.rst
rb-8 grt repair,repair at global route of grt-21 with its setup step (2 h 48 min; 195 hold buffers; hold met at FF),-12.7,-223.6,8.5,0,,,,repairs.rst
rb-9 place,placement of commit 16fc5b7 (RTL of commit a9ac835) from synthesis on a new machine (as th-place),-77.1,,,,,,,repairs.rst
rb-9 cts,tree stage of rb-9 (42.8 and 17.4 minutes; 4660 hold buffers; as rb-8h2),-57.1,-7065.5,0.0,,,,,repairs.rst
rb-9 grt,global route of rb-9 (no overflow; 2074832 um; 17.4 minutes; as grt-21),-72.5,-13177.9,-8.2,0,,,,repairs.rst
pl-a,probe: setup repair on rb-9's placed database with ideal clocks (114 iterations; 2 minutes),8.8,,,,,,,repairs.rst
pl-i,probe: pl-a capped at 20 iterations (57 iterations),-2.1,,,,,,,repairs.rst
gr-c,repair at global route of rb-9 with -max_repairs_per_pass 10 (stopped on an assertion in the timer),,,,,,,,repairs.rst
gr-e,repair at global route of rb-9 with the setup repair capped at 20 iterations (36 minutes; hold met at FF),-24.1,-1175.4,8.5,0,,,,repairs.rst
gr-f,repair at global route of rb-9 with the setup repair capped at 60 iterations (42 minutes; 195 hold buffers; hold met at FF; commit 422e9cc),-18.7,-829.8,8.5,0,,,,repairs.rst
drt-18,detailed routing of gr-f at 12 threads (stopped by the end of the session in iteration 4; 26808 violations after iteration 3; log lost with the machine),,,,,26808,,,repairs.rst
rb-10 cts,tree stage of rb-10 (commit f2eb99a; RTL of commit a9ac835; 56.4 and 21.1 minutes; 4660 hold buffers; as rb-9),-57.1,-7065.5,0.0,,,,,repairs.rst
rb-10 grt,global route and its repair for rb-10 (no overflow; 2074832 um; 19.0 and 48.8 minutes; 195 hold buffers; as gr-f),-18.7,-829.8,8.5,0,,,,repairs.rst
drt-19,detailed routing of rb-10 at 8 threads (stopped at the start of iteration 2; 106760 and 29528 violations after iterations 0 and 1 as in drt-18; resident peak 47.8 GB with up to 16 GB of swap),,,,,29528,,,repairs.rst
drt-p4,probe: detailed routing of rb-10 at 4 threads (stopped at 10% of iteration 0; 23.0 GB resident there against 23.8 GB for drt-19 at 8 threads),,,,,,,,repairs.rst
