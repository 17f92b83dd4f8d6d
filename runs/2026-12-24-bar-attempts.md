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
