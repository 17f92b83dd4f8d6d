# Arrangement B and the parser drop frozen again with the lane gating

This record follows "Arrangement B's lane ports closed at once, and B and
the drop rebuilt", whose tops were stopped in detailed routing.

## The root reset into the parsers' FIFOs

B's start database was placed again at commit 7ada96b, because
flow/top/dont_touch.tcl had changed since the placement of the earlier
record (the start is content-stamped). The baselines and noise runs of B
and the drop then built the stock tree and global route. The flow's setup
repair at global route read B's worst endpoint at a parser's reset input:

```
       0* |  ... |  -103.939 |     -103.9 |     -465.3 |     13 | g_parser\[4\].u_parser/rst_n
```

B's parser view had a setup check of 471 ps at rst_n (the drop's 264 ps),
where the packet buffer's is -82 ps and the scheduler's -126 ps. Gating
in_ready with rst_n (4cd2d0d) had also gated the ingress FIFO's push,
in_valid & in_ready, so rst_n reached the FIFO's pointers and, in the full
parser, every entry register. The earlier record's placement check had
shown the same endpoints at -25.9 and -18.8 ps, and they were not followed
up then. The path is held at the release edge by the stage, as the port
paths are, but it ends inside the partition, where the top's exception
cannot name it. The four routing runs were stopped at about 40% of their
first detailed-routing iteration.

In B the push is now written on the stage alone (4ec13a4), so the rst_n
gate drives the port and nothing else. tb/reset_reach.py elaborates each
kind of B with Yosys and follows rst_n forward to the first register: on
the RTL before the change it fails the four parser builds (275, 3, 2,083
and 3 registers beyond the stage, reduced and full, B and drop), and on
4ec13a4 all eight kinds pass. It runs first in `make test_bench`, and
tests/unit/test_reset_reach.py runs it on a copy with the old push.

## B's parser, twice

| Commit | Change | Cells | Setup slow / fast (ps) | Hold slow / fast (ps) | Flow (min) |
|---|---|---|---|---|---|
| 4ec13a4 | push on the stage | 12,936 | -28.0 / +176.3 | +39.3 / +10.5 | 11.2 |
| 32f3b87 | and the free-entry write | 12,707 | +19.6 / +170.8 | +51.2 / +11.0 | 10.4 |

The first run missed at 263 endpoints, all in_valid (600 ps input budget)
through the push decode into u_ingress.entry[12][*]:

```
Startpoint: in_valid (input port clocked by clk)
Endpoint: u_ingress.entry[12][119]$_DFFE_PP_
     1    1.3   32.4   62.0  897.4 ^ _10840_/Y (AND4x1_ASAP7_75t_R)
    13   28.7   74.2   77.9 1227.6 v clone2008/Y (OR2x6_ASAP7_75t_R)
                             -28.0   slack (VIOLATED)
```

This is the path on which the drop's parser missed before its free-entry
write ("Arrangement B and the parser drop frozen at depth 2"), and B's
parser before 4ec13a4 had closed over it by 18.7 ps. With
PARSER_FREE_WRITE set in all of B (32f3b87) in_valid moves only the
pointers, and the parser closes. The rst_n setup check of the new view is
-116.8 ps. The packet buffer's and the scheduler's netlists came out byte
for byte as before, so their later stages were kept. B's parser came out
69.890 um square, and the drop's fixed die followed (003ba58).

The drop's parser then closed at 15,587 cells (67%), +2.7 / +206.6 ps
setup and +61.3 / +7.1 ps hold, in 16.9 minutes on six cores, with B's
outline and 340 pins (same_abstract.py).

`make netlists_a` found A's six netlists as listed after each RTL change,
and A's manifest was written again for hdr_parser.sv and swchip_pkg.sv. The
testbench passed with the counts of before: 21,770 (reduced A), 22,585 and
22,426 (reduced B and drop, Icarus), 24,197 and 25,120 (full B and drop,
Verilator), on 32f3b87.

## Sign-off of the rebuilt parsers

`signoff run signoff/partition_b.toml --only
placement,routing,antenna,equiv,electrical,slack`, each in its own folder:

| Check | B's parser | The drop's parser |
|---|---|---|
| placement, routing, equiv, slack | pass | pass |
| electrical | pass | fail, slew |

```
fail slew/func/SS: 22 pins over; worst _19668_/A2 0.3618 ns (at most 0.32), _19398_/A2 0.3616 ns (at most 0.32)
```

Every pin over the limit in the drop's parser is a load of net _05517_,
22 loads driven by the OR2x6 _19391_. B's packet buffer and scheduler were
not rebuilt, and their verdicts of the earlier record stand.

## Baselines and noise runs

