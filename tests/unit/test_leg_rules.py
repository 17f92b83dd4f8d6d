# ------------------------------------------------------------------
# test_leg_rules.py  Mode legs of the refine planner
# ------------------------------------------------------------------
import copy

import pytest

from cuamba_cts import refine

MODES = ["func", "test"]
CORNERS = ["slow", "fast"]
NOISE = refine.ARRIVAL_NOISE_PS


# ------------------------------------------------------------------
# Synthetic trunk
# ------------------------------------------------------------------

def element(name, master, net_in, net_out):
    kind = "delay_cell" if "_dly_" in name else "buffer"
    return {"master": master, "kind": kind, "net_in": net_in, "net_out": net_out,
            "input": f"{name}/A", "output": f"{name}/Y", "location": [0.0, 0.0],
            "detour_um": 0.0, "branch": ""}


def leaf(pin, kind, master, path, trunk_net, mode="", source=None):
    record = {"pin": pin, "instance": pin.rsplit("/", 1)[0], "master": master, "kind": kind,
              "mode": mode, "net": "clk_root", "path": list(path), "trunk_net": trunk_net,
              "location": [0.0, 0.0], "clocks": {"func": "clk", "test": "test_clk"}}
    if source:
        record["source"] = source
        record["net"] = source
    return record


def trunk_dict():
    """Root buffer, a shared trunk to two partitions and a register, the
    divider's leg, and a test leg to the merge mux, behind which one
    partition is clocked.

    cuamba_net_1 is where the test leg joins the trunk, and cuamba_net_2
    where the divider's leg does.
    """
    elements = {
        "cuamba_buf_1": element("cuamba_buf_1", "BUFx4", "clk_root", "cuamba_net_1"),
        "cuamba_buf_2": element("cuamba_buf_2", "BUFx6f", "cuamba_net_1", "cuamba_net_2"),
        "cuamba_buf_3": element("cuamba_buf_3", "BUFx4", "cuamba_net_2", "cuamba_net_3"),
        "cuamba_buf_4": element("cuamba_buf_4", "BUFx4", "cuamba_net_2", "cuamba_net_4"),
        "cuamba_buf_5": element("cuamba_buf_5", "BUFx12f", "cuamba_net_2", "cuamba_net_5"),
        "cuamba_dly_1": element("cuamba_dly_1", "HB3", "cuamba_net_5", "cuamba_net_6"),
        "cuamba_dly_2": element("cuamba_dly_2", "HB3", "cuamba_net_1", "cuamba_net_7"),
        "cuamba_dly_3": element("cuamba_dly_3", "HB4", "cuamba_net_7", "cuamba_net_8"),
        "cuamba_buf_6": element("cuamba_buf_6", "BUFx6f", "clk_sched", "cuamba_net_9"),
    }
    shared = ["cuamba_buf_1", "cuamba_buf_2"]
    leaves = [
        leaf("u_a0/clk", "partition", "part_a", shared + ["cuamba_buf_3"], "cuamba_net_3"),
        leaf("u_a1/clk", "partition", "part_a", shared + ["cuamba_buf_4"], "cuamba_net_4"),
        leaf("u_sync/CLK", "register", "DFF", shared + ["cuamba_buf_3"], "cuamba_net_3"),
        leaf("u_div/CLK", "divider", "DFF", shared + ["cuamba_buf_5", "cuamba_dly_1"],
             "cuamba_net_6", mode="func"),
        leaf("u_bypass/B1", "merge", "AO22", ["cuamba_buf_1", "cuamba_dly_2", "cuamba_dly_3"],
             "cuamba_net_8", mode="test"),
        leaf("u_b0/clk", "partition", "part_b", ["cuamba_buf_6"], "cuamba_net_9",
             source="clk_sched"),
    ]
    muxes = [{"instance": "u_bypass", "net": "clk_sched",
              "inputs": {"func": {"pin": "u_div/CLK", "through": []},
                         "test": {"pin": "u_bypass/B1", "through": []}}}]
    return {"format": "cuamba-trunk/1", "elements": elements, "leaves": leaves,
            "muxes": muxes, "root_net": "clk_root", "nets": [], "warnings": []}


def trunk_without_leg_cells():
    """The same trunk with the mux's test input on the net where the leg joins."""
    trunk = trunk_dict()
    del trunk["elements"]["cuamba_dly_2"], trunk["elements"]["cuamba_dly_3"]
    for record in trunk["leaves"]:
        if record["pin"] == "u_bypass/B1":
            record["path"] = ["cuamba_buf_1"]
            record["trunk_net"] = "cuamba_net_1"
    return trunk


def planner(trunk):
    return refine.Planner(trunk, refine.Analysis(bound=12.0), {}, {}, None, None,
                          MODES, CORNERS, "place")


