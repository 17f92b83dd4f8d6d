# ------------------------------------------------------------------
# test_refine_checks.py  Timed skew undo and detour slew rules
# ------------------------------------------------------------------
import json
import re
from types import SimpleNamespace

import pytest

from cuamba_cts import model, refine
from cuamba_cts.rounds import MAX_REJECTIONS, MAX_ROUNDS, refine_rounds
from support import REASONS, REPO

MODES = ["func", "test"]
CORNERS = ["slow", "fast"]

# Figures of the refine round in the specification
TARGET_SLEW_PS = 50.0
DETOUR_MARGIN_PS = 1.0
NOISE_PS = 2.0


# ------------------------------------------------------------------
# Stand-in cells and latency tables
# ------------------------------------------------------------------

class Cell:
    """Cell whose delay and output slew are straight lines in input slew and load."""

    input_pin = "A"
    output_pin = "Y"

    def __init__(self, name, area, delay_ps, slew_ps, delay_per_ff=0.0, slew_per_ff=0.0,
                 delay_per_slew=0.0):
        self.name = name
        self.area = area
        self.delay_ps = delay_ps
        self.slew_ps = slew_ps
        self.delay_per_ff = delay_per_ff
        self.slew_per_ff = slew_per_ff
        self.delay_per_slew = delay_per_slew

    def delay(self, in_slew, load):
        return self.delay_ps + self.delay_per_slew * in_slew + self.delay_per_ff * load

    def slew(self, in_slew, load):
        return self.slew_ps + self.slew_per_ff * load

    def input_cap(self, pin=None):
        return 1.0


# Name: slow and fast figures (delay, slew, delay per fF, slew per fF,
# delay per ps of input slew), then area. DLY_W is the weak driver, whose
# output edge slows by 1.5 ps per fF of load at the slow corner.
CELLS = {
    "BUF_S": ((20.0, 10.0, 0.2, 0.05, 0.5), (10.0, 5.0, 0.1, 0.025, 0.25), 1.0),
    "BUF_F": ((17.0, 8.0, 0.1, 0.03, 0.5), (8.5, 4.0, 0.05, 0.015, 0.25), 2.0),
    "DLY_A": ((30.0, 10.0, 0.5, 0.3, 0.3), (15.0, 5.0, 0.25, 0.15, 0.15), 1.5),
    "DLY_W": ((40.0, 5.0, 1.0, 1.5, 0.3), (20.0, 2.5, 0.5, 0.75, 0.15), 1.5),
}
BUFFERS = ("BUF_S", "BUF_F")


def technology(weak_slew_per_ff=None):
    """Stand-in kit, with the slow slope of DLY_W replaced where given.

    The unbuffered reach is set far beyond every detour step, so that only
    the slew rule can leave a step out.
    """
    def cells(names, corner):
        index = CORNERS.index(corner)
        result = {}
        for name in names:
            delay, slew, delay_per_ff, slew_per_ff, delay_per_slew = CELLS[name][index]
            if name == "DLY_W" and corner == "slow" and weak_slew_per_ff is not None:
                slew_per_ff = weak_slew_per_ff
            result[name] = Cell(name, CELLS[name][2], delay, slew, delay_per_ff, slew_per_ff,
                                delay_per_slew)
        return result

    delays = [name for name in CELLS if name not in BUFFERS]
    return model.Technology(
        buffers={corner: cells(BUFFERS, corner) for corner in CORNERS},
        delay_cells={corner: cells(delays, corner) for corner in CORNERS},
        r_ohm_per_um=2.0, c_ff_per_um=0.2, target_slew_ps=TARGET_SLEW_PS,
        max_unbuffered_um=400.0)


PIN_CAP_FF = 2.0


class Table:
    """Partition latency that does not depend on pin slew."""

    def latency(self, corner, slew):
        return {"slow": 200.0, "fast": 100.0}[corner]

    def lookup(self, corner, slew):
        return self.latency(corner, slew), False

    def pin_cap(self, corner):
        return PIN_CAP_FF


TABLES = {"part_a": Table()}


class Sites:
    """Site map on which every spot is free."""

    row_height = 0.27

    def nearest_free(self, x, y, width_um):
        return (x, y)

    def occupy(self, x, y, width_um):
        pass


