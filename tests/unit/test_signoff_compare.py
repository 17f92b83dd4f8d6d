# ------------------------------------------------------------------
# test_signoff_compare.py  Sign-off comparison of the two tops
# ------------------------------------------------------------------
import json
import subprocess
import sys

import pytest

from support import REPO

SCRIPT = REPO / "flow" / "signoff_compare.py"
RUNS = ("baseline", "cuamba")
SLEW_HEADER = "max slew\n\nPin   Limit   Slew   Slack\n-----\n"
NETLIST = """module swchip (clk);
  input clk;
  BUFx2_ASAP7_75t_R place12 (.A(pb_data[3]), .Y(net12));
  BUFx4_ASAP7_75t_R cuamba_buf_1 (.A(clk), .Y(cuamba_net_1));
  DFFHQNx1_ASAP7_75t_R top_sync (.CLK(cuamba_net_1), .D(net12), .QN());
endmodule
"""
DEF = """VERSION 5.8 ;
DESIGN swchip ;
UNITS DISTANCE MICRONS 1000 ;
NETS 2 ;
    - cuamba_net_1 ( cuamba_buf_1 Y ) ( top_sync CLK )
      + ROUTED M6 ( 10000 10000 ) ( 30000 * ) M6_M5 NEW M5 ( 30000 10000 ) ( * 12000 ) ;
    - net12 ( place12 Y ) ( top_sync D )
      + ROUTED M2 ( 50000 50000 ) ( 60000 * ) ;
END NETS
END DESIGN
"""


def item(name, status="pass", text=""):
    return {"name": name, "status": status, "text": text}


def figures(**values):
    return {name: {"value": value, "recorded": False, "scale": None} for name, value in values.items()}


def result(items, status=None, notes=(), **values):
    status = status or ("fail" if any(each["status"] == "fail" for each in items) else "pass")
    return {"status": status, "seconds": 1.0, "items": items, "figures": figures(**values), "notes": list(notes)}


def passing(check):
    """A report of one check that passes with nothing to note."""
    if check == "placement":
        return result([item("legal", text="check_placement: clean")], placed_cells=10, cell_area_um2=2.5)
    if check == "routing":
        return result([item("opens", text="0 of 40 signal nets open"), item("shorts", text="0 shorts")],
                      router_violations=0, wire_length_um=120.0)
    if check == "drc":
        return result([item("deck", text="ran 258 rules")], drc_violations=0, drc_stock_markers=1)
    if check == "electrical":
        return result([item("slew/func/SS", text="0 pins over; worst place12/A 0.2 ns (at most 0.32)")])
    return result([item("outputs", text="2 of 2 outputs proved equal")])


def write(top, run, check, content, not_run=()):
    folder = top / f"signoff_{run}_{check}"
    folder.mkdir(parents=True, exist_ok=True)
    checks = {} if content is None else {check: content}
    (folder / "report.json").write_text(json.dumps({"verdict": "PARTIAL", "not_run": list(not_run), "checks": checks}))
    if check == "drc":
        (folder / "drc").mkdir(exist_ok=True)
        (folder / "drc" / "violations.txt").write_text("V2.M3.AUX.2 1.0 1.0 1.1 1.1\n")
    (folder / "layout").mkdir(exist_ok=True)
    (folder / "layout" / "final.v").write_text(NETLIST)
    (folder / "layout" / "final.def").write_text(DEF)
    return folder


def slew_over(folder, pins, count=None):
    report = folder / "timing" / "func" / "SS"
    report.mkdir(parents=True, exist_ok=True)
    lines = "".join(f"{pin}   0.320000   {slew:.6f}   {0.32 - slew:.6f} (VIOLATED)\n" for pin, slew in pins.items())
    (report / "max_slew.rpt").write_text(SLEW_HEADER + lines)
    worst = max(pins, key=pins.get)
    return result([item("slew/func/SS", "fail", f"{count or len(pins)} pins over; worst {worst} {pins[worst]:.4f} ns (at most 0.32)")])


@pytest.fixture
def top(tmp_path):
    for run in RUNS:
        for check in ("placement", "routing", "antenna", "drc", "electrical", "equiv"):
            content = result([], "n/a", ["the kit has no antenna rules"]) if check == "antenna" else passing(check)
            write(tmp_path, run, check, content)
    return tmp_path


def compare(top, *checks):
    command = [sys.executable, str(SCRIPT), str(top)] + (["--checks", ",".join(checks)] if checks else [])
    return subprocess.run(command, capture_output=True, text=True)


def test_every_check_passing_on_both_tops_exits_0(top):
    done = compare(top, "placement", "routing", "drc", "electrical", "equiv")
    assert done.returncode == 0, done.stdout + done.stderr
    assert "New in cuamba against baseline:\n  none" in done.stdout


