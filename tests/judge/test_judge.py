# ------------------------------------------------------------------
# test_judge.py  Flat judge against hand-computed arrivals and slack
# ------------------------------------------------------------------
import importlib.util
import json
import os
import shutil
import subprocess
from pathlib import Path

import pytest

import tiny

OUT = tiny.REPO / "build" / "judge" / "tests"

spec = importlib.util.spec_from_file_location("judge_tool", tiny.JUDGE)
judge_tool = importlib.util.module_from_spec(spec)
spec.loader.exec_module(judge_tool)

pytestmark = pytest.mark.openroad

# ------------------------------------------------------------------
# Hand figures of the small case
# ------------------------------------------------------------------

# Slow delays (ps): CKBUF 10, MUX2 15, DFF clock to Q 20, DLY 90, setup 5,
# hold 3. Fast delays are half of these. Late reads take 1.05, early 0.95.
#
# func, slow, late arrival at the clock pins:
#   root: clk > u_rootmux 15 > t_buf0 10 = 25 at n0
#   u_p0: n0 > t_buf1 10 > b0 10 = 45 (r0, r1), > b1 10 = 55 (r2, m0)
#         mean 50, late 52.5
#   u_p1: n0 > t_buf2 > t_buf3 > b0 = 55 (r0, r1), > b1 = 65 (r2, m0)
#         mean 60, late 63.0
#   u_s:  n0 > u_div clock to Q 20 > u_bypass 15 > t_buf4 10 > b0 10 = 80
#         late 84.0, the divider's 45 ps of source latency included
#   u_sync (top register): 25, late 26.25, reported and not counted
SLOW_FUNC = {"u_p0": 52.5, "u_p1": 63.0, "u_s": 84.0}
SLOW_TEST = {"u_p0": 52.5, "u_p1": 63.0, "u_s": 63.0}
SKEW_FUNC_SLOW = 31.5
SKEW_TEST_SLOW = 10.5

# Finding 9's wrong reading, latest late leaf against earliest early leaf:
# 84.0 - 50 * 0.95 = 36.5.
SKEW_LATE_AGAINST_EARLY = 84.0 - 50.0 * 0.95

# Setup u_p0/r0 > u_dly > u_p1/r0, slow, T 100, CRPR on the shared 25 ps:
#   arrival  45 * 1.05 + 20 * 1.05 + 90 * 1.05            = 162.75
#   required 100 + 55 * 0.95 - 5 + 25 * (1.05 - 0.95)    = 149.75
SETUP_SLACK = -13.0
# Hold u_p0/r1 > u_p1/r2, slow:
#   arrival  45 * 0.95 + 20 * 0.95                       = 61.75
#   required 65 * 1.05 + 3 - 2.5                          = 68.75
HOLD_SLACK = -7.0
# Setup u_p1/m0 > u_p0/r0, slow, the memory read at 80 ps taking the
# single-view derate of 1.10:
#   arrival  65 * 1.05 + 80 * 1.10                       = 156.25
#   required 100 + 45 * 0.95 - 5 + 2.5                   = 140.25
MEMORY_SETUP_SLACK = -16.0

# Port delays referenced to u_p1/r2/CLK, func (nominal 65 ps slow, half
# of it fast):
#   slow late 65 * 1.05 = 68.25, early 65 * 0.95 = 61.75
#   fast late 32.5 * 1.05 = 34.125, early 32.5 * 0.95 = 30.875
REFERENCE_PIN = "u_p1/r2/CLK"
REFERENCE_SLOW = (68.25, 61.75)
REFERENCE_FAST = (34.125, 30.875)

# at_mean_arrival picks among the clk registers (u_sync 25, u_p0 45, 45,
# 55, 55, u_p1 55, 55, 65, 65 ps nominal, mean 51.7) one of the four at
# 55 ps: late 57.75, early 52.25 at the slow corner.
NEAREST_MEAN = {"u_p0/m0/clk", "u_p0/r2/CLK", "u_p1/r0/CLK", "u_p1/r1/CLK"}
NEAREST_MEAN_SLOW = (57.75, 52.25)

# Standard cells of the top: CKBUF 0.11 x 5, MUX2 0.17 x 2, DFF 0.31 x 2,
# INV 0.05, DLY 0.23.
TOP_AREA = 0.11 * 5 + 0.17 * 2 + 0.31 * 2 + 0.05 + 0.23

