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

## Fix

T is raised to 1250 ps, the next multiple of 50 ps, and the repair steps of
the partition flow now aim 50 ps above zero (SETUP_SLACK_MARGIN in
flow/partition/config.mk). All three kinds are hardened again at 1250 ps.
The 1200 ps views were kept for the interface-depth trials of the top level,
which need only the slope of WNS against depth.
