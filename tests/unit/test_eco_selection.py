# ------------------------------------------------------------------
# test_eco_selection.py  Order, acceptance and tie-breaks of the eco plan
# ------------------------------------------------------------------
import pytest

from eco_support import (CORNERS, TOLERANCE_PS, branch_pins, driver_location, edit_summary,
                         element, inserted_at, latency_table, leaf, location_of, middle, plan_for,
                         residual_of, shift_of, sibling_case, site_map, technology, trunk,
                         with_insert, with_master, with_removal)

# Unless a case says otherwise, every stand-in cell and partition pin here
# loads its driver with 1 fF, so an edit moves no leaf but those behind it,
# and wire is short enough to add at most about 0.01 ps.


def summaries(edits):
    return sorted(edit_summary(edit) for edit in edits)


def kinds(plan):
    return [entry[0] for entry in plan.chosen]


# ------------------------------------------------------------------
# Trunks
# ------------------------------------------------------------------

def leaf_pin_trunk(buffer="BUF_R"):
    """Three partitions on the net of one buffer, so a changed leaf's only edit pin is its own."""
    elements = [element("cuamba_buf_1", buffer, "clk_root", "cuamba_net_1", (10.0, 50.0)),
                element("cuamba_buf_2", buffer, "cuamba_net_1", "cuamba_net_2", (20.0, 50.0))]
    path = ["cuamba_buf_1", "cuamba_buf_2"]
    leaves = [leaf("u_a0/clk", "part_a0", path, "cuamba_net_2", (30.0, 50.0)),
              leaf("u_a1/clk", "part_a1", path, "cuamba_net_2", (20.0, 60.0)),
              leaf("u_c0/clk", "part_c0", path, "cuamba_net_2", (20.0, 40.0))]
    return trunk(elements, leaves), {"part_a0": 1.0, "part_a1": 1.0, "part_c0": 1.0}


def own_buffer_trunk(pin_cap=1.0):
    """u_a0 behind a buffer of its own, under the buffer that it shares with u_a1."""
    elements = [element("cuamba_buf_1", "BUF_R", "clk_root", "cuamba_net_1", (10.0, 50.0)),
                element("cuamba_buf_2", "BUF_R", "cuamba_net_1", "cuamba_net_2", (20.0, 50.0)),
                element("cuamba_buf_3", "BUF_R", "cuamba_net_2", "cuamba_net_3", (30.0, 50.0))]
    leaves = [leaf("u_a0/clk", "part_a0", ["cuamba_buf_1", "cuamba_buf_2", "cuamba_buf_3"],
                   "cuamba_net_3", (40.0, 50.0)),
              leaf("u_a1/clk", "part_a1", ["cuamba_buf_1", "cuamba_buf_2"], "cuamba_net_2",
                   (20.0, 60.0))]
    return trunk(elements, leaves), {"part_a0": pin_cap, "part_a1": 1.0}


def shared_pair_trunk():
    """u_a0 and u_a1 alone on one buffer, and u_c0 on another."""
    elements = [element("cuamba_buf_1", "BUF_R", "clk_root", "cuamba_net_1", (10.0, 50.0)),
                element("cuamba_buf_2", "BUF_R", "cuamba_net_1", "cuamba_net_2", (20.0, 50.0)),
                element("cuamba_buf_3", "BUF_R", "cuamba_net_1", "cuamba_net_3", (20.0, 40.0))]
    path = ["cuamba_buf_1", "cuamba_buf_2"]
    leaves = [leaf("u_a0/clk", "part_a0", path, "cuamba_net_2", (30.0, 50.0)),
              leaf("u_a1/clk", "part_a1", path, "cuamba_net_2", (20.0, 60.0)),
              leaf("u_c0/clk", "part_c0", ["cuamba_buf_1", "cuamba_buf_3"], "cuamba_net_3",
                   (30.0, 40.0))]
    return trunk(elements, leaves), {"part_a0": 1.0, "part_a1": 1.0, "part_c0": 1.0}


def branches_trunk():
    """Three partitions, each behind a buffer of its own."""
    elements = [element("cuamba_buf_1", "BUF_R", "clk_root", "cuamba_net_1", (10.0, 50.0))]
    leaves = []
    for number, (instance, y) in enumerate((("u_a", 50.0), ("u_b", 40.0), ("u_c", 60.0)), start=2):
        elements.append(element(f"cuamba_buf_{number}", "BUF_R", "cuamba_net_1",
                                f"cuamba_net_{number}", (20.0, y)))
        leaves.append(leaf(f"{instance}/clk", f"part_{instance[2:]}",
                           ["cuamba_buf_1", f"cuamba_buf_{number}"], f"cuamba_net_{number}",
                           (30.0, y)))
    return trunk(elements, leaves), {"part_a": 1.0, "part_b": 1.0, "part_c": 1.0}


def insert_shift(folder, trunk_data, caps, tech, point, master, pin, buffer=False):
    """Change of pin's arrival when master is inserted at point, placed as the kind places it."""
    if buffer:
        here = location_of(trunk_data, point)
        edited = with_insert(trunk_data, point, "cuamba_buf_new", master,
                             middle(driver_location(trunk_data, point), here))
    else:
        edited = inserted_at(trunk_data, point, master)
    return shift_of(folder, trunk_data, edited, tech, caps, pin)


