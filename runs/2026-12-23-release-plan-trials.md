# Causes of run 14's three missed bars, a changed plan and two wire trials

Run 14 (full chip, arrangement A, commit 23972ef) misses four of the 22
judged bars: inter-partition setup failing endpoints, wire length, and
setup WNS at the fast and typical corners. Their causes were read from
the judge's flat OpenSTA sessions of that run (the job scripts of
build/top/full/judge, with extra report commands), from both runs' DEF
and the judge's per-net wire table, and from the tool's own report and
timing files. A change of method was then planned, worked through on
concrete cases before it was built (design review, section 2), and two
trials of its wire part were measured. None of it was kept.

## Failing endpoints (14 against at most 13)

The judge's pair list puts 13 failing endpoints on g_parser[1] to
g_buffer[0] (worst -35.7 ps) and 1 on g_parser[3] to g_buffer[1]
(-0.04 ps). The README had put all 14 on the first pair. The clock part
of the failing paths is the baseline's: capture plus CRPR less launch is
-31.5 ps in the cuamba top and -32.2 ps in the baseline. The loss is in
the top-level data path after the flow's repair, 20 to 77 ps slower on
the same route than in the baseline:

| Endpoint (g_buffer[0]) | cuamba slack | Baseline slack | Top segment, cuamba / baseline (ps) | Cause |
|---|---|---|---|---|
| entry[3][12] | -35.7 | -8.3 | 493.1 / 416.0 | g_parser[1].u_parser_stage.stage[75] on M4/M5 (M6/M7 in the baseline), _2425_ left INVx2, rebuffer3752 added |
| entry[3][9] | -10.3 | +46.8 | 562.6 / 505.1 | place2875 (BUFx3) drives 206 um of net2874, where the baseline has a BUFx12f |

The tool's own final-stage timing, which times each partition by its
timing model, read the two pairs at -6.6 and +4.2 ps, 29 ps more
optimistic than the flat judge, so it never saw the second pair fail.
Counted from the judge's pair lists, a clock 1 ps later at g_buffer[1]
would clear that endpoint and meet the bar, and 8 ps later at
g_buffer[0] would clear 5 more. Neither was eligible in setup recovery:
test slow skew stood at 27.7 ps, above the bound less the 10 ps margin,
so every move that raised it was refused, and a 0.04 ps gain is under
the 1 ps gain rule.

## Wire length (194,838 against 194,625 um)

| Nets | Baseline (um) | cuamba (um) | Difference |
|---|---|---|---|
| Clock | 1,303.7 | 2,353.7 | +1,050.0 |
| Data | 193,321.5 | 192,484.1 | -837.4 |

414 um of the trunk feed four top-level synchronizer flops, which the
skew does not count, through detour stages of 214.9, 142.6 and 140.4 um,
and the divider's leg has a 230.9 um detour.

## Fast and typical setup WNS

At both corners the worst cuamba path is in_valid[1] into g_parser[1].
The constraints reference its input delay to a register clock pin, and
the timer removes no reconvergence pessimism between that pin's clock
path and the capture clock, so the 5% derates act on the insertion delay
that both share. Zeroing the four shared delay cells (dly_1 to dly_4)
with set_assigned_delay in the judge's session gave:

| Corner | Run 14 | Delay cells zeroed | Baseline |
|---|---|---|---|
| Fast | 408.3 | 423.0 | 426.1 |
| Typical | 290.1 | 311.1 | 306.1 |

Even with no delay cell on the shared path the fast corner stays 3.1 ps
short.

## Plan and its review

The plan had four parts: each pair's slack at the final stage corrected
by one flat timing of the chip, setup recovery up to the bound less each
move kind's prediction error, each merge chosen by wire plus cell area,
and the delay that a merge adds to both branches charged as insertion
delay. Worked through on the cases above, it showed nine faults (design
review R17 to R25). The gain rule counted pairs where the bar counts
endpoints, so one +8 ps move could raise the count from 14 to 29; the
insertion-delay charge could win back about 3 ps of the 17.8 ps at the
fast corner; a 2 ps prediction allowance rests on no measurement and
lets a round end over the bound; and a wire-plus-area choice at 200 um
per um2 keeps balancing flops that count for nothing.

## Trials on the wire bar

Both trials ran `cuamba-cts build` on run 14's start database
(build/top/full/start/results/3_place.odb) into a scratch folder, and
neither went through the flow.

| Trial | Trunk wire (um) | Detour (um) | Cells (buffers / delay) | Func slow target (ps) | Root synchronizer offset, func slow (ps) |
|---|---|---|---|---|---|
| Run 14 | 2,490.5 | 885.3 | 18 / 16 | 826.7 | -64.9 |
| Register merges by wire plus area | 2,490.5 | 885.3 | 18 / 16 | 826.7 | -64.9 |
| Register subtrees hung unbalanced | 2,432.6 | 584.4 | 20 / 11 | 864.1 | -283.7 and -418.9 |

The first trial gave the same trunk; why no combination with less detour
came out cheaper at that rate was not traced. The second removed 300 um of detour but only
58 um of trunk wire, since the topology changed and hung the root
synchronizer's second flop 143 um away. It made the target 37.4 ps later at func slow and 18.9 ps later at func
fast, which at 0.10 ps a ps would cost the port paths about 1.9 ps more
at the fast corner, and
left the root synchronizer 284 to 419 ps early, whose hold the flow would
have to repair with buffers on the reset nets. Neither was run through
the flow or judged, and both were reverted. The wire bar stays missed
(known issue 1).

## Not done

The flat-timing correction, the endpoint-based gain rule and a branch of
its own for the port paths' reference partition (design review R17, R18,
R22) were not built. The 29 ps difference between the tool's timing and
the judge's on the failing pairs was not traced to its cause.
