# Full-size covers of review findings 1, 3 and 5, and data-net slew

Rows R1, R3 and R5 of the review table had no full-size cover. Both were
read from run 9 (runs/2026-12-22-full-rebuild-test-leg.md), the tool at
commit 17c8faf on the frozen depth-3 chip, whose results are still in
build/top/full. No layout was built for this record.

## Leaf offsets before and after the flow's routing (R1, R5)

`make offsets VARIANT=full` runs flow/top/cuamba_offsets.py on the tool's
output folder and the judge's result. It takes each partition leaf's offset
against g_buffer[1] in the tool's place stage, in its final stage on the
routed and extracted database, and in the judge, which times the final
database flat with every partition's SPEF. Lines from its output, in ps:

```
Mode  Corner Leaf                        Place    Final    Judge  Final-place  Judge-final
func  slow   g_parser[0].u_parser        -16.2    -14.6    -15.4          1.6         -0.8
func  slow   u_sched                     -13.5    -25.5    -26.1        -12.0         -0.6
func  fast   u_sched                     -18.2    -23.7    -24.7         -5.5         -1.0
test  slow   u_sched                      -4.8    -10.4    -10.9         -5.6         -0.5
test  fast   u_sched                     -14.5    -17.1    -18.2         -2.6         -1.1
largest move by routing: -12.0 ps (u_sched, func slow)
largest judge-final difference: -1.1 ps (u_sched, test fast)
```

The scheduler's leaf stands behind a 226 um detour in func mode and a
183 um one in test mode. The flow's routing moved it by up to 12.0 ps
against the place stage, and the parsers by under 2 ps. The final stage
reads the routed database, and its offsets agree with the judge within
1.1 ps at every partition leaf, mode and corner. Its skew (25.5 ps func
slow) stays within the 36 ps bound, so the final round made no edit. The
partition pins were driven at 15 to 85 ps of slew. Every leaf but the
scheduler at the fast corner lies between the latency tables' points of 25
and 145 ps; the scheduler's 15 ps there is extrapolated, and it too agrees
with the judge within 1.1 ps. The agreement therefore covers the latency
tables of finding 5.

## dont_touch objects through the chain (R3)

tests/chain/test_held_objects.py compares the start database's dont_touch
nets and cells with the tool's trunk database and with the routed tops of
both runs. Run against the full chip with

    CHAIN_TOP_DIR=build/top/full python3 -m pytest -q tests/chain/test_held_objects.py

it passed: 32 dont_touch nets and 19 dont_touch cells keep their pins,
masters, orientations and places in all three databases. On the reduced
chip, `make test_chain` rebuilt the cuamba run from its build stage (the
tool folder on this machine predated the refine stamp's fix), the judge
gave reduced run 3's figures again (skew 27.52 and 15.24 ps, wire 69,448
um, slow setup WNS +25.13 ps), and tests/chain passed with the new test:
32 passed and the 2 known misses as strict expected failures. Their wires match
in the trunk database too, but these nets carry no wire before the flow's
routing, so that comparison only shows that the tool added none. The
routed tops are compared without wires, because the flow routes every net
again.

## Faults found in the test support

Reading the full chip, tests/tool/inspect_db.tcl wrote bracketed instance
names with single backslashes, which is not valid JSON. It also wrote each
wire as a session-dependent pointer and an entry count, so the small case's
test of finding 3 could not have seen a changed wire (its dont_touch nets
carry no wire either). Names are now escaped, and a wire is written as its
decoded entry count and a checksum of its path, which two sessions read
alike.

## Slew on inter-partition data nets

The judge writes each process's max-slew report beside its figures, and
counts only trunk nets against its bar. Read on run 9's databases at the
slow corner, the reports hold 674 pins in the baseline and 632 in the
cuamba run, up to 1185 and 1086 ps against the 320 ps limit.

```
Pin g_buffer[0].u_buffer/input177/A ^
max slew  320.00
slew     1185.01
```

Mapped through the partitions' netlists, 274 of the packet buffers' 475
pins in the baseline are input buffers, nearly all of pb_data and pb_desc
from the second parser (109 and 29 on g_buffer[0], 108 and 15 on
g_buffer[1]), and the rest lie on logic further inside. All 192 of the
parsers' pins are the BUFx2 output and hold buffers that drive those
ports. The nets
cross the channel with no top-level cell on them. The parser's own flow
sizes its port drivers for the 5 fF output load of its constraints, and
the top-level flow and sign-off's top-level check see each partition only
up to its pin. The 66 failing setup endpoints of the baseline start at the
parsers' tag registers and pass the top-level interface stage, so they do
not lie on these nets.
