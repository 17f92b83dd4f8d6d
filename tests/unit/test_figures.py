# ------------------------------------------------------------------
# test_figures.py  Run figures of the top-level flow
# ------------------------------------------------------------------
# flow/top/figures.py reads the start database's stage times from
# TOP/start, or from --start for a run that began from another top's start
# database, as the parser drop's runs begin from B's.
import importlib.util
import json

from support import REPO

SCRIPT = REPO / "flow" / "top" / "figures.py"
SPEC = importlib.util.spec_from_file_location("top_figures", SCRIPT)
figures = importlib.util.module_from_spec(SPEC)
SPEC.loader.exec_module(figures)

TIMING = {"setup_wns_ps": -12.5, "setup_tns_ps": -20.0, "setup_failing": 2,
          "hold_wns_ps": 8.0, "hold_tns_ps": 0.0, "hold_failing": 0}


def stamps(folder, stages, seconds):
    (folder / "stamps").mkdir(parents=True)
    for stage in stages:
        (folder / "stamps" / f"{stage}.json").write_text(json.dumps({"stage": stage, "seconds": seconds}))


def routed_run(top, run):
    folder = top / run
    stamps(folder, ["cts", "route", "final"], 100.0)
    (folder / "logs").mkdir()
    (folder / "logs" / "5_2_route.log").write_text(
        "[INFO DRT-0199]   Number of violations = 0.\nTotal wire length = 1234.5 um.\n")
    (folder / "reports").mkdir()
    (folder / "reports" / "6_figures.json").write_text(json.dumps({
        "top_cells": 10, "top_cell_area_um2": 5.0, "clock_tree_cells": 2,
        "max_slew_violations": 0, "max_capacitance_violations": 0, "max_fanout_violations": 0,
        "timing": {"slow": TIMING}}))


def test_start_of_the_top_itself(tmp_path):
    top = tmp_path / "top"
    stamps(top / "start", ["synth", "floorplan", "place"], 10.0)
    routed_run(top, "baseline")
    assert figures.main(["--top", str(top), "--runs", "baseline"]) == 0
    written = json.loads((top / "figures.json").read_text())
    assert written["start_seconds"] == 30.0
    assert written["runs"][0]["wire_length_um"] == 1234.5
    assert written["runs"][0]["seconds"] == 300


def test_start_copied_from_another_top(tmp_path, capsys):
    top, other = tmp_path / "drop", tmp_path / "b"
    # The copied start has only the copy's stamp
    stamps(top / "start", ["place"], 0.0)
    stamps(other / "start", ["synth", "floorplan", "place"], 20.0)
    routed_run(top, "baseline")
    assert figures.main(["--top", str(top), "--runs", "baseline"]) == 2
    assert "synth.json is missing" in capsys.readouterr().err
    assert figures.main(["--top", str(top), "--runs", "baseline", "--start", str(other / "start")]) == 0
    assert json.loads((top / "figures.json").read_text())["start_seconds"] == 60.0
