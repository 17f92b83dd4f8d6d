# Pair timing queried per ordered pair

## Cause

The tool's pair timing (the pairs sessions on the placed database and the
timing sessions of the built trunk) asked OpenSTA for up to 1,000 paths
into each input pin of each partition instance, with
`-unique_paths_to_endpoint`, and kept for each launching partition the
least slack among them. Only the first path into a pin is the timer's own
search result. The others come from path enumeration, which builds them
from the first path, and a pair whose paths lie behind a worse path from
another launch is read from those.

On release 1.1's routed database (run 19, test mode, slow corner) the
first path into `g_parser[0].u_parser/pb_ready` starts at the root reset
synchronizer and reaches the pin through an input of `g_buffer[0]` and the
packet buffer's arc to its `pb_ready[0]` output. The pair's own path leaves
the same output by the clock arc and was the second path enumerated into
that pin:

```
Startpoint: u_root_rstsync.rst_n$_DFF_PN0_              (first path)
 316.74 1390.72 ^ g_buffer[0].u_buffer/pb_ready[0] (pkt_buffer)
  79.84 3109.23   clock reconvergence pessimism
        1229.88   slack (MET)
Startpoint: g_buffer[0].u_buffer                         (second path)
   0.00 3029.39   clock reconvergence pessimism
        1331.95   slack (MET)
```

The same path, queried from `g_buffer[0].u_buffer/clk` alone, is a first
path with 79.84 ps of pessimism removed and 1411.80 ps of slack, because
both launches share the trunk down to `cuamba_buf_4` with the capture.
Enumeration can also drop such a path when its slack as built comes out
below that of the path it was built from, and the pair then has no slack
at all.

## Fix

`cuamba::partition_paths` (cuamba_cts/tcl/common.tcl) now makes one
query per ordered pair and check, from the launching instance's clock pin
to the capturing instance's input pins, with one path per endpoint and
group, so that only first paths are read. The specification describes it
in section 5.5, and sections 8.3 and 8.4 refer to it. The exchange files
keep their fields.

Two tool tests on the small case check every pair's setup and hold against
that pair reported on its own by `report_checks -from LAUNCH/clk -to PIN`
(tests/tool/test_pair_queries.py, with pair_slack.tcl and reclock.tcl).
Both failed on the old query and pass on the new one:

| Test | Case | Old query |
|---|---|---|
| `test_pair_behind_feedthrough_gets_its_own_slack` | part_a given a 250 / 130 ps arc from din to dout, so that u_rst_sync1's path through u_a0 is the worst into u_a1/din | 16 setup slacks low, u_a0 to u_a1 by 104.5 ps at func slow |
| `test_hold_u_a3_to_u_b0_is_its_own_behind_early_synchronizer` | u_rst_div_sync1 clocked from clk_sched, ahead of u_b0's buffers, so that its hold path into u_b0/din is the worst | u_a3 to u_b0 had no hold slack in func mode (its own is 2.441 ps fast, 8.480 ps slow) |

The second is the situation of the register-window trial in
runs/2026-12-24-bar-attempts.md, where the same pair lost its hold slack.

## Comparison on release 1.1's routed database

Both queries were run in one session per mode and corner, set up as the
tool's final-stage timing sessions, on copies of run 19's
`cuamba/tool/final.odb` and `final.spef` (the judged database). The old
query gave the tool's own `timing/final_1` records exactly. Every session
has the same 12 pairs with both queries, and every func-mode slack and
every hold slack is unchanged. The test-mode setup slacks that changed are
listed below, in ps.

| Pair | Corner | Old | New | Change |
|---|---|---|---|---|
| g_buffer[0] to g_parser[0] | slow | 1331.952 | 1411.795 | +79.843 |
| g_buffer[0] to g_parser[1] | slow | 1439.344 | 1519.187 | +79.843 |
| g_buffer[1] to g_parser[2] | slow | 1316.306 | 1396.149 | +79.843 |
| g_buffer[1] to g_parser[3] | slow | 1423.201 | 1503.044 | +79.843 |
| g_buffer[0] to g_parser[0] | fast | 1825.645 | 1862.769 | +37.124 |
| g_buffer[0] to g_parser[1] | fast | 1883.229 | 1920.353 | +37.124 |
| g_buffer[1] to g_parser[2] | fast | 1817.607 | 1854.731 | +37.124 |
| g_buffer[1] to g_parser[3] | fast | 1875.819 | 1912.943 | +37.124 |
| g_parser[1] to g_buffer[0] | fast | 1792.427 | 1796.933 | +4.506 |

The pairs sessions on run 19's placed start database (ideal clocks, slow
corner) gave the same pairs and slacks with both queries in both modes, so
the pair weights of the topology do not change. Every changed slack lies
above 1,300 ps, and the worst setup slack over pairs, modes and corners
(22.854 ps, g_parser[3] to g_buffer[1], func slow) is the same, so the
setup recovery and the hold checks of refine see the same figures on this
database. Run 15's record gave five changed test-mode slacks (13.0 to 76.5
ps) on its own database; run 15's database was not read again here.

The pair queries of one session took the times below (one thread, s).

| Session | func slow | func fast | test slow | test fast |
|---|---|---|---|---|
| Old query | 13.3 | 28.4 | 9.6 | 19.8 |
| New query | 2.3 | 1.8 | 1.9 | 2.2 |

The small case's build with the old and the new query (5.0 and 5.1
minutes on two cores) wrote the same change list and report byte for byte,
and the same pair records in all 20 timing files of its five rounds.

## Full-size rerun of arrangement A

`make cuamba judge_cuamba VARIANT=full` then ran with the new query on a
copy of run 19's partitions and start database (commit 2c5f519 rebased on
867a364, five cores for the tool and the flow, three for the judge, beside
B's hardening runs). The build, the flow and refine wrote the same change
list, plan, prediction, report and trunk as run 19, byte for byte, and only
the session logs' timing files differ. The judge's comparison against run
19's baseline and noise run is equal to run 19's in every figure, so no bar
of A is lost: 20 of 22 met, with setup WNS at the fast and typical corners
(400.554 and 282.367 ps) still missed.

## Not checked

No run on arrangement B used the new query, since no cuamba-cts command
has run on B.
