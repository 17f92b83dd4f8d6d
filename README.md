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
    cuamba-cts build  --config CONFIG.toml [--database PLACED.odb] [--output DIR] [--threads N]
    cuamba-cts refine --config CONFIG.toml --database ROUTED.odb --spef ROUTED.spef [--threads N]
    cuamba-cts replay --config CONFIG.toml --changes changes.tcl --stage place \
                      --database FRESH.odb --output OUT.odb --compare REFERENCE.odb

tests/cases/small/cuamba.toml is a complete configuration of the small test
case (`python3 tests/cases/small/build.py` builds its placed database).
`--threads` (or CUAMBA_THREADS) sets the threads of the routing sessions,
3 by default; the timing sessions run one thread each, four at once.

## Tests

The test command, which CI runs from `.ci/run`, is

    make test

It runs the unit tests, the tool tests on the small case (OpenROAD), the
judge's tests, the chip's testbench on the reduced variant, the reduced
chip's chain (`make test_chain`: its partitions, start database, stock
baseline, cuamba run and judge, and the bars in tests/chain), and the
planted faults of faults/table.csv, each of which must be caught by its
check. The chain, the tests of the routed small case, the testbench and
the planted faults each run in a process of their own, beside the other
tests.

Full-size runs are make targets outside CI, with `VARIANT=full` or
`VARIANT=reduced`: `partitions`, `top_place`, `baseline`, `noise`,
`cuamba`, `judge`, `leg_rounds`, `offsets`, `top_picture`, `top_signoff`
and `depth_trial` (flow/top/README.rst). `make full` runs every one of them
for the full variant from committed files, checks the frozen sources
against flow/frozen.txt, and runs the sign-off last, whose electrical
check fails on the baseline (known issue 6). A missed bar in the judge's
comparison does not stop it. `make test_chain` runs the reduced chip
through the same chain without the noise run. These targets call
python3 and pytest from PATH, so put build/venv/bin, which `.ci/run`
makes, first on PATH, as CI does. With
CHAIN_TOP_DIR=build/top/full, tests/chain/test_held_objects.py checks the
full chip's dont_touch nets and cells through the same chain.

## Status

The full-size figures below come from run 14
(runs/2026-12-23-reduced-chip-in-ci.md): `make full` at commit 23972ef,
the chip frozen at T = 1200 ps, IFACE_DEPTH = 4 and no light step
(flow/frozen.txt). Run 14 differs from run 13
(runs/2026-12-23-global-route-lift.md) in the tool's refine rules alone.
The full partitions were hardened again, because the reduced chip's
changes touched their settings files, and came out byte-identical in
their databases and views apart from the SPEF date lines; the start
database was byte-identical, and the baseline and noise run came out with
run 13's figures to the last digit. Earlier freezes gave the figures of
runs 4, 9 to 13, which their records keep. The small case's
figures are in runs/2026-12-21-small-case-tool.md.

The stock baseline of the frozen chip has a slow-corner WNS of -50.2 ps
(-0.042 T) with 26 failing inter-partition setup endpoints on two
parser-to-buffer pairs, outside the freeze's window of -0.10 T to -0.05 T
(known issue 29). A noise run with another detailed-router seed came out
identical to it, so every noise band is zero.

Met on swchip at full size (arrangement A, depth 4), judged flat by OpenSTA
against the stock tree builder on the same placed database (run 14), 18 of
22 bars:
- Leaf skew within the 36 ps bound in both modes at both corners: 31.9 and
  18.6 ps in func, 27.7 and 27.9 ps in test (slow, fast), against 544.4 and
  257.8 ps (func) for the stock tree, which clocks the scheduler behind the
  divider about 530 ps late.
- Slow-corner setup WNS -35.7 ps against -50.2 ps, and slow TNS -0.24 ns
  against -0.67 ns.
- No inter-partition hold violation (31 in the baseline), and no trunk
  slew, capacitance or fanout violation.
- Top-level cell area 339.0 um2 against 355.0 um2.
- Typical power no higher than the baseline's, and hold WNS and TNS at
  every corner no worse.
- Tool run time 5.7 minutes without rerouting (build 228 s, refine on the
  routed database 112 s), against the 20-minute bar.
- The flow's detailed routing ends with no violation on both tops.
  `signoff run --only placement,routing,electrical,equiv` passes
  placement, routing and logic equivalence on both the baseline and the
  cuamba top; electrical fails on both (known issue 6).
