# ------------------------------------------------------------------
# test_eco_review.py  Eco rules added by the specification's review
# ------------------------------------------------------------------
import argparse

import pytest

from eco_support import (CORNERS, TOLERANCE_PS, branch_pins, driver_location, edit_summary,
                         element, inserted_at, latency_table, leaf, location_of, plan_for,
                         residual_of, shift_of, site_map, technology, toward, trunk,
                         with_insert, with_master)
from test_eco_selection import own_buffer_trunk


def summaries(edits):
    return sorted(edit_summary(edit) for edit in edits)


# ------------------------------------------------------------------
# Shift of the aims (R50)
# ------------------------------------------------------------------

def drop_change(parsers, others):
    """Required change of four parser copies and two other leaves in two modes."""
    found = {}
    for pin, values in [(f"u_a{index}/clk", parsers) for index in range(4)] + \
            [("u_b0/clk", others), ("u_b1/clk", others)]:
        for mode in ("func", "test"):
            for corner, value in zip(CORNERS, values):
                found[(pin, mode, corner)] = value
    return found


def test_shift_puts_the_most_leaves_on_their_aims():
    from cuamba_cts import eco
    change = drop_change((-12.0, -7.0), (0.0, 0.0))
    moved = eco.shift(change)
    assert moved == {"slow": 12.0, "fast": 7.0}
    after = eco.shifted(change, moved)
    assert eco.changed_leaves(after) == ["u_b0/clk", "u_b1/clk"]


def test_shift_ties_go_to_the_smallest_shift():
    from cuamba_cts import eco
    change = drop_change((-12.0, -7.0), (0.0, 0.0))
    for pin in ("u_a2/clk", "u_a3/clk"):
        for mode in ("func", "test"):
            change[(pin, mode, "slow")], change[(pin, mode, "fast")] = 0.0, 0.0
    assert eco.shift(change) == {"slow": 0.0, "fast": 0.0}


# ------------------------------------------------------------------
# Partial match at a shared pin (R52)
# ------------------------------------------------------------------
# cuamba_buf_2 drives u_a's own buffer and the pins of u_b, u_c and u_d.
# DLY_R3 in front of it moves all four by 3.5 ps at slow, and DLY_J at
# cuamba_buf_3's input moves u_a alone by 9 ps more. One edit for each
# leaf would make four.

def shared_pin_trunk():
    elements = [element("cuamba_buf_1", "BUF_R", "clk_root", "cuamba_net_1", (10.0, 50.0)),
                element("cuamba_buf_2", "BUF_R", "cuamba_net_1", "cuamba_net_2", (20.0, 50.0)),
                element("cuamba_buf_3", "BUF_R", "cuamba_net_2", "cuamba_net_3", (30.0, 50.0))]
    path = ["cuamba_buf_1", "cuamba_buf_2"]
    leaves = [leaf("u_a/clk", "part_a", path + ["cuamba_buf_3"], "cuamba_net_3", (40.0, 50.0))]
    for instance, y in (("u_b", 40.0), ("u_c", 60.0), ("u_d", 45.0)):
        leaves.append(leaf(f"{instance}/clk", f"part_{instance[2:]}", path, "cuamba_net_2",
                           (30.0, y)))
    return trunk(elements, leaves), {f"part_{name}": 1.0 for name in "abcd"}


def test_shared_pin_takes_the_common_part(tmp_path):
    trunk_data, caps = shared_pin_trunk()
    tech = technology(["BUF_R"], ["DLY_R3", "DLY_J"])
    upper = inserted_at(trunk_data, "cuamba_buf_2/A", "DLY_R3")
    here = location_of(upper, "cuamba_buf_3/A")
    both = with_insert(upper, "cuamba_buf_3/A", "cuamba_dly_lower", "DLY_J",
                       toward(here, driver_location(upper, "cuamba_buf_3/A"), 3.0),
                       output_net="cuamba_net_lower")
    shifts = {pin: shift_of(tmp_path, trunk_data, upper, tech, caps, pin)
              for pin in ("u_b/clk", "u_c/clk", "u_d/clk")}
    shifts["u_a/clk"] = shift_of(tmp_path, trunk_data, both, tech, caps, "u_a/clk")
    plan = plan_for(tmp_path, trunk_data, tech, caps, shifts)

    edits = plan.run()

    # the common part goes to the root end of the four leaves' shared path
    assert summaries(edits) == [("insert", "DLY_J", ("cuamba_buf_3/A",)),
                                ("insert", "DLY_R3", ("cuamba_buf_1/A",))]
    assert plan.edit_count == 2
    assert branch_pins(plan.chosen[0][2]) == {"u_a/clk", "u_b/clk", "u_c/clk", "u_d/clk"}
    for pin in shifts:
        assert all(abs(value) <= TOLERANCE_PS for value in residual_of(plan, pin)), pin


