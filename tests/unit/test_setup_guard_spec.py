# ------------------------------------------------------------------
# test_setup_guard_spec.py  Setup guard and recovery skew ceiling
# ------------------------------------------------------------------
import json
from pathlib import Path
from types import SimpleNamespace

import pytest

from cuamba_cts import refine, rounds
from support import error_parts, input_error
from test_refine_checks import CORNERS, MODES, TABLES, Sites, element, leaf, technology
from test_rounds import make_work

# Figures of the refinement section
SKEW_MARGIN_PS = 2.0
GAIN_PS = 1.0
LOOSE_PS = 50.0
PIN_ARRIVAL = {"slow": 300.0, "fast": 150.0}

INSTANCES = ("u_a", "u_b", "u_c", "u_d")


# ==================================================================
# Configuration key
# ==================================================================

def balance_config(cases, name, line):
    """Copy of good.toml beside it, with line added to [balance]."""
    text = (cases / "config" / "good.toml").read_text()
    if line:
        text = text.replace("[balance]\n", f"[balance]\n{line}\n", 1)
    path = cases / "config" / name
    path.write_text(text)
    return path


def test_guard_is_zero_when_left_out(config_cases):
    from cuamba_cts import config
    loaded = config.load(balance_config(config_cases, "guard_absent.toml", ""))

    assert loaded.balance.setup_guard_ps == 0.0


@pytest.mark.parametrize("text, value", [("30.0", 30.0), ("30", 30.0), ("0.0", 0.0)])
def test_guard_value_is_read(config_cases, text, value):
    from cuamba_cts import config
    path = balance_config(config_cases, f"guard_{text}.toml", f"setup_guard_ps = {text}")

    assert config.load(path).balance.setup_guard_ps == pytest.approx(value)


@pytest.mark.parametrize("text", ["-1.0", "-0.5"])
def test_negative_guard_is_refused(config_cases, text):
    from cuamba_cts import config
    path = balance_config(config_cases, f"guard_negative{text}.toml", f"setup_guard_ps = {text}")

    with pytest.raises(input_error()) as caught:
        config.load(path)

    obj, rule = error_parts(caught.value, path)
    assert "setup_guard_ps" in obj + rule, (obj, rule)


# ==================================================================
# Stand-in trunk and timing
# ==================================================================
# A root buffer and one buffer for each of u_a to u_d, every leaf on time.

def quad_trunk():
    elements = {"cuamba_buf_1": element("cuamba_buf_1", "BUF_S", "clk_root", "cuamba_net_1")}
    leaves = []
    for number, instance in enumerate(INSTANCES, start=2):
        name = f"cuamba_buf_{number}"
        elements[name] = element(name, "BUF_S", "cuamba_net_1", f"cuamba_net_{number}")
        leaves.append(leaf(f"{instance}/clk", ["cuamba_buf_1", name], f"cuamba_net_{number}"))
    return {"format": "cuamba-trunk/1", "elements": elements, "leaves": leaves, "muxes": [],
            "root_net": "clk_root", "nets": [], "warnings": []}


def slack_of(table, pair, mode, corner):
    value = table.get(pair, LOOSE_PS)
    if isinstance(value, dict):
        return value.get((mode, corner), LOOSE_PS)
    return value


def timing_documents(setup, shifts=None, hold=None):
    """cuamba-timing/1 documents of the quad trunk.

    setup and hold map (launch, capture) to a slack, or to {(mode, corner):
    slack}, and shifts moves a leaf later by {(mode, corner, instance): ps}.
    """
    shifts = shifts or {}
    hold = hold or {}
    documents = []
    for mode in MODES:
        for corner in CORNERS:
            pins = [{"pin": f"{name}/clk",
                     "arrival_ps": PIN_ARRIVAL[corner] + shifts.get((mode, corner, name), 0.0),
                     "slew_ps": 20.0} for name in INSTANCES]
            paths = [{"from": pair[0], "to": pair[1],
                      "setup_ps": slack_of(setup, pair, mode, corner),
                      "hold_ps": slack_of(hold, pair, mode, corner)}
                     for pair in sorted(set(setup) | set(hold))]
            documents.append({"format": refine.TIMING_FORMAT, "mode": mode, "corner": corner,
                              "pins": pins, "paths": paths, "electrical": []})
    return documents


def timings(setup, shifts=None, hold=None):
    return refine.collect_timing(timing_documents(setup, shifts, hold), "stand-in",
                                 MODES, CORNERS)


def planner(timing, bound, guard=0.0, trunk=None):
    trunk = trunk if trunk is not None else quad_trunk()
    analysis = refine.analyze(trunk, timing, TABLES, MODES, CORNERS, bound)
    return refine.Planner(trunk, analysis, timing, TABLES, technology(), Sites(), MODES,
                          CORNERS, "place", setup_guard=guard)


