# ------------------------------------------------------------------
# test_setup_recovery.py  Setup recovery moves of the refine planner
# ------------------------------------------------------------------
import pytest

from cuamba_cts import model, refine

MODES = ["func", "test"]
CORNERS = ["slow", "fast"]
LIMIT_MARGIN_PS = 2.0
GAIN_PS = 1.0


# ------------------------------------------------------------------
# Stand-in cells and latency tables
# ------------------------------------------------------------------

class Cell:
    """Cell whose delay and output slew are the same at every input slew and load."""

    input_pin = "A"
    output_pin = "Y"

    def __init__(self, name, delay_ps, area):
        self.name = name
        self.area = area
        self.delay_ps = delay_ps

    def delay(self, in_slew, load):
        return self.delay_ps

    def slew(self, in_slew, load):
        return 20.0

    def input_cap(self, pin=None):
        return 1.0


# Name: (slow delay, fast delay, area)
BUFFERS = {"BUF_S": (20.0, 10.0, 1.0), "BUF_F": (17.0, 8.5, 2.0)}
DELAY_CELLS = {"DLY_A": (30.0, 15.0, 1.5), "DLY_B": (30.0, 15.0, 3.0)}


def technology():
    def cells(table, corner):
        index = CORNERS.index(corner)
        return {name: Cell(name, values[index], values[2]) for name, values in table.items()}

    return model.Technology(
        buffers={corner: cells(BUFFERS, corner) for corner in CORNERS},
        delay_cells={corner: cells(DELAY_CELLS, corner) for corner in CORNERS},
        r_ohm_per_um=10.0, c_ff_per_um=0.2, target_slew_ps=50.0)


class Table:
    """Partition latency that does not depend on pin slew."""

    def latency(self, corner, slew):
        return {"slow": 200.0, "fast": 100.0}[corner]

    def lookup(self, corner, slew):
        return self.latency(corner, slew), False

    def pin_cap(self, corner):
        return 2.0


# ------------------------------------------------------------------
# Synthetic trunk
# ------------------------------------------------------------------

def element(name, master, net_in, net_out, location=(0.0, 0.0)):
    kind = "delay_cell" if "_dly_" in name else "buffer"
    return {"master": master, "kind": kind, "net_in": net_in, "net_out": net_out,
            "input": f"{name}/A", "output": f"{name}/Y", "location": list(location),
            "detour_um": 0.0, "branch": ""}


def leaf(pin, path, trunk_net, kind="partition", master="part_a", mode="", source=None):
    record = {"pin": pin, "instance": pin.rsplit("/", 1)[0], "master": master, "kind": kind,
              "mode": mode, "net": source or "clk_root", "path": list(path),
              "trunk_net": trunk_net, "location": [0.0, 0.0],
              "clocks": {"func": "clk", "test": "test_clk"}}
    if source:
        record["source"] = source
    return record


def trunk_dict(groups):
    """Root buffer, then one buffer per group driving that group's leaves directly.

    groups maps each stage buffer's name to its leaf instances. Every buffer
    is a BUF_S, so BUF_F is its only resize and makes it faster.
    """
    elements = {"cuamba_buf_1": element("cuamba_buf_1", "BUF_S", "clk_root", "cuamba_net_1")}
    leaves = []
    for index, (name, instances) in enumerate(groups.items(), start=2):
        net = f"cuamba_net_{index}"
        elements[name] = element(name, "BUF_S", "cuamba_net_1", net, (100.0 * index, 0.0))
        for instance in instances:
            leaves.append(leaf(f"{instance}/clk", ["cuamba_buf_1", name], net))
    return {"format": "cuamba-trunk/1", "elements": elements, "leaves": leaves, "muxes": [],
            "root_net": "clk_root", "nets": [], "warnings": []}


# Two parsers behind one shared buffer, and a third partition on its own
SHARED = {"cuamba_buf_2": ["u_a0", "u_a1"], "cuamba_buf_3": ["u_c"]}
SHARED_PINS = {"u_a0/clk", "u_a1/clk"}

# Four partitions, each behind a buffer of its own
SINGLE = {"cuamba_buf_2": ["u_a"], "cuamba_buf_3": ["u_b"], "cuamba_buf_4": ["u_c"],
          "cuamba_buf_5": ["u_d"]}


# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

PIN_ARRIVAL = {"slow": 300.0, "fast": 150.0}


