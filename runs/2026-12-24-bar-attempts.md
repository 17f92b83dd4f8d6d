# The three missed bars of release 1.0: causes read on run 15, and attempts

Run 15 (release 1.0, runs/2026-12-24-release-1.0.md) misses four of the
22 bars: failing inter-partition setup endpoints (14 against at most 13),
wire length (194,838 against 194,625 um) and setup WNS at the fast and
typical corners (408.3 and 290.1 against 426.1 and 306.1 ps). This record
holds what was read on run 15's databases and the judge's sessions, and
the attempts that followed. Every session named here ran on copies, in
scratch folders, of run 15's inputs.

## Failing endpoints: the tool's pair timing against the flat judge

The judge's func-slow job was run again with path reports through both
partitions (OpenSTA 3.1.0, the same 14 failing endpoints and WNS of
-35.6968 ps), and the tool's final-stage timing session was rebuilt from
its session file (the same -6.635 and +4.181 ps on the two failing pairs).
Both time the same trunk cells, top data path and clock pessimism removal
(71.70 ps). The worst endpoint of each pair splits as below, in ps; the
difference is the tool's slack less the judge's, so a positive one is the
tool's optimism.

| Part | g_parser[1] to g_buffer[0], judge / tool / difference | g_parser[3] to g_buffer[1], difference |
|---|---|---|
| Launch clock on the top | 677.96 / 678.64 / -0.68 | -0.68 |
| Launch partition, clock pin to output port | 725.82 / 747.35 / -21.53 | -20.62 |
| Top data path | 440.74 / 437.25 / +3.49 | +2.71 |
| Capture clock on the top | 552.25 / 554.03 / +1.78 | +1.78 |
| Capture partition, clock less data | -15.13 / +30.88 / +46.00 | +21.04 |
| Total slack | -35.70 / -6.64 / +29.06 | +4.22 |

The parts were traced with sessions of each partition alone, loaded as the
views are written:

1. The timing models' setup arcs are check arcs, which the tool's
   `set_timing_derate -early/-late` does not reach, while the judge derates
   the capture partition's internal data late and its internal clock early
   (19.8 and 18.4 ps).
2. The setup arcs are scalar, written at 0 ps data slew. The capture port
   sees 160 ps of slew on the first pair and 51 ps on the second, where
   the first input buffer is 40.3 and 17.1 ps slower. This term makes the
   difference between the two pairs.
3. The clock arcs are written at the views' 60 ps clock slew; the packet
   buffers' clock pins see 124 ps, so the flat capture is 14.5 ps later
   (the tool pessimistic).
4. The clock-to-output arcs include the partition constraints' 5 fF output
   load on top of the top's own load, 16 to 17 ps of launch pessimism.
5. A remainder of 4 to 7 ps each way was not traced.

Terms 1, 3 and 4 can be computed from the tool's inputs (derate, latency
table, configuration). Term 2 cannot, since the arc is scalar and the
tool does not know the port's first cell; without it, the other three
terms make both pairs more optimistic, not less (estimated +42.3 and
+19.3 ps). The views, which would have to carry slew-indexed check arcs
and no output load, are frozen files.

The same sessions showed a fault of the tool: its timing sessions read the
mode's constraints without `::clock_tree_built`, so func.sdc does not
create clk_div2, and no func-mode path into or out of the scheduler is
timed by the tool. The judge's only other pair below +40 ps,
g_buffer[0] to u_sched (+39.0 ps), is one of them; with the flag set in a
scratch copy, the tool read it at +84.9 ps.

## Fast and typical setup WNS: what sets the trunk's target

The unchanged tool's build on run 15's start database gave the same change
list as run 15, byte for byte (target 826.7 ps slow, 445.3 ps fast, 581.8
ps typical timed on the same trunk). No leaf sits at its floor, the
fastest evenly repeated wire from the root driver plus the cells the leaf
cannot avoid plus its latency:

| Leaf | Distance (um) | Floor, slow / fast / typical (ps) | Leaf arrival in the build (ps) |
|---|---|---|---|
| g_buffer[0] | 83 | 237 / 153 / 184 | 827 / 445 / 582 |
| g_buffer[1] | 197 | 287 / 186 / 223 | 827 / 445 / 582 |
| g_parser[0] | 187 | 248 / 152 / 187 | 800 / 428 / 562 |
| g_parser[1] | 214 | 256 / 159 / 194 | 799 / 428 / 562 |
| g_parser[2] | 299 | 295 / 183 / 224 | 800 / 428 / 562 |
| g_parser[3] | 325 | 303 / 190 / 231 | 799 / 428 / 562 |
| u_sched, func, through the divider | 159 | 480 / 248 / 334 | 799 / 422 / 557 |
| u_sched, test, through the bypass leg | 148 | 339 / 184 / 242 | 812 / 421 / 561 |