# ------------------------------------------------------------------
# Constants
# ------------------------------------------------------------------

def test_tolerance_and_ranks():
    from cuamba_cts import eco
    assert eco.ECO_TOLERANCE_PS == TOLERANCE_PS
    # buffer_resized ranks with delay_cell_resized (R55)
    ranks = {"delay_cell_resized": 1, "buffer_resized": 1, "swapped": 2, "detour_shortened": 3,
             "detour_lengthened": 3, "delay_cell_added": 4, "delay_cell_removed": 5,
             "buffer_removed": 6, "buffer_added": 6}
    assert {kind: eco.KIND_RANK[kind] for kind in ranks} == ranks


# ------------------------------------------------------------------
# Rule 1: order of the changed leaves
# ------------------------------------------------------------------
# DLY_K inserted in front of a 1 fF load delays by 4.5 ps at slow and DLY_J
# by 9 ps, each at the root end of the leaf's own path.

@pytest.mark.parametrize("need_a, need_b, order", [
    ("DLY_K", "DLY_J", ["u_b/clk", "u_a/clk"]),
    ("DLY_J", "DLY_J", ["u_a/clk", "u_b/clk"]),
], ids=["largest_first", "tie_by_pin_name"])
def test_leaves_in_order_of_largest_change(tmp_path, need_a, need_b, order):
    trunk_data, caps = branches_trunk()
    tech = technology(["BUF_R"], ["DLY_J", "DLY_K"])
    shifts = {}
    for pin, master, point in (("u_a/clk", need_a, "cuamba_buf_2/A"),
                               ("u_b/clk", need_b, "cuamba_buf_3/A")):
        shifts[pin] = insert_shift(tmp_path, trunk_data, caps, tech, point, master, pin)
    if need_a == need_b:
        shifts = {pin: shifts["u_a/clk"] for pin in shifts}
    plan = plan_for(tmp_path, trunk_data, tech, caps, shifts)

    plan.run()

    assert [sorted(branch_pins(entry[2])) for entry in plan.chosen] == [[pin] for pin in order]


def test_matched_leaf_is_skipped(tmp_path):
    """Two changed leaves alone behind one buffer are matched together at its input."""
    trunk_data, caps = shared_pair_trunk()
    tech = technology(["BUF_R"], ["DLY_R3"])
    shift = insert_shift(tmp_path, trunk_data, caps, tech, "cuamba_buf_2/A", "DLY_R3", "u_a0/clk")
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_a0/clk": shift, "u_a1/clk": shift})

    edits = plan.run()

    assert summaries(edits) == [("insert", "DLY_R3", ("cuamba_buf_2/A",))]
    assert len(plan.chosen) == 1
    assert branch_pins(plan.chosen[0][2]) == {"u_a0/clk", "u_a1/clk"}
    for pin in ("u_a0/clk", "u_a1/clk"):
        assert all(abs(value) <= TOLERANCE_PS for value in residual_of(plan, pin))


# ------------------------------------------------------------------
# Rule 2: edit pins
# ------------------------------------------------------------------
# DLY_R3 at cuamba_buf_2/A would delay u_a0 and u_a1 by 3.5 ps. u_a1 needs
# 1.9 ps, which is not a change, and would end 1.6 ps off, so only the
# rule that a pin shared with an unchanged leaf is no edit pin keeps the
# cell off cuamba_buf_2.

def test_pin_shared_with_unchanged_leaf_is_not_an_edit_pin(tmp_path):
    trunk_data, caps = own_buffer_trunk()
    tech = technology(["BUF_R"], ["DLY_R3"])
    shift = insert_shift(tmp_path, trunk_data, caps, tech, "cuamba_buf_3/A", "DLY_R3", "u_a0/clk")
    shared = insert_shift(tmp_path, trunk_data, caps, tech, "cuamba_buf_2/A", "DLY_R3", "u_a1/clk")
    assert shift[0] > TOLERANCE_PS
    assert abs(1.9 - shared[0]) <= TOLERANCE_PS and abs(0.95 - shared[1]) <= TOLERANCE_PS
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_a0/clk": shift, "u_a1/clk": (1.9, 0.95)})

    edits = plan.run()

    assert summaries(edits) == [("insert", "DLY_R3", ("cuamba_buf_3/A",))]


# ------------------------------------------------------------------
# Rule 3: levels and the root end
# ------------------------------------------------------------------
# u_a0's pin loads 5 fF here. DLY_K (2.5 ps + 2 ps/fF) gives 4.5 ps at
# cuamba_buf_3/A and, with cuamba_buf_3 relieved of 4 fF, 10.5 ps at
# u_a0/clk. BUF_R gives 10.5 ps at cuamba_buf_3/A, BUF_R2 15 ps there,
# and DLY_J 9 ps.

def rule_3_case(tmp_path, buffers, delay_cells):
    trunk_data, caps = own_buffer_trunk(pin_cap=5.0)
    tech = technology(list(buffers), list(delay_cells))

    def shift(point, master, buffer=False):
        return insert_shift(tmp_path, trunk_data, caps, tech, point, master, "u_a0/clk", buffer)
    return trunk_data, caps, tech, shift