- The change list replays both stages onto fresh databases with the same
  netlist, placement and wires (small case, tests/tool).
- The partitions, views, start database, baseline, noise run, cuamba run
  and judge ran from committed make targets (`make full`). `make test`
  runs in CI in 16.1 to 18.4 minutes with the reduced chip's whole chain and its
  bars, the reduced testbench and four planted faults, each caught.

Missed at full size (known issues 1, 2, 5, 27 and 29): inter-partition
setup failing endpoints (14 against a bar of at most 13, the baseline's
26 halved), wire length (194,838 against 194,625 um), setup WNS at the
fast and typical corners (408.3 and 290.1 ps against 426.1 and 306.1 ps),
the baseline's WNS window, and the packet buffer's own closure at T.

On the reduced chip, now built on small SRAMs (run 14b, `make test_chain`
with the tool at commit 759a512, runs/2026-12-23-reduced-chip-in-ci.md),
20 of 22 bars are met: leaf skew 30.6 and 7.0 ps in both modes (slow,
fast) against 238.4 to 508.1 ps for the stock tree, no failing
inter-partition setup endpoint, slow WNS +68.9 against +52.9 ps, no
inter-partition hold violation (18 in the baseline), 129.3 um2 of
top-level cells against 155.6 um2, and wire length 42,504 against 42,520
um. It misses setup WNS at the fast and typical corners (known issue 20).

## Known issues

1. Inter-partition setup failing endpoints miss the bar of at most half the
   baseline's by one: 14 in runs 13 and 14 against at most 13 (the
   baseline's 26 halved, runs/2026-12-23-global-route-lift.md). Run 12, before the route
   stage lifted the trunk off for global routing, had 83 (item 27). On
   the freeze before it, run 10 had 97 (bar 30) and run 11, at depth 3
   with the divided clock set per corner, 68 against the baseline's 18.
   On the first depth-3 freeze (baseline 66, bar 33) three attempts were
   made (runs/2026-12-21-full-depth3-tool.md): a balanced trunk whose refine
   rounds, through a name bug, saw no inter-partition path (run 2, 39
   failing); a setup-aware topology with working setup recovery (run 4,
   58); and critical pairs merged first (run 5), whose trunk the flow's
   detailed router stopped on (DRT-0206), so it has no figure. Setup moves
   at trunk stages that several partitions share (commit 17e8511) then
   clocked both critical parsers 27.6 ps before their buffers in run 12.
   The 14 failing endpoints of runs 13 and 14 lie on g_parser[1] to
   g_buffer[0]; why the flow's repair left them was not analysed.
2. Setup WNS at the fast and typical corners is 408.3 and 290.1 ps in run
   14 against 426.1 and 306.1 ps in the baseline, with a noise band of
   zero; slow setup WNS (-35.7 against -50.2 ps) and TNS are met. These
   corners have no failing path. The worst fast-corner paths of run 14's
   cuamba top and baseline, and of the reduced run 14b's cuamba top, are
   chip input ports into g_parser[1] (in_valid[1]); the typical corner's
   were not read. func.sdc references their
   input delay to a register's clock pin (at_mean_arrival), and the
   reports show no clock reconvergence pessimism removed between that
   reference pin's clock path and the capture clock, so the 5% derates
   act on the whole insertion delay that the two share. In the cuamba top
   they share 284 ps at the fast corner, up to cuamba_buf_10 and through
   105 ps of delay cells that bring every partition level with the divided
   scheduler, which leaves 38.8 ps between the late and the early copy;
   in the baseline they share the root mux alone (9.8 ps). The same path
   has 426.1 ps of slack in the baseline. On the reduced chip the path
   loses 29 ps (558.8 to 529.8 ps). No remedy was tried: the insertion
   delay follows from balancing the scheduler behind the divider, and the
   reference pin is part of the frozen constraints.
   Earlier: run 12 had -144.1 ps at the slow corner against -50.2 ps (item
   27), run 10 -146.2 ps against -75.9 ps, run 11 -103.6 ps against -39.6
   ps, and run 4 on the first depth-3 freeze -122.9 ps against -105.4 ps.
   Wire length is missed by 0.11% in run 14 (194,838 against 194,625 um,
   194,897 in run 13); run 12 met
   it (194,486 um), before the global router routed the trunk itself
   during its repair.
