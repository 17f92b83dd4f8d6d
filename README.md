# cuamba-cts

cuamba-cts builds the top-level clock trunk of a hierarchical chip at the
clock tree step. It places and routes a buffered trunk from the clock root to
every placed partition's clock pin, and balances the arrival at the
partitions' registers within 3% of the period at the slow and the fast corner
at once, in every mode. Each partition clock pin is a leaf with its own
latency table against clock-pin slew, copies of one master share one table,
and mirrored pin positions are taken from the placed orientation. A clock
divider is an internal node of the tree, and a mux with one input per mode
gets a test leg of its own. The tool writes a replayable change list, the
trunk's placement and routing, and a report per instance, mode and corner.
A last refine round runs on the flow's routed and extracted database.

The algorithms are plain Python. Every database, legalization, routing,
extraction and timing step runs in an OpenROAD session driven by the tool's
own Tcl. The tool is judged on swchip, a switch test chip of the project's
own (four header parsers, two packet buffers and an output scheduler on a
divided clock, with SRAMs), hardened in ASAP7 through
OpenROAD-flow-scripts, against the stock tree builder on the same placed
database, by a flat OpenSTA judge of the whole chip.

## 1 Documents

The documents are listed below.

| Document | Content |
|---|---|
| doc/user_guide.rst | Partition views, configuration, commands, place in the flow, reading the report, limits |
| doc/specification.rst | Commands, configuration, file formats, method, judged figures and bars |
| doc/swchip.rst | The test chip: partitions, ports, clocks, modes, resets, variants, period and freeze |
| doc/design_review.rst | Faults found in the plan, their fixes and the tests that cover them |
| flow/partition/README.rst | Partition flows, port budgets and views |
| flow/top/README.rst | Top-level flow, arrangement, baseline and the cuamba run |
| flow/judge/README.md | The flat judge |
| flow/picture/README.rst | The placement picture with the trunk |
| tests/README.rst | Layout of the tests and the design review cover |
| runs/ | Records of the runs that decided something, failed ones included |

## 2 Installation and use

