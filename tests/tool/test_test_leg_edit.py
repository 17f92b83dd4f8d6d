# ------------------------------------------------------------------
# test_test_leg_edit.py  Test-leg edits and functional arrival
# ------------------------------------------------------------------
import copy
import json
import shutil
from pathlib import Path
from types import SimpleNamespace

import pytest

from cuamba_cts import cli, config as configuration, openroad, refine
from cuamba_cts.model import instance_of
from cuamba_cts.rounds import MAX_REJECTIONS, refine_rounds
from support import check_exit_status, config_copy, digest, inspect_db

pytestmark = pytest.mark.openroad

NOISE = refine.ARRIVAL_NOISE_PS
ROUND_FILES = ("trunk.odb", "changes.tcl", "trunk.def", "trunk.spef")

# The perturbed timing of the rounds reads the test clock behind the merge
# mux early by the divider's clock-to-output, which the test leg skips in
# the failing case of design review row R7
EARLY_PS = {"slow": 100.0, "fast": 50.0}
# A shift of the functional arrivals one ps beyond the noise margin
FUNCTIONAL_SHIFT_PS = NOISE + 1.0


# ------------------------------------------------------------------
# Test leg of the built trunk
# ------------------------------------------------------------------

def walk_leg(database, outputs, inputs, pin):
    """Trunk cells and nets that serve pin alone, walked up from pin.

    Gives the cells from the mux end, the nets that they drive, and the
    net where the walk meets another load.
    """
    nets = {term: net for net in database["nets"] for term in net["terms"]}
    cells, own = [], []
    term = pin
    while True:
        net = nets.get(term)
        assert net is not None, f"{term} is on no net of trunk.odb"
        drivers = [other for other in net["terms"] if other in outputs]
        assert len(drivers) == 1, f"{net['name']} has trunk drivers {drivers}"
        loads = [other for other in net["terms"] if other not in (term, drivers[0])]
        if loads:
            return cells, own, net["name"]
        cells.append(outputs[drivers[0]])
        own.append(net["name"])
        term = inputs[cells[-1]]


def net_of(trunk, point):
    """Trunk net that a path pin loads, read from the trunk description."""
    element = trunk["elements"].get(instance_of(point))
    if element is not None and element["input"] == point:
        return element["net_in"]
    leaf = next((leaf for leaf in trunk["leaves"] if leaf["pin"] == point), None)
    return leaf.get("trunk_net") if leaf else None


def mode_nets(trunk, modes, mode):
    nets = {net_of(trunk, point) for (_, other), points in refine.leaf_paths(trunk, modes).items()
            if other == mode for point in points}
    nets.discard(None)
    return nets


def read_inputs(config, out):
    inputs = cli.read_views(config)
    cli.read_design(inputs, out / "design.json")
    cli.read_libraries(inputs)
    cli.build_site_map(inputs)
    return inputs