# ------------------------------------------------------------------
# A pair's branch and change (R53)
# ------------------------------------------------------------------

def test_pair_branch_is_the_union_of_its_pins(tmp_path):
    from cuamba_cts import eco
    trunk_data, caps = shared_pin_trunk()
    tech = technology(["BUF_R"], ["DLY_R3"])
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_a/clk": (7.0, 3.5)})
    upper = eco.Candidate("delay_cell_added", "cuamba_buf_2/A", "cuamba_buf_2/A", "DLY_R3",
                          delta={("u_a/clk", "func", "slow"): 3.5, ("u_b/clk", "func", "slow"): 3.5})
    lower = eco.Candidate("delay_cell_added", "cuamba_buf_3/A", "cuamba_buf_3/A", "DLY_R3",
                          delta={("u_a/clk", "func", "slow"): 3.5})
    pair = eco.Choice([upper, lower], ["cuamba_buf_2/A", "cuamba_buf_3/A"])

    assert plan.branch(pair) == {"u_a/clk", "u_b/clk", "u_c/clk", "u_d/clk"}
    assert pair.delta[("u_a/clk", "func", "slow")] == 7.0
    # u_b is reached by the higher pin alone, so it gets that pin's change alone
    assert pair.delta[("u_b/clk", "func", "slow")] == 3.5


# ------------------------------------------------------------------
# Every single before any pair (R54)
# ------------------------------------------------------------------
# u_a0's pin loads 5 fF, so DLY_K gives 4.5 ps at cuamba_buf_3/A and 10.5 ps
# at u_a0/clk, and BUF_R2 inserted at cuamba_buf_3/A about their sum.

def test_group_2_single_before_group_1_pair(tmp_path):
    trunk_data, caps = own_buffer_trunk(pin_cap=5.0)
    tech = technology(["BUF_R", "BUF_R2"], ["DLY_K"])
    upper = shift_of(tmp_path, trunk_data, inserted_at(trunk_data, "cuamba_buf_3/A", "DLY_K"),
                     tech, caps, "u_a0/clk")
    lower = shift_of(tmp_path, trunk_data, inserted_at(trunk_data, "u_a0/clk", "DLY_K"),
                     tech, caps, "u_a0/clk")
    need = tuple(a + b for a, b in zip(upper, lower))
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_a0/clk": need})

    edits = plan.run()

    assert summaries(edits) == [("insert", "BUF_R2", ("cuamba_buf_3/A",))]
    assert [entry[0] for entry in plan.chosen] == ["buffer_added"]


# ------------------------------------------------------------------
# Buffer resize (R55)
# ------------------------------------------------------------------

def test_path_of_buffers_alone_is_sped_up_by_a_resize(tmp_path):
    from cuamba_cts import eco
    trunk_data, caps = own_buffer_trunk()
    trunk_data = with_master(trunk_data, "cuamba_buf_3", "BUF_R2")
    tech = technology(["BUF_R", "BUF_R2"], [])
    need = shift_of(tmp_path, trunk_data, with_master(trunk_data, "cuamba_buf_3", "BUF_R"), tech,
                    caps, "u_a0/clk")
    assert need[0] < -TOLERANCE_PS
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_a0/clk": need})

    edits = plan.run()

    assert summaries(edits) == [("resize", "cuamba_buf_3", "BUF_R")]
    assert [entry[0] for entry in plan.chosen] == ["buffer_resized"]
    assert eco.KIND_RANK["buffer_resized"] == eco.KIND_RANK["delay_cell_resized"] == 1


# ------------------------------------------------------------------
# Reason min_delay
# ------------------------------------------------------------------

