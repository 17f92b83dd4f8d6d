# ------------------------------------------------------------------
# test_eco_bans.py  Edits banned by an undone eco round
# ------------------------------------------------------------------
import copy
from types import SimpleNamespace

import pytest

from eco_support import (BOUND_PS, CORNERS, analysis, balanced_tables, edit_summary, element, leaf,
                         required, site_map, technology, timings, trunk, with_insert)

# u_a, u_b, u_c and u_d each hang off the root buffer through a BUF_R of
# their own. u_a and u_b need 9 ps later at slow and 4.5 ps at fast, which
# a DLY_J (9 ps flat, 1 fF in) gives each of them on its own branch. The
# hold paths start with 12 ps of slack, so the planner's prediction of
# 9 ps less keeps them, and the timed round then breaks one of them.

NEED = {"u_a/clk": (9.0, 4.5), "u_b/clk": (9.0, 4.5)}
PATHS = (("u_c", "u_a"), ("u_d", "u_c"))


def four_branches():
    elements = [element("cuamba_buf_1", "BUF_R", "clk_root", "cuamba_net_1", (10.0, 100.0))]
    leaves = []
    for number, instance in enumerate(("u_a", "u_b", "u_c", "u_d"), start=2):
        y = 40.0 + 20.0 * number
        elements.append(element(f"cuamba_buf_{number}", "BUF_R", "cuamba_net_1",
                                f"cuamba_net_{number}", (20.0, y)))
        leaves.append(leaf(f"{instance}/clk", f"part_{instance[2]}",
                           ["cuamba_buf_1", f"cuamba_buf_{number}"], f"cuamba_net_{number}",
                           (30.0, y)))
    return trunk(elements, leaves)


def round_case(tmp_path):
    trunk_data = four_branches()
    tech = technology(["BUF_R"], ["DLY_J"])
    caps = {f"part_{letter}": 1.0 for letter in "abcd"}
    tables = balanced_tables(tmp_path, trunk_data, tech, caps, NEED)
    hold = dict.fromkeys(PATHS, 12.0)
    timing = timings(trunk_data, tech, tables, hold=hold)
    need = required({record["pin"]: NEED.get(record["pin"], (0.0, 0.0))
                     for record in trunk_data["leaves"]})
    config = SimpleNamespace(balance=SimpleNamespace(bound_ps=BOUND_PS, setup_guard_ps=0.0),
                             mode_names=["func"], corner_names=CORNERS)
    inputs = SimpleNamespace(config=config, tables=tables, tech=tech, site_map=site_map())
    return SimpleNamespace(trunk=trunk_data, tech=tech, tables=tables, timing=timing, need=need,
                           inputs=inputs, analysis=analysis(trunk_data, timing, tables))


def plan(case, banned=None):
    from cuamba_cts import eco
    planner = eco.Planner(copy.deepcopy(case.trunk), case.analysis, case.timing, case.tables,
                          case.tech, site_map(), ["func"], CORNERS, "eco", banned,
                          required=case.need)
    planner.edits = planner.run()
    return planner


def edited(trunk_data, edits):
    """The trunk after the plan's insertions, as the edit session would leave it."""
    for edit in edits:
        assert edit["op"] == "insert", edit
        trunk_data = with_insert(trunk_data, edit["loads"][0], edit["name"], edit["master"],
                                 edit["location"], edit["output_net"])
    return trunk_data


def undone(case, planner, broken):
    """check_round on the timed round, with the hold path broken at -3 ps."""
    from cuamba_cts import rounds
    after = edited(case.trunk, planner.edits)
    hold = dict.fromkeys(PATHS, 12.0)
    hold[broken] = -3.0
    after_timing = timings(after, case.tech, case.tables, hold=hold)
    return rounds.check_round(case.inputs, after, planner, case.timing, after_timing,
                              case.analysis)


def summaries(edits):
    """Edits without the names and places that a plan gives them in its own order."""
    return [edit_summary(edit) for edit in edits]


@pytest.mark.xfail(strict=True, reason="specification section 5.7.2: an edit on the root net changes the "
                   "root stage's load, so its predicted change reaches every leaf below, and u_b's "
                   "insertion at cuamba_buf_3/A reaches the failing path too")
def test_r56_hold_failure_bans_only_the_edit_that_reaches_it(tmp_path):
    """u_c to u_a breaks, so u_a's edit is banned and u_b's is planned again as it was."""
    case = round_case(tmp_path)
    first = plan(case)
    assert len(first.edits) == 2, first.edits
    by_leaf = {}
    for _, edits, branch in first.chosen:
        for pin in branch:
            by_leaf[pin[0] if isinstance(pin, tuple) else pin] = edits

    checked, rejection = undone(case, first, ("u_c", "u_a"))

    assert checked is None
    assert rejection is not None and rejection.reason == "hold_limit"
    second = plan(case, dict.fromkeys(rejection.moves, rejection.reason))
    assert edit_summary(by_leaf["u_b/clk"][0]) in summaries(second.edits)
    assert edit_summary(by_leaf["u_a/clk"][0]) not in summaries(second.edits)


@pytest.mark.xfail(strict=True, reason="specification section 5.7.2: an edit on the root net changes the "
                   "root stage's load, so its predicted change reaches every leaf below, and u_b's "
                   "insertion at cuamba_buf_3/A reaches the failing path too")
def test_r56_hold_failure_reached_by_no_edit_bans_the_round(tmp_path):
    """u_d to u_c breaks, which neither edit reaches, so both are banned."""
    case = round_case(tmp_path)
    first = plan(case)
    assert len(first.edits) == 2, first.edits

    checked, rejection = undone(case, first, ("u_d", "u_c"))

    assert checked is None
    assert rejection is not None and rejection.reason == "hold_limit"
    second = plan(case, dict.fromkeys(rejection.moves, rejection.reason))
    assert not set(summaries(first.edits)) & set(summaries(second.edits)), second.edits