def total(*shifts):
    return tuple(sum(values) for values in zip(*shifts))


def test_group_1_single_before_group_2_nearer_the_root(tmp_path):
    trunk_data, caps, tech, shift = rule_3_case(tmp_path, ["BUF_R"], ["DLY_K"])
    need = shift("u_a0/clk", "DLY_K")
    stage = shift("cuamba_buf_3/A", "BUF_R", buffer=True)
    assert all(abs(a - b) <= TOLERANCE_PS for a, b in zip(need, stage))
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_a0/clk": need})

    edits = plan.run()

    assert summaries(edits) == [("insert", "DLY_K", ("u_a0/clk",))]
    assert kinds(plan) == ["delay_cell_added"]


@pytest.mark.xfail(strict=True, reason="specification section 5.7.3, rule 3: every single, "
                   "group 2 singles included, is tried before any pair")
def test_group_1_pair_before_group_2_single(tmp_path):
    trunk_data, caps, tech, shift = rule_3_case(tmp_path, ["BUF_R", "BUF_R2"], ["DLY_K"])
    need = total(shift("cuamba_buf_3/A", "DLY_K"), shift("u_a0/clk", "DLY_K"))
    stage = shift("cuamba_buf_3/A", "BUF_R2", buffer=True)
    assert all(abs(a - b) <= TOLERANCE_PS for a, b in zip(need, stage))
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_a0/clk": need})

    edits = plan.run()

    assert summaries(edits) == [("insert", "DLY_K", ("cuamba_buf_3/A",)),
                                ("insert", "DLY_K", ("u_a0/clk",))]
    assert len(plan.chosen) == 1 and len(plan.chosen[0][1]) == 2
    assert all(abs(value) <= TOLERANCE_PS for value in residual_of(plan, "u_a0/clk"))


def test_r54_group_2_single_before_group_1_pair(tmp_path):
    """Two DLY_K add what one BUF_R2 at cuamba_buf_3/A adds, and the single is planned."""
    trunk_data, caps, tech, shift = rule_3_case(tmp_path, ["BUF_R", "BUF_R2"], ["DLY_K"])
    need = total(shift("cuamba_buf_3/A", "DLY_K"), shift("u_a0/clk", "DLY_K"))
    stage = shift("cuamba_buf_3/A", "BUF_R2", buffer=True)
    assert all(abs(a - b) <= TOLERANCE_PS for a, b in zip(need, stage))
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_a0/clk": need})

    edits = plan.run()

    assert summaries(edits) == [("insert", "BUF_R2", ("cuamba_buf_3/A",))]
    assert kinds(plan) == ["buffer_added"]
    assert all(abs(value) <= TOLERANCE_PS for value in residual_of(plan, "u_a0/clk"))


# u_a0 lies behind its own buffer cuamba_buf_3 (BUF_W, 15.6 ps at slow into
# 1 fF), then cuamba_dly_1 (DLY_J, 9 ps flat) and cuamba_dly_2 (DLY_S1,
# 21.5 ps). The root buffer BUF_FLAT does not change with load. Removing
# the buffer gives -15.6 ps, and the pair of the DLY_J's removal and the
# DLY_S1 resized to BUF_R2 (15 ps) gives -15.5 ps, both within the
# tolerance of -15.5 ps. No group 1 single comes within 2 ps: the
# DLY_S1's resize to the DLY_J (-12.5 ps) and its swap to BUF_FLAT
# (-11.5 ps) come nearest.

def buffer_removal_trunk():
    tech = technology(["BUF_FLAT", "BUF_W"], ["DLY_J", "DLY_S1", "BUF_R2"])
    elements = [element("cuamba_buf_1", "BUF_FLAT", "clk_root", "cuamba_net_1", (10.0, 50.0)),
                element("cuamba_buf_2", "BUF_FLAT", "cuamba_net_1", "cuamba_net_2", (10.0, 30.0)),
                element("cuamba_buf_3", "BUF_W", "cuamba_net_1", "cuamba_net_3", (20.0, 50.0)),
                element("cuamba_dly_1", "DLY_J", "cuamba_net_3", "cuamba_net_4", (30.0, 50.0)),
                element("cuamba_dly_2", "DLY_S1", "cuamba_net_4", "cuamba_net_5", (40.0, 50.0))]
    leaves = [leaf("u_a0/clk", "part_a0",
                   ["cuamba_buf_1", "cuamba_buf_3", "cuamba_dly_1", "cuamba_dly_2"],
                   "cuamba_net_5", (50.0, 50.0)),
              leaf("u_e/clk", "part_e", ["cuamba_buf_1", "cuamba_buf_2"], "cuamba_net_2",
                   (20.0, 30.0))]
    return trunk(elements, leaves), tech, {"part_a0": 1.0, "part_e": 1.0}