# Ten DFF at 4 nW, two RAM at 10, ten CKBUF at 1, two MUX2 at 3, INV 1,
# DLY 2; the small libraries carry no internal or switching power.
LEAKAGE_W = (10 * 4 + 2 * 10 + 10 * 1 + 2 * 3 + 1 + 2) * 1e-9


def fresh(name):
    folder = OUT / name
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    return folder


def judged(name, **variant):
    folder = fresh(name)
    run = tiny.build(folder / "case", **variant)
    process = tiny.run_judge(run, folder / "out")
    return process, folder


@pytest.fixture(scope="module")
def result():
    process, folder = judged("good")
    assert process.returncode == 0, process.stderr + process.stdout
    return json.loads((folder / "out" / "judge.json").read_text())


# ------------------------------------------------------------------
# Leaf arrival and skew
# ------------------------------------------------------------------

def test_finding9_skew_reads_mean_late_arrival(result):
    arrivals = result["leaf_arrival"]["func"]["slow"]
    for instance, expected in SLOW_FUNC.items():
        assert arrivals[instance]["arrival_ps"] == pytest.approx(expected, abs=0.01)
    assert arrivals["u_p0"]["sinks"] == 4
    assert result["leaf_skew_ps"]["func"]["slow"] == pytest.approx(SKEW_FUNC_SLOW, abs=0.01)
    assert result["leaf_skew_ps"]["func"]["slow"] != pytest.approx(
        SKEW_LATE_AGAINST_EARLY, abs=1.0)


def test_finding9_top_registers_reported_not_counted(result):
    registers = result["top_registers"]["func"]["slow"]
    assert registers["count"] == 2
    assert registers["min_ps"] == pytest.approx(26.25, abs=0.01)
    assert result["leaf_skew_ps"]["func"]["slow"] < 84.0 - 26.25 - 1.0


def test_finding7_test_mode_skew(result):
    arrivals = result["leaf_arrival"]["test"]["slow"]
    for instance, expected in SLOW_TEST.items():
        assert arrivals[instance]["arrival_ps"] == pytest.approx(expected, abs=0.01)
    assert result["leaf_skew_ps"]["test"]["slow"] == pytest.approx(SKEW_TEST_SLOW, abs=0.01)


def test_finding2_generated_clock_includes_source_latency(result):
    assert result["leaf_arrival"]["func"]["slow"]["u_s"]["arrival_ps"] == \
        pytest.approx(84.0, abs=0.01)


def test_finding6_fast_corner_divided_clock_reads_fast_delays(result):
    arrivals = result["leaf_arrival"]["func"]["fast"]
    for instance, expected in SLOW_FUNC.items():
        assert arrivals[instance]["arrival_ps"] == pytest.approx(expected / 2, abs=0.01)
    assert result["leaf_skew_ps"]["func"]["fast"] == pytest.approx(SKEW_FUNC_SLOW / 2, abs=0.01)


# ------------------------------------------------------------------
# Inter-partition setup and hold
# ------------------------------------------------------------------

def test_finding9_inter_partition_setup_with_crpr(result):
    assert result["setup_failing_endpoints"] == 2
    rows = {row["endpoint"]: row for row in result["setup_list"]}
    assert sorted(rows) == ["u_p0/r0/D", "u_p1/r0/D"]
    assert rows["u_p1/r0/D"]["startpoint"] == "u_p0/r0/Q"
    assert rows["u_p1/r0/D"]["slack_ps"] == pytest.approx(SETUP_SLACK, abs=0.01)
    assert result["setup_failing_pairs"] == {"u_p0 -> u_p1": 1, "u_p1 -> u_p0": 1}


def test_single_view_memory_takes_ten_percent_derate(result):
    rows = {row["endpoint"]: row for row in result["setup_list"]}
    assert rows["u_p0/r0/D"]["startpoint"] == "u_p1/m0/dout"
    assert rows["u_p0/r0/D"]["slack_ps"] == pytest.approx(MEMORY_SETUP_SLACK, abs=0.01)
    assert result["slack"]["slow"]["func"]["wns_setup_ps"] == \
        pytest.approx(MEMORY_SETUP_SLACK, abs=0.01)


