# The tool on the frozen depth-3 chip

These runs put the tool on the frozen start database (T = 1200 ps,
IFACE_DEPTH = 3, build/top/full_d3/start) and judged each result flat
against the stock baseline of the same database, with

    CUAMBA_THREADS=N make -f flow/chip.mk VARIANT=full TOP_CORES=N IFACE_DEPTH=3 judge_cuamba
    make -f flow/chip.mk VARIANT=full TOP_CORES=6 IFACE_DEPTH=3 judge_noise
    python3 flow/judge/judge.py compare BASELINE NOISE CANDIDATE

Each cuamba run overwrites build/top/full_d3/cuamba; the judge reports of
run 2 were kept aside before run 3 started.

## Noise run

The noise run (detailed-router seed 7, 41 minutes of routing) came out
identical to the baseline in every judged figure at depth 3 too, so every
noise band is zero (known issue 3). The two routed databases were
byte-identical: the detailed router reached no violation in its fourth
iteration, and the seed (-or_seed 7) changed none of its work.

## Run 2: the tool at commit 0f5aa88

The first depth-3 run of the session, with the trunk's routing on 12
threads. Its build took 668 s and the refine round on the routed database
167 s, 13.9 minutes in all. The trunk's first detailed-route repair pass took
4 min 50 s on 12 threads against 16 min 18 s on 3 in the stopped run before
it.

```
Figure                                          Baseline    Noise band     Candidate  Bar                   Result
leaf skew, func slow (ps)                        619.872             -        18.816  <= 36                 met
leaf skew, func fast (ps)                        299.192             -        33.829  <= 36                 met
leaf skew, test slow (ps)                        631.464             -        25.854  <= 36                 met
leaf skew, test fast (ps)                        318.695             -         27.72  <= 36                 met
trunk electrical violations                            0             -             0  0                     met
inter-partition hold violations                       52             -             0  0 (+0 listed)         met
inter-partition setup failing endpoints               66             -            39  <= 33                 missed
top-level cell area (um2)                        324.172             -       324.565  <= 330.6551           met
wire length (um)                                  188231             0        185370  <= 188231             met
power, typical (W)                             0.0439528             0     0.0438359  <= 0.0439528          met
setup WNS, slow (ps)                            -105.371             0       -144.08  >= -105.371           missed
setup TNS, slow (ps)                            -19728.3             0      -3622.16  >= -19728.3           met
hold WNS, slow (ps)                             -353.966             0       25.2899  >= -353.966           met
setup WNS, fast (ps)                             377.101             0       423.758  >= 377.101            met
hold WNS, fast (ps)                             -181.483             0       15.4615  >= -181.483           met
setup WNS, typical (ps)                          248.882             0       240.752  >= 248.882            missed
19 of 22 bars met
```

All 39 failing endpoints lie on g_parser[1] to g_buffer[0] (44 in the
baseline, with 22 more on g_parser[3] to g_buffer[1]). On the worst of them
that both runs share, `report_checks -format full_clock_expanded` gave:

| Part of the path | Baseline | cuamba |
|---|---|---|
| Launch clock at the register | 582.4 ps | 768.7 ps |
| Capture clock, with reconvergence pessimism removed | 530.8 ps | 709.9 ps |
| Capture less launch | -51.6 ps | -58.8 ps |
| Data path | 1173.1 ps | 1188.8 ps |
| Library setup time | 14.7 ps | 1.8 ps |
| Slack | -39.3 ps | -49.4 ps |

The trunk costs this path 7 ps: g_buffer[0] arrived 7 ps before
g_parser[1] (764 against 771 ps of mean late arrival), and the baseline's
tree had it 1.7 ps after. The rest is the data path through the top-level
interface stage, which the flow repairs differently around each tree.

Reading the tool's timing files showed why the refine rounds had not moved
g_buffer[0]: the inter-partition path lists were empty, in run 2 and in the
depth-2 run before it. The sessions looked the launch instance up by
OpenSTA's name (g_parser[1].u_parser) in a table of database names
(g_parser\[1\].u_parser), so every pair with a bracketed name was dropped,
and setup recovery and the hold check of every round saw no path. Commit
818ffcb fixed the lookup (tests/tool/test_escaped_names.py). With the paths
read, setup recovery still found no move, because it tried only a delay cell
at a leaf's pin, and the smallest one adds 121 ps at the slow corner when it
drives a partition's clock pin (commit d053f8b).

The depth-2 figures of runs/2026-12-21-full-swchip.md were made before
818ffcb, so their refine rounds checked neither setup nor hold between
partitions either. The README listed the dropped paths as a known issue
until the fix, which closed it.

## Run 3: the tool at commit d053f8b

This run added the setup-aware topology: the clustering distance is the merge
cost, and the merge cost counts derate on clock path that critical partition
pairs do not share, weighted by an ideal-clock timing of the placed database.
Its build took 1038 s with 8 threads while the noise run, a partition run and
CI shared the machine. Setup recovery placed and sized a buffer at
g_buffer[0] in rounds 4 to 6, which moved g_buffer[0] from 21 ps before
g_parser[1] to 9.7 ps after it in the tool's own timing.

