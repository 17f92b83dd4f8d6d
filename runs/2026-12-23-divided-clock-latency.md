# The divided clock in the flow's two-corner repair (run 11)

## Cause

Run 10's worst setup path, g_parser[1] to g_buffer[0], had -146.2 ps in
the cuamba run against -75.9 ps in the baseline. Read from the judge's
slow-corner timing (build/top/run10_full/judge, the run-10 folders kept
under that name), the clock cost 12.9 ps of the difference and the data
path the other 57 ps:

| Worst path, slow corner | Baseline (run 10) | Cuamba (run 10) |
|---|---|---|
| Launch clock at the parser register | 547.1 ps | 808.3 ps |
| Capture clock at the buffer register, less the period | 466.4 ps | 684.5 ps |
| Clock reconvergence pessimism removed | 28.6 ps | 58.8 ps |
| Clock cost (launch - capture - pessimism) | 52.1 ps | 65.0 ps |
| Data path, clock pin to D | 1221.8 ps | 1279.2 ps |

The data path is the top level's, between the two partitions' ports. The
flow's repair after the tree had left it longer in the cuamba run, because
it worked on something else. Its log ended at -280.3 ps on
u_sched/status_tag[14], after 455 resizes and 110 buffers (the baseline's
repair made 69 and 22), and the repair after global routing again stopped
there at -148.1 ps. The judge found no failing path into the scheduler.

