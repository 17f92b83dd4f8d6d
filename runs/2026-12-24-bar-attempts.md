# The three missed bars of release 1.0: causes read on run 15, and attempts

Run 15 (release 1.0, runs/2026-12-24-release-1.0.md) misses four of the
22 bars: failing inter-partition setup endpoints (14 against at most 13),
wire length (194,838 against 194,625 um) and setup WNS at the fast and
typical corners (408.3 and 290.1 against 426.1 and 306.1 ps). This record
holds what was read on run 15's databases and the judge's sessions, and
the attempts that followed. Every session named here ran on copies, in
scratch folders, of run 15's inputs.

## Failing endpoints: the tool's pair timing against the flat judge

The judge's func-slow job was run again with path reports through both
partitions (OpenSTA 3.1.0, the same 14 failing endpoints and WNS of
-35.6968 ps), and the tool's final-stage timing session was rebuilt from
its session file (the same -6.635 and +4.181 ps on the two failing pairs).
Both time the same trunk cells, top data path and clock pessimism removal
(71.70 ps). The worst endpoint of each pair splits as below, in ps; the
difference is the tool's slack less the judge's, so a positive one is the
tool's optimism.

| Part | g_parser[1] to g_buffer[0], judge / tool / difference | g_parser[3] to g_buffer[1], difference |
|---|---|---|
| Launch clock on the top | 677.96 / 678.64 / -0.68 | -0.68 |
| Launch partition, clock pin to output port | 725.82 / 747.35 / -21.53 | -20.62 |
| Top data path | 440.74 / 437.25 / +3.49 | +2.71 |
| Capture clock on the top | 552.25 / 554.03 / +1.78 | +1.78 |
| Capture partition, clock less data | -15.13 / +30.88 / +46.00 | +21.04 |
| Total slack | -35.70 / -6.64 / +29.06 | +4.22 |

The parts were traced with sessions of each partition alone, loaded as the
views are written:

1. The timing models' setup arcs are check arcs, which the tool's
   `set_timing_derate -early/-late` does not reach, while the judge derates
   the capture partition's internal data late and its internal clock early
   (19.8 and 18.4 ps).
2. The setup arcs are scalar, written at 0 ps data slew. The capture port
   sees 160 ps of slew on the first pair and 51 ps on the second, where
   the first input buffer is 40.3 and 17.1 ps slower. This term makes the
   difference between the two pairs.
3. The clock arcs are written at the views' 60 ps clock slew; the packet
   buffers' clock pins see 124 ps, so the flat capture is 14.5 ps later
   (the tool pessimistic).
4. The clock-to-output arcs include the partition constraints' 5 fF output
   load on top of the top's own load, 16 to 17 ps of launch pessimism.
5. A remainder of 4 to 7 ps each way was not traced.

Terms 1, 3 and 4 can be computed from the tool's inputs (derate, latency
table, configuration). Term 2 cannot, since the arc is scalar and the
tool does not know the port's first cell; without it, the other three
terms make both pairs more optimistic, not less (estimated +42.3 and
+19.3 ps). The views, which would have to carry slew-indexed check arcs
and no output load, are frozen files.

The same sessions showed a fault of the tool: its timing sessions read the
mode's constraints without `::clock_tree_built`, so func.sdc does not
create clk_div2, and no func-mode path into or out of the scheduler is
timed by the tool. The judge's only other pair below +40 ps,
g_buffer[0] to u_sched (+39.0 ps), is one of them; with the flag set in a
scratch copy, the tool read it at +84.9 ps.

## Fast and typical setup WNS: what sets the trunk's target

The unchanged tool's build on run 15's start database gave the same change
list as run 15, byte for byte (target 826.7 ps slow, 445.3 ps fast, 581.8
ps typical timed on the same trunk). No leaf sits at its floor, the
fastest evenly repeated wire from the root driver plus the cells the leaf
cannot avoid plus its latency:

| Leaf | Distance (um) | Floor, slow / fast / typical (ps) | Leaf arrival in the build (ps) |
|---|---|---|---|
| g_buffer[0] | 83 | 237 / 153 / 184 | 827 / 445 / 582 |
| g_buffer[1] | 197 | 287 / 186 / 223 | 827 / 445 / 582 |
| g_parser[0] | 187 | 248 / 152 / 187 | 800 / 428 / 562 |
| g_parser[1] | 214 | 256 / 159 / 194 | 799 / 428 / 562 |
| g_parser[2] | 299 | 295 / 183 / 224 | 800 / 428 / 562 |
| g_parser[3] | 325 | 303 / 190 / 231 | 799 / 428 / 562 |
| u_sched, func, through the divider | 159 | 480 / 248 / 334 | 799 / 422 / 557 |
| u_sched, test, through the bypass leg | 148 | 339 / 184 / 242 | 812 / 421 / 561 |

Every branch is padded: four delay cells above all six partitions, a
231 um detour and a delay cell on the divider's leg, and five delay cells
on the test leg. Padding adds delay with a slow-to-fast ratio between 1.0
(wire) and 2.39 (delay cells), so the least target reachable at both
corners is about 480 / 256 ps with 26 ps of skew spent and 512 / 280 ps
with none. Flat sessions built from the judge's script on run 15's cuamba
top gave 0.14 ps of port-path slack for each ps of shared insertion delay
(each trunk stage's late delay exceeds its early one by 13 to 19%, where
the derates alone give 10.5%), and reproduced 408.26 to 422.97 ps fast
and 290.09 to 311.12 ps typical with the four shared delay cells zeroed.
The tool also times the divider's clock-to-mux delay on the placed
database, where the root net is still unbuffered: 47 ps slow and 15 ps
fast too long against the built trunk. Moving the divider and the bypass
mux next to the root driver would raise the divided floor to
515 / 263 / 357 ps, since they already lie near the straight path to the
scheduler.

A plan that aims the trunk at the least target was written from these
figures and reviewed by one reviewer who read only the requirements and
the plan (design review, section 3).

## Wire length, attempt 3: top-level registers hung inside timed windows

The two earlier attempts on the wire bar were measured at the build on run
14's start database (runs/2026-12-23-release-plan-trials.md): register
merges chosen by wire plus area gave the same trunk, and register subtrees
hung unbalanced saved 58 um of trunk wire with a target 37.4 ps later. The
third gives each top-level register a window for its offset from the
target, from its own setup and hold paths timed with ideal clocks in every
mode at both corners, less a margin of the skew bound, and hangs a
register subtree anywhere inside it where that is cheaper than balancing,
while the counted side and every merge above it stay as the balanced merge
built them (design review R21). On run 15's start database the build gave:

| Figure | Run 15 | Windows |
|---|---|---|
| Trunk wire / detour (um) | 2,490.5 / 885.3 | 2,134.1 / 530.0 |
| Buffers / delay cells | 18 / 16 | 18 / 12 |
| Target, slow / fast (ps) | 826.7 / 445.3 | 824.0 / 444.8 |
| Skew func, slow / fast (ps) | 27.8 / 23.9 | 23.2 / 21.3 |
| Root synchronizer offset, slow / fast (ps) | -64.9 / -41.1 | -301.1 / -174.0 |
| Scheduler synchronizer (rst_n) offset, slow / fast (ps) | -19.9 / -30.4 | -187.8 / -115.1 |

The flow then stopped in its hold repair after the tree: 530 endpoints
with hold violations, 2,567 hold buffers inserted and RSZ-0060 (buffer
limit reached) with the worst at -147.9 ps, all on input ports into the
parsers. The constraints reference the port delays to the register nearest
the mean clock arrival, and in the flow's sessions, where the partitions
are timing models, only the top-level registers count. An OpenROAD session
on both trunk databases (fast corner, placement parasitics, func.sdc after
the tree) chose u_root_rstsync's first flop as the reference in both, and
the mean arrival fell from 645.5 ps to 462.7 ps, which moves every input
port's launch 183 ps earlier. The windows were timed with ideal clocks, so
they could not see that a register's own arrival sets the ports'
constraints. The run was not judged, and the change stays on the branch
trial/register-windows. On the small case it also made one tool test fail
(the pair timing takes one path per capture pin, so an early
synchronizer's hold path hid a partition pair's hold slack), which was not
mended on main, since the change was not kept.

The wire bar has now had three attempts, and stays missed at run 15's
194,838 um. Its cause is the trunk's detour wire to leaves that the skew
does not count, whose arrival the port constraints still depend on.