def test_r54_buffer_removed_before_a_pair(tmp_path):
    trunk_data, tech, caps = buffer_removal_trunk()
    removal = shift_of(tmp_path, trunk_data, with_removal(trunk_data, "cuamba_buf_3"), tech, caps,
                       "u_a0/clk")
    pair = shift_of(tmp_path, trunk_data,
                    with_master(with_removal(trunk_data, "cuamba_dly_1"), "cuamba_dly_2", "BUF_R2"),
                    tech, caps, "u_a0/clk")
    assert removal == pytest.approx((-15.6, -7.8), abs=0.05)
    assert pair == pytest.approx((-15.5, -7.75), abs=0.05)
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_a0/clk": (-15.5, -7.75)})

    edits = plan.run()

    assert edits == [{"op": "remove", "instance": "cuamba_buf_3"}]
    assert kinds(plan) == ["buffer_removed"]
    assert all(abs(value) <= TOLERANCE_PS for value in residual_of(plan, "u_a0/clk"))


# ------------------------------------------------------------------
# R55: a buffer resized on a path of buffers alone
# ------------------------------------------------------------------
# u_a0 lies behind cuamba_buf_3 (BUF_R2, 15 ps at slow into 1 fF), under
# the root buffer that it shares with u_e. Resizing it to BUF_R (10.5 ps)
# takes 4.5 ps and 2.25 ps off, with the same input load. Removing it
# takes 15 ps off, and there is no delay cell to resize or swap to.

def test_r55_buffer_resized_on_a_path_of_buffers(tmp_path):
    tech = technology(["BUF_R", "BUF_R2"], [])
    elements = [element("cuamba_buf_1", "BUF_R", "clk_root", "cuamba_net_1", (10.0, 50.0)),
                element("cuamba_buf_2", "BUF_R", "cuamba_net_1", "cuamba_net_2", (10.0, 30.0)),
                element("cuamba_buf_3", "BUF_R2", "cuamba_net_1", "cuamba_net_3", (20.0, 50.0))]
    leaves = [leaf("u_a0/clk", "part_a0", ["cuamba_buf_1", "cuamba_buf_3"], "cuamba_net_3",
                   (30.0, 50.0)),
              leaf("u_e/clk", "part_e", ["cuamba_buf_1", "cuamba_buf_2"], "cuamba_net_2",
                   (20.0, 30.0))]
    trunk_data = trunk(elements, leaves)
    caps = {"part_a0": 1.0, "part_e": 1.0}
    need = shift_of(tmp_path, trunk_data, with_master(trunk_data, "cuamba_buf_3", "BUF_R"), tech,
                    caps, "u_a0/clk")
    assert need == pytest.approx((-4.5, -2.25), abs=0.01)
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_a0/clk": need})

    edits = plan.run()

    assert edits == [{"op": "resize", "instance": "cuamba_buf_3", "master": "BUF_R"}]
    assert kinds(plan) == ["buffer_resized"]
    assert all(abs(value) <= TOLERANCE_PS for value in residual_of(plan, "u_a0/clk"))
    assert all(abs(value) <= TOLERANCE_PS for value in residual_of(plan, "u_e/clk"))


def test_group_2_paired_with_group_1_last(tmp_path):
    trunk_data, caps, tech, shift = rule_3_case(tmp_path, ["BUF_R"], ["DLY_K"])
    need = total(shift("cuamba_buf_3/A", "BUF_R", buffer=True), shift("u_a0/clk", "DLY_K"))
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_a0/clk": need})

    edits = plan.run()

    assert summaries(edits) == [("insert", "BUF_R", ("cuamba_buf_3/A",)),
                                ("insert", "DLY_K", ("u_a0/clk",))]
    assert len(plan.chosen) == 1 and len(plan.chosen[0][1]) == 2


def test_root_end_pin_first_within_a_level(tmp_path):
    """DLY_J at cuamba_buf_3/A ends 1.5 ps off and is taken over an exact DLY_K at u_a0/clk."""
    trunk_data, caps, tech, shift = rule_3_case(tmp_path, ["BUF_R"], ["DLY_K", "DLY_J"])
    need = shift("u_a0/clk", "DLY_K")
    upper = shift("cuamba_buf_3/A", "DLY_J")
    assert 1.0 < need[0] - upper[0] <= TOLERANCE_PS
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_a0/clk": need})

    edits = plan.run()

    assert summaries(edits) == [("insert", "DLY_J", ("cuamba_buf_3/A",))]


# ------------------------------------------------------------------
# Rule 4: acceptance
# ------------------------------------------------------------------
# On the leaf-pin trunk u_a0 can take DLY_J (9 ps at slow, 4.5 ps at fast)
# or, a level later, BUF_R (10.5 ps and 5.25 ps) at its own pin.

def leaf_pin_case(tmp_path, delay_cells=("DLY_J",), buffer="BUF_R", **options):
    trunk_data, caps = leaf_pin_trunk(buffer)
    tech = technology([buffer], list(delay_cells), **options)
    return trunk_data, caps, tech


@pytest.mark.parametrize("fast, taken", [(4.5, True), (7.5, False)])
def test_branch_must_match_both_corners(tmp_path, fast, taken):
    """a: 9 ps at slow and 7.5 ps at fast is met by neither cell at the fast corner."""
    trunk_data, caps, tech = leaf_pin_case(tmp_path)
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_a0/clk": (9.0, fast)})

    edits = plan.run()

    if taken:
        assert summaries(edits) == [("insert", "DLY_J", ("u_a0/clk",))]
    else:
        assert edits == []
        assert plan.reasons[("u_a0/clk", "func")] == "corner_ratio"