def delay_move(instance, master, shift, only=None):
    """Cell inserted at a leaf pin, delaying it by shift, or by only's ps per (mode, corner)."""
    delta = {(f"{instance}/clk", mode, corner):
             shift if only is None else only.get((mode, corner), 0.0)
             for mode in MODES for corner in CORNERS}
    return ("insert", f"{instance}/clk", master, delta)


def choose(rules, moves):
    rules.setup_moves = lambda: list(moves)
    rules.recover_setup()
    return [(edit["loads"][0].split("/")[0], edit["master"]) for edit in rules.edits]


def label(move):
    return (move[1].split("/")[0], move[2])


def func_slow(slack):
    return {("func", "slow"): slack}


# ==================================================================
# When recovery runs
# ==================================================================
# u_a launches to u_c. A cell at u_c delays the capture by 8 ps in every
# mode and corner, well inside the 40 ps bound.

TRIGGER_MOVE = delay_move("u_c", "BUF_S", 8.0)


@pytest.mark.parametrize("slack, guard, taken", [
    (-10.0, 0.0, True), (5.0, 0.0, False), (5.0, 10.0, True), (12.0, 10.0, False),
    (-10.0, 10.0, True)])
def test_recovery_runs_below_the_guard(slack, guard, taken):
    rules = planner(timings({("u_a", "u_c"): func_slow(slack)}), 40.0, guard)

    chosen = choose(rules, [TRIGGER_MOVE])

    assert bool(chosen) == taken, chosen


@pytest.mark.parametrize("slack, guard, taken", [(5.0, 10.0, True), (5.0, 0.0, False)])
def test_recovery_with_offered_moves(slack, guard, taken):
    """The planner's own candidates are used once the worst pair is below the guard."""
    rules = planner(timings({("u_a", "u_c"): func_slow(slack)}), 40.0, guard)

    rules.recover_setup()

    assert bool(rules.edits) == taken, rules.edits


# ==================================================================
# Setup sum and worst slack
# ==================================================================

@pytest.mark.parametrize("slack, taken", [(8.9, True), (9.0, False), (9.5, False)])
def test_pair_counts_only_up_to_the_guard(slack, taken):
    """With G = 10 ps, a pair at s gains at most 10 - s, and the sum must rise by over 1 ps."""
    rules = planner(timings({("u_a", "u_c"): func_slow(slack)}), 40.0, 10.0)

    chosen = choose(rules, [delay_move("u_c", "BUF_S", 5.0)])

    assert bool(chosen) == taken, chosen


@pytest.mark.parametrize("guard, winner", [(10.0, "u_c"), (0.0, "u_d")])
def test_sum_with_and_without_guard(guard, winner):
    """u_a to u_c at +4 ps and u_b to u_d at -3 ps.

    Delaying u_c by 6 ps gains 6 ps with G = 10 ps and nothing with G = 0.
    Delaying u_d by 5 ps gains 5 ps with G = 10 ps and 3 ps with G = 0.
    """
    setup = {("u_a", "u_c"): func_slow(4.0), ("u_b", "u_d"): func_slow(-3.0)}
    moves = [delay_move("u_c", "BUF_S", 6.0), delay_move("u_d", "BUF_S", 5.0)]

    for order in (moves, moves[::-1]):
        chosen = choose(planner(timings(setup), 40.0, guard), order)

        assert chosen == [(winner, "BUF_S")], (guard, chosen)


def test_sum_counts_every_mode_and_corner():
    """u_a to u_c at +5 ps in two modes and corners beats u_b to u_d at +2 ps in one."""
    setup = {("u_a", "u_c"): {("func", "slow"): 5.0, ("test", "fast"): 5.0},
             ("u_b", "u_d"): func_slow(2.0)}
    both = delay_move("u_c", "BUF_S", 5.0)
    single = delay_move("u_d", "BUF_S", 8.0)

    for order in ([both, single], [single, both]):
        chosen = choose(planner(timings(setup), 40.0, 10.0), order)

        assert chosen == [label(both)], chosen


@pytest.mark.parametrize("reverse_slack, taken", [(9.0, False), (11.0, True)])
def test_worst_slack_without_guard_may_not_fall(reverse_slack, taken):
    """A later u_c gains 10 ps on its captures, and its launch to u_d falls by 5 ps.

    At 9 ps the launch ends at 4 ps, below the worst before (5 ps), so the
    move is refused although the guarded sum rises by 5 ps.
    """
    setup = {("u_a", "u_c"): func_slow(5.0), ("u_b", "u_c"): func_slow(5.0),
             ("u_c", "u_d"): func_slow(reverse_slack)}
    rules = planner(timings(setup), 40.0, 10.0)

    chosen = choose(rules, [delay_move("u_c", "BUF_S", 5.0)])

    assert bool(chosen) == taken, chosen


