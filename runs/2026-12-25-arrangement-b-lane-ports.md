# Arrangement B's lane ports closed at once, and B and the drop rebuilt

In arrangement B the lane ports in_ready and out_valid were gated only by
each partition's reset stage, which falls at the first clk_root edge after
the root synchronizer asserts. A parser therefore took an ingress word at
edge 1 of a clk reset and cleared it with its FIFO at edge 2. A source that
offered a word just after a short rst_n pulse, or held its word through a
reset as the lane handshake allows, saw it accepted and the packet never
came out. The buffers offered an egress word at edge 1 in the same way.
Under SWCHIP_ARRANGEMENT_B both ports now also take the synchronized reset
(commit 4cd2d0d), so they close when rst_n falls, as in A.
The handshakes between partitions keep the stage alone, because both sides
of each take the reset at the same edge and discard what moved at edge 1.

The new paths from u_root_rstsync through g_parser*/in_ready and
g_buffer*/out_valid to the lane outputs get a setup false path in func.sdc
and test.sdc, set where the top has six parsers. At the release edge the
stage, which releases one edge after the synchronizer, holds every lane
port low on both sides, and the testbench now checks the ports low from
the fall of rst_n up to the last edge at which the logic is reset.

## Testbench

The "Ports in reset" check now starts at the fall of rst_n, where it
started at edge RESET_STAGES + 1 before, and runs to the last edge at which
the logic is reset. Two directed resets were added in each mode: an rst_n
pulse of T/16 between two edges with every lane offering a one-word packet
right after it, and six resets of 1 to 6 edges with every lane holding its
first word from the fall of rst_n. On the RTL of 76bc98a, reduced B failed
198 checks (with the time limit raised tenfold in a scratch copy): in_ready
high at edge 1 in 96 cases, out_valid in 4, every pulse and held-word
packet lost, and the drain's owed packets. Reduced A passed. On 4cd2d0d
every run passes:

| Run | Checks |
|---|---|
| reduced A, Icarus | 21,770 |
| reduced B, Icarus | 22,585 |
| reduced B drop, Icarus | 22,426 |
| full A, Icarus | 23,113 |
| full B, Verilator | 24,197 |
| full B drop, Verilator | 25,120 |

The window after the fall of sched_rst_n within which an entering packet
can be flushed was derived from the RTL and is now in datasheet 8.1: 1 or 2
clk_root edges in A and 3 or 4 in B in func mode, 0 and 1 in test mode. A
directed scheduler reset loses exactly the packets entering at the window's
last edge and delivers those one edge later, in all six builds. The
testbench allows no other loss at a scheduler reset. With the scheduler's
reset stage made two registers deep in a scratch copy, it failed 13 checks
on packets entering after the window, where the old testbench passed.

## Views gate

views_ready.py skipped every check of a kind named in --accept-open. It
now takes KIND=PS and holds the kind to its listed slow setup miss (read to
0.1 ps), with fast setup and hold at both corners required to close. 23 of
the 59 unit tests fail on the old gate.

## Partitions hardened again

Commit 4cd2d0d, on 15 cores, with B's kinds side by side (parser 4 cores,
buffer 5, scheduler 4) and the drop's parser after B's parser.

| Kind | Cells | Setup slow / fast (ps) | Hold slow / fast (ps) | Flow (min) | Before the mend |
|---|---|---|---|---|---|
| B's hdr_parser | 12,745 | +18.7 / +174.5 | +47.7 / +11.9 | 19.2 | 12,770, -4.7 / +239.8 |
| B's out_sched | 20,050 | +150.6 / +226.3 | +43.9 / +14.7 | 33.1 | the same figures |
| The drop's hdr_parser | 15,540 | +24.8 / +169.8 | +54.4 / +15.0 | 18.3 | 15,535, +3.8 / +191.2 |
| B's pkt_buffer, core 44% | - | global routing stopped, GRT-0232 | - | 140 in global routing | 30,482, -23.5 / +113.4 |
| B's pkt_buffer, core 40% | 29,596 | +3.2 / +137.0 | +37.7 / +23.3 | 71.8 | |

B's parser came out 69.998 um square at its 55% floorplan, 1 nm smaller
than before, and the drop's first run stopped at same_abstract.py on the
size alone. The drop's die was set to the new size (3d9cb48) and its
second run matches B's outline and 340 pins. The drop's latency table now
lies +7.6 ps (slow), +4.5 ps (fast) and +5.7 ps (typical) from B's parser's
at a 25 ps clock-pin slew.

The packet buffer ran with the frozen settings (core 44%, aspect 0.58,
hold repaired to 40 ps). Its first global route already needed 11 extra
iterations to clear overflow. The hold repair then found 576 endpoints
under the 40 ps margin, worked through 50 iterations (TNS -1000.9 to
-123.8 ps, WNS stuck at -19.2 ps on bank_write_row[89]), and the
incremental global route after it stopped:

```
       50 |       1 |       0 |            0 |    +0.2% | -19.174 | -123.752 | bank_write_row[89]$_DFF_P_/D
[WARNING GRT-0704] Try reduce the layer adjustment from 25% to 18%
[ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
```

The frozen buffer of 2026-12-24 passed the same step with the same
settings and about 1,900 hold buffers, and the gate that the mend adds on
out_valid is the only change to its inputs. So the core at 44% had little
routing margin left once the hold buffers went in. A second run with the core at 40%, the one
change that the failure supports, was made on branch trial/b-buffer-40
(bf5a81e, merged in f498f3d), on 8 cores. Its hold repair found 329
endpoints under the margin and ended at +40.0 ps, global routing passed,
and the routed buffer closes:

