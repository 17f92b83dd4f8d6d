# ------------------------------------------------------------------
# test_rounds.py  Refine round control on a stand-in session
# ------------------------------------------------------------------
import copy
import json
import re
from pathlib import Path
from types import SimpleNamespace

import pytest

from cuamba_cts import refine, rounds
from cuamba_cts.errors import CuambaError
from test_refine_checks import CORNERS, MODES, TABLES, element, leaf, technology

# Figures of the refinement section
BOUND_PS = 10.0
NOISE_PS = 2.0
ROUND_LIMIT = 6
UNDO_LIMIT = 3

PIN_ARRIVAL = {"slow": 300.0, "fast": 150.0}
EARLY = {"slow": 25.0, "fast": 12.5}
MIDDLE = {"slow": 12.5, "fast": 6.25}
HOLD_PS = 5.0
SETUP_PS = 100.0

LINE = re.compile(r"^cuamba-cts: (\w+) round (\d+)( on the (\w+) leg)? undone, (.+) "
                  r"\((\w+?)_(\d+)_try(\d+)\)$")


# ------------------------------------------------------------------
# Stand-in site map
# ------------------------------------------------------------------

class Sites:
    """Site map on which every spot is free, keeping the spots taken."""

    row_height = 0.27

    def __init__(self):
        self.taken = []

    def nearest_free(self, x, y, width_um):
        return (x, y)

    def occupy(self, x, y, width_um):
        self.taken.append((round(x, 4), round(y, 4)))


# ------------------------------------------------------------------
# Trunks
# ------------------------------------------------------------------

def trio_trunk():
    """Root buffer, then one buffer for each of u_a, u_c and u_d."""
    elements = {"cuamba_buf_1": element("cuamba_buf_1", "BUF_S", "clk_root", "cuamba_net_1")}
    leaves = []
    for number, instance in ((2, "u_a"), (3, "u_c"), (4, "u_d")):
        name = f"cuamba_buf_{number}"
        elements[name] = element(name, "BUF_S", "cuamba_net_1", f"cuamba_net_{number}")
        leaves.append(leaf(f"{instance}/clk", ["cuamba_buf_1", name], f"cuamba_net_{number}"))
    return {"format": "cuamba-trunk/1", "elements": elements, "leaves": leaves, "muxes": [],
            "root_net": "clk_root", "nets": [], "warnings": []}


def leg_trunk():
    """u_a and u_c behind one buffer, the divider's leg (func), the test leg
    of two delay cells to the bypass mux, and u_b behind the mux.

    u_a and u_c have no pin of their own but their clock pins, so only the
    legs of u_b can take a correction.
    """
    wiring = {
        "cuamba_buf_1": ("BUF_S", "clk_root", "cuamba_net_1"),
        "cuamba_buf_2": ("BUF_S", "cuamba_net_1", "cuamba_net_2"),
        "cuamba_buf_3": ("BUF_S", "cuamba_net_2", "cuamba_net_3"),
        "cuamba_buf_4": ("BUF_S", "cuamba_net_2", "cuamba_net_4"),
        "cuamba_dly_1": ("DLY_A", "cuamba_net_1", "cuamba_net_5"),
        "cuamba_dly_2": ("DLY_A", "cuamba_net_5", "cuamba_net_6"),
        "cuamba_buf_5": ("BUF_S", "clk_sched", "cuamba_net_7"),
    }
    elements = {name: element(name, *entry) for name, entry in wiring.items()}
    shared = ["cuamba_buf_1", "cuamba_buf_2", "cuamba_buf_3"]
    divider = leaf("u_div/CLK", ["cuamba_buf_1", "cuamba_buf_2", "cuamba_buf_4"], "cuamba_net_4")
    divider.update(kind="divider", master="DFF", mode="func")
    bypass = leaf("u_bypass/B1", ["cuamba_buf_1", "cuamba_dly_1", "cuamba_dly_2"], "cuamba_net_6")
    bypass.update(kind="merge", master="AO22", mode="test")
    scheduled = leaf("u_b/clk", ["cuamba_buf_5"], "cuamba_net_7")
    scheduled.update(source="clk_sched", net="clk_sched")
    leaves = [leaf("u_a/clk", shared, "cuamba_net_3"), leaf("u_c/clk", shared, "cuamba_net_3"),
              divider, bypass, scheduled]
    muxes = [{"instance": "u_bypass", "net": "clk_sched",
              "inputs": {"func": {"pin": "u_div/CLK", "through": []},
                         "test": {"pin": "u_bypass/B1", "through": []}}}]
    return {"format": "cuamba-trunk/1", "elements": elements, "leaves": leaves, "muxes": muxes,
            "root_net": "clk_root", "nets": [], "warnings": []}


def counted_pins(trunk):
    return [record["pin"] for record in trunk["leaves"] if record["kind"] == "partition"]


def trio_offsets():
    """u_c early in both modes, and u_d half as early, between u_c and u_a."""
    offsets = {}
    for mode in MODES:
        offsets[(mode, "u_c/clk")] = dict(EARLY)
        offsets[(mode, "u_d/clk")] = dict(MIDDLE)
    return offsets