3. The noise runs with another detailed-router seed came out identical to
   the baseline in every figure at depths 2, 3 and 4 (run 12), so every
   noise band is zero and the bars "no worse than the baseline by more
   than its noise band" demand no worse at all. At depth 3 the routed
   databases were byte-identical: the detailed router reached no violation
   in its fourth iteration, and the seed (-or_seed 7) changed none of its
   work. At depth 4 the two routed databases differ in their bytes, but
   every judged figure is the same.
4. The critical-pair merge of run 5 (commit 806d1fb) put the small case's
   divided leaf 43.3 ps off its 12 ps bound and was reverted, so the
   topology cannot yet make a critical pair siblings without losing
   balance elsewhere. A trial that clustered the top-level registers apart
   was dropped for the same reason (81.7 ps off on the small case).
5. T is 1200 ps with the full packet buffer 34.9 ps short of setup at its
   own level. Three attempts were made (runs/2026-12-21-partitions-t1200.md):
   1200 ps with no repair margin (-34.9 ps routed), 1250 ps with a 50 ps
   margin on every repair (-91.7 ps after global routing, stopped), and
   1200 ps with a 40 ps margin on the global-route repair alone, whose
   repair met its target but which OpenROAD stopped twice with DRT-9419 in
   the global router's incremental update. The parser closes with 6.7 ps
   and the scheduler with 133.2 ps to spare. Three later attempts
   (runs/2026-12-22-packet-buffer-attempts.md) found the cause in three
   high-fanout selects: pb_valid as the beat FIFO's write enable (92 of the
   109 failing endpoints), the assembly state ahead of the row select, and
   the word select on out_data. A margin on that repair with buffer removal
   off stopped with the same DRT-9419 inside the repair, at 25 and 40 ps.
   The unchanged flow at 1250 and 1300 ps gave -54.5 and -28.6 ps, and the
   parser missed 1250 ps (-14.9 ps). RTL that takes the three selects out
   (branch trial/pkt-buffer-selects, not frozen) gave -11.2 ps with 7
   failing endpoints, each a port path inside its share of T. It is not in
   the frozen chip, because it changes the parser-to-buffer paths that the
   baseline's failing endpoints lie on, and so needs a new freeze.
6. Sign-off's electrical check fails on every full top at the slow
   corner, over the 320 ps slew limit: on the baseline of run 13 (the same
   as run 12), 11 pins at SS and 3 at TT and FF (worst u_rootmux/mux/B2,
   404.9 ps, an input of the root clock mux that the stock tree drives,
   and place3567/A, 398.6 ps, the same in run 14), and on the cuamba tops
   of runs 13 and 14 9 pins at SS and 1 at TT (worst place3493/A, 395.9
   ps), all on data-path
   placement buffers and none on a trunk net. Earlier, run 11's baseline
   had 8 pins (worst place3724/A, 412.1 ps), run 10's 8, the first freeze's
   baseline 6 and its cuamba run 4 one (place2762/Y, 322.8 ps). On the
   reduced tops (baseline, and run 3 after refine) placement, routing,
   electrical and equivalence all pass
   (runs/2026-12-22-reduced-chain-and-trunk-checks.md). Sign-off's drc,
   lvs, antenna, power and timing checks were not run on any top, because
   drc alone takes most of an hour at a top. The cuamba top's sign-off
   reads build/top/signoff_view, a folder of links, since the sign-off
   configuration names a run's folder in the design's name, which may
   hold no '/'.
7. The partitions are hardened at 56 to 58% utilization, below the 65%
   planned, and the top's own cells fill 0.1% of its free area. Three
   attempts at a core utilization of 63% (against 55%) were made outside
   the frozen flow (runs/2026-12-22-full-rebuild-test-leg.md and
   runs/2026-12-22-partition-utilization.md). The scheduler closed at 65%
   each time (+140.0 and +144.3 ps of slow setup). The parser missed T at
   66 to 67% (-17.5 ps, and -24.7 ps with cells spread more evenly), while
   it closes with +6.7 ps at 58%. The packet buffer's global routing
   stopped with congestion each time (GRT-0116), with 1586, 553 and 131
   overflows after spreading the cells and then lowering the SRAM row's
   share of the core. Most of the last overflows lie over the SRAMs, which
   block both horizontal layers. The frozen chip keeps 55%, since the
   denser parser and packet buffer do not close.
8. The trunk rule is double spacing at the minimum width, because the width
   tables of M6 and M7 allow no double width.
