# ------------------------------------------------------------------
# test_eco_partial.py  Partial matches at shared pins and pair changes
# ------------------------------------------------------------------
import pytest

from eco_support import (TOLERANCE_PS, branch_pins, element, leaf, plan_for, residual_of,
                         shift_of, technology, trunk, with_master, with_removal)


def within(values, limit=TOLERANCE_PS):
    return all(abs(value) <= limit + 1e-9 for value in values)


# ------------------------------------------------------------------
# R52: a shared pin takes the common part
# ------------------------------------------------------------------
# cuamba_dly_1 (BUF_R2 used as a delay cell, 14.5 ps + 0.5 ps/fF at slow)
# drives cuamba_dly_2 (DLY_J, 9 ps flat) in front of u_a, and u_b, u_c and
# u_d directly, 4 fF in all. Resizing it to BUF_R (10 ps + 0.5 ps/fF)
# takes 4.5 ps off all four at slow and 2.25 ps at fast, and removing the
# DLY_J takes 9 ps and 4.5 ps off u_a alone. Every input loads 1 fF, so
# neither edit changes a load. u_e on the root buffer's other branch needs
# nothing. The root buffer is BUF_S, so a swap of cuamba_dly_1 to it
# (24 ps) and its removal (three more fF on the root) both fail.

def shared_cell_trunk(root, first, second, a_location, siblings):
    """cuamba_dly_1 on the root buffer's net, driving cuamba_dly_2 in front of u_a and the siblings.

    siblings are {pin: location} on cuamba_net_2, and u_e hangs off the
    root buffer through a buffer of its own.
    """
    elements = [element("cuamba_buf_1", root, "clk_root", "cuamba_net_1", (10.0, 50.0)),
                element("cuamba_buf_2", root, "cuamba_net_1", "cuamba_net_4", (10.0, 30.0)),
                element("cuamba_dly_1", first, "cuamba_net_1", "cuamba_net_2", (20.0, 50.0)),
                element("cuamba_dly_2", second, "cuamba_net_2", "cuamba_net_3", (30.0, 50.0))]
    shared = ["cuamba_buf_1", "cuamba_dly_1"]
    leaves = [leaf("u_a/clk", "part_a", shared + ["cuamba_dly_2"], "cuamba_net_3", a_location)]
    leaves += [leaf(pin, f"part_{pin[2]}", shared, "cuamba_net_2", where)
               for pin, where in siblings.items()]
    leaves.append(leaf("u_e/clk", "part_e", ["cuamba_buf_1", "cuamba_buf_2"], "cuamba_net_4",
                       (20.0, 30.0)))
    caps = {record["master"]: 1.0 for record in leaves}
    return trunk(elements, leaves), caps


def shared_pin_trunk():
    tech = technology(["BUF_S"], ["BUF_R2", "BUF_R", "DLY_J"])
    trunk_data, caps = shared_cell_trunk(
        "BUF_S", "BUF_R2", "DLY_J", (30.0, 50.0),
        {"u_b/clk": (20.0, 60.0), "u_c/clk": (20.0, 40.0), "u_d/clk": (25.0, 55.0)})
    return trunk_data, tech, caps


def test_r52_shared_pin_takes_the_common_part(tmp_path):
    """u_a needs -13.5 ps and u_b to u_d -4.5 ps at slow: two edits, not four.

    u_a has the largest change and goes first. At cuamba_dly_1/A, its root
    end pin, the resize to BUF_R leaves u_a 9 ps off, nearer than before,
    and matches u_b, u_c and u_d, so it passes and is taken there. u_a is
    taken again at once with -9 ps and -4.5 ps, which the removal of its
    DLY_J meets.
    """
    trunk_data, tech, caps = shared_pin_trunk()
    resize = {pin: shift_of(tmp_path, trunk_data, with_master(trunk_data, "cuamba_dly_1", "BUF_R"),
                            tech, caps, pin) for pin in ("u_a/clk", "u_b/clk", "u_e/clk")}
    removal = shift_of(tmp_path, trunk_data, with_removal(trunk_data, "cuamba_dly_2"), tech, caps,
                       "u_a/clk")
    assert resize["u_a/clk"] == pytest.approx((-4.5, -2.25), abs=0.01)
    assert resize["u_b/clk"] == pytest.approx((-4.5, -2.25), abs=0.01)
    assert resize["u_e/clk"] == pytest.approx((0.0, 0.0), abs=0.01)
    assert removal == pytest.approx((-9.0, -4.5), abs=0.05)
    plan = plan_for(tmp_path, trunk_data, tech, caps,
                    {"u_a/clk": (-13.5, -6.75), "u_b/clk": (-4.5, -2.25),
                     "u_c/clk": (-4.5, -2.25), "u_d/clk": (-4.5, -2.25)})

    edits = plan.run()

    assert edits == [{"op": "resize", "instance": "cuamba_dly_1", "master": "BUF_R"},
                     {"op": "remove", "instance": "cuamba_dly_2"}]
    assert [(kind, branch_pins(branch)) for kind, _, branch in plan.chosen] == [
        ("delay_cell_resized", {"u_a/clk", "u_b/clk", "u_c/clk", "u_d/clk"}),
        ("delay_cell_removed", {"u_a/clk"})]
    assert plan.reasons == {}
    for pin in ("u_a/clk", "u_b/clk", "u_c/clk", "u_d/clk", "u_e/clk"):
        assert within(residual_of(plan, pin)), pin


