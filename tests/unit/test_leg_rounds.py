# ------------------------------------------------------------------
# test_leg_rounds.py  Other modes' arrivals across one-leg rounds
# ------------------------------------------------------------------
import json
import subprocess
import sys

import pytest

from support import REPO

SCRIPT = REPO / "flow" / "top" / "cuamba_leg_rounds.py"
MODES = ("func", "test")
CORNERS = ("slow", "fast")

# Round edits
TEST_LEG_EDITS = [
    {"op": "resize", "instance": "cuamba_dly_3", "master": "HB4xp67_ASAP7_75t_R"},
    {"op": "insert", "name": "cuamba_dly_4", "master": "HB3xp67_ASAP7_75t_R",
     "net": "cuamba_net_8", "loads": ["u_bypass/B1"], "output_net": "cuamba_net_10",
     "location": [104.2, 9.9]},
]
DIVIDER_LEG_EDITS = [
    {"op": "resize", "instance": "cuamba_buf_5", "master": "BUFx4_ASAP7_75t_R"},
]


# ------------------------------------------------------------------
# Synthetic output folder
# ------------------------------------------------------------------

def element(name, net_in, net_out):
    kind = "delay_cell" if "_dly_" in name else "buffer"
    return {"master": "BUFx4_ASAP7_75t_R", "kind": kind, "net_in": net_in,
            "net_out": net_out, "input": f"{name}/A", "output": f"{name}/Y",
            "location": [0.0, 0.0], "detour_um": 0.0, "branch": ""}


def leaf(pin, kind, path, mode="", source=None):
    record = {"pin": pin, "instance": pin.rsplit("/", 1)[0], "master": "part_a",
              "kind": kind, "mode": mode, "net": source or "clk_root", "path": path,
              "location": [0.0, 0.0], "clocks": {"func": "clk", "test": "test_clk"}}
    if source:
        record["source"] = source
    return record


def trunk():
    """Root buffer, two partitions on a shared branch, the divider's leg
    (func), the test leg to the bypass mux, and the scheduler behind the mux.
    """
    nets = {
        "cuamba_buf_1": ("clk_root", "cuamba_net_1"),
        "cuamba_buf_2": ("cuamba_net_1", "cuamba_net_2"),
        "cuamba_buf_3": ("cuamba_net_2", "cuamba_net_3"),
        "cuamba_buf_4": ("cuamba_net_2", "cuamba_net_4"),
        "cuamba_buf_5": ("cuamba_net_1", "cuamba_net_5"),
        "cuamba_dly_1": ("cuamba_net_5", "cuamba_net_6"),
        "cuamba_dly_2": ("cuamba_net_1", "cuamba_net_7"),
        "cuamba_dly_3": ("cuamba_net_7", "cuamba_net_8"),
        "cuamba_dly_4": ("cuamba_net_8", "cuamba_net_10"),
        "cuamba_buf_6": ("clk_sched", "cuamba_net_9"),
    }
    elements = {name: element(name, *pair) for name, pair in nets.items()}
    leaves = [
        leaf("u_a0/clk", "partition", ["cuamba_buf_1", "cuamba_buf_2", "cuamba_buf_3"]),
        leaf("u_a1/clk", "partition", ["cuamba_buf_1", "cuamba_buf_2", "cuamba_buf_4"]),
        leaf("u_div/CLK", "divider", ["cuamba_buf_1", "cuamba_buf_5", "cuamba_dly_1"],
             mode="func"),
        leaf("u_bypass/B1", "merge",
             ["cuamba_buf_1", "cuamba_dly_2", "cuamba_dly_3", "cuamba_dly_4"], mode="test"),
        leaf("u_sched/clk", "partition", ["cuamba_buf_6"], source="clk_sched"),
    ]
    muxes = [{"instance": "u_bypass", "net": "clk_sched",
              "inputs": {"func": {"pin": "u_div/CLK", "through": []},
                         "test": {"pin": "u_bypass/B1", "through": []}}}]
    return {"format": "cuamba-trunk/1", "elements": elements, "leaves": leaves,
            "muxes": muxes, "root_net": "clk_root", "nets": [], "warnings": []}


# Pin arrivals at the slow corner, halved at the fast one
ARRIVALS_PS = {
    "cuamba_dly_3/A": 120.0,
    "u_bypass/B1": 250.0,
    "u_div/CLK": 180.0,
    "u_a0/clk": 400.0,
    "u_a1/clk": 404.0,
    "u_sched/clk": 396.0,
}