def trio_paths():
    return [("u_d", "u_a")]


# ------------------------------------------------------------------
# Stand-in session
# ------------------------------------------------------------------

def timing_document(mode, corner, arrivals, paths):
    return {"format": refine.TIMING_FORMAT, "mode": mode, "corner": corner,
            "pins": [{"pin": pin, "arrival_ps": value, "slew_ps": 20.0}
                     for pin, value in sorted(arrivals.items())],
            "paths": [dict(path) for path in paths], "electrical": []}


class Session:
    """OpenROAD stand-in whose every edit round gets the next verdict.

    Verdicts: keep (every early leaf 1 ps later), settle (every leaf on
    time), worse (every early leaf 3 ps earlier), hold (the first path's
    func/fast hold slack goes to -3 ps), conflict (u_a 3 ps later in func)
    and route (the edit raises OffRangeError). Only keep and settle last
    into the next round's timing.
    """

    OffRangeError = type("OffRangeError", (Exception,), {})

    def __init__(self, trunk, offsets, verdicts, stage="place", paths=(), writes_spef=True,
                 returns="paths", subfolder=None):
        self.pins = counted_pins(trunk)
        self.offsets = copy.deepcopy(offsets)
        self.verdicts = list(verdicts)
        self.stage = stage
        self.paths = list(paths)
        self.writes_spef = writes_spef
        self.returns = returns
        self.subfolder = subfolder
        self.edits = []
        self.timed = []
        self.verdict = None

    # Edit session
    def apply_edits(self, config, database, edits_json, work):
        self.edits.append(json.loads(Path(edits_json).read_text()))
        number = len(self.edits)
        assert number <= len(self.verdicts), f"round {number} was not planned by the case"
        verdict = self.verdicts[number - 1]
        if verdict == "route":
            raise self.OffRangeError(f"cuamba_net_3: 12.0 um off the trunk layers in round {number}"
                                     "\n  M1 (10.0, 4.3) to (22.0, 4.3)")
        self.verdict = verdict

        final = self.stage == "final"
        written = work / ("final.odb" if final else "trunk.odb")
        written.write_text(f"round {number}\n")
        with (work / "changes.tcl").open("a") as changes:
            changes.write(f"# round {number}\n")
        (work / "trunk.def").write_text(f"round {number}\n")
        spef = work / ("final.spef" if final else "trunk.spef")
        if self.writes_spef:
            spef.write_text(f"round {number}\n")
        return {"database": str(written), "spef": str(spef)}

    # Timing sessions
    def time_all(self, config, database, folder, **options):
        self.timed.append((Path(database), options))
        verdict, self.verdict = self.verdict, None
        if verdict in ("keep", "settle"):
            for early in self.offsets.values():
                for corner in early:
                    early[corner] = 0.0 if verdict == "settle" else max(early[corner] - 1.0, 0.0)

        documents = {}
        for mode in MODES:
            for corner in CORNERS:
                arrivals = {}
                for pin in self.pins:
                    early = self.offsets.get((mode, pin), {}).get(corner, 0.0)
                    if verdict == "worse" and early:
                        early += 3.0
                    if verdict == "conflict" and mode == "func" and pin == "u_a/clk":
                        early -= 3.0
                    arrivals[pin] = PIN_ARRIVAL[corner] - early
                paths = []
                for index, (source, sink) in enumerate(self.paths):
                    hold = HOLD_PS
                    if verdict == "hold" and index == 0 and (mode, corner) == ("func", "fast"):
                        hold = -3.0
                    paths.append({"from": source, "to": sink, "setup_ps": SETUP_PS,
                                  "hold_ps": hold})
                documents[f"{mode}_{corner}"] = timing_document(mode, corner, arrivals, paths)

        if self.returns == "documents":
            return list(documents.values())
        folder = Path(folder) / (self.subfolder or "")
        folder.mkdir(parents=True, exist_ok=True)
        files = {}
        for name, document in documents.items():
            files[name] = folder / f"{name}.json"
            files[name].write_text(json.dumps(document))
        if self.returns == "dict":
            return {name: str(path) for name, path in files.items()}
        if self.returns == "none":
            return None
        return [str(path) for path in files.values()]


def edit_keys(document):
    keys = []
    for edit in document["edits"]:
        if edit["op"] == "insert":
            keys.append(("insert", edit["loads"][0], edit["master"]))
        elif edit["op"] == "resize":
            keys.append(("resize", edit["instance"], edit["master"]))
        else:
            keys.append(("move", edit["instance"]))
    return keys


# ------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------

BUILD_FILES = ("changes.tcl", "trunk.def", "trunk.odb")


def make_inputs():
    config = SimpleNamespace(balance=SimpleNamespace(bound_ps=BOUND_PS, setup_guard_ps=0.0),
                             mode_names=list(MODES), corner_names=list(CORNERS))
    return SimpleNamespace(config=config, tables=TABLES, tech=technology(), site_map=Sites())


def make_work(tmp_path):
    work = tmp_path / "work"
    work.mkdir()
    for name in BUILD_FILES:
        (work / name).write_text("build\n")
    return work


