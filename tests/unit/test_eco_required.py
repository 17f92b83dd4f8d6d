# ------------------------------------------------------------------
# test_eco_required.py  Required change per leaf and the changed leaves
# ------------------------------------------------------------------
import pytest

from eco_support import (BOUND_PS, CORNERS, analysis, branch_pins, element,
                         latency_table, leaf, plan_for, technology, timings, trunk)

MODES = ("func", "test")

# Required change {pin: {mode: (slow, fast)}}. u_a0 has the new view; u_a1
# and u_c0 share its driver, so the new pin load moves them a little.
CHANGES = {
    "u_a0/clk": {"func": (-12.4, -5.1), "test": (-12.9, -5.6)},
    "u_a1/clk": {"func": (0.7, 0.3), "test": (0.6, 0.2)},
    "u_c0/clk": {"func": (0.0, 0.0), "test": (0.0, 0.0)},
    "u_sync/CLK": {"func": (3.0, 1.0), "test": (3.0, 1.0)},
}


def shared_trunk():
    elements = [element("cuamba_buf_1", "BUF_R", "clk_root", "cuamba_net_1", (10.0, 50.0)),
                element("cuamba_buf_2", "BUF_R", "cuamba_net_1", "cuamba_net_2", (20.0, 50.0))]
    path = ["cuamba_buf_1", "cuamba_buf_2"]
    leaves = [leaf("u_a0/clk", "part_a0", path, "cuamba_net_2", (30.0, 50.0)),
              leaf("u_a1/clk", "part_a1", path, "cuamba_net_2", (20.0, 60.0)),
              leaf("u_c0/clk", "part_c0", path, "cuamba_net_2", (20.0, 40.0)),
              leaf("u_sync/CLK", "DFFHQNx1_ASAP7_75t_R", path, "cuamba_net_2", (10.0, 40.0),
                   kind="register")]
    return trunk(elements, leaves)


def previous_report(rows, changes):
    """A refined output's cuamba-report/1, whose leaf arrivals are the new ones plus the change."""
    modes = []
    for mode in MODES:
        corners = []
        for index, corner in enumerate(CORNERS):
            leaves = []
            for row in rows[(mode, corner)]:
                arrival = round(row.arrival + changes[row.leaf["pin"]][mode][index], 3)
                leaves.append({"instance": row.leaf["instance"], "master": row.leaf["master"],
                               "pin": row.leaf["pin"].rsplit("/", 1)[1], "clock": "clk",
                               "pin_arrival_ps": round(arrival - row.latency, 3),
                               "slew_ps": round(row.slew, 3), "latency_ps": round(row.latency, 3),
                               "leaf_arrival_ps": arrival, "offset_ps": 0.0,
                               "extrapolated": False, "elements": [], "reason": None})
            counted = [item["leaf_arrival_ps"] for item in leaves if item["latency_ps"] != 0.0]
            target = max(counted)
            for item in leaves:
                item["offset_ps"] = round(item["leaf_arrival_ps"] - target, 3)
            corners.append({"name": corner, "target_ps": target,
                            "skew_ps": round(target - min(counted), 3), "leaves": leaves})
        modes.append({"name": mode, "corners": corners})
    return {"format": "cuamba-report/1", "stage": "final", "period_ps": 500.0,
            "bound_ps": BOUND_PS, "modes": modes,
            "trunk": {"buffers": 2, "delay_cells": 0, "detour_um": 0.0, "wire_um": 30.0,
                      "cell_area_um2": 0.4}}


@pytest.fixture
def required_case(tmp_path):
    trunk_data = shared_trunk()
    tech = technology(["BUF_R"], [])
    tables = {"part_a0": latency_table(tmp_path, "part_a0", {"slow": 251.0, "fast": 118.0}, 1.4),
              "part_a1": latency_table(tmp_path, "part_a1", {"slow": 238.0, "fast": 112.0}),
              "part_c0": latency_table(tmp_path, "part_c0", {"slow": 238.0, "fast": 112.0})}
    kept = analysis(trunk_data, timings(trunk_data, tech, tables, MODES), tables, MODES)
    return kept, previous_report(kept.rows, CHANGES)


