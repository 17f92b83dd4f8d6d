# CI time: the reduced chain's critical path and its cores

## Reading

The clean clone of 9e39b4c passed `.ci/run` in 22.3 minutes (1,340 s)
with nothing else running but three short timing sessions (README, known
issue 11). Its stage stamps (build/*/stamps), the flow's logs and the
CI log give the reduced chain's stages, and the chain ended last. The
testbench ended after about half a minute, the planted faults after about
2.5 minutes, the other tests after 7.6 minutes (457 s) and the routed
small case's tests after 9.8 minutes (586 s). A later clone of 6663a9f,
with its load not recorded, took 24.3 minutes (1,460 s) and is listed
beside it. The critical path of both is listed below, in wall time.

| Stage | Cores | 9e39b4c (s) | 6663a9f (s) |
|---|---|---|---|
| Environment and small case, before the chain | | 18 | 12 |
| Packet buffer: synthesis, floorplan, placement, clock tree | 7 | 136 | 89 |
| Packet buffer: routing | 7 | 365 | 346 |
| Packet buffer: finish, views and run record | 7 | 35 | 29 |
| Partition check (`make partitions`) | 3 | 11 | 11 |
| Start database: synthesis, floorplan, placement | 8 | 178 | 218 |
| cuamba build | 10 | 268 | 343 |
| cuamba tree step, routing, final report | 10 | 179 | 227 |
| cuamba refine | 10 | 65 | 80 |
| Final report on the refined database | | 43 | 50 |
| Judge of the cuamba run | 10 | 25 | 29 |
| Chain bars (pytest) | | 18 | 24 |
| Total | | 1,340 | 1,460 |

The partitions took 537 s in the clone of 9e39b4c. The packet buffer
ended last, 55 s after the scheduler and 116 s after the parser. Its
detailed routing ran 312 s at 454% CPU on 7 threads (1,417 s of CPU),
the scheduler's 260 s at 294% on 4 (767 s) and the parser's 206 s at 274%
on 4 (564 s), while the other test groups ran beside them. Run 14a had
hardened the same partitions, 5 cores each, in 5.7 minutes with nothing
beside them, on an earlier machine. The start database's placement
(3_3_place_gp) ran at 270% on 8 threads. The baseline's branch (tree 14 s, routing 234 s, final report 51 s, judge 23
s) ended 4 min 16 s before the cuamba judge. Its detailed routing (205 s
at 770%) ran beside the cuamba build. The cuamba routing's detailed pass
took 101 s at 814% on 10 threads (822 s of CPU).

## Changes

Only the root Makefile changed, since flow/chip.mk and the partition
Makefile are frozen. The changes are listed below.

| Commit | Change |
|---|---|
| 2015b3d | The chain starts without the small case, which only the two pytest processes read. Each chain partition runs to its finished database with one job, then writes its views and run record side by side |
| dc79234 | Partition cores after their routing's CPU time: packet buffer 10, scheduler 5, parser 4 (were 7, 4, 4) |
| 6d11840 | Baseline and cuamba run in sub-makes of their own: cuamba 14 cores and tool threads (were 10), baseline 8 cores at nice 5 |
| 5ef90e7 | The other test groups run at nice 5 under `make test` |
| 813c23b | Start database back to 8 cores, after the run below |

In both clones the packet buffer's views and record already overlapped,
because a job slot that another kind had freed let make run them side by
side. The first change makes that overlap hold whatever the order in which
the kinds end. It also keeps a free slot from reaching the flow's
synthesis goals, which break when run side by side.

## Run

`make test_chain` ran once at commit 14003d1 on this loaded machine, held
to four processors (taskset) with one core for the parser and the
scheduler, two for the packet buffer, four for the start database and two
each for the baseline and the cuamba run. It passed in 50 min 13 s with
9,321 s of CPU (8,807 user, 514 system): 32 passed with the 2 strict
expected failures. Its critical path is listed below.

| Stage | Cores | Wall (s) |
|---|---|---|
| Partitions (scheduler last, routing 783 s) | 1, 2, 1 | 954 |
| Partition check | | 14 |
| Start database (placement 137 s) | 4 | 190 |
| cuamba build, tree step, routing, final report | 2 | 1,461 |
| cuamba refine, final report, judge | 2 | 364 |
| Chain bars | | 28 |

The baseline at nice 5 ended 9.8 minutes before the cuamba judge. Every
stage's database of the three partitions, the start database, the
baseline and the cuamba run has the sha1 of the clone of 9e39b4c that the
flow's logs print. The final databases, the partition views, the trunk
database, the change list and the final netlist have its SHA-256. The
SPEF files differ only in their date lines, and both judges' figures are
equal in every number. The flow and the tool therefore give
the same result on 1 or 2 cores per partition and 2 or 4 per top as on 4
to 10, and the cores set only the run time. The start database's placement
took 137 s on 4 cores against 135 s on 8 in the clone, so it stays at 8.

The routed small case's tests and the other tests then ran one after the
other at nice 5 on two processors of the same machine, through `make
test_refined` and `make test_rest`, which now build the small case
first. The first passed its 10 tests in 12 min 53 s with 1,208 s of CPU,
the second 845 tests with 1 strict expected failure in 9 min 45 s with
915 s of CPU. Each needs about two cores, so at nice 5 beside the chain
they take mainly the cores that it leaves idle.

## Estimate

An idle CI machine was not available, so the time below is an estimate
from the clone of 9e39b4c, stage by stage, and was not measured.

| Stage | 9e39b4c (s) | Estimate (s) | Basis |
|---|---|---|---|
| Before the chain | 18 | 13 | The small case (about 5 s) no longer comes first |
| Partitions | 537 | 400 to 470 | Routing at 6 to 7 times on 10 threads for the packet buffer and about 3.6 on 5 for the scheduler, with the other groups yielding |
| Partition check | 11 | 11 | Unchanged |
| Start database | 178 | 178 | Placement gains nothing from more cores |
| cuamba build | 268 | 240 to 268 | The baseline's routing yields to it |
| cuamba tree step, routing, final report | 179 | 150 to 165 | Detailed routing 822 s of CPU at about 10.5 times on 14 threads |
| Refine, final report, judge, bars | 151 | 146 to 151 | Refine's routing sessions on 14 threads |
| Total | 1,340 | 1,140 to 1,260 | 19.0 to 20.9 minutes |

The aim of twenty minutes lies inside that range, so known issue 11 stays
open until a clean clone on an idle machine is timed.

## Not checked

No `.ci/run` or `make test` was run, so the nice levels' effect on the
other groups beside the chain and the time on fifteen cores are not
measured. The chain did not run with the new core counts of 10, 5 and 4
or 14 and 8, only with fewer. The planted faults and the testbench were
not run.

## Measured after the merge

With the eco's tool tests added as a sixth group at nice 5, `.ci/run` on a
clean clone of 0533f5b passed in 1907 s (31.8 minutes) beside a full-size
routing run on six cores, make test_eco taking 31.3 minutes. A clean clone
of fc11e8a passed in 1105 s (18.4 minutes) on an idle machine: the other
tests 10.1 minutes, the routed small case's tests 10.9, the eco's tool
tests 16.8, the testbench and the planted faults within them, and the
chain's tests ending the run.
