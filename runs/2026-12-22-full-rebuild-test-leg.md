# Full chip rebuilt from committed files, and the test leg's joining net

## Rebuild

On a new machine with an empty build/ folder, the three full partitions
were hardened side by side with

    make -f flow/partition/Makefile KIND=<kind> VARIANT=full PERIOD_PS=1200 NUM_CORES=5 all

and then `make partitions`, `make top_place` (12 threads) and
`make -j 3 baseline noise cuamba` (5 cores each), all at the frozen flow and
sources (flow/frozen.txt). Every partition record came out as in
runs/2026-12-21-partitions-t1200.md, and the judge gave the baseline and
the noise run the figures of runs/2026-12-21-full-depth3-tool.md to the
last digit.

| Step | Wall time |
|---|---|
| hdr_parser, out_sched, pkt_buffer (side by side) | 15.7, 16.5 and 27.8 min |
| Start database (`top_place`) | 10.4 min |
| Baseline, noise and cuamba runs (side by side) | 19.3 min |
| Judge, three runs one after the other | 15.1 min |

```
hdr_parser at 1200 ps: 12779 cells, 58% utilization, setup 6.7/170.9 ps, hold 76.8/12.8 ps (slow/fast), 15.1 min
out_sched at 1200 ps: 13480 cells, 57% utilization, setup 133.2/201.0 ps, hold 51.1/16.5 ps (slow/fast), 16.5 min
pkt_buffer at 1200 ps: 16822 cells, 58% utilization, setup -34.9/76.9 ps, hold 28.9/10.5 ps (slow/fast), 27.0 min
```

## Run 8: the joining-net rule on both legs (tool at 64bf074)

On the small case a resize of the test leg's first cell, whose input pin
loads the net where the leg joins the trunk, moved every functional leaf by
up to 3.9 ps at the slow corner (tests/tool/test_test_leg_edit.py). Commit
64bf074 kept every one-mode leg off its joining net and undid a one-leg
round whose timing moved another mode's arrival by more than 2 ps.

The build's first round could then not insert on the divider leg's joining
net as before, and put its delay cell one stage lower. The trunk that
followed was worse for setup between partitions, and the judge missed one
more bar than run 4:

| Figure | Run 4 (b6b08ea) | Run 8 (64bf074) |
|---|---|---|
| Leaf skew func slow / fast (ps) | 26.1 / 24.7 | 19.2 / 20.6 |
| Leaf skew test slow / fast (ps) | 15.6 / 18.2 | 19.2 / 20.1 |
| Inter-partition setup failing endpoints | 58 | 81 |
| Setup WNS slow (ps) | -122.9 | -150.0 |
| Setup WNS typical (ps, bar 248.9) | 251.4 | 212.5 |
| Bars met | 20 of 22 | 19 of 22 |

