# ------------------------------------------------------------------
# test_eco_shift.py  Common shift of the eco aims and min_delay
# ------------------------------------------------------------------
import pytest

from eco_support import (CORNERS, TOLERANCE_PS, branch_pins, element, leaf, plan_for,
                         residual_of, shift_of, technology, trunk, with_removal)
from test_eco_required import MODES, required_case  # noqa: F401 (fixture)


def keyed(changes, modes=("func",)):
    """Required change {(pin, mode, corner): ps} from {pin: (slow, fast)}, alike in every mode."""
    return {(pin, mode, corner): values[index] for pin, values in changes.items()
            for mode in modes for index, corner in enumerate(CORNERS)}


def shifted(changes, shift):
    return {pin: (values[0] + shift["slow"], values[1] + shift["fast"])
            for pin, values in changes.items()}


# ------------------------------------------------------------------
# R50: the second shift
# ------------------------------------------------------------------
# Each candidate shift t is one counted leaf's (-r_slow, -r_fast), which
# brings r + t of that leaf to zero. Counting the leaves that then lie
# within 2 ps at both corners in every mode gives the winner.

def test_r50_shift_is_the_change_that_most_leaves_share():
    """Five parsers 9 ps late at slow and 4.5 ps at fast, three other leaves on time.

    t = (9, 4.5) leaves the five parsers at zero and t = (0, 0) the other
    three, so the second shift is (9, 4.5).
    """
    from cuamba_cts import eco
    changes = {f"u_p{index}/clk": (-9.0, -4.5) for index in range(5)}
    changes.update({pin: (0.0, 0.0) for pin in ("u_b0/clk", "u_b1/clk", "u_s0/clk")})

    found = eco.shift(keyed(changes))

    assert found == pytest.approx({"slow": 9.0, "fast": 4.5}, abs=1e-6)


def test_r50_shift_counts_leaves_within_the_tolerance():
    """u_p0 at -11, u_p1 at -12 and u_p2 at -13 ps (slow) are all within 2 ps of t = (11, 5.5).

    t = (12, 6) and t = (13, 6.5) also hold all three within 2 ps, but
    (11, 5.5) has the least abs(t_slow) + abs(t_fast). u_c0 and u_c1 on
    time count for (0, 0) alone, which holds two leaves.
    """
    from cuamba_cts import eco
    changes = {"u_p0/clk": (-11.0, -5.5), "u_p1/clk": (-12.0, -6.0), "u_p2/clk": (-13.0, -6.5),
               "u_c0/clk": (0.0, 0.0), "u_c1/clk": (0.0, 0.0)}

    found = eco.shift(keyed(changes))

    assert found == pytest.approx({"slow": 11.0, "fast": 5.5}, abs=1e-6)


def test_r50_shift_counts_a_leaf_only_within_in_every_mode():
    """u_p0's test-mode change differs by 4 ps, so t = (6, 3) holds u_p1 and u_p2 alone.

    That is still more than the one leaf (u_c0) that (0, 0) holds, and
    u_p0's own test-mode pair (10, 3) holds none, since u_p0 then ends
    4 ps off in func mode.
    """
    from cuamba_cts import eco
    changes = {"u_p0/clk": (-6.0, -3.0), "u_p1/clk": (-6.0, -3.0), "u_p2/clk": (-6.0, -3.0),
               "u_c0/clk": (0.0, 0.0)}
    required = keyed(changes, MODES)
    required[("u_p0/clk", "test", "slow")] = -10.0

    found = eco.shift(required)

    assert found == pytest.approx({"slow": 6.0, "fast": 3.0}, abs=1e-6)


@pytest.mark.parametrize("first, second, expected", [
    ((-6.0, -3.0), (5.0, 2.0), (-5.0, -2.0)),
    ((-4.0, -1.0), (1.0, -4.0), (-1.0, 4.0)),
    ((-2.0, -3.0), (-2.0, 3.0), (2.0, -3.0)),
], ids=["least_sum", "lower_slow", "lower_fast"])
def test_r50_shift_ties(first, second, expected):
    """Two leaves share each of two changes and u_e is on time, so two candidates hold two leaves.

    least_sum: (6, 3) against (-5, -2), sums 9 and 7. lower_slow: (4, 1)
    against (-1, 4), both summing 5. lower_fast: (2, 3) against (2, -3).
    """
    from cuamba_cts import eco
    changes = {"u_a/clk": first, "u_b/clk": first, "u_c/clk": second, "u_d/clk": second,
               "u_e/clk": (0.0, 0.0)}

    found = eco.shift(keyed(changes))

    assert found == pytest.approx(dict(zip(CORNERS, expected)), abs=1e-6)


