# swchip at full size: start database, stock baseline, noise run and cuamba run

The full chip (arrangement A, T = 1200 ps, IFACE_DEPTH = 2) was built from
the sources of the first freeze, commit a8d6748, with

    make -f flow/chip.mk VARIANT=full TOP_CORES=8 top_place
    make -f flow/chip.mk VARIANT=full TOP_CORES=5 baseline     (three at once)
    make -f flow/chip.mk VARIANT=full TOP_CORES=5 noise
    make -f flow/chip.mk VARIANT=full TOP_CORES=5 cuamba
    make -f flow/chip.mk VARIANT=full TOP_CORES=2 judge_baseline judge_noise judge_cuamba

The partition views are those of the 1200 ps runs, in which the packet
buffer misses its own setup by 34.9 ps (runs/2026-12-21-partitions-t1200.md).
The tool ran at commit cd1688b. The start database is a 373.2 x 298.1 um die
with 21 um channels, one parser mirrored about x and one about y.

## Run times

Three runs shared 15 cores, so the times are long.

| Step | Baseline | cuamba |
|---|---|---|
| Start database (synthesis to placement) | 13.0 min | (shared) |
| Clock tree and repair | 24 s | tool build 408 s, then 20 s |
| Global and detailed route | 40.9 min | 21.2 min |
| Final report | 2.9 min | 2.9 min |
| Refine on the routed database | | 112 s |
| Judge, six sessions on 2 cores | 12.9 min | 14.5 min |

The tool's run time without rerouting is 408 s (build) plus 112 s (refine),
8.7 minutes in all, against the bar of 20 minutes.

## Figures

The judge read the figures below (build/top/full/judge/RUN/judge.json);
`judge.py compare` gave the bar results (excerpt, TNS rows of hold and of the fast and typical corners left out).

```
Figure                                          Baseline    Noise band     Candidate  Bar                   Result
leaf skew, func slow (ps)                        588.418             -        19.944  <= 36                 met
leaf skew, func fast (ps)                        276.268             -        14.689  <= 36                 met
leaf skew, test slow (ps)                         594.72             -        28.432  <= 36                 met
leaf skew, test fast (ps)                         301.01             -        14.689  <= 36                 met
trunk electrical violations                            0             -             0  0                     met
inter-partition hold violations                       34             -             0  0 (+0 listed)         met
inter-partition setup failing endpoints                0             -           244  <= 0                  missed
top-level cell area (um2)                        184.233             -       174.158  <= 187.9176           met
wire length (um)                                  188112             0        189925  <= 188112             missed
power, typical (W)                             0.0439357             0     0.0438421  <= 0.0439357          met
setup WNS, slow (ps)                            -63.5422             0       -151.03  >= -63.5422           missed
setup TNS, slow (ps)                            -31470.7             0       -221207  >= -31470.7           missed
hold WNS, slow (ps)                              -295.43             0       -0.0121  >= -295.43            met
hold WNS, fast (ps)                             -132.593             0       15.4615  >= -132.593           met
setup WNS, fast (ps)                             411.338             0       380.712  >= 411.338            missed
setup WNS, typical (ps)                          279.171             0       201.677  >= 279.171            missed
16 of 22 bars met
```

Both runs routed with no router violation. The stock tree clocks the
scheduler behind the divider at 1146 ps (func, slow) against 558 to 592 ps
for the other partitions; the tool's trunk brings every partition to 1055
to 1075 ps. The noise run, with detailed-router seed 7, came out identical
to the baseline in every figure (the same wire length to the micron), so
every noise band is zero.

## Misses and their causes

The inter-partition setup endpoints all fail on three pairs, 225 of them on
one path from a buffer's link-state register (g_buffer[1], pb_ready) into
the pb_data enables of g_parser[2]. The same path in the two runs, from
the judge's func slow session:

| | Baseline | cuamba |
|---|---|---|
| Launch clock at the register | 582.6 ps | 1065.4 ps |
| Top-level net after place2379 (BUFx3) | 39.7 fF, 276.6 ps | 58.8 fF, 403.4 ps |
| Clock reconvergence pessimism removed | 36.6 ps | 30.7 ps |
| Slack | +45.8 ps | -151.0 ps |

Two causes add up. The tool balances the scheduler's divided clock by
delaying every other partition by about 400 ps, mostly in HB delay cells
(five HB3 on parser[2]'s branch, four HB4 on buffer[1]'s), so each side of
an inter-partition path carries about 950 ps of clock path of which little
is shared, and the 5% derates on it cost about 100 ps against the
baseline's 560 ps trees. The long top-level net between the buffer and the
parser also came out 19 fF heavier in the cuamba run, since the trunk's M6
and M7 wires with double spacing take tracks that the signal took in the
baseline; the flow's repair, which times both corners in one session,
did not rebuffer it.

The interface depth does not put the baseline's failing endpoints between
partitions. At depth 2 the baseline's WNS (-63.5 ps, -0.053 T) lies in the
window of -0.10 T to -0.05 T, but its worst endpoints are in g_parser[3]'s
ingress buffer (u_ingress.entry, -63.5 to -60.5 ps) and no inter-partition
endpoint fails; at
depth 3 the placement-stage trial read -166.9 ps on parser-to-buffer tag
paths. The depth-3 baseline and cuamba run are recorded below.

## Depth 3 and the freeze

The baseline was built again at depth 3 from the same flow, with
`make -f flow/chip.mk VARIANT=full TOP_CORES=4 IFACE_DEPTH=3 baseline` and
`judge_baseline` (build/top/full_d3). Judged flat:

| Figure | Depth 2 | Depth 3 |
|---|---|---|
| Setup WNS, slow | -63.5 ps | -105.4 ps (-0.088 T) |
| Setup TNS, slow | -31.5 ns | -19.7 ns |
| Inter-partition setup failing endpoints | 0 | 66 |
| Pairs | none | g_parser[1] to g_buffer[0] (44), g_parser[3] to g_buffer[1] (22) |
| Inter-partition hold violations | 34 | 52 |
| Leaf skew, func slow | 588.4 ps | 619.9 ps |
| Top-level cell area | 184.2 um2 | 324.2 um2 |

Depth 3 meets the freeze rule (WNS between -0.10 T and -0.05 T, failing
endpoints between partitions on more than one pair), so the freeze moved to
IFACE_DEPTH = 3 at commit 7341b50, changing only the default depth. The
tool's run at depth 3 (`IFACE_DEPTH=3 cuamba`) first stopped with
"instance u_div is not in the database": a refine edit buffered the
divider's clock pin u_div/register/CLK, and pin names were cut at their
first '/'. After that fix (commit bceb592) the build spent over 45 minutes
in the first repair pass of the trunk's detailed routing, which runs over
the whole die, and had not finished at the stop.

## Sign-off

`make -f flow/chip.mk VARIANT=full top_signoff` ran `signoff run --only
placement,routing,electrical,equiv` on the baseline, and the same command
with `-D run=cuamba_final` (a link to cuamba/final) on the cuamba run, each
into a folder of its own.

| Check | Baseline | cuamba |
|---|---|---|
| equiv | pass, 6 of 6 | pass, 6 of 6 |
| placement | pass, 4 of 4 | pass, 4 of 4 |
| routing | pass, 4 of 4 | pass, 4 of 4 |
| electrical | fail, slew at SS: 6 pins, worst place2444/Y 0.456 ns (limit 0.32) | fail, slew at SS: 10 pins, worst place2444/Y 0.444 ns |

The pins over the limit drive top-level data nets; no trunk net is among
them. Sign-off noted that nets with a non-default rule were held to the
LEF's spacing, not to the rule's.

## Not run or unchecked

The reduced chain was not rerun after the interface-stage change. Sign-off
of the baseline top and the depth-3 runs are reported below where they
finished.