# ------------------------------------------------------------------
# Synthetic trunk
# ------------------------------------------------------------------

def element(name, master, net_in, net_out, location=(0.0, 0.0)):
    kind = "delay_cell" if "_dly_" in name else "buffer"
    return {"master": master, "kind": kind, "net_in": net_in, "net_out": net_out,
            "input": f"{name}/A", "output": f"{name}/Y", "location": list(location),
            "detour_um": 0.0, "branch": ""}


def leaf(pin, path, trunk_net, location=(0.0, 0.0)):
    return {"pin": pin, "instance": pin.rsplit("/", 1)[0], "master": "part_a",
            "kind": "partition", "mode": "", "net": "clk_root", "path": list(path),
            "trunk_net": trunk_net, "location": list(location),
            "clocks": {"func": "clk", "test": "test_clk"}}


# u_a sits 60 um east of the weak DLY_W stage, with the BUF_S stage that
# is detoured 20 um along the way. u_c has a buffer of its own.
DRIVER_AT = (0.0, 0.0)
STAGE_AT = (20.0, 0.0)
LEAF_AT = (60.0, 0.0)
STAGE = "cuamba_buf_2"
STAGE_PIN = "cuamba_buf_2/A"


def detour_trunk():
    elements = {
        "cuamba_buf_1": element("cuamba_buf_1", "BUF_S", "clk_root", "cuamba_net_1",
                                (-10.0, 0.0)),
        "cuamba_dly_1": element("cuamba_dly_1", "DLY_W", "cuamba_net_1", "cuamba_net_2",
                                DRIVER_AT),
        STAGE: element(STAGE, "BUF_S", "cuamba_net_2", "cuamba_net_3", STAGE_AT),
        "cuamba_buf_3": element("cuamba_buf_3", "BUF_S", "cuamba_net_1", "cuamba_net_4",
                                (-10.0, 40.0)),
    }
    leaves = [leaf("u_a/clk", ["cuamba_buf_1", "cuamba_dly_1", STAGE], "cuamba_net_3", LEAF_AT),
              leaf("u_c/clk", ["cuamba_buf_1", "cuamba_buf_3"], "cuamba_net_4", (-10.0, 80.0))]
    return {"format": "cuamba-trunk/1", "elements": elements, "leaves": leaves, "muxes": [],
            "root_net": "clk_root", "nets": [], "warnings": []}


def pair_trunk():
    """Root buffer, then one buffer for each of u_a and u_c."""
    elements = {
        "cuamba_buf_1": element("cuamba_buf_1", "BUF_S", "clk_root", "cuamba_net_1"),
        "cuamba_buf_2": element("cuamba_buf_2", "BUF_S", "cuamba_net_1", "cuamba_net_2"),
        "cuamba_buf_3": element("cuamba_buf_3", "BUF_S", "cuamba_net_1", "cuamba_net_3"),
    }
    leaves = [leaf("u_a/clk", ["cuamba_buf_1", "cuamba_buf_2"], "cuamba_net_2"),
              leaf("u_c/clk", ["cuamba_buf_1", "cuamba_buf_3"], "cuamba_net_3")]
    return {"format": "cuamba-trunk/1", "elements": elements, "leaves": leaves, "muxes": [],
            "root_net": "clk_root", "nets": [], "warnings": []}


# ------------------------------------------------------------------
# Timing
# ------------------------------------------------------------------

PIN_ARRIVAL = {"slow": 300.0, "fast": 150.0}
LEAF_SLEW = {"slow": 30.0, "fast": 15.0}


def timing_document(trunk, mode, corner, shifts=None, slews=None):
    """One cuamba-timing/1 document.

    shifts adds to a leaf's pin arrival, by {(mode, corner, pin): ps}, and
    slews gives the timed slew of any other pin, by {(pin, corner): ps}.
    """
    shifts = shifts or {}
    slews = slews or {}
    pins = [{"pin": record["pin"],
             "arrival_ps": PIN_ARRIVAL[corner] + shifts.get((mode, corner, record["pin"]), 0.0),
             "slew_ps": LEAF_SLEW[corner]} for record in trunk["leaves"]]
    pins += [{"pin": pin, "arrival_ps": 0.0, "slew_ps": value}
             for (pin, pin_corner), value in sorted(slews.items()) if pin_corner == corner]
    return {"format": refine.TIMING_FORMAT, "mode": mode, "corner": corner, "pins": pins,
            "paths": [], "electrical": []}


