# Partitions at 65% utilization: attempts two and three

The partitions are planned at about 65% utilization and are frozen at 56
to 58% (core utilization 55%). A first trial at a core utilization of 63%
(runs/2026-12-22-full-rebuild-test-leg.md) closed the scheduler, left the
parser 17.5 ps short of T and stopped the packet buffer in global routing
with 1586 overflows. Two more attempts were run outside the frozen flow,
each kind in a folder of its own under build/partition, at T = 1200 ps.

## Attempt 2: cells spread more evenly

The packet buffer's overflows were local, in an array that was 43% used on
average, so cells had been packed too densely in places. The placement
density above the lower bound (PLACE_DENSITY_LB_ADDON) was lowered from
0.20 to 0.10 for all three kinds:

    make -f flow/partition/Makefile KIND=<kind> VARIANT=full PERIOD_PS=1200 NUM_CORES=5 \
      CORE_UTILIZATION=63 PLACE_DENSITY_LB_ADDON=0.10 RUN_DIR=build/partition/trial_u63b/<kind> views record

## Attempt 3: a taller logic strip in the packet buffer

The packet buffer's eight SRAMs stand in one row along the top edge, and
its logic lives in the strip below them and in the channels between them.
Of the 544 gcells that overflowed in attempt 2, 441 lay over the SRAMs.
Their obstructions cover M1 to M4, so M2 and M4, the horizontal layers,
cannot cross the row, and wiring along the row must pass in the strip
below it, which was 19.4 um high at 63%. The channels were narrowed from 8
to 6 um, so that the row fits a core of aspect ratio 0.55 instead of 0.45,
which leaves a strip of 23.8 um at the same area:

    make -f flow/partition/Makefile KIND=pkt_buffer VARIANT=full PERIOD_PS=1200 NUM_CORES=5 \
      CORE_UTILIZATION=63 PLACE_DENSITY_LB_ADDON=0.10 SRAM_CHANNEL=6 CORE_ASPECT_RATIO=0.55 \
      RUN_DIR=build/partition/trial_u63c/pkt_buffer views record

An aspect ratio of 0.6 left no room for the eighth SRAM in the row, and
the floorplan stopped there.

## Results

| Attempt | Kind | Utilization | Slow setup (ps) | Global-route overflows |
|---|---|---|---|---|
| 1 | hdr_parser | 67% | -17.5 | 0 |
| 1 | out_sched | 65% | +140.0 | 0 |
| 1 | pkt_buffer | not routed | | 1586 |
| 2 | hdr_parser | 66% | -24.7 | 0 |
| 2 | out_sched | 65% | +144.3 | 0 |
| 2 | pkt_buffer | not routed | | 553 |
| 3 | pkt_buffer | not routed | | 131 |

```
hdr_parser at 1200 ps: 12744 cells, 66% utilization, setup -24.7/147.4 ps, hold 82.5/12.8 ps (slow/fast), 18.6 min
out_sched at 1200 ps: 13452 cells, 65% utilization, setup 144.3/209.0 ps, hold 47.5/17.5 ps (slow/fast), 19.0 min
M2              162411         78438           48.30%             1 /  0 / 92
Total           634359        251634           39.67%             2 /  4 / 131
[ERROR GRT-0116] Global routing finished with congestion.
```

## Outcome

Each step took the packet buffer's overflows down, by two thirds and then
by three quarters, but global routing still stopped, with 102 of the 125
overflowing gcells over the SRAMs. The parser missed T
in both attempts, by more with the cells spread (-24.7 against -17.5 ps),
and the scheduler closed with room in both. The packet buffer's floorplan,
one row of SRAMs over a thin strip of logic, and the parser's paths at T
are the causes. Three attempts have missed, so the frozen chip keeps 55%
and the miss stays listed with these figures.
