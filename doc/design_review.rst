.. ------------------------------------------------------------------
.. design_review.rst  Faults found in the plan and what covers them
.. ------------------------------------------------------------------

=============
Design review
=============

1 Findings
==========

The plan of the tool and of the test chip was worked through on concrete
cases before design work began, and again once the first plan was fixed.
Each row below is a fault that a case showed, the fix taken into the
specification, and the test or run that covers it. A tool test runs on the
small case of tests/cases/small, a judge test on the judge's own small case.
A cover that has not run yet says so.

===== ======== ============================== ============================== ==============================================================
Id    Severity Failing case                   Fix                            Cover
===== ======== ============================== ============================== ==============================================================
R1    High     A branch balanced by a 120 to  A detour is a stage placed off ``test_finding1_detour_is_off_path_stage`` (tool). Full size,
               150 um wire-only detour is     the direct path, so that pin   run 9 with ``make offsets``
               straightened by the flow's     positions force the length.    (runs/2026-12-22-full-size-review-covers.md): the flow's
               later routing, so the leaf     Trunk nets have a fixed layer  routing moved the scheduler leaf, which stands behind a 226 um
               arrives 30 to 40 ps early in   range and a double-spacing     detour, by -12.0 ps against the tool's place stage (func
               the judge and the report's     rule. A last refine round runs slow), and the final stage's offsets agree with the judge
               detour lengths are false.      on the routed and extracted    within 1.1 ps at every partition leaf
                                              database.
R2    High     The divider as a zero-latency  The divider's clock pin is an  ``test_finding2_divider_internal_node`` (tool),
               leaf puts the scheduler about  internal node whose required   ``test_finding2_generated_clock_includes_source_latency``
               225 ps late, which no positive arrival subtracts the divided  (judge). Full-size judge: functional leaf skew 26.1 ps (slow)
               delay can fix.                 branch per corner, timed on    and 24.7 ps (fast) in runs 4 and 9, and 14.8 and 30.1 ps in
                                              the placed database. The       run 10 (runs/2026-12-23-views-slew-limit.md), with the
                                              target moves later where the   scheduler on the divided branch, against 619.9 and 299.2 ps,
                                              root cannot deliver it.        then 558.1 and 270.4 ps, for the stock tree
R3    High     Divider, bypass mux and        No cell with a pin on a clock  ``test_finding3_dont_touch_clock_sink_rejected``,
               synchronizers were dont_touch  net is dont_touch. check       ``test_finding3_dont_touch_nets_cells_and_sites_unchanged``
               on the root net, so OpenROAD's rejects a dont_touch clock     (tool). Full size, run 9 with tests/chain/test_held_objects.py
               connect and disconnect fail    sink and writes nothing.       (runs/2026-12-22-full-size-review-covers.md): the start
               (ODB-0369, ODB-0370).                                         database's 32 dont_touch nets and 19 dont_touch cells keep
                                                                             their pins in the tool's trunk database and in both routed
                                                                             tops, and their masters, orientations and places; no wire was
                                                                             added to them before the flow's routing. Run 10 moved one
                                                                             repeater in the flow's legalization after global routing; the
                                                                             cells are FIRM since, and runs 11 and 12
                                                                             (runs/2026-12-23-divided-clock-latency.md) pass on all four
                                                                             databases
R4    High     Interfaces registered at both  Interfaces are not registered  Full baselines (runs/2026-12-21-full-swchip.md): at depth 2
               ports leave the baseline's WNS at the port. A combinational   WNS -63.5 ps with no failing inter-partition endpoint; at
               window without a solution.     stage of parameterized depth   depth 3, frozen, WNS -105.4 ps with 66 failing endpoints on
                                              lies on each inter-partition   two parser-to-buffer pairs, and -75.9 ps with 60 on the same
                                              path. T is fixed first, then   pairs once the views carried the slew limit
                                              the depth.                     (runs/2026-12-23-views-slew-limit.md). With the divided
                                                                             clock set per corner in the flow: -39.6 ps at depth 3, and
                                                                             -50.2, -232.7 and -323.3 ps at depths 4, 5 and 6, none in the
                                                                             window; frozen at 4 with 26 failing endpoints
                                                                             (runs/2026-12-23-divided-clock-latency.md). Missed
R5    High     One latency per corner, taken  The latency table is indexed   Partition views with four slews per corner (31 ps at SS
               at one slew, hides 34 ps at SS by clock-pin slew and          between 25 and 145 ps on the reduced parser).
               between copies driven with 25  interpolated. Every leaf is    ``test_interpolation_is_linear_between_points``,
               and 145 ps of slew.            held to one target slew.       ``test_extrapolation_uses_end_points`` (unit). Full size, run
                                                                             9 with ``make offsets``: partition pins driven at 15 to 85 ps
                                                                             of slew (the scheduler's 15 ps at the fast corner
                                                                             extrapolated), and the final stage's offsets from the latency
                                                                             tables agree within 1.1 ps with the judge, which times every
                                                                             partition's own tree flat