def test_single_view_memory_derate_on_both_sides(result):
    # The memory's 80 ps read takes 0.90 early and 1.10 late at every corner,
    # read on the judge's own session of func at the slow corner.
    probe = OUT / "good" / "out" / "derate_probe.tcl"
    probe.write_text(
        f"source {tiny.JUDGE.parent / 'judge.tcl'}\n"
        "report_checks -path_delay min -through [get_pins u_p1/m0/dout] -digits 2\n"
        "report_checks -path_delay max -through [get_pins u_p1/m0/dout] -digits 2\n")
    environment = dict(os.environ, PERIOD_PS="100",
                       JUDGE_JOB=str(OUT / "good" / "out" / "func_slow.job.tcl"))
    process = subprocess.run(["sta", "-exit", str(probe)], capture_output=True, text=True,
                             env=environment, timeout=300)
    assert process.returncode == 0, process.stdout + process.stderr
    delays = [float(line.split()[0]) for line in process.stdout.splitlines()
              if line.strip().endswith("u_p1/m0/dout (RAM)")]
    assert delays == [pytest.approx(80 * 0.90, abs=0.01), pytest.approx(80 * 1.10, abs=0.01)]


def test_finding9_inter_partition_hold_with_crpr(result):
    assert result["hold_violations"] == 1
    row = result["hold_list"][0]
    assert (row["endpoint"], row["from"], row["to"]) == ("u_p1/r2/D", "u_p0", "u_p1")
    assert row["slack_ps"] == pytest.approx(HOLD_SLACK, abs=0.01)
    # u_sync > u_p0/r2 misses hold by 15.5 ps but starts at the top.
    assert result["slack"]["slow"]["func"]["wns_hold_ps"] == pytest.approx(-15.5, abs=0.01)


# ------------------------------------------------------------------
# Port reference register
# ------------------------------------------------------------------

def port_delays(name, reference):
    folder = fresh(name)
    sdc = folder / "func.sdc"
    sdc.write_text((tiny.CASE / "func.sdc").read_text() + reference + """
set_input_delay {*}$outside -max 20 [get_ports din]
set_input_delay {*}$outside -min 5 [get_ports din]
set_output_delay {*}$outside -max 20 [get_ports dout]
set_output_delay {*}$outside -min 0 [get_ports dout]
""")
    run = tiny.build(folder / "case", sdc=sdc)
    return tiny.run_judge(run, folder / "out"), folder


def test_port_reference_pin_and_arrivals():
    process, folder = port_delays(
        "port_reference", f"set outside [list -clock clk -reference_pin [get_pins {REFERENCE_PIN}]]")
    assert process.returncode == 0, process.stderr
    result = json.loads((folder / "out" / "judge.json").read_text())
    for corner, (late, early) in (("slow", REFERENCE_SLOW), ("fast", REFERENCE_FAST)):
        rows = result["port_reference"]["func"][corner]
        assert [(row["pin"], row["clock"], row["inputs"], row["outputs"]) for row in rows] == \
            [(REFERENCE_PIN, "clk", 1, 1)]
        assert rows[0]["late_ps"] == pytest.approx(late, abs=0.01)
        assert rows[0]["early_ps"] == pytest.approx(early, abs=0.01)
    assert all(result["port_reference"]["test"][corner] == [] for corner in tiny.CORNERS)
    assert "Port reference" in process.stdout and REFERENCE_PIN in process.stdout


def test_port_reference_follows_at_mean_arrival():
    process, folder = port_delays(
        "port_reference_mean", "source /opt/signoff/sdc.tcl\nset outside [at_mean_arrival clk]")
    assert process.returncode == 0, process.stderr
    result = json.loads((folder / "out" / "judge.json").read_text())
    rows = result["port_reference"]["func"]["slow"]
    assert len(rows) == 1 and rows[0]["pin"] in NEAREST_MEAN
    assert (rows[0]["late_ps"], rows[0]["early_ps"]) == \
        (pytest.approx(NEAREST_MEAN_SLOW[0], abs=0.01), pytest.approx(NEAREST_MEAN_SLOW[1], abs=0.01))


def test_port_reference_without_clock_fails():
    process, folder = port_delays(
        "port_reference_unclocked", "set outside [list -clock clk -reference_pin [get_pins u_dly/A]]")
    assert process.returncode == 2
    assert "u_dly/A" in process.stderr and "no clk arrival" in process.stderr
    assert not (folder / "out" / "judge.json").exists()


def test_good_case_has_no_port_reference(result):
    assert result["port_reference"] == {mode: {corner: [] for corner in tiny.CORNERS}
                                        for mode in ("func", "test")}


# ------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------