def test_r50_required_moves_every_aim_by_the_shift(required_case):  # noqa: F811
    """r under a shift is r under the zero shift plus t, for every leaf, mode and corner."""
    from cuamba_cts import eco
    kept, previous = required_case
    shift = {"slow": 7.5, "fast": -2.0}

    plain = eco.required(kept, previous)
    moved = eco.required(kept, previous, shift)

    assert set(moved) == set(plain)
    for (pin, mode, corner), value in plain.items():
        assert moved[(pin, mode, corner)] == pytest.approx(value + shift[corner], abs=1e-6)
    assert eco.required(kept, previous, {"slow": 0.0, "fast": 0.0}) == \
        pytest.approx(plain, abs=1e-9)


# ------------------------------------------------------------------
# R50: plans with and without the shift
# ------------------------------------------------------------------
# Five parsers u_p0 to u_p4 hang off the root buffer (BUF_R, 0.5 ps/fF)
# through a DLY_J each (9 ps at slow and 4.5 ps at fast, whatever the
# load), and the packet buffers u_b0 and u_b1 and the scheduler u_s0
# through a BUF_R each. A parser pin loads 0.5 fF against the DLY_J's
# 1 fF, so removing a DLY_J also takes 0.25 ps at slow (0.125 ps at fast)
# off every leaf, which moves the other parsers towards their aims and
# keeps the rest within the tolerance. Other pins and inputs load 1 fF,
# and wire adds about 0.01 ps. The stand-in cells are exactly twice as
# slow at slow as at fast, so the drop here moves the parsers by a
# multiple of (1, 0.5) rather than the +12 and +7 ps of the review's case.

PARSERS = tuple(f"u_p{index}/clk" for index in range(5))
OTHERS = ("u_b0/clk", "u_b1/clk", "u_s0/clk")


def parser_trunk(delay_cells):
    tech = technology(["BUF_R"], list(delay_cells))
    elements = [element("cuamba_buf_1", "BUF_R", "clk_root", "cuamba_net_1", (10.0, 100.0))]
    leaves = []
    for index, pin in enumerate(PARSERS):
        name, net = f"cuamba_dly_{index + 1}", f"cuamba_net_{index + 2}"
        y = 60.0 + 20.0 * index
        elements.append(element(name, "DLY_J", "cuamba_net_1", net, (20.0, y)))
        leaves.append(leaf(pin, f"part_p{index}", ["cuamba_buf_1", name], net, (30.0, y)))
    for index, pin in enumerate(OTHERS):
        name, net = f"cuamba_buf_{index + 2}", f"cuamba_net_{index + 7}"
        y = 70.0 + 20.0 * index
        elements.append(element(name, "BUF_R", "cuamba_net_1", net, (5.0, y)))
        leaves.append(leaf(pin, f"part_{pin[2:4]}", ["cuamba_buf_1", name], net, (0.0, y)))
    caps = {record["master"]: 0.5 if record["pin"] in PARSERS else 1.0 for record in leaves}
    return trunk(elements, leaves), tech, caps


def both_plans(folder, delay_cells, drop, shift):
    """Plans of the parser trunk without and with the shift, each run, on tables of their own.

    drop is the parsers' change of arrival. Without the shift every parser
    needs it undone, and with it the other leaves need the shift added.
    """
    trunk_data, tech, caps = parser_trunk(delay_cells)
    needs = {"plain": {pin: drop for pin in PARSERS},
             "moved": shifted({pin: (0.0, 0.0) for pin in OTHERS}, shift)}
    plans = {}
    for name, need in needs.items():
        (folder / name).mkdir()
        plans[name] = plan_for(folder / name, trunk_data, tech, caps, need)
        plans[name].edits = plans[name].run()
    return plans["plain"], plans["moved"]


def unmatched(plan):
    return {pin for pin, _ in plan.reasons}


