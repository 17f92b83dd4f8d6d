# Packet buffer at T: attempts four to six

The frozen packet buffer misses T = 1200 ps by 34.9 ps at the slow corner
(runs/2026-12-21-partitions-t1200.md). Three more attempts were made, none
of them in the frozen flow. The chip stays frozen as it was, so no judged
figure changes.

## Where the slack goes

Timed from the frozen routed database with one corner loaded, the 109
failing endpoints fall into three groups, each behind one high-fanout
select.

| Endpoints | Count | Worst (ps) | Cause |
|---|---|---|---|
| Beat FIFO entries | 92 | -34.9 | pb_valid, as the write enable, reaches every beat register through two buffer levels (349 ps slew on one branch) |
| SRAM wd_in | 9 | -25.8 | the assembly state, recoded by synthesis, decodes into half, which selects every bit of the row |
| out_data | 7 | -28.3 | first (fanout 40) selects the word inside the lane's 0.45 T output share |

```
pb_valid[1] (in)                   838.0
place2389/Y (BUFx6f)    fanout 21  1088.0
place2388/A             slew 349.0 1198.6
place2388/Y (BUFx3)     fanout 27  1333.8
g_input[1].u_beats.entry[1][48]/D  1397.1   slack -34.9
```

The repair after global routing ended at +0.24 ps. The hold repair that
follows it added 181 buffers, and with the incremental reroute the stage's
own figures read -19.8 ps (5_1_grt_figures.json). Detailed routing and
extraction took the rest.

## Attempt 4: a margin on the repair after global routing, buffer removal off

Attempt 3 had stopped in the global router's incremental update with
DRT-9419 on instance _18445_, which suggested an instance removed by the
repair. In a scratch checkout the packet buffer got a PRE_GLOBAL_ROUTE_TCL
hook that set SETUP_SLACK_MARGIN and SKIP_BUFFER_REMOVAL = 1 for that
repair alone, and was rebuilt from synthesis at 1200 ps. Its netlist and
clock tree repair came out identical to the frozen run's.

| Margin | Endpoints repaired | Stopped at | Error |
|---|---|---|---|
| 40 ps | 380 | repair iteration 282 | DRT-9419, _18445_ |
| 25 ps | 257 | repair iteration 260 (worst -14.3 ps before it) | DRT-9419, _18445_ |

Both stopped inside repair_timing (EST-0165, "Exception during parasitic
update"), right after the repair's own legalization, on the same instance
as attempt 3. With no buffer removed, the error lies in the incremental
pin access, not in the move, so a setup margin at that step is not
available with the installed OpenROAD.

## Attempt 5: a longer period

The frozen flow was run unchanged at 1250 and 1300 ps into folders of
their own (build/partition/t1250, t1300). Synthesis gave the same netlist
at every period, because the stock ABC script ignores the delay target.

| T (ps) | Kind | Slow setup after global route | Slow setup routed | Failing | Flow (min) |
|---|---|---|---|---|---|
| 1200 | pkt_buffer (frozen) | -19.8 | -34.9 | 109 | 27.0 |
| 1250 | pkt_buffer | -73.2 | -54.5 | 42 | 44.9 |
| 1250 | hdr_parser | +4.9 | -14.9 | 4 | 21.5 |
| 1250 | out_sched | +135.2 | +148.9 | 0 | 23.8 |
| 1300 | pkt_buffer | -44.6 | -28.6 | 36 | 29.2 |

A longer period did not close the packet buffer, and at 1250 ps the parser,
which closes at 1200 ps, missed. The port budgets are shares of T, so the
paths above gain only part of each step, and placement and repair moved the
result by 20 to 50 ps from one period to the next.

## Attempt 6: the three selects taken out of the RTL

The packet buffer's RTL was changed on the branch trial/pkt-buffer-selects
(commit 8f0c7c2), which main does not contain:
- swchip_fifo takes a parameter FREE_WRITE. With it set, the free entry
  under the write pointer is written in every cycle that the FIFO is not
  full, so push drives the pointers only. The beat FIFO sets it.
- The assembly state (open, half, tail_done) carries fsm_encoding "none".
- A one-word cell also writes its word into the upper row half, which is
  never sent, so half selects the lower half only.
- out_data comes from a register loaded with the word that the select
  gave before.

The testbench printed the same log as on main's RTL in the full variant
(15878 checks passed), and 16568 checks passed in the reduced one. The
parser's and scheduler's synthesized databases stayed identical.

```
pkt_buffer at 1200 ps: 16186 cells, 58% utilization, setup -11.2/78.3 ps, hold 19.6/12.2 ps (slow/fast), 34.2 min
```

Seven endpoints fail, by 11.2 ps at most: discard (from pb_last), four beat
entries of one data bit, out_valid and one wd_in pin. Each is a port path
inside its share of T, and the worst one's capture register is clocked 40 ps
before the budgets' reference register.

## Outcome

None of the three closes the packet buffer at 1200 ps. Attempt 6 is the
best figure (-11.2 ps, 7 endpoints) but is not taken into the frozen chip.
It still misses T, and its beat FIFO lies on the parser-to-buffer paths
that give the baseline its failing endpoints, so taking it means freezing
the chip again, with a new depth trial, baseline, noise run, tool runs and
judge. T stays 1200 ps, and the miss stays listed.

The timing views were checked for the trap that `signoff help closing`
lists for views written with several corners loaded. Each is written with
one corner in its session, and the first rising-edge arc of each fast
view is about half its slow one (306.8 against 571.2 ps for the parser,
334.0 against 636.3 for the buffer, 199.9 against 382.8 for the scheduler).