def run(tmp_path, verdicts, trunk=None, offsets=None, stage="place", spef=None, **options):
    trunk = trunk if trunk is not None else trio_trunk()
    offsets = offsets if offsets is not None else trio_offsets()
    options.setdefault("paths", trio_paths() if "u_d/clk" in counted_pins(trunk) else ())
    session = Session(trunk, offsets, verdicts, stage=stage, **options)
    inputs = make_inputs()
    work = make_work(tmp_path)
    database = tmp_path / ("routed.odb" if stage == "final" else "placed.odb")
    database.write_text("start\n")
    result = rounds.refine_rounds(inputs, trunk, session, work, database, stage, spef=spef)
    return SimpleNamespace(trunk=trunk, session=session, inputs=inputs, work=work,
                           database=database, analysis=result[0], timings=result[1],
                           result=result[2])


def rejected(work):
    folder = work / "rejected"
    return sorted(path.name for path in folder.iterdir()) if folder.exists() else []


def undo_lines(capsys):
    lines = [line for line in capsys.readouterr().err.splitlines() if " undone, " in line]
    for line in lines:
        assert LINE.match(line), f"undo line out of format: {line!r}"
    return lines


def reasons(analysis, mode="func", corner="slow"):
    return {row.leaf["pin"]: row.reason for row in analysis.rows[(mode, corner)]}


def trio_timings(offsets=None, holds=None):
    """Timing of the trio trunk as the stand-in session returns it, read back."""
    session = Session(trio_trunk(), trio_offsets() if offsets is None else offsets, [],
                      paths=trio_paths(), returns="documents")
    documents = session.time_all(None, "db", Path("/nonexistent/unused"))
    for document in documents:
        hold = (holds or {}).get((document["mode"], document["corner"]))
        if hold is not None:
            document["paths"][0]["hold_ps"] = hold
    return refine.collect_timing(documents, "stand-in", MODES, CORNERS)


def leg_timings(offsets, shifts=None):
    """Timing of the leg trunk, each (mode, pin) of shifts moved later by its ps."""
    session = Session(leg_trunk(), offsets, [], returns="documents")
    documents = session.time_all(None, "db", Path("/nonexistent/unused"))
    for document in documents:
        for entry in document["pins"]:
            entry["arrival_ps"] += (shifts or {}).get((document["mode"], entry["pin"]), 0.0)
    return refine.collect_timing(documents, "stand-in", MODES, CORNERS)


def plan(trunk, timings):
    """A round planned on the trunk, which it updates, and the analysis before it."""
    analysis = refine.analyze(trunk, timings, TABLES, MODES, CORNERS, BOUND_PS)
    planner = refine.Planner(trunk, analysis, timings, TABLES, technology(), Sites(), MODES,
                             CORNERS, "place")
    planner.run()
    return planner, analysis


# ------------------------------------------------------------------
# Kept round
# ------------------------------------------------------------------

def test_round_that_settles_is_kept(tmp_path):
    """One round brings every leaf within the bound, so it is kept and no other round is made."""
    trunk_before = trio_trunk()
    case = run(tmp_path, ["settle"])

    assert len(case.session.edits) == 1
    assert case.session.edits[0]["format"] == refine.EDITS_FORMAT
    assert case.session.edits[0]["stage"] == "place"
    assert rejected(case.work) == []
    assert not (case.work / ".undo").exists()

    assert case.result == case.work / "trunk.odb"
    assert (case.work / "trunk.odb").read_text() == "round 1\n"
    assert (case.work / "changes.tcl").read_text() == "build\n# round 1\n"
    assert (case.work / "edits" / "place_1.json").exists()
    assert sorted(path.name for path in (case.work / "timing" / "place_1").iterdir()) == \
        sorted(f"{mode}_{corner}.json" for mode in MODES for corner in CORNERS)

    assert case.analysis.within()
    assert case.timings[("func", "slow")]["pins"]["u_c/clk"][0] == PIN_ARRIVAL["slow"]
    assert all(row.reason is None for rows in case.analysis.rows.values() for row in rows)

    # trunk updated in place with the round's edits
    assert case.trunk != trunk_before
    made = {edit.get("name") for edit in case.session.edits[0]["edits"]} - {None}
    assert made <= set(case.trunk["elements"])


def test_kept_round_keeps_its_sites(tmp_path):
    case = run(tmp_path, ["settle"])

    placed = [edit for edit in case.session.edits[0]["edits"] if edit["op"] in ("insert", "move")]
    assert placed, case.session.edits
    assert len(case.inputs.site_map.taken) == len(placed)


def test_next_round_starts_from_the_kept_one(tmp_path):
    """The second round edits the database that the first one wrote."""
    case = run(tmp_path, ["keep", "settle"])

    assert len(case.session.edits) == 2
    assert case.session.timed[2][0] == case.work / "trunk.odb"
    assert (case.work / "trunk.odb").read_text() == "round 2\n"
    assert (case.work / "edits" / "place_2.json").exists()
    assert rejected(case.work) == []


# ------------------------------------------------------------------
# Undo reasons
# ------------------------------------------------------------------
# Each case undoes every round. The work folder starts with the build's
# files and no trunk.spef, which the edit session writes.

