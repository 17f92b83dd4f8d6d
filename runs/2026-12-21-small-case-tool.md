# The tool on the small case

The small case (tests/cases/small, six partitions of two masters on a
260 x 200 um die, one copy mirrored about y and two about x, a root mux, a
divider and a bypass mux) was built with `cuamba-cts build --config
tests/cases/small/cuamba.toml`, routed with the flow stand-in
(`build.py --route`) and refined with `cuamba-cts refine`. The bound is
12 ps (3% of 400 ps).

## First real build, and the fixes that followed

The first build against real OpenROAD sessions crashed in a timing session.
Once it ran, the predicted arrivals were 31 to 117 ps from the timed ones,
and skew after six refine rounds was still 17.4 ps in func at the slow
corner. The causes, each fixed at commit 86656a0:

| Cause | Error | Fix |
|---|---|---|
| Wire capacitance 0.16 to 0.18 fF/um against 0.092 extracted with double spacing | 10 to 13 ps a stage | R and C from a probe wire drawn with the trunk rule |
| Every cell assumed to see the 60 ps target slew, against 15 to 40 ps | 10 to 14 ps a delay cell | Slews carried stage by stage |
| A delay cell driving a partition pin, 150 to 160 ps slew | about 30 ps of latency | Chains over the target slew at a partition pin refused |
| Inverter between divider and bypass mux left out | 87 ps on the divided leaf | Divider path timed on the placed database |
| Derated latency tables added to underated trunk delays | a few ps per leaf | Derate taken out of the tables |
| Double-width rule not legal on M6 and M7, repaired on M3 | 60 to 90 um off the trunk layers | Widest legal width with double spacing |

## Skew by mode and corner (ps)

| Run | func slow | func fast | test slow | test fast |
|---|---|---|---|---|
| First build, before refine, then after 6 rounds | 92.7, 17.4 | 31.0, 12.2 | 116.6, 7.4 | 38.8, 21.3 |
| Commit 86656a0, stage place after refine | 10.0 | 4.9 | 10.9 | 9.3 |
| Commit 86656a0, stage final after the flow's route | 13.2 | 3.3 | 11.3 | 8.4 |
| Commit c59016d, stage place after refine | 5.3 | 3.7 | 5.3 | 3.7 |

At commit 86656a0 the flow's route moved func at the slow corner from 10.0
to 15.1 ps, mostly because the divided leg became really routed, and the
final rounds swung between 13.2 and 19.5 ps. The final stage was not judged
again at commit c59016d beyond the tool tests.

## Hold

At commit 86656a0 a refine round resized two trunk cells and took the hold
slack from u_a3 to u_b0 (func, slow) from +28.6 to -2.8 ps; the prediction
was +23.0 ps against +31.5 timed. Since c59016d every round is checked again
on its timing and undone if it creates or worsens a hold violation. The
undo path ran only against recorded timing, not in a live session, because
no round of the last build broke hold.

## Stage final in later runs

The refine step on the stand-in's routed database went on missing the
tool's own bars while the build met them (11.7 ps of func slow skew
against the 12 ps bound). In the CI run of commit e483023 refine read
24.2 ps func slow, 15.5 ps test slow and one inter-partition hold
violation (u_a3 to u_b0) in test mode; the runs of commits e1b682c to
5eae59c read 24.2 to 31.7 ps. That run's timing rounds show two causes.
The stand-in's routing made the u_a3 to u_b0 data path about 15 ps faster
than the place stage's estimate, so test slow hold went from +2.0 to
-10.5 ps with the clock pins almost unchanged, and the divided branch
(u_bypass/A1) came out 20 ps earlier at func slow, as on the reduced chip.
The first final round delayed the divided branch and took the skew from
32.7 to 24.2 ps, and every further round was undone because it worsened
u_a3 to u_b0 hold. The stand-in routes without the hold repair that the
flow runs after the tree, and the figure differed between runs with 3 and
4 routing threads. The tests accept the exit status 1 that this gives.

At commit 3fa4cf3, on 3 routing threads, the commands of the user guide
gave a build at 11.2 ps (func slow) and a refine at 25.1 ps func slow and
13.0 ps test slow, with u_a3 to u_b0 hold violated in test mode at both
corners. The first try of its final round, a resize of cuamba_buf_15, was
undone on that path (test slow hold -6.8 to -7.9 ps). The second try moved
cuamba_dly_11 by 3 um as a detour stage of 5.9 um and was kept, and refine
stopped there with u_b0 given the reason hold_limit.

## Stage final with the stand-in's hold repair

Commit 03cfbb9 gave the stand-in the hold repair after the tree that the
top flow runs (flow/top/cts_post.tcl, with the margins of
flow/top/config.mk). Refine on its routed database then met the tool's own
bars with exit status 0: func slow skew 11.2 ps against the 12 ps bound
(25.1 ps before), 0.8 ps to spare at build and at refine, and worst
inter-partition hold +22.3 ps. The tests now assert exit status 0 where
they had accepted 1.

The repair estimates the routed trunk from placement, as the flow's does.
It read u_a3 to u_b0 hold at -72.9 ps where the trunk's own parasitics
give a clock about 180 ps earlier at u_b0/clk, so it inserted six hold
buffers. Whether the flow over-repairs hold the same way at full size was
not checked.

## Run time

A build of the small case takes about 4 to 5.5 minutes on three threads, of
which realize (mostly detailed routing) takes about 70 s and the tree about
50 to 65 s. On the 1170 x 900 um spread variant the trunk's first detailed
route pass took 2 min 54 s and its first repair pass had not ended after 30
minutes (137 violations, 6.7 GB), so the run was stopped.