def arrival(mode, corner, pin):
    scale = 1.0 if corner == "slow" else 0.5
    offset = -20.0 if mode == "test" and pin == "u_sched/clk" else 0.0
    return ARRIVALS_PS[pin] * scale + offset


def write_json(path, data):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(data, indent=1) + "\n")


def write_timing(out, name, shifts=None):
    shifts = shifts or {}
    for mode in MODES:
        for corner in CORNERS:
            pins = [{"pin": pin,
                     "arrival_ps": arrival(mode, corner, pin) + shifts.get((mode, corner, pin), 0.0),
                     "slew_ps": 60.0}
                    for pin in ARRIVALS_PS]
            write_json(out / "timing" / name / f"timing_{mode}_{corner}.json",
                       {"format": "cuamba-timing/1", "mode": mode, "corner": corner,
                        "pins": pins, "paths": [], "electrical": []})


def write_round(out, name, edits, shifts=None):
    write_json(out / "edits" / f"{name}.json",
               {"format": "cuamba-edits/1", "stage": name.split("_")[0], "edits": edits})
    write_timing(out, name, shifts)


def leg_shifts(func_move_ps=0.0, func_pin="u_a1/clk", func_corner="fast"):
    """The test leg's own pins and leaf move a lot in both modes, and the
    scheduler's functional arrival by 1.5 ps through the mux output net.
    """
    shifts = {}
    for mode in MODES:
        for corner in CORNERS:
            scale = 1.0 if corner == "slow" else 0.5
            shifts[(mode, corner, "cuamba_dly_3/A")] = 6.0 * scale
            shifts[(mode, corner, "u_bypass/B1")] = 25.0 * scale
    shifts[("test", "slow", "u_sched/clk")] = 25.0
    shifts[("test", "fast", "u_sched/clk")] = 12.5
    shifts[("func", "slow", "u_sched/clk")] = 1.5
    shifts[("func", "slow", "u_a0/clk")] = -0.25
    key = ("func", func_corner, func_pin)
    shifts[key] = shifts.get(key, 0.0) + func_move_ps
    return shifts


def combine(*shift_maps):
    total = {}
    for shifts in shift_maps:
        for key, value in shifts.items():
            total[key] = total.get(key, 0.0) + value
    return total


def output_folder(tmp_path, shifts=None):
    out = tmp_path / "out"
    write_json(out / "trunk.json", trunk())
    write_timing(out, "place_0")
    write_round(out, "place_1", TEST_LEG_EDITS, shifts or leg_shifts())
    return out


def leg_rounds(out, *args):
    return subprocess.run([sys.executable, str(SCRIPT), str(out), *args], cwd=out,
                          capture_output=True, text=True, timeout=60)


# Row notes, and whether the round is held to the limit
NOTES = {
    "": None,
    "over the limit": True,
    "over the limit, divider's leg, not held": False,
}


def table(stdout):
    """Rows of the printed table keyed by round, mode and corner."""
    lines = stdout.splitlines()
    assert lines and lines[0].split()[:4] == ["Round", "Leg", "Mode", "Corner"], stdout
    rows = {}
    for line in lines[1:]:
        fields = line.split(None, 6)
        note = fields[6] if len(fields) == 7 else ""
        assert len(fields) >= 6 and note in NOTES, f"unparsed line: {line!r}"
        round_name, leg, mode, corner, change, pin = fields[:6]
        rows[(round_name, mode, corner)] = {"leg": leg, "change": float(change), "leaf": pin,
                                            "flagged": bool(note), "held": NOTES[note]}
    return rows


# ------------------------------------------------------------------
# Leg rounds within and over the limit
# ------------------------------------------------------------------

def test_test_leg_round_within_limit_passes(tmp_path):
    result = leg_rounds(output_folder(tmp_path))

    assert result.returncode == 0, result.stderr
    rows = table(result.stdout)
    assert set(rows) == {("place_1", mode, corner) for mode in MODES for corner in CORNERS}
    assert all(row["leg"] == "test" and not row["flagged"] for row in rows.values())
    assert rows[("place_1", "func", "slow")]["change"] == pytest.approx(1.5)
    assert rows[("place_1", "func", "slow")]["leaf"] == "u_sched/clk"
    assert rows[("place_1", "func", "fast")]["change"] == pytest.approx(0.0)
    assert rows[("place_1", "test", "slow")]["change"] == pytest.approx(25.0)
    assert rows[("place_1", "test", "fast")]["change"] == pytest.approx(12.5)


