# Full partitions routed at 1200 ps

The three kinds of the full variant were taken from their clock-tree
databases through routing, extraction, views and run records with
`make -f flow/partition/Makefile KIND=<kind> VARIANT=full PERIOD_PS=1200
NUM_CORES=5 views record`, at the flow of commit 99522d5 (setup margin 0 on
the global-route repair). Slack in ps, from each run's record.json
(extracted parasitics, one corner loaded).

| Kind | Cells | Util. | Setup slow | Setup fast | Hold slow | Hold fast | After global route (slow) | Flow (min) |
|---|---|---|---|---|---|---|---|---|
| hdr_parser | 12,779 | 58 % | +6.7 | +170.9 | +76.8 | +12.8 | -0.35 | 48.3 |
| pkt_buffer | 16,822 | 58 % | -34.9 | +76.9 | +28.9 | +10.5 | +0.24 | 79.5 |
| out_sched | 13,480 | 57 % | +133.2 | +201.0 | +51.1 | +16.5 | (no repair needed) | 50.6 |

The packet buffer does not close at 1200 ps. Its global-route repair ended
at +0.24 ps, and detailed routing with extraction then took 35 ps, as it had
taken 34 ps at 1350 ps. The parser closed with 6.7 ps to spare, although its
repair had ended at -0.35 ps. The loss is not the closing notes' gain of 20
to 45 ps after detailed routing, so a margin is needed on the repair.

## Second attempt, 1250 ps with a repair margin

T was raised to 1250 ps, the next multiple of 50 ps, and the repair steps of
the partition flow were set to aim 50 ps above zero (SETUP_SLACK_MARGIN), at
commit d2c6cc4. The packet buffer came out of its global-route repair at
-91.7 ps of slow setup (both corners loaded, 5_1_grt_figures.json), against
+0.24 ps at 1200 ps without the margin; synthesis at the longer period gave a
different netlist, the setup repair ended at -26.3 ps, and hold repair then
added 122 buffers. The runs were stopped there, since detailed routing had
so far only taken slack away.

| Run | T (ps) | Margin | pkt_buffer slow setup after global route | after routing |
|---|---|---|---|---|
| 99522d5 | 1200 | 0 | +0.24 | -34.9 |
| d2c6cc4 | 1250 | 50 | -91.7 | not routed |

## Third attempt, 1200 ps with a margin on the global-route repair

The loss from global route to the routed and extracted database was 35 ps
at 1200 ps and 34 ps at 1350 ps, so the third attempt kept the 1200 ps
netlist and placement and asked only the repair after global routing for
40 ps more. The packet buffer was taken through its clock tree with the
committed settings into a folder of its own
(build/partition/trial_grt40/pkt_buffer), then routed with

    make -f flow/partition/Makefile KIND=pkt_buffer VARIANT=full PERIOD_PS=1200 \
      RUN_DIR=build/partition/trial_grt40/pkt_buffer SETUP_SLACK_MARGIN=40 views record

The repair found 380 endpoints below the 40 ps target and ended with none
below it (its WNS column at +4.2 ps, total negative slack 0). The legalization
after it passed, and the global router's incremental update then stopped
OpenROAD with "DRT-9419 Inst _18445_ not found in insts_set_". A second try
with SKIP_PIN_SWAP = 1 stopped on the same error, so the attempt gave no
routed database.

| Run | T (ps) | Margin | pkt_buffer slow setup after global route | after routing |
|---|---|---|---|---|
| 99522d5 | 1200 | 0 | +0.24 | -34.9 |
| d2c6cc4 | 1250 | 50 (every repair) | -91.7 | not routed |
| trial_grt40 | 1200 | 40 (global route only) | repair's WNS +4.2 against its 40 ps target | stopped by DRT-9419 |

## Outcome

Three attempts have been made. T stays at 1200 ps with the packet buffer
34.9 ps short at its own level (the best routed figure), listed as a known
issue, and the flow settings went back to those of the
1200 ps run. The top level is built from the 1200 ps views, which
flow/partition/views_ready.py accepts only with the packet buffer named in
--accept-open (PARTITION_OPEN in flow/chip.mk). The miss lies inside the
packet buffer, on paths the top-level clock trunk does not change.