# ==================================================================
# Choice among candidates
# ==================================================================
# G = 10 ps. u_a to u_c at +4 ps and u_b to u_d at -3 ps, in func at the
# slow corner. Areas: BUF_S 1.0, DLY_A 1.5, BUF_F 2.0.

CHOICE_SETUP = {("u_a", "u_c"): func_slow(4.0), ("u_b", "u_d"): func_slow(-3.0)}

ORDERS = {
    # sums up 6 and 5 ps, worst -3 and 2 ps
    "highest sum": (delay_move("u_c", "BUF_F", 6.0), delay_move("u_d", "BUF_S", 5.0)),
    # sums up 6 ps each, worst 3 and -3 ps
    "highest worst": (delay_move("u_d", "BUF_F", 6.0), delay_move("u_c", "BUF_S", 6.0)),
    # same figures
    "least area": (delay_move("u_c", "DLY_A", 6.0), delay_move("u_c", "BUF_F", 6.0)),
}


@pytest.mark.parametrize("rule", ORDERS)
def test_choice_order(rule):
    winner, loser = ORDERS[rule]

    for moves in ([winner, loser], [loser, winner]):
        chosen = choose(planner(timings(CHOICE_SETUP), 40.0, 10.0), moves)

        assert chosen == [label(winner)], (moves, chosen)


@pytest.mark.parametrize("reverse", [False, True])
def test_worst_slack_is_compared_above_the_guard(reverse):
    """Both moves take the only pair past G, so the sums tie and the raw worst decides.

    Clipped at G the worst slacks would tie too, and the smaller cell would win.
    """
    later = delay_move("u_c", "BUF_F", 11.0)
    smaller = delay_move("u_c", "BUF_S", 8.0)
    moves = [smaller, later] if reverse else [later, smaller]

    chosen = choose(planner(timings({("u_a", "u_c"): func_slow(4.0)}), 40.0, 10.0), moves)

    assert chosen == [label(later)], chosen


# ==================================================================
# Predicted skew ceiling
# ==================================================================
# Bound 20 ps, so the ceiling is 18 ps where the skew before was lower.
# u_a launches to u_c at -10 ps in func at the slow corner, and a move
# delays u_c. u_d may start 19 ps late or early in test at the fast corner.

CEILING_BOUND_PS = 20.0
CEILING_SETUP = {("u_a", "u_c"): func_slow(-10.0)}


def ceiling_case(u_d_late=0.0):
    shifts = {("test", "fast", "u_d"): u_d_late}
    return planner(timings(CEILING_SETUP, shifts), CEILING_BOUND_PS, 0.0)


@pytest.mark.parametrize("shift, taken", [(12.0, True), (18.0, True), (18.5, False)])
def test_skew_may_rise_to_the_bound_less_2_ps(shift, taken):
    chosen = choose(ceiling_case(), [delay_move("u_c", "BUF_S", shift)])

    assert bool(chosen) == taken, chosen


@pytest.mark.parametrize("mode, corner", [(mode, corner) for mode in MODES for corner in CORNERS])
def test_ceiling_holds_in_each_mode_and_corner(mode, corner):
    """18.5 ps in one mode and corner alone refuses the move, 18 ps there keeps it."""
    over = {(other_mode, other_corner): 5.0 for other_mode in MODES for other_corner in CORNERS}
    over[(mode, corner)] = 18.5
    at = {**over, (mode, corner): 18.0}

    assert choose(ceiling_case(), [delay_move("u_c", "BUF_S", 0.0, over)]) == []
    assert choose(ceiling_case(), [delay_move("u_c", "BUF_S", 0.0, at)]) != []


@pytest.mark.parametrize("u_d_late, shift, taken", [
    (19.0, 12.0, True),     # test/fast stays at its 19 ps
    (19.0, 18.0, True),
    (19.0, 18.5, False),    # the other modes and corners pass 18 ps
    (-19.0, 5.0, False),    # test/fast grows from 19 to 24 ps
])
def test_skew_above_the_ceiling_may_not_grow(u_d_late, shift, taken):
    rules = ceiling_case(u_d_late)
    assert rules.analysis.within()

    chosen = choose(rules, [delay_move("u_c", "BUF_S", shift)])

    assert bool(chosen) == taken, chosen


# ==================================================================
# Timed check of a recovery round
# ==================================================================
# Bound 15 ps, ceiling 13 ps. The recovery round delays u_c by 8 ps for
# u_a to u_c at -10 ps. Its timing puts u_c `late` ps after the rest in
# one mode and corner. u_d may start 14 ps late in test at the fast corner.