The tool at 45ce8bd (run 7's) and at e3cab22 (the head before 64bf074),
each run on copies of the same start database, gave run 4's judged figures
to the last digit, so the change was the cause. Their first build round
inserted an HB3 cell on the divider leg's joining net, which moved the
test-mode arrival of every leaf but the divided one by the same amount:

```
Round      Leg    Mode   Corner  Largest change (ps)  Leaf
place_1    func   test   slow                  2.608  g_parser\[3\].u_parser/clk
place_1    func   test   fast                  2.014  g_buffer\[0\].u_buffer/clk
place_2    test   func   slow                  0.049  u_sched_rstsync.rst_n$_DFF_PN0_/CLK
place_2    test   func   fast                  0.025  u_sched_rstsync.rst_n$_DFF_PN0_/CLK
```

(flow/top/cuamba_leg_rounds.py, then named leg_rounds.py, on the tool folder of the run at 45ce8bd.) Such a
shift changes test-mode skew, which the test leg then corrects without
moving functional arrival (round 2 above), so the modes cannot swing. The
design review's finding concerns test-mode corrections only.

## Fix and run 9 (tool at 17c8faf)

Commit 17c8faf holds only the leg to a merge mux input, the test leg, to the
joining-net rule and to the timed check. Run 9 made the same build rounds
as the tool at 45ce8bd (table above), and its test-leg round moved
functional arrival by at most 0.049 ps at the slow corner.

The judge gave run 4's figures again, to the last digit (20 of 22 bars):

```
leaf skew, func slow (ps)                        619.872             -        26.071  <= 36                 met
leaf skew, test slow (ps)                        631.464             -        15.582  <= 36                 met
inter-partition setup failing endpoints               66             -            58  <= 33                 missed
setup WNS, slow (ps)                            -105.371             0      -122.945  >= -105.371           missed
setup WNS, typical (ps)                          248.882             0        251.36  >= 248.882            met
20 of 22 bars met
```

The refine step on the routed database made no edit (final_1 is empty),
so the test leg was corrected in the build alone. `make leg_rounds
VARIANT=full` passed. It compares pin arrivals, so a partition latency
that changes with slew is left out; the slew at other-mode partition pins
changed by at most 0.01 ps in these rounds. Functional arrival across test-mode corrections
was read from the tool's own timing of the rounds, because the judge reads
final databases only.

## Coupling and the 2 ps margin

The timed check compares leaf arrivals with a margin of 2 ps
(ARRIVAL_NOISE_PS). With 1 ps, the small case's build stopped after three
undone rounds at func slow skew 38.8 ps against its 12 ps bound: a buffer
on the divider's leg moved the test-mode arrival behind the bypass mux by
1.2 ps. The round had not touched the mux output net clk_sched, but its
rerouted neighbour cuamba_net_25 changed clk_sched's extracted capacitance
from 7.450 to 7.334 fF, on a net with 150 ps of slew. A resize of the test
leg's first cell moved functional arrival by 3.9 ps at the slow corner and
1.7 ps at the fast one, so at the fast corner only the planner's rule keeps
it out.

## CI

`.ci/run` on a clean clone of commit 512ac31 with an empty HOME passed in
479 s (8.0 min), with two full-size cuamba runs of 5 cores each beside
it for most of that time: 421 passed and 1 strict expected failure, the routed small case's
process 7.8 minutes, testbench 16568 checks passed, 4 planted faults caught. On a quiet
machine, the same on a clean clone of commit 42bbdd5 passed in 474 s
(7.9 min): 422 passed and 1 strict expected failure, the routed small
case's process 7.7 minutes.

## Reduced chain, timed

The reduced chip was taken through the chain on the same machine, with
the three partitions side by side on 5 cores each, the start database on
14 threads and the baseline and cuamba runs side by side on 7:

| Step | Wall time |
|---|---|
| Partitions | 388 s |
| Start database | 225 s |
| Baseline and cuamba runs | 569 s (detailed routing 437 s) |
| Judge, each run | about 20 s |

The partitions closed with the figures of the earlier reduced runs
(hdr_parser +48.5 ps, pkt_buffer +57.0 ps, out_sched +146.9 ps of slow
setup), and the judge gave reduced run 3's figures to the last digit
(20 of 22 bars; wire length 69,448 against 69,070 um and slow setup WNS
+25.1 against +44.1 ps missed).

The first try of the judge stopped: make ran the refine step again, because
its stamp took trunk.json as an input, which refine itself rewrites, and
the tool refuses an output that it has refined already. The stamp now reads
the build's trunk.odb (commit 869e4b7). The chain was then written as
`make test_chain`, and run as part of `make test` from `.ci/run` on a clean
clone. The first try stopped in the top's synthesis, where the flow's two
synthesis steps ran side by side under make's job server and one read the
other's output before it was written; the start database now runs with
one job. The second try passed end to end in 1575 s (26.3 min), with 4
cores for each partition and each top run beside the other tests: 28
passed and 2 strict expected failures in tests/chain (the two missed
bars). That is over the twenty minutes of CI, so `make test_chain` stays
a target of its own and `make test` does not run it.

## Partitions at 65% utilization, a trial

The full partitions are planned at about 65% utilization and were
hardened at 56 to 58% (core utilization 55%). Each kind was run once more
at a core utilization of 63%, in folders of its own and outside the frozen
flow, with

    make -f flow/partition/Makefile KIND=<kind> VARIANT=full PERIOD_PS=1200 NUM_CORES=5 \
      CORE_UTILIZATION=63 RUN_DIR=build/partition/trial_u63/<kind> views record

| Kind | Utilization | Slow setup (ps) | At 55% core utilization |
|---|---|---|---|
| hdr_parser | 67% | -17.5 | 58%, +6.7 |
| out_sched | 65% | +140.0 | 57%, +133.2 |
| pkt_buffer | not routed | global routing stopped, GRT-0116 | 58%, -34.9 |

```
[INFO GRT-0096] Final congestion report:
M2              162653         78869           48.49%             2 /  0 / 1244
Total           641227        277584           43.29%             5 /  4 / 1586
[ERROR GRT-0116] Global routing finished with congestion.
```

At 65% the parser misses T and the packet buffer does not route, so the
frozen chip keeps 55% and the miss stays listed (README known issue 7).
