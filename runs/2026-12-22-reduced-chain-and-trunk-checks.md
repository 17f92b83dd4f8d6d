# Reduced chain, trunk placement and the final refine round

The reduced chip was taken through the whole chain again with the current
flow and constraints, and the tool was run on it and on the frozen depth-3
chip. Each run below found a fault in how the tool's trunk survives the flow,
and the fix went into the next one. Commands:

    make partitions VARIANT=reduced PARTITION_CORES=12
    make top_place VARIANT=reduced TOP_CORES=12
    CUAMBA_THREADS=5 make -j 3 baseline noise cuamba VARIANT=reduced TOP_CORES=5
    make judge_baseline judge_noise VARIANT=reduced
    CUAMBA_THREADS=5 make -f flow/chip.mk VARIANT=reduced TOP_CORES=5 judge_cuamba
    CUAMBA_THREADS=8 make -f flow/chip.mk VARIANT=full TOP_CORES=8 IFACE_DEPTH=3 judge_cuamba

## Reduced chain run times

The partitions were kept from their earlier runs, since none of their inputs
had changed. Times from the run logs, on this machine with other runs beside
them.

| Step | Threads | Time |
|---|---|---|
| Partitions (hdr_parser, pkt_buffer, out_sched, one after another) | 3 | 17.1, 33.5 and 19.5 min (record.json) |
| Top synthesis and floorplan | 12 | 1.3 min |
| Top placement | 12 | 8.3 min, of which global placement 7.7 min |
| Baseline: tree, global route, detailed route, final report | 5 | 0.3, 1.1, 37.1 and 1.5 min |
| Noise run | 5 | the same, 37.0 min of detailed routing |
| Tool build | 5 | 9.4 min |
| Flow after the tool: detailed route | 5 | 21.1 min |
| Judge, one run | 6 jobs | 1.2 min |

Global placement of the top sizes its bin grid to 512 by 512 for 327 movable
cells and takes 3 and 4.5 minutes in its two passes. Detailed routing of the
top covers a die of 363 by 268 um, almost all of it empty channels, at about
70 CPU minutes a pass. The chain is over an hour with the partitions already
built, and over two hours from the RTL, so it does not fit beside the tests
in twenty minutes of CI.

The reduced baseline meets setup (WNS +44.1 ps at the slow corner) and has
8 inter-partition hold violations, since the stock tree clocks the scheduler
behind the divider about 550 ps after the rest (func skew 547.0 ps slow,
262.2 ps fast). The noise run came out identical to it.

## Reduced run 1: a trunk net left open by the flow (tool at c035ea1)

The tool's build met its own bars (func skew 11.8 and 29.3 ps, test 13.5 and
18.2 ps, bound 36 ps). The flow's tree step legalizes with cell padding, and
it moved cuamba_dly_1 up two rows, away from the ends of its wires. The
flow's router left its input and output nets open, and the refine step
stopped on its timing session:

    cuamba-cts: .../cuamba/results/6_final.spef leaves 0 drivers unannotated and 2 partially
    annotated: cuamba_buf_2/Y cuamba_dly_1/A cuamba_dly_1/Y cuamba_dly_2/A

The depth-3 run 5, whose flow stopped with DRT-0206 on a trunk net, shows the
same move: cuamba_dly_8 is one row lower in 4_cts.odb than in the tool's
trunk.odb. In both runs that was the only trunk cell that moved.

Fixes (commits 5a98078 and e1b682c): the tool writes its cells FIRM, and
every record of a placement releases a FIRM cell first; refine refuses a
routed database in which a trunk net's wire does not join all its pins
(specification section 5.6), and build and refine check their own output
the same way. On this database the check names both nets:

    cuamba_net_2: pin cuamba_dly_1/A is not reached by the wire
    cuamba_net_3: pin cuamba_dly_1/Y is not reached by the wire

The two unrouted nets of depth-3 run 3 (runs/2026-12-21-full-depth3-tool.md)
were most likely the same move. No trunk cell moved in the runs below, and
the README's known issue on moved trunk cells closed with these fixes.

## Extraction without the via resistances

While looking at the finding-6 test, whose tool arrival was 2.2 ps over the
one-corner reference, the tool's trunk SPEF turned out to have about 17 ohm
less per via than an extraction after the kit's RC script, which the flow
sources in every stage and which sets the via resistances. The test's own
reference estimated parasitics before propagating the clocks, so unrouted
clock nets had no wire in it. With both fixed (commit 429b340) the divided
leaf agrees (306.4 ps in both) and the test passes.

## Reduced run 2 and depth-3 run 6 (tool at e1b682c)

No trunk cell moved in the flow in either run, and both refine steps ran.

The depth-3 run gave exactly the judged figures of run 4, to the last digit
(20 of 22 bars met, 58 failing inter-partition endpoints, skew 26.1, 24.7,
15.6 and 18.2 ps). The trunk made the same moves, the flow kept its cells
where they were, and the final round had nothing to correct.

The reduced run met 19 of 22 bars:

```
Figure                                          Baseline    Noise band     Candidate  Bar                   Result
leaf skew, func slow (ps)                        547.017             -        59.692  <= 36                 missed
leaf skew, func fast (ps)                        262.242             -        24.097  <= 36                 met
leaf skew, test slow (ps)                        524.448             -        18.881  <= 36                 met
leaf skew, test fast (ps)                        262.417             -        13.375  <= 36                 met
inter-partition hold violations                        8             -             0  0 (+0 listed)         met
inter-partition setup failing endpoints                0             -             0  <= 0                  met
top-level cell area (um2)                        164.914             -       146.835  <= 168.2127           met
wire length (um)                                 69069.7             0       69448.4  <= 69069.7            missed
setup WNS, slow (ps)                             44.1447             0        7.6745  >= 44.1447            missed
```