def test_required_change_is_previous_less_new(required_case):
    """Every partition leaf has a required change in every mode and corner, siblings included."""
    from cuamba_cts import eco
    kept, previous = required_case
    aims = {(f"{item['instance']}/{item['pin']}", mode["name"], corner["name"]): item["leaf_arrival_ps"]
            for mode in previous["modes"] for corner in mode["corners"] for item in corner["leaves"]}
    expected = {}
    for (mode, corner), rows in kept.rows.items():
        for row in rows:
            if row.leaf["kind"] == "partition":
                key = (row.leaf["pin"], mode, corner)
                expected[key] = aims[key] - row.arrival

    found = eco.required(kept, previous)

    assert set(found) == set(expected)
    for key, value in expected.items():
        assert found[key] == pytest.approx(value, abs=1e-6), key
    for mode in MODES:
        for index, corner in enumerate(CORNERS):
            assert found[("u_a0/clk", mode, corner)] == \
                pytest.approx(CHANGES["u_a0/clk"][mode][index], abs=0.01)


def test_register_leaves_have_no_required_change(required_case):
    from cuamba_cts import eco
    kept, previous = required_case

    found = eco.required(kept, previous)

    assert not [key for key in found if key[0] == "u_sync/CLK"]


# ------------------------------------------------------------------
# Changed leaves
# ------------------------------------------------------------------
# u_a0's only edit pin is its own, where DLY_J or BUF_R add at least
# 4.5 ps at fast, so a changed leaf either takes an edit or gets a reason.

@pytest.mark.parametrize("need, changed", [
    ((2.0, 1.0), False),
    ((-2.0, 2.0), False),
    ((2.1, 1.05), True),
    ((0.5, -2.1), True),
], ids=["at_tolerance", "at_tolerance_both_signs", "over_at_slow", "over_at_fast_only"])
def test_changed_leaf_threshold(tmp_path, need, changed):
    """A leaf is changed when abs(r) exceeds 2 ps in any mode and corner, and otherwise gets no edit."""
    trunk_data = shared_trunk()
    trunk_data["leaves"] = [record for record in trunk_data["leaves"] if record["kind"] == "partition"]
    caps = {"part_a0": 1.0, "part_a1": 1.0, "part_c0": 1.0}
    tech = technology(["BUF_R"], ["DLY_J"])
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_a0/clk": need})

    edits = plan.run()

    handled = {pin for pin, _ in plan.reasons} | \
        {pin for entry in plan.chosen for pin in branch_pins(entry[2])}
    if changed:
        assert "u_a0/clk" in handled
    else:
        assert edits == [] and plan.chosen == [] and plan.reasons == {}


def test_unchanged_siblings_get_no_edit(tmp_path):
    """Siblings within the tolerance keep their cells when the changed leaf has a pin of its own."""
    trunk_data = shared_trunk()
    trunk_data["leaves"] = [record for record in trunk_data["leaves"] if record["kind"] == "partition"]
    caps = {"part_a0": 1.0, "part_a1": 1.0, "part_c0": 1.0}
    tech = technology(["BUF_R"], ["DLY_J"])
    plan = plan_for(tmp_path, trunk_data, tech, caps,
                    {"u_a0/clk": (9.0, 4.5), "u_a1/clk": (1.8, 0.9), "u_c0/clk": (-1.9, -1.0)})

    edits = plan.run()

    assert [edit["loads"] for edit in edits] == [["u_a0/clk"]]
    assert [branch_pins(entry[2]) for entry in plan.chosen] == [{"u_a0/clk"}]
    assert not [key for key in plan.reasons if key[0] != "u_a0/clk"]