def test_spef_read_once_per_instance(result):
    # n1: 2 fF of top wire, 2 fF of wire inside u_p0 and 1 fF of b0/A.
    caps = result["trunk_cap_ff"]["slow"]
    assert caps["n1"] == pytest.approx(5.0, abs=1e-3)
    assert caps["n0"] == pytest.approx(2.0 + 5 * 1.0, abs=1e-3)


# ------------------------------------------------------------------
# Area, wire and power
# ------------------------------------------------------------------

def test_top_cell_area_wire_length_and_power(result):
    assert result["top_cell_area_um2"] == pytest.approx(TOP_AREA, abs=1e-4)
    assert result["top_cells"]["counted"] == 11
    lengths = tiny.wire_lengths()
    assert result["wire_length_um"] == pytest.approx(sum(lengths.values()), abs=0.01)
    assert result["power_w"]["leakage"] == pytest.approx(LEAKAGE_W, rel=0.01)
    assert result["trunk_violations"] == 0


def test_trunk_capacitance_violation_counted_on_trunk_only():
    process, folder = judged("trunk_cap", top_caps={"n0": 30.0, "p0_out_a": 30.0})
    assert process.returncode == 0, process.stderr
    result = json.loads((folder / "out" / "judge.json").read_text())
    assert [(row["check"], row["pin"]) for row in result["trunk_list"]] == \
        [("capacitance", "t_buf0/Y")]
    report = (folder / "out" / "func_slow.electrical.rpt").read_text()
    assert "u_p0/r0/Q" in report


def test_escaped_partition_instance_name():
    folder = fresh("escaped")
    netlist = folder / "tiny_top.v"
    text = (tiny.CASE / "tiny_top.v").read_text()
    netlist.write_text(text.replace("part_a u_p0 (", "part_a \\g_p[0].u_p0  ("))
    run = tiny.build(folder / "case", top_netlist=netlist)
    process = tiny.run_judge(run, folder / "out")
    assert process.returncode == 0, process.stderr
    result = json.loads((folder / "out" / "judge.json").read_text())
    arrivals = result["leaf_arrival"]["func"]["slow"]
    assert arrivals["g_p[0].u_p0"]["arrival_ps"] == pytest.approx(SLOW_FUNC["u_p0"], abs=0.01)
    assert result["setup_failing_pairs"] == {"g_p[0].u_p0 -> u_p1": 1, "u_p1 -> g_p[0].u_p0": 1}
    assert result["trunk_cap_ff"]["slow"]["n1"] == pytest.approx(5.0, abs=1e-3)


def test_physical_cells_link_and_stay_out_of_area():
    folder = fresh("physical")
    netlist = folder / "tiny_top.v"
    text = (tiny.CASE / "tiny_top.v").read_text()
    netlist.write_text(text.replace("endmodule", "  TAPCELL_ASAP7_75t_R tap_0 ();\n"
                                    "  DECAPx1_ASAP7_75t_R decap_0 ();\nendmodule"))
    run = tiny.build(folder / "case", top_netlist=netlist)
    process = tiny.run_judge(run, folder / "out")
    assert process.returncode == 0, process.stderr
    result = json.loads((folder / "out" / "judge.json").read_text())
    assert result["top_cells"]["physical"] == 2
    assert result["top_cell_area_um2"] == pytest.approx(TOP_AREA, abs=1e-4)


def test_trunk_slew_and_fanout_violations_counted_on_trunk_only():
    folder = fresh("trunk_limits")
    sdc = folder / "func.sdc"
    sdc.write_text((tiny.CASE / "func.sdc").read_text()
                   + "set_max_transition 4 [current_design]\n"
                   + "set_max_fanout 4 [current_design]\n")
    run = tiny.build(folder / "case", sdc=sdc)
    process = tiny.run_judge(run, folder / "out")
    assert process.returncode == 0, process.stderr
    result = json.loads((folder / "out" / "judge.json").read_text())
    found = {(row["check"], row["pin"]) for row in result["trunk_list"]}
    assert ("fanout", "t_buf0/Y") in found
    assert ("slew", "u_p0/b0/A") in found and ("slew", "u_bypass/A") in found
    assert not any(pin.startswith(("u_p0/r", "u_dly", "u_sync/Q")) for _, pin in found)
    assert all(row["runs"] == ["func/slow", "func/fast", "func/typical"]
               for row in result["trunk_list"])