The flow loads the slow and the fast corner in one OpenROAD session
(`signoff help closing`, every kit: "With several corners in one session,
a generated clock's latency mixes them"). Timed on run 10's cuamba
4_cts.odb with its 4_cts.sdc, in one session with both corners and in one
session for each:

| Check | Both corners loaded | One corner loaded |
|---|---|---|
| Setup into u_sched/status_tag[14], slow | -293.7 ps | +8.2 ps |
| clk_div2 at u_div/register/CLK for that check | 167.2 ps | 350.7 ps |
| Hold into u_sched/status_credit[1], fast | -114.2 ps | +211.0 ps |
| clk_div2 at u_div/register/CLK for that check | 404.7 ps | 192.1 ps |

With both loaded, the clock that captures at the scheduler came through
the divider with the fast corner's delays at the slow corner and the slow
corner's at the fast one. The trap hit the baseline too: its hold repair
ended at a false -552 ps on u_sched/status_credit[1] with 309 buffers, and
the judge found 34 real hold violations on the same crossings (worst
-286.6 ps at the slow corner).

Three ways to avoid the mixing were tried in one session with both
corners. The generated clock with its -source on the divider's clock pin
kept report_checks running for more than five minutes, and was stopped.
On the divider's QN it was mixed as before. OpenSTA 26Q2's scenes, one
mode per corner, stopped estimate_parasitics with an assertion once added
to a session read with define_corners. set_clock_latency -source on
clk_div2 was taken in place of the computed latency, one value for early
and one for late at both corners.

## Fix

cts_post.tcl now writes the database after the tree, measures each
generated clock's source latency in one OpenROAD session per corner
(flow/top/divided_clock_measure.tcl, both at once) and sets early from the
slow corner and late from the fast one (flow/top/divided_clock.tcl). The
two checks that bind the crossings into the scheduler, setup at the slow
corner and hold at the fast one, are then exact. The checks launched by
clk_div2 and the two other corner-and-check pairs into the scheduler are
optimistic by the corners' difference (286 to 329 ps on the cuamba run's
tree, 392 to 447 ps on the baseline's, from the measurements of run 11), which
the flow's repair cannot see. The judge and sign-off read the mode's own
SDC with one corner a session, and see every check. The values go into
4_cts.sdc, which the later stages read.

The same commit (17e8511) makes the dont_touch repeaters FIRM (the
README's known issue on the moved repeater), and lets the tool's setup
recovery resize, or put a cell at, a trunk stage that several partitions
share. Parsers 1 and 3 sit behind one
buffer pair, cuamba_buf_12 and cuamba_buf_13, and had no unshared path of
their own. Replayed on run 10's final timing, the recovery picks
cuamba_buf_13 as BUFx6f, for a predicted worst slack of -133.5 ps from
-138.0. flow/frozen.txt was written again.

A trial of the baseline's tree stage in a scratch folder took 16 s, the
two measuring sessions included:

```
divided_clock.tcl: clk_div2 rise source latency early 805.8 ps (slow), late 471.7 ps (fast)
[INFO RSZ-0046] Found 29 endpoints with hold violations.
    final |       0 |     212 |            0 |    +0.0% | -105.532 | -208.836 | u_sched/status_credit[1]
```

The hold repair now starts at -110.9 ps, where it started at a false
value before, and the false setup misses are gone. It still stops at
-105.5 ps on u_sched/status_credit[1], whose setup has 1173 ps to spare at
the slow corner. Why the stock repair leaves that one endpoint was not
analysed.

## Run 11: the chip rebuilt at depth 3

`make full` on commit 17e8511 rebuilt the start database (the FIRM status
changes only the dont_touch repeaters), the baseline, the noise run and
the cuamba run, and `make test_chain` the reduced chip beside it. The
flow's repair after the tree read as follows (4_1_cts.log):

| Run | Setup WNS after repair | Resized, inserted | Hold WNS after repair | Hold buffers |
|---|---|---|---|---|
| Baseline, run 10 | -42.8 ps | 69, 22 | -552.3 ps (false) | 309 |
| Baseline, run 11 | -42.8 ps | 68, 22 | -105.5 ps | 212 |
| Cuamba, run 10 | -280.3 ps (false) | 455, 110 | -148.9 ps | 283 |
| Cuamba, run 11 | -29.8 ps | 140, 26 | +17.7 ps | 20 |

The baseline's hold repair still stops at u_sched/status_credit[1] and
[0], which are dont_touch nets of the channel group, so no hold buffer can
go there.

The judge's figures (build/top/full/judge/compare.txt):

| Figure | Baseline run 10 | Baseline run 11 | Cuamba run 10 | Cuamba run 11 |
|---|---|---|---|---|
| Setup WNS, slow | -75.9 ps | -39.6 ps | -146.2 ps | -103.6 ps |
| Setup TNS, slow | -2.56 ns | -0.33 ns | -5.47 ns | -3.09 ns |
| Failing inter-partition setup endpoints | 60 | 18 | 97 | 68 |
| Inter-partition hold violations | 34 | 41 | 0 | 0 |
| Top-level cell area | 383.9 um2 | 379.3 um2 | 406.0 um2 | 358.5 um2 |
| Wire length | 195,326 um | 195,222 um | 199,733 um | 196,800 um |
| Bars met | | | 15 of 22 | 16 of 22 |

At -39.6 ps (-0.033 T) the baseline has left the freeze's window of
-0.10 T to -0.05 T, so the interface depth has to be set again (next
section). Part of the gain is the stock tree's own: on the new start
database it clocks g_parser[1] 32.6 ps before g_buffer[0] (mean leaf
arrival in the judge's slow-corner timing), where run 10's clocked it 2.6
ps before. The cuamba run's shared-stage setup move (cuamba_buf_13 to
BUFx12f, in the place stage) clocks both critical parsers 13.6 to 13.9 ps
before their buffers, where run 10 clocked them about 7 ps after. On the
worst path the cuamba run still loses 19.0 ps of clock and 45.0 ps of data
path against the baseline: the top-level logic between the two ports is
slower after the flow's repair.

The reduced chip went from 20 to 18 of 22 bars. Its baseline now has 22
inter-partition hold violations against 11: three new small ones at the
fast corner (-4.9 to -14.8 ps), which the flow's repair saw above its
10 ps margin at global routing, and more at the slow corner, where the
set latency is optimistic. Run 10's false pessimism had covered both.
The cuamba run now misses fast and typical setup WNS as well (483.0 and
361.0 ps against 498.9 and 373.0 ps), and meets cell area by more (151.3
against 176.9 um2).

Sign-off on the run 11 baseline fails electrical on the same 8 pins as
before (worst place3724/A 412.1 ps at the slow corner).

## Depth set again (runs at depths 4, 5 and 6)

The start database, the baseline and the judge were built with
IFACE_DEPTH on make's command line, on commit 3fb86ff, in
build/top/full_d4, full_d5 and full_d6. At depth 4 the noise and cuamba
runs were built beside the baseline, and at depth 5 as well.

| Depth | Setup WNS slow | Setup TNS slow | Failing endpoints | Inter-partition hold (func, slow) |
|---|---|---|---|---|
| 3 (run 11) | -39.6 ps (-0.033 T) | -0.33 ns | 18 | 32 |
| 4 | -50.2 ps (-0.042 T) | -0.67 ns | 26 (24 and 2) | 31 |
| 5 | -232.7 ps (-0.194 T) | -97.1 ns | 160 (80 and 80) | 27 |
| 6 | -323.3 ps (-0.269 T) | -48.7 ns | 160 (80 and 80) | 13 |

Every failing endpoint lies on g_parser[1] to g_buffer[0] or g_parser[3]
to g_buffer[1]. No depth puts the baseline between -0.10 T and -0.05 T.
Depth 4 lies nearest, 9.8 ps short of -60 ps, and the chip is frozen at
depth 4 (commit fb27cd3). Both testbench variants pass at depth 4 (16568
checks reduced, 15878 full). Why the step from depth 4 to depth 5 is so
large was not analysed.

## Run 12: the chip at depth 4

The cuamba run at depth 4 (tool code as at 17e8511) meets 17 of 22 bars
(build/top/full_d4/judge/compare.txt):

```
inter-partition hold violations                       31             -             0  0 (+0 listed)         met
inter-partition setup failing endpoints               26             -            83  <= 13                 missed
top-level cell area (um2)                        355.038             -       334.349  <= 362.1384           met
wire length (um)                                  194625             0        194486  <= 194625             met
setup WNS, slow (ps)                            -50.1643             0      -144.095  >= -50.1643           missed
setup WNS, fast (ps)                              426.06             0       410.653  >= 426.06             missed
setup WNS, typical (ps)                          306.122             0       228.452  >= 306.122            missed
17 of 22 bars met
```

Leaf skew is 27.7 and 18.6 ps in func and 27.7 and 29.5 ps in test (slow,
fast). The tool took 279 s to build and 127 s to refine. The noise run
again equals the baseline in every figure, although the two routed
databases of build/top/full_d4 differ in their bytes. The shared-stage
setup moves clock both critical parsers 27.6 ps before their buffers
(judged leaf arrival, func slow: 27.64 ps for g_parser[1] against
g_buffer[0], 27.62 ps for g_parser[3] against g_buffer[1]), against 22.2
and 29.5 ps in the baseline.

On the worst path into g_buffer[0] (entry[1][11] of its second input)
the clock costs both runs about the same: launch minus capture, less the
reconvergence pessimism, is 34.3 ps in the cuamba run (890.7 - 783.4 -
73.0) and 33.7 ps in the baseline (551.6 - 488.8 - 29.1). Its data path
from the parser's register to the buffer's D is 1308.0 ps against
1120.9 ps for the baseline's worst path to the same endpoint, and 116.5 ps
of that lies on one net, net2877 from place2878 to g_buffer[0]'s
pb_tag[27]. The detailed router made it 203.0 um long in the cuamba run
and 170.0 um in the baseline, between the same two pins, and its slew at
the buffer's pin is 352.0 ps against 84.5 ps. Read from each final
database's DEF, the net runs 150.8 um on M2 and 51.6 um on M3 in the
cuamba top, and 150.1 um on M6 and 19.0 um on M5 in the baseline. Over the
whole top, the cuamba run has 46,564 um of signal wire on M2 and 40,935 um
on M6, against 45,317 and 42,165 um in the baseline. The baseline routes the
net's long stretch on M6 at y = 78.1 um from x = 113.2 to 263.3 um, and
no trunk wire of the cuamba top runs on M5 to M7 within 15 um of that
stretch (one 0.04 um piece of cuamba_net_10 at y = 92.3 um aside), so the
trunk does not take that track itself. Why the router put the net on M2
was not found.

The reduced chip at depth 4 (`make test_chain` on commit fb27cd3, 29.0
minutes beside `make full`) meets 17 of 22 bars. It now meets wire
length (69,649 against 70,045 um) and misses slow-corner setup, with 5
failing endpoints where the baseline has none (WNS -14.1 against +39.1
ps, TNS -52.4 ps against 0), and setup WNS at the fast and typical
corners (473.2 and 350.4 against 495.3 and 367.1 ps). Skew is 10.0 and
25.9 ps in func, hold has no violation against the baseline's 27, and cell
area is 160.0 against 177.4 um2. tests/chain gave 29 passed, with the five
misses as strict expected failures.

## Run 12 rebuilt from the frozen commit

`make full` on commit fb27cd3, where depth 4 is the default, rebuilt the
start database, the baseline, the noise run and the cuamba run in
build/top/full. The synthesized and placed databases, the baseline's
4_cts.odb and the tool's trunk.odb have the same bytes as the trial's at
depth 4, the routed databases do not, and every figure of the judge's
comparison is the same as the trial's. `flow/freeze.py check` passed.
`make offsets` put the final stage within 1.42 ps of the judge at every
partition leaf; routing moved the scheduler's leaf by 10.0 ps at the fast
corner against the place stage. `make leg_rounds` found one test-leg
round (place_2), which moved functional leaf pin arrival by at most
0.82 ps. tests/chain/test_held_objects.py with
CHAIN_TOP_DIR=build/top/full passed on all four databases, so no
dont_touch repeater moved. Sign-off on the baseline passed placement,
routing and equivalence and failed electrical on 11 pins at the slow
corner (worst u_rootmux/mux/B2, 404.9 ps, and place3567/A, 398.6 ps).

A picture of run 12's trunk over the placed top level, drawn from
tool/trunk.odb by `make top_picture VARIANT=full` (flow/picture), was kept
here until run 14's routed top replaced it
(later committed for release 1.0 as the same file, and since replaced by release 1.1's picture). Its purple line at the
bottom was the clock input's net to the root mux, which the flow routes,
not the tool, so it was drawn as an unrouted net.

The flow's detailed routing of the cuamba top ended with 1 violation, a
metal spacing on M2 at g_buffer[1]'s pin of a data net, where the
baseline's ended with none (run 10's cuamba top had 2 of the same kind).

Not run: sign-off on the cuamba top, and any analysis of why the cuamba
run's top-level data paths come out slower after the flow's repair and
routing beyond the one net above.
