# ------------------------------------------------------------------
# test_eco_plan.py  Eco plans for shared drivers and corner shifts
# ------------------------------------------------------------------
import pytest

from eco_support import (CORNERS, TOLERANCE_PS, branch_pins, change, element, flat_tables,
                         inserted_at, leaf, middle, plan_for, residual_of, sibling_case,
                         technology, trunk, with_insert, with_location, with_master,
                         with_removal)


def changes_of(delta, pin):
    return tuple(delta[(pin, corner)] for corner in CORNERS)


def within(values, limit=TOLERANCE_PS):
    return all(abs(value) <= limit + 1e-9 for value in values)


# ------------------------------------------------------------------
# Sibling under a shared driver
# ------------------------------------------------------------------
# cuamba_buf_2 (BUF_S, 1 ps/fF at slow) drives the delay cell cuamba_dly_1
# (DLY_L, 0.5 fF input) in front of the new parser u_a0, and the parser
# u_a1 directly. u_c0 hangs off the root buffer on its own branch. Removing
# cuamba_dly_1 puts u_a0's pin, 2 fF or 5 fF, on cuamba_buf_2 in place of
# 0.5 fF, so u_a1 arrives 1.5 ps or 4.5 ps later at slow and half that at
# fast. BUF_Y and DLY_T are fast cells with DLY_L's input load.

def removal_change(folder, trunk_data, tech, caps):
    return change(trunk_data, with_removal(trunk_data, "cuamba_dly_1"), tech,
                  flat_tables(folder, caps))


def test_removal_prediction_moves_the_sibling(tmp_path):
    """The removal's load on the shared driver shows in the sibling's predicted arrival."""
    trunk_data, tech, caps = sibling_case(tmp_path, 2.0)
    delta = removal_change(tmp_path, trunk_data, tech, caps)
    shift = changes_of(delta, "u_a1/clk")
    assert shift == pytest.approx((1.5, 0.75), abs=0.05)
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_a0/clk": changes_of(delta, "u_a0/clk")})

    edits = plan.run()

    assert edits == [{"op": "remove", "instance": "cuamba_dly_1"}]
    assert [(kind, branch_pins(branch)) for kind, _, branch in plan.chosen] == \
        [("delay_cell_removed", {"u_a0/clk"})]
    assert residual_of(plan, "u_a0/clk") == pytest.approx((0.0, 0.0), abs=0.2)
    assert residual_of(plan, "u_a1/clk") == pytest.approx((-shift[0], -shift[1]), abs=0.2)
    assert residual_of(plan, "u_c0/clk") == pytest.approx((0.0, 0.0), abs=0.2)


@pytest.mark.parametrize("sibling, taken", [((0.0, 0.0), False), ((8.0, 4.0), True)],
                         ids=["sibling_in_place", "sibling_needs_later"])
def test_removal_refused_when_the_sibling_moves_too_far(tmp_path, sibling, taken):
    """A 4.5 ps shift of an unchanged sibling refuses the removal.

    A sibling that needs 8 ps later anyway ends 3.5 ps off, which is more
    than the tolerance but less than its own required change, so the
    removal passes there.
    """
    trunk_data, tech, caps = sibling_case(tmp_path, 5.0)
    delta = removal_change(tmp_path, trunk_data, tech, caps)
    assert changes_of(delta, "u_a1/clk") == pytest.approx((4.5, 2.25), abs=0.05)
    plan = plan_for(tmp_path, trunk_data, tech, caps,
                    {"u_a0/clk": changes_of(delta, "u_a0/clk"), "u_a1/clk": sibling})

    edits = plan.run()

    removed = {"op": "remove", "instance": "cuamba_dly_1"}
    if taken:
        assert plan.chosen and plan.chosen[0][0] == "delay_cell_removed"
        assert plan.chosen[0][1] == [removed]
    else:
        assert edits == []
        assert plan.reasons.get(("u_a0/clk", "func")) == "corner_ratio"