def test_r50_common_shift_takes_three_edits_in_place_of_five(tmp_path):
    """With the aims moved by (9, 4.5) the three other branches take a DLY_J each.

    Without the shift each parser loses its DLY_J, five edits, and ends
    1.25 ps early at slow once all five have gone. Neither plan leaves a
    leaf unmatched, so the plan with fewer edits, the shifted one, is the
    one that the eco keeps. The shift is the one that the first test of
    this file proposes for the same changes.
    """
    trunk_data, tech, caps = parser_trunk(["DLY_J"])
    removal = shift_of(tmp_path, trunk_data, with_removal(trunk_data, "cuamba_dly_1"), tech, caps,
                       "u_p0/clk")
    assert removal == pytest.approx((-9.25, -4.625), abs=0.05)

    plain, moved = both_plans(tmp_path, ["DLY_J"], (-9.0, -4.5), {"slow": 9.0, "fast": 4.5})

    assert sorted(edit["instance"] for edit in plain.edits) == \
        [f"cuamba_dly_{index}" for index in range(1, 6)]
    assert {edit["op"] for edit in plain.edits} == {"remove"}
    assert not unmatched(plain)

    assert [entry[0] for entry in moved.chosen] == ["delay_cell_added"] * 3
    assert sorted(branch_pins(entry[2]) for entry in moved.chosen) == \
        sorted({pin} for pin in OTHERS)
    assert [(edit["op"], edit["master"]) for edit in moved.edits] == [("insert", "DLY_J")] * 3
    assert not unmatched(moved)
    for pin in PARSERS + OTHERS:
        assert all(abs(value) <= TOLERANCE_PS for value in residual_of(moved, pin)), pin
    assert (plain.edit_count, moved.edit_count) == (5, 3)


def test_r50_large_drop_needs_no_parser_edit(tmp_path):
    """At 21.6 ps and 10.8 ps no parser can lose enough delay, and the shift leaves them alone.

    Without the shift each parser needs -21.6 ps and its DLY_J, the only
    delay that it does not share with the others, takes off 9.25 ps. Every
    parser is left unmatched with min_delay, since no candidate moves it
    earlier by 19.6 ps. With the aims moved by (21.6, 10.8) the other three
    branches take a DLY_S1 each (21 ps + 0.5 ps/fF, 21.5 ps here) and no
    parser cell is edited. The mode is over the bound until the last of
    them is done, so each must end a little early: one that ended past the
    parsers, even by the 0.0015 ps of its wire, would widen the skew and
    fail test f.
    """
    plain, moved = both_plans(tmp_path, ["DLY_J", "DLY_S1"], (-21.6, -10.8),
                              {"slow": 21.6, "fast": 10.8})

    assert plain.edits == []
    assert [(edit["op"], edit["master"]) for edit in moved.edits] == [("insert", "DLY_S1")] * 3
    touched = {pin for entry in moved.chosen for pin in branch_pins(entry[2])}
    assert touched == set(OTHERS)
    assert not unmatched(moved)
    assert plain.reasons == {(pin, "func"): "min_delay" for pin in PARSERS}


# ------------------------------------------------------------------
# R50: min_delay on a single leaf
# ------------------------------------------------------------------

@pytest.mark.parametrize("need, reason", [((-14.0, -7.0), "min_delay"),
                                          ((-4.0, -2.0), None)],
                         ids=["too_little_removable", "enough_removable"])
def test_r50_min_delay_when_too_little_delay_can_go(tmp_path, need, reason):
    """u_p0 can lose 9.25 ps at most, its DLY_J, so at -14 ps it is left unmatched with min_delay.

    It would have to arrive 12 ps earlier to end within the tolerance. At
    -4 ps the removal overshoots by 5.25 ps and fails too, but it moves the
    leaf earlier by more than the 2 ps needed, so the reason is another.
    """
    trunk_data, tech, caps = parser_trunk(["DLY_J"])
    plan = plan_for(tmp_path, trunk_data, tech, caps, {"u_p0/clk": need})

    edits = plan.run()

    assert edits == []
    found = plan.reasons.get(("u_p0/clk", "func"))
    if reason:
        assert found == reason
    else:
        assert found not in (None, "min_delay")