def timings(trunk, setup, hold=None, arrivals=None):
    """Timing of every mode and corner.

    setup and hold map (from, to) to a slack, or to {(mode, corner): slack}.
    Every listed pair has both checks, 50 ps where the other map leaves it out.
    arrivals adds to the pin arrival of {(mode, corner, pin): ps}.
    """
    hold = hold or {}
    arrivals = arrivals or {}

    def slack(table, pair, mode, corner):
        value = table.get(pair, 50.0)
        return value.get((mode, corner), 50.0) if isinstance(value, dict) else value

    result = {}
    for mode in MODES:
        for corner in CORNERS:
            pins = {record["pin"]: (PIN_ARRIVAL[corner] + arrivals.get((mode, corner, record["pin"]), 0.0),
                                    20.0, None)
                    for record in trunk["leaves"]}
            paths = [{"from": pair[0], "to": pair[1],
                      "setup_ps": slack(setup, pair, mode, corner),
                      "hold_ps": slack(hold, pair, mode, corner)}
                     for pair in sorted(set(setup) | set(hold))]
            result[(mode, corner)] = {"mode": mode, "corner": corner, "pins": pins,
                                      "paths": paths, "electrical": [],
                                      "file": f"timing_{mode}_{corner}.json"}
    return result


def planner(trunk, timing, bound, site_map=None, guard=0.0):
    tables = {"part_a": Table(), "part_b": Table()}
    analysis = refine.analyze(trunk, timing, tables, MODES, CORNERS, bound)
    return refine.Planner(trunk, analysis, timing, tables, technology(), site_map,
                          MODES, CORNERS, "place", setup_guard=guard)


def setup_figures(timing, arrival_change):
    """Worst setup slack and sum of the negative ones, with launch and capture shifted."""
    slacks = []
    for (mode, corner), entry in timing.items():
        for path in entry["paths"]:
            shift = {pin.rsplit("/", 1)[0]: value
                     for (pin, pin_mode, pin_corner), value in arrival_change.items()
                     if (pin_mode, pin_corner) == (mode, corner)}
            slacks.append(path["setup_ps"] - shift.get(path["from"], 0.0)
                          + shift.get(path["to"], 0.0))
    return min(slacks), sum(min(0.0, value) for value in slacks)


def arrival_change(before, after):
    return {key: after[key] - before[key] for key in before}


def skews(arrivals):
    result = {}
    for mode in MODES:
        for corner in CORNERS:
            values = [value for (_, pin_mode, pin_corner), value in arrivals.items()
                      if (pin_mode, pin_corner) == (mode, corner)]
            result[(mode, corner)] = max(values) - min(values)
    return result


# ------------------------------------------------------------------
# Shared stage
# ------------------------------------------------------------------
# Both parsers launch to u_c with -10 ps at the slow corner of each mode.
# Every inserted cell delays by at least 17 ps and BUF_F is 3 ps faster
# than BUF_S at the slow corner (1.5 ps at the fast one), so with a 15 ps
# bound only a faster cuamba_buf_2 stays 2 ps inside it.
BOUND_PS = 15.0
SHARED_SETUP = {("u_a0", "u_c"): {(mode, "slow"): -10.0 for mode in MODES},
                ("u_a1", "u_c"): {(mode, "slow"): -10.0 for mode in MODES}}


def shared_case(bound=BOUND_PS, setup=None, hold=None, arrivals=None, guard=0.0):
    trunk = trunk_dict(SHARED)
    timing = timings(trunk, SHARED_SETUP if setup is None else setup, hold, arrivals)
    return planner(trunk, timing, bound, guard=guard), timing


def shared_stage_edit(edit):
    return (edit["op"] == "resize" and edit["instance"] == "cuamba_buf_2") or \
        (edit["op"] == "insert" and edit["loads"] == ["cuamba_buf_2/A"])


def test_shared_stage_move_recovers_setup():
    """Two leaves behind one buffer are moved at that buffer, with more setup sum and no lower worst."""
    rules, timing = shared_case()
    before = dict(rules.arrival)
    worst_before, total_before = setup_figures(timing, {})

    rules.recover_setup()

    assert len(rules.edits) == 1, rules.edits
    assert shared_stage_edit(rules.edits[0]), rules.edits
    change = arrival_change(before, rules.arrival)
    for mode in MODES:
        for corner in CORNERS:
            shared = {change[(pin, mode, corner)] for pin in SHARED_PINS}
            assert len(shared) == 1 and shared != {0.0}, (mode, corner, change)
            assert change[("u_c/clk", mode, corner)] == 0.0
    worst, total = setup_figures(timing, change)
    assert total > total_before + GAIN_PS
    assert worst >= worst_before
    assert max(skews(rules.arrival).values()) <= BOUND_PS - LIMIT_MARGIN_PS