@pytest.mark.parametrize("target, taken", [(70.0, True), (50.0, False)])
def test_slew_over_the_target_refused(tmp_path, target, taken):
    """c: BUF_SL, 8 fF in, put on u_a0's pin raises the slew on cuamba_net_2 from 40.5 ps to 68.5 ps."""
    trunk_data, caps, tech = leaf_pin_case(tmp_path, delay_cells=(), buffer="BUF_SL",
                                           target_slew_ps=target, max_unbuffered_um=500.0)
    need = insert_shift(tmp_path, trunk_data, caps, tech, "u_a0/clk", "BUF_SL", "u_a0/clk", buffer=True)
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_a0/clk": need})

    edits = plan.run()

    if taken:
        assert summaries(edits) == [("insert", "BUF_SL", ("u_a0/clk",))]
    else:
        assert edits == []
        assert plan.reasons[("u_a0/clk", "func")] == "slew_limit"


@pytest.mark.parametrize("buffer, taken", [("BUF_MX", True), ("BUF_MC", False)])
def test_driver_load_over_its_maximum_refused(tmp_path, buffer, taken):
    """c: a 5.5 fF input on u_a0's pin leaves 7.5 fF on cuamba_buf_2, whose BUF_MC allows 6 fF."""
    trunk_data, caps, tech = leaf_pin_case(tmp_path, delay_cells=(), buffer=buffer)
    need = insert_shift(tmp_path, trunk_data, caps, tech, "u_a0/clk", buffer, "u_a0/clk", buffer=True)
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_a0/clk": need})

    edits = plan.run()

    if taken:
        assert summaries(edits) == [("insert", buffer, ("u_a0/clk",))]
    else:
        assert edits == []
        assert plan.reasons[("u_a0/clk", "func")] == "slew_limit"


@pytest.mark.parametrize("slack, taken", [(12.0, True), (5.0, False)])
def test_hold_violation_refused(tmp_path, slack, taken):
    """d: u_a1 launches into u_a0, which either cell makes 9 ps or more later at slow."""
    trunk_data, caps, tech = leaf_pin_case(tmp_path)
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_a0/clk": (9.0, 4.5)},
                    hold={("u_a1", "u_a0"): slack})

    edits = plan.run()

    if taken:
        assert summaries(edits) == [("insert", "DLY_J", ("u_a0/clk",))]
    else:
        assert edits == []
        assert plan.reasons[("u_a0/clk", "func")] == "hold_limit"


@pytest.mark.parametrize("blocked", [False, True])
def test_no_free_site_refused(tmp_path, blocked):
    """e: with every site taken neither inserted cell can stand anywhere."""
    trunk_data, caps, tech = leaf_pin_case(tmp_path)
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_a0/clk": (9.0, 4.5)},
                    sites=site_map(blocked=blocked))

    edits = plan.run()

    if blocked:
        assert edits == []
        assert plan.reasons[("u_a0/clk", "func")] == "no_free_site"
    else:
        assert summaries(edits) == [("insert", "DLY_J", ("u_a0/clk",))]


@pytest.mark.parametrize("early, taken", [(12.5, True), (13.5, False)])
def test_skew_pushed_over_the_bound_refused(tmp_path, early, taken):
    """f: u_c0's aim is early by 12.5 ps or 13.5 ps at slow, and DLY_F takes u_a0 1.9 ps past its own.

    The 15 ps bound then holds before the edit in both cases and is broken
    after it in the second.
    """
    trunk_data, caps, tech = leaf_pin_case(tmp_path, delay_cells=("DLY_F",))
    need = (3.0, 1.5)
    shift = insert_shift(tmp_path, trunk_data, caps, tech, "u_a0/clk", "DLY_F", "u_a0/clk")
    assert shift == pytest.approx((4.9, 2.45), abs=0.05)
    aims = {"u_c0/clk": (400.0 - early, 200.0 - early / 2.0)}
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_a0/clk": need}, aims=aims)

    edits = plan.run()

    if taken:
        assert summaries(edits) == [("insert", "DLY_F", ("u_a0/clk",))]
    else:
        assert edits == []
        assert plan.reasons[("u_a0/clk", "func")] == "corner_ratio"


# ------------------------------------------------------------------
# Rule 5: key among the passing candidates of one pin
# ------------------------------------------------------------------
# cuamba_dly_1 (DLY_R40, 40.5 ps at slow into u_a0's 1 fF) is resized to
# one of two delay cells that both pass. Every cell's driver is BUF_FLAT,
# whose delay does not change with load, and there is no wire, so two
# candidates of equal delay tie exactly until the item under test.