The scheduler arrived 30 ps earlier after routing than at the place stage.
The flow's hold repair had put a buffer (hold1134) between clk_div2 and a
data load 14 um away, so the divider's output net fell from 3.35 to 0.63 fF
of wire and its slew from 87 to 48 ps:

| Pin, func slow | Place stage | Routed |
|---|---|---|
| u_div/register/QN | 397.4 ps | 376.2 ps |
| u_bypass/mux/Y | 466.6 ps | 436.7 ps |
| u_sched/clk | 521.0 ps | 491.1 ps |

The final refine round should have delayed the scheduler's leg, but gave
every candidate no_free_site: the design dump counted each fill cell of the
routed database as an obstruction, although the edit session takes the fill
out before it legalizes. Commit aef947e counts fill as free.

## Two make runs in one folder

By mistake, two copies of the last command pair ran at once on the same
folders. One final report then failed on a log file that the other had
moved, and the reduced run's refine step ran a second time on an output that
was refined already. It read the refined trunk description against the
flow's unrefined database, appended a second final stage to the change
list, and the judge then gave 18 of 22 bars (1 failing endpoint, setup WNS
-3.4 ps). Commit 45ce8bd makes refine refuse an output whose change list
holds stage final. Both chips were then built and refined again, one run at
a time.

## Depth-3 run 7 and reduced run 3 (tool at 45ce8bd)

The builds gave the same trunk databases as before, so the flow's steps
were kept by their content stamps, and only refine and the judge ran again.
The depth-3 refine again had nothing to correct, and its judged figures are
those of run 4. On the reduced chip the final round delayed the scheduler's
leg (cuamba_dly_15 and a resize) and brought func slow skew to 27.5 ps:

```
Figure                                          Baseline    Noise band     Candidate  Bar                   Result
leaf skew, func slow (ps)                        547.017             -        27.523  <= 36                 met
leaf skew, func fast (ps)                        262.242             -        15.245  <= 36                 met
leaf skew, test slow (ps)                        524.448             -        27.523  <= 36                 met
leaf skew, test fast (ps)                        262.417             -        15.246  <= 36                 met
trunk electrical violations                            0             -             0  0                     met
inter-partition hold violations                        8             -             0  0 (+0 listed)         met
inter-partition setup failing endpoints                0             -             0  <= 0                  met
top-level cell area (um2)                        164.914             -       146.908  <= 168.2127           met
wire length (um)                                 69069.7             0       69448.2  <= 69069.7            missed
power, typical (W)                             0.0328203             0     0.0327484  <= 0.0328203          met
setup WNS, slow (ps)                             44.1447             0       25.1303  >= 44.1447            missed
setup WNS, fast (ps)                             464.959             0       482.622  >= 464.959            met
setup WNS, typical (ps)                          344.197             0       365.981  >= 344.197            met
20 of 22 bars met
```

Tool time on the reduced chip: build 438 s and refine 219 s on 5 threads.
The two misses, wire length by 0.5% and slow setup WNS, stand against a
noise band of zero. The worst setup path of the cuamba run goes from
g_parser[3] to g_buffer[1] (+25.1 ps, `report_checks` in a copy of the
judge's func slow job), where the baseline's worst was a reset synchronizer
to g_buffer[0] (+44.1 ps). The stock tree clocked g_buffer[1] 50.4 ps after
g_parser[3], the trunk 27.5 ps (judged leaf arrivals 805.9 and 778.4 ps),
so that path lost about 23 ps of useful skew. Not run: sign-off on the
reduced tops, and a placement picture of the reduced trunk.

## Sign-off of the reduced tops

Both reduced tops were signed off with the checks that bear on the trunk,
each with its own output folder, the cuamba run through a link
build/top/reduced/cuamba_final to cuamba/final (the refined database):

    signoff run signoff/swchip.toml -j 3 -D variant=reduced -D top=reduced \
      -D run=baseline -D period_ps=1200 --only placement,routing,electrical,equiv --out OUT
    (the same with -D run=cuamba_final)

| Top | placement | routing | electrical | equiv | Cell area (um2) | Wire (um) |
|---|---|---|---|---|---|---|
| Baseline | pass | pass | pass (13 of 13) | pass | 164.91 | 69,068 |
| Run 3, refined | pass | pass | pass (13 of 13) | pass | 146.91 | 69,446 |

Sign-off notes that nets with a non-default rule were held to the LEF's
spacing, not the rule's, and that neither Liberty nor the SDC limits
fanout. The drc, lvs, antenna, power and timing checks were not run.

## CI time

With the routed small case's tests in a pytest process of their own beside
the rest, and the tool's four timing sessions of a round run at once,
`.ci/run` on a clean clone of commit e483023 with an empty HOME passed in
869 s (14.5 min): the routed small case's tests took 14.1 minutes, the
other 363 tests 5.5 minutes, beside the testbench and the planted faults.
The same run on commit d731a28, with another OpenROAD run of up to 4
threads beside it, took 1291 s (21.5 min), the routed small case's tests
21.0 minutes of it, so that chain is still the critical path and slows
under load. The landing of commit 0183262 had taken 23.8 minutes with one
pytest process.