| Core | Cells | Util. | Die (um) | Setup slow / fast (ps) | Hold slow / fast (ps) | Flow (min) |
|---|---|---|---|---|---|---|
| 44% (frozen settings) | - | - | - | GRT-0232 after hold repair | - | 140 in global routing |
| 40% | 29,596 | 43% | 173.4 x 101.8 | +3.2 / +137.0 | +37.7 / +23.3 | 71.8 |

So every kind of B and the drop's parser now close at T, and chip_b.mk
accepts none of them open.

## B's start database and the stock tree

With every view complete, `make top_place` built B's start database at
depth 2 (build/top/full_b_d2/start). At placement, with ideal clocks and
placement parasitics on the slow corner (a scratch script in the manner of
depth_trial.tcl), the exception takes effect on the top with six parsers:

```
=== setup, root reset register through the lane gates (expect none)
No paths found.
=== max delay from the rst_n pin to the lane outputs
No paths found.
=== hold, root reset register to the lane outputs
in_ready[2] (output)                    0.00  530.88  530.88 (MET)
```

No path from the rst_n pin reaches the lane outputs, because OpenSTA
does not time through the synchronizer's clear arc
(sta_preset_clear_arcs_enabled is 0). Datasheet 8.3 says so. The worst
setup endpoints at placement were the root reset into g_parser[4] and
g_parser[0] (-25.9 and -18.8 ps), ahead of the stock tree and its repair.

The baseline's and the noise run's stock tree then stopped at once:

```
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
[ERROR ODB-0373] Attempt to connect iterm to dont_touch net test_mode
```

test_mode drives the two clock muxes and the OR gate that makes
sched_phase from clk_div2, all three on clock paths, and the flow fixes it
as dont_touch. OpenROAD's tree builder can move and clone a cell that
gates a clock when its sinks lie far apart, and a clone must join the
gater's other inputs, so a clone of any of the three fails here. The
earlier B start database, with a smaller packet buffer, built its tree
with the same flow. In a scratch session on the placed database, with
test_mode's dont_touch lifted, the tree builder added one clone,
clone_1_u_rootmux/mux, of the root clock mux whose output is clk_root.
Marking the three gater instances dont_touch did not stop the clone, nor
did naming clk_root and clk_sched with -clk_nets; each stopped with the
same ODB-0373. OpenROAD's clock gate cloning returns early for a driver
that is fixed, and with u_rootmux/mux made FIRM the scratch session built
the tree (four clock nets, no clone). B's start database now holds that
mux FIRM (HELD_CLOCK_GATES in flow/top/config.mk, 758c163). A holds none,
and its manifest was written again (87aa44a). B's start database was
placed again with it, and the stock tree of the baselines and noise runs of
B and the drop then built without a clone (four clock nets). Their
detailed routing was stopped before it ended, and the tops were built
again after the cause in the record "Arrangement B and the parser drop
frozen again with the lane gating" was mended.

## Sign-off of the rebuilt partitions

signoff/partition.toml takes its feed points from A's routed top, so the
rebuilt kinds were signed off through signoff/partition_b.toml, without
power and ir, each kind in a folder of its own (`--only
placement,routing,antenna,equiv,electrical,slack`). No GDS was written,
so drc and lvs did not run, and the kit has no antenna rules.

| Check | B's parser | B's scheduler | B's packet buffer (40%) | The drop's parser |
|---|---|---|---|---|
| placement | pass | pass | pass | pass |
| routing | pass | pass | pass | pass |
| equiv | pass | pass | pass | pass |
| slack | pass | pass | pass | pass |
| electrical | pass | pass | fail, slew | fail, slew |

```
pkt_buffer-full_b   fail slew/func/SS: 29 pins over; worst _30515_/A 0.5147 ns (at most 0.32), _25712_/A2 0.5147 ns (at most 0.32)
hdr_parser-full_drop  slew/func/SS  26 pins over; worst _12825_/A 0.3442 ns (at most 0.32), _13566_/C 0.344 ns (at most 0.32)
```

In the drop's parser every pin over the limit is a load of net1598, 46
loads driven by the placement buffer place1599 (BUFx6f) from one register. The flow's repair
left it at 344 ps. It is listed in the known issues and not mended.

## Testbench gaps

The lane ports' check after the release can fail only where a fault also
breaks the table sweep or the FIFO's registered ready, which hold the
ports low there too. Random traffic never reaches the end of the
scheduler-reset window. The mutation link_up = link != BUF_FLUSH in
pkt_buffer.sv passes both the old and the new testbench on reduced A.

## Arrangement A

`make netlists_a` finds A's six netlists as listed after the RTL change,
the SDC exception applies only to a top with six parsers, and
flow/frozen.txt was written again (6387abc). A's results were not rebuilt.

## CI

A clean clone of 459c4e3 passed `.ci/run` in 921 s beside the buffer's run:
1001 unit and judge tests and 4 strict xfails, 10 refine and 19 eco tool
tests, the chain's 32 and 2 xfails, the three testbench runs above and the
4 planted faults caught. A clone of 7e8d376 passed in 1006 s beside the
buffer's second run, with 1003 unit and judge tests and the same others,
and a clone of 87aa44a, with the held clock gates, in 1305 s beside B's
top placement.
