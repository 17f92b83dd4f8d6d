# Run records

Each record below is a run that decided something, failed ones included,
with the fix that followed. Figures are copied from the tools' own reports
under build/, whose paths each record names; build/ itself is not kept in
the repository.

| Record | Run | Outcome |
|---|---|---|
| [2026-12-21-partitions-t1350.md](2026-12-21-partitions-t1350.md) | Full partitions at T = 1350 ps | Parser and scheduler close, packet buffer misses slow setup by 33.7 ps; T not fixed |
| [2026-12-21-reduced-baseline-1.md](2026-12-21-reduced-baseline-1.md) | Reduced start database and stock baseline | Routed clean, timing invalid (views changed during the run), judge could not read the SPEF |
| [2026-12-21-faults-1.md](2026-12-21-faults-1.md) | Planted-fault runs | Faults 1, 2 and 4 missed at first, each caught after a test of the behaviour was added |
| [2026-12-21-small-case-tool.md](2026-12-21-small-case-tool.md) | The tool on the small case | Within the bound at stage place after the delay-model fixes; over it at stage final |
| [2026-12-21-period-t1200.md](2026-12-21-period-t1200.md) | Period trials after cutting the partition-side stages | Reduced chip closes at 1200 ps; full runs at 1200 ps unfinished |
| [2026-12-21-partitions-t1200.md](2026-12-21-partitions-t1200.md) | Full partitions routed at T = 1200 ps, and two more attempts for the packet buffer | Parser and scheduler close, packet buffer misses slow setup by 34.9 ps; a 1250 ps attempt with a repair margin came out worse, and a 1200 ps attempt with a margin on the global-route repair stopped on DRT-9419; T stays 1200 ps with the miss listed |
| [2026-12-21-reduced-top-1200.md](2026-12-21-reduced-top-1200.md) | Reduced start database, stock baseline and judge at 1200 ps; depth trials | Judge ran end to end; top stage too coarse and a missing multicycle path found; stage rewritten in steps |
| [2026-12-21-full-swchip.md](2026-12-21-full-swchip.md) | Full-size start database, stock baseline, noise run, cuamba run and judge | Skew, hold, area, electrical and run-time bars met; inter-partition setup, slack and wire length missed |
| [2026-12-21-full-depth3-tool.md](2026-12-21-full-depth3-tool.md) | The tool on the frozen depth-3 chip, noise run at depth 3 | Skew, hold, area, wire, power and run-time bars met; failing inter-partition endpoints missed in three attempts (best 39 against a bar of 33) |
| [2026-12-22-reduced-chain-and-trunk-checks.md](2026-12-22-reduced-chain-and-trunk-checks.md) | Reduced chain on the current files, the tool on the reduced and depth-3 chips | The flow's legalization moved a trunk cell and left its nets open; fixed by FIRM cells and a connectivity check. Fill counted as obstructions blocked every final-round correction; fixed. Depth-3 figures of run 4 reproduced exactly; the chain takes over an hour, so it stays out of CI. Both reduced tops pass sign-off's placement, routing, electrical and equivalence checks. CI split into two pytest processes: 14.5 minutes, 21.5 under load |
| [2026-12-22-full-rebuild-test-leg.md](2026-12-22-full-rebuild-test-leg.md) | Every full-size result rebuilt from committed files on a new machine; the test leg's joining-net rule (runs 8 and 9) | Partitions, baseline and noise run reproduced exactly; the rule on both legs cost 3 setup figures (run 8), on the test leg alone it gave run 4's figures (run 9); functional arrival across the full chip's test-leg round moved at most 0.049 ps; CI 7.9 minutes; the reduced chain passed end to end in 26.3 minutes as part of CI, over the twenty, so it stays out of `make test` |
| [2026-12-22-packet-buffer-attempts.md](2026-12-22-packet-buffer-attempts.md) | Packet buffer at T: a repair margin with buffer removal off, the unchanged flow at 1250 and 1300 ps, and reworked RTL | The margin stopped on DRT-9419 again; 1250 and 1300 ps missed by 54.5 and 28.6 ps, the parser missed 1250 ps; the RTL rework on a side branch gave -11.2 ps, not frozen; T stays 1200 ps |
| [2026-12-22-partition-utilization.md](2026-12-22-partition-utilization.md) | Partitions at 63% core utilization with cells spread more evenly, and the packet buffer with a taller logic strip | Scheduler closes at 65%; parser misses T at 66% (-24.7 ps); packet buffer's global routing stops with 553, then 131 overflows; the chip keeps 55% |
| [2026-12-22-full-size-review-covers.md](2026-12-22-full-size-review-covers.md) | Leaf offsets across the flow's routing, and dont_touch objects through the chain, on run 9 | Routing moved the detour leaf by 12.0 ps; the final stage agrees with the judge within 1.1 ps; 32 dont_touch nets and 19 cells unchanged |
| [2026-12-22-package-constant.md](2026-12-22-package-constant.md) | Synthesis of every partition and top with an unused constant removed from the frozen package | Every synthesized database byte-identical, so no result changes; manifest written again |
| [2026-12-23-views-slew-limit.md](2026-12-23-views-slew-limit.md) | Partition views with the cells' slew limit; start database, baseline, noise, cuamba (run 10), judge and reduced chain built again | Baseline -75.9 ps with 60 failing endpoints, flat slew violations 674 to 266; run 10 meets 15 of 22 bars (failing endpoints 97, parsers 1 and 3 clocked late); reduced chip 20 of 22 as before |
| [2026-12-23-divided-clock-latency.md](2026-12-23-divided-clock-latency.md) | The flow's repair with the divided clock's latency set one corner a session; dont_touch repeaters FIRM; setup moves at shared trunk stages; runs 11 (depth 3) and 12 (depth 4), and depth trials 4 to 6 | The false misses into the scheduler are gone; the depth-3 baseline left the WNS window (-39.6 ps) and no depth reaches it, so the chip is frozen at depth 4 (-50.2 ps, 26 failing endpoints); run 12 meets 17 of 22 bars, area and wire now met, setup missed in the data path |
| [2026-12-23-global-route-lift.md](2026-12-23-global-route-lift.md) | The trunk lifted off for the flow's global routing and laid back (run 13); interface stage trials with light steps | The repair had timed the routed trunk as ideal wires on a rebuilt grid; with the hooks the full chip meets 18 of 22 bars (14 failing endpoints against a bar of 13, WNS -35.7 against -50.2 ps), baseline unchanged; the reduced chip misses func slow skew by 0.3 ps; no stage setting reaches the WNS window on several pairs, depth 4 kept |
| [2026-12-23-reduced-chip-in-ci.md](2026-12-23-reduced-chip-in-ci.md) | The reduced chip on fakeram7_64x21 tables and banks (run 14a), refine rounds checked on their timing (run 14b), and the chain in CI | Die 363 x 268 to 215 x 218 um; the refine then became the critical path (six rounds, 42.0 ps); with the timed check and the detour edge one round gives 29.9 ps and 20 of 22 bars; CI with the chain 16.1 minutes; full run 14 reproduces the baseline and meets 18 of 22 bars as run 13; the fast-corner WNS miss lies on input-port paths whose reference clock carries the trunk's delay cells |
| [2026-12-23-full-replay.md](2026-12-23-full-replay.md) | Both stages of run 14's change list replayed onto fresh databases, full and reduced (`make replay`) | Netlist, placement, trunk wires and every net's wire digest equal at both sizes, 47 s at full size; `--compare` had written into the run's own folder, fixed |
| [2026-12-23-ir-drop.md](2026-12-23-ir-drop.md) | Static IR drop of the three full partitions and the run-14 baseline top, each against its share | Partitions 0.216 to 0.435% against 1% (the shares were later set to the plan's 3% and 2%); the top could not run until the 20 dont_touch repeaters' supply pins, which the flow leaves on no net, were joined in a copy; then 5.67% (VDD, g_buffer[0]) against 4%, missed |
| [2026-12-23-full-signoff.md](2026-12-23-full-signoff.md) | Sign-off of run 14's baseline and cuamba top, each of placement, routing, antenna, drc, electrical and equiv in a run of its own, drc again on every window | Both tops pass placement, routing, drc (no judged marker in all 1140 windows) and equiv; antenna judges nothing (no rules in the kit); electrical fails on both at the slow corner (11 and 9 pins), the cuamba top's on data nets from the partitions, none at the trunk; drc needed a streamed GDS, which the flow did not write |
| [2026-12-23-release-plan-trials.md](2026-12-23-release-plan-trials.md) | Causes of run 14's missed bars read from the judge's sessions; a changed plan worked through on cases; two trials on the trunk's legs to uncounted synchronizers | The setup loss is in the data path after repair (13 + 1 endpoints), the tool's timing 29 ps optimistic there; the port paths stay 3.1 ps short at fast with no shared delay cell; nine faults in the plan (design review R17 to R25); neither wire trial kept |
| [2026-12-23-arrangement-b-freeze.md](2026-12-23-arrangement-b-freeze.md) | Arrangement B's partitions, floorplan, start database, stock baseline at several interface depths and noise run; no cuamba-cts run | A's parser reused; the packet buffer routes at 48% and aspect 0.58 and closes at -161.0 ps; the chip's WNS is the root reset path (-433.8 ps at depth 4), outside the window at every depth; B frozen at depth 4 with 416 failing inter-partition endpoints on five pairs; picture in 2026-12-23-arrangement-b-baseline.png |
| [2026-12-24-release-1.0.md](2026-12-24-release-1.0.md) | Release 1.0: `make full` on a fresh clone of 158adfd with an empty build folder (run 15) | Every partition, database and judged figure equal to run 14's, 18 of 22 bars; 1 h 35 min with the partitions side by side; replay equal at both stages; the routed picture the same file |
| [2026-12-24-bar-attempts.md](2026-12-24-bar-attempts.md) | Causes of release 1.0's missed bars read on run 15; register windows at the flow; setup guard (run 16), merge window (run 17), both (run 18) and the fan-out shape (run 20) | Tool pair timing 29 and 4 ps optimistic from the views' arcs; register windows stopped the flow's hold repair through the port references; run 16 meets 20 of 22 bars (4 endpoints, 191,314 um) and is kept; run 17 gives the best fast and typical WNS (418.6, 303.7 ps), 19 bars, kept on a branch; run 18 16 bars; run 20 (fan-out) raised the target, 15 bars, kept on a branch; fast and typical WNS have three attempts and stay missed |
| [2026-12-24-release-1.1.md](2026-12-24-release-1.1.md) | Release 1.1: `make full` on a fresh clone of 6d7ac15 with an empty build folder on a new machine (run 19) | Every judged figure equal to run 16's, 20 of 22 bars; replay with no difference; `make full` exits 2 on the baseline's electrical sign-off (known issue 6) |
| [2026-12-24-judge-reference-register.md](2026-12-24-judge-reference-register.md) | The judge's new port reference register on release 1.1's baseline and cuamba results | Every existing figure equal to the release's; func fast references g_parser[0] entry[0][55] (331.4 ps late) in the baseline and g_buffer[1] entry[2][55] (477.7 ps) in release 1.1, as read in scratch sessions; the pick changes partition from corner to corner |
| [2026-12-24-known-issue-histories.md](2026-12-24-known-issue-histories.md) | Histories of README known issues whose runs have no record of their own: CI time of five clean clones on 23 and 24 December | Every clone passed; 22.3 minutes unloaded at 9e39b4c, over the twenty, and 22.4 to 40.7 minutes beside other runs |
| [2026-12-24-ci-critical-path.md](2026-12-24-ci-critical-path.md) | The reduced chain's critical path read from two CI clones; the chain once on four cores with the changed Makefile | Packet buffer routing, start database and cuamba run set the 22.3 minutes; cores moved to the critical stages and the rest at nice 5; the 4-core run gave every database and judged figure of the clone; idle CI estimated at 19.0 to 20.9 minutes, not measured |
| [2026-12-24-arrangement-b-reset-and-drop.md](2026-12-24-arrangement-b-reset-and-drop.md) | B rebuilt with a reset stage in each partition and new packet buffer stages; the parser drop (24-word ingress FIFO) hardened in B's outline; baselines at depths 2 and 3 | Reset off the WNS; A's netlists unchanged; window missed (B -209.2 ps at depth 2, drop -176.0 and -203.8 ps); buffer -51.5 ps, third attempt -17.5 ps with a fast hold miss; drop parser -44.0 ps; not frozen |
| [2026-12-24-pair-queries.md](2026-12-24-pair-queries.md) | The tool's pair timing queried per ordered pair, old and new queries on run 19's routed and placed databases, two small-case tests | Nine test-mode setup slacks 4.5 to 79.8 ps higher on the routed database, every func and hold slack and the pairs sessions unchanged; both tests failed on the old query; the pair queries of a session 1.8 to 2.3 s against 9.6 to 28.4 s |
| [2026-12-24-arrangement-b-and-drop-frozen.md](2026-12-24-arrangement-b-and-drop-frozen.md) | B's buffer with a register stage at each input and hold repaired to 40 ps; the drop's 20-word FIFO with free-entry writes; depth trials; baselines at depth 2 | Buffer -23.5 ps (attempt 4), drop parser +3.8 ps (attempt 3); B -97.8 ps on 3 pairs, noise identical, drop -88.4 ps on 4 pairs; B and the drop frozen at depth 2, no cuamba-cts command run |
| [2026-12-25-arrangement-b-lane-ports.md](2026-12-25-arrangement-b-lane-ports.md) | B's lane ports gated by the synchronized reset; testbench, scheduler window and views gate; B's kinds and the drop's parser hardened again; B's start database and the stock tree | Every kind closes at T (buffer at a 40% core after GRT-0232 at 44%); ODB-0373 at the stock tree, cured by holding the root mux; tops stopped in routing |
| [2026-12-25-arrangement-b-frozen-again.md](2026-12-25-arrangement-b-frozen-again.md) | rst_n taken off the parser's FIFO push; B's parser with the free-entry write; the drop's parser; B's and the drop's baselines and noise runs; sign-off of the rebuilt parsers and of both baselines | Parser -28.0 ps, then +19.6 ps; baselines -87.6 and -88.6 ps, noise runs equal; B frozen again |