B's start database was placed at 32f3b87 on nine cores (962 s), beside
the drop's parser. The drop's start database is that placed top, copied.
Each top's baseline and noise run then ran side by side on three cores
each (B's and the drop's four runs at once), and each was judged flat on
four cores. Every run routed with 0 violations; B's baseline routed in
33 minutes. The flow's global-route repair now read the worst endpoint on
a pair of partitions, g_buffer[0].u_buffer/pb_tag[30] at -50.0 ps (B) and
pb_tag[23] at -53.4 ps (the drop).

Slow-corner figures from the judge:

| Run | Setup WNS (ps) | Setup TNS (ns) | Failing endpoints | Pairs | Hold violations |
|---|---|---|---|---|---|
| B, baseline and noise run | -87.6 | -0.60 | 13 | 2 | 34 |
| Drop, baseline and noise run | -88.6 | -0.53 | 9 | 1 | 33 |

| Pair | B | Drop |
|---|---|---|
| g_parser[1] to g_buffer[0] | 12, -87.6 ps | 9, -88.6 ps |
| g_parser[5] to g_buffer[1] | 1, -8.6 ps | none |

Both WNS lie in the window of -120 to -60 ps, and each noise run equals its
baseline in every figure that `judge.py compare` lists. B's baseline:

```
leaf skew, func slow (ps)                        775.605
leaf skew, func fast (ps)                        365.455
leaf skew, test slow (ps)                        646.304
leaf skew, test fast (ps)                         317.95
trunk electrical violations                            0
inter-partition hold violations                       34
inter-partition setup failing endpoints               13
top-level cell area (um2)                        471.182
wire length (um)                                  467193
power, typical (W)                             0.0584312
setup WNS, slow (ps)                            -87.5515
hold WNS, slow (ps)                             -457.349
setup WNS, fast (ps)                             441.024
hold WNS, fast (ps)                             -210.747
setup WNS, typical (ps)                          292.765
hold WNS, typical (ps)                          -298.381
```

The drop's baseline: leaf skew 775.2 / 372.2 / 646.1 / 324.6 ps, area
471.4 um2, wire 470,963 um, power 0.0612 W, setup WNS fast 444.1 and
typical 257.7 ps, hold WNS -444.1 / -202.1 / -287.9 ps (slow, fast,
typical). The die is 512.4 x 341.3 um, wider and taller than the 496.8 x
337.0 um of the earlier freeze, since the packet buffer's core went to 40%
(2026-12-25-arrangement-b-refrozen-baseline.png).

`make top_drop` then exited 2 after its judge: flow/top/figures.py read
the start database's stage times from the drop's own start folder, which
holds only the copy's stamp. figures.py now takes --start, which chip_b.mk
gives as B's start folder for the drop (fb94a6e), and `make judge_b` with
the drop's arguments then printed every figure from the kept judge
results. The manifest flow/frozen_b.txt was written at 76f5f32. The
tops ran at 003ba58, and fb94a6e changed only figures.py and its line in
chip_b.mk.

## Sign-off of the baselines

`make signoff_b` with B's and with the drop's arguments (the GDS from
6_final.def, then each check in a folder of its own, drc on three jobs),
side by side:

| Check | B's baseline | The drop's baseline |
|---|---|---|
| placement | pass | pass |
| routing | pass | pass |
| antenna | N/A, the kit has no antenna rules (the run's verdict is FAIL, since it judged nothing) | the same |
| drc | pass, 364 of 1,820 windows, 51,089 markers in 15 stock rules not judged (1,314 s) | pass, 364 windows, 50,540 markers not judged (1,280 s) |
| electrical | fail, slew | fail, slew |
| equiv | pass | pass |

The drc reads the partitions as black boxes with their LEF pins.

```
swchip-full_b    fail slew/func/SS: 25 pins over; worst input74/A 0.3818 ns (at most 0.32), input114/A 0.375 ns (at most 0.32)
swchip-full_drop fail slew/func/SS: 22 pins over; worst input114/A 0.3738 ns (at most 0.32), place9959/A 0.3713 ns (at most 0.32)
```

In B 16 of the 25 pins are inputs of the flow's port buffers (input*)
and 9 of its placement buffers (place*); in the drop 16 and 6. input74
stands at (218.9, 178.5) um, mid-die, at the end of the wire from its
port. No pin is on a clock tree cell. TT and FF have fewer (B 10 and 4,
the drop 8 and 3), and test mode the same as func. Power, ir, lvs and
timing were not run by sign-off on these tops.

## CI

A clean clone of d072e1d passed `.ci/run` with an empty HOME in 17.7
minutes on an otherwise idle machine: tb/reset_reach.py (8 of 8 kinds),
the three testbench runs (21,770, 22,585 and 22,426 checks), the 4 planted
faults caught, 1010 unit, judge and tool tests with 4 strict xfails, 10
refine and 19 eco tool tests, and the chain's 32 with 2 xfails. A clone of
003ba58 had passed in 39.5 minutes beside the four routing runs and their
judges, at nice 10.