# ------------------------------------------------------------------
# Paths and nets
# ------------------------------------------------------------------

def test_leaf_paths_follow_each_mode_through_the_mux():
    paths = refine.leaf_paths(trunk_dict(), MODES)
    assert paths[("u_b0/clk", "func")] == [
        "cuamba_buf_1/A", "cuamba_buf_2/A", "cuamba_buf_5/A", "cuamba_dly_1/A", "u_div/CLK",
        "cuamba_buf_6/A", "u_b0/clk"]
    assert paths[("u_b0/clk", "test")] == [
        "cuamba_buf_1/A", "cuamba_dly_2/A", "cuamba_dly_3/A", "u_bypass/B1",
        "cuamba_buf_6/A", "u_b0/clk"]
    assert paths[("u_a0/clk", "func")] == paths[("u_a0/clk", "test")]
    assert not {pin for pin, _ in paths} & {"u_div/CLK", "u_bypass/B1"}


@pytest.mark.parametrize("point, net", [
    ("cuamba_buf_1/A", "clk_root"),
    ("cuamba_dly_2/A", "cuamba_net_1"),
    ("cuamba_dly_3/A", "cuamba_net_7"),
    ("cuamba_buf_6/A", "clk_sched"),
    ("u_a0/clk", "cuamba_net_3"),
    ("u_bypass/B1", "cuamba_net_8"),
    ("u_div/CLK", "cuamba_net_6"),
])
def test_net_at_path_pin(point, net):
    assert planner(trunk_dict()).net_at(point) == net


@pytest.mark.parametrize("point", ["cuamba_dly_2/Y", "u_bypass/Y", "u_div/QN", "cuamba_buf_9/A"])
def test_net_at_pin_off_the_paths(point):
    assert planner(trunk_dict()).net_at(point) is None


# ------------------------------------------------------------------
# Allowed pins
# ------------------------------------------------------------------

@pytest.mark.parametrize("mode", MODES)
def test_allowed_pins_of_leaf_without_own_leg(mode):
    rules = planner(trunk_dict())
    assert not rules.has_own_leg("u_a0/clk")
    assert rules.allowed_pins("u_a0/clk", mode) == (["cuamba_buf_3/A", "u_a0/clk"], None)


def test_allowed_pins_of_test_leg_leave_the_joining_net():
    rules = planner(trunk_dict())
    assert rules.has_own_leg("u_b0/clk")
    allowed, reason = rules.allowed_pins("u_b0/clk", "test")
    assert reason is None
    assert allowed == ["cuamba_dly_3/A", "u_bypass/B1"]
    # first leg cell loads the functional net, and the pins behind the mux serve both modes
    assert not {"cuamba_dly_2/A", "cuamba_buf_6/A", "u_b0/clk"} & set(allowed)


def test_allowed_pins_of_divider_leg_keep_the_joining_net():
    rules = planner(trunk_dict())
    assert rules.net_at("cuamba_buf_5/A") == "cuamba_net_2"
    assert "cuamba_net_2" in rules.nets_of_other_modes("func")
    allowed, reason = rules.allowed_pins("u_b0/clk", "func")
    assert (allowed, reason) == (["cuamba_buf_5/A", "cuamba_dly_1/A", "u_div/CLK"], None)
    # the test leg's first cell, on a net that functional leaves use, stays out
    allowed, reason = rules.allowed_pins("u_b0/clk", "test")
    assert rules.net_at("cuamba_dly_2/A") in rules.nets_of_other_modes("test")
    assert (allowed, reason) == (["cuamba_dly_3/A", "u_bypass/B1"], None)


def test_allowed_pins_of_leg_without_own_net():
    rules = planner(trunk_without_leg_cells())
    assert rules.has_own_leg("u_b0/clk")
    allowed, reason = rules.allowed_pins("u_b0/clk", "test")
    assert allowed == []
    assert reason in refine.REASONS


def test_allowed_pins_follow_an_inserted_leg_cell():
    trunk = trunk_dict()
    trunk["elements"]["cuamba_dly_4"] = element("cuamba_dly_4", "HB1", "cuamba_net_8",
                                                "cuamba_net_10")
    for record in trunk["leaves"]:
        if record["pin"] == "u_bypass/B1":
            record["path"].append("cuamba_dly_4")
            record["trunk_net"] = "cuamba_net_10"
    allowed, _ = planner(trunk).allowed_pins("u_b0/clk", "test")
    assert allowed == ["cuamba_dly_3/A", "cuamba_dly_4/A", "u_bypass/B1"]


# ------------------------------------------------------------------
# Arrivals moved by a round
# ------------------------------------------------------------------

class Table:
    """Latency that grows by half a ps per ps of pin slew."""

    def lookup(self, corner, slew):
        return {"slow": 200.0, "fast": 100.0}[corner] + 0.5 * slew, False