The stock tree of run 15's baseline clocks the scheduler at 1094.9 ps and
the other partitions at 550.5 to 584.9 ps (judged leaf arrival, func,
slow).

Every branch is padded: four delay cells above all six partitions, a
231 um detour and a delay cell on the divider's leg, and five delay cells
on the test leg. Padding adds delay with a slow-to-fast ratio between 1.0
(wire) and 2.39 (delay cells), so the least target reachable at both
corners is about 480 / 256 ps with 26 ps of skew spent and 512 / 280 ps
with none. Flat sessions built from the judge's script on run 15's cuamba
top gave 0.14 ps of port-path slack for each ps of shared insertion delay
(each trunk stage's late delay exceeds its early one by 13 to 19%, where
the derates alone give 10.5%), and reproduced 408.26 to 422.97 ps fast
and 290.09 to 311.12 ps typical with the four shared delay cells zeroed.
The tool also times the divider's clock-to-mux delay on the placed
database, where the root net is still unbuffered: 47 ps slow and 15 ps
fast too long against the built trunk. Moving the divider and the bypass
mux next to the root driver would raise the divided floor to
515 / 263 / 357 ps, since they already lie near the straight path to the
scheduler.

A plan that aims the trunk at the least target was written from these
figures and reviewed by one reviewer who read only the requirements and
the plan (design review, section 3).

## Wire length, attempt 3: top-level registers hung inside timed windows

The two earlier attempts on the wire bar were measured at the build on run
14's start database (runs/2026-12-23-release-plan-trials.md): register
merges chosen by wire plus area gave the same trunk, and register subtrees
hung unbalanced saved 58 um of trunk wire with a target 37.4 ps later. The
third gives each top-level register a window for its offset from the
target, from its own setup and hold paths timed with ideal clocks in every
mode at both corners, less a margin of the skew bound, and hangs a
register subtree anywhere inside it where that is cheaper than balancing,
while the counted side and every merge above it stay as the balanced merge
built them (design review R21). On run 15's start database the build gave:

| Figure | Run 15 | Windows |
|---|---|---|
| Trunk wire / detour (um) | 2,490.5 / 885.3 | 2,134.1 / 530.0 |
| Buffers / delay cells | 18 / 16 | 18 / 12 |
| Target, slow / fast (ps) | 826.7 / 445.3 | 824.0 / 444.8 |
| Skew func, slow / fast (ps) | 27.8 / 23.9 | 23.2 / 21.3 |
| Root synchronizer offset, slow / fast (ps) | -64.9 / -41.1 | -301.1 / -174.0 |
| Scheduler synchronizer (rst_n) offset, slow / fast (ps) | -19.9 / -30.4 | -187.8 / -115.1 |