R6    Medium   With both corners in one       Each mode and corner is timed  ``test_finding6_fast_corner_own_session`` (tool),
               session, a divided clock gets  in an OpenROAD session of its  ``test_finding6_fast_corner_divided_clock_reads_fast_delays``
               the slow latency up to its     own. The flow's two-corner     (judge), ``tests/tool/test_divided_clock.py``. Run 11
               divider at the fast corner     repair takes the divided       (runs/2026-12-23-divided-clock-latency.md): the flow's repair
               too.                           clock's source latency from    no longer reads a false -280 ps into the scheduler on the
                                              one session per corner.        cuamba top, nor a false -552 ps of hold on the baseline
R7    Medium   Test-mode offsets corrected    The bypass mux is a merge      ``test_finding7_test_leg_only``,
               below the bypass mux move      point with one input per mode. ``test_finding7_functional_arrival_unchanged_by_test_leg``,
               functional arrival, and the    Test-mode corrections go on    ``test_finding7_last_leg_cell_resize_keeps_functional``,
               rounds swing between modes.    the test leg alone, which      ``test_finding7_mux_input_delay_keeps_functional``,
                                              joins the trunk at its top.    ``test_finding7_first_leg_cell_resize_moves_functional``,
                                                                             ``test_finding7_planner_keeps_test_leg_off_functional_nets``,
                                                                             ``test_finding7_test_leg_round_undone_on_functional_shift``
                                                                             (tool), and
                                                                             ``test_allowed_pins_of_test_leg_leave_the_joining_net`` and
                                                                             ``test_arrivals_moved_beyond_noise`` and
                                                                             ``test_functional_move_over_limit_fails`` (unit). Full-size judge,
                                                                             depth 3 (run 4 of runs/2026-12-21-full-depth3-tool.md, run 9 of
                                                                             runs/2026-12-22-full-rebuild-test-leg.md): test-mode skew 15.6 ps
                                                                             slow and 18.2 ps fast. Functional arrival across the test-mode
                                                                             corrections, run 9 with ``make leg_rounds``: the build's one
                                                                             test-leg round moved functional leaf pin arrival by at most
                                                                             0.049 ps (slow) and 0.025 ps (fast), read from the tool's own
                                                                             timing of the rounds, since the judge reads final databases
                                                                             only
R8    Medium   Synthesized sizes understate   Cells are counted in the final Full partition runs at 1200 ps
               placed sizes by 8 to 24%, so   placed netlist. RTL parameters (runs/2026-12-21-partitions-t1200.md): 12,779, 16,822 and
               run-time budgets are set for   are set before T is fixed.     13,480 placed cells against 12,000, 16,000 and 14,000
               the wrong size.
R9    Medium   Skew read as late launch       Leaf skew compares mean late   ``test_finding9_skew_reads_mean_late_arrival`` and the other
               against early capture adds     arrivals with one derate at    finding 9 tests (judge)
               about 25 ps of derate alone.   every leaf.
R10   High     The change list ends before    The change list has a stage    ``test_replay_final_stage``,
               the last refine round, so      final for the routed database, ``test_replay_final_stage_refuses_unrouted_database`` (tool)
               replay reproduces an older     and replay compares against
               trunk than the one judged.     the judged database.
R11   High     Skew balancing alone cannot    Refinement may shift a         Full-size cuamba runs on the frozen depth-3 chip
               halve the setup failures of a  partition's arrival within the (runs/2026-12-21-full-depth3-tool.md): 39 and 58 failing
               baseline already balanced at   bound to recover               endpoints against the baseline's 66 and a bar of 33, and a
                                                                             third attempt stopped in the flow's routing; run 10 on the
               the slow corner.               inter-partition setup slack,   refrozen chip (runs/2026-12-23-views-slew-limit.md): 97
                                              to be confirmed on the         against 60 and a bar of 30; run 12 at depth 4
                                                                             (runs/2026-12-23-divided-clock-latency.md): 83 against 26
                                                                             and a bar of 13; run 13 with the trunk lifted off for global
                                                                             routing (runs/2026-12-23-global-route-lift.md): 14 against
                                                                             26 and a bar of 13. Missed
                                              baseline before the chip is
                                              frozen.
R12   High     A refine move after the last   Every refine round times       ``test_refine_rejects_hold_violation``,
               hold repair leaves an          inter-partition hold in all    ``test_refine_rejects_hold_violation_on_routed_database``,
               inter-partition hold violation modes and corners and rejects  ``test_timing_paths_name_escaped_partitions`` (tool).
                                                                             Full-size judge, depth 3: no inter-partition hold violation in
                                                                             run 4 (52 in the baseline), in run 10 (34 in the baseline) and
                                                                             in run 12 at depth 4 (31 in the baseline)
               that nothing fixes.            a move that creates or worsens
                                              a violation.
R13   High     A grant held for one clk_div2  The buffers get a phase enable Testbench checks of one dequeue per grant and no lost report,
               cycle is sampled twice by a    marking the clk edge that      both modes, and that each grant load in func mode falls on a
               buffer on clk, and a one-clk   meets the scheduler's edge,    clk_div2 rising edge, which the func-mode multicycle path
               pulse can be lost.             held at 1 in test mode.        from clk_div2 to clk rests on (tb/run.sh)