@pytest.mark.parametrize("move_ps, args, code", [
    (2.5, [], 1),
    (-2.5, [], 1),
    (2.0, [], 0),
    (2.5, ["--limit", "3"], 0),
    (1.8, ["--limit", "1.6"], 1),
])
def test_functional_move_over_limit_fails(tmp_path, move_ps, args, code):
    out = output_folder(tmp_path, leg_shifts(func_move_ps=move_ps))

    result = leg_rounds(out, *args)

    assert result.returncode == code, result.stdout + result.stderr
    rows = table(result.stdout)
    moved = rows[("place_1", "func", "fast")]
    assert moved["leaf"] == "u_a1/clk"
    assert moved["change"] == pytest.approx(abs(move_ps))
    assert moved["flagged"] == bool(code)
    others = [row for key, row in rows.items() if key != ("place_1", "func", "fast")]
    assert not any(row["flagged"] for row in others)


# The divider's leg may move test-mode arrivals (cuamba-cts specification,
# section 5.1), so the same move fails only on the test leg.
@pytest.mark.parametrize("leg, edits, other, code", [
    ("func", DIVIDER_LEG_EDITS, "test", 0),
    ("test", TEST_LEG_EDITS, "func", 1),
], ids=["divider_leg", "test_leg"])
def test_other_mode_move_held_on_test_leg_only(tmp_path, leg, edits, other, code):
    out = output_folder(tmp_path)
    shifts = {(leg, corner, "u_sched/clk"): 30.0 for corner in CORNERS}
    shifts[(other, "fast", "u_a0/clk")] = 3.0
    write_round(out, "place_2", edits, combine(leg_shifts(), shifts))
    rows_file = tmp_path / "leg_rounds.json"

    result = leg_rounds(out, "--json", str(rows_file))

    assert result.returncode == code, result.stdout + result.stderr
    rows = table(result.stdout)
    held = leg == "test"
    assert rows[("place_2", other, "fast")] == {"leg": leg, "change": 3.0, "leaf": "u_a0/clk",
                                                "flagged": True, "held": held}
    assert rows[("place_2", other, "slow")]["change"] == pytest.approx(0.0)
    assert rows[("place_2", leg, "slow")]["change"] == pytest.approx(30.0)
    unflagged = [row for key, row in rows.items() if key != ("place_2", other, "fast")]
    assert len(unflagged) == 7 and not any(row["flagged"] for row in unflagged)

    written = json.loads(rows_file.read_text())["rows"]
    assert [(row["round"], row["leg"], row["held"]) for row in written] == \
        [("place_1", "test", True)] * 4 + [("place_2", leg, held)] * 4


# ------------------------------------------------------------------
# Rounds that are not leg rounds
# ------------------------------------------------------------------

SHARED_EDITS = {
    "root": [{"op": "resize", "instance": "cuamba_buf_1", "master": "BUFx6f_ASAP7_75t_R"}],
    "partition_branch": [{"op": "move", "instance": "cuamba_buf_2", "location": [90.0, 84.0]}],
    "behind_mux": [{"op": "resize", "instance": "cuamba_buf_6", "master": "BUFx6f_ASAP7_75t_R"}],
    "leg_and_shared": [TEST_LEG_EDITS[0],
                       {"op": "move", "instance": "cuamba_buf_4", "location": [130.0, 40.0]}],
    "both_legs": [TEST_LEG_EDITS[0], DIVIDER_LEG_EDITS[0]],
}


@pytest.mark.parametrize("case", sorted(SHARED_EDITS))
def test_shared_cell_round_not_counted(tmp_path, case):
    out = output_folder(tmp_path)
    shifts = {(mode, corner, pin): 40.0 for mode in MODES for corner in CORNERS
              for pin in ARRIVALS_PS}
    shared_round = combine(leg_shifts(), shifts)
    write_round(out, "place_2", SHARED_EDITS[case], shared_round)
    write_round(out, "place_3", TEST_LEG_EDITS, combine(shared_round, leg_shifts()))

    result = leg_rounds(out)

    assert result.returncode == 0, result.stdout + result.stderr
    rounds = {key[0] for key in table(result.stdout)}
    assert rounds == {"place_1", "place_3"}