UNDONE = {"hold": "hold_limit", "worse": "timed_worse", "route": "route_limit"}


@pytest.mark.parametrize("verdict", UNDONE)
def test_undone_round_puts_the_files_back(tmp_path, verdict):
    case = run(tmp_path, [verdict] * UNDO_LIMIT)

    for name in BUILD_FILES:
        assert (case.work / name).read_text() == "build\n", name
    assert not (case.work / "trunk.spef").exists()
    assert not (case.work / ".undo").exists()
    assert case.result == case.database
    assert case.trunk == trio_trunk()
    assert case.inputs.site_map.taken == []


@pytest.mark.parametrize("verdict", UNDONE)
def test_undone_round_is_set_aside(tmp_path, verdict):
    case = run(tmp_path, [verdict] * UNDO_LIMIT)

    names = rejected(case.work)
    assert names == [f"place_1_try{attempt}" for attempt in range(1, UNDO_LIMIT + 1)]
    for attempt, name in enumerate(names):
        folder = case.work / "rejected" / name
        assert json.loads((folder / "edits.json").read_text()) == case.session.edits[attempt]
        if verdict == "route":
            assert not (folder / "timing").exists()
            continue
        timing = json.loads((folder / "timing" / "func_slow.json").read_text())
        arrival = {entry["pin"]: entry["arrival_ps"] for entry in timing["pins"]}
        if verdict == "worse":
            assert arrival["u_c/clk"] == PIN_ARRIVAL["slow"] - EARLY["slow"] - 3.0
        fast = json.loads((folder / "timing" / "func_fast.json").read_text())
        holds = [path["hold_ps"] for path in fast["paths"]]
        assert holds[0] == (-3.0 if verdict == "hold" else HOLD_PS)


@pytest.mark.parametrize("verdict", UNDONE)
def test_undone_reason_given_to_the_corrected_leaf(tmp_path, verdict):
    case = run(tmp_path, [verdict] * UNDO_LIMIT)

    for mode in MODES:
        for corner in CORNERS:
            assert reasons(case.analysis, mode, corner)["u_c/clk"] == UNDONE[verdict], (mode, corner)
            assert case.analysis.skews[(mode, corner)] == pytest.approx(EARLY[corner])

        # the round sped up u_a, the latest leaf, so u_d's residual takes the reason too
        assert reasons(case.analysis, mode, "slow")["u_d/clk"] == UNDONE[verdict], mode
        assert reasons(case.analysis, mode, "slow")["u_a/clk"] is None


@pytest.mark.parametrize("verdict", ["worse", "route"])
def test_undone_round_is_planned_again_without_any_of_its_moves(tmp_path, verdict):
    case = run(tmp_path, [verdict, "settle"])

    first, second = (edit_keys(document) for document in case.session.edits)
    assert first and second
    assert not set(first) & set(second), (first, second)
    assert rejected(case.work) == ["place_1_try1"]
    assert case.result == case.work / "trunk.odb"


def test_hold_round_is_planned_again_without_the_moves_that_reached_the_path(tmp_path):
    """The broken path runs from u_d to u_a, so the moves on u_c's path may be made again."""
    case = run(tmp_path, ["hold", "settle"])

    first, second = (edit_keys(document) for document in case.session.edits)
    on_path = [key for key in first
               if key[1] in ("cuamba_buf_2", "u_a/clk", "cuamba_buf_4", "u_d/clk")]
    others = [key for key in first if key not in on_path]
    assert on_path and others, first
    assert not set(on_path) & set(second), (first, second)
    assert set(others) <= set(second), (first, second)


def test_hold_worsened_undoes_a_round():
    """A hold path already failing by 1 ps that the round takes to 4 ps is undone."""
    trunk = trio_trunk()
    timings = trio_timings(holds={("func", "fast"): -1.0})
    planner, analysis = plan(trunk, timings)
    after = trio_timings(holds={("func", "fast"): -4.0})

    checked, rejection = rounds.check_round(make_inputs(), trunk, planner, timings, after,
                                            analysis)

    assert checked is None
    assert rejection.reason == "hold_limit"


@pytest.mark.parametrize("hold", [-1.0, 1.0, 6.0])
def test_hold_failing_before_and_not_worse_keeps_the_round(hold):
    trunk = trio_trunk()
    timings = trio_timings(holds={("func", "fast"): -1.0})
    planner, analysis = plan(trunk, timings)
    after = trio_timings(holds={("func", "fast"): hold})

    checked, rejection = rounds.check_round(make_inputs(), trunk, planner, timings, after,
                                            analysis)

    assert rejection is None
    assert checked is not None


# ------------------------------------------------------------------
# Mode conflict on the test leg
# ------------------------------------------------------------------

def leg_offsets(mode):
    """u_b early in one mode alone, so that the correction lies on that mode's leg."""
    return {(mode, "u_b/clk"): dict(EARLY)}


LEG_CELLS = {"func": {"cuamba_buf_4", "u_div"}, "test": {"cuamba_dly_2", "u_bypass"}}