def timings(trunk, shifts=None, slews=None):
    return {(mode, corner): refine.read_timing(f"timing_{mode}_{corner}.json",
                                               timing_document(trunk, mode, corner, shifts, slews))
            for mode in MODES for corner in CORNERS}


def planner(trunk, timing, bound, tech=None, banned=None):
    analysis = refine.analyze(trunk, timing, TABLES, MODES, CORNERS, bound)
    return refine.Planner(trunk, analysis, timing, TABLES, tech or technology(), Sites(),
                          MODES, CORNERS, "place", banned)


# ------------------------------------------------------------------
# Timed skew check
# ------------------------------------------------------------------
# The bound is 10 ps. Each case gives one mode and corner's skew before
# and after a round, and whether the check must list it.

BOUND_PS = 10.0

SKEW_CASES = {
    "over and worse by 2.5 ps": (11.0, 13.5, True),
    "over and worse by 2.1 ps": (12.0, 14.1, True),
    "over and worse by exactly 2 ps": (11.0, 13.0, False),
    "over and worse by 1.9 ps": (12.0, 13.9, False),
    "over and worse by 1 ps": (14.0, 15.0, False),
    "worse by 7 ps within the bound": (2.0, 9.0, False),
    "worse by 8 ps up to the bound": (2.0, 10.0, False),
    "crosses the bound, worse by 4 ps": (8.0, 12.0, True),
    "crosses the bound, worse by 2.5 ps": (9.0, 11.5, True),
    "crosses the bound, worse by 1.5 ps": (9.0, 10.5, False),
    "better and still over": (15.0, 13.0, False),
    "better and within": (15.0, 6.0, False),
    "unchanged over": (15.0, 15.0, False),
}


def analysis(skews, bound=BOUND_PS):
    return refine.Analysis(bound=bound, skews=dict(skews))


@pytest.mark.parametrize("case", SKEW_CASES)
def test_skews_worse_in_one_mode_and_corner(case):
    before, after, listed = SKEW_CASES[case]
    others = {(mode, corner): 4.0 for mode in MODES for corner in CORNERS}

    worse = refine.skews_worse(analysis({**others, ("test", "fast"): before}),
                               analysis({**others, ("test", "fast"): after}))

    assert worse == ([("test", "fast", before, after)] if listed else []), worse


def test_skews_worse_lists_every_failing_mode_and_corner():
    """Each mode and corner is judged on its own skew before, and only the failing ones are listed."""
    before = {("func", "slow"): 11.0, ("func", "fast"): 11.0,
              ("test", "slow"): 3.0, ("test", "fast"): 20.0}
    after = {("func", "slow"): 14.0, ("func", "fast"): 12.5,
             ("test", "slow"): 10.5, ("test", "fast"): 18.0}

    worse = refine.skews_worse(analysis(before), analysis(after))

    assert sorted(worse) == [("func", "slow", 11.0, 14.0), ("test", "slow", 3.0, 10.5)], worse
    for entry in worse:
        assert len(entry) == 4
        assert all(isinstance(value, float) for value in entry[2:])


def test_skews_worse_reads_the_bound_of_the_analysis():
    """The same skews are listed under a tight bound and not under a loose one."""
    before = {(mode, corner): 11.0 for mode in MODES for corner in CORNERS}
    after = {(mode, corner): 14.0 for mode in MODES for corner in CORNERS}

    tight = refine.skews_worse(analysis(before, 10.0), analysis(after, 10.0))
    loose = refine.skews_worse(analysis(before, 14.0), analysis(after, 14.0))

    assert len(tight) == len(after)
    assert loose == []


# ------------------------------------------------------------------
# Undo of a timed-worse round
# ------------------------------------------------------------------
# refine_rounds runs with a stand-in session. u_c starts 25 ps early at
# the slow corner and 12.5 ps at the fast one, in both modes, against a
# 10 ps bound. Whatever a round changes, each timing puts u_c step_ps
# earlier than the one before it, at both corners.

EARLY_PS = {"slow": 25.0, "fast": 12.5}


