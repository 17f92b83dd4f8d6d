# Arrangement B with its reset mended, and the parser drop: not frozen

Arrangement B was rebuilt with a reset stage in every partition and new
stages in its packet buffer, and the parser drop was hardened and run on
B's placed top. No cuamba-cts command ran on B or the drop. Neither is
frozen: the baselines miss the window at the two depths tried, and the
packet buffer and the drop's parser miss their own period by more than
arrangement A's packet buffer. Figures come from build/partition/full_b,
full_drop, and build/top/full_b_d2, full_drop_d2, full_drop_d3, on this
machine, with three cores a partition and three a top run beside other
runs. B's partitions were started from the working tree before commit
063d5b4, whose rtl/swchip_pkg.sv then also held the drop's define; the
later edits of the files that they read change only the drop and the
reduced variant. The drop's parser ran with the pin script of a1219d2, and
the judge was that of c8afb40.

## RTL changes and arrangement A

Under SWCHIP_ARRANGEMENT_B each partition registers the top's synchronized
reset on its own clock (swchip_reset_stage), and the packet buffer
registers its bank port, loads its egress word into a register and writes
its beat FIFO's free entry in every cycle. The drop (SWCHIP_PARSER_DROP)
deepens the parser's ingress FIFO from 16 to 24 words. An alias of rst_n
alone changed A's synthesized packet buffer (16,267 against 16,235 cells),
so B's logic names its reset through a macro and keeps its stages under the
define. `make netlists_a` (flow/netlist_hash.py) then found all six of A's
partition netlists, full and reduced, equal to the release 1.1 RTL's
(digests in flow/netlists_a.txt), and a copy with the alias failed it. A's
manifest flow/frozen.txt was written again, since its RTL and judge files
changed while its netlists and judged figures did not.

The testbench passes on reduced B (16,393 checks), full B (15,964), full A
(15,878) and reduced and full B with the drop (16,348 and 16,078).

## Partitions at T = 1200 ps

The table gives each kind as placed, without taps, end caps and fill.

| Kind | Cells | Die (um) | Util. | Setup slow / fast (ps) | Hold slow / fast (ps) | Flow (min) |
|---|---|---|---|---|---|---|
| hdr_parser (B) | 12,770 | 70.0 x 70.0 | 58% | -4.7 / +239.8 | +20.8 / +14.0 | 21.0 |
| pkt_buffer (B, attempt 1) | 24,294 | 150.9 x 88.8 | 51% | -51.5 / +55.9 | +33.8 / +15.5 | 50.7 |
| out_sched (B) | 20,050 | 78.0 x 78.0 | 56% | +150.6 / +226.3 | +43.9 / +14.7 | 41.5 |
| hdr_parser (drop) | 18,203 | 70.0 x 70.0 | 76% | -44.0 / +187.3 | +50.4 / +12.9 | 51.7 |

The drop's parser has B's outline and every pin where B's parser has it
(`same_abstract.py`: 340 pins in the same places). Its latency table moves
differently at each corner, as listed below in ps (mean at the table's 25
and 145 ps clock-pin slews).

| Corner | B's parser | Drop | Shift |
|---|---|---|---|
| slow | 185.1 / 216.0 | 194.5 / 225.3 | +9.4 / +9.3 |
| fast | 109.1 / 124.2 | 115.1 / 130.1 | +6.0 / +5.9 |
| typical | 137.2 / 159.7 | 144.7 / 167.0 | +7.5 / +7.3 |

The drop's worst path runs from the pb_ready input through the word
path's output enable into about 200 output registers (-42.2 ps in a
one-corner session), the same path as in B's parser, with the cells
packed to 76%.

## Packet buffer attempts

The frozen B buffer was built again unchanged to read its failing paths
(23,985 cells, -161.0 / -50.3 ps, 76.8 min). A one-corner session on its
routed database with its SPEF gave 109 failing endpoints at -155.4 ps: 90
beat FIFO entries (pb_data through one input buffer and a 332 ps wire to
five entries, and pb_valid as the write enable through two buffer levels),
18 wd_in pins (-84.9 ps, the three inputs' select into the row mux) and one
out_data.

| Attempt | Change | Result |
|---|---|---|
| 1 | Bank port registered, egress word registered, free-entry write | -51.5 ps, 45 endpoints, 39 of them beat entries from pb_data |
| 2 | Also each accepted beat registered at the port (branch trial/buffer-input-stage) | Global routing stopped with 279 overflows at 48% (GRT-0116) |
| 3 | Attempt 2 with the core at 44% (same branch) | -17.5 / +103.3 ps setup, 5 endpoints; hold +1.0 / -9.8 ps, 10 fast hold endpoints; 28,548 cells, 165.6 x 97.3 um, 117.9 min |

Attempt 1 is in the tops below. Attempt 3 meets the setup condition but
misses hold at the fast corner by 9.8 ps, and it finished after the top
runs had started, so it is kept on its branch.

## Baselines and window

B's start database was placed at depths 2 and 3. The stock baseline and
noise run were routed at depth 2, and the drop's at depths 2 and 3 from
B's placed top. At depth 3, B's noise run was killed in detailed routing
(signal 9, 6.2 GB) and its baseline was not judged. Every noise run that
was judged equals its baseline in every figure. Slow-corner figures:

| Run | Setup WNS (ps) | Setup TNS (ns) | Failing endpoints | Pairs |
|---|---|---|---|---|
| B, depth 2 | -209.2 | -2.68 | 122 | 3 |
| Drop, depth 2 | -176.0 | -24.11 | 584 | 6 |
| Drop, depth 3 | -203.8 | -40.69 | 733 | 8 |

The reset no longer sets the WNS. At every depth the worst path is
g_parser[1] to g_buffer[0] (out_tag_q through pb_tag into a beat FIFO
entry), -209.2 ps at depth 2 against -85.1 ps for the same pair in the
frozen B at depth 2. B's three failing pairs at depth 2 are g_parser[1] to
g_buffer[0] (37 endpoints, -209.2), g_buffer[0] to g_parser[0] (81, -11.1)
and g_parser[2] to g_buffer[0] (4, -30.8). The window of -120 to -60 ps is
missed by both depths tried, and the reduced depth did not shorten the
worst pair, which points at the pb_tag path's placement in the new
floorplan rather than at the stage depth; that was not traced.

## Not done

The window has two attempts this time (depths 2 and 3), not three. The
drop was not replaced by a different parser change. B's and the drop's
manifests were not written, so flow/frozen_b.txt still describes the
failed freeze of 23 December. No picture of B was made from these runs, and
no sign-off or IR drop ran on them.