def on_leg(planner, mode):
    """Every edit of the planned round lies on the mode's own leg."""
    targets = {edit.get("instance") or edit["loads"][0].split("/")[0] for edit in planner.edits}
    return bool(targets) and targets <= LEG_CELLS[mode]


def test_test_leg_round_that_moves_func_is_undone(tmp_path):
    case = run(tmp_path, ["conflict", "settle"], trunk=leg_trunk(), offsets=leg_offsets("test"))

    first, second = (edit_keys(document) for document in case.session.edits)
    assert first and second
    assert not set(first) & set(second), (first, second)
    assert rejected(case.work) == ["place_1_try1"]
    assert (case.work / "changes.tcl").read_text() == "build\n# round 2\n"
    assert case.result == case.work / "trunk.odb"


def test_test_leg_conflict_reason_and_files(tmp_path):
    case = run(tmp_path, ["conflict"] * UNDO_LIMIT, trunk=leg_trunk(),
               offsets=leg_offsets("test"))

    assert rejected(case.work) == [f"place_1_try{attempt}" for attempt in range(1, UNDO_LIMIT + 1)]
    for name in BUILD_FILES:
        assert (case.work / name).read_text() == "build\n", name
    assert not (case.work / "trunk.spef").exists()
    assert case.trunk == leg_trunk()
    for corner in CORNERS:
        assert reasons(case.analysis, "test", corner)["u_b/clk"] == "mode_conflict"


def test_divider_leg_round_may_move_test(tmp_path):
    """Only a round on the test leg is held to the other mode's arrivals."""
    trunk = leg_trunk()
    timings = leg_timings(leg_offsets("func"))
    planner, analysis = plan(trunk, timings)
    moved = leg_timings(leg_offsets("func"), {("test", "u_a/clk"): 3.0})

    assert on_leg(planner, "func"), planner.edits
    checked, rejection = rounds.check_round(make_inputs(), trunk, planner, timings, moved,
                                            analysis)

    assert rejection is None, rejection


@pytest.mark.parametrize("shift, undone", [(1.5, False), (2.0, False), (2.5, True), (-3.0, True)])
def test_test_leg_noise_margin(shift, undone):
    trunk = leg_trunk()
    timings = leg_timings(leg_offsets("test"))
    planner, analysis = plan(trunk, timings)
    moved = leg_timings(leg_offsets("test"), {("func", "u_c/clk"): shift})

    assert on_leg(planner, "test"), planner.edits
    checked, rejection = rounds.check_round(make_inputs(), trunk, planner, timings, moved,
                                            analysis)

    if undone:
        assert rejection.reason == "mode_conflict"
        assert rejection.leg == "test"
        assert set(rejection.moves) == {item[0] for item in planner.chosen}
    else:
        assert rejection is None, rejection


# ------------------------------------------------------------------
# Timed skew
# ------------------------------------------------------------------

@pytest.mark.parametrize("later, undone", [(1.5, False), (2.5, True), (-5.0, False)])
def test_timed_skew_over_the_bound(later, undone):
    """u_c times `later` ps further from the target after the round, still over the bound."""
    trunk = trio_trunk()
    timings = trio_timings()
    planner, analysis = plan(trunk, timings)
    offsets = trio_offsets()
    for mode in MODES:
        offsets[(mode, "u_c/clk")] = {corner: EARLY[corner] + later for corner in CORNERS}
    after = trio_timings(offsets=offsets)

    checked, rejection = rounds.check_round(make_inputs(), trunk, planner, timings, after,
                                            analysis)

    assert checked is not None
    assert checked.skews[("func", "slow")] == pytest.approx(EARLY["slow"] + later)
    if undone:
        assert rejection.reason == "timed_worse"
        assert rejection.leg is None
        assert set(rejection.moves) == {item[0] for item in planner.chosen}
    else:
        assert rejection is None, rejection


def test_timed_skew_worse_within_the_bound_keeps_the_round():
    trunk = trio_trunk()
    offsets = {(mode, "u_c/clk"): {"slow": 4.0, "fast": 4.0} for mode in MODES}
    offsets[("func", "u_d/clk")] = {"slow": 30.0, "fast": 0.0}
    timings = trio_timings(offsets=offsets)
    planner, analysis = plan(trunk, timings)
    worse = copy.deepcopy(offsets)
    for mode in MODES:
        worse[(mode, "u_c/clk")] = {"slow": 9.5, "fast": 9.5}
    after = trio_timings(offsets=worse)

    assert planner.chosen
    _, rejection = rounds.check_round(make_inputs(), trunk, planner, timings, after, analysis)

    assert rejection is None, rejection


# ------------------------------------------------------------------
# Timed skew of a setup recovery round
# ------------------------------------------------------------------
# Under the 10 ps bound a recovery round may leave a mode and corner at
# 8 ps, or at its skew before where that was higher. u_c stands `before`
# ps early at the slow corner of each mode ahead of the round and `after`
# ps early once it is timed. u_d is on time.