@pytest.mark.parametrize("case", ["shared_only", "empty_edits", "no_edits"])
def test_no_leg_round_exits_2(tmp_path, case):
    out = tmp_path / "out"
    write_json(out / "trunk.json", trunk())
    write_timing(out, "place_0")
    if case == "shared_only":
        write_round(out, "place_1", SHARED_EDITS["root"])
    elif case == "empty_edits":
        write_timing(out, "final_0")
        write_round(out, "final_1", [])

    result = leg_rounds(out)

    assert result.returncode == 2, result.stdout + result.stderr
    assert "no kept round" in result.stderr
    assert "Round" not in result.stdout


# ------------------------------------------------------------------
# Folders that cannot be read
# ------------------------------------------------------------------

@pytest.mark.parametrize("timing_file", ["place_1/timing_func_fast.json",
                                         "place_0/timing_test_slow.json"])
def test_missing_timing_file_exits_2(tmp_path, timing_file):
    out = output_folder(tmp_path)
    (out / "timing" / timing_file).unlink()

    result = leg_rounds(out)

    assert result.returncode == 2, result.stdout + result.stderr
    assert timing_file.split("/")[1] in result.stderr
    assert "Round" not in result.stdout


def test_leaf_not_timed_exits_2(tmp_path):
    out = output_folder(tmp_path)
    path = out / "timing" / "place_1" / "timing_test_slow.json"
    timing = json.loads(path.read_text())
    timing["pins"] = [pin for pin in timing["pins"] if pin["pin"] != "u_a1/clk"]
    write_json(path, timing)

    result = leg_rounds(out)

    assert result.returncode == 2, result.stdout + result.stderr
    assert "leaf u_a1/clk is not timed" in result.stderr


@pytest.mark.parametrize("content", [None, '{"format": "cuamba-trunk/1", "elements": {',
                                     "[]"], ids=["missing", "truncated", "list"])
def test_unreadable_trunk_exits_2(tmp_path, content):
    out = output_folder(tmp_path)
    if content is None:
        (out / "trunk.json").unlink()
    else:
        (out / "trunk.json").write_text(content)

    result = leg_rounds(out)

    assert result.returncode == 2, result.stdout + result.stderr
    assert result.stderr.startswith("leg_rounds: ")
    assert "Traceback" not in result.stderr
    assert "Round" not in result.stdout


# ------------------------------------------------------------------
# JSON rows
# ------------------------------------------------------------------

def test_json_writes_rows(tmp_path):
    out = output_folder(tmp_path, leg_shifts(func_move_ps=2.5))
    divider_round = {("func", corner, "u_sched/clk"): 30.0 for corner in CORNERS}
    divider_round[("test", "slow", "u_a1/clk")] = -1.0
    divider_round[("test", "fast", "u_a0/clk")] = 3.0
    write_round(out, "place_2", DIVIDER_LEG_EDITS,
                combine(leg_shifts(func_move_ps=2.5), divider_round))
    rows_file = tmp_path / "leg_rounds.json"

    result = leg_rounds(out, "--json", str(rows_file), "--limit", "3")

    assert result.returncode == 0, result.stdout + result.stderr
    document = json.loads(rows_file.read_text())
    assert document["limit_ps"] == 3.0
    test_leg = ("place_1", "test", True, ["cuamba_dly_3", "cuamba_dly_4"])
    divider_leg = ("place_2", "func", False, ["cuamba_buf_5"])
    expected = [
        (*test_leg, "func", "slow", 1.5, "u_sched/clk"),
        (*test_leg, "func", "fast", 2.5, "u_a1/clk"),
        (*test_leg, "test", "slow", 25.0, "u_sched/clk"),
        (*test_leg, "test", "fast", 12.5, "u_sched/clk"),
        (*divider_leg, "func", "slow", 30.0, "u_sched/clk"),
        (*divider_leg, "func", "fast", 30.0, "u_sched/clk"),
        (*divider_leg, "test", "slow", 1.0, "u_a1/clk"),
        (*divider_leg, "test", "fast", 3.0, "u_a0/clk"),
    ]
    assert document["rows"] == [
        {"round": round_name, "leg": leg, "held": held, "cells": cells, "mode": mode,
         "corner": corner, "largest_change_ps": change, "leaf": pin}
        for round_name, leg, held, cells, mode, corner, change, pin in expected]
    printed = table(result.stdout)
    for row in document["rows"]:
        assert printed[(row["round"], row["mode"], row["corner"])]["change"] == \
            pytest.approx(row["largest_change_ps"])