@pytest.mark.parametrize("master, kind", [("BUF_Y", "swapped"), ("DLY_T", "delay_cell_resized")])
def test_similar_input_load_preferred_to_removal(tmp_path, master, kind):
    """A swap or resize to a cell of DLY_L's input load beats the removal, though the removal fits better."""
    buffers = ("BUF_S", "BUF_Y") if master == "BUF_Y" else ("BUF_S",)
    delay_cells = ("DLY_L", "DLY_M", "DLY_T") if master == "DLY_T" else ("DLY_L", "DLY_M")
    trunk_data, tech, caps = sibling_case(tmp_path, 2.0, buffers, delay_cells)
    removal = changes_of(removal_change(tmp_path, trunk_data, tech, caps), "u_a0/clk")
    similar = changes_of(change(trunk_data, with_master(trunk_data, "cuamba_dly_1", master),
                                tech, flat_tables(tmp_path, caps)), "u_a0/clk")
    aim = (removal[0] + 0.6, removal[1] + 0.3)
    assert within((aim[0] - removal[0], aim[1] - removal[1]))
    assert within((aim[0] - similar[0], aim[1] - similar[1]))
    assert abs(aim[0] - similar[0]) > abs(aim[0] - removal[0])
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_a0/clk": aim})

    edits = plan.run()

    assert edits == [{"op": "resize", "instance": "cuamba_dly_1", "master": master}]
    assert [entry[0] for entry in plan.chosen] == [kind]
    assert residual_of(plan, "u_a1/clk") == pytest.approx((0.0, 0.0), abs=0.2)


# ------------------------------------------------------------------
# Shift of opposite sign at the two corners
# ------------------------------------------------------------------
# Every stand-in cell is exactly twice as slow at the slow corner as at
# the fast one, and wire delay is the same at both, so for any edit the
# slow change less twice the fast change is the change of wire delay
# alone. cuamba_buf_3 is a detour stage 20 um off the line from
# cuamba_buf_2 to u_b0 and drives 540 um of wire to it. A buffer at the
# middle of that wire saves 13.8 ps of wire delay, which gives u_b0 +6.5 ps
# at slow and -3.7 ps at fast. Detours and delay cells, alone or in pairs,
# change the wire delay by at most 3.2 ps this way, so a detour of the
# ideal ratio of 1 cannot be what meets the shift and no pair of group 1
# candidates comes within 4.9 ps of it. In the second variant the buffer
# already stands at the middle and the shift is the one that removes it.

LONG_WIRE = {"r_ohm_per_um": 1.0, "c_ff_per_um": 0.2, "target_slew_ps": 80.0}
LINE_Y = 100.0


def long_wire_case(folder, middle_buffer, offset=20.0, length=500.0, second="BUF_B",
                   buffers=("BUF_B",)):
    tech = technology(list(buffers), ["DLY_B"], **LONG_WIRE)
    caps = {"part_b": 2.0, "part_c": 2.0}
    stage = (60.0, LINE_Y + offset)
    pin = (60.0 + length, LINE_Y)
    elements = [
        element("cuamba_buf_1", "BUF_B", "clk_root", "cuamba_net_1", (10.0, LINE_Y)),
        element("cuamba_buf_2", second, "cuamba_net_1", "cuamba_net_2", (20.0, LINE_Y)),
        element("cuamba_buf_3", "BUF_B", "cuamba_net_2", "cuamba_net_3", stage, detour_um=2.0 * offset),
        element("cuamba_buf_4", "BUF_B", "cuamba_net_1", "cuamba_net_4", (20.0, LINE_Y - 10.0)),
    ]
    path = ["cuamba_buf_1", "cuamba_buf_2", "cuamba_buf_3"]
    net = "cuamba_net_3"
    if middle_buffer:
        elements.append(element("cuamba_buf_5", "BUF_B", "cuamba_net_3", "cuamba_net_5",
                                middle(stage, pin)))
        path.append("cuamba_buf_5")
        net = "cuamba_net_5"
    leaves = [leaf("u_b0/clk", "part_b", path, net, pin),
              leaf("u_c0/clk", "part_c", ["cuamba_buf_1", "cuamba_buf_4"], "cuamba_net_4",
                   (30.0, LINE_Y - 10.0))]
    return trunk(elements, leaves), tech, caps