RECOVERY_CASES = {
    "up to the ceiling": (3.0, 8.0, False),
    "just over the ceiling": (3.0, 8.1, True),
    "over the ceiling within the bound": (3.0, 9.9, True),
    "already above the ceiling, not worse": (9.0, 9.0, False),
    "already above the ceiling, 0.1 ps worse": (9.0, 9.1, True),
    "narrowed": (9.0, 5.0, False),
}


def recovery_round(before, after):
    offsets = {(mode, "u_c/clk"): {"slow": before, "fast": 0.0} for mode in MODES}
    timings = trio_timings(offsets=offsets)
    trunk = trio_trunk()
    analysis = refine.analyze(trunk, timings, TABLES, MODES, CORNERS, BOUND_PS)
    planner = refine.Planner(trunk, analysis, timings, TABLES, technology(), Sites(), MODES,
                             CORNERS, "place")
    planner.chosen.append((("resize", "cuamba_buf_3", "BUF_F"), "u_c/clk", None, {}))
    timed = {(mode, "u_c/clk"): {"slow": after, "fast": 0.0} for mode in MODES}
    return trunk, planner, timings, trio_timings(offsets=timed), analysis


@pytest.mark.parametrize("case", RECOVERY_CASES)
def test_recovery_round_ceiling(case):
    before, after, undone = RECOVERY_CASES[case]
    trunk, planner, timings, after_timings, analysis = recovery_round(before, after)
    planner.recovery = True

    checked, rejection = rounds.check_round(make_inputs(), trunk, planner, timings,
                                            after_timings, analysis)

    assert checked.skews[("func", "slow")] == pytest.approx(after)
    if undone:
        assert rejection.reason == "timed_worse"
        assert rejection.moves == {("resize", "cuamba_buf_3", "BUF_F")}
        assert len(rejection.details) == len(MODES)
    else:
        assert rejection is None, rejection


def test_correction_round_has_no_recovery_ceiling():
    """The same timing after a correction round is kept, since it stays within the bound."""
    trunk, planner, timings, after_timings, analysis = recovery_round(3.0, 9.9)
    assert not planner.recovery

    _, rejection = rounds.check_round(make_inputs(), trunk, planner, timings, after_timings,
                                      analysis)

    assert rejection is None, rejection


# ------------------------------------------------------------------
# Round and undo limits
# ------------------------------------------------------------------

def test_module_limits():
    assert rounds.MAX_ROUNDS == ROUND_LIMIT
    assert rounds.MAX_REJECTIONS == UNDO_LIMIT


def test_rounds_stop_at_six_made(tmp_path):
    case = run(tmp_path, ["keep"] * (ROUND_LIMIT + 2))

    assert len(case.session.edits) == ROUND_LIMIT
    assert (case.work / "trunk.odb").read_text() == f"round {ROUND_LIMIT}\n"
    assert rejected(case.work) == []
    left = EARLY["slow"] - ROUND_LIMIT
    assert case.analysis.skews[("func", "slow")] == pytest.approx(left)
    assert reasons(case.analysis)["u_c/clk"] == "round_limit"


@pytest.mark.parametrize("verdicts", [
    ["worse", "worse", "worse", "settle"],
    ["hold", "route", "worse", "settle"],
    ["worse", "keep", "route", "keep", "hold", "settle"],
])
def test_rounds_stop_at_three_undone(tmp_path, verdicts):
    case = run(tmp_path, verdicts)

    assert len(case.session.edits) == len(verdicts) - 1
    assert len(rejected(case.work)) == UNDO_LIMIT
    assert not case.analysis.within()


@pytest.mark.parametrize("verdicts", [["worse", "worse", "settle"], ["route", "hold", "settle"]])
def test_two_undone_rounds_do_not_stop_the_rounds(tmp_path, verdicts):
    case = run(tmp_path, verdicts)

    assert len(case.session.edits) == len(verdicts)
    assert case.analysis.within()
    assert case.result == case.work / "trunk.odb"


# ------------------------------------------------------------------
# Printed detail of an undo
# ------------------------------------------------------------------

def test_timed_worse_prints_a_line_per_mode_and_corner(tmp_path, capsys):
    run(tmp_path, ["worse", "settle"])
    lines = undo_lines(capsys)

    assert len(lines) == len(MODES) * len(CORNERS), lines
    assert len(set(lines)) == len(lines)
    for line in lines:
        match = LINE.match(line)
        assert match.group(1, 2, 3) == ("place", "1", None)
        assert match.group(6, 7, 8) == ("place", "1", "1")


def test_hold_prints_a_line_per_broken_path(tmp_path, capsys):
    run(tmp_path, ["hold", "settle"])
    lines = undo_lines(capsys)

    assert len(lines) == 1, lines
    assert "u_d" in lines[0] and "u_a" in lines[0]
    assert lines[0].endswith("(place_1_try1)")


def test_route_limit_prints_one_line(tmp_path, capsys):
    run(tmp_path, ["keep", "route", "settle"])
    lines = undo_lines(capsys)

    assert len(lines) == 1, lines
    match = LINE.match(lines[0])
    assert match.group(2) == "2"
    assert "cuamba_net_3" in match.group(5)
    assert f"({rejected(tmp_path / 'work')[0]})" in lines[0]