def test_shared_stage_move_in_a_full_round():
    """A round within the bound makes the shared-stage move and nothing else."""
    rules, _ = shared_case()

    edits = rules.run()

    assert len(edits) == 1 and shared_stage_edit(edits[0]), edits


# ------------------------------------------------------------------
# Skew margin
# ------------------------------------------------------------------
# The faster cuamba_buf_2 makes both parsers 3 ps earlier at the slow
# corner and 1.5 ps at the fast one. Under the 15 ps bound the skew may
# reach 13 ps. Some cases start the test mode's fast corner with u_c later,
# or earlier, by the given amount.

def test_recovery_margin_value():
    assert refine.RECOVERY_SKEW_MARGIN_PS == LIMIT_MARGIN_PS


@pytest.mark.parametrize("bound", [4.9, 5.1])
def test_skew_margin_edge(bound):
    """The move is refused once its 3 ps of skew would come within 2 ps of the bound."""
    rules, _ = shared_case(bound=bound)

    rules.recover_setup()

    if bound - LIMIT_MARGIN_PS < 3.0:
        assert rules.edits == []
    else:
        assert len(rules.edits) == 1 and shared_stage_edit(rules.edits[0]), rules.edits


@pytest.mark.parametrize("u_c_later, taken", [(11.0, True), (12.0, False)])
def test_skew_margin_in_one_mode_and_corner(u_c_later, taken):
    """Skew beyond the margin in one mode and corner alone refuses the move."""
    rules, _ = shared_case(arrivals={("test", "fast", "u_c/clk"): u_c_later})

    rules.recover_setup()

    assert bool(rules.edits) == taken, rules.edits


@pytest.mark.parametrize("u_c_later, taken", [(-14.0, True), (14.0, False)])
def test_skew_already_beyond_margin_may_not_grow(u_c_later, taken):
    """Where the skew is already past the margin, the move may narrow it but not widen it."""
    rules, _ = shared_case(arrivals={("test", "fast", "u_c/clk"): u_c_later})
    assert rules.analysis.within()

    rules.recover_setup()

    assert bool(rules.edits) == taken, rules.edits


# ------------------------------------------------------------------
# Setup guard
# ------------------------------------------------------------------
# Both parsers launch to u_c with +4 ps at the slow corner of each mode.
# With a guard above 4 ps the pairs count as failing by the guard less
# 4 ps, and the faster cuamba_buf_2 raises each by 3 ps. A guard of
# 4.2 ps leaves a gain of 4 x 0.2 ps, which is not more than 1 ps.

GUARD_SETUP = {pair: {(mode, "slow"): 4.0 for mode in MODES} for pair in SHARED_SETUP}


@pytest.mark.parametrize("guard, taken", [(0.0, False), (4.0, False), (4.2, False),
                                          (4.4, True), (30.0, True)])
def test_setup_guard_counts_pairs_below_it(guard, taken):
    rules, _ = shared_case(setup=GUARD_SETUP, guard=guard)

    rules.recover_setup()

    if taken:
        assert len(rules.edits) == 1 and shared_stage_edit(rules.edits[0]), rules.edits
        assert rules.recovery
    else:
        assert rules.edits == [] and not rules.recovery


def test_setup_guard_figures():
    """The sum counts each slack's shortfall below the guard, and the worst slack stays the slack."""
    rules, timing = shared_case(setup=GUARD_SETUP)
    slacks = rules.setup_slacks({})

    worst, total = rules.setup_figures({}, 30.0)

    assert worst == min(slacks) == 4.0
    assert total == pytest.approx(sum(min(0.0, slack - 30.0) for slack in slacks))
    assert total == pytest.approx(-26.0 * len(MODES) * len(SHARED_SETUP))
    assert rules.setup_figures({}) == (4.0, 0.0)


# ------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------

@pytest.mark.parametrize("corner, hold, taken", [
    ("fast", 1.0, False), ("fast", 2.0, True), ("slow", 2.5, False), ("slow", 3.5, True)])
def test_move_that_breaks_hold_is_refused(corner, hold, taken):
    """An earlier launch from u_a0 that takes its hold slack to u_c below zero is refused."""
    rules, _ = shared_case(hold={("u_a0", "u_c"): {("func", corner): hold}})

    rules.recover_setup()

    assert bool(rules.edits) == taken, rules.edits