def test_buffer_stage_added_for_opposite_corner_shift(tmp_path):
    trunk_data, tech, caps = long_wire_case(tmp_path, middle_buffer=False)
    stage = trunk_data["elements"]["cuamba_buf_3"]["location"]
    pin = trunk_data["leaves"][0]["location"]
    added = with_insert(trunk_data, "u_b0/clk", "cuamba_buf_5", "BUF_B", middle(stage, pin))
    shift = changes_of(change(trunk_data, added, tech, flat_tables(tmp_path, caps)), "u_b0/clk")
    assert shift[0] > 5.0 and shift[1] < -3.0
    assert shift[0] - 2.0 * shift[1] > 13.0
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_b0/clk": shift})

    edits = plan.run()

    assert [entry[0] for entry in plan.chosen] == ["buffer_added"]
    assert len(edits) == 1
    edit = edits[0]
    assert (edit["op"], edit["master"], edit["net"], edit["loads"]) == \
        ("insert", "BUF_B", "cuamba_net_3", ["u_b0/clk"])
    # next numbers above the trunk's highest
    assert (edit["name"], edit["output_net"]) == ("cuamba_buf_5", "cuamba_net_5")
    wanted = middle(stage, pin)
    assert abs(edit["location"][0] - wanted[0]) <= 2.0 and abs(edit["location"][1] - wanted[1]) <= 2.0
    assert within(residual_of(plan, "u_b0/clk"))
    assert within(residual_of(plan, "u_c0/clk"))
    assert edits == [item for entry in plan.chosen for item in entry[1]]


def test_buffer_stage_removed_for_opposite_corner_shift(tmp_path):
    trunk_data, tech, caps = long_wire_case(tmp_path, middle_buffer=True)
    shift = changes_of(change(trunk_data, with_removal(trunk_data, "cuamba_buf_5"), tech,
                              flat_tables(tmp_path, caps)), "u_b0/clk")
    assert shift[0] < -5.0 and shift[1] > 3.0
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_b0/clk": shift})

    edits = plan.run()

    assert [entry[0] for entry in plan.chosen] == ["buffer_removed"]
    assert edits == [{"op": "remove", "instance": "cuamba_buf_5"}]
    assert within(residual_of(plan, "u_b0/clk"))


# ------------------------------------------------------------------
# Detour with its driving stage
# ------------------------------------------------------------------
# Here the detour stage stands 40 um off a 300 um line and cuamba_buf_2 is
# the weak BUF_W (0.6 ps/fF at slow). Moving cuamba_buf_3 onto the line
# takes 8 fF of wire off each of the two stages, and u_b0 arrives 10.0 ps
# earlier at slow and 6.6 ps at fast, a ratio of 1.5. Its wire alone
# accounts for 3.2 ps at both corners, so a detour judged by its wire,
# or by its own stage without the driver, misses the shift by more than
# the tolerance.

def test_detour_judged_with_its_driving_stage(tmp_path):
    trunk_data, tech, caps = long_wire_case(tmp_path, middle_buffer=False, offset=40.0,
                                              length=300.0, second="BUF_W",
                                              buffers=("BUF_B", "BUF_W"))
    moved = with_location(trunk_data, "cuamba_buf_3", (60.0, LINE_Y))
    shift = changes_of(change(trunk_data, moved, tech, flat_tables(tmp_path, caps)), "u_b0/clk")
    wire = 2.0 * shift[1] - shift[0]
    assert shift[0] / shift[1] > 1.4
    assert abs(shift[0] - wire) > 2.0 * TOLERANCE_PS
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_b0/clk": shift})

    edits = plan.run()

    assert [entry[0] for entry in plan.chosen] == ["detour_shortened"]
    assert len(edits) == 1
    edit = edits[0]
    assert (edit["op"], edit["instance"]) == ("move", "cuamba_buf_3")
    assert edit["detour_um"] < 0.0
    assert abs(edit["location"][0] - 60.0) <= 1.5 and abs(edit["location"][1] - LINE_Y) <= 1.5
    assert within(residual_of(plan, "u_b0/clk"))


def test_delay_cell_added_where_it_fits(tmp_path):
    """A later shift at both corners takes a delay cell at the root end of the leaf's own path."""
    trunk_data, tech, caps = long_wire_case(tmp_path, middle_buffer=False)
    shift = changes_of(change(trunk_data, inserted_at(trunk_data, "cuamba_buf_2/A", "DLY_B"),
                              tech, flat_tables(tmp_path, caps)), "u_b0/clk")
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_b0/clk": shift})

    edits = plan.run()

    assert [entry[0] for entry in plan.chosen] == ["delay_cell_added"]
    edit = edits[0]
    assert (edit["op"], edit["master"], edit["loads"], edit["net"]) == \
        ("insert", "DLY_B", ["cuamba_buf_2/A"], "cuamba_net_1")
    assert (edit["name"], edit["output_net"]) == ("cuamba_dly_1", "cuamba_net_5")
    assert within(residual_of(plan, "u_b0/clk"))