def resize_case(tmp_path, masters):
    tech = technology(["BUF_FLAT"], ["DLY_R40", *masters], r_ohm_per_um=0.0, c_ff_per_um=0.0,
                      max_unbuffered_um=500.0)
    elements = [element("cuamba_buf_1", "BUF_FLAT", "clk_root", "cuamba_net_1", (10.0, 50.0)),
                element("cuamba_buf_2", "BUF_FLAT", "cuamba_net_1", "cuamba_net_2", (20.0, 50.0)),
                element("cuamba_dly_1", "DLY_R40", "cuamba_net_2", "cuamba_net_3", (30.0, 50.0))]
    leaves = [leaf("u_a0/clk", "part_a0", ["cuamba_buf_1", "cuamba_buf_2", "cuamba_dly_1"],
                   "cuamba_net_3", (40.0, 50.0)),
              leaf("u_a1/clk", "part_a1", ["cuamba_buf_1", "cuamba_buf_2"], "cuamba_net_2",
                   (20.0, 60.0))]
    trunk_data = trunk(elements, leaves)
    caps = {"part_a0": 1.0, "part_a1": 1.0}
    shifts = {master: shift_of(tmp_path, trunk_data, with_master(trunk_data, "cuamba_dly_1", master),
                               tech, caps, "u_a0/clk") for master in masters}
    return trunk_data, caps, tech, shifts


def resized_to(tmp_path, masters, need_of):
    trunk_data, caps, tech, shifts = resize_case(tmp_path, masters)
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_a0/clk": shifts[need_of]})
    edits = plan.run()
    assert [edit["op"] for edit in edits] == ["resize"], edits
    assert kinds(plan) == ["delay_cell_resized"]
    return edits[0]["master"]


def test_least_residual_taken(tmp_path):
    """b: DLY_S2 meets the change and DLY_S1 ends 1 ps off, though DLY_S1 is smaller and first."""
    assert resized_to(tmp_path, ["DLY_S1", "DLY_S2"], "DLY_S2") == "DLY_S2"


def test_least_driver_load_change_taken(tmp_path):
    """c: DLY_C12 moves the driver's load by 0.2 fF and DLY_C05 by 0.5 fF, though DLY_C05 is smaller."""
    assert resized_to(tmp_path, ["DLY_C05", "DLY_C12"], "DLY_C12") == "DLY_C12"


def test_least_area_taken(tmp_path):
    """d: DLY_D2 adds less area than DLY_D1, which comes first by name."""
    assert resized_to(tmp_path, ["DLY_D1", "DLY_D2"], "DLY_D1") == "DLY_D2"


def test_master_name_breaks_the_last_tie(tmp_path):
    """e: DLY_E1 and DLY_E2 are the same cell under two names."""
    assert resized_to(tmp_path, ["DLY_E2", "DLY_E1"], "DLY_E2") == "DLY_E1"


def test_resize_ranks_before_swap(tmp_path):
    """a: the resize to DLY_T is taken though the swap to BUF_Y meets the change exactly."""
    trunk_data, tech, caps = sibling_case(tmp_path, 2.0, ("BUF_S", "BUF_Y"), ("DLY_L", "DLY_M", "DLY_T"))
    need = shift_of(tmp_path, trunk_data, with_master(trunk_data, "cuamba_dly_1", "BUF_Y"),
                    tech, caps, "u_a0/clk")
    resize = shift_of(tmp_path, trunk_data, with_master(trunk_data, "cuamba_dly_1", "DLY_T"),
                      tech, caps, "u_a0/clk")
    assert 0.1 < abs(need[0] - resize[0]) <= TOLERANCE_PS
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_a0/clk": need})

    edits = plan.run()

    assert edits == [{"op": "resize", "instance": "cuamba_dly_1", "master": "DLY_T"}]
    assert kinds(plan) == ["delay_cell_resized"]


# ------------------------------------------------------------------
# Rule 7: reasons of an unmatched leaf
# ------------------------------------------------------------------
# Reasons from a failed test are checked with the acceptance rules above.

def test_step_size_reason(tmp_path):
    """The least change on offer, 4.5 ps at fast, is more than twice the 2.1 ps needed."""
    trunk_data, caps, tech = leaf_pin_case(tmp_path)
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_a0/clk": (2.1, 1.05)})

    edits = plan.run()

    assert edits == []
    assert plan.reasons == {("u_a0/clk", "func"): "step_size"}


def leg_trunk():
    """u_b0 behind the bypass mux, whose test input sits on the net where the test leg joins."""
    elements = dict([
        element("cuamba_buf_1", "BUF_R", "clk_root", "cuamba_net_1", (10.0, 50.0)),
        element("cuamba_buf_2", "BUF_R", "cuamba_net_1", "cuamba_net_2", (20.0, 50.0)),
        element("cuamba_buf_3", "BUF_R", "cuamba_net_2", "cuamba_net_3", (30.0, 50.0)),
        element("cuamba_buf_4", "BUF_R", "cuamba_net_2", "cuamba_net_4", (30.0, 60.0)),
        element("cuamba_buf_5", "BUF_R", "cuamba_net_2", "cuamba_net_5", (30.0, 40.0)),
        element("cuamba_dly_1", "DLY_J", "cuamba_net_5", "cuamba_net_6", (40.0, 40.0)),
        element("cuamba_buf_6", "BUF_R", "clk_sched", "cuamba_net_9", (60.0, 30.0)),
    ])
    shared = ["cuamba_buf_1", "cuamba_buf_2"]
    leaves = [
        leaf("u_a0/clk", "part_a0", shared + ["cuamba_buf_3"], "cuamba_net_3", (40.0, 50.0)),
        leaf("u_a1/clk", "part_a1", shared + ["cuamba_buf_4"], "cuamba_net_4", (40.0, 60.0)),
        dict(leaf("u_div/CLK", "DFF", shared + ["cuamba_buf_5", "cuamba_dly_1"], "cuamba_net_6",
                  (50.0, 40.0), kind="divider"), mode="func"),
        dict(leaf("u_bypass/B1", "AO22", ["cuamba_buf_1"], "cuamba_net_1", (55.0, 30.0),
                  kind="merge"), mode="test"),
        dict(leaf("u_b0/clk", "part_b0", ["cuamba_buf_6"], "cuamba_net_9", (70.0, 30.0)),
             net="clk_sched", source="clk_sched"),
    ]
    data = trunk(elements.items(), leaves)
    data["muxes"] = [{"instance": "u_bypass", "net": "clk_sched",
                      "inputs": {"func": {"pin": "u_div/CLK", "through": []},
                                 "test": {"pin": "u_bypass/B1", "through": []}}}]
    return data