def test_toml_description_reads_like_json(result):
    folder = OUT / "good" / "case"
    run = json.loads((folder / "run.json").read_text())
    lines = [f'design = "{run["design"]}"', f'period_ps = {run["period_ps"]}',
             f'skew_fraction = {run["skew_fraction"]}', f'root_net = "{run["root_net"]}"',
             "[top]", f'netlist = "{run["top"]["netlist"]}"',
             f'database = "{run["top"]["database"]}"',
             "spef = { " + ", ".join(f'{corner} = "{path}"'
                                      for corner, path in run["top"]["spef"].items()) + " }",
             "[liberty]"]
    lines += [f"{corner} = {json.dumps(files)}" for corner, files in run["liberty"].items()]
    for part in run["partition"]:
        lines += ["[[partition]]", f'master = "{part["master"]}"',
                  f'netlist = "{part["netlist"]}"',
                  "spef = { " + ", ".join(f'{corner} = "{path}"'
                                           for corner, path in part["spef"].items()) + " }"]
    for mode in run["mode"]:
        lines += ["[[mode]]", f'name = "{mode["name"]}"',
                  f'root_clock = "{mode["root_clock"]}"', f"sdc = {json.dumps(mode['sdc'])}"]
        if "env" in mode:
            lines.append("env = { " + ", ".join(f'{key} = "{value}"'
                                                for key, value in mode["env"].items()) + " }")
    toml_path = folder / "run.toml"
    toml_path.write_text("\n".join(lines) + "\n")
    assert judge_tool.load_description(toml_path)["modes"] == \
        judge_tool.load_description(folder / "run.json")["modes"]


# ------------------------------------------------------------------
# Bad input
# ------------------------------------------------------------------

def test_bad_input_unknown_key_fails():
    folder = fresh("unknown_key")
    run = tiny.build(folder / "case")
    data = json.loads(run.read_text())
    data["mode"][0]["derate"] = 0.1
    run.write_text(json.dumps(data))
    process = tiny.run_judge(run, folder / "out")
    assert process.returncode == 2
    assert "mode[0]: unknown key derate" in process.stderr


def test_bad_input_missing_spef_fails():
    folder = fresh("missing_spef")
    run = tiny.build(folder / "case")
    (folder / "case" / "part_s.spef").unlink()
    process = tiny.run_judge(run, folder / "out")
    assert process.returncode == 2
    assert "part_s.spef" in process.stderr
    assert not (folder / "out" / "judge.json").exists()


def test_bad_input_unannotated_net_fails():
    process, folder = judged("unannotated", drop_top=("n2",))
    assert process.returncode == 2
    assert "without parasitics" in process.stderr and "t_buf2/Y" in process.stderr
    assert not (folder / "out" / "judge.json").exists()


def test_unloaded_net_needs_no_parasitics():
    process, _ = judged("unloaded", drop_top=("p1_out_b",))
    assert process.returncode == 0, process.stderr


def test_bad_input_unlinked_netlist_fails():
    process, folder = judged("unlinked", kinds=["part_a"])
    assert process.returncode == 2
    assert "no Liberty cell" in process.stderr
    assert not (folder / "out" / "judge.json").exists()


def test_bad_input_sdc_naming_nothing_fails():
    folder = fresh("bad_sdc")
    sdc = folder / "func.sdc"
    sdc.write_text((tiny.CASE / "func.sdc").read_text().replace("u_div/Q", "u_div/QX"))
    run = tiny.build(folder / "case", sdc=sdc)
    process = tiny.run_judge(run, folder / "out")
    assert process.returncode == 2
    assert "func.sdc" in process.stderr


def test_finding2_partition_without_its_generated_clock_fails():
    folder = fresh("no_generated_clock")
    sdc = folder / "func.sdc"
    text = (tiny.CASE / "func.sdc").read_text()
    start = text.index("create_generated_clock")
    end = text.index("\n", text.index("u_div/Q")) + 1
    sdc.write_text(text[:start] + text[end:])
    run = tiny.build(folder / "case", sdc=sdc)
    process = tiny.run_judge(run, folder / "out")
    assert process.returncode == 2
    assert "get no clock" in process.stderr and "u_s/" in process.stderr


def test_time_out_fails():
    folder = fresh("time_out")
    run = tiny.build(folder / "case")
    process = tiny.run_judge(run, folder / "out", "--timeout", "0.01")
    assert process.returncode == 2
    assert "timed out" in process.stderr