@pytest.fixture(scope="module")
def leg(built, run_folder):
    """A scratch copy of the build, its test leg and its timing before any edit."""
    check_exit_status("build", built.result)
    scratch = run_folder / "test_leg_edit"
    shutil.rmtree(scratch, ignore_errors=True)
    out = scratch / "built"
    shutil.copytree(built.out, out)
    path = config_copy(built.config, scratch / "config.toml", output=str(out))
    config = configuration.load(path, output=str(out))
    inputs = read_inputs(config, out)
    trunk = json.loads((out / "trunk.json").read_text())
    design = json.loads((out / "design.json").read_text())
    assert design.get("format") == "cuamba-design/1"

    # Merge mux input of a mode without a divider
    divided = {divider.mode for divider in config.clocks.dividers}
    legs = [(merge["instance"], mode, f"{merge['instance']}/{pin}")
            for merge in design["merges"] for mode, pin in merge["inputs"].items()
            if mode not in divided]
    assert len(legs) == 1, f"expected one merge input of a mode without a divider, got {legs}"
    mux, test_mode, mux_input = legs[0]
    assert len(divided) == 1, f"expected one divided mode, got {sorted(divided)}"
    func_mode = next(iter(divided))
    mux_net = next(item["net"] for item in trunk["muxes"] if item["instance"] == mux)
    divided_leaves = [leaf["pin"] for leaf in trunk["leaves"]
                      if leaf["kind"] == "partition" and leaf.get("source") == mux_net]
    assert len(divided_leaves) == 1, f"partition leaves behind {mux}: {divided_leaves}"

    # Leg cells from the database
    database = inspect_db(out / "trunk.odb", scratch / "inspect")
    outputs = {element["output"]: name for name, element in trunk["elements"].items()}
    pins_in = {name: element["input"] for name, element in trunk["elements"].items()}
    cells, own_nets, joint_net = walk_leg(database, outputs, pins_in, mux_input)
    assert cells, f"{mux_input} has no trunk cell of its own"
    functional = mode_nets(trunk, config.mode_names, func_mode)
    assert joint_net in functional, f"the test leg joins the trunk on {joint_net}, no functional net"
    assert not set(own_nets) & functional, sorted(set(own_nets) & functional)

    # Timing of the trunk as built
    timings = timed(config, out / "trunk.odb", scratch / "timing_before")
    analysis = refine.analyze(trunk, timings, inputs.tables, config.mode_names,
                              config.corner_names, config.balance.bound_ps)
    return SimpleNamespace(scratch=scratch, out=out, config_path=path, config=config,
                           inputs=inputs, trunk=trunk, func_mode=func_mode,
                           test_mode=test_mode, mux_input=mux_input, mux_net=mux_net,
                           divided=divided_leaves[0], first_cell=cells[-1],
                           last_cell=cells[0], own_nets=own_nets,
                           joint_net=joint_net, functional=functional, timings=timings,
                           before=analysis)


def timed(config, database, folder):
    result = openroad.time_all(config, database, folder)
    return refine.collect_timing(result, folder, config.mode_names, config.corner_names)


# ------------------------------------------------------------------
# Single edits, applied and timed
# ------------------------------------------------------------------

def farthest_master(leg, instance):
    """Master of the cell's own family whose input capacitance differs most from its own."""
    tech = leg.inputs.tech
    master = leg.trunk["elements"][instance]["master"]
    family = tech.buffer_names if tech.is_buffer(master) else tech.delay_names
    return max((name for name in family if name != master),
               key=lambda name: abs(tech.cell("slow", name).input_cap()
                                    - tech.cell("slow", master).input_cap()))


def apply_and_time(leg, name, edits):
    folder = leg.scratch / name
    folder.mkdir()
    for item in ("trunk.odb", "changes.tcl"):
        shutil.copyfile(leg.out / item, folder / item)
    edits_json = folder / "round.json"
    edits_json.write_text(json.dumps(refine.edits_document("place", edits), indent=1) + "\n")
    result = openroad.apply_edits(leg.config, folder / "trunk.odb", edits_json, folder)
    database = Path(result["database"]) if isinstance(result, dict) else folder / "trunk.odb"
    timings = timed(leg.config, database, folder / "timing")
    config = leg.config
    return refine.analyze(leg.trunk, timings, leg.inputs.tables, config.mode_names,
                          config.corner_names, config.balance.bound_ps)


def shifts(before, after, mode):
    """(corner, pin, before, after) of every leaf of mode, per analysis."""
    found = []
    for (row_mode, corner), rows in sorted(before.rows.items()):
        if row_mode != mode:
            continue
        new = {row.leaf["pin"]: row.arrival for row in after.rows[(row_mode, corner)]}
        for row in rows:
            assert row.leaf["pin"] in new, f"{mode}/{corner} {row.leaf['pin']} not timed after"
            found.append((corner, row.leaf["pin"], row.arrival, new[row.leaf["pin"]]))
    return found


def beyond_noise(found):
    return [f"{corner} {pin} {old:.3f} -> {new:.3f} ps" for corner, pin, old, new in found
            if abs(new - old) > NOISE]


def largest(found):
    return max(abs(new - old) for _, _, old, new in found)


@pytest.fixture(scope="module")
def last_cell_resized(leg):
    master = farthest_master(leg, leg.last_cell)
    return apply_and_time(leg, "last_cell_resize",
                          [{"op": "resize", "instance": leg.last_cell, "master": master}])