def hand_timed_planner(trunk_data, tech, tables, arrivals, need):
    """eco.Planner on timing set by hand, {mode: {pin: ps}} at slow and half that at fast.

    Every slew is 20 ps at slow and 10 ps at fast, and no path is timed.
    """
    from cuamba_cts import eco, refine
    modes = list(arrivals)
    timing = {}
    for mode in modes:
        for corner in CORNERS:
            scale = 1.0 if corner == "slow" else 0.5
            timing[(mode, corner)] = {
                "mode": mode, "corner": corner,
                "pins": {pin: (scale * value, 20.0 * scale, None)
                         for pin, value in arrivals[mode].items()},
                "paths": [], "electrical": [], "file": f"timing/eco_0/{mode}_{corner}.json"}
    analysis = refine.analyze(trunk_data, timing, tables, modes, CORNERS, 15.0)
    return eco.Planner(trunk=trunk_data, analysis=analysis, timings=timing, tables=tables,
                       tech=tech, site_map=site_map(), modes=modes, corners=CORNERS,
                       stage="eco", required=need)


def test_mode_conflict_reason(tmp_path):
    """A test-mode change at u_b0 has no pin of its own, because the test leg has no net of its own."""
    trunk_data = leg_trunk()
    modes = ("func", "test")
    tech = technology(["BUF_R"], ["DLY_J"])
    tables = {master: latency_table(tmp_path, master, {"slow": 200.0, "fast": 100.0})
              for master in ("part_a0", "part_a1", "part_b0")}
    need = {(pin, mode, corner): 0.0 for pin in ("u_a0/clk", "u_a1/clk", "u_b0/clk")
            for mode in modes for corner in CORNERS}
    need.update({("u_b0/clk", "test", "slow"): 6.0, ("u_b0/clk", "test", "fast"): 3.0})
    arrivals = {"cuamba_buf_1/A": 0.0, "cuamba_buf_2/A": 10.5, "u_bypass/B1": 10.5,
                "cuamba_buf_3/A": 21.0, "cuamba_buf_4/A": 21.0, "cuamba_buf_5/A": 21.0,
                "cuamba_dly_1/A": 31.5, "u_a0/clk": 31.5, "u_a1/clk": 31.5, "u_div/CLK": 40.5,
                "cuamba_buf_6/A": 140.0, "u_b0/clk": 150.5}
    plan = hand_timed_planner(trunk_data, tech, tables, {mode: arrivals for mode in modes}, need)

    edits = plan.run()

    assert edits == []
    assert plan.reasons == {("u_b0/clk", "test"): "mode_conflict"}


# ------------------------------------------------------------------
# R62: the test leg's first cell
# ------------------------------------------------------------------
# The test leg leaves cuamba_net_1 through cuamba_dly_1 (DLY_J, 9 ps flat)
# and reaches the bypass mux's test input through cuamba_net_6, or through
# a second DLY_J, cuamba_dly_2, and cuamba_net_7. u_b0 behind the mux is
# 9 ps late in test mode at slow and 4.5 ps at fast, which either
# removal would meet. cuamba_dly_1's input loads cuamba_net_1, which
# u_a0, u_a1 and the divider use, so it is neither removed nor swapped,
# and its pin is no edit pin. The leg's own nets take the edits. With a
# buffer, cuamba_buf_7, ahead of it on the leg, cuamba_dly_1 is no longer
# the first cell and its removal is taken.