9. The test `test_finding7_functional_arrival_unchanged_by_test_leg` is a
   strict expected failure: the small case's trunk converges with no round
   that edits the test leg alone, so the check has nothing to compare. The
   rule itself is covered on the small case by direct test-leg edits and by
   a test-leg round forced with a perturbed timing
   (tests/tool/test_test_leg_edit.py). At full size, run 9's one test-leg
   round moved functional leaf pin arrival by at most 0.049 ps, read from
   the tool's own round timing with `make leg_rounds`, not by the judge,
   which reads final databases only. `flow/top/cuamba_leg_rounds.py` compares pin
   arrivals, so a partition latency that changes with slew is left out
   (the slew at other-mode partition pins changed by at most 0.01 ps in
   the full-size rounds).
10. The resize delay predicted by refine was short by 8.5 ps on the small
    case; the timed re-check of each round catches it, and setup recovery
    keeps 10 ps inside the bound for it.
11. The reduced chain (partitions, top, baseline, tool, judge and bars)
    runs in CI since commit 6b1597b, with little margin. `.ci/run` on a
    clean clone of that commit took 16.1 minutes on an otherwise idle
    machine, and one of commit f59656d 18.4 minutes; the chain, which
    starts with the other tests, ended last both times.
    Its judged figures matched those of the same chain run outside CI in
    every number. Before, the chain took 21 minutes alone and 26 to 29
    minutes beside other work, because the reduced chip kept the full
    chip's SRAMs and its die was nearly the full one's; the reduced chip
    is now built on smaller SRAMs (runs/2026-12-23-reduced-chip-in-ci.md).
    Earlier measurements put 25% on the chain's time under load, which
    would take CI past twenty minutes.
12. `cuamba-cts eco` is not built.
13. Arrangement B's partitions synthesize 19% (buffer) and 26% (scheduler)
    over their plans; arrangement B has not been placed.
14. No IR-drop analysis has run; the top grid ends at M6.
15. The divider's reset gate and the scheduler phase enable put data loads
    on clk_div2.
16. The flow's own final report times both corners in one session and
    differs from the judge by hundreds of ps on paths to and from the
    divided clock; only the judge's figures are used.
17. Bracketed partition names are covered by tests/tool/test_escaped_names.py,
    but no test has an instance name that holds a '/' of its own.
18. Until commit 818ffcb the tool's timing sessions dropped every
    inter-partition path whose launch had a bracketed name, so the refine
    rounds of the depth-2 run and of run 2 checked neither setup nor hold
    between partitions. The depth-2 figures predate the fix.
19. Until commit e1b682c the flow's legalization, which pads cells, could
    move an abutting trunk cell off the ends of its wires, and the flow's
    router then left the nets open: cuamba_dly_1 in reduced run 1, and
    cuamba_dly_8 in depth-3 run 5, whose flow stopped with DRT-0206; the two
    unrouted nets of depth-3 run 3 were most likely the same. The tool now
    writes its cells FIRM and checks every trunk net's connectivity on the
    databases it reads and writes. In reduced run 2 and depth-3 run 6 no trunk
    cell moved.
20. On the reduced chip the divided branch comes out earlier after the
    flow's routing than at the place stage. In run 14
    (runs/2026-12-23-reduced-chip-in-ci.md) the scheduler's arrival at func
    slow fell by 20.6 ps, with the slew at the bypass mux's functional
    input falling from 91 to 65 ps. Earlier reduced runs traced this to a
    hold buffer that the flow put between clk_div2 and a data load (item
    15); in run 14 the cause was not traced. The final refine round
    corrects it: in run 14b one round took func slow skew from 50.8 to 29.9
    ps. Before the refine rules of commit 759a512, run 14a's first final
    round had overshot with a detour behind a delay cell (+82.6 ps against
    +46.7 ps predicted) and six rounds ended at 42.0 ps. The reduced chip
    of run 14b misses two bars against a noise band of zero: setup WNS at
    the fast and typical corners (529.8 and 411.0 against 540.0 and 421.4
    ps). The fast one lies on an input port path, as at full size (item 2).
    Both are strict expected failures in tests/chain. The reduced chip's figures before its small
    SRAMs (runs 3 to 13) are in their records; in run 13 it missed seven
    bars.