R14   High     Resetting one domain alone     Either reset flushes both      Testbench: each reset alone in mid-traffic, and an access in
               leaves buffer and scheduler    sides' queue state, and no     the first cycle after it ends (tb/run.sh)
               queue state inconsistent, and  side is ready until both are
               ingress can accept during      flushed. Ingress is not ready
               reset.                         during clk's reset.
R15   High     The flow's padded legalization Trunk cells are written FIRM.  ``test_refine_rejects_destroyed_trunk_wire``,
               moved an abutting trunk cell   Every trunk net's wire must    ``test_refine_rejects_cut_trunk_wire``,
               off the ends of its wires, and join all of the net's pins:    ``test_routed_database_passes``, ``test_final_database_passes``
               the flow's router left its     refine refuses a routed        (tool), tests/unit/test_routes.py. Reduced run 2 and depth-3
               nets open (reduced run 1,      database that breaks this, and run 6: no trunk cell moved
               depth-3 run 5), so refine      build and refine check their   (runs/2026-12-22-reduced-chain-and-trunk-checks.md)
               timed a broken trunk.          own output.
R16   High     The flow's repair after global The route stage lifts every    ``tests/tool/test_grt_lift.py`` (tool): round trip and each
               routing timed the tool's       routed net off ahead of        stop. Full run 13 (runs/2026-12-23-global-route-lift.md):
               routed trunk as ideal wires,   global routing and lays its    the baseline unchanged, the cuamba run from 83 to 14 failing
               and the global router rebuilt  recorded guides and wire back  endpoints and from -144.1 to -35.7 ps slow WNS
               its grid without the other     before the database is
               nets, so repair nets went to   written.
               M2 (run 12).
===== ======== ============================== ============================== ==============================================================

2 Changed plan for the release
==============================

A change of method was planned against three bars that the full chip of
run 14 misses: inter-partition setup failing endpoints (14 against at most
13), wire length (194,838 against 194,625 um) and setup WNS at the fast
and typical corners. Its four parts were:

- P1, each pair's setup and hold slack at the final stage corrected by the
  difference between one flat timing of the whole chip and the tool's
  timing on the partitions' timing models;
- P2, setup recovery allowed up to the bound less each move kind's
  prediction error, with a gain rule that counts failing pairs;
- P3, every merge's combination chosen by wire plus 200 um per um2 of
  cell area, in place of the least area first;
- P4, the delay that a merge adds to both of its branches charged as
  insertion delay.

The plan was worked through on concrete cases, from the requirements and
the plan alone, before any part of it was built. The faults found are listed
below. None of it was kept: two trials of R21's fix were built and measured
with the tool's build on run 14's start database, and the rest waits on the
fixes given.

===== ======== ============================== ============================== ==============================================================
Id    Severity Failing case                   Fix                            Cover
===== ======== ============================== ============================== ==============================================================
R17   High     P2 counts failing pairs where  Keep each pair's endpoints     Not built
               the bar counts endpoints. A    near failing from the flat
               +8 ps shift at g_buffer[0]     timing of P1; a move shifts
               fixes 5 of 13 endpoints, makes them all by the change of
               20 others fail on              capture less launch, so the
               g_buffer[0] to g_parser[2],    count is predicted exactly.
               and passes P2's sum rule (+5   Take a move only if the slow
               ps): 29 against a bar of 13.   count falls or stays level
                                              with a better sum.
R18   High     P4 cannot recover fast and     Time the constraints' port     Not built. Removing all four shared delay cells by
               typical setup WNS. The port    paths, with the reference      set_assigned_delay in the judge's session gave 423.0 ps fast
               paths lose 0.10 ps a ps of     pins read from the SDC, in the (needs 426.1) and 311.1 ps typical (needs 306.1) on run 14
               shared delay, so 178 ps less   flat sessions of P1, and give
               shared delay would be needed   the referenced partition a
               at fast; all the leveling      branch of its own from the
               cells hold about 100 ps, and   root, with the leveling below
               P4's common part at the        the split.
               divider's merge about 30.
R19   Medium   P2's ceiling of bound less     Apply bound less E only to the Not built
               2 ps refuses every move when   modes and corners that a move
               any mode is at 34 to 36 ps,    raises; the others keep their
               also modes the move leaves     own value.
               unchanged.
R20   High     A round predicted at 34.0 ps   During recovery, undo a round  Built for setup recovery, with the prediction held to
               that times at 37.4 ps is only  that leaves any mode above     max(bound - 2 ps, its skew before) and not to 10 ps, since a
               1.9 ps worse and is kept over  max(bound - 2 ps, its value    round timed above that is undone as timed_worse
               the bound. E of 2 ps rests on  before). Keep 10 ps for every  (tests/unit/test_rounds.py, test_recovery_round_ceiling). The
               no measurement.                move kind until logged         error of each move kind is not logged yet.
                                              predicted against timed
                                              errors give E per kind.
