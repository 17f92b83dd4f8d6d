# cuamba-cts

cuamba-cts builds the top-level clock trunk of a hierarchical chip at the
clock tree step. It places and routes a buffered trunk from the clock root to
every placed partition's clock pin, and balances the arrival at the
partitions' registers within 3% of the period at the slow and the fast
corner at once, in every mode. Each partition clock pin is a leaf with its own
latency table against clock-pin slew, copies of one master share one table,
and mirrored pin positions are taken from the placed orientation. A clock
divider is an internal node of the tree, and a mux with one input per mode
gets a test leg of its own. The tool writes a replayable change list in two
stages (the trunk at the clock tree step, and the last refine round on the
flow's routed database), the trunk's placement and routing, and a report per
instance, mode and corner.

The algorithms are plain Python. Every database, legalization, routing,
extraction and timing step runs in an OpenROAD session driven by the tool's
own Tcl, one session per mode and corner for timing.

The tool is judged on swchip, a switch test chip of the project's own
(four header parsers, two packet buffers and an output scheduler on a
divided clock, with SRAMs), hardened in ASAP7 through
OpenROAD-flow-scripts, against the stock tree builder on the same placed
database, by a flat OpenSTA judge of the whole chip.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | Commands, configuration, file formats, method, judged figures and bars |
| doc/swchip.rst | The test chip: partitions, ports, clocks, modes, resets, variants |
| doc/design_review.rst | Faults found in the plan, their fixes and the tests that cover them |
| flow/partition/README.rst | Partition flows, port budgets and views |
| flow/top/README.rst | Top-level flow, arrangement, baseline and the cuamba run |
| flow/judge/README.md | The flat judge |
| flow/picture/README.rst | The placement picture with the trunk |
| runs/ | Records of the runs that decided something |

## Use

    python3 -m pip install -e .
    cuamba-cts check  --config CONFIG.toml
    cuamba-cts build  --config CONFIG.toml [--database PLACED.odb] [--output DIR]
    cuamba-cts refine --config CONFIG.toml --database ROUTED.odb --spef ROUTED.spef
    cuamba-cts replay --config CONFIG.toml --changes changes.tcl --stage place \
                      --database FRESH.odb --output OUT.odb --compare REFERENCE.odb

tests/cases/small/cuamba.toml is a complete configuration of the small test
case (`python3 tests/cases/small/build.py` builds its placed database).

## Tests

The test command, which CI runs from `.ci/run`, is

    make test

It runs the unit tests, the tool tests on the small case (OpenROAD), the
judge's tests, the chip's testbench on the reduced variant, and the planted
faults of faults/table.csv, each of which must be caught by its check.

Full-size runs are make targets outside CI, with `VARIANT=full` or
`VARIANT=reduced`: `partitions`, `top_place`, `baseline`, `noise`,
`cuamba`, `judge`, `top_picture`, `top_signoff` and `depth_trial`
(flow/top/README.rst). `make full` runs every one of them for the full
variant from committed files and ends by checking the frozen sources
against flow/frozen.txt.

## Status

The full-size figures below come from the runs recorded in
runs/2026-12-21-full-swchip.md: the chip's flow and sources at commit
a8d6748 with IFACE_DEPTH 2 and at 7341b50 with the frozen IFACE_DEPTH 3
(flow/frozen.txt), and the tool at commit cd1688b (depth 2). The small
case's figures come from runs/2026-12-21-small-case-tool.md.

The chip is frozen at T = 1200 ps and IFACE_DEPTH = 3, where the stock
baseline's slow-corner WNS is -105.4 ps (-0.088 T) with 66 failing
inter-partition setup endpoints on two parser-to-buffer pairs. The tool's
full run on that baseline had not finished at the stop (known issue 4), so
the comparison below is the one at IFACE_DEPTH = 2, the first freeze, on
the same flow.

Met on swchip at full size (arrangement A, T = 1200 ps, depth 2), judged
flat by OpenSTA against the stock tree builder on the same placed database:
- Leaf skew within the 36 ps bound in both modes at both corners: 19.9 and
  14.7 ps in func, 28.4 and 14.7 ps in test (slow, fast), against 588 and
  276 ps (func) for the stock tree, which clocks the scheduler behind the
  divider about 570 ps late.
- No inter-partition hold violation (34 in the baseline), no trunk slew,
  capacitance or fanout violation, no router violation.
- Top-level cell area 174.2 um2 against 184.2 um2, and typical power no
  higher than the baseline's.
- Tool run time 8.7 minutes without rerouting (build 408 s, refine on the
  routed database 112 s), against the 20-minute bar, at depth 2; the build
  at depth 3 went past it (known issue 4).
- `signoff run --only placement,routing,electrical,equiv` on both final
  tops: placement, routing and logic equivalence pass on the baseline and on
  the cuamba run (electrical fails on both, known issue 6).
- The change list replays both stages onto fresh databases with the same
  netlist, placement and wires (small case, tests/tool).
- The partitions, views, start database, baseline, noise run, cuamba run
  and judge ran from committed make targets; `make test` runs in CI with
  the reduced testbench and four planted faults, each caught.

Missed (known issues 1 to 6): inter-partition setup (244 failing endpoints
against none at depth 2, WNS -151.0 against -63.5 ps), wire length (+1.0%),
the slack figures at every corner, the tool's run on the frozen depth-3
baseline, the packet buffer's own closure at T, and sign-off's slew check
on both tops.

## Known issues

1. Inter-partition setup is worse with the tool's trunk: 244 failing
   endpoints on three partition pairs against none, slow WNS -151.0 ps
   against -63.5 ps, TNS -221 ns against -31 ns, and fast and typical
   setup WNS 31 and 77 ps lower. The tool balances the scheduler's divided
   clock by delaying every other partition by about 400 ps, mostly in HB
   delay cells, so both ends of each inter-partition path carry about
   950 ps of clock path that is barely shared, and the 5% derates on it
   cost about 100 ps more than on the stock 560 ps trees. One top-level net
   from g_buffer[1] to g_parser[2] also came out 19 fF heavier beside the
   trunk's M6 and M7 wires, and the flow's repair, which times both corners
   in one session, left it (runs/2026-12-21-full-swchip.md). The merge cost
   does not count derate on divergent clock path, and setup-aware refine
   (design review R11) cannot undo 400 ps of insertion.
2. Wire length is 1.0% over the baseline's (189,925 against 188,112 um),
   with a noise band of zero.
3. The noise run with another detailed-router seed came out identical to
   the baseline in every figure, so every noise band is zero and the bars
   "no worse than the baseline by more than its noise band" demand no
   worse at all.
4. The tool's run on the frozen baseline (IFACE_DEPTH = 3) did not finish
   before the stop: its first build stopped on the hierarchical divider pin
   (fixed in commit bceb592), and the second spent over 45 minutes in the
   first repair pass of the trunk's detailed routing, which runs over the
   whole die (build/top/full_d3/cuamba). The trunk's route had taken under
   7 minutes at depth 2. So the bar "at most half the baseline's failing
   inter-partition endpoints" (66 at depth 3) has not been judged, and the
   trunk route's time depends on the violations that its first pass
   leaves. At depth 2 the baseline has no failing inter-partition endpoint
   (WNS -63.5 ps, set inside g_parser[3]), which is why the freeze moved.
5. T is 1200 ps with the full packet buffer 34.9 ps short of setup at its
   own level. A second attempt at 1250 ps with a 50 ps repair margin came
   out at -91.7 ps after global routing and was stopped
   (runs/2026-12-21-partitions-t1200.md). The parser closes with 6.7 ps and
   the scheduler with 133.2 ps to spare. Only two attempts were made.
6. Sign-off's electrical check fails on both full tops at the slow corner:
   6 top-level data nets over the 320 ps slew limit in the baseline (worst
   place2444/Y, 456 ps) and 10 in the cuamba run (worst 444 ps); the flow's
   repair leaves them, and no trunk net is among them. Sign-off's drc, lvs,
   antenna, power and timing checks were not run on the tops, because drc
   alone takes most of an hour at a top.
7. The partitions are hardened at 56 to 58% utilization, below the 65%
   planned, and the top's own cells fill 0.1% of its free area.
8. The trunk rule is double spacing at the minimum width, because the width
   tables of M6 and M7 allow no double width.
9. The test `test_finding7_functional_arrival_unchanged_by_test_leg` is a
   strict expected failure: the small case's trunk converges with no round
   that edits the test leg alone, so the check has nothing to compare.
10. The resize delay predicted by refine was short by 8.5 ps on the small
   case; the timed re-check of each round catches it, and its undo path has
   run only against recorded timing.
11. The reduced chain (partitions, top, baseline, tool, judge) is not in CI,
    because its routing alone takes close to an hour; CI runs the tool end
    to end on the small case. The reduced top was last built before the
    interface stage and the constraints changed, and its cuamba run stopped
    at the refine round that the fill fix of commit cd1688b later mended;
    it was not run again.
12. `cuamba-cts eco` is not built.
13. Arrangement B's partitions synthesize 19% (buffer) and 26% (scheduler)
    over their plans; arrangement B has not been placed.
14. No IR-drop analysis has run; the top grid ends at M6.
15. The divider's reset gate and the scheduler phase enable put data loads
    on clk_div2.
16. The package swchip_pkg still holds an IFACE_DEPTH of 2 from the
    round-based top stage, which nothing reads, because editing the package
    would harden every partition again.
17. The flow's own final report times both corners in one session and
    differs from the judge by hundreds of ps on paths to and from the
    divided clock (reduced baseline: -226 ps of fast setup where the judge
    read +218 ps); only the judge's figures are used.
18. No unit test covers a hierarchical leaf name such as u_div/register/CLK;
    the cut at the first '/' (fixed in commit bceb592) was found by the
    depth-3 run on the full chip.
19. Duplicated scripts remain: flow/partition/pins.tcl and flow/top/pins.tcl,
    the two pdn.tcl, flow/partition/grt_post.tcl and record.tcl, and the
    argument parsing of record.py and write_views.py. The partition files
    are content-stamped inputs of the partition runs, so merging them
    rehardens every partition.
