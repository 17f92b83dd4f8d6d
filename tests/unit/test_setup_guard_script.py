# ------------------------------------------------------------------
# test_setup_guard_script.py  Setup guard script on recorded pair figures
# ------------------------------------------------------------------
import json
import subprocess
import sys

import pytest

from support import REPO

SCRIPT = REPO / "flow" / "top" / "setup_guard.py"
FIRST = ("g_parser[1].u_parser", "g_buffer[0].u_buffer")
SECOND = ("g_parser[3].u_parser", "g_buffer[1].u_buffer")
QUIET = ("g_buffer[0].u_buffer", "g_parser[0].u_parser")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def timing_file(folder, slacks, mode="func", corner="slow", form="cuamba-timing/1"):
    paths = [{"from": escaped(launch), "to": escaped(capture), "setup_ps": setup, "hold_ps": 300.0}
             for (launch, capture), setup in slacks.items()]
    path = folder / f"timing_{mode}_{corner}.json"
    path.write_text(json.dumps({"format": form, "mode": mode, "corner": corner,
                                "pins": [], "paths": paths, "electrical": []}))
    return path


def judge_file(folder, endpoints, mode="func"):
    rows = [{"endpoint": f"{capture}/entry[{index}]/D", "startpoint": f"{launch}/q[{index}]/Q",
             "from": launch, "to": capture, "slack_ps": slack}
            for index, (launch, capture, slack) in enumerate(endpoints)]
    path = folder / "judge.json"
    path.write_text(json.dumps({"format": "cuamba-judge/1", "functional_mode": mode,
                                "setup_failing_endpoints": len(rows), "setup_list": rows}))
    return path


def run(*args):
    return subprocess.run([sys.executable, str(SCRIPT), *map(str, args)],
                          capture_output=True, text=True, check=False)


def guard_line(process):
    assert process.returncode == 0, process.stderr
    return process.stdout.splitlines()[-1]


# Arrangement A's stock baseline, timed by the tool's session on its routed
# database (-23.135, +13.770 ps) against the judge's worst endpoints.
def test_baseline_figures_give_28(tmp_path):
    timing = timing_file(tmp_path, {FIRST: -23.135, SECOND: 13.77, QUIET: 137.19})
    judge = judge_file(tmp_path, [(*FIRST, -50.1643), (*FIRST, -14.0593), (*SECOND, -5.4793),
                                  (*SECOND, -5.2652)])
    out = tmp_path / "guard.json"
    process = run(judge, "--timing", timing, "--json", out)
    assert guard_line(process) == "balance.setup_guard_ps = 28"
    data = json.loads(out.read_text())
    assert data["setup_guard_ps"] == 28
    assert [(row["from"], row["difference_ps"]) for row in data["pairs"]] == \
        [(FIRST[0], 27.029), (SECOND[0], 19.249)]


# Run 15's final stage against its judge, the figures behind A's 30 ps
def test_run_15_figures_give_30(tmp_path):
    timing = timing_file(tmp_path, {FIRST: -6.635, SECOND: 4.181})
    judge = judge_file(tmp_path, [(*FIRST, -35.6968), (*SECOND, -0.039)])
    assert guard_line(run(judge, "--timing", timing)) == "balance.setup_guard_ps = 30"


def test_pessimistic_tool_gives_zero(tmp_path):
    timing = timing_file(tmp_path, {FIRST: -60.0})
    judge = judge_file(tmp_path, [(*FIRST, -50.0)])
    assert guard_line(run(judge, "--timing", timing)) == "balance.setup_guard_ps = 0"


def test_whole_difference_is_kept(tmp_path):
    timing = timing_file(tmp_path, {FIRST: -20.0})
    judge = judge_file(tmp_path, [(*FIRST, -50.0)])
    assert guard_line(run(judge, "--timing", timing)) == "balance.setup_guard_ps = 30"


@pytest.mark.parametrize("case, message", [
    ("no_failing", "no failing inter-partition setup endpoint"),
    ("fast", "timing is func/fast"),
    ("test_mode", "timing is test/slow"),
    ("missing_pair", "has no setup path in the tool's timing"),
    ("pairs_file", "format: must be cuamba-timing/1"),
    ("not_finite", "is not a finite number"),
])
def test_bad_input_fails(tmp_path, case, message):
    slacks = {FIRST: -6.6, SECOND: 4.2}
    endpoints = [(*FIRST, -35.7)]
    options = {}
    if case == "no_failing":
        endpoints = []
    elif case == "fast":
        options = {"corner": "fast"}
    elif case == "test_mode":
        options = {"mode": "test"}
    elif case == "missing_pair":
        slacks = {SECOND: 4.2}
    elif case == "pairs_file":
        options = {"form": "cuamba-pairs/1"}
    elif case == "not_finite":
        endpoints = [(*FIRST, "-35.7")]
    timing = timing_file(tmp_path, slacks, **options)
    judge = judge_file(tmp_path, endpoints)
    process = run(judge, "--timing", timing)
    assert process.returncode == 2, process.stdout
    assert message in process.stderr, process.stderr
    assert "balance.setup_guard_ps" not in process.stdout


def test_needs_one_source_of_tool_timing(tmp_path):
    judge = judge_file(tmp_path, [(*FIRST, -35.7)])
    process = run(judge, "--config", tmp_path / "cuamba.toml")
    assert process.returncode == 2
    assert "give either --timing" in process.stderr