The windows cut 356 um of trunk wire at the build, the best of the three
attempts. The flow then stopped in its hold repair after the tree: 530
endpoints with hold violations, 2,567 hold buffers inserted and RSZ-0060 (buffer
limit reached) with the worst at -147.9 ps, all on input ports into the
parsers. The constraints reference the port delays to the register nearest
the mean clock arrival, and in the flow's sessions, where the partitions
are timing models, only the top-level registers count. An OpenROAD session
on both trunk databases (fast corner, placement parasitics, func.sdc after
the tree) chose u_root_rstsync's first flop as the reference in both, and
the mean arrival fell from 645.5 ps to 462.7 ps, which moves every input
port's launch 183 ps earlier. The windows were timed with ideal clocks, so
they could not see that a register's own arrival sets the ports'
constraints. The run was not judged, and the change stays on the branch
trial/register-windows. On the small case it also made one tool test fail:
the tool's pair timing keeps the worst path into each partition input pin,
so the early synchronizer's hold path there hid the pair u_a3 to u_b0's hold
slack. Queries per ordered pair (from the launching partition's clock pin
to the capturing partition's inputs, first paths only) mended it on the
branch. On run 15's routed database they gave the same pairs and the same
func and hold slacks, and five test-mode setup slacks 13.0 to 76.5 ps
higher, which the old query had read from later paths without clock
pessimism removal. They are not on main (README known issue 28).

The wire bar has now had three attempts, and stays missed at run 15's
194,838 um. Its cause is the trunk's detour wire to leaves that the skew
does not count, whose arrival the port constraints still depend on.

## Failing endpoints: setup guard and recovery ceiling (run 16)

Three changes were made to the tool from the causes above (design review
R19, R20):

- The timing sessions of the built trunk read the constraints with
  `::clock_tree_built` set, as the flow does after its tree, so clk_div2
  exists and the scheduler's func-mode pairs are timed.
- A configuration value, `balance.setup_guard_ps` (G), makes setup
  recovery count a pair as failing below +G ps. The full chip's
  configuration sets 30 ps, above the 29.1 ps of optimism measured on the
  first pair.
- A recovery move may raise a mode's predicted skew to the bound less
  2 ps (or its skew before, where higher) instead of the bound less 10 ps,
  and a recovery round whose timing ends above that ceiling is undone.

At the build on run 15's start database, the first change alone kept
rounds 1 to 3 as in run 15 and then acted on the newly timed
g_buffer[0] to u_sched pair (-106 ps before repair). With all three, the
place stage resized and inserted other trunk cells (six rounds) and read
the two failing pairs 8.6 and 9.1 ps better than run 15's place stage.
Refine on run 15's own routed database made no recovery move: func slow
had 2.45 ps of room under the ceiling, and the smallest move that shifts
the packet buffers alone would have added 12.3 ps.

The full run (run 16: `make cuamba judge_cuamba` at commit 77316bb on run
15's partitions and start database, judged against run 15's baseline and
noise run) gave:

| Figure | Run 15 | Run 16 | Bar |
|---|---|---|---|
| Inter-partition setup failing endpoints | 14 | 4 (all g_parser[1] to g_buffer[0]) | <= 13, met |
| Wire length (um) | 194,838 | 191,314 | <= 194,625, met |
| Setup WNS / TNS, slow (ps) | -35.7 / -242.2 | -15.9 / -60.9 | met |
| Setup WNS, fast (ps) | 408.3 | 400.6 | >= 426.1, missed |
| Setup WNS, typical (ps) | 290.1 | 282.4 | >= 306.1, missed |
| Leaf skew func slow / fast, test slow / fast (ps) | 31.9 / 18.6 / 27.7 / 27.9 | 24.7 / 29.4 / 24.7 / 34.0 | <= 36, met |
| Top-level cell area (um2) | 339.0 | 316.9 | met |
| Tool run time (s) | 768 | 877 (build 803, refine 74) | < 1200, met |

20 of the 22 bars are met. The trunk's own wire is the same as run 15's
(2,490.5 um at the build); the wire bar is met because the flow's repair
after the trunk left 3,524 um less data wire (188,918 against 192,442 um)
and 158 fewer top-level nets, from a trunk whose arrivals differ, which the
tool does not steer. The same holds for part of the failing-endpoint gain:
the flow's repair of the data paths is not the tool's, and one run shows
no spread. Both stages of run 16's change list replayed with no
difference (`make replay`). The fast and typical WNS are 7.7 ps worse than
run 15's, and the test fast skew (34.0 ps) is 2 ps from the bound.

## Fast and typical setup WNS: the trunk built toward its least target (run 17)

The unchanged build pads because the two-corner merge at the divider's
leg must agree exactly at both corners, while the leg's slow-to-fast ratio
(2.0) lies outside what the partitions' branches (1.6 to 1.8) can match
with cells, so the partitions took four delay cells (184 / 89 ps) and the
divider's leg a 196 um detour. A blocked merge driver also took the
nearest free site on the far side of a partition, 70 um of wire doubling
back. The change (specification sections 5.3 and 5.4): a merge that pads
is solved again at wider tolerances up to a window of the bound less 12 ps
(10 for recovery, 2 for the delay model), and the solution with the least
latest fast-corner delay is kept while the counted leaves stay within the
window in every mode; a blocked merge driver takes the site that best
keeps its branch lengths. Timing the divider's path with the trunk's
nominal slew, also planned, made the small case's divided leaf 20 ps late
and was taken out. Nothing is moved; the review's findings are covered in
the design review, section 3.

At the build, the target fell from 826.7 / 445.3 ps (slow / fast) to
692.2 / 378.1 ps and the typical one from 581.8 to 489.5 ps, with 1,990.1
um of trunk wire against 2,490.5. The full run (run 17, commit 8ddfbc2,
on run 15's partitions and start database) gave:

| Figure | Run 15 | Run 17 | Bar |
|---|---|---|---|
| Setup WNS, fast (ps) | 408.3 | 418.6 | >= 426.1, missed |
| Setup WNS, typical (ps) | 290.1 | 303.7 | >= 306.1, missed |
| Inter-partition setup failing endpoints | 14 | 13 (7 and 6 on the two pairs) | <= 13, met |
| Wire length (um) | 194,838 | 194,754 | <= 194,625, missed |
| Setup WNS, slow (ps) | -35.7 | -32.9 | met |
| Leaf skew func slow / fast, test slow / fast (ps) | 31.9 / 18.6 / 27.7 / 27.9 | 26.3 / 34.3 / 35.3 / 21.6 | <= 36, met |
| Tool run time (s) | 768 | 721 (build 661, refine 60) | < 1200, met |

19 of the 22 bars are met. The lower target won back 10.3 ps at fast and
13.6 ps at typical, short of the 17.8 and 16.0 ps needed; the target is
still 212 / 122 ps above the least reachable one. The trunk's wire fell
by 434 um as routed (1,962 against 2,396 um of clock wire), but the data
wire rose by 350 um, so the wire bar stays missed by 129 um. The test
slow skew (35.3 ps) is 0.7 ps from the bound.

## Both changes together (run 18)

The setup guard branch with the merge window merged into it (commit
720857e, the same two sets of code, run as runs 16 and 17 were) gave 16 of
22 bars: 31 failing endpoints, slow WNS -52.0 ps and TNS -1,832 ps, fast
and typical WNS 391.6 and 271.4 ps, wire 194,714 um, skews within the
bound (func fast 35.2 ps). The recovery moves that the guard allows took
back what the lower target had won, and the flow's repair then left more
failing paths than either change alone. The combination was not kept.

## Fast and typical setup WNS, attempt 3: the fan-out shape (run 20)

A third method gave every leaf of the main tree a branch of its own from
the root driver's location (a feeder: a driver there and a repeated branch
to the leaf), clustered the feeders there with the present merge cost, and
joined the latest feeder at the top (specification section 5.4 on branch
trial/fanout, configuration `topology.shape = "fanout"`). The plan expected
a target of about 510 to 560 ps slow and 270 to 300 ps fast, and its review
(design review, section 4) found that even then the fast WNS would gain
20 to 25 ps, short of the 25.5 ps that main needs. Run 20 is `make cuamba judge_cuamba` at commit
17608b0 of that branch on run 19's partitions and start database, judged
against run 19's baseline and noise run.

| Figure | Run 19 (release 1.1) | Run 20 (fan-out) | Bar |
|---|---|---|---|
| Target at the build, slow / fast (ps) | 820.3 / 451.6 | 906.7 / 479.8 | |
| Trunk at the build: buffers, delay cells, wire, detour (um) | 19, 16, 2,490.5, 885.3 | 42, 28, 4,155.1, 2,109.1 | |
| Setup WNS, fast (ps) | 400.6 | 408.5 | >= 426.1, missed |
| Setup WNS, typical (ps) | 282.4 | 236.7 | >= 306.1, missed |
| Setup WNS / TNS, slow (ps) | -15.9 / -60.9 | -131.6 / -6,634 | >= -50.2 / -673.5, missed |
| Inter-partition setup failing endpoints | 4 | 52 (35, 16 and 1 on three pairs) | <= 13, missed |
| Wire length (um) | 191,314 | 200,318 | <= 194,625, missed |
| Top-level cell area (um2) | 316.9 | 389.4 | <= 362.1, missed |
| Leaf skew func slow / fast, test slow / fast (ps) | 24.7 / 29.4 / 24.7 / 34.0 | 29.1 / 24.3 / 30.3 / 21.1 | <= 36, met |
| Tool run time (s) | 896 | 1,899 (build 1,038, refine 861) | < 1200, missed |

15 of the 22 bars are met. The target rose instead of falling. With every
feeder at one point, each merge balances two feeders of unequal delay
exactly at both corners, and since their slow-to-fast ratios differ, each
level pads with delay cells on one side and detour wire on the other: 2,109
um of detour loops stand near the root driver, and the partitions' leaves
arrive at 882 to 901 ps slow against floors of 237 to 303 ps. At the place
stage's first timing the divider's own clock pin was padded to 337.5 ps
slow to match them. The loss of common clock path between partitions then cost
the inter-partition pairs their setup (52 failing endpoints), and refine
undid all three of its rounds, each of which ended over the recovery
ceiling or the bound. The fast WNS
came out 7.9 ps better than run 19's with a target 28 ps later, so the
port paths do not follow the target alone: they follow the capturing
parser's arrival against the reference register's (design review R26),
which the shapes place differently. The change stays on the branch with
its tests (tests/unit/test_fanout_spec.py, 37 cases written from the
specification by an engineer who had not written the code, which caught
each of 14 faults planted one at a time in a reference implementation of
that engineer's own, pass on the branch; the three cases of
tests/tool/test_fanout_small.py fail there, because the small case's
fan-out build exits 1 with test-mode skew of 18.1 and 23.5 ps against its
12 ps bound and one hold violation).

## What sets the fast WNS: the reference register against the capture

The judge's func-fast session was run again on runs 19 and 20 and on the
baseline, with the chosen reference pin printed after the constraints
were read and the worst path reported with its clock paths (OpenSTA
3.1.0, the judge's own script and settings). In all three the worst path
is in_valid[1] into g_parser[1]. Its slack is T plus the capture
register's early clock arrival, less the reference register's late
arrival, the input delay of 360 ps, the data path and 0.2 ps of setup:

| Run | Reference register chosen by the constraints | Reference, late (ps) | Capture, early (ps) | Data path (ps) | Slack (ps) |
|---|---|---|---|---|---|
| Baseline | g_parser[0].u_parser/u_ingress.entry[0][55] | 331.4 | 271.9 | 354.2 | 426.1 |
| 19 (release 1.1) | g_buffer[1].u_buffer/g_input[0].u_beats.entry[2][55] | 477.7 | 399.1 | 360.7 | 400.6 |
| 20 (fan-out) | g_parser[0].u_parser/u_ingress.entry[15][69] | 495.9 | 424.2 | 359.6 | 408.5 |

Of release 1.1's 25.5 ps shortfall, 19.1 ps is the capture arriving
further before the reference (78.6 against 59.5 ps) and 6.5 ps the data
path after the flow's input buffering. The gap between the two clock
arrivals is the derate on both insertion delays (about 0.1 ps a ps) plus
their nominal offset. With the clustered trunk the constraints pick a
register in a packet buffer, so the port paths into the parsers want the
parsers later against the packet buffers, while the critical
inter-partition pair, g_parser[1] to g_buffer[0], wants them earlier.
Run 16, whose recovery moves acted on that pair, read 7.7 ps less fast
WNS than run 15; run 15's reference register was not read, so that
difference was not traced further.
The fan-out shape made the constraints pick a parser register, which is
why its fast WNS rose with a later target.

## What was kept

Run 16's changes (the tree flag in the timing sessions, the setup guard
and the recovery ceiling) are on main with the tests written for them from
the specification by an engineer who had not written the code (50 unit
cases and one tool test, each seen to fail on a planted fault). The merge
window of run 17 stays on the branch trial/trunk-window, with its own and
independent tests (the latter found two departures, kept as strict
expected failures there). With run 16, the failing-endpoint and wire bars
are met, and both depend on the flow's repair of data paths; release 1.1 (run 19, from a clean
checkout) gave the same figures again. Fast and typical setup WNS have had
three attempts at full size: the merge window (run 17), the merge window
with the setup guard (run 18) and the fan-out shape (run 20). The best, run
17, is 7.5 and 2.4 ps short, and the bars stay missed.

| Run | Commit | Bars met | Failing endpoints | Wire (um) | WNS slow / fast / typical (ps) |
|---|---|---|---|---|---|
| 15 (release 1.0) | 158adfd | 18 | 14 | 194,838 | -35.7 / 408.3 / 290.1 |
| 16 (setup guard) | 77316bb | 20 | 4 | 191,314 | -15.9 / 400.6 / 282.4 |
| 17 (merge window) | 8ddfbc2 | 19 | 13 | 194,754 | -32.9 / 418.6 / 303.7 |
| 18 (both) | 720857e | 16 | 31 | 194,714 | -52.0 / 391.6 / 271.4 |
| 19 (release 1.1) | 6d7ac15 | 20 | 4 | 191,314 | -15.9 / 400.6 / 282.4 |
| 20 (fan-out) | 17608b0 | 15 | 52 | 200,318 | -131.6 / 408.5 / 236.7 |
| Bar | | 22 | <= 13 | <= 194,625 | >= -50.2 / 426.1 / 306.1 |