R21   Medium   P3 at 200 um per um2 keeps a   Balance the top-level          Two trials, neither kept (build on run 14's start database,
               detour wherever a cell costs   registers, which the skew does runs/2026-12-23-release-plan-trials.md). Merges of register
               more than the detour, and      not count, only where their    subtrees chosen by wire plus cell area gave the same trunk as
               still balances the four        timed setup or hold needs it,  run 14 (2,490.5 um, 885.3 um of detour). Register subtrees
               synchronizer flops that count  and choose wire against cells  hung unbalanced gave 2,432.6 um (584.4 um of detour) but a
               for nothing (414 um of wire).  by both bars over the tree.    target 37.4 ps later at func slow and the root synchronizer
                                                                             284 to 419 ps early, which the flow's hold repair would have
                                                                             to cover
R22   Medium   P1's new inputs (netlists and  Check every new key and file   Not built
               SPEFs) are found missing only  before any edit, and compare
               at the final stage, after the  the flat latency of each
               place stage has written; a     master with its timing model.
               stale netlist after a
               re-hardening goes unseen.
R23   Low      P4's rate of 100 um/ps times   The rate is (late - early)     Not built
               (late + early derate) reads    derate, 0.10.
               as 200 um/ps.
R24   Low      P2 ranks moves by area and     Wire and area stay within      Not built
               ignores the wire bar, which    their bars as filters on every
               has 18 um left after R21.      recovery move.
R25   Low      A recovery move below the      Only test-leg rounds are held  Already so: ``mode_conflict`` applies to rounds on the test
               mux moves test-mode arrival,   to not moving the other        leg alone (specification section 5.5)
               which the round rule undoes.   mode's arrival.
===== ======== ============================== ============================== ==============================================================

3 Insertion delay of the trunk
==============================

A second change of method aimed the trunk at the least target that its
fixed cells and distances allow, so that the port paths, whose input and
output delays are referenced to the register nearest the mean clock
arrival, lose less setup slack to the derate on the insertion delay. On
the full chip of run 15 every branch was padded far above its floor, and
the least target at both corners was about 480 / 256 ps (slow / fast)
against 826.7 / 445.3 ps built. The plan gave each leaf a floor and the
trunk an aim, considered moving the divider and the bypass mux, and added
the reach above the aim to the merge cost. It was reviewed from the
requirements and the plan alone before any part was built. The findings
are listed below. The version built (merge window, section 5.3 of the
specification on branch trial/trunk-window) was run at full size as run
17 and, with the setup guard, as run 18 (runs/2026-12-24-bar-attempts.md),
and was not kept on main.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 26 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Cover
   * - R26
     - High
     - The gain is taken as the target's drop times 0.14 ps a ps, but a port
       path follows its capture leaf against the reference register's leaf,
       and the window lets the two move 26 ps against each other.
     - Name the reference leaf and hold each capture leaf's arrival against
       it.
     - Stated as a limit; run 17 measured the judged WNS (+10.3 ps fast,
       +13.6 ps typical).
   * - R27
     - Medium
     - The leaf that sets the aim would hang on the unbuffered root net,
       whose load the plan says makes the divider's path 47 ps too long.
     - Time that leaf's floor with the root net's load, or give it a root
       stage of its own.
     - Divider timed at nominal slew was built and taken out (small case's
       divided leaf 20 ps late); the placed timing stays, as a stated limit.
   * - R28
     - Medium
     - At the aim a packet buffer needs a pad ratio of 2.386 to 2.394
       against a cell limit of 2.39, which discrete cells cannot reach.
     - Solve the aim over pads that the library can build, with a margin.
     - Built on the branch: the window is solved over buildable chains and
       wire, with 2 ps for the model.
   * - R29
     - Medium
     - The aim is solved at slow and fast only, while the bars are fast and
       typical WNS.
     - Add the typical corner or check it.
     - Stated as a limit; run 17's typical target measured (489.5 ps).
   * - R30
     - Medium
     - Leaf pairs move against each other (the scheduler 54 ps later than a
       packet buffer at slow), a hold and setup risk the plan checks only
       through moved cells.
     - Bound each pair's relative change.
     - Stated as a limit; run 17 judged hold (0 violations) and 13 failing
       endpoints.
   * - R31
     - Medium
     - The window is taken from T alone; the test clock's bound is not
       stated.
     - Give the window per mode and clock.
     - Built on the branch: one window in every mode, since every mode's
       bound is 0.03 T.
   * - R32
     - Medium
     - Every run re-aims to the least target, which an incremental run
       would turn into edits on every leaf.
     - Keep the earlier aim while it is still feasible.
     - Stated for ``eco``, which is not built.
   * - R33
     - Medium
     - A moved divider or mux and its legalized neighbours are not said to
       go into the change list.
     - Record every move and test replay with one.
     - Does not apply: nothing is moved (the floor rose with both cells
       beside the root driver).
   * - R34
     - Low
     - A move is kept on a fast-corner gain even where the slow aim rises,
       and the choice among places is not fixed.
     - Require no slow rise and a fixed order.
     - Does not apply: nothing is moved.
   * - R35
     - Low
     - The 5% derates give 0.095 ps a ps, not 0.10.
     - Quote 0.095 and measure the factor on the rebuilt trunk.
     - The record uses 0.095; the factor on the rebuilt trunk was not
       measured.
   * - R36
     - Low
     - A distance is misquoted by 1 um and a limit is quoted against two
       aims.
     - State the offset convention and absolute limits.
     - The record gives absolute targets.