The flow's routing then stopped with "Design has unrouted nets". The nets
were cuamba_net_34 and cuamba_net_37, made by two refine inserts at
cuamba_buf_16/A, which the legalizer placed abutting each other and the pin:
the flow's detailed router, held to M6 and M7 for clock nets, left both
unrouted with zero violations. The same check also showed that the clustering
had merged the bypass mux's test input with ordinary partitions, so test-leg
buffers also served functional paths (test_finding7_test_leg_only failed in
CI), and that setup recovery, which raised the worst slack alone, had left
g_buffer[1] 17.5 ps behind g_parser[3]. Commit b6b08ea joins the test leg at
the top of the tree, counts every failing pair in setup recovery, and places
an inserted cell 3 um up the net from its pin.

A trial that clustered top-level registers apart from the partitions, so
that the reset synchronizers could not join g_buffer's subtree, put the
small case's divided leaf 81.7 ps off its target and was dropped.

## Run 4: the tool at commit b6b08ea

Build 468 s and refine 109 s on 12 threads, 9.6 minutes in all. The flow
routed the trunk with no unrouted net.

```
Figure                                          Baseline    Noise band     Candidate  Bar                   Result
leaf skew, func slow (ps)                        619.872             -        26.071  <= 36                 met
leaf skew, func fast (ps)                        299.192             -        24.745  <= 36                 met
leaf skew, test slow (ps)                        631.464             -        15.582  <= 36                 met
leaf skew, test fast (ps)                        318.695             -        18.197  <= 36                 met
trunk electrical violations                            0             -             0  0                     met
inter-partition hold violations                       52             -             0  0 (+0 listed)         met
inter-partition setup failing endpoints               66             -            58  <= 33                 missed
top-level cell area (um2)                        324.172             -       318.092  <= 330.6551           met
wire length (um)                                  188231             0        185611  <= 188231             met
power, typical (W)                             0.0439528             0     0.0438514  <= 0.0439528          met
setup WNS, slow (ps)                            -105.371             0      -122.945  >= -105.371           missed
setup TNS, slow (ps)                            -19728.3             0      -2588.49  >= -19728.3           met
setup WNS, typical (ps)                          248.882             0        251.36  >= 248.882            met
20 of 22 bars met
```

g_buffer[0] now arrives 13 ps after g_parser[1] in mean late arrival (947
against 934 ps), yet 52 endpoints of that pair fail, against 39 in run 2.
On the same worst path as above the capture clock still lay 57.7 ps behind
the launch with reconvergence pessimism removed (54.7 ps of it, against
57.6 ps in run 2): the two partitions shared too little of the trunk for the
derate, and the data path took 1180.0 ps. The reset synchronizers had joined
g_buffer's subtree, and g_parser[1] sat in the parsers' subtree, so the
critical pair met only near the top.

A picture of run 4's trunk over the placed top level, drawn from
tool/trunk.odb by `make -f flow/chip.mk VARIANT=full IFACE_DEPTH=3
top_picture` (flow/picture), was kept here until run 12's replaced it
(runs/2026-12-23-divided-clock-latency.md).

## Run 5: the tool at commit 806d1fb

The pair g_parser[1] to g_buffer[0], 113 ps short before the trunk, was
merged as siblings before the clustering. In the planner the two partitions
then shared all but 139 ps of trunk, and g_parser[3] with g_buffer[1]
paired the same way. The trunk grew to 31 buffers, 18 delay cells and
3460 um of wire (1449 um of it detour), and the build took 790 s with 12
threads while the small case's tool tests ran beside it, with skew 26.6 ps
at the slow corner.

The flow's detailed routing stopped with "DRT-0206 checkConnectivity error"
on cuamba_net_31, the output net of cuamba_buf_24, a detour stage on the
divider's branch near the die's top edge, so this attempt gave no judged
figure. The same topology put the small case's divided leaf 43.3 ps early
against its 12 ps bound (tests/tool/test_build.py), so commit ee7ea7c
reverted it. Commit 731c64e also undoes a refine round whose own rerouting
takes a trunk net off the trunk layers, which the small case had shown with
this topology.

## Outcome

The bar on failing inter-partition endpoints (at most 33) was missed in
three attempts: 39 (run 2), 58 (run 4) and no figure (run 5). The tool at
the head of main has run 4's topology and refine. Every other bar of the
judge is met by run 4 except slow-corner setup WNS (-122.9 against
-105.4 ps).

## Sign-off

`make -f flow/chip.mk VARIANT=full IFACE_DEPTH=3 top_signoff` on the
baseline, and the same `signoff run --only placement,routing,electrical,equiv`
with `-D top=full_d3 -D run=cuamba_final` (a link to cuamba/final, run 4's
final top) into build/top/full_d3/signoff_cuamba:

| Check | Baseline | cuamba, run 4 |
|---|---|---|
| equiv | pass | pass |
| placement | pass | pass |
| routing | pass | pass |
| electrical | fail, slew at SS: 6 pins, worst channel_rep2847/A 0.3945 ns (limit 0.32) | fail, slew at SS: 1 pin, place2762/Y 0.3228 ns |

Both pins over the limit drive top-level data nets.
