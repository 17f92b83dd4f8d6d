# Partition views with a slew limit, and the chip built again (run 10)

## Cause

Timed at the top level with the partitions' views, the baseline's net
pb_data[233] runs from g_parser[1]'s port straight to g_buffer[0]'s port,
with no cell between them, 78.7 fF of wire and a slew of 1157 ps at the
buffer's pin. The views that flow/scripts/views/write_views.py wrote had no
default_max_transition, so the partitions' pins carried no slew limit.
Neither the top-level repair nor any slew check looked at a net that joins
two partitions directly, and the judge's flat timing read 674 slew
violations on the baseline (runs/2026-12-22-full-size-review-covers.md).
Read against views with the limit, the same database showed 199 violating
pins in the top-level view.

## Fix

The views now carry the default_max_transition of the corner's standard
cell library (320 ps at every corner), commit 45c1ec3. Only the views were
written again (about two minutes a kind); the partitions were not hardened
again. flow/frozen.txt was written again, and only write_views.py's line
changed. `make full` then rebuilt the start database, the baseline, the
noise run and the cuamba run (tool code unchanged since 17c8faf, run 10),
the judge, the figures and the baseline's sign-off, in 42.6 minutes with
the reduced chain beside it. Placement's repair now found 434 slew
violations and inserted 1064 buffers in the first pass.

## Baseline

| Figure | Before (frozen at 7341b50) | After (45c1ec3) |
|---|---|---|
| Slow setup WNS | -105.4 ps (-0.088 T) | -75.9 ps (-0.063 T) |
| Slow setup TNS | -19.7 ns | -2.56 ns |
| Failing inter-partition setup endpoints | 66 (44 g_parser[1] to g_buffer[0], 22 g_parser[3] to g_buffer[1]) | 60 (56 and 4) |
| Inter-partition hold violations | 52 | 34 |
| Top-level cell area | 324.2 um2 | 383.9 um2 (3814 cells) |
| Wire length | 188,231 um | 195,326 um |
| Flat slew violations, slow corner | 674 | 266 |
| Sign-off electrical, slow corner | 6 pins, worst 394.5 ps | 8 pins, worst place3724/A 414.2 ps, u_rootmux/mux/A2 378.7 ps |

The WNS stays inside the window of -0.10 T to -0.05 T, with failing
endpoints between two pairs of partitions, so IFACE_DEPTH stays 3. The noise
run again equals the baseline in every figure. Of the 266 flat slew
violations left, 256 lie inside the two packet buffers, 57 of them at input
buffers and the rest on internal nets, which the top level cannot reach.
The cuamba run's report holds 264.

Later runs, counted the same way (pins in the judge's func_slow.electrical.rpt):

| Run | Baseline | Cuamba | Inside the packet buffers |
|---|---|---|---|
| 12 (build/top/run12_full) | 249 | 250 | 233 and 236 |
| 13 (build/top/full_run13) | 249 | 243 | 233 and 234 |
| 14 (build/top/full) | 249 | 243 | 233 and 234 |

## Cuamba run 10

```
leaf skew, func slow (ps)                        558.108             -         14.77  <= 36                 met
leaf skew, func fast (ps)                         270.38             -        30.058  <= 36                 met
inter-partition hold violations                       34             -             0  0 (+0 listed)         met
inter-partition setup failing endpoints               60             -            97  <= 30                 missed
top-level cell area (um2)                        383.921             -       405.995  <= 391.5990           missed
wire length (um)                                  195326             0        199733  <= 195326             missed
setup WNS, slow (ps)                            -75.9384             0      -146.212  >= -75.9384           missed
15 of 22 bars met
```

Leaf skew is within the 36 ps bound in both modes at both corners (14.8 and
30.1 ps in func, 22.5 and 22.2 ps in test, slow and fast), hold has no
violation, and typical power is no higher than the baseline's. Seven bars
are missed: failing setup endpoints (97), slow setup WNS (-146.2 ps) and
TNS (-5.47 ns), fast and typical setup WNS (413.5 and 241.8 ps against
433.2 and 289.4), top-level cell area (406.0 against at most 391.6 um2) and
wire length (199,733 against 195,326 um). The tool took 260 s to build and
86 s to refine on the routed database.

The judge's leaf arrivals show the cause of the setup misses. Every failing
endpoint lies on g_parser[1] to g_buffer[0] (74) or g_parser[3] to
g_buffer[1] (23). The baseline clocks those two parsers 2.6 to 7.4 ps
before their buffers at the slow corner, and run 9 clocked them 13 to 14 ps
before. Run 10 clocks them 6.7 to 7.0 ps after, so these paths lose about 10 to
20 ps against either, and the tool's setup recovery did not move them.
Why the topology put them late on this start database has not been
analysed. `make offsets` shows the final stage within 1.1 ps of the judge
at every partition leaf, and the flow's routing moved no leaf by more than
4.5 ps. `make leg_rounds` found one test-leg round (place_1), which moved
functional leaf pin arrival by at most 0.015 ps.

## Reduced chip

`make test_chain` on the same commit, beside the full run (23.8 minutes,
not a timing figure): the cuamba run meets 20 of 22 bars as before, with
skew 29.1 and 10.1 ps, no hold violation against 11, 164.6 against 188.5
um2, and the two known misses, wire length (70,396 against 70,103 um) and
slow setup WNS (+25.0 against +64.0 ps). tests/chain passed 32 tests with
those two as strict expected failures.

## dont_touch cells

tests/chain/test_held_objects.py with CHAIN_TOP_DIR=build/top/full passes
on the start, trunk and baseline databases of run 10 and fails on the
cuamba run's final one:

```
cell place3072: location [215.622, 204.12] became [215.19, 204.12]
```

The cell stands where it was in 3_trunk.odb, 4_1_cts.odb and 4_cts.odb,
and has moved in 5_1_grt.odb, so the flow's repair and legalization after
global routing moved it, not the tool. It is PLACED, and dont_touch does
not stop the detailed placer. The test stays as it is, and the miss was
listed among the README's known issues.

Commit 17e8511 made the dont_touch repeaters FIRM, and the test passed on
all four databases of run 12 (runs/2026-12-23-divided-clock-latency.md),
which closed that known issue.