def test_leaf_that_no_edit_can_take_earlier_gets_min_delay(tmp_path):
    elements = [element("cuamba_buf_1", "BUF_R", "clk_root", "cuamba_net_1", (10.0, 50.0)),
                element("cuamba_buf_2", "BUF_R", "cuamba_net_1", "cuamba_net_2", (20.0, 50.0))]
    path = ["cuamba_buf_1", "cuamba_buf_2"]
    leaves = [leaf("u_a0/clk", "part_a0", path, "cuamba_net_2", (30.0, 50.0)),
              leaf("u_a1/clk", "part_a1", path, "cuamba_net_2", (20.0, 60.0))]
    trunk_data, caps = trunk(elements, leaves), {"part_a0": 1.0, "part_a1": 1.0}
    tech = technology(["BUF_R"], ["DLY_J"])
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_a0/clk": (-8.0, -4.0)})

    assert plan.run() == []
    assert plan.reasons == {("u_a0/clk", "func"): "min_delay"}


# ------------------------------------------------------------------
# Bans after a hold failure (R56)
# ------------------------------------------------------------------

def test_hold_failure_bans_only_edits_reaching_its_path():
    from types import SimpleNamespace

    from cuamba_cts import eco
    before = {("func", "fast"): {"paths": [{"from": "u_a0", "to": "u_b0", "hold_ps": 3.0},
                                           {"from": "u_c0", "to": "u_d0", "hold_ps": 4.0}]}}
    after = {("func", "fast"): {"paths": [{"from": "u_a0", "to": "u_b0", "hold_ps": -1.5},
                                          {"from": "u_c0", "to": "u_d0", "hold_ps": 4.0}]}}
    planner = SimpleNamespace(instances={"u_a0/clk": "u_a0", "u_c0/clk": "u_c0"})
    reaching = ({("insert", "cuamba_buf_2/A", "DLY_J")}, {("u_a0/clk", "func", "fast"): 2.0},
                frozenset({"u_a0/clk"}))
    elsewhere = ({("resize", "cuamba_dly_4", "DLY_K")}, {("u_c0/clk", "func", "fast"): 1.0},
                 frozenset({"u_c0/clk"}))
    group = {"keys": reaching[0] | elsewhere[0], "items": [reaching, elsewhere]}
    state = SimpleNamespace(timings=before)

    analysis, rejection = eco.check_plan_round(SimpleNamespace(config=None), {}, planner, None,
                                               group, state, after)

    assert analysis is None
    assert rejection.reason == "hold_limit"
    assert set(rejection.moves) == reaching[0]


# ------------------------------------------------------------------
# Output and rebuild folders (R61)
# ------------------------------------------------------------------

def eco_args(tmp_path, **folders):
    previous = tmp_path / "old"
    previous.mkdir(exist_ok=True)
    (previous / "final.odb").write_bytes(b"")
    (previous / "final.spef").write_text("*SPEF\n")
    values = {"previous": previous, "rebuild": tmp_path / "rebuild", "output": tmp_path / "eco"}
    values.update(folders)
    return argparse.Namespace(config="drop.toml", database=str(previous / "final.odb"),
                              spef=str(previous / "final.spef"),
                              **{key: str(value) for key, value in values.items()})


@pytest.mark.parametrize("case, obj", [
    ("rebuild_is_previous", "rebuild"),
    ("rebuild_inside_previous", "rebuild"),
    ("output_inside_previous", "output"),
    ("output_holds_rebuild", "output"),
    ("output_exists", "output"),
])
def test_eco_refuses_nested_or_existing_folders(tmp_path, case, obj):
    from cuamba_cts import eco_checks
    from cuamba_cts.errors import InputError
    old = tmp_path / "old"
    folders = {
        "rebuild_is_previous": {"rebuild": old},
        "rebuild_inside_previous": {"rebuild": old / "rebuild"},
        "output_inside_previous": {"output": old / "eco"},
        "output_holds_rebuild": {"rebuild": tmp_path / "eco" / "rebuild"},
        "output_exists": {},
    }[case]
    args = eco_args(tmp_path, **folders)
    if case == "output_exists":
        (tmp_path / "eco").mkdir()
    before = sorted(path.name for path in tmp_path.rglob("*"))

    with pytest.raises(InputError) as raised:
        eco_checks.options(args)

    assert f": {obj}: " in str(raised.value), str(raised.value)
    assert sorted(path.name for path in tmp_path.rglob("*")) == before


def test_eco_accepts_separate_folders(tmp_path):
    from cuamba_cts import eco_checks
    eco_checks.options(eco_args(tmp_path))