# ------------------------------------------------------------------
# When recovery runs
# ------------------------------------------------------------------

def test_no_move_over_the_bound():
    """Nothing is moved for setup while one mode and corner is over the bound."""
    rules, _ = shared_case(arrivals={("func", "slow", "u_a0/clk"): BOUND_PS + 5.0})
    assert not rules.analysis.within()

    rules.recover_setup()

    assert rules.edits == []


@pytest.mark.parametrize("slack", [0.0, 5.0])
def test_no_move_without_negative_setup(slack):
    """Nothing is moved for setup when the worst setup slack is not negative."""
    setup = {pair: {(mode, "slow"): slack for mode in MODES} for pair in SHARED_SETUP}
    rules, _ = shared_case(setup=setup)

    rules.recover_setup()

    assert rules.edits == []


def test_no_move_after_a_correction():
    """A round that has made a correction makes no setup move."""
    rules, _ = shared_case()
    correction = ("resize", "cuamba_buf_3", "BUF_F", rules.resize_delta("cuamba_buf_3", "BUF_F"))
    assert rules.apply(correction)
    made = list(rules.edits)

    rules.recover_setup()

    assert rules.edits == made


# ------------------------------------------------------------------
# Choice among candidates
# ------------------------------------------------------------------
# The candidate list is fixed here, so that each move's figures are known.
# u_a launches to u_c with -30 ps and u_b to u_d with -10 ps, in the
# functional mode at the slow corner. A move delays u_c or u_d by the same
# amount in every mode and corner, within a 40 ps bound.

CHOICE_SETUP = {("u_a", "u_c"): {("func", "slow"): -30.0},
                ("u_b", "u_d"): {("func", "slow"): -10.0}}


def choice_case(setup=CHOICE_SETUP):
    trunk = trunk_dict(SINGLE)
    return planner(trunk, timings(trunk, setup), 40.0)


def delay_move(instance, master, shift):
    delta = {(f"{instance}/clk", mode, corner): shift for mode in MODES for corner in CORNERS}
    return ("insert", f"{instance}/clk", master, delta)


def choose(rules, moves):
    rules.setup_moves = lambda: list(moves)
    rules.recover_setup()
    return [(edit["loads"], edit["master"]) for edit in rules.edits]


# Sums below are raised by 5 or 8 ps, worst slacks are -25, -22 or -30 ps
ORDERS = {
    "highest sum": (delay_move("u_d", "DLY_B", 8.0), delay_move("u_c", "BUF_S", 5.0)),
    "highest worst": (delay_move("u_c", "DLY_B", 8.0), delay_move("u_d", "BUF_S", 8.0)),
    "least area": (delay_move("u_c", "DLY_A", 8.0), delay_move("u_c", "DLY_B", 8.0)),
}


@pytest.mark.parametrize("reverse", [False, True])
@pytest.mark.parametrize("rule", ORDERS)
def test_choice_order(rule, reverse):
    """Highest sum first, then highest worst slack, then least cell area, in any list order."""
    winner, loser = ORDERS[rule]
    moves = [loser, winner] if reverse else [winner, loser]

    chosen = choose(choice_case(), moves)

    assert chosen == [([winner[1]], winner[2])]


@pytest.mark.parametrize("shift, taken", [(1.0, False), (1.2, True)])
def test_sum_must_rise_by_more_than_1_ps(shift, taken):
    rules = choice_case()

    chosen = choose(rules, [delay_move("u_c", "DLY_A", shift)])

    assert bool(chosen) == taken, chosen


@pytest.mark.parametrize("reverse_slack, taken", [(-21.0, False), (-10.0, True)])
def test_worst_slack_may_not_fall(reverse_slack, taken):
    """A later u_c gains on its two captures but is refused where its launch becomes the worst."""
    setup = {("u_a", "u_c"): {("func", "slow"): -20.0},
             ("u_b", "u_c"): {("func", "slow"): -20.0},
             ("u_c", "u_d"): {("func", "slow"): reverse_slack}}

    chosen = choose(choice_case(setup), [delay_move("u_c", "DLY_A", 5.0)])

    assert bool(chosen) == taken, chosen


# ------------------------------------------------------------------
# Merge mux leg
# ------------------------------------------------------------------
# The test leg runs cuamba_dly_2, cuamba_dly_3 to the bypass mux input.
# cuamba_dly_2 loads cuamba_net_1, which the functional leaves use, and
# cuamba_net_7 and cuamba_net_8 carry the test mode alone.