class Session:
    """OpenROAD stand-in that times every round as worse by a fixed step."""

    OffRangeError = type("OffRangeError", (Exception,), {})

    def __init__(self, trunk, step_ps):
        self.trunk = trunk
        self.step_ps = step_ps
        self.rounds = []

    def apply_edits(self, config, database, edits_json, out_dir):
        self.rounds.append(json.loads(edits_json.read_text())["edits"])
        return {"database": str(database)}

    def time_all(self, config, database, out_dir, spef=None):
        shifts = {}
        for mode in MODES:
            for corner in CORNERS:
                shifts[(mode, corner, "u_c/clk")] = \
                    -EARLY_PS[corner] - self.step_ps * len(self.rounds)
        return [timing_document(self.trunk, mode, corner, shifts)
                for mode in MODES for corner in CORNERS]


def edit_key(edit):
    if edit["op"] == "insert":
        return ("insert", edit["loads"][0], edit["master"])
    if edit["op"] == "resize":
        return ("resize", edit["instance"], edit["master"])
    return ("move", edit["instance"])


def run_rounds(tmp_path, step_ps):
    trunk = pair_trunk()
    session = Session(pair_trunk(), step_ps)
    config = SimpleNamespace(balance=SimpleNamespace(bound_ps=BOUND_PS, setup_guard_ps=0.0),
                             mode_names=list(MODES), corner_names=list(CORNERS))
    inputs = SimpleNamespace(config=config, tables=TABLES, tech=technology(), site_map=Sites())
    work = tmp_path / "work"
    work.mkdir()
    database = tmp_path / "placed.odb"
    result = refine_rounds(inputs, trunk, session, work, database, "place")
    return trunk, session, work, result


def test_timed_worse_round_is_undone(tmp_path):
    """Every round that times 3 ps worse over the bound is undone, and its moves are never made again."""
    trunk, session, work, (final, _, database) = run_rounds(tmp_path, 3.0)

    assert len(session.rounds) == MAX_REJECTIONS, session.rounds
    made = [edit_key(edit) for edits in session.rounds for edit in edits]
    assert made and len(made) == len(set(made)), made
    assert trunk == pair_trunk()
    assert database == tmp_path / "placed.odb"
    rejected = sorted(path.name for path in (work / "rejected").iterdir())
    assert len(rejected) == MAX_REJECTIONS, rejected

    for (mode, corner), rows in final.rows.items():
        assert final.skews[(mode, corner)] == pytest.approx(EARLY_PS[corner])
        reasons = {row.leaf["pin"]: row.reason for row in rows}
        assert reasons == {"u_a/clk": None, "u_c/clk": "timed_worse"}, (mode, corner, reasons)


def test_round_within_noise_is_kept(tmp_path):
    """A round that times 1.5 ps worse over the bound is kept, and the next round starts from it."""
    _, session, work, (final, _, _) = run_rounds(tmp_path, 1.5)

    assert len(session.rounds) == MAX_ROUNDS
    assert not (work / "rejected").exists()
    assert final.skews[("func", "slow")] == pytest.approx(EARLY_PS["slow"] + 1.5 * MAX_ROUNDS)


def test_all_moves_undone_for_timed_worse_keep_that_reason():
    """A leaf whose every helping move was undone as timed worse is not given a hold reason.

    No move of the stand-in changes any hold path, so hold_limit would
    name a cause that was never seen.
    """
    trunk = pair_trunk()
    shifts = {(mode, corner, "u_c/clk"): -EARLY_PS[corner] for mode in MODES for corner in CORNERS}
    timing = timings(trunk, shifts)
    first = planner(trunk, timing, BOUND_PS)
    moves = first.candidates("u_c/clk", "func")[0]
    banned = {refine.move_key(move): "timed_worse" for move in moves}

    rules = planner(pair_trunk(), timing, BOUND_PS, banned=banned)
    rules.correct("u_c/clk", "func")

    assert rules.edits == []
    assert rules.reasons[("u_c/clk", "func")] == "timed_worse"


# ------------------------------------------------------------------
# Detour input edge
# ------------------------------------------------------------------
# A detour of step s moves cuamba_buf_2 s um off the line from DLY_W to
# u_a, which adds s um to its input wire and s um to its output wire.
# DLY_W's output edge slows by 1.5 ps per fF, and the wire adds 0.2 fF
# per um, so its edge slows by 0.3 ps per um of detour before the wire's
# own share. At a 30 ps input slew the 40 um step stays below 50 ps
# (about 42 ps) and the 80 um step does not (about 54 ps, at least 24 ps
# from the driver alone).