# ------------------------------------------------------------------
# The test leg's first cell (R62)
# ------------------------------------------------------------------
# The test leg joins cuamba_net_1 at cuamba_dly_7 and reaches the bypass
# mux through cuamba_dly_8.

def test_leg_first_cell_is_no_edit_pin(tmp_path):
    from cuamba_cts import eco, refine
    elements = dict([
        element("cuamba_buf_1", "BUF_R", "clk_root", "cuamba_net_1", (10.0, 50.0)),
        element("cuamba_buf_2", "BUF_R", "cuamba_net_1", "cuamba_net_2", (20.0, 50.0)),
        element("cuamba_dly_1", "DLY_J", "cuamba_net_2", "cuamba_net_6", (40.0, 40.0)),
        element("cuamba_dly_7", "DLY_J", "cuamba_net_1", "cuamba_net_7", (30.0, 30.0)),
        element("cuamba_dly_8", "DLY_J", "cuamba_net_7", "cuamba_net_8", (40.0, 30.0)),
        element("cuamba_buf_6", "BUF_R", "clk_sched", "cuamba_net_9", (60.0, 30.0)),
    ])
    leaves = [
        leaf("u_a0/clk", "part_a0", ["cuamba_buf_1", "cuamba_buf_2"], "cuamba_net_2",
             (30.0, 50.0)),
        dict(leaf("u_div/CLK", "DFF", ["cuamba_buf_1", "cuamba_buf_2", "cuamba_dly_1"],
                  "cuamba_net_6", (50.0, 40.0), kind="divider"), mode="func"),
        dict(leaf("u_bypass/B1", "AO22", ["cuamba_buf_1", "cuamba_dly_7", "cuamba_dly_8"],
                  "cuamba_net_8", (55.0, 30.0), kind="merge"), mode="test"),
        dict(leaf("u_b0/clk", "part_b0", ["cuamba_buf_6"], "cuamba_net_9", (70.0, 30.0)),
             net="clk_sched", source="clk_sched"),
    ]
    trunk_data = trunk(elements.items(), leaves)
    trunk_data["muxes"] = [{"instance": "u_bypass", "net": "clk_sched",
                            "inputs": {"func": {"pin": "u_div/CLK", "through": []},
                                       "test": {"pin": "u_bypass/B1", "through": []}}}]
    modes = ["func", "test"]
    tables = {master: latency_table(tmp_path, master, {"slow": 200.0, "fast": 100.0})
              for master in ("part_a0", "part_b0")}
    arrivals = {"cuamba_buf_1/A": 0.0, "cuamba_buf_2/A": 10.5, "cuamba_dly_7/A": 10.5,
                "cuamba_dly_8/A": 19.5, "u_bypass/B1": 28.5, "cuamba_dly_1/A": 21.0,
                "u_a0/clk": 21.0, "u_div/CLK": 30.0, "cuamba_buf_6/A": 140.0, "u_b0/clk": 150.5}
    timing = {(mode, corner): {"mode": mode, "corner": corner,
                               "pins": {pin: (value * (1.0 if corner == "slow" else 0.5),
                                              10.0, None) for pin, value in arrivals.items()},
                               "paths": [], "electrical": [],
                               "file": f"timing/eco_0/{mode}_{corner}.json"}
              for mode in modes for corner in CORNERS}
    need = {(pin, mode, corner): 0.0 for pin in ("u_a0/clk", "u_b0/clk")
            for mode in modes for corner in CORNERS}
    need.update({("u_b0/clk", "test", "slow"): -9.0, ("u_b0/clk", "test", "fast"): -4.5})
    analysis = refine.analyze(trunk_data, timing, tables, modes, CORNERS, 15.0)
    plan = eco.Planner(trunk=trunk_data, analysis=analysis, timings=timing, tables=tables,
                       tech=technology(["BUF_R"], ["DLY_J"]), site_map=site_map(), modes=modes,
                       corners=CORNERS, stage="eco", required=need)

    pins, _ = plan.edit_pins("u_b0/clk", "test")

    assert "cuamba_dly_7/A" not in pins and "cuamba_dly_8/A" in pins, pins
    plan.run()
    assert not [line for line in plan.log if "cuamba_dly_7 " in line or
                line.rstrip().endswith("cuamba_dly_7")], "a candidate edits the leg's first cell"
