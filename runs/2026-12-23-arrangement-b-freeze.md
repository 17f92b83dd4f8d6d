# Arrangement B frozen as a held-out block

This freeze failed: its chip WNS was the root reset's path across the die,
and its packet buffer missed its period by 161 ps. B is being rebuilt with
a reset stage in each partition ("Arrangement B with its reset mended, and
the parser drop: not frozen").

Arrangement B (six header parsers, two packet buffers, one output
scheduler) was hardened, placed, routed by the stock flow and judged, and
then frozen, before any change of the tool for its first release. No
cuamba-cts command was run on B: not build, refine, replay or check. The
flows are arrangement A's (flow/partition/Makefile and flow/chip.mk), run
through flow/arrangement_b/chip_b.mk with a views folder of B's own,
build/partition/full_b.

## Partitions

The header parser's RTL does not depend on the arrangement: its netlist
synthesized with SWCHIP_ARRANGEMENT_B was the same as A's, line for line,
once the yosys source attributes were left out (SHA-256 8022ba52 for both).
B therefore links A's parser run and views. The packet buffer and the
scheduler take a third parser's rings under B's define and were hardened
again at T = 1200 ps, with A's settings apart from the packet buffer's core
(flow/arrangement_b/pkt_buffer.mk). Cells are counted as placed, without
taps, end caps, fill and SRAMs, against the plan of the swchip datasheet
(section 1); the RTL was neither padded nor cut to meet the plan.

| Kind | Copies | Plan | Placed cells | Die (um) | Util. | Setup slow / fast (ps) | Hold slow / fast (ps) | Closed | Flow (min) |
|---|---|---|---|---|---|---|---|---|---|
| hdr_parser (A's) | 6 | 12,000 | 12,779 | 70.0 x 70.0 | 58% | +6.65 / +170.94 | +76.75 / +12.78 | yes | 18.2 |
| pkt_buffer | 2 | 16,000 | 23,985 | 149.5 x 88.0 | 51% | -161.02 / -50.32 | +42.73 / +5.20 | no | 59.4 |
| out_sched | 1 | 14,000 | 19,432 | 77.2 x 77.2 | 56% | +125.94 / +196.82 | +48.84 / +15.71 | yes | 27.7 |

As placed, B holds 6 x 12,779 + 2 x 23,985 + 19,432 = 144,076 partition
cells against the requirement's 118,000. The packet buffer and scheduler
grow by 43% and 44% over A's masters (16,822 and 13,480 cells), since a
third input adds its beat FIFO, rings and queue state.

The packet buffer took three runs:

| Run | Core | Result |
|---|---|---|
| 1 | A's 55%, aspect 0.45 | Global routing ended with 2,102 overflows (GRT-0116), all in the left half, where the inputs' pins and logic lie; stopped |
| 2 | 48%, aspect 0.55 | Global routing without overflow; the repair after it stopped in OpenROAD's incremental router (GRT-0183, heap underflow in 3D maze routing, net3632), a fault of the router |
| 3 | 48%, aspect 0.58 | Routed and closed with 160 failing setup endpoints, -161.02 ps slow and -50.32 ps fast |

A fourth, at 50% and aspect 0.55, ran beside the third and was stopped
after 42 minutes in the repair after global routing (still at -55.6 ps in
the repair's own view), once the third had routed; its figures were not
needed. The third run was made with a copy of the settings file that held
the same values with other comment lines, so its stamps do not match the
committed file.

The packet buffer misses T by 161 ps at its own level, as A's misses by
34.9 ps (README, known issue 5). Its failing paths were not traced here.

The committed settings file was then run again in a folder of its own
(74.8 minutes, 3 cores). It gave the same placed and routed netlist
(6_final.v, SHA-256 64ff326f for both), the same run record (23,985
cells, -161.0 / -50.3 ps setup, +42.7 / +5.2 ps hold) and the same views,
every file equal once the SPEF date lines are left out. Its stage stamps,
which hold the committed file's digest, were copied to the run that the
top used, so `make partitions_b` keeps it.

## Floorplan

flow/top/arrangement_b.csv places the nine instances on a grid of three
columns and three rows. The buffers stand at both ends of the middle row,
each with its three parsers to its side, above and below it (parsers 0 to
2 feed buffer 0, 3 to 5 buffer 1), and the scheduler is at the top middle,
farthest from the clock ports at the bottom edge. The bottom row is
mirrored about x and the right column about y; none is rotated. A's
floorplan has the buffers in the middle column and the scheduler at the
centre, so every leaf stands at another distance from the root.

floorplan.py made the die 463.5 x 326.2 um with 21 um channels (narrowest
gap 21.1 um, between g_buffer[0] and u_sched), and macros.tcl placed all
nine instances on track. The stock baseline's placement and clock tree are
drawn in runs/2026-12-23-arrangement-b-baseline.png (`make top_picture
ARRANGEMENT=b VARIANT=full VIEWS_DIR=build/partition/full_b IFACE_DEPTH=4
PICTURE_RUN=baseline`).

## Baseline, noise run and interface depth

The start database and the stock baseline (tree builder with each
partition's latency as macro insertion delay, every repair step on) were
built at IFACE_DEPTH 3, 4 and 5, each with 3 cores for its routing, and
judged flat by the same judge as A. The noise run, with
router seed 7, was made at depth 4. The figures are in ps at the slow
corner; "inter-partition" is the worst slack of a path between two
partitions, from the judge's endpoint list.

| Depth | Chip WNS | Chip TNS (ns) | Inter-partition WNS | Failing endpoints | Pairs |
|---|---|---|---|---|---|
| 3 | -426.4 | -1936.9 | -175.7 | 255 | 5 |
| 4 | -433.8 | -2226.5 | -235.4 | 416 | 5 |
| 5 | -362.4 | -1065.9 | -362.4 | 1035 | 6 |
| 2 | -388.8 | -1483.4 | -85.1 | 938 | 4 |
| 2 + 1 light (run B2, 24 December) | -396.4 | -1937.8 | -181.6 | 1091 | 4 |
| 3 + 1 light | not finished at the freeze, not run again | | | | |

At depth 4 the failing endpoints lie on five pairs: g_parser[1] to
g_buffer[0] (80, worst -235.4), g_parser[2] to g_buffer[0] (94, -157.3),
g_parser[3] to g_buffer[1] (56, -135.5), g_parser[5] to g_buffer[1] (169,
-84.8) and g_parser[0] to g_buffer[0] (17, -32.8). g_parser[1] sits in the
middle of the die, and its outputs on its right edge face g_buffer[1],
while it feeds g_buffer[0] on the left, so its paths are the longest.

At depth 4 the chip's WNS is not an interface path but the root reset:
from u_root_rstsync.rst_n through the top's reset buffers into
g_buffer[0]'s input registers (g_input[2].cell_low[99], -433.8 ps, 1346 ps
of data path from a register clocked 800 ps after the edge, read in the
judge's session with report_checks). The reset reaches every partition
across the 463 um die, and its many endpoints inside the buffers make the
TNS. At depth 3 the chip's WNS (-426.4 ps) is also no interface path,
which points to the same reset path (not read), and at depth 5 the
interface path is worse than it. The interface depth does not shorten the
reset path, so no depth tried reaches the freeze's window of -120 to -60 ps for
the chip's WNS. The attempts were whole depths 2 to 5. At depth 2 the inter-partition
WNS, -85.1 ps on four pairs (g_parser[2] to g_buffer[0] -85.1,
g_parser[1] to g_buffer[0] -75.7, g_parser[3] to g_buffer[1] -74.4,
g_parser[5] to g_buffer[1] -49.3), lies inside the window, while the
chip's WNS is the reset path at -388.8 ps. Depth 2 was judged after the
freeze commit and has no noise run, so B stays frozen at depth 4; moving
it to depth 2 would need a noise run and a new manifest before any tool
run on B. Runs with one light step (IFACE_TAIL, one XOR level) at depths 2
and 3, which change the stage by less than a whole step, had not finished
routing when this record was first written; the one at depth 2 was run
later (run B2, below). A remedy
would change the reset's distribution (a pipelined reset per partition),
which is RTL that A shares and was not tried.

B is frozen at IFACE_DEPTH 4, the default of SWCHIP_IFACE_DEPTH and A's
depth, with its baseline and noise run as judged below.

## Attempt with one light step (run B2)

The build cache was lost between sessions, so B's packet buffer and
scheduler were hardened again from the committed files (23,985 and 19,432
cells, -161.02 / -50.32 and +125.94 / +196.82 ps setup, the figures above)
and A's parser was taken from the release run of A
(runs/2026-12-24-release-1.0.md). The start database and the baseline were
then built at depth 2 with one light step (`IFACE_DEPTH=2 IFACE_TAIL=1`,
`make top_place baseline judge_b_baseline` with B's arguments; start
database 31 min and routing 52 min, on a loaded machine) and judged. No
noise run was made for it, and it does not change the freeze.

The light step moved the inter-partition WNS from -85.1 ps (depth 2) to
-181.6 ps, beyond depth 3's -175.7 ps, with 1091 failing endpoints on four
pairs (g_parser[1] to g_buffer[0] 976 at -181.6, g_parser[2] to
g_buffer[0] 59 at -82.5, g_parser[3] to g_buffer[1] 29 at -95.8,
g_parser[5] to g_buffer[1] 27 at -123.6). The chip's WNS, -396.4 ps, is
again the root reset into g_buffer[0]; the judge's session, read again
with report_checks, gives its parts:

```
        815.0  815.0   clock network delay (propagated)
        123.6  938.6 v u_root_rstsync.rst_n$_DFF_PN0_/QN (DFFASRHQNx1_ASAP7_75t_R)
         63.4 1263.0 ^ g_buffer[0].u_buffer/input639/Y (BUFx6f_ASAP7_75t_R)
         34.5 2116.2 ^ g_buffer[0].u_buffer/_27159_/Y (AO21x1_ASAP7_75t_R)
        516.6 1716.6   clock network delay (propagated)
         17.7 1734.4   clock reconvergence pessimism
              -396.4   slack (VIOLATED)
```

The stock tree clocks the root synchronizer 298 ps after g_buffer[0]'s
registers (less 17.7 ps of pessimism removed), the reset crosses the top in
324 ps after the flop, and spreads inside the packet buffer for 853 ps
(two NAND/OR levels and fanouts of 31 and 32). With the two clocks equal
the path would still read about -115 ps. The five attempts (whole depths
2 to 5, and depth 2 with one light step) leave the chip's WNS at the reset
path and outside the window, because the interface stage does not touch
it. Mending it would take a change of the reset's distribution inside the
packet buffer or at the top, which is RTL that A shares.

## Baseline and noise run at depth 4

The noise run came out identical to the baseline in every judged figure,
so every noise band is zero. The judge's comparison, with the noise run in
the candidate's column (build/top/full_b_d4/judge/compare.txt):

```
Figure                                          Baseline    Noise band     Candidate  Bar                   Result
leaf skew, func slow (ps)                         780.32             -        780.32  <= 36                 missed
leaf skew, func fast (ps)                        382.705             -       382.705  <= 36                 missed
leaf skew, test slow (ps)                        760.495             -       760.495  <= 36                 missed
leaf skew, test fast (ps)                        392.514             -       392.514  <= 36                 missed
trunk electrical violations                            0             -             0  0                     met
inter-partition hold violations                       34             -            34  0 (+0 listed)         missed
inter-partition setup failing endpoints              416             -           416  <= 208                missed
top-level cell area (um2)                        689.342             -       689.342  <= 703.1292           met
wire length (um)                                  455001             0        455001  <= 455001             met
power, typical (W)                             0.0554993             0     0.0554993  <= 0.0554993          met
setup WNS, slow (ps)                            -433.761             0      -433.761  >= -433.761           met
setup TNS, slow (ps)                         -2.2265e+06             0   -2.2265e+06  >= -2.2265e+06        met
hold WNS, slow (ps)                             -582.884             0      -582.884  >= -582.884           met
hold TNS, slow (ps)                             -4227.22             0      -4227.22  >= -4227.22           met
setup WNS, fast (ps)                             189.796             0       189.796  >= 189.796            met
setup TNS, fast (ps)                                   0             0             0  >= 0                  met
hold WNS, fast (ps)                              -281.84             0       -281.84  >= -281.84            met
hold TNS, fast (ps)                             -2238.95             0      -2238.95  >= -2238.95           met
setup WNS, typical (ps)                           1.5329             0        1.5329  >= 1.5329             met
setup TNS, typical (ps)                                0             0             0  >= 0                  met
hold WNS, typical (ps)                          -389.302             0      -389.302  >= -389.302           met
hold TNS, typical (ps)                           -2842.9             0       -2842.9  >= -2842.9            met

16 of 22 bars met
```

Run times with 3 cores a run on a loaded machine: start database 889 s
(placement 821 s), baseline 3423 s (routing 3217 s), noise run 3422 s,
judge 493 s a run. The baseline has 6,699 top-level cells, 18 of them in
its clock tree, and its detailed routing ended with no violation.

## Freeze

flow/frozen_b.txt, written by `python3 flow/freeze.py write --arrangement b`
and checked by `make freeze_b`, holds the digests of B's sources, its flow
settings (flow/arrangement_b/ with A's partition and top flows), the judge
and the tool versions. A's manifest, flow/frozen.txt, now leaves out
arrangement_b.csv, which A's runs never read; every other entry of it is
unchanged. `make full_b` rebuilds B from committed files.

## Not done

No cuamba-cts command has run on B. The packet buffer's own failing paths
were not traced. The window for the chip's WNS was not reached. Sign-off
and IR drop were not run on B.