STEPS = refine.Planner.DETOUR_STEPS_UM
DRIVER_SLEW = {"slow": 20.0, "fast": 10.0}


def stage_slews(slow, fast=None):
    fast = LEAF_SLEW["fast"] if fast is None else fast
    return {(STAGE_PIN, "slow"): slow, (STAGE_PIN, "fast"): fast,
            ("cuamba_dly_1/A", "slow"): DRIVER_SLEW["slow"],
            ("cuamba_dly_1/A", "fast"): DRIVER_SLEW["fast"]}


def detour_case(slow, fast=None, weak_slew_per_ff=None):
    trunk = detour_trunk()
    tech = technology(weak_slew_per_ff)
    return planner(trunk, timings(trunk, slews=stage_slews(slow, fast)), BOUND_PS, tech)


def stage_detours(rules):
    """Detours of cuamba_buf_2 offered to u_a in each mode, by the wire they add."""
    offered = {}
    for mode in MODES:
        moves = [move for move in rules.candidates("u_a/clk", mode)[0]
                 if move[0] == "move" and move[1] == STAGE]
        offered[mode] = {round(move[2][2], 3): move for move in moves}
    assert offered["func"].keys() == offered["test"].keys(), offered
    return offered["func"]


def added(step):
    return round(2.0 * step, 3)


def test_detour_over_target_slew_is_left_out():
    """The 80 um step is left out where it takes the input edge from 30 ps to over 50 ps, and 40 um is offered."""
    offered = stage_detours(detour_case(30.0))

    assert added(80.0) not in offered, sorted(offered)
    assert added(40.0) in offered, sorted(offered)
    assert {added(step) for step in STEPS if step <= 40.0} <= offered.keys()


def test_detour_behind_strong_driver_is_offered():
    """The same 80 um step is offered where the driver's edge hardly slows with load."""
    offered = stage_detours(detour_case(30.0, weak_slew_per_ff=0.05))

    assert added(80.0) in offered, sorted(offered)


def test_detour_edge_is_judged_at_the_slow_corner():
    """A fast-corner edge far over the target slew does not change the steps offered."""
    plain = stage_detours(detour_case(30.0, fast=15.0))
    fast_over = stage_detours(detour_case(30.0, fast=3.0 * TARGET_SLEW_PS))

    assert plain.keys() == fast_over.keys()


# With DLY_W slowing by 0.65 ps per fF the 5 um step raises the input edge
# by about 0.65 ps and the 10 um step by about 1.3 ps.
FINE_SLEW_PER_FF = 0.65


def test_detour_over_target_may_rise_1_ps():
    """Where the input edge is already over 50 ps, only the step that raises it by 1 ps or less is offered."""
    offered = stage_detours(detour_case(55.0, weak_slew_per_ff=FINE_SLEW_PER_FF))

    assert set(offered) == {added(5.0)}, sorted(offered)


def test_detour_from_within_target_rising_over_1_ps_is_left_out():
    """Just inside the target slew, the step that ends over it 1.3 ps slower is left out."""
    offered = stage_detours(detour_case(49.0, weak_slew_per_ff=FINE_SLEW_PER_FF))

    assert set(offered) == {added(5.0)}, sorted(offered)


def stage_edge(tech, step, timed):
    """Slow input edge of the stage after a detour of step um, from its timed edge."""
    driver = tech.cell("slow", "DLY_W")
    pin = tech.cell("slow", "BUF_S").input_cap()

    def edge(length):
        load = tech.c_ff_per_um * length + pin
        return model.wire_slew(driver.slew(DRIVER_SLEW["slow"], load), tech.wire_delay(length, pin))

    length = model.manhattan(DRIVER_AT, STAGE_AT)
    return timed + edge(length + step) - edge(length)