4 Fan-out shape of the main tree
================================

A third change of method gave every leaf of the main tree a branch of its
own from the root driver's location, so that padding would stand at the
root end of each branch and the target would fall toward the divided
leaf's floor. The plan was reviewed from the requirements and the plan
alone before it was built. The findings are listed below. The version built
(``topology.shape = "fanout"``, specification section 5.4 on branch
trial/fanout) was run at full size as run 20
(runs/2026-12-24-bar-attempts.md), raised the target from 820.3 / 451.6 ps
to 906.7 / 479.8 ps and met 15 of 22 bars, and was not kept on main.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 26 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Cover
   * - R37
     - High
     - Even at the expected 270 to 300 ps fast target the gain at 0.14 ps a
       ps is 20.3 to 24.5 ps, short of the 25.5 ps that main needs; the
       fast target would have to be 263 ps or less, 7 ps above the floor.
     - State the expected miss and adopt the shape only on a full run that
       meets the bars.
     - Stated in the plan; run 20 judged at full size (fast WNS 408.5 ps)
       and not adopted.
   * - R38
     - High
     - Slow and typical WNS are not assessed, and the plan's own loss of
       common clock path falls on the pair that is already critical.
     - Estimate and measure all three corners.
     - Run 20 measured all three (-131.6 / 408.5 / 236.7 ps).
   * - R39
     - High
     - The growth of unshared clock path is worked for one pair only, while
       the pairs that share most today lose most.
     - Count the endpoints at risk from each pair's common path.
     - Not built as a prediction; run 20 judged 52 failing endpoints on
       three pairs.
   * - R40
     - Medium
     - With nearly the whole path unshared, derated arrivals would spread
       by about 50 ps if skew were judged from derated latencies.
     - State the skew metric.
     - Does not apply: the judged skew is the spread of leaf arrivals all
       taken late with the late derate (specification section 7), which
       scales the spread by 1.05 and adds no early-late term; run 20's
       skews were 21.1 to 30.3 ps.
   * - R41
     - Medium
     - Hold loses common-path credit too, and recovery may move the critical
       pair in the direction that costs hold.
     - Check hold before adoption.
     - Run 20 judged hold at three corners (0 violations, worst +3.2 ps
       slow).
   * - R42
     - Medium
     - Padding on each branch, its area and its wire are not estimated, and
       the wire bar is the stock run's.
     - Estimate cell area and wire against the stock figures.
     - Run 20 measured them: 28 delay cells, 2,109 um of detour, wire
       200,318 um and area 389.4 um2, both bars missed.
   * - R43
     - Medium
     - A dozen drivers and their padding crowd the root, and legalization
       adds wire the merges do not model.
     - Count free sites near the root first, and fall back with a message.
     - Not built; every cell of run 20 found a site.
   * - R44
     - Low
     - The divided leaf's depth depends on the merge cost, and the test leg
       is not controlled.
     - Fix the divided feeder's position and check test-mode skew.
     - Built: the latest feeder joins at the top
       (tests/unit/test_fanout_spec.py on the branch); test-mode skew is
       reported in every mode, and the small case misses it
       (tests/tool/test_fanout_small.py fails on the branch).

5 Second release
================

The second release places arrangement B, drops a grown parser with new
latency into it, and rebalances the trunk with ``cuamba-cts eco``. That part
of the plan was reviewed from the requirements and the plan alone before any
of it was built, and the findings below were taken into the plan and into
section 5.7 of the specification. The unit tests and the small case's eco
tests that cover them are named in the table, with those written from the
specification alone by an engineer who did not write the eco, and the
full-size runs are still to be made.

The specification of ``cuamba-cts eco`` (specification section 2 on eco,
section 5.7 and the eco parts of sections 6 to 9) was then reviewed in the
same way, from the requirements and the specification alone. Its findings
are rows R50 to R62, each worked through a case of the skew bound of 15 ps
(0.03 of a 500 ps period). Two of them (R51 and R57) concern behaviour that
build and refine already have and that the specification did not state.
R58 replaces the fill step of R49.