TABLES = {"part_a": Table(), "part_b": Table()}
PIN_ARRIVAL = {"u_a0/clk": 300.0, "u_a1/clk": 302.0, "u_sync/CLK": 500.0, "u_b0/clk": 280.0}


def timing(changes=None):
    """Timing per mode and corner, with changes {(mode, corner, pin): (arrival, slew)} added."""
    changes = changes or {}
    timings = {}
    for mode in MODES:
        for corner in CORNERS:
            pins = {}
            for pin, arrival in PIN_ARRIVAL.items():
                more_arrival, more_slew = changes.get((mode, corner, pin), (0.0, 0.0))
                pins[pin] = (arrival + more_arrival, 20.0 + more_slew, None)
            timings[(mode, corner)] = {"mode": mode, "corner": corner, "pins": pins,
                                       "paths": [], "electrical": [], "file": f"{mode}_{corner}"}
    return timings


def analysis(changes=None):
    return refine.analyze(trunk_dict(), timing(changes), TABLES, MODES, CORNERS, 12.0)


def every_leaf(mode, value):
    return {(mode, corner, pin): value for corner in CORNERS for pin in PIN_ARRIVAL}


def test_arrival_is_pin_arrival_plus_latency():
    rows = {row.leaf["pin"]: row for row in analysis().rows[("func", "slow")]}
    assert rows["u_a0/clk"].arrival == 300.0 + 210.0
    assert rows["u_sync/CLK"].arrival == 500.0


def keys(moved):
    return [(mode, corner, pin) for mode, corner, pin, _, _ in moved]


@pytest.mark.parametrize("shift", [0.0, 0.5 * NOISE, -0.9 * NOISE, NOISE])
def test_arrivals_moved_within_noise(shift):
    after = analysis(every_leaf("func", (shift, 0.0)))
    assert refine.arrivals_moved(analysis(), after, "test") == []


@pytest.mark.parametrize("shift", [NOISE + 0.05, -1.5 * NOISE, 4.0 * NOISE])
def test_arrivals_moved_beyond_noise(shift):
    after = analysis({("func", "slow", "u_a1/clk"): (shift, 0.0)})
    moved = refine.arrivals_moved(analysis(), after, "test")
    assert keys(moved) == [("func", "slow", "u_a1/clk")]
    assert moved[0][3:] == pytest.approx((302.0 + 210.0, 302.0 + 210.0 + shift))


def test_arrivals_moved_counts_register_leaves():
    after = analysis({("func", "fast", "u_sync/CLK"): (2.0 * NOISE, 0.0)})
    moved = refine.arrivals_moved(analysis(), after, "test")
    assert keys(moved) == [("func", "fast", "u_sync/CLK")]
    assert moved[0][3:] == pytest.approx((500.0, 500.0 + 2.0 * NOISE))


def test_arrivals_moved_counts_latency_from_slew():
    # more slew at the pin adds half as much latency, with the pin arrival unchanged
    after = analysis({("func", "slow", "u_b0/clk"): (0.0, 4.0 * NOISE)})
    moved = refine.arrivals_moved(analysis(), after, "test")
    assert keys(moved) == [("func", "slow", "u_b0/clk")]
    assert moved[0][3:] == pytest.approx((280.0 + 210.0, 280.0 + 210.0 + 2.0 * NOISE))


def test_arrivals_moved_leaf_missing_after_round():
    after = analysis()
    after.rows[("func", "fast")] = [row for row in after.rows[("func", "fast")]
                                    if row.leaf["pin"] != "u_a0/clk"]
    assert refine.arrivals_moved(analysis(), after, "test") == [
        ("func", "fast", "u_a0/clk", 300.0 + 110.0, None)]


def test_arrivals_moved_mode_missing_after_round():
    after = analysis()
    del after.rows[("func", "slow")]
    moved = refine.arrivals_moved(analysis(), after, "test")
    assert set(keys(moved)) == {("func", "slow", pin) for pin in PIN_ARRIVAL}
    assert {new for *_, new in moved} == {None}


def test_arrivals_moved_ignores_the_leg_mode():
    changes = every_leaf("test", (10.0 * NOISE, 0.0))
    before, after = analysis(), analysis(changes)
    assert refine.arrivals_moved(before, after, "test") == []
    assert set(keys(refine.arrivals_moved(before, after, "func"))) == set(changes)


def test_arrivals_moved_leaves_its_inputs_alone():
    before, after = analysis(), analysis(every_leaf("func", (3.0 * NOISE, 0.0)))
    rows_before, rows_after = copy.deepcopy(before.rows), copy.deepcopy(after.rows)
    refine.arrivals_moved(before, after, "test")
    assert before.rows == rows_before and after.rows == rows_after