def test_mode_conflict_prints_the_leg(tmp_path, capsys):
    run(tmp_path, ["conflict", "settle"], trunk=leg_trunk(), offsets=leg_offsets("test"))
    lines = undo_lines(capsys)

    assert len(lines) == len(CORNERS), lines
    for line in lines:
        match = LINE.match(line)
        assert match.group(4) == "test", line
        assert line.startswith("cuamba-cts: place round 1 on the test leg undone, ")
        assert "u_a/clk" in match.group(5)


def test_kept_rounds_print_no_undo(tmp_path, capsys):
    run(tmp_path, ["keep", "settle"])

    assert undo_lines(capsys) == []


# ------------------------------------------------------------------
# Final stage
# ------------------------------------------------------------------

def routed_spef(tmp_path):
    spef = tmp_path / "routed.spef"
    spef.write_text("*SPEF\n")
    return spef


def test_final_round_is_timed_on_its_own_spef(tmp_path):
    spef = routed_spef(tmp_path)
    case = run(tmp_path, ["settle"], stage="final", spef=spef)

    assert case.session.timed[0] == (case.database, {"spef": spef})
    assert case.session.timed[1] == (case.work / "final.odb", {"spef": case.work / "final.spef"})
    assert case.result == case.work / "final.odb"
    assert case.session.edits[0]["stage"] == "final"


def test_final_round_without_spef_stops(tmp_path):
    with pytest.raises(CuambaError):
        run(tmp_path, ["settle", "settle"], stage="final", spef=routed_spef(tmp_path),
            writes_spef=False)


def test_final_stage_is_written_without_edits(tmp_path):
    """A routed database already within the bound still gets an empty final round."""
    spef = routed_spef(tmp_path)
    case = run(tmp_path, ["settle"], offsets={}, stage="final", spef=spef)

    assert [document["edits"] for document in case.session.edits] == [[]]
    assert (case.work / "edits" / "final_1.json").exists()
    assert case.result == case.work / "final.odb"
    assert case.session.timed[-1] == (case.work / "final.odb", {"spef": case.work / "final.spef"})


def test_final_round_without_edits_and_without_spef_stops(tmp_path):
    with pytest.raises(CuambaError):
        run(tmp_path, ["settle"], offsets={}, stage="final", spef=routed_spef(tmp_path),
            writes_spef=False)


def test_place_stage_times_without_spef(tmp_path):
    case = run(tmp_path, ["keep", "settle"])

    assert [options for _, options in case.session.timed] == [{}] * 3


# ------------------------------------------------------------------
# Timing read from a session
# ------------------------------------------------------------------

@pytest.mark.parametrize("returns", ["paths", "documents", "dict", "none"])
def test_time_database_reads_every_kind_of_result(tmp_path, returns):
    """Files that the session names are written below the folder, where a read of the folder's
    own *.json files would miss them."""
    subfolder = None if returns == "none" else "reports"
    session = Session(trio_trunk(), trio_offsets(), [], returns=returns, subfolder=subfolder)
    config = make_inputs().config

    timings = rounds.time_database(session, config, tmp_path / "db.odb", tmp_path / "timing")

    assert set(timings) == {(mode, corner) for mode in MODES for corner in CORNERS}
    for (mode, corner), timing in timings.items():
        assert timing["mode"] == mode and timing["corner"] == corner
        assert timing["pins"]["u_c/clk"][0] == PIN_ARRIVAL[corner] - EARLY[corner]
        assert timing["pins"]["u_a/clk"][0] == PIN_ARRIVAL[corner]


def test_time_database_passes_spef_only_when_given(tmp_path):
    calls = []

    class Plain(Session):
        def time_all(self, config, database, folder):
            calls.append(database)
            return super().time_all(config, database, folder)

    session = Plain(trio_trunk(), trio_offsets(), [], returns="none")
    config = make_inputs().config
    rounds.time_database(session, config, tmp_path / "db.odb", tmp_path / "plain")
    assert calls == [tmp_path / "db.odb"]

    session = Session(trio_trunk(), trio_offsets(), [])
    spef = tmp_path / "db.spef"
    rounds.time_database(session, config, tmp_path / "db.odb", tmp_path / "extracted", spef)
    assert session.timed == [(tmp_path / "db.odb", {"spef": spef})]


@pytest.mark.parametrize("returns", ["documents", "none"])
def test_time_database_missing_corner_is_an_error(tmp_path, returns):
    class Partial(Session):
        def time_all(self, config, database, folder, **options):
            result = super().time_all(config, database, folder, **options)
            if result is None:
                (Path(folder) / "test_fast.json").unlink()
            return [item for item in result if item["corner"] != "fast" or item["mode"] != "test"] \
                if result else None

    session = Partial(trio_trunk(), trio_offsets(), [], returns=returns)

    with pytest.raises(refine.TimingError):
        rounds.time_database(session, make_inputs().config, tmp_path / "db.odb",
                             tmp_path / "timing")


# ------------------------------------------------------------------
# Missed bars
# ------------------------------------------------------------------

