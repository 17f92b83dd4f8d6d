# Arrangement B and the parser drop frozen at depth 2

B's packet buffer gained a register stage at each input, and the drop's
parser a free-entry write in its ingress FIFO. With these, every kind of B
misses T by no more than A's packet buffer, the drop's parser meets T, and
at interface depth 2 the stock baselines of B (-97.8 ps, three pairs) and
of the drop (-88.4 ps, four pairs) lie in the window of -120 to -60 ps. B
is frozen at depth 2 (flow/frozen_b.txt). No cuamba-cts command has run on
B or on the drop.

The partitions were built from the files of commit 867a364 (packet
buffer) and 6761e5a (the drop's parser). B's parser and scheduler were
kept from the earlier build, because their synthesized netlists came out
byte for byte the same and every later stage's stamp held. The tops ran
on this machine while main moved from e7c5134 to c11163b, and every file
they read (RTL, flow, judge and cuamba_cts/tcl/common.tcl) is as in
663c281, whose chip_b.mk gives as its default the depth that the runs were
given on the command line. They ran beside each other, with four cores for
the start database, three for each routing run and two for each judge.

## Packet buffer

The frozen B buffer of the earlier rebuild (attempt 1) missed by 51.5 ps,
39 of its 45 endpoints being beat FIFO entries reached from pb_data. At the
top, the worst path of B's depth-2 baseline (-209.2 ps) ended at the same
entries: from g_parser[1]'s out_tag_q through the interface stage and a
298.9 ps wire (81.9 fF, 900 ps slew at the buffer's input) to
g_input[1].u_beats.entry[*][11], with the stock tree clocking g_parser[1]
178 ps after g_buffer[0]. Registering each accepted beat at the port ends
that path at one register a bit.

| Attempt | Change | Cells | Setup slow / fast (ps) | Hold slow / fast (ps) | Flow (min) |
|---|---|---|---|---|---|
| 1 | Bank port and egress word registered, free-entry writes | 24,294 | -51.5 / +55.9 | +33.8 / +15.5 | 50.7 |
| 2 | Beats registered at the port, core 48% | - | global routing stopped, 279 overflows | - | - |
| 3 | Attempt 2 at 44% | 28,548 | -17.5 / +103.3 | +1.0 / -9.8 | 117.9 |
| 4 | Attempt 3 with hold repaired to 40 ps | 30,482 | -23.5 / +113.4 | +41.7 / +29.6 | 104.1 |

Attempt 3's ten fast hold misses were the SRAM address and write-data pins
and a few beat entries, whose clock pins arrive 76 ps after their launching
registers' at the fast corner. Global routing's repair had left them 15 ps,
and detailed routing took up to 25 ps of it. Attempt 4 is the frozen
buffer.

## The drop's parser

| Attempt | Change | Cells | Util. | Setup slow / fast (ps) | Flow (min) |
|---|---|---|---|---|---|
| 1 | 24-word ingress FIFO | 18,203 | 76% | -44.0 / +187.3 | 51.7 |
| 2 | 20-word ingress FIFO | 15,851 | 68% | -43.7 / +158.5 | 27.5 |
| 3 | 20 words, free-entry write | 15,535 | 67% | +3.8 / +191.2 | 26.6 |

Attempts 1 and 2 failed on one path: in_valid (600 ps input budget) through
the push enable into every ingress entry, a 55-load net whose buffer
reached its farthest copy with a 441 ps slew. Writing the free entry in
every cycle takes in_valid off the entries. Attempt 3 is the drop. Its
outline and 340 pins are B's parser's (`same_abstract.py`), and its
latency table moves as below (mean at the table's 25 and 145 ps clock-pin
slews, in ps).

| Corner | B's parser | Drop | Shift |
|---|---|---|---|
| slow | 185.1 / 216.0 | 189.1 / 219.9 | +4.0 / +3.9 |
| fast | 109.1 / 124.2 | 111.7 / 126.8 | +2.6 / +2.5 |
| typical | 137.2 / 159.7 | 140.4 / 162.7 | +3.2 / +3.0 |

The testbench passes on reduced B (16,471 checks), reduced B with the drop
(16,328), full B (15,739, Verilator), full B with the drop (16,709,
Verilator) and full A (15,878). `make netlists_a` finds A's six netlists
unchanged.

## Depth

`make depth_trial` (the baseline's tree and repair on placement
parasitics, slow corner) on start databases built with attempt 3's buffer
views read +9.0 ps at depth 1, -22.5 ps at depth 2 (one endpoint) and
-128.4 ps at depth 3 (TNS -1.15 ns). The routed baselines were then made
at depths 2 and 3 with the frozen views. Depth 2 came out in the window,
and the depth-3 runs were stopped in detailed routing unjudged, since no
figure of them was needed.

## Baselines at depth 2

Slow-corner figures from the judge. B's noise run and the drop's each
equal their baseline in every figure.

| Run | Setup WNS (ps) | Setup TNS (ns) | Failing endpoints | Pairs | Hold violations |
|---|---|---|---|---|---|
| B, baseline and noise run | -97.8 | -0.56 | 14 | 3 | 34 |
| Drop, baseline and noise run | -88.4 | -0.44 | 12 | 4 | 37 |

| Pair | B | Drop |
|---|---|---|
| g_parser[1] to g_buffer[0] | 8, -97.8 ps | 6, -88.4 ps |
| g_parser[3] to g_buffer[1] | 5, -30.3 ps | 3, -36.0 ps |
| g_parser[2] to g_buffer[0] | none | 2, -21.8 ps |
| g_parser[0] to g_buffer[0] | 1, -3.1 ps | 1, -2.5 ps |

Every figure of the bars table, as `judge.py compare` lists it for B's
baseline (the noise run is the same):

```
leaf skew, func slow (ps)                        781.824
leaf skew, func fast (ps)                        377.117
leaf skew, test slow (ps)                        744.112
leaf skew, test fast (ps)                         370.77
trunk electrical violations                            0
inter-partition hold violations                       34
inter-partition setup failing endpoints               14
top-level cell area (um2)                        489.655
wire length (um)                                  475848
power, typical (W)                             0.0580257
setup WNS, slow (ps)                            -97.8495
hold WNS, slow (ps)                             -504.085
setup WNS, fast (ps)                             410.143
hold WNS, fast (ps)                             -240.568
setup WNS, typical (ps)                          297.861
hold WNS, typical (ps)                           -334.45
```

The drop's baseline: leaf skew 800.2 / 388.1 / 754.5 / 376.6 ps, area
486.9 um2, wire 476,516 um, power 0.0612 W, setup WNS fast 450.5 and
typical 312.1 ps, hold WNS -525.1 / -253.2 / -350.0 ps (slow, fast,
typical).

Run times: start database 18.2 min; each routing run 60 min (tree 25 s,
routing 57 min, final report 3 min); each judge 14 to 16 min on two cores.
The die is 496.8 x 337.0 um with 21 um channels
(2026-12-24-arrangement-b-depth-2-baseline.png).

The drop's noise run was started after B's judge, on six cores beside a
CI run, and took 38 min to route and 8.6 min to judge.

## Not done

No sign-off or IR drop ran on these tops. `make full_b` and `make
full_drop` were not run from a clean checkout.
The earlier B freeze (run B1) and the rebuild of 24 December stay in runs/
as failed.