def test_detour_may_cross_the_target_by_rising_1_ps():
    """A step that ends over the target slew is offered only up to 1 ps slower than the timed edge.

    From 49.7 ps both steps end over 50 ps. The 5 um step, 0.65 ps slower,
    is offered, and the 10 um step, 1.3 ps slower, is not.
    """
    timed = TARGET_SLEW_PS - 0.3
    rules = detour_case(timed, weak_slew_per_ff=FINE_SLEW_PER_FF)
    edges = {step: stage_edge(rules.tech, step, timed) for step in (5.0, 10.0)}

    assert refine.DETOUR_SLEW_MARGIN_PS == DETOUR_MARGIN_PS
    assert TARGET_SLEW_PS < edges[5.0] <= timed + DETOUR_MARGIN_PS, edges
    assert edges[10.0] > max(TARGET_SLEW_PS, timed + DETOUR_MARGIN_PS), edges

    offered = stage_detours(rules)

    assert set(offered) == {added(5.0)}, sorted(offered)


def edge_ignored_delay(tech, corner, centre, driver_slew, stage_slew):
    """Delay change of the detour with the stage's input edge left at its timed slew."""
    driver = tech.cell(corner, "DLY_W")
    stage = tech.cell(corner, "BUF_S")
    pin = stage.input_cap()
    c = tech.c_ff_per_um

    def total(length_in, length_out):
        return (driver.delay(driver_slew, c * length_in + pin)
                + tech.wire_delay(length_in, pin)
                + stage.delay(stage_slew, c * length_out + PIN_CAP_FF)
                + tech.wire_delay(length_out, PIN_CAP_FF))

    return total(model.manhattan(DRIVER_AT, centre), model.manhattan(centre, LEAF_AT)) \
        - total(model.manhattan(DRIVER_AT, STAGE_AT), model.manhattan(STAGE_AT, LEAF_AT))


@pytest.mark.parametrize("step", [20.0, 40.0])
def test_detour_delay_counts_the_slower_edge(step):
    """The predicted slow delay exceeds the edge-ignored one by the stage's share of the slower edge.

    BUF_S slows by 0.5 ps per ps of input slew, and DLY_W's edge alone
    slows by 0.3 ps per um, so the difference is near 0.15 ps per um and
    must be at least half that. It cannot pass 0.5 ps per ps up to the
    target slew, since from a 30 ps edge an offered detour cannot end over it.
    """
    rules = detour_case(30.0)
    move = stage_detours(rules)[added(step)]
    centre = move[2][1]
    delta = move[3]
    tech = rules.tech
    slope = tech.cell("slow", "BUF_S").delay_per_slew
    edge_per_um = tech.cell("slow", "DLY_W").slew_per_ff * tech.c_ff_per_um
    ignored = edge_ignored_delay(tech, "slow", centre, DRIVER_SLEW["slow"], 30.0)
    for mode in MODES:
        extra = delta[("u_a/clk", mode, "slow")] - ignored

        assert extra >= 0.5 * slope * edge_per_um * step, (mode, extra)
        assert extra <= slope * (TARGET_SLEW_PS - 30.0) + 0.1, (mode, extra)


# ------------------------------------------------------------------
# Reason list
# ------------------------------------------------------------------

def datasheet_reasons():
    """First column of the reason table of the refinement section."""
    text = (REPO / "doc" / "specification.rst").read_text()
    lines = text.splitlines()
    start = next((index for index, line in enumerate(lines)
                  if re.match(r"^Reason\s+Meaning\s*$", line)), None)
    assert start is not None, "no Reason / Meaning table in the specification"
    rule = re.compile(r"^=+\s+=+\s*$")
    assert start > 0 and rule.match(lines[start - 1]), "reason table has no top rule"
    assert rule.match(lines[start + 1]), "reason table has no rule below its heading"
    names = []
    for line in lines[start + 2:]:
        if rule.match(line):
            break
        if not line.strip() or line[0].isspace():
            continue
        match = re.match(r"^([a-z_]+)\s{2,}\S", line)
        assert match, f"unparsed reason table line {line!r}"
        names.append(match.group(1))
    else:
        raise AssertionError("reason table has no closing rule")
    return names


def test_timed_worse_is_a_reason():
    assert "timed_worse" in refine.REASONS


def test_reason_lists_agree_with_the_datasheet():
    names = datasheet_reasons()

    assert len(names) == len(set(names)), names
    assert "timed_worse" in names
    assert set(names) == set(REASONS)
    assert set(refine.REASONS) == set(REASONS)