FUNCTIONAL_NETS = {"clk_root", "cuamba_net_1", "cuamba_net_2", "cuamba_net_3", "cuamba_net_4",
                   "cuamba_net_5", "cuamba_net_6", "clk_sched", "cuamba_net_9"}


def leg_trunk():
    elements = {
        "cuamba_buf_1": element("cuamba_buf_1", "BUF_S", "clk_root", "cuamba_net_1"),
        "cuamba_buf_2": element("cuamba_buf_2", "BUF_S", "cuamba_net_1", "cuamba_net_2"),
        "cuamba_buf_3": element("cuamba_buf_3", "BUF_S", "cuamba_net_2", "cuamba_net_3"),
        "cuamba_buf_4": element("cuamba_buf_4", "BUF_S", "cuamba_net_2", "cuamba_net_4"),
        "cuamba_buf_5": element("cuamba_buf_5", "BUF_S", "cuamba_net_1", "cuamba_net_5"),
        "cuamba_dly_1": element("cuamba_dly_1", "DLY_A", "cuamba_net_5", "cuamba_net_6"),
        "cuamba_dly_2": element("cuamba_dly_2", "DLY_A", "cuamba_net_1", "cuamba_net_7"),
        "cuamba_dly_3": element("cuamba_dly_3", "DLY_A", "cuamba_net_7", "cuamba_net_8"),
        "cuamba_buf_6": element("cuamba_buf_6", "BUF_S", "clk_sched", "cuamba_net_9"),
    }
    shared = ["cuamba_buf_1", "cuamba_buf_2"]
    leaves = [
        leaf("u_a0/clk", shared + ["cuamba_buf_3"], "cuamba_net_3"),
        leaf("u_a1/clk", shared + ["cuamba_buf_4"], "cuamba_net_4"),
        leaf("u_div/CLK", ["cuamba_buf_1", "cuamba_buf_5", "cuamba_dly_1"], "cuamba_net_6",
             kind="divider", master="DFF", mode="func"),
        leaf("u_bypass/B1", ["cuamba_buf_1", "cuamba_dly_2", "cuamba_dly_3"], "cuamba_net_8",
             kind="merge", master="AO22", mode="test"),
        leaf("u_b0/clk", ["cuamba_buf_6"], "cuamba_net_9", master="part_b", source="clk_sched"),
    ]
    muxes = [{"instance": "u_bypass", "net": "clk_sched",
              "inputs": {"func": {"pin": "u_div/CLK", "through": []},
                         "test": {"pin": "u_bypass/B1", "through": []}}}]
    return {"format": "cuamba-trunk/1", "elements": elements, "leaves": leaves,
            "muxes": muxes, "root_net": "clk_root", "nets": [], "warnings": []}


def move_net(trunk, move):
    """Net at the pin that a move works on."""
    if move[0] == "insert":
        name, _ = move[1].rsplit("/", 1)
        if name in trunk["elements"]:
            return trunk["elements"][name]["net_in"]
        return next(record["trunk_net"] for record in trunk["leaves"] if record["pin"] == move[1])
    return trunk["elements"][move[1]]["net_in"]


def test_test_leg_moves_keep_off_functional_nets():
    """On the test leg, no setup move is offered at a pin on a net that functional leaves use."""
    trunk = leg_trunk()
    timing = timings(trunk, {("u_a0", "u_b0"): {("test", "slow"): -10.0}})
    rules = planner(trunk, timing, 40.0)

    moves = rules.setup_moves()

    test_only = [move for move in moves if {mode for _, mode, _ in move[3]} == {"test"}]
    assert test_only, "no move on the test leg was offered"
    assert all(move_net(trunk, move) not in FUNCTIONAL_NETS for move in test_only), \
        [move[:3] for move in test_only if move_net(trunk, move) in FUNCTIONAL_NETS]
    targets = {(move[0], move[1]) for move in moves}
    assert ("resize", "cuamba_dly_2") not in targets
    assert ("insert", "cuamba_dly_2/A") not in targets
    assert ("resize", "cuamba_dly_3") in targets
    assert ("insert", "cuamba_dly_3/A") in targets


# ------------------------------------------------------------------
# Resize family
# ------------------------------------------------------------------
# u_a has cuamba_buf_2 and cuamba_dly_1 on its own path, behind the root
# buffer that it shares with u_c. Every stage stands at the origin, so a
# 5 um detour step fits the reach of a delay cell as well as a buffer.

class Sites:
    """Site map on which every spot is free."""

    row_height = 0.27

    def nearest_free(self, x, y, width_um):
        return (x, y)

    def occupy(self, x, y, width_um):
        pass