def test_crash_fails():
    folder = fresh("crash")
    run = tiny.build(folder / "case")
    fake = folder / "bin"
    fake.mkdir()
    (fake / "sta").write_text("#!/bin/sh\nkill -SEGV $$\n")
    (fake / "sta").chmod(0o755)
    environment = dict(os.environ, PATH=f"{fake}:{os.environ['PATH']}")
    process = subprocess.run(["python3", str(tiny.JUDGE), "run", str(run),
                                   "--out", str(folder / "out")],
                                  capture_output=True, text=True, timeout=120,
                                  env=environment)
    assert process.returncode == 2
    assert "exit status -11" in process.stderr
    assert not (folder / "out" / "judge.json").exists()


def test_missing_power_section_fails(result):
    source = OUT / "good" / "out"
    folder = fresh("no_power")
    shutil.copytree(source, folder / "out")
    raw_path = folder / "out" / "func_typical.raw.json"
    raw = json.loads(raw_path.read_text())
    raw["power"] = None
    raw_path.write_text(json.dumps(raw))
    for raw_file in (folder / "out").glob("*.raw.json"):
        raw = json.loads(raw_file.read_text())
        raw["electrical_report"] = str(folder / "out" / Path(raw["electrical_report"]).name)
        raw_file.write_text(json.dumps(raw))
    description = judge_tool.load_description(OUT / "good" / "case" / "run.json")
    runs = [{"name": f"{mode['name']}_{corner}", "seconds": 0.0}
            for mode in description["modes"] for corner in judge_tool.CORNERS]
    with pytest.raises(judge_tool.JudgeError, match="power report missing"):
        judge_tool.figures(description, runs, folder / "out")


def test_unparsed_electrical_line_fails(tmp_path):
    report = tmp_path / "bad.rpt"
    report.write_text("max slew\n\nPin t_buf0/Y ^\nmax slew 4.00\nslew 5.00\n"
                      "something new\n")
    with pytest.raises(judge_tool.JudgeError, match="unparsed line"):
        judge_tool.parse_electrical(report)


# ------------------------------------------------------------------
# Bars
# ------------------------------------------------------------------

def test_compare_reports_each_bar(result):
    candidate = json.loads(json.dumps(result))
    for mode in candidate["leaf_skew_ps"]:
        for corner in candidate["leaf_skew_ps"][mode]:
            candidate["leaf_skew_ps"][mode][corner] = 2.0
    candidate["hold_list"] = []
    candidate["hold_violations"] = 0
    candidate["setup_failing_endpoints"] = 0
    candidate["top_cell_area_um2"] = result["top_cell_area_um2"] * 1.03
    noise = json.loads(json.dumps(result))
    noise["wire_length_um"] = result["wire_length_um"] + 5.0
    candidate["wire_length_um"] = result["wire_length_um"] + 4.0
    rows = {row[0]: row for row in judge_tool.bars(result, noise, candidate)}
    assert rows["leaf skew, func slow (ps)"][5]
    assert rows["inter-partition setup failing endpoints"][5]
    assert not rows["top-level cell area (um2)"][5]
    assert rows["wire length (um)"][2] == pytest.approx(5.0)
    assert rows["wire length (um)"][5]

    folder = fresh("compare")
    paths = []
    for name, data in (("baseline", result), ("noise", noise), ("candidate", result)):
        path = folder / f"{name}.json"
        path.write_text(json.dumps(data))
        paths.append(str(path))
    process = subprocess.run(["python3", str(tiny.JUDGE), "compare", *paths],
                                  capture_output=True, text=True, timeout=60)
    assert process.returncode == 1
    assert "leaf skew, func slow (ps)" in process.stdout and "missed" in process.stdout


def test_compare_rejects_other_partition_views(result):
    candidate = json.loads(json.dumps(result))
    candidate["inputs"]["part_a.netlist"]["sha256"] = "0" * 64
    with pytest.raises(judge_tool.JudgeError, match="other partition views"):
        judge_tool.bars(result, result, candidate)


def test_compare_rejects_other_format(tmp_path):
    bad = tmp_path / "bad.json"
    bad.write_text(json.dumps({"format": "other"}))
    process = subprocess.run(["python3", str(tiny.JUDGE), "compare", str(bad),
                                   str(bad), str(bad)],
                                  capture_output=True, text=True, timeout=60)
    assert process.returncode == 2
    assert "format" in process.stderr