def first_cell_trunk(second_cell, leading_buffer=False):
    wiring = {"cuamba_buf_1": ("BUF_R", "clk_root", "cuamba_net_1", (10.0, 50.0)),
              "cuamba_buf_2": ("BUF_R", "cuamba_net_1", "cuamba_net_2", (20.0, 50.0)),
              "cuamba_buf_5": ("BUF_R", "cuamba_net_2", "cuamba_net_5", (30.0, 40.0)),
              "cuamba_dly_1": ("DLY_J", "cuamba_net_1", "cuamba_net_6", (15.0, 30.0)),
              "cuamba_buf_6": ("BUF_R", "clk_sched", "cuamba_net_9", (60.0, 30.0))}
    leg = ["cuamba_buf_1", "cuamba_dly_1"]
    if leading_buffer:
        wiring["cuamba_buf_7"] = ("BUF_R", "cuamba_net_1", "cuamba_net_8", (12.0, 40.0))
        wiring["cuamba_dly_1"] = ("DLY_J", "cuamba_net_8", "cuamba_net_6", (15.0, 30.0))
        leg.insert(1, "cuamba_buf_7")
    mux_net = "cuamba_net_6"
    if second_cell:
        wiring["cuamba_dly_2"] = ("DLY_J", "cuamba_net_6", "cuamba_net_7", (30.0, 30.0))
        leg.append("cuamba_dly_2")
        mux_net = "cuamba_net_7"
    elements = [element(name, *entry) for name, entry in wiring.items()]
    shared = ["cuamba_buf_1", "cuamba_buf_2"]
    leaves = [
        leaf("u_a0/clk", "part_a0", shared, "cuamba_net_2", (30.0, 50.0)),
        leaf("u_a1/clk", "part_a1", shared, "cuamba_net_2", (20.0, 60.0)),
        dict(leaf("u_div/CLK", "DFF", shared + ["cuamba_buf_5"], "cuamba_net_5", (40.0, 40.0),
                  kind="divider"), mode="func"),
        dict(leaf("u_bypass/B1", "AO22", leg, mux_net, (45.0, 30.0), kind="merge"), mode="test"),
        dict(leaf("u_b0/clk", "part_b0", ["cuamba_buf_6"], "cuamba_net_9", (70.0, 30.0)),
             net="clk_sched", source="clk_sched"),
    ]
    data = trunk(elements, leaves)
    data["muxes"] = [{"instance": "u_bypass", "net": "clk_sched",
                      "inputs": {"func": {"pin": "u_div/CLK", "through": []},
                                 "test": {"pin": "u_bypass/B1", "through": []}}}]
    return data


def first_cell_plan(tmp_path, second_cell, leading_buffer=False):
    """Planner on hand-set timing at slow, halved at fast, with u_b0 late in test mode alone.

    BUF_R drives 2 fF on cuamba_net_1 (11 ps) and 3 fF on cuamba_net_2
    (11.5 ps). The latencies put u_a0, u_a1 and u_b0 at one arrival in
    func mode.
    """
    trunk_data = first_cell_trunk(second_cell, leading_buffer)
    tech = technology(["BUF_R"], ["DLY_J"])
    tables = {"part_a0": latency_table(tmp_path, "part_a0", {"slow": 328.0, "fast": 164.0}),
              "part_a1": latency_table(tmp_path, "part_a1", {"slow": 328.0, "fast": 164.0}),
              "part_b0": latency_table(tmp_path, "part_b0", {"slow": 200.0, "fast": 100.0})}
    arrivals = {"cuamba_buf_1/A": 0.0, "cuamba_buf_2/A": 11.0, "u_a0/clk": 22.5,
                "u_a1/clk": 22.5, "cuamba_buf_5/A": 22.5, "u_div/CLK": 33.0}
    leg = ["cuamba_buf_7/A"] * leading_buffer + ["cuamba_dly_1/A"] + \
        ["cuamba_dly_2/A"] * second_cell + ["u_bypass/B1"]
    for number, pin in enumerate(leg):
        arrivals[pin] = 11.0 + 9.0 * number + (1.5 if leading_buffer and number else 0.0)
    behind = {"func": {"cuamba_buf_6/A": 140.0, "u_b0/clk": 150.5},
              "test": {"cuamba_buf_6/A": 149.0, "u_b0/clk": 159.5}}
    need = {(pin, mode, corner): 0.0 for pin in ("u_a0/clk", "u_a1/clk", "u_b0/clk")
            for mode in behind for corner in CORNERS}
    need.update({("u_b0/clk", "test", "slow"): -9.0, ("u_b0/clk", "test", "fast"): -4.5})
    return hand_timed_planner(trunk_data, tech, tables,
                              {mode: {**arrivals, **pins} for mode, pins in behind.items()}, need)


def touches_first_cell(edit):
    return edit.get("instance") == "cuamba_dly_1" or "cuamba_dly_1/A" in edit.get("loads", []) \
        or edit.get("net") == "cuamba_net_1"


def test_r62_second_leg_cell_removed_not_the_first(tmp_path):
    """Both removals give -9 ps, and the first cell's, nearer the root, is not offered."""
    plan = first_cell_plan(tmp_path, second_cell=True)

    edits = plan.run()

    assert edits == [{"op": "remove", "instance": "cuamba_dly_2"}]
    assert [entry[0] for entry in plan.chosen] == ["delay_cell_removed"]
    assert plan.reasons == {}


def test_r62_first_leg_cell_never_removed(tmp_path):
    """With the first cell alone on the leg, u_b0 is left unmatched in test mode."""
    plan = first_cell_plan(tmp_path, second_cell=False)

    edits = plan.run()

    assert not [edit for edit in edits if touches_first_cell(edit)], edits
    assert edits == []
    assert ("u_b0/clk", "test") in plan.reasons


def test_r62_leg_cell_behind_the_first_may_be_removed(tmp_path):
    """Control: behind cuamba_buf_7 the same DLY_J is the root end of the leg's own nets."""
    plan = first_cell_plan(tmp_path, second_cell=True, leading_buffer=True)

    edits = plan.run()

    assert edits == [{"op": "remove", "instance": "cuamba_dly_1"}]