FAMILIES = {"buffer": set(BUFFERS), "delay_cell": set(DELAY_CELLS)}
RESIZED = [("cuamba_dly_1", "DLY_A", "delay_cell"), ("cuamba_dly_1", "DLY_B", "delay_cell"),
           ("cuamba_buf_2", "BUF_S", "buffer"), ("cuamba_buf_2", "BUF_F", "buffer")]


def resize_trunk(name, master):
    elements = {
        "cuamba_buf_1": element("cuamba_buf_1", "BUF_S", "clk_root", "cuamba_net_1"),
        "cuamba_buf_2": element("cuamba_buf_2", "BUF_S", "cuamba_net_1", "cuamba_net_2"),
        "cuamba_dly_1": element("cuamba_dly_1", "DLY_A", "cuamba_net_2", "cuamba_net_3"),
        "cuamba_buf_3": element("cuamba_buf_3", "BUF_S", "cuamba_net_1", "cuamba_net_4"),
    }
    elements[name]["master"] = master
    leaves = [leaf("u_a/clk", ["cuamba_buf_1", "cuamba_buf_2", "cuamba_dly_1"], "cuamba_net_3"),
              leaf("u_c/clk", ["cuamba_buf_1", "cuamba_buf_3"], "cuamba_net_4")]
    return {"format": "cuamba-trunk/1", "elements": elements, "leaves": leaves, "muxes": [],
            "root_net": "clk_root", "nets": [], "warnings": []}


def resize_case(name, master, detoured):
    """Planner of a round on the resize trunk, after a round that detoured name if asked."""
    trunk = resize_trunk(name, master)
    if detoured:
        first = planner(trunk, timings(trunk, {}), 40.0, Sites())
        moves = [move for move in first.candidates("u_a/clk", "func")[0]
                 if move[:2] == ("move", name)]
        assert moves, f"no detour of {name} was offered"
        assert first.apply(moves[0])
        assert trunk["elements"][name]["kind"] == "detour"
        assert trunk["elements"][name]["master"] == master
    return planner(trunk, timings(trunk, {}), 40.0, Sites())


def resizes_of(moves, name):
    return [move[2] for move in moves if move[0] == "resize" and move[1] == name]


@pytest.mark.parametrize("detoured", [False, True], ids=["placed", "detoured"])
@pytest.mark.parametrize("name, master, family", RESIZED)
def test_correction_resize_stays_in_family(name, master, family, detoured):
    """A correction resizes a cell only to the other masters of its own kind."""
    rules = resize_case(name, master, detoured)

    for mode in MODES:
        moves, _, _ = rules.candidates("u_a/clk", mode)

        offered = resizes_of(moves, name)
        assert sorted(offered) == sorted(FAMILIES[family] - {master}), (mode, offered)


@pytest.mark.parametrize("detoured", [False, True], ids=["placed", "detoured"])
@pytest.mark.parametrize("name, master, family", RESIZED)
def test_setup_resize_stays_in_family(name, master, family, detoured):
    """A setup move resizes a cell only to the other masters of its own kind."""
    rules = resize_case(name, master, detoured)

    offered = resizes_of(rules.setup_moves(), name)

    assert sorted(offered) == sorted(FAMILIES[family] - {master}), offered


@pytest.mark.parametrize("master", sorted(DELAY_CELLS))
def test_shared_detour_delay_cell_resize_stays_in_family(master):
    """A delay cell that two parsers share keeps to delay cells where it stands at a detour apex.

    The embedding labels a stage placed at a detour apex as a detour, and
    only the shared-stage moves reach a cell that no leaf has to itself.
    """
    trunk = trunk_dict(SHARED)
    trunk["elements"]["cuamba_dly_1"] = dict(
        element("cuamba_dly_1", master, "cuamba_net_2", "cuamba_net_4"), kind="detour")
    for record in trunk["leaves"]:
        if record["pin"] in SHARED_PINS:
            record["path"].append("cuamba_dly_1")
            record["trunk_net"] = "cuamba_net_4"
    rules = planner(trunk, timings(trunk, {}), 40.0)
    for pin in SHARED_PINS:
        for mode in MODES:
            assert resizes_of(rules.candidates(pin, mode)[0], "cuamba_dly_1") == []

    offered = resizes_of(rules.setup_moves(), "cuamba_dly_1")

    assert sorted(offered) == sorted(set(DELAY_CELLS) - {master}), offered