def test_a_check_that_judged_nothing_is_not_a_pass(top):
    done = compare(top)
    assert done.returncode == 1
    assert "antenna     cuamba     n/a       judged nothing: the kit has no antenna rules" in done.stdout


def test_a_missing_report_exits_2(top):
    (top / "signoff_cuamba_equiv" / "report.json").unlink()
    done = compare(top, "equiv")
    assert done.returncode == 2
    assert "report missing" in done.stdout


def test_an_unreadable_report_exits_2(top):
    (top / "signoff_baseline_routing" / "report.json").write_text('{"checks": ')
    assert compare(top, "routing").returncode == 2


def test_a_check_that_could_not_run_exits_2(top):
    write(top, "cuamba", "drc", result([item("run", "error", "the configuration has no files.gds")], "error"))
    done = compare(top, "drc")
    assert done.returncode == 2
    assert "drc could not run (the configuration has no files.gds)" in done.stdout


def test_a_check_left_out_of_the_run_exits_2(top):
    write(top, "baseline", "placement", None, not_run=["placement"])
    done = compare(top, "placement")
    assert done.returncode == 2
    assert "placement did not run" in done.stdout


def test_new_slew_violations_are_placed_on_the_trunk_or_elsewhere(top):
    folder = write(top, "cuamba", "electrical", None)
    content = slew_over(folder, {"place12/A": 0.35, "top_sync/CLK": 0.33, "cuamba_buf_1/A": 0.34})
    write(top, "cuamba", "electrical", content)
    done = compare(top, "electrical")
    assert done.returncode == 1
    assert "slew/func/SS: place12/A 0.3500 ns (elsewhere)" in done.stdout
    assert "slew/func/SS: top_sync/CLK 0.3300 ns (trunk net)" in done.stdout
    assert "slew/func/SS: cuamba_buf_1/A 0.3400 ns (trunk cell)" in done.stdout


def test_a_violation_in_both_tops_is_not_new(top):
    for run in RUNS:
        folder = write(top, run, "electrical", None)
        write(top, run, "electrical", slew_over(folder, {"place12/A": 0.35}))
    done = compare(top, "electrical")
    assert done.returncode == 1
    assert "New in cuamba against baseline:\n  none" in done.stdout


def test_a_limit_report_that_disagrees_with_its_item_exits_2(top):
    folder = write(top, "cuamba", "electrical", None)
    write(top, "cuamba", "electrical", slew_over(folder, {"place12/A": 0.35}, count=3))
    assert compare(top, "electrical").returncode == 2


def test_drc_markers_that_disagree_with_the_figures_exit_2(top):
    folder = top / "signoff_cuamba_drc" / "drc" / "violations.txt"
    folder.write_text("V2.M3.AUX.2 1.0 1.0 1.1 1.1\nM1.S.2 2.0 2.0 2.1 2.1\n")
    assert compare(top, "drc").returncode == 2


def cuamba_drc(top, markers, judged=(), notes=()):
    """The cuamba top's drc report with these markers, judged rules first."""
    items = [item("deck")] + [item(f"rule/{rule}", "fail", "1 marker at (2.00, 2.00)") for rule in judged]
    content = result(items, notes=notes, drc_violations=len(judged), drc_stock_markers=len(markers) - len(judged))
    folder = write(top, "cuamba", "drc", content)
    (folder / "drc" / "violations.txt").write_text("\n".join(markers) + "\n")
    return compare(top, "drc")


def test_a_judged_drc_rule_new_in_cuamba_is_listed(top):
    done = cuamba_drc(top, ["V2.M3.AUX.2 1.0 1.0 1.1 1.1", "M3.W.1 2.0 2.0 2.1 2.1"], judged=["M3.W.1"])
    assert done.returncode == 1
    assert "drc rule/M3.W.1: 1 marker at (2.00, 2.00)" in done.stdout


def test_drc_markers_of_the_whole_die_are_matched_one_by_one(top):
    done = cuamba_drc(top, ["V2.M3.AUX.2 1.0 1.0 1.1 1.1", "M4.S.5 20.0 9.95 20.0 9.95",
                            "M4.S.5 30.0 11.0 30.0 11.0", "M4.S.5 55.0 50.5 55.0 50.5"])
    assert done.returncode == 1
    assert "drc M4.S.5: 3 markers only here, 2 of them within 0.1 um of a trunk wire; 0 only in the other top" in done.stdout


def test_sampled_drc_windows_are_compared_by_count_alone(top):
    done = cuamba_drc(top, ["V2.M3.AUX.2 1.0 1.0 1.1 1.1", "V2.M3.AUX.2 5.0 5.0 5.1 5.1"],
                      notes=["the deck ran on 2 of the die's 9 windows; --seed draws others"])
    assert done.returncode == 1
    assert "drc V2.M3.AUX.2: 1 to 2 markers (sampled windows, not matched one by one)" in done.stdout