The tool needs Python 3.11 or later, `openroad`, `sta` and `yosys` on PATH,
and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`
(`/opt/orfs/flow` by default). It is installed into a virtual environment of
the checkout:

    python3 -m venv build/venv
    build/venv/bin/pip install -e . pytest
    export PATH=$PWD/build/venv/bin:$PATH

The commands are listed below. The user guide describes each one and what
it prints.

    cuamba-cts check  --config CONFIG.toml [--database PLACED.odb]
    cuamba-cts build  --config CONFIG.toml [--database PLACED.odb] [--output DIR] [--threads N]
    cuamba-cts refine --config CONFIG.toml --database ROUTED.odb --spef ROUTED.spef [--output DIR] [--threads N]
    cuamba-cts replay --config CONFIG.toml --changes changes.tcl --stage place|final \
                      --database FRESH.odb --output OUT.odb [--compare REFERENCE.odb]

`--threads` (or CUAMBA_THREADS) sets the threads of the routing sessions,
3 by default. The timing sessions run one thread each, four at once. The
small case is a complete example: `make small` builds its placed database,
and `tests/cases/small/cuamba.toml` is its configuration.

The chip's runs are make targets outside CI, with `VARIANT=full` or
`VARIANT=reduced`: `partitions`, `top_place`, `baseline`, `noise`,
`cuamba`, `judge`, `leg_rounds`, `offsets`, `top_picture`, `top_signoff`
and `depth_trial` (flow/top/README.rst). `make full` runs every one of them
for the full chip from committed files, checks the frozen sources against
flow/frozen.txt and runs the baseline's sign-off last. A missed bar in the
judge's comparison does not stop it. These targets call python3 and pytest
from PATH, so build/venv/bin must come first on PATH.

## 3 Tests

CI runs `.ci/run`, which makes the virtual environment and then runs

    make test

It runs the unit tests, the tool tests on the small case (OpenROAD), the
judge's tests, the chip's testbench on every build of the reduced and the
full variant (Icarus Verilog), the reduced
chip's chain (`make test_chain`: its partitions, start database, stock
baseline, cuamba run and judge, and the bars in tests/chain), and the
planted faults of faults/table.csv, each of which must be caught by its
check. A clean clone of 78b6244 took 15.8 minutes on an idle machine
(known issue 11).
`make unit` runs the pure Python tests alone, and `make tool` the tests
that call OpenROAD. With CHAIN_TOP_DIR=build/top/full,
tests/chain/test_held_objects.py checks the full chip's dont_touch nets and
cells through the chain.

## 4 Status

### 4.1 Full chip

Release 1.1 is commit 6d7ac15. Its figures come from run 19
(runs/2026-12-24-release-1.1.md), `make full` on a fresh clone of that
commit with an empty build folder on a new machine, which rebuilt every
partition, view, database and judge report in 1 h 45 min. The chip is
frozen at T = 1200 ps, IFACE_DEPTH = 4 and no light step
(flow/frozen.txt). The judged rows are those of `judge.py compare` in
build/top/full/judge/compare.txt. The noise run came out identical to the
baseline, so every noise band is zero (known issue 3). The bars of
arrangement A are listed below, 20 of the 22 judged ones met.

| Figure | cuamba | Baseline | Bar | Result | Run | Issue |
|---|---|---|---|---|---|---|
| Leaf skew, func slow (ps) | 24.669 | 544.422 | <= 36 | met | 19 | |
| Leaf skew, func fast (ps) | 29.426 | 257.812 | <= 36 | met | 19 | |
| Leaf skew, test slow (ps) | 24.669 | 556.494 | <= 36 | met | 19 | |
| Leaf skew, test fast (ps) | 33.956 | 275.583 | <= 36 | met | 19 | 29 |
| Trunk electrical violations | 0 | 0 | 0 | met | 19 | |
| Inter-partition hold violations | 0 | 31 | 0 (+0 listed) | met | 19 | |
| Inter-partition setup failing endpoints | 4 | 26 | <= 13 | met | 19 | 1 |
| Top-level cell area (um2) | 316.94 | 355.038 | <= 362.1384 | met | 19 | |
| Wire length (um) | 191314 | 194625 | <= 194625 | met | 19 | 1 |
| Power, typical (W) | 0.0438432 | 0.0439401 | <= 0.0439401 | met | 19 | |
| Setup WNS, slow (ps) | -15.9261 | -50.1643 | >= -50.1643 | met | 19 | |
| Setup TNS, slow (ps) | -60.8618 | -673.481 | >= -673.481 | met | 19 | |
| Hold WNS, slow (ps) | 23.1725 | -263.529 | >= -263.529 | met | 19 | |
| Hold TNS, slow (ps) | 0 | -2061.18 | >= -2061.18 | met | 19 | |
| Setup WNS, fast (ps) | 400.554 | 426.06 | >= 426.06 | missed | 19 | 2 |
| Setup TNS, fast (ps) | 0 | 0 | >= 0 | met | 19 | |
| Hold WNS, fast (ps) | 10.7114 | -120.171 | >= -120.171 | met | 19 | |
| Hold TNS, fast (ps) | 0 | -876.424 | >= -876.424 | met | 19 | |
| Setup WNS, typical (ps) | 282.367 | 306.122 | >= 306.122 | missed | 19 | 2 |
| Setup TNS, typical (ps) | 0 | 0 | >= 0 | met | 19 | |
| Hold WNS, typical (ps) | 33.427 | -166.608 | >= -166.608 | met | 19 | |
| Hold TNS, typical (ps) | 0 | -1112.49 | >= -1112.49 | met | 19 | |
| Tool run time, rerouting excluded (s) | 896.3 (build 818.2, refine 78.1), on a loaded machine | | < 1200 | met | 19 | |
| Replay onto a fresh database | same netlist, placement, trunk wires and wire digest, both stages | | the same | met | 19, `make replay` | |

The stock tree clocks the scheduler, behind the divider, at 1094.9 ps
against 550.5 to 584.9 ps for the other partitions (judged leaf arrival,
func, slow, run 15). The tool's run time comes from the cuamba run's
stamps. Both stages of run 19's change list replay onto fresh copies of
the start and routed databases with no difference in netlist, placement,
trunk wires or the digest of every net's wiring (`make replay
VARIANT=full`); the reduced run 14b replays the same way. On the small
case tests/tool/test_replay.py and test_refine.py check it.

Sign-off of run 19 (`make release_signoff`, each check in a folder of its
own) passes placement, routing, drc (228 sampled windows) and logic
equivalence on both tops, fails electrical on both on slew at the flow's
placement buffers and, in the baseline, the root mux (the cuamba top 4
pins at SS, the baseline 11, none at a trunk cell), and finds no antenna
rule to apply (known issue 6).

Two conditions of the freeze are not met: the packet buffer misses T at
its own level (known issue 5), and the baseline's slow WNS of -50.2 ps
(-0.042 T) lies outside the window of -0.10 T to -0.05 T (known issue 21).

### 4.2 Releases and attempts

Release 1.0 (commit 158adfd, run 15, runs/2026-12-24-release-1.0.md) met
18 of the 22 bars. Release 1.1 adds the setup guard, the recovery ceiling
and timing sessions that read the constraints with the tree built; it was
first run as run 16 on run 15's inputs and gave the same figures as run 19.
The failing-endpoint and wire bars are met through the flow's repair of
data paths after a trunk whose arrivals differ as much as through the
tool: the trunk's own wire is release 1.0's (2,490.5 um at the build), and
the data wire is 3,524 um shorter. The full-size runs after release 1.0
are listed below (runs/2026-12-24-bar-attempts.md). None of the branches
was kept.

| Run | Commit | Change | Bars met | Failing endpoints | Wire (um) | Setup WNS slow / fast / typical (ps) |
|---|---|---|---|---|---|---|
| 15 | 158adfd | release 1.0 | 18 | 14 | 194,838 | -35.7 / 408.3 / 290.1 |
| 16 | 77316bb | setup guard (main) | 20 | 4 | 191,314 | -15.9 / 400.6 / 282.4 |
| 17 | 8ddfbc2 | merge window (branch trial/trunk-window) | 19 | 13 | 194,754 | -32.9 / 418.6 / 303.7 |
| 18 | 720857e | both | 16 | 31 | 194,714 | -52.0 / 391.6 / 271.4 |
| 19 | 6d7ac15 | release 1.1 | 20 | 4 | 191,314 | -15.9 / 400.6 / 282.4 |
| 20 | 17608b0 | fan-out shape (branch trial/fanout) | 15 | 52 | 200,318 | -131.6 / 408.5 / 236.7 |
| Bar | | | 22 | <= 13 | <= 194,625 | >= -50.2 / 426.1 / 306.1 |

### 4.3 Reduced chip

The reduced chip, built on small SRAMs, was run with `make test_chain` and
the tool at commit 759a512 (run 14b, runs/2026-12-23-reduced-chip-in-ci.md).
The rows below are `judge.py compare` on
build/top/reduced/judge/{baseline,cuamba}/judge.json, with the baseline in
place of the noise run as in tests/chain. It meets 20 of 22 bars.

| Figure | cuamba | Baseline | Bar | Result | Run | Issue |
|---|---|---|---|---|---|---|
| Leaf skew, func slow / fast (ps) | 30.575 / 6.983 | 508.08 / 251.88 | <= 36 | met | 14b | |
| Leaf skew, test slow / fast (ps) | 30.575 / 6.984 | 461.619 / 238.437 | <= 36 | met | 14b | |
| Trunk electrical violations | 0 | 0 | 0 | met | 14b | |
| Inter-partition hold violations | 0 | 18 | 0 (+0 listed) | met | 14b | |
| Inter-partition setup failing endpoints | 0 | 0 | <= 0 | met | 14b | |
| Top-level cell area (um2) | 129.252 | 155.583 | <= 158.6949 | met | 14b | |
| Wire length (um) | 42503.7 | 42520.2 | <= 42520.2 | met | 14b | |
| Power, typical (W) | 0.0322313 | 0.0322846 | <= 0.0322846 | met | 14b | |
| Setup WNS, slow (ps) | 68.9429 | 52.8584 | >= 52.8584 | met | 14b | |
| Setup WNS, fast (ps) | 529.821 | 539.953 | >= 539.953 | missed | 14b | 20 |
| Setup WNS, typical (ps) | 410.953 | 421.412 | >= 421.412 | missed | 14b | 20 |
| Setup TNS, hold WNS and hold TNS at each corner (8 bars) | | | no worse | met | 14b | |

## 5 Arrangement B and the parser drop

Arrangement B (six parsers, two packet buffers, one scheduler) and the
parser drop are frozen at interface depth 2 with B's lane ports in_ready
and out_valid gated by the synchronized reset as well as by each
partition's reset stage (swchip datasheet, section 8.3). The manifest is
flow/frozen_b.txt (commit 76f5f32), and the layouts were built at commit
003ba58 (record: "Arrangement B and the parser drop frozen again with the
lane gating"). No cuamba-cts command has run on B or the drop.

Every kind closes at T: B's parser (+19.6 ps slow setup), the packet buffer
(+3.2 ps, core at 40%), the scheduler (+150.6 ps), and the drop's parser in
B's outline and pins (+2.7 ps). The figures of the stock baselines at the
slow corner, judged flat, are listed below.

| Figure | B (baseline = noise run) | Drop (baseline = noise run) |
|---|---|---|
| Setup WNS (ps) | -87.6 | -88.6 |
| Setup TNS (ns) | -0.60 | -0.53 |
| Inter-partition setup failing endpoints | 13, 2 pairs | 9, 1 pair |
| Inter-partition hold violations | 34 | 33 |
| Worst pair | g_parser[1] to g_buffer[0] | g_parser[1] to g_buffer[0] |

Both WNS lie in the window of -0.10 T to -0.05 T, and each noise run
equals its baseline in every judged figure. `make signoff_b` passes
placement, routing, drc and equiv on both baselines and fails electrical
on slew (known issue 30). No ECO or metal-change script
was written for any layout of B, so none is kept aside. The earlier freezes
are in the records "Arrangement B frozen as a held-out block" and
"Arrangement B and the parser drop frozen at depth 2", the second void
since the lane gating.

## 6 Known issues

Each issue gives what is missed or not built, its best figure and its
cause as now understood. Where an issue has a history, the record in runs/
that holds it is named by its title.

1. The failing-endpoint and wire bars are met in release 1.1 (4
   endpoints, 191,314 um) through the flow's repair of data paths as much
   as through the tool, whose own trunk wire stays at 2,490.5 um after
   three attempts. The tool's pair timing read run 15's critical pairs 29
   and 4 ps more optimistic than the flat judge, from the arcs of the
   frozen timing models, and the setup guard (30 ps) covers it. Records:
   "The three missed bars of release 1.0: causes read on run 15, and
   attempts", "Causes of run 14's three missed bars, a changed plan and
   two wire trials".
2. Setup WNS at the fast and typical corners is missed: 400.6 and 282.4 ps
   in release 1.1 against 426.1 and 306.1 ps, and 418.6 and 303.7 ps at
   best after three attempts (run 17, branch trial/trunk-window). The
   worst path runs from an input port into a parser, and its slack follows
   the parser's early clock arrival against the late one of the reference
   register that the constraints pick, in a packet buffer. So the port
   paths want the parsers later than the buffers, where the critical pair
   g_parser[1] to g_buffer[0] wants them earlier. Records: "The three
   missed bars of release 1.0: causes read on run 15, and attempts",
   design review sections 3 and 4.
3. Every noise run (router seed 7) came out identical to its baseline in
   every judged figure at depths 2, 3 and 4, byte for byte in run 14, so
   every noise band is zero and those bars allow no loss. Records: "The
   tool on the frozen depth-3 chip", "The divided clock in the flow's
   two-corner repair (run 11)".
4. The topology cannot yet make a critical pair siblings without losing
   balance: merging it first (run 5, commit 806d1fb) put the small case's
   divided leaf 43.3 ps off its 12 ps bound and was reverted. Record: "The
   tool on the frozen depth-3 chip".
5. T is 1200 ps with the full packet buffer 34.9 ps short of slow setup at
   its own level. Six attempts missed, the best (-11.2 ps) being RTL without
   three high-fanout selects on branch trial/pkt-buffer-selects, not frozen
   since it changes the baseline's failing paths. Records: "Full partitions
   routed at 1200 ps", "Packet buffer at T: attempts four to six".
6. Sign-off's electrical check fails on both full tops of release 1.1 (run
   19) on slew at the slow corner, over the 320 ps limit: the cuamba top
   has 4 pins (worst place3491/A, 379.0 ps), all inputs of the flow's
   placement buffers, and the baseline 11 (worst u_rootmux/mux/B2, 404.9
   ps), none at a trunk cell. Placement, routing, drc and equivalence pass.
   Antenna judges nothing, because the kit's LEFs hold no antenna rules,
   and lvs, power and timing were not run by sign-off. Records: "Release
   1.1: `make full` from a clean checkout", "Sign-off of run 14's
   full-size tops, one check a run".
7. The partitions are hardened at 56 to 58% utilization against the 65%
   planned. At a core utilization of 63% the parser missed T (-17.5 and
   -24.7 ps) and the packet buffer's global routing stopped on congestion
   over its SRAMs, in three attempts. Records: "Full chip rebuilt from
   committed files, and the test leg's joining net", "Partitions at 65%
   utilization: attempts two and three".
8. The trunk rule is double spacing at the minimum width, because the width
   tables of M6 and M7 allow no double width.
9. `test_finding7_functional_arrival_unchanged_by_test_leg` is a strict
   expected failure, since the small case's trunk makes no test-leg round to
   compare. tests/tool/test_test_leg_edit.py covers the rule, and at full size
   `make leg_rounds` (0.819 ps at most in run 14). Record: "Full chip
   rebuilt from committed files, and the test leg's joining net".
10. The resize delay predicted by refine was short by 8.5 ps on the small
    case. The timed re-check of each round catches it. A setup recovery
    round is undone when its timing leaves a mode and corner above the
    bound less 2 ps, or above its skew before the round where that was
    higher.
11. CI time varies around the twenty minutes. Clean clones passed
    `.ci/run` in 18.4 minutes (fc11e8a), 21.4 minutes (76bc98a), 17.7
    minutes (d072e1d) and 15.8 minutes (78b6244, with the full chip's
    testbench added) on an idle machine, and in 15.4 minutes (459c4e3) on
    another machine of the same kind beside a packet buffer's hardening,
    the eco's tool tests (15.1 minutes) being the longest group. A clone
    of 9e39b4c had taken 22.3 minutes before the chain's cores were set by
    each stage's CPU time and the side groups were put at nice 5, and a
    clone of 0533f5b took 31.8 minutes beside a full-size routing run, and
    one of 003ba58 39.5 minutes beside four. Records: "Known-issue
    histories" (section 11), "CI time: the reduced chain's critical path
    and its cores", "Arrangement B's lane ports closed at once, and B and
    the drop rebuilt", "Arrangement B and the parser drop frozen again
    with the lane gating".
12. `cuamba-cts eco` is built to the reviewed specification (section 5.7)
    and tested on the small case's drop, where it meets the tool's bars
    with 2 trunk edits against 46 for a full rebuild and both its stages
    replay with no difference (`make test_eco`, 19 tool tests). It has not
    run at full size, since B and the drop are not yet run by the tool.
    The eco's tool tests took 32 minutes on two cores (59 minutes of CPU)
    and 16.8 minutes in CI on an idle machine. Of the unit tests written from the
    specification alone, two of review row R56 are strict expected
    failures: by section 5.7.2 an edit on the root net changes the root
    stage's load and so reaches every leaf, and a hold failure then bans
    it as well. The older test of pairs before group 2 singles is a strict
    expected failure against rule 3 of section 5.7.3. The same tests found
    faults in the specification that are not yet mended: tests 4b and 4f
    of section 5.7.3 have no margin, so a change of a few fs at a sibling
    refuses an edit, and section 2 does not order the eco's input checks
    against its first session. Rows R51, R57 and R59 have no test of their
    own. A walk-through of the guide's eco section on the small case's
    drop, by a user new to it, led to the guide's section 9 as it stands.
    What it found in the code is not mended: eco --help does not mark its
    required options, tests/cases/small/build.py fixes 3 routing threads,
    tests/cases/small_drop/views.py ignores --help, and no configuration
    of the small case's drop is committed, so the guide makes one with sed.
    A full rebuild on the small drop misses its own 12 ps bound by 0.5 ps.
13. Arrangement B's partitions place 6 x 12,707 + 2 x 29,596 + 20,050 =
    155,484 cells against the 118,000 that the requirements give; the RTL
    was neither padded nor cut to meet the plan. Record: "Arrangement B and
    the parser drop frozen again with the lane gating".
14. Static IR drop (`make ir_drop`) misses the top grid's 2% on the run-14
    baseline, 5.67% on VDD at g_buffer[0] and 4.26% on VSS, over every
    partition copy, while every partition meets its 3% share (swchip
    datasheet, section 11.4). The top grid ends at M6, with bumps assumed
    at a 50 um pitch per rail, and no grid above M6 was tried. The flow
    leaves the supply pins of its 20 dont_touch repeaters on no net, so the
    top was analysed on a copy with them joined, and the fix belongs in
    the frozen flow/top/dont_touch.tcl. The cuamba top was not analysed.
    Record: "Static IR drop of the partitions and the baseline top".
15. The divider's reset gate and the scheduler phase enable put data loads
    on clk_div2, where the flow's hold repair can insert a buffer (item 20).
16. The flow's own final report times both corners in one session and
    differs from the judge by hundreds of ps on paths to and from the
    divided clock. Only the judge's figures are used.
17. Bracketed partition names are covered by tests/tool/test_escaped_names.py,
    but no test has an instance name that holds a '/' of its own.
18. The flow's two-corner sessions set the divided clock's source latency
    early from the slow and late from the fast corner, so its repair sees
    hold at slow and setup at fast into the scheduler 286 to 447 ps
    optimistic. All 31 baseline hold violations lie on status paths into the
    scheduler. Record: "The divided clock in the flow's two-corner repair
    (run 11)".
19. The judge's flat max-slew reports at the slow corner hold 249 pins in
    run 14's baseline and 243 in its cuamba top, of which 233 and 234 lie
    inside the packet buffers, which only hardening the packet buffer again
    can mend. The judge's bar counts trunk nets alone. Records: "Full-size
    covers of review findings 1, 3 and 5, and data-net slew", "Partition
    views with a slew limit, and the chip built again (run 10)".
20. On the reduced chip the scheduler arrives 20.6 ps earlier after the
    flow's routing (run 14b, func slow), for a cause not traced, and the
    final round corrects it (50.8 to 29.9 ps). Setup WNS misses at the fast
    and typical corners as in item 2, strict expected failures in
    tests/chain. Record: "The reduced chip on small SRAMs, and refine
    rounds checked on their timing (run 14)".
21. The baseline's slow WNS misses the freeze's window of -0.10 T to
    -0.05 T by 9.8 ps at depth 4. No depth or light step reaches it on
    several pairs, since one step moves the WNS by up to 197 ps against a
    60 ps window (swchip datasheet, section 11.2). Records: "The divided
    clock in the flow's two-corner repair (run 11)", "The trunk in the
    flow's global-route repair, and stage trials (run 13)".
22. Duplicated scripts remain: flow/partition/pins.tcl and flow/top/pins.tcl,
    the two pdn.tcl, flow/partition/grt_post.tcl and record.tcl, and the
    argument parsing of record.py and write_views.py. The partition files
    are content-stamped inputs of the partition runs, so merging them
    hardens every partition again.
23. On the small case the tool meets its own bars at build and at refine
    with 0.8 ps to spare on the 12 ps bound (func slow skew 11.2 ps), which
    the tests assert. The flow stand-in's hold repair estimates the routed
    trunk from placement, as the flow's does, and over-repairs u_a3 to
    u_b0 with six hold buffers. The flow may do the same at full size,
    which was not checked. Record: "The tool on the small case".
24. The timed check undoes a test-leg round that moves a functional leaf
    arrival by more than 2 ps. The margin covers coupling (1.2 ps seen on
    the small case) and rests on that one observation. At the fast corner
    only the planner's joining-net rule keeps out a resize of the leg's
    first cell (1.7 ps). Record: "Full chip rebuilt from committed files,
    and the test leg's joining net".
25. The joining-net rule holds on the test leg only. On the divider's leg
    as well (commit 64bf074, run 8) it cost setup between partitions (81
    failing endpoints), so a divider-leg round may move test-mode arrivals,
    which the test leg then corrects. Record: "Full chip rebuilt from
    committed files, and the test leg's joining net".
26. A walk-through of the user guide on the small case from a clean clone
    left three faults unmended. A merge mux whose mode inputs are swapped in
    the configuration passes check, and build then exits with status 3
    after routing (the trunk net leaves the trunk layers), not 2, naming a
    log path in the work folder that has since been moved to out.failed.
    CUAMBA_THREADS sets the routing threads but not the four timing
    sessions, so the tool uses more cores than it is given.
    flow/scripts/views/write_views.py (frozen) describes only its corner
    options in --help.
27. The tool has not run on arrangement B or the drop, so release 2.0's
    held-out run and the eco at full size are not built. B and the drop
    are frozen (section 5). B's start database holds the root clock mux
    u_rootmux/mux in place (FIRM), because the stock tree builder cloned
    it, and a clone must join its select, the dont_touch net test_mode
    (ODB-0373); A's start database holds none. Records: "Arrangement B
    and the parser drop frozen again with the lane gating", "Arrangement
    B's lane ports closed at once, and B and the drop rebuilt".
28. The tool's pair timing was queried per input pin, which hid a pair
    behind a worse path from another launch and read later paths without
    clock pessimism removal. It is now queried per ordered pair. On run
    19's routed database nine test-mode setup slacks read 4.5 to 79.8 ps
    higher, and a full-size rerun of A with it wrote run 19's change list
    and judged equal in every figure. The item stays listed because no run
    on B has used it yet. Record: "Pair timing queried per ordered pair".
29. Test fast skew in runs 16 and 19 is 34.0 ps against the 36 ps bound, and the
    recovery ceiling (bound less 2 ps) has no margin for coupling on modes
    that a recovery move does not touch, so such a round can be undone by
    up to 2 ps of noise.
30. Sign-off of arrangement B fails electrical on slew (limit 320 ps) at
    both baselines and at two kinds. `make signoff_b` finds 25 pins over
    at SS on B's baseline (worst input74/A, 381.8 ps) and 22 on the
    drop's (worst input114/A, 373.8 ps), all inputs of the flow's port
    and placement buffers (input74 stands mid-die, at the end of the wire
    from its port) and none at a clock tree cell; placement, routing, drc
    (364 of 1,820 windows) and equiv pass,
    antenna judges nothing, and power, ir, lvs and timing were not run.
    At the partitions (`signoff run signoff/partition_b.toml`), B's
    packet buffer has 29 pins over at SS (worst _30515_/A, 514.7 ps), 8 at
    TT and 5 at FF. The drop's parser has 22 at SS (worst _19668_/A2,
    361.8 ps), 7 at TT and 7 at FF, all loads of net _05517_, which the
    OR2x6 _19391_ drives with 22 loads. Placement, routing, equiv and
    slack pass at every kind, and B's parser and scheduler pass electrical
    too. Power and ir were left out, since the feed points come from A's
    top, and no partition GDS was written for drc. Records: "Arrangement B
    and the parser drop frozen again with the lane gating", "Arrangement
    B's lane ports closed at once, and B and the drop rebuilt".
31. The testbench's checks have known gaps. The lane ports' check after
    the release of rst_n can fail only where a fault also breaks the
    parser's table sweep or the FIFO's registered ready, which hold the
    ports low there as well. Random traffic never reaches the end of the
    scheduler-reset window, so only the directed reset tests it. A buffer
    that counts ARM as a link that is up (link_up = link != BUF_FLUSH in
    pkt_buffer.sv) passes every check on the reduced chip. Record:
    "Arrangement B's lane ports closed at once, and B and the drop
    rebuilt". The words held ahead of an egress stall (datasheet section
    5.4) are checked for two-word packets of one class on one lane at a
    time only, and the testbench's figures are a copy of the datasheet's
    table that must be changed with it.
