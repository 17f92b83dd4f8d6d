# Release 1.0: `make full` from a clean checkout

Release 1.0 is commit 158adfd. Its figures come from one `make full` on a
fresh clone of that commit with an empty build folder, on a machine whose
build cache had been lost, so every partition, view, database and judge
report below was made in this run. The virtual environment was made as the
README says (section 2), and the run was timed with `/usr/bin/time -v`.
This is run 15.

## Run times

The run started at 22:47:52 UTC on 23 December and ended at 00:22:32,
1 h 34 min 40 s in all. The machine was shared: two of arrangement B's
partitions (3 cores each) ran beside the partitions, and a `.ci/run` of the
same commit, two builds of the tool on the start database and B's start
database ran beside the top-level runs (load averages up to 33 on 15
cores). Each time below is the stage's own stamp.

| Step | Time |
|---|---|
| Partitions side by side (3 cores each): hdr_parser, out_sched, pkt_buffer | 28.0, 29.9 and 45.5 min |
| Start database (synthesis, floorplan, placement) | 8.9 min |
| Baseline / noise run (tree, routing, final report) | 32.6 / 32.9 min |
| cuamba run: tool build | 622 s |
| cuamba run: tree step, routing, final report | 34 s, 16.9 min, 109 s |
| cuamba run: tool refine | 146 s |
| cuamba run: final report on the refined database | 88 s |
| Judge, three runs side by side (6 sessions each on 3 cores) | 235 to 243 s |
| Pictures, replay (place 4 s, final 45 s), freeze check, baseline sign-off | 2.7 min |

The tool's own time, rerouting excluded, is 768 s (build 622 s, refine
146 s) against the bar of 1200 s. On the same inputs on a lighter machine,
run 14 took 340 s, so most of the difference is load.

## Figures

The partitions came out as before: hdr_parser 12,779 cells at +6.65 /
+170.94 ps setup, out_sched 13,480 cells at +133.23 / +201.04 ps, and
pkt_buffer 16,822 cells at -34.91 / +76.92 ps (known issue 5). The judge's
comparison (build/top/full/judge/compare.txt) is the same as run 14's in
every figure, and the picture of the routed cuamba top is the same file,
byte for byte. It was committed as runs/2026-12-24-release-1.0-cuamba-routed.png and has since been replaced by release 1.1's picture (runs/2026-12-24-release-1.1-cuamba-routed.png).

```
inter-partition setup failing endpoints               26             -            14  <= 13                 missed
top-level cell area (um2)                        355.038             -       339.014  <= 362.1384           met
wire length (um)                                  194625             0        194838  <= 194625             missed
setup WNS, slow (ps)                            -50.1643             0      -35.6968  >= -50.1643           met
setup WNS, fast (ps)                              426.06             0       408.256  >= 426.06             missed
setup WNS, typical (ps)                          306.122             0       290.091  >= 306.122            missed

18 of 22 bars met
```

The failing endpoints lie on the same pairs as in run 14: 13 on
g_parser[1] to g_buffer[0] and one on g_parser[3] to g_buffer[1]. The noise
run equals the baseline, so every noise band is zero.

Both stages of the change list replayed onto fresh databases with equal
digests (`make replay`, build/top/full/replay/summary.txt):

```
stage place: replayed 12788-4831-567ca0ff-7b610142, reference 12788-4831-567ca0ff-7b610142, 2 s
stage final: replayed 214070-5083-01fc8b88-5a6acfc4, reference 214070-5083-01fc8b88-5a6acfc4, 15 s
```

## Exit status

`make full` exits with status 2, because its last step, the baseline's
sign-off, fails electrical as known issue 6 says (11 pins over the 320 ps
slew limit at SS, worst u_rootmux/mux/B2 at 404.9 ps). Placement and
routing pass there. Every step before it ended with status 0, and the
judge's comparison exits 1 on the four missed bars, which the target
accepts.

## Sign-off of both tops

`make release_signoff VARIANT=full` ran after `make full` in the same
clone (42 min, 00:24 to 01:07 UTC), each check in a folder of its own.
Its results are those of run 14 (runs/2026-12-23-full-signoff.md):

| Check | Baseline | cuamba |
|---|---|---|
| placement | pass | pass |
| routing | pass | pass |
| antenna | not applicable (no antenna rules in the kit) | not applicable |
| drc (sampled windows) | pass, 936 s | pass, 989 s |
| electrical | fail: 11 pins over 320 ps at SS, 3 at TT and FF (worst u_rootmux/mux/B2, 404.9 ps) | fail: 9 pins at SS, 1 at TT (worst place3493/A, 395.9 ps) |
| equiv | pass | pass |

Every pin over the limit in the cuamba top is an input of a placement
buffer on a data net, none on the trunk (known issue 6).

## Not done in this run

The IR-drop analysis (`make ir_drop`) was not run on the release's
databases.