@pytest.fixture(scope="module")
def mux_input_delayed(leg):
    # The largest delay cell puts the slowest edge on the mux input
    master = leg.inputs.tech.delay_names[-1]
    counters = [int(name.rsplit("_", 1)[1]) for name in leg.trunk["elements"]
                if name.startswith("cuamba_dly_")]
    nets = [int(element["net_out"].rsplit("_", 1)[1]) for element in leg.trunk["elements"].values()
            if element["net_out"].startswith("cuamba_net_")]
    driver = leg.trunk["elements"][leg.last_cell]
    edit = {"op": "insert", "name": f"cuamba_dly_{max(counters, default=0) + 1}",
            "master": master, "net": driver["net_out"], "loads": [leg.mux_input],
            "output_net": f"cuamba_net_{max(nets, default=0) + 1}",
            "location": driver["location"]}
    return apply_and_time(leg, "mux_input_insert", [edit])


@pytest.fixture(scope="module")
def first_cell_resized(leg):
    master = farthest_master(leg, leg.first_cell)
    return apply_and_time(leg, "first_cell_resize",
                          [{"op": "resize", "instance": leg.first_cell, "master": master}])


def check_functional_unchanged(leg, after):
    functional = shifts(leg.before, after, leg.func_mode)
    assert not beyond_noise(functional), (
        f"{leg.func_mode} arrivals moved by more than {NOISE} ps: {beyond_noise(functional)}")
    assert refine.arrivals_moved(leg.before, after, leg.test_mode) == []

    divided = [item for item in shifts(leg.before, after, leg.test_mode) if item[1] == leg.divided]
    assert {item[0] for item in divided} == set(leg.config.corner_names)
    still = [item for item in divided if abs(item[3] - item[2]) <= NOISE]
    assert not still, f"the edit left the {leg.test_mode} arrival of {leg.divided} in place: {still}"


def test_finding7_last_leg_cell_resize_keeps_functional(leg, last_cell_resized):
    check_functional_unchanged(leg, last_cell_resized)


def test_finding7_mux_input_delay_keeps_functional(leg, mux_input_delayed):
    check_functional_unchanged(leg, mux_input_delayed)


def test_finding7_first_leg_cell_resize_moves_functional(leg, first_cell_resized):
    functional = shifts(leg.before, first_cell_resized, leg.func_mode)
    assert beyond_noise(functional), (
        f"resizing {leg.first_cell} on {leg.joint_net} moved no {leg.func_mode} arrival by more "
        f"than {NOISE} ps (largest {largest(functional):.3f} ps)")

    moved = refine.arrivals_moved(leg.before, first_cell_resized, leg.test_mode)
    reported = {(mode, corner, pin) for mode, corner, pin, _, _ in moved}
    expected = {(leg.func_mode, corner, pin) for corner, pin, old, new in functional
                if abs(new - old) > NOISE}
    assert reported == expected, (sorted(reported), sorted(expected))


# ------------------------------------------------------------------
# Planner candidates of the divided leaf in test mode
# ------------------------------------------------------------------

def test_finding7_planner_keeps_test_leg_off_functional_nets(leg):
    config = leg.config
    trunk = copy.deepcopy(leg.trunk)
    planner = refine.Planner(trunk, leg.before, leg.timings, leg.inputs.tables, leg.inputs.tech,
                             leg.inputs.site_map, config.mode_names, config.corner_names, "place")
    moves, reason, _ = planner.candidates(leg.divided, leg.test_mode)
    assert moves, f"no candidate for {leg.divided} in {leg.test_mode} mode ({reason})"

    placed = []
    for kind, target, master, _ in moves:
        point = target if kind == "insert" else trunk["elements"][target]["input"]
        placed.append((kind, target, master if kind != "move" else None, net_of(trunk, point)))
    wrong = [item for item in placed if item[3] is None or item[3] in leg.functional]
    assert not wrong, f"candidates on nets of {leg.func_mode} paths: {wrong}"
    assert not [item for item in placed if item[1] == leg.first_cell], leg.first_cell
    assert any(item[3] in leg.own_nets for item in placed), (
        f"no candidate on the test leg's own nets {leg.own_nets}: {placed}")