TIMED_BOUND_PS = 15.0
TIMED_SETUP = {("u_a", "u_c"): func_slow(-10.0)}
AFTER_SETUP = {("u_a", "u_c"): func_slow(-2.0)}


def make_inputs(bound, guard=0.0):
    balance = SimpleNamespace(bound_ps=bound, setup_guard_ps=guard, skew_fraction=0.03,
                              period_ps=bound / 0.03)
    config = SimpleNamespace(balance=balance, mode_names=list(MODES), corner_names=list(CORNERS))
    return SimpleNamespace(config=config, tables=TABLES, tech=technology(), site_map=Sites())


def recovery_round(u_d_late=0.0):
    before = timings(TIMED_SETUP, {("test", "fast", "u_d"): u_d_late})
    trunk = quad_trunk()
    rules = planner(before, TIMED_BOUND_PS, 0.0, trunk)
    analysis = rules.analysis
    assert choose(rules, [delay_move("u_c", "BUF_S", 8.0)]) == [("u_c", "BUF_S")]
    return trunk, rules, before, analysis


def timed_check(rules, trunk, before, analysis, shifts, setup=AFTER_SETUP):
    after = timings(setup, shifts)
    return rounds.check_round(make_inputs(TIMED_BOUND_PS), trunk, rules, before, after,
                              analysis)


@pytest.mark.parametrize("late, undone", [(8.0, False), (13.0, False), (13.5, True),
                                          (14.5, True)])
@pytest.mark.parametrize("mode, corner", [("func", "slow"), ("test", "fast")])
def test_recovery_round_timed_above_the_ceiling_is_undone(mode, corner, late, undone):
    trunk, rules, before, analysis = recovery_round()
    shifts = {(mode, corner, "u_c"): late}

    checked, rejection = timed_check(rules, trunk, before, analysis, shifts)

    assert checked is not None
    if undone:
        assert rejection is not None and rejection.reason == "timed_worse", rejection
        assert set(rejection.moves) == {item[0] for item in rules.chosen}
        assert rejection.leg is None
    else:
        assert rejection is None, rejection


@pytest.mark.parametrize("u_d_late, undone", [(14.0, False), (14.5, True)])
def test_recovery_round_keeps_a_higher_skew_before(u_d_late, undone):
    """test/fast starts at 14 ps, over 13 ps, and may time there but not above it."""
    trunk, rules, before, analysis = recovery_round(14.0)
    shifts = {("test", "fast", "u_d"): u_d_late}

    _, rejection = timed_check(rules, trunk, before, analysis, shifts)

    assert (rejection is not None and rejection.reason == "timed_worse") == undone, rejection


def test_correction_round_is_not_held_to_the_ceiling():
    """u_c starts 20 ps early at the slow corner and 10 ps at the fast one.

    A correction round that leaves func/fast at 14 ps, within the bound but
    over max(13 ps, 10 ps), is kept.
    """
    shifts = {(mode, corner, "u_c"): -early
              for mode in MODES for corner, early in (("slow", 20.0), ("fast", 10.0))}
    before = timings({}, shifts)
    trunk = quad_trunk()
    rules = planner(before, TIMED_BOUND_PS, 0.0, trunk)
    analysis = rules.analysis
    assert not analysis.within()
    rules.run()
    assert rules.edits and rules.chosen

    after = {("func", "fast", "u_c"): 14.0}
    checked, rejection = timed_check(rules, trunk, before, analysis, after, {})

    assert checked is not None
    assert rejection is None, rejection


# ==================================================================
# Guard from the configuration in the rounds
# ==================================================================
# Every leaf is on time and u_a launches to u_c at +5 ps. After an edit
# the stand-in session times the pair at +20 ps.

class Session:
    OffRangeError = type("OffRangeError", (Exception,), {})

    def __init__(self):
        self.edits = []

    def apply_edits(self, config, database, edits_json, work):
        self.edits.append(json.loads(Path(edits_json).read_text()))
        written = Path(work) / "trunk.odb"
        written.write_text(f"round {len(self.edits)}\n")
        (Path(work) / "trunk.spef").write_text("spef\n")
        return {"database": str(written), "spef": str(Path(work) / "trunk.spef")}

    def time_all(self, config, database, folder, **options):
        slack = 20.0 if self.edits else 5.0
        return timing_documents({("u_a", "u_c"): func_slow(slack)})


@pytest.mark.parametrize("guard, rounds_made", [(0.0, 0), (10.0, 1)])
def test_rounds_take_the_guard_from_the_configuration(tmp_path, guard, rounds_made):
    work = make_work(tmp_path)
    database = tmp_path / "placed.odb"
    database.write_text("start\n")
    session = Session()

    rounds.refine_rounds(make_inputs(40.0, guard), quad_trunk(), session, work, database,
                         "place")

    assert len(session.edits) == rounds_made, session.edits
