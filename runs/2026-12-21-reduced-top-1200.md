# Reduced top level at 1200 ps, and the interface stage that followed

The reduced chip's start database and stock baseline were built with
`make -f flow/chip.mk VARIANT=reduced TOP_CORES=3 top_place baseline` at
commit 696c7c6, from the reduced partition views at 1200 ps, and judged by
`flow/judge/judge.py run` on the baseline's final netlist and SPEF. The top
stage of each interface was then two mixing rounds (IFACE_DEPTH = 2), and
func.sdc had no multicycle path from clk_div2 to clk. The machine ran the
full partitions at the same time, so the times are long.

| Step | Time |
|---|---|
| Synthesis, floorplan, placement | 12.6 min |
| Clock tree and repair | 37 s |
| Global and detailed route | 55.9 min |
| Final report | 2.5 min |
| Judge, six sessions on 2 cores | 2.3 min |

The judge gave the figures below (build/top/reduced/judge/baseline/judge.json).

| Figure | Value |
|---|---|
| Leaf skew, func slow / fast | 516.9 / 253.1 ps |
| Leaf skew, test slow / fast | 559.8 / 281.8 ps |
| Setup WNS, slow | -873.0 ps |
| Inter-partition setup failing endpoints | 72, over six pairs |
| Inter-partition hold violations | 10 |
| Top-level cell area | 116.1 um2 |
| Wire length | 66,375 um |

```
Failing setup endpoints by partition pair:
  g_buffer[0].u_buffer -> u_sched                7
  g_buffer[1].u_buffer -> u_sched                6
  g_parser[0].u_parser -> g_buffer[0].u_buffer      13
  g_parser[1].u_parser -> g_buffer[0].u_buffer      16
  g_parser[2].u_parser -> g_buffer[1].u_buffer      14
  g_parser[3].u_parser -> g_buffer[1].u_buffer      16
```

The scheduler's clock pin arrives about 500 ps after the other partitions'
(977 ps against 461 to 505 ps, func slow), because the stock tree builder
drives the divider from the register tree and balances only the registers
behind it. The flow's own final report read -226 ps of fast-corner setup
where the judge, with one corner loaded, read +218 ps.

## Cause

After the clock tree the worst path ran from a parser's tag register through
the top-level stage into a buffer (-1296 ps). Synthesis of the top used the
platform's adder map, so each round was a ripple chain of FAx1 cells, about
900 ps at the slow corner. A round is far too coarse a step for the judged
WNS window, which is 0.05 T (60 ps) wide.

## Fix and trials

The top stage became IFACE_DEPTH steps of about two gate levels each
(rtl/swchip_iface.sv, about 95 ps a step in synthesis), in a file the
partitions do not read. `make depth_trial IFACE_DEPTH=6` built a start
database and the baseline's tree and repair in build/top/reduced_d6 and
timed them from placement parasitics at the slow corner.

| Trial | Setup WNS, slow | Worst paths |
|---|---|---|
| Depth 6, func.sdc as before | -473.5 ps | scheduler to buffer (grant_tag) |
| Depth 6, multicycle path from clk_div2 to clk | -177.4 ps | parser to buffer (pb_tag) |

The buffers load grants only on the clk edge that coincides with the next
clk_div2 edge (doc/swchip.rst section 6), so the scheduler-to-buffer paths
have two clk periods. func.sdc now says so, and the testbench checks the
capture edge of every grant load in func mode. The judge's figures above
predate both changes, so they are not those of the frozen chip.
