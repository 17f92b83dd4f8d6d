# Release 1.1: `make full` from a clean checkout

Release 1.1 is commit 6d7ac15. It carries the setup guard, the recovery
ceiling and the timing sessions with the tree built (run 16, in "The three
missed bars of release 1.0"). Its figures come from one `make full` on a
fresh clone of that commit with an empty build folder, on a new machine
whose build cache was empty, so every partition, view, database and judge
report below was made in this run. The virtual environment was made as the
README says (section 2), and the run was timed with `/usr/bin/time -v`.
This is run 19.

## Run times

The run started at 02:56:51 UTC on 24 December and took 1 h 44 min 45 s.
The machine was shared: a `.ci/run` of the same commit ran beside the
partitions, and a trial build of the tool, its routing and its judge ran
beside the top-level runs. Each time below is the stage's own stamp.

| Step | Time |
|---|---|
| Partitions side by side (3 cores each): hdr_parser, out_sched, pkt_buffer | 36.3, 39.7 and 57.2 min |
| Start database (synthesis, floorplan, placement) | 9.1 min |
| Baseline / noise run (tree, routing, final report) | 25.9 / 26.0 min |
| cuamba run: tool build | 818 s |
| cuamba run: tree step, routing, final report | 24 s, 12.1 min, 102 s |
| cuamba run: tool refine | 78 s |
| cuamba run: final report on the refined database | 105 s |
| Judge, three runs side by side (3 cores) | 269 to 279 s |

The tool's own time, rerouting excluded, is 896 s (build 818 s, refine
78 s) against the bar of 1200 s. The `.ci/run` beside the partitions, on
a clean clone of 6d7ac15, passed in 34 minutes: 763 + 10 tests passed
with 1 strict expected failure, the chain's 32 passed with 2 strict
expected failures, 16570 testbench checks passed and 4 planted faults were
caught.

## Figures

The judge's comparison (build/top/full/judge/compare.txt) equals run 16's
in every figure: 20 of 22 bars met.

```
inter-partition setup failing endpoints               26             -             4  <= 13                 met
top-level cell area (um2)                        355.038             -        316.94  <= 362.1384           met
wire length (um)                                  194625             0        191314  <= 194625             met
setup WNS, slow (ps)                            -50.1643             0      -15.9261  >= -50.1643           met
setup WNS, fast (ps)                              426.06             0       400.554  >= 426.06             missed
setup WNS, typical (ps)                          306.122             0       282.367  >= 306.122            missed

20 of 22 bars met
```

The baseline and noise run equal run 15's, so the partitions and start
database came out as before, and every noise band is zero. The tool's
build gave run 16's trunk (19 buffers, 16 delay cells, 2,490.5 um of
wire), with targets of 820.3 ps slow and 451.6 ps fast at the place stage.
The failing-endpoint and wire bars are met from a clean checkout, as in
run 16 on run 15's inputs. Both depend on the flow's repair of the data
paths after the trunk, which the tool does not steer; two runs of the same
inputs gave the same figures.

Both stages of the change list replayed onto fresh databases with equal
digests (`make replay`, build/top/full/replay/summary.txt):

```
stage place: replayed 12789-4832-4012d13d-464b2951, reference 12789-4832-4012d13d-464b2951, 2 s
stage final: replayed 213778-4925-da864850-4b2af19f, reference 213778-4925-da864850-4b2af19f, 14 s
```

The picture of the routed cuamba top from this run is committed as
runs/2026-12-24-release-1.1-cuamba-routed.png, in place of release 1.0's.

## Exit status

`make full` exits with status 2, because its last step, the baseline's
sign-off, fails electrical as known issue 6 says (11 pins over the 320 ps
slew limit at SS, worst u_rootmux/mux/B2 at 404.9 ps). Placement, routing
and equivalence pass there. Every step before it ended with status 0, and
the judge's comparison exits 1 on the two missed bars, which the target
accepts.

## Sign-off of both tops

`make release_signoff VARIANT=full` ran after `make full` in the same
clone (04:41 to 05:32 UTC), each check in a folder of its own:

| Check | Baseline | cuamba |
|---|---|---|
| placement | pass | pass |
| routing | pass | pass |
| antenna | not applicable (no antenna rules in the kit) | not applicable |
| drc (228 of 1140 windows) | pass, 1147 s | pass, 962 s |
| electrical | fail: 11 pins over 320 ps at SS, 3 at TT and FF (worst u_rootmux/mux/B2, 404.9 ps) | fail: 4 pins at SS (worst place3491/A, 379.0 ps) |
| equiv | pass | pass |

The four pins over the limit in the cuamba top are inputs of the flow's
placement buffers place3491, place3315, place3321 and place3331, none a
trunk cell (known issue 6). The nets they sit on were not traced in this
run.