21. CI time is within the 20-minute aim on the current machine, and was
    not reliably so on the earlier one, so it stays listed. With the
    reduced chain in it, `.ci/run` on a clean clone of commit 6b1597b with
    an empty HOME passed in 16.1 minutes, and one of f59656d in 18.4
    minutes (each 564 + 10 passed and 1 strict expected failure, the
    chain's 32 passed and 2 strict expected failures, the testbench's
    16570 checks, 4 planted faults caught). Without it, on 23 December
    `.ci/run` on a clean clone of commit 2093e25 passed in 7.7 minutes
    (536 + 10 passed and 1 strict expected failure, the testbench's 16568
    checks, 4 planted faults caught), and one of commit dd875d3 in 8.4 minutes
    (515 + 10 passed and 1 strict expected failure, the testbench's 16568
    checks, 4 planted faults caught), one of 7e7f95c in 9.0 minutes with
    nothing beside it (497 + 10 passed), one of 3fb86ff in
    9.9 minutes
    beside two full-size runs (497 + 10 passed and 1 strict expected
    failure, the testbench's 16568 checks, 4 planted faults caught), and
    one of commit 56192e9 in 8.6 minutes (472
    passed and 1 strict expected failure, the routed small case's process
    8.4 minutes). On 22 December `.ci/run` on a clean clone of commit 42bbdd5
    passed in 7.9 minutes on a quiet machine (422 passed and 1 strict
    expected failure, the routed small case's process 7.7 minutes), and on
    commit 512ac31 in 8.0 minutes with two full-size tool runs beside it
    for most of that time (runs/2026-12-22-full-rebuild-test-leg.md).
    Earlier figures: `.ci/run` on a clean
    clone of commit e483023 with an empty HOME passed in 14.5 minutes (372
    passed and 1 strict expected failure), with the routed small case's
    tests in a pytest process of their own (14.1 minutes) beside the rest
    (5.5 minutes), the testbench and the planted faults. The same run on
    commit d731a28, with another OpenROAD run of up to 4 threads beside it,
    took 21.5 minutes (that process 21.0 minutes), so the routed small
    case's chain is still the critical path and slows under load. Before
    the split, the landing of commit 0183262 took 23.8 minutes.
22. Duplicated scripts remain: flow/partition/pins.tcl and flow/top/pins.tcl,
    the two pdn.tcl, flow/partition/grt_post.tcl and record.tcl, and the
    argument parsing of record.py and write_views.py. The partition files
    are content-stamped inputs of the partition runs, so merging them
    rehardens every partition.
23. On the small case the refine step on the flow stand-in's routed
    database misses the tool's own bars, although the build meets them
    (func slow skew 11.7 ps against the 12 ps bound): func slow skew 24.2
    ps, test slow skew 15.5 ps and one inter-partition hold violation
    (u_a3 to u_b0) in test mode, in the CI run of commit e483023 (func slow
    skew 24.2 to 31.7 ps in the runs of commits e1b682c to 5eae59c). That
    run's timing rounds show two causes.
    The stand-in's routing made the u_a3 to u_b0 data path about 15 ps
    faster than the place stage's estimate, so test slow hold went from
    +2.0 to -10.5 ps with the clock pins almost unchanged. The divided
    branch (u_bypass/A1) came out 20 ps earlier at func slow, as on the
    reduced chip (known issue 20). The first final round delayed the
    divided branch and took the skew from 32.7 to 24.2 ps, and every
    further round was undone because it worsened u_a3 to u_b0 hold. The
    stand-in routes without the hold repair that the flow runs after the
    tree. The figure differed between runs with 3 and 4 routing threads.
    The tests accept the exit status 1 that this gives.
24. The timed check undoes a test-leg round that moves a functional leaf
    arrival by more than 2 ps. The margin covers coupling: on the small
    case a rerouted neighbour changed the bypass mux output net's
    capacitance and moved the arrival behind the mux by 1.2 ps in a round
    that did not touch that net. A resize of the test leg's first cell
    moved functional arrival by 3.9 ps at the slow corner but 1.7 ps at
    the fast one, so at the fast corner only the planner's joining-net
    rule keeps such a move out. The margin rests on that one observation.
25. The joining-net rule holds on the test leg only. Applied to the
    divider's leg as well (commit 64bf074, run 8), it changed the build's
    first round and the full chip lost setup between partitions: 81
    failing endpoints, slow WNS -150.0 ps and typical WNS 212.5 ps against
    the baseline's 248.9 ps (runs/2026-12-22-full-rebuild-test-leg.md).
    A divider-leg round may therefore move test-mode arrivals, by 2.6 ps
    at the slow corner in run 9's first round, which the test leg then
    corrects.
26. On the earlier freeze the judge's flat timing read 674 max-slew
    violations at the slow corner in the baseline and 632 in the cuamba
    run (run 9), up to 1185 ps, where the judge's bar counts trunk nets
    alone. Most lay on parser-to-buffer data nets that no top-level cell
    drove, because the partition views carried no slew limit
    (runs/2026-12-22-full-size-review-covers.md). The views now carry the
    cells' limit and the top-level repair buffers those nets; run 10 reads
    266 and 264, and run 12 249 and 250. Of run 10's baseline's 266, 256 lie inside the two packet
    buffers, 57 at input buffers placed away from their ports and the rest
    on internal nets, which only hardening the packet buffer again can
    mend (runs/2026-12-23-views-slew-limit.md).
27. Until run 13 the cuamba run lost setup against the baseline in the
    flow's repair after global routing. The cuamba database reaches global
    routing with the trunk already routed. estimate_parasitics
    -global_routing gave those nets no parasitics, so the repair timed the
    trunk as ideal wires (about 47 ps optimistic on run 12's worst path),
    and with a routed net in the block the global router rebuilt its grid
    without the other nets' usage at each incremental start, so the nets
    that the repair rerouted or created went 54 to 55% onto M2 (36 to 38%
    in the baseline). Run 12's worst net, net2877, ran on M2 and M3 where
    the baseline has it on M6. The route stage now lifts routed nets off
    for global routing and lays them back after it (flow/top/grt_lift.tcl
    and grt_restore.tcl), and run 13 went from 83 to 14 failing endpoints
    and from -144.1 to -35.7 ps (runs/2026-12-23-global-route-lift.md). The
    global router's rebuild was read from its source and its stored grid
    usage, and was not isolated from the parasitics effect.
28. The flow's two-corner sessions take the divided clock's source latency
    from one corner a session (flow/top/divided_clock.tcl), early from the
    slow corner and late from the fast one, since OpenSTA mixes the
    corners there and one value serves each of early and late. The flow's
    repair then sees setup at the slow and hold at the fast corner into
    the scheduler exactly, but hold at the slow and setup at the fast
    corner into the scheduler, and the scheduler's own launches, with an
    error of 286 to 447 ps in the optimistic direction
    (runs/2026-12-23-divided-clock-latency.md). The judge and sign-off time
    one corner a session and see them. On the reduced chip the baseline
    gained small hold misses this way: 22 against 11 in run 11, most at
    the slow corner, where run 10's mixed latency had been pessimistic.
    At full size the baseline's hold count went from 34 to 41 at depth 3
    and is 31 at depth 4; most of it lies on status paths into the
    scheduler, two of them on dont_touch nets that no hold buffer may
    enter.
29. The freeze's window for the baseline's slow-corner WNS, -0.10 T to
    -0.05 T, with failing endpoints on several pairs, is not reached. Once
    the flow set the divided clock per corner (item 28), the depth-3
    baseline read -39.6 ps (-0.033 T). Three kinds of attempt followed:
    whole depths 4, 5 and 6 (-50.2, -232.7 and -323.3 ps,
    runs/2026-12-23-divided-clock-latency.md); one or two light steps
    (IFACE_TAIL) on depth 4 (-246.8 and -150.7 ps); and light steps on
    depths 2 and 3 (-60.0 ps on a reset path with no failing inter-partition
    endpoint, -49.7 ps, -101.5 ps on one pair alone, and -56.1 ps)
    (runs/2026-12-23-global-route-lift.md). The cause is the size and sign
    of a step once synthesis maps the stage anew and the stock repair
    closes what it can: a step moved the WNS by +10 to -197 ps, and two
    added steps made it better, against a window 60 ps wide. The two
    critical pairs lie 38 to 102 ps apart, so the one trial inside the
    window (3 + 1 light, -101.5 ps) leaves the second pair at +0.3 ps. The
    chip stays at depth 4 with no light step, 9.8 ps short of the window
    with 26 failing endpoints on two pairs (datasheet section 11.2).
30. Run 10 and run 12's flows ended detailed routing of the cuamba top
    with 2 and 1 router violations (metal spacing on M2 at a data net),
    where the baseline had none. In run 13, with the trunk lifted off for
    global routing, both the cuamba top and the baseline end with none,
    full and reduced, and so do all three tops of run 14 and the reduced
    tops of runs 14a and 14b. The cuamba tops of runs 13 and 14 pass
    sign-off's routing check; sign-off was not run on the reduced tops
    since the reduced chip moved to small SRAMs.
