# Judge

The judge times the whole chip flat after routing and extraction, and reads the figures of section 7 of the specification from it. Each mode and corner is timed by a fresh OpenSTA process running `judge.tcl`. A separate OpenROAD process (`wire_length.tcl`) reads the routed wire length of the top database. `judge.py` starts the processes, at most `--jobs` at a time (3 by default), and combines their raw files into `judge.json`.

    python3 flow/judge/judge.py run RUN.toml --out build/judge/NAME
    python3 flow/judge/judge.py compare BASELINE.json NOISE.json CANDIDATE.json [--listed-hold FILE]

## 1 Timing session

Each session reads the corner's Liberty, the top's final netlist and every partition kind's final netlist, links the chip flat, and reads the top's SPEF and one SPEF per partition instance with `read_spef -path`. It then sets `::clock_tree_built` to 1, reads the mode's SDC files in order and propagates every clock. Each SPEF is read exactly once, because a second `read_spef -path` adds to the capacitance of the nets that it had already annotated. The derates of the constraints are replaced by the judge's own, listed below.

| Object | Early | Late |
|---|---|---|
| Cells and nets | 0.95 | 1.05 |
| Cells of a Liberty file listed for every corner (single timing view) | 0.90 | 1.10 |

Common path pessimism removal is on. A Liberty file that appears in every corner's list is taken to be a single timing view, which in this kit means the fakeram macros.

The top's constraints reference the port delays to the register nearest the mean clock arrival (`at_mean_arrival`), which is picked while the SDC is read. Each session writes the constraints back with `write_sdc` (`MODE_CORNER.constraints.sdc`) and takes every `-reference_pin` from that file, so the pin reported is the one that the timer uses.

## 2 Run description

The run description is a TOML file (or JSON with the same keys). Relative paths count from its folder, `$NAME` expands from the environment, and Liberty entries may be globs. An unknown key, a missing key, a wrong type or a missing file stops the judge before any process starts. The keys are listed below.

| Key | Type | Meaning |
|---|---|---|
| design | string | Top module |
| period_ps | float | Period T of the functional root clock |
| skew_fraction | float | Skew bound as a fraction of T |
| root_net | string | Net that the trunk starts from |
| timeout_s | float | Time-out of each process (optional, 1200) |
| top.netlist | path | Top's final netlist |
| top.spef | table | SPEF per corner (slow, fast, typical) |
| top.database | path | Routed top database (.odb), for the wire length |
| partition.master | string | Module name of a partition kind |
| partition.netlist | path | Its final netlist |
| partition.spef | table | Its SPEF per corner, read once per instance |
| liberty.slow, .fast, .typical | globs | Liberty files of each corner |
| mode.name | string | Mode name; the functional mode is named func |
| mode.root_clock | string | Clock at the mode's root |
| mode.sdc | paths | SDC files, read in order |
| mode.env | table | Environment variables the SDC reads (optional) |

An example follows.

```toml
design        = "swchip"
period_ps     = 500
skew_fraction = 0.03
root_net      = "clk_root"

[top]
netlist  = "../top/reduced/6_final.v"
spef     = { slow = "../top/reduced/6_final_slow.spef", fast = "../top/reduced/6_final_fast.spef", typical = "../top/reduced/6_final_slow.spef" }
database = "../top/reduced/6_final.odb"

[[partition]]
master  = "hdr_parser"
netlist = "../partition/reduced/hdr_parser/views/hdr_parser.v"
spef    = { slow = "../partition/reduced/hdr_parser/views/hdr_parser_slow.spef", fast = "../partition/reduced/hdr_parser/views/hdr_parser_fast.spef", typical = "../partition/reduced/hdr_parser/views/hdr_parser_typical.spef" }

[liberty]
slow    = ["$FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_SS_nldm_2*.lib*", "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram7_256x32.lib"]

[[mode]]
name       = "func"
root_clock = "clk"
sdc        = ["../../flow/top/func.sdc"]
env        = { PERIOD_PS = "500" }
```

## 3 Figures

`judge.json` (format `cuamba-judge/1`) holds the figures below, with the per-process raw files, logs, electrical reports and constraints beside it.

| Field | Figure |
|---|---|
| leaf_arrival | Per mode, corner and partition instance, the mean late arrival at its register and memory clock pins, from the root clock's source |
| leaf_skew_ps | Per mode and corner, largest less smallest leaf arrival |
| top_registers | Count and range of the top-level register arrivals, not counted in the skew |
| port_reference | Per mode and corner, each pin that port delays are referenced to, with its clock, the number of input and output ports referenced to it, and its late and early clock arrival (`late_ps`, `early_ps`), derated as the leaves; empty where no port delay has a reference pin |
| setup_failing_endpoints, setup_list, setup_failing_pairs | Inter-partition setup endpoints with negative slack, func mode, slow corner |
| hold_violations, hold_list | Inter-partition hold endpoints with negative slack in any mode at the slow or fast corner, each with its worst slack |
| slack, slack_worst | Setup and hold WNS and TNS per corner and mode, and the worst over modes |
| trunk_cap_ff | Per corner, the capacitance of each trunk net in the functional mode, wire and pins |
| trunk_violations, trunk_list | Slew, capacitance and fanout violations on pins of the nets from the root net to the partition clock pins, any mode and corner |
| top_cell_area_um2 | Top-level standard cells, without taps, end caps, fill, decaps and macros |
| wire_length_um | Routed wire of the top database |
| power_w | Typical corner, functional mode, default activity |
| inputs | Path and sha256 of every netlist, SPEF, SDC and database read |

`compare` refuses results whose partition netlists, partition SPEFs or SDC files differ from the baseline's, because the bars compare trunks on the same partitions.

## 4 Failures

The judge exits with status 2 and names the cause when a figure cannot be read. This covers a missing file, a netlist instance without a Liberty cell (except physical-only cells), a SPEF or SDC warning (other than for a partition port left open at the top), a net with a load but no parasitics, a register or memory clock pin that gets no clock, a partition without clock sinks, a reference pin without an arrival of its clock, a missing report section, an unparsed report line, an unrouted top net, and a crash, error or time-out of any process. `compare` exits with 1 when a bar is missed and 2 on a bad result file.