# ------------------------------------------------------------------
# Timed check of a round on the test leg
# ------------------------------------------------------------------

class LegSessions:
    """The real OpenROAD sessions, seen through a perturbed timing.

    Every timing reads the clock behind the merge mux early in test mode,
    so that the rounds correct the divided leaf on the test leg alone.
    Pin arrivals behind the mux and the inter-partition slacks of its
    partitions are shifted together, as a faster test leg would shift
    them. The timing after a round on the test leg alone also reads every
    functional arrival FUNCTIONAL_SHIFT_PS late.
    """

    def __init__(self, leg, trunk):
        self.leg = leg
        self.trunk = trunk
        self.own_nets = set(leg.own_nets)
        behind = [leaf for leaf in trunk["leaves"] if leaf.get("source") == leg.mux_net]
        self.behind_pins = {leaf["pin"] for leaf in behind}
        self.behind_pins |= {trunk["elements"][name]["input"] for leaf in behind
                             for name in leaf["path"]}
        self.behind_instances = {leaf["instance"] for leaf in behind}
        self.edits = []
        self.leg_rounds = []
        self.timings = []
        self.shifted = []
        self.leg_only = False

    def __getattr__(self, name):
        return getattr(openroad, name)

    def on_leg(self, edit):
        """Whether an edit changes only nets of the test leg, whose cells it may have added."""
        if edit["op"] == "insert":
            if edit["net"] not in self.own_nets:
                return False
            self.own_nets.add(edit["output_net"])
            return True
        element = self.trunk["elements"].get(edit["instance"])
        return element is not None and element["net_in"] in self.own_nets

    def apply_edits(self, config, database, edits_json, out_dir):
        document = json.loads(Path(edits_json).read_text())
        self.edits.append(document)
        self.leg_only = bool(document["edits"]) and all([self.on_leg(edit)
                                                         for edit in document["edits"]])
        self.leg_rounds.append(self.leg_only)
        return openroad.apply_edits(config, database, edits_json, out_dir)

    def time_all(self, config, database, out_dir, spef=None):
        result = openroad.time_all(config, database, out_dir, spef=spef)
        files = {}
        for path in Path(out_dir).glob("*.json"):
            data = json.loads(path.read_text())
            if isinstance(data, dict) and data.get("format") == refine.TIMING_FORMAT:
                files[(data["mode"], data["corner"])] = path
        self.timings.append(copy.deepcopy(result))
        self.shifted.append(self.leg_only)
        for data in result:
            self.perturb(data, self.leg_only)
            files[(data["mode"], data["corner"])].write_text(json.dumps(data, indent=1) + "\n")
        self.leg_only = False
        return result

    def perturb(self, data, functional_shift):
        if data["mode"] == self.leg.test_mode:
            early = EARLY_PS[data["corner"]]
            for pin in data["pins"]:
                if pin["pin"] in self.behind_pins:
                    pin["arrival_ps"] -= early
            for path in data["paths"]:
                # earlier capture gains hold and loses setup, earlier launch the reverse
                sign = (path["to"] in self.behind_instances) - (path["from"] in self.behind_instances)
                if path["hold_ps"] is not None:
                    path["hold_ps"] += sign * early
                if path["setup_ps"] is not None:
                    path["setup_ps"] -= sign * early
        if data["mode"] == self.leg.func_mode and functional_shift:
            for pin in data["pins"]:
                pin["arrival_ps"] += FUNCTIONAL_SHIFT_PS


def round_files(folder):
    return {name: digest(folder / name) if (folder / name).exists() else None
            for name in ROUND_FILES}


