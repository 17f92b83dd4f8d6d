# Static IR drop of the partitions and the baseline top

## What was run

The sign-off tool's `ir` check, with its `power` check for the figure that
the top needs, ran once at each level against the shares of datasheet
section 11.4. The partitions are the full ones of run 14 and the top is run
14's full baseline. `make ir_drop` ran all four in 10.1 minutes on 3 cores,
and again on a clean tree at commit 994c0e7, each time with the same figures
to the last digit as the runs made one at a time before:

    openroad -python -no_splash -exit signoff/supply_sources.py --variant full
    signoff run signoff/partition.toml -D kind=KIND -j 3 --only power,ir --out build/signoff/ir/KIND
    signoff run signoff/swchip_power.toml -D variant=full -D top=full -D run=baseline_supply \
      -j 3 --only power,ir --out build/signoff/ir/swchip

The workload is tb/swchip_workload_tb.sv on the final netlist, with the
other partitions as RTL, in func mode at T = 1.2 ns. Every ingress lane
offers a word in every cycle, both egress lanes are always ready, and
activity is counted over the 3000 cycles from 323.4 to 3923.4 ns. On an RTL
copy whose packet buffer flips bit 16 of out_data the bench ended with
`BENCH FAIL: 3121 errors`. The bumps, pads and feed points are those of
the datasheet. Each partition draws its own run's power at the top
(power.macro_mw).

## The top could not run at first

The first top run stopped before the solver:

    ERROR ir           0 of 1 items passed, 30 s
            error run: the current of input533, input534, place2948 and 17 more cannot be counted, since their supply pins are on no supply net

All 20 cells are the repeaters that flow/top/dont_touch.tcl marks
dont_touch and FIRM after detailed placement. Their supply pins are on no
net from 3_5_place_dp.odb to 6_final.odb, and the flow's final report
shows why, once for each of them:

    [WARNING ODB-0383] input533 is marked do not touch and will be skipped in global connections.

So global_connect skips them, and the flow joins the supply pins of the
cells that placement added only after they are marked. The cells stand in
legal rows, and held_supplies.tcl checks that each loose pin overlaps an M1
rail of its own net, so the omission is in the netlist alone. The flow
scripts are frozen and the baseline is read only, so the top was analysed
on a copy (build/top/full/baseline_supply) written by
signoff/held_supplies.tcl, which clears dont_touch on those cells, runs
global_connect and sets it again. That script stops on a loose pin of a
cell that is not dont_touch, which it did on a copy of the baseline with
input533's dont_touch cleared. The cuamba top starts from the same placed
database and was not checked. The sign-off runs recorded for the tops
left out the grid check, whose rule is that every supply pin is on a
supply net.

## Figures

Each partition is judged against its 1% share (7 mV of 0.7 V).

| Partition | Power | VDD drop | VSS drop | Worst point |
|---|---|---|---|---|
| hdr_parser | 9.922 mW | 0.216% (1.51 mV) | 0.216% (1.51 mV) | VDD at clkbuf_leaf_23_clk (22.95, 64.53) |
| pkt_buffer | 26.78 mW | 0.366% (2.56 mV) | 0.435% (3.05 mV) | VSS at sram_clkbuf_72705 (105.46, 59.40) |
| out_sched | 7.271 mW | 0.215% (1.50 mV) | 0.204% (1.43 mV) | VDD at g_buffer[1].g_memory[0].u_queue (40.34, 57.26) |

The top level is judged against its 4% share (28 mV). Its power is
101.55 mW, of which 100.52 mW is the partitions'. The drop of each
partition copy is read from build/signoff/ir/swchip/ir/NET.voltage.csv.

| Copy | VDD drop | VSS drop | Against 4% |
|---|---|---|---|
| g_buffer[0].u_buffer | 5.67% (39.7 mV) | 3.83% (26.8 mV) | missed |
| g_buffer[1].u_buffer | 5.36% (37.5 mV) | 4.26% (29.8 mV) | missed |
| g_parser[1].u_parser | 4.60% (32.2 mV) | 2.83% (19.8 mV) | missed |
| g_parser[3].u_parser | 4.36% (30.5 mV) | 2.79% (19.5 mV) | missed |
| g_parser[0].u_parser | 4.14% (29.0 mV) | 3.28% (23.0 mV) | missed |
| g_parser[2].u_parser | 3.89% (27.2 mV) | 3.26% (22.8 mV) | met |
| u_sched | 2.56% (17.9 mV) | 1.41% (9.9 mV) | met |

    FAIL  ir           0 of 2 items passed, 251 s
            fail drop/VDD: 5.6713 % (at most 4), 39.7 mV at g_buffer[0].u_buffer (186.747, 58.809)
            fail drop/VSS: 4.2567 % (at most 4), 29.8 mV at g_buffer[1].u_buffer (186.563, 240.207)

Every partition meets its share, and the top misses its own. Added up at
the packet buffers, VDD reaches 5.67 + 0.37 = 6.04% (42.3 mV) and VSS
4.26 + 0.44 = 4.69%, so the chip misses its 5% on VDD. The sum is an upper
bound, because the two worst points need not lie over each other.

The run above judged the levels against a split of 1% and 4%, which the
datasheet held at the time. The plan had fixed the split at 3% inside a
partition and 2% on the top grid before the chip was built, so the limits
files and the datasheet now hold that split. No analysis was run again,
because the figures do not depend on the limit. Against it every partition
still meets its share, and every partition copy at the top misses 2% on
VDD, the scheduler's 2.56% included.

## Cause of the top's miss

The top grid ends at M6 (README, known issue 14). From a bump the current
spreads only along the M6 straps, 0.288 um wide, and over a partition along
that partition's M5 straps, which the solver does model: over g_buffer[0]
the current file holds 600 M5 segments of 2.6 to 5.4 um between the via
nodes. The worst copy, g_buffer[0], draws 26.8 mW and lies between the
VDD bump rows at y = 25 and 75 um. No grid above M6 was built and no other bump
plan was tried, so no figure for a remedy exists.

## Not run or not checked

The drop was analysed at the typical corner alone, on the baseline top
alone, and on one copy of each partition for its own level. Current
density was not judged. The power comes from a workload run without cell
delays, so glitch power is left out, and the SRAMs' power is only what
their Liberty states.