def bar_case(skews=None, electrical=None, holds=None):
    """Analysis and timing with every bar met, apart from what is given by (mode, corner)."""
    analysis = refine.Analysis(bound=BOUND_PS)
    timings = {}
    for mode in MODES:
        for corner in CORNERS:
            key = (mode, corner)
            analysis.skews[key] = (skews or {}).get(key, 4.0)
            paths = [{"from": "u_a", "to": "u_c", "setup_ps": -2.0, "hold_ps": 3.0},
                     {"from": "u_c", "to": "u_a", "setup_ps": 8.0, "hold_ps": None}]
            if key in (holds or {}):
                paths[0]["hold_ps"] = holds[key]
            timings[key] = {"mode": mode, "corner": corner, "pins": {}, "paths": paths,
                            "electrical": list((electrical or {}).get(key, []))}
    return analysis, timings


def test_missed_bars_empty_when_met():
    assert rounds.missed_bars(*bar_case()) == []


def test_missed_bars_skew_at_the_bound_is_met():
    assert rounds.missed_bars(*bar_case(skews={("test", "fast"): BOUND_PS})) == []


@pytest.mark.parametrize("case", [
    {"skews": {("test", "fast"): BOUND_PS + 0.1}},
    {"electrical": {("func", "slow"): [{"net": "cuamba_net_3", "kind": "slew"}]}},
    {"holds": {("func", "fast"): -0.5}},
])
def test_missed_bars_one_sentence_each(case):
    missed = rounds.missed_bars(*bar_case(**case))

    assert len(missed) == 1, missed
    assert missed[0].strip()


def test_missed_bars_lists_each_missed_bar():
    missed = rounds.missed_bars(*bar_case(skews={("func", "slow"): 12.0},
                                          electrical={("test", "fast"): [{"net": "clk_root"}]},
                                          holds={("test", "slow"): -1.0}))

    assert len(missed) == 3, missed


@pytest.mark.parametrize("case", [
    {"holds": {("func", "fast"): -0.5, ("test", "slow"): -1.0}},
    {"electrical": {("func", "slow"): [{"net": "cuamba_net_3"}],
                    ("test", "fast"): [{"net": "cuamba_net_4"}]}},
])
def test_missed_bars_one_sentence_per_bar_over_corners(case):
    assert len(rounds.missed_bars(*bar_case(**case))) == 1


# ------------------------------------------------------------------
# Session results and the undo files
# ------------------------------------------------------------------

def test_database_after(tmp_path):
    written = tmp_path / "out.odb"
    written.write_text("")

    assert rounds.database_after({"database": str(written)}, tmp_path, "trunk.odb") == written
    assert rounds.database_after(str(written), tmp_path, "trunk.odb") == written
    assert rounds.database_after({"database": str(tmp_path / "none.odb")}, tmp_path,
                                 "trunk.odb") == tmp_path / "trunk.odb"
    assert rounds.database_after(None, tmp_path, "final.odb") == tmp_path / "final.odb"


def test_spef_after(tmp_path):
    written = tmp_path / "out.spef"
    written.write_text("")

    assert rounds.spef_after({"database": "x.odb", "spef": str(written)}) == written
    assert rounds.spef_after({"spef": str(tmp_path / "none.spef")}) is None
    assert rounds.spef_after({"database": "x.odb"}) is None
    assert rounds.spef_after(None) is None


@pytest.mark.parametrize("stage, names", [("place", {"trunk.odb", "changes.tcl"}),
                                          ("final", {"final.odb", "final.spef", "changes.tcl"})])
def test_round_files(tmp_path, stage, names):
    files = rounds.round_files(tmp_path, stage)

    assert all(Path(path).parent == tmp_path for path in files)
    assert names <= {Path(path).name for path in files}


def test_restore_round(tmp_path):
    work = make_work(tmp_path)
    keep, saved = rounds.save_round(work, "place")

    assert keep == work / ".undo"
    assert {Path(path).name for path in saved} == set(BUILD_FILES)
    for name in BUILD_FILES + ("trunk.spef",):
        (work / name).write_text("edited\n")

    assert rounds.restore_round(work, "place", keep, saved) is None
    for name in BUILD_FILES:
        assert (work / name).read_text() == "build\n"
    assert not (work / "trunk.spef").exists()
    assert not keep.exists()


def test_undo_round_and_set_aside(tmp_path):
    work = make_work(tmp_path)
    trunk = trio_trunk()
    before = copy.deepcopy(trunk)
    keep, saved = rounds.save_round(work, "place")
    (work / "edits").mkdir()
    (work / "edits" / "place_2.json").write_text('{"edits": []}')
    (work / "timing" / "place_2").mkdir(parents=True)
    (work / "timing" / "place_2" / "func_slow.json").write_text("{}")
    (work / "trunk.odb").write_text("edited\n")
    trunk["elements"].pop("cuamba_buf_4")

    folder = rounds.undo_round(work, "place", keep, saved, trunk, before, 2, 3)

    assert folder == work / "rejected" / "place_2_try3"
    assert (folder / "edits.json").read_text() == '{"edits": []}'
    assert (folder / "timing" / "func_slow.json").exists()
    assert (work / "trunk.odb").read_text() == "build\n"
    assert trunk == before and trunk is not before