@pytest.fixture(scope="module")
def leg_rounds(leg):
    out = leg.scratch / "rounds"
    shutil.copytree(leg.out, out)
    for name in ("timing", "edits", "rejected"):
        shutil.rmtree(out / name, ignore_errors=True)
    config = configuration.load(config_copy(leg.config_path, leg.scratch / "rounds.toml",
                                            output=str(out)), output=str(out))
    inputs = read_inputs(config, out)
    trunk = json.loads((out / "trunk.json").read_text())
    trunk_before = copy.deepcopy(trunk)
    files_before = round_files(out)

    # The build leaves no offset that only the test leg can correct, so
    # the sessions' perturbed timing makes one.
    sessions = LegSessions(leg, trunk)

    planners = []

    class RecordingPlanner(refine.Planner):
        def __init__(self, *args, **kwargs):
            super().__init__(*args, **kwargs)
            planners.append(self)

    with pytest.MonkeyPatch.context() as patch:
        patch.setattr(refine, "Planner", RecordingPlanner)
        analysis, timings, final = refine_rounds(inputs, trunk, sessions, out,
                                                 out / "trunk.odb", "place")
    return SimpleNamespace(out=out, config=config, inputs=inputs, trunk=trunk,
                           trunk_before=trunk_before, files_before=files_before,
                           sessions=sessions, planners=planners, analysis=analysis,
                           timings=timings, final=final)


def test_finding7_test_leg_round_undone_on_functional_shift(leg, leg_rounds):
    rounds = leg_rounds
    out, sessions = rounds.out, rounds.sessions

    # Every attempt on the test leg alone, and undone
    attempts = sessions.edits
    assert attempts, "the planner made no round on the perturbed timing"
    for number, (document, alone) in enumerate(zip(attempts, sessions.leg_rounds), 1):
        assert alone, (
            f"attempt {number} is not on the test leg's own nets {leg.own_nets}: "
            f"{document['edits']}")
    kept = sorted(item.name for item in (out / "timing").iterdir())
    assert kept == ["place_0"], f"rounds kept despite the functional shift: {kept}"
    assert len(attempts) == MAX_REJECTIONS, (
        f"{len(attempts)} attempts, the rounds stop after {MAX_REJECTIONS} undone")
    assert sessions.shifted == [False] + [True] * len(attempts)

    # Real functional arrival across each attempt
    config = rounds.config
    real = [refine.analyze(rounds.trunk_before,
                           refine.collect_timing(result, out, config.mode_names, config.corner_names),
                           rounds.inputs.tables, config.mode_names, config.corner_names,
                           config.balance.bound_ps) for result in sessions.timings]
    for number, after in enumerate(real[1:], 1):
        found = shifts(real[0], after, leg.func_mode)
        assert not beyond_noise(found), (
            f"attempt {number} moved {leg.func_mode} arrivals as timed: {beyond_noise(found)}")

    # Set aside under rejected/
    assert sorted((out / "edits").glob("*.json")) == []
    folders = sorted(item for item in (out / "rejected").iterdir() if item.is_dir())
    assert [item.name for item in folders] == [f"place_1_try{number}"
                                               for number in range(1, len(attempts) + 1)]
    for folder, document in zip(folders, attempts):
        assert json.loads((folder / "edits.json").read_text()) == document, folder.name
        assert sorted(path.name for path in (folder / "timing").glob("timing_*.json")), folder.name

    # Moves banned as mode_conflict
    assert len(rounds.planners) == len(attempts)
    banned = {}
    for number, planner in enumerate(rounds.planners, 1):
        missing = {key: reason for key, reason in banned.items()
                   if planner.banned.get(key) != reason}
        assert not missing, f"attempt {number} planned without the bans {missing}"
        keys = {key for key, *_ in planner.chosen}
        assert keys and not keys & set(banned), f"attempt {number} chose {keys}"
        banned.update(dict.fromkeys(keys, "mode_conflict"))

    # Final trunk without them
    assert rounds.trunk == rounds.trunk_before
    assert Path(rounds.final).resolve() == (out / "trunk.odb").resolve()
    assert round_files(out) == rounds.files_before
    inserted = {edit["name"] for document in attempts for edit in document["edits"]
                if edit["op"] == "insert"}
    assert not inserted & set(rounds.trunk["elements"]), sorted(inserted)

    # Residual reason of the divided leaf
    rows = [row for (mode, _), items in rounds.analysis.rows.items() if mode == leg.test_mode
            for row in items if row.leaf["pin"] == leg.divided]
    assert rows and all(abs(row.offset) > rounds.analysis.bound for row in rows), (
        [(row.corner, round(row.offset, 2)) for row in rows])
    assert {row.reason for row in rows} == {"mode_conflict"}, [(row.corner, row.reason) for row in rows]