.. list-table::
   :header-rows: 1
   :widths: 6 8 36 26 24

   * - Id
     - Severity
     - Failing case
     - Fix
     - Cover
   * - R45
     - High
     - The drop makes the parser later and the eco removes a delay cell from
       a parser branch. The cell's input load, about 40 fF, now falls on the
       upstream driver, so every other leaf under it arrives about 27 ps
       later at slow and 13 ps at fast, and the parser pin's slew roughly
       doubles. The new parser's own clock-pin load moves its siblings too.
       Edits sized from the latency changes alone spend the skew bound on
       branches taken as unchanged.
     - The eco times the kept trunk with the new views and pin loads, per
       mode and corner, for the required change at every leaf, siblings
       included. Each candidate is judged with its driver's load and the
       slews it causes, and a resize or a swap to a cell of similar input
       load is preferred to a bare removal.
     - tests/unit/test_eco_plan.py, a removal whose load moves its sibling
       under the same driver, in the plan's prediction and its acceptance.
       Planned, the full-size eco run with the tool's predicted leaf arrivals against the
       judge's.
       Unit tests ``test_removal_prediction_moves_the_sibling``,
       ``test_removal_refused_when_the_sibling_moves_too_far`` and
       ``test_similar_input_load_preferred_to_removal``
       (tests/unit/test_eco_plan.py). Planned, the full-size eco run with the
       tool's predicted leaf arrivals against the judge's.
   * - R46
     - High
     - The drop moves the parser by +40 ps at slow and +10 ps at fast. The
       stock builder gets one insertion delay per partition and cancels the
       shift at one corner only, so the drop's baseline lands outside the
       WNS window with far more failing endpoints, and halving them proves
       nothing. A shift of the other sign can lift the baseline above
       -0.05 T with a handful of failing endpoints.
     - The drop's stock baseline is held to B's window and spread of failing
       pairs, with B's interface depth, before the drop is frozen. A drop
       that misses it is replaced by another parser change, under the rule
       of three attempts.
     - Planned, the drop's frozen baseline run, with its slow WNS against
       the window and its failing endpoints per pair recorded before any
       tool run on it.
   * - R47
     - Medium
     - The new parser's shortest input path is 15 ps shorter at the fast
       corner. The drop baseline's repair adds hold delay on the nets into
       the six parsers, while an eco result that keeps B's repair fails hold
       there, and trunk edits could mend that only by spending most of the
       skew bound.
     - After the eco the flow runs the repair, incremental routing and
       extraction that follow the build, and the eco's last refine round
       runs on that result. The report lists the flow's data-path edits
       apart from the trunk edits.
     - Planned, the full-size eco run judged against the drop's baseline,
       with the repair's edits counted apart.
   * - R48
     - Medium
     - A detour's extra wire also loads the stage that drives it, so its
       slow to fast ratio is near 1.3 to 1.5 and not 1. A shift of +20 ps at
       slow and -6 ps at fast, matched with the ideal ratio, leaves 10 to
       16 ps at slow, and the true match needs a detour past the slew limit.
     - Every candidate, detours included, is characterized per corner with
       its driving stage, and the corners are matched with those figures.
       Where a shift lies beyond what the other kinds reach within the
       target slew, a buffer stage is added or removed.
     - tests/unit/test_eco_plan.py, shifts of opposite sign at the two
       corners met by a buffer stage added or removed, and a detour judged
       with its driving stage.
       Unit tests ``test_buffer_stage_added_for_opposite_corner_shift``,
       ``test_buffer_stage_removed_for_opposite_corner_shift`` and
       ``test_detour_judged_with_its_driving_stage``
       (tests/unit/test_eco_plan.py).
   * - R49
     - Medium
     - The eco reads the routed top, whose free channel sites the flow has
       filled, so no legal site is left for an added delay cell. Removing
       the fill inside the change list breaks replay onto a database without
       it.
     - The site map counts fill sites as free. Stage ``eco`` removes the
       fill in its first round, in the change list as stage ``final`` does,
       and puts none back, and stage ``eco_final`` handles fill as stage
       ``final`` does (R58).
     - tests/tool/test_eco.py, with R58.
   * - R50
     - High
     - A drop moves every parser copy by +12 ps slow and +7 ps fast. With
       the previous arrivals as fixed aims, the plan speeds up five parser
       subtrees where delaying the branches of the two packet buffers and
       the scheduler takes three edits. At +20 ps, with 8 ps of removable
       delay, no parser edit passes, the leaves are given ``corner_ratio``
       falsely, and a new target has refine pad every other branch while the
       parsers keep padding that no longer serves.
     - The aims move by one shift per corner, common to every leaf and mode,
       which changes no skew and no inter-partition path. The shift that
       leaves the most leaves within ``ECO_TOLERANCE_PS`` is proposed, the
       plan is made with it and without it, and the plan with fewer
       unmatched leaves, then fewer edits, is kept. A leaf that must arrive
       earlier than any edit can make it gets the new reason ``min_delay``
       (specification sections 5.5, 5.7.1, 5.7.3 and 5.7.4).
     - tests/unit/test_eco_review.py, the shift proposed and its
       tie-break, and ``min_delay`` for a leaf with no removable delay.
       Still to be written, the two plans of the failing case compared
       in the eco's rounds, which need a stand-in session.
       Unit tests in tests/unit/test_eco_shift.py. The second shift is
       covered by ``test_r50_shift_is_the_change_that_most_leaves_share``,
       ``test_r50_shift_counts_leaves_within_the_tolerance``,
       ``test_r50_shift_counts_a_leaf_only_within_in_every_mode`` and
       ``test_r50_shift_ties``, and the moved aims by
       ``test_r50_required_moves_every_aim_by_the_shift``. Both cases are
       ``test_r50_common_shift_takes_three_edits_in_place_of_five`` and
       ``test_r50_large_drop_needs_no_parser_edit``, at +9 and +21.6 ps slow,
       because the stand-in cells are exactly twice as slow at slow as at
       fast. ``min_delay`` is covered by
       ``test_r50_min_delay_when_too_little_delay_can_go``. The choice
       between the two plans is made inside the command, so only a tool run
       covers it.
   * - R51
     - High
     - A refine round inserts ``cuamba_dly_21`` or resizes ``cuamba_buf_7``.
       If only the realization wrote ``trunk.def``, the refined
       ``final.odb`` would differ from it, eco would refuse the database
       that it asks for, and ``trunk.json`` would lack the cells.
     - Build and refine already rewrite ``trunk.def`` in every edit session,
       put it back with an undone round, and write ``trunk.json`` after
       their rounds, so both files follow the last kept round. The
       specification now says so (sections 6 and 9), and no code changes. On
       a build of the small case, kept rounds moved and resized
       ``cuamba_buf_15``, and both files held its last master and place.
     - To be written, a small-case test that ``trunk.def`` and
       ``trunk.json`` after build and after refine hold the master and place
       of every cell that a kept round changed.
   * - R52
     - Medium
     - Pin p drives leaf A's branch and leaves B, C and D, with r = -12 ps at
       A and -4 ps at the others. A, the largest, goes first, no single edit
       at p matches all four, A is matched at its own pin, and B, C and D
       take one edit each. That makes four edits, where -4 ps at p and -8 ps
       at A's pin make two.
     - A candidate passes when no leaf of its branch ends further from its
       aim and at least one ends within ``ECO_TOLERANCE_PS``. Only those are
       matched, and the others keep r - D and their lower pins and are taken
       again at once. The key compares the leaves left unmatched first, so a
       partial edit yields to a full one at the same pin, ahead of R45's
       preference of a resize over a removal (specification section 5.7.3,
       rules 1, 4a, 5a and 6).
     - tests/unit/test_eco_review.py, four changed leaves behind one
       buffer input take two edits.
       Unit test ``test_r52_shared_pin_takes_the_common_part``
       (tests/unit/test_eco_partial.py), with -13.5 ps and -4.5 ps at slow,
       which must plan two edits.
   * - R53
     - Medium
     - Pin p1 feeds leaves A and B, both with r = -10 ps slow and -6 ps
       fast, and p2 lies on A's branch alone. A pair of a removal at p1
       (-6 and -3.5 ps) and a resize at p2 (-4 and -2.5 ps) was credited
       -10 and -6 ps at both leaves, so B was taken as matched while it ends
       4.0 ps off at slow and 2.5 ps at fast.
     - A pair's change at a leaf is the sum of its two candidates' changes
       at that leaf, and its branch is the union of the users of both pins
       (specification section 5.7.3, rule 4). B keeps its remaining r and is
       not matched.
     - tests/unit/test_eco_review.py, a pair's branch and its change at a
       leaf below the higher pin alone.
       Unit test ``test_r53_pair_change_is_summed_per_leaf``
       (tests/unit/test_eco_partial.py), in which B keeps -6.5 ps and
       -3.25 ps and stays unmatched.
   * - R54
     - Medium
     - A ``buffer_removed`` of -9.2 ps slow and -5.4 ps fast passes alone,
       but pairs of group 1 candidates were tried before group 2 singles, so
       a pair of two edits was taken over one edit.
     - Every single, group 1 and then group 2, is tried before any pair
       (specification section 5.7.3, rule 3).
     - tests/unit/test_eco_review.py. The older test of the opposite
       order is kept as a strict expected failure.
       Unit tests ``test_r54_group_2_single_before_group_1_pair`` and
       ``test_r54_buffer_removed_before_a_pair``
       (tests/unit/test_eco_selection.py).
   * - R55
     - Medium
     - A leaf behind buffers alone needs -8 ps slow and -5 ps fast. No
       candidate resized a buffer, so the leaf stays unmatched with 17 ps of
       skew against the 15 ps bound, and refine pads every other leaf.
     - ``buffer_resized``, each buffer to every other buffer master, joins
       group 1 with the rank of ``delay_cell_resized`` (specification
       section 5.7.2 and section 5.7.3, rule 5b).
     - tests/unit/test_eco_review.py.
       Unit test ``test_r55_buffer_resized_on_a_path_of_buffers``, and the
       rank in ``test_tolerance_and_ranks``
       (tests/unit/test_eco_selection.py).
   * - R56
     - Medium
     - One hold failure that edit E4 caused undid a round of six edits and
       banned all six. The others fell back to pairs or went unmatched, and
       three undone rounds ended the stage with ``round_limit``.
     - An undone eco round bans by refine's rule. A hold failure bans only
       the edits whose predicted change reaches a partition of the failing
       path, and the other reasons ban every edit of the round
       (specification section 5.7.4).
     - tests/unit/test_eco_review.py, the rejection of a plan round that
       broke one hold path bans only the edit that reaches it. Still to be
       written, the same through the rounds on a stand-in session.
       Unit tests ``test_r56_hold_failure_bans_only_the_edit_that_reaches_it``
       and ``test_r56_hold_failure_reached_by_no_edit_bans_the_round``
       (tests/unit/test_eco_bans.py), through the round control's check of
       the timed round.
   * - R57
     - Medium
     - If the design dump wrote fill as cells, the site map would have no
       free site in a filled row, and test e would refuse every insertion,
       detour and growing resize with ``no_free_site``.
     - The dump already leaves cells of LEF class CORE SPACER (fill and
       decaps) out of the obstructions, so their sites are free, and keeps
       taps and end caps as cells. The specification now says so (section
       8.1), and no code changes. A separate kind for fill would have no
       reader.
     - To be written, a small-case test that the site map built from the
       dump of the routed and filled database counts a filled site as free
       and a tap's site as taken.
   * - R58
     - Medium
     - The planned fill step ran once per round in the eco and once per
       stage in replay. A cell inserted at L in one round and moved to L'
       in a later one leaves a hole at L in the eco and L's fill in the
       replay. A stage of removals alone noted no fill master, and a replay
       onto a database without fill was promised although the stage's
       digest refuses it.
     - The fill step of R49 is dropped. Stage ``eco`` removes every fill
       cell in its first round, in the change list as stage ``final`` does,
       and puts none back, so ``eco.odb`` holds no fill, like
       ``trunk.odb``, and the flow fills it. Stage ``eco_final`` handles
       fill as stage ``final`` does, round by round in the change list,
       which replays today with no difference. Replay has no fill step of
       its own, and the digest already refuses a database without fill,
       which was R49's worry about a removal in the list (specification
       sections 5.7.5 and 6.1).
     - tests/tool/test_eco.py, the fill taken out in the eco's first round
       alone, ``eco.odb`` without fill, ``eco_final.odb`` filled and legal,
       and both stages replayed onto fresh copies with no difference. The
       small case's eco does not insert a cell and move it in a later
       round, so that case is still to be written.
   * - R59
     - Medium
     - The flow after the eco runs its repair on the filled ``eco.odb``,
       and a hold buffer (``hold1203``, BUFx2) finds no free site.
     - With R58, ``eco.odb`` holds no fill, so the repair finds free sites
       as after a build, and the flow fills after its incremental routing
       (specification section 5.7.6). The flow needs no fill removal of its
       own.
     - Planned, the full-size eco run, with every cell that the repair
       inserted placed legally in ``eco_final.odb``.
   * - R60
     - Medium
     - The SPEF given to eco is the one from before the last refine round's
       42 um detour. It times that net short, unchanged masters count as
       changed, and the eco ends late by the detour's delay.
     - Refine records in ``report.json`` the netlist, placement and routing
       digest of the database that it writes and the SHA-256 of its SPEF.
       Eco refuses a database or SPEF that differs, and a previous output
       without the digests (specification sections 2, 6, 6.2 and 8.1).
     - tests/tool/test_eco.py, both tests, and the eco's refusal of a
       database with a moved trunk cell by its digest.
       Unit tests ``test_r60_previous_without_digests_refused`` and
       ``test_r60_spef_other_than_final_refused``
       (tests/unit/test_eco_folders.py), on folders that the tests write. To
       be written, a small-case test in which refine's ``report.json`` holds
       digests that match its ``final.odb`` and ``final.spef``.
   * - R61
     - Low
     - ``--rebuild`` equal to ``--previous`` was accepted, and counts the
       previous build's edits as a rebuild's. ``--output OLD_DIR/eco`` lay
       inside ``--previous``, which eco must not write into.
     - Eco refuses a ``--rebuild`` that is, lies inside or contains
       ``--previous``, and an ``--output`` that exists or lies inside or
       contains either folder (specification section 2).
     - tests/unit/test_eco_review.py, the refusals with nothing written,
       and tests/tool/test_eco.py, three of them with status 2.
       Unit test ``test_r61_folders_refused``
       (tests/unit/test_eco_folders.py), seven layouts of the folders, each
       with status 2 and nothing written.
   * - R62
     - Low
     - Removing the test leg's first delay cell joins the leg's first net
       onto the functional net and moves functional arrival. The leg rule
       forbade only a resize, a move and an insertion there.
     - The leg rule also forbids removing or swapping the leg's first cell
       (specification section 5.1). Refine makes no removals, so it is not
       affected.
     - tests/unit/test_eco_review.py.
       Unit tests ``test_r62_second_leg_cell_removed_not_the_first`` and
       ``test_r62_first_leg_cell_never_removed``, with the control
       ``test_r62_leg_cell_behind_the_first_may_be_removed``
       (tests/unit/test_eco_selection.py).