# ------------------------------------------------------------------
# R53: a pair's change at each leaf
# ------------------------------------------------------------------
# The root buffer BUF_FLAT and the DLY_J at p1 (cuamba_dly_1) have a delay
# that does not change with load. p1 drives cuamba_dly_2 (p2, DLY_S1, 21 ps
# + 0.5 ps/fF) in front of u_a, and u_b directly. u_a and u_b both need
# -15.5 ps at slow and -7.75 ps at fast. Removing the DLY_J at p1 gives
# -9 ps and -4.5 ps at both, and resizing p2 to BUF_R2 (14.5 ps + 0.5
# ps/fF) -6.5 ps and -3.25 ps at u_a alone. No single edit at p1 or p2
# ends either leaf within the tolerance, and that pair is the only one
# that does. u_e needs -1.5 ps, so the mode starts 14 ps apart, within
# the bound.

def pair_trunk():
    tech = technology(["BUF_FLAT"], ["DLY_J", "DLY_S1", "BUF_R2"])
    trunk_data, caps = shared_cell_trunk("BUF_FLAT", "DLY_J", "DLY_S1", (40.0, 50.0),
                                         {"u_b/clk": (20.0, 60.0)})
    return trunk_data, tech, caps


def test_r53_pair_change_is_summed_per_leaf(tmp_path):
    """u_b lies below p1 alone, so the pair gives it p1's change and it keeps -6.5 ps and -3.25 ps.

    u_a gets both changes, -15.5 ps and -7.75 ps, and is matched. u_b ends
    further from its aim than the tolerance and is left unmatched, with a
    reason, since p1 has taken its edit and u_b's own pin offers only
    insertions.
    """
    trunk_data, tech, caps = pair_trunk()
    removal = {pin: shift_of(tmp_path, trunk_data, with_removal(trunk_data, "cuamba_dly_1"),
                             tech, caps, pin) for pin in ("u_a/clk", "u_b/clk", "u_e/clk")}
    resize = {pin: shift_of(tmp_path, trunk_data,
                            with_master(trunk_data, "cuamba_dly_2", "BUF_R2"), tech, caps, pin)
              for pin in ("u_a/clk", "u_b/clk")}
    assert removal["u_a/clk"] == pytest.approx((-9.0, -4.5), abs=0.05)
    assert removal["u_b/clk"] == pytest.approx((-9.0, -4.5), abs=0.05)
    assert removal["u_e/clk"] == pytest.approx((0.0, 0.0), abs=0.01)
    assert resize["u_a/clk"] == pytest.approx((-6.5, -3.25), abs=0.01)
    assert resize["u_b/clk"] == pytest.approx((0.0, 0.0), abs=0.01)
    need = (-15.5, -7.75)
    plan = plan_for(tmp_path, trunk_data, tech, caps,
                    {"u_a/clk": need, "u_b/clk": need, "u_e/clk": (-1.5, -0.75)})

    edits = plan.run()

    assert sorted(edit["op"] for edit in edits) == ["remove", "resize"]
    assert {"op": "remove", "instance": "cuamba_dly_1"} in edits
    assert {"op": "resize", "instance": "cuamba_dly_2", "master": "BUF_R2"} in edits
    assert len(plan.chosen) == 1
    kind, chosen_edits, branch = plan.chosen[0]
    assert branch_pins(branch) == {"u_a/clk", "u_b/clk"}
    assert len(chosen_edits) == 2
    assert within(residual_of(plan, "u_a/clk"))
    assert residual_of(plan, "u_b/clk") == pytest.approx((-6.5, -3.25), abs=0.1)
    assert ("u_b/clk", "func") in plan.reasons
    assert ("u_a/clk", "func") not in plan.reasons
