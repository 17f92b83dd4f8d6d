# ------------------------------------------------------------------
# test_offrange_undo.py  Undo of a round that left the trunk layers
# ------------------------------------------------------------------
import copy
import json
import re
import shutil
from pathlib import Path
from types import SimpleNamespace

import pytest

from cuamba_cts import cli, config as configuration, openroad, refine as refining
from cuamba_cts.rounds import MAX_REJECTIONS, refine_rounds
from support import REASONS, check_exit_status, config_copy, digest

pytestmark = pytest.mark.openroad

ROUND_FILES = ("trunk.odb", "changes.tcl", "trunk.def", "trunk.spef")
OFF_RANGE = ("edits: net cuamba_net_X: 9.00 um outside M6/M7, "
             "over the limit of 4.00 um for 2 pins")


class OffRangeSessions:
    """The real OpenROAD sessions, but every edit session leaves the trunk layers."""

    def __init__(self):
        self.edits = []
        self.databases = []
        self.timings = 0

    def __getattr__(self, name):
        return getattr(openroad, name)

    def time_all(self, *args, **kwargs):
        self.timings += 1
        return openroad.time_all(*args, **kwargs)

    def apply_edits(self, config, database, edits_json, out_dir):
        document = json.loads(Path(edits_json).read_text())
        self.edits.append(document)
        self.databases.append(Path(database).resolve())

        # The files are replaced before the layer check fails, so that the
        # undo has to put every one of them back.
        count = len(self.edits)
        for name in ROUND_FILES:
            path = Path(out_dir) / name
            if name != "trunk.spef" or path.exists():
                path.write_bytes(f"edit session {count} wrote this {name}\n".encode())
        raise openroad.OffRangeError(OFF_RANGE)


def edit_key(edit):
    """Move key of one cuamba-edits/1 entry, as the planner would name the move."""
    if edit["op"] == "insert":
        return refining.move_key(("insert", edit["loads"][0], edit["master"]))
    if edit["op"] == "resize":
        return refining.move_key(("resize", edit["instance"], edit["master"]))
    if edit["op"] == "move":
        return refining.move_key(("move", edit["instance"], None))
    raise AssertionError(f"unknown edit {edit!r}")


def file_digests(folder):
    return {name: digest(folder / name) if (folder / name).exists() else None
            for name in ROUND_FILES}


def row_values(analysis):
    return {(mode, corner, row.leaf["pin"]): (row.pin_arrival, row.slew, row.latency,
                                               row.arrival, row.offset)
            for (mode, corner), rows in analysis.rows.items() for row in rows}


def corrected_leaves(trunk, modes, documents):
    """Partition leaf and mode of every unshared path that a planned edit reached."""
    paths = refining.leaf_paths(trunk, modes)
    kinds = {leaf["pin"]: leaf["kind"] for leaf in trunk["leaves"]}
    found = {}
    for attempt, document in enumerate(documents, 1):
        for edit in document["edits"]:
            if edit["op"] == "insert":
                point = edit["loads"][0]
            else:
                element = trunk["elements"].get(edit["instance"])
                assert element is not None, f"attempt {attempt}: {edit} edits no trunk element"
                point = element["input"]
            users = {(pin, mode) for (pin, mode), pins in paths.items()
                     if point in pins and kinds[pin] == "partition"}
            assert len({pin for pin, _ in users}) == 1, (
                f"attempt {attempt}: {edit} reaches the partition leaves {sorted(users)}")
            for key in users:
                found.setdefault(key, attempt)
    return found


def latest_leaves(trunk, analysis):
    """Partition leaf and mode of every arrival that sets its mode and corner's target."""
    kinds = {leaf["pin"]: leaf["kind"] for leaf in trunk["leaves"]}
    found = set()
    for (mode, corner), rows in sorted(analysis.rows.items()):
        counted = [row for row in rows if kinds.get(row.leaf["pin"]) == "partition"]
        assert counted, f"{mode}/{corner}: no partition leaf in the round-0 analysis"
        latest = max(row.arrival for row in counted)
        found |= {(row.leaf["pin"], mode) for row in counted if row.arrival >= latest - 1e-9}
    return found


def round_zero(undone):
    """Kept timing of round 0 and its analysis on the trunk as built."""
    config = undone.config
    first = refining.collect_timing(None, undone.out / "timing" / "place_0", config.mode_names,
                                    config.corner_names)
    analysis = refining.analyze(undone.trunk_before, first, undone.inputs.tables,
                                config.mode_names, config.corner_names, config.balance.bound_ps)
    return first, analysis


@pytest.fixture(scope="module")
def undone(built, run_folder):
    """Refine rounds on a copy of the build, with every edit session off the trunk layers."""
    check_exit_status("build", built.result)
    scratch = run_folder / "offrange_undo"
    shutil.rmtree(scratch, ignore_errors=True)
    scratch.mkdir()

    # Scratch copy of the build
    out = scratch / "out"
    shutil.copytree(built.out, out)
    for name in ("timing", "edits", "rejected"):
        shutil.rmtree(out / name, ignore_errors=True)

    # The build closes the small case inside its bound, where the planner
    # makes no move. Half the skew fraction (6 ps) leaves the slow corner
    # over the bound and the fast corner about 3 ps of room, which a detour
    # needs for its fast share, so a move is still found after each undo.
    # A third left 0.7 ps, and no move was found after the first undo.
    path = config_copy(built.config, scratch / "config.toml", output=str(out))
    text, count = re.subn(r"(?m)^skew_fraction\s*=\s*(\S+)$",
                          lambda match: f"skew_fraction = {float(match.group(1)) / 2.0!r}",
                          Path(path).read_text())
    assert count == 1, f"{path}: no single skew_fraction to tighten"
    Path(path).write_text(text)

    # Inputs as refine reads them
    config = configuration.load(path, output=str(out))
    inputs = cli.read_views(config)
    cli.read_design(inputs, out / "design.json")
    cli.read_libraries(inputs)
    cli.build_site_map(inputs)
    trunk = json.loads((out / "trunk.json").read_text())
    trunk_before = copy.deepcopy(trunk)
    database = out / "trunk.odb"
    files_before = file_digests(out)
    assert files_before["trunk.odb"] and files_before["changes.tcl"] and files_before["trunk.def"]

    sessions = OffRangeSessions()
    analysis, timings, final = refine_rounds(inputs, trunk, sessions, out, database, "place")
    return SimpleNamespace(out=out, config=config, inputs=inputs, trunk=trunk,
                           trunk_before=trunk_before, database=database,
                           files_before=files_before, sessions=sessions, analysis=analysis,
                           timings=timings, final=final)


def test_offrange_round_is_undone_and_replanned(undone):
    out = undone.out
    trunk, trunk_before, database = undone.trunk, undone.trunk_before, undone.database
    files_before, sessions = undone.files_before, undone.sessions
    analysis, timings, final = undone.analysis, undone.timings, undone.final

    # Every round was undone
    assert sessions.edits, "the planner made no move, so no round reached the edit session"
    assert len(sessions.edits) == MAX_REJECTIONS, (
        f"{len(sessions.edits)} edit sessions, the rounds stop after {MAX_REJECTIONS}")
    assert file_digests(out) == files_before, "the undo left an edit session's files in place"
    assert trunk == trunk_before, "the undo left the trunk description changed"
    assert Path(final).resolve() == database.resolve()
    assert all(item == database.resolve() for item in sessions.databases), sessions.databases
    assert sessions.timings == 1, f"{sessions.timings} timing runs, only round 0 is timed"
    assert sorted(item.name for item in (out / "timing").iterdir()) == ["place_0"]
    assert sorted((out / "edits").glob("*.json")) == []

    # No banned move planned again
    seen = {}
    for attempt, document in enumerate(sessions.edits, 1):
        keys = {edit_key(edit) for edit in document["edits"]}
        assert keys, f"attempt {attempt} reached the edit session with no edit"
        again = {key: seen[key] for key in keys if key in seen}
        assert not again, f"attempt {attempt} plans again the moves of earlier attempts {again}"
        seen.update({key: attempt for key in keys})

    # Undone rounds kept under rejected/
    folders = sorted(item for item in (out / "rejected").iterdir() if item.is_dir())
    assert len(folders) == MAX_REJECTIONS, [item.name for item in folders]
    kept = [json.loads((folder / "edits.json").read_text()) for folder in folders]
    for document in sessions.edits:
        assert kept.count(document) == 1, f"edits {document['edits']} not kept once under rejected/"

    # Result is that of round 0
    first, expected = round_zero(undone)
    assert analysis.skews == expected.skews
    assert analysis.targets == expected.targets
    assert row_values(analysis) == row_values(expected)
    assert {key: value["pins"] for key, value in timings.items()} == \
        {key: value["pins"] for key, value in first.items()}


def test_undone_correction_leaves_route_limit(undone):
    config, analysis, trunk = undone.config, undone.analysis, undone.trunk_before
    kinds = {leaf["pin"]: leaf["kind"] for leaf in trunk["leaves"]}

    # Reasons of the residuals
    bound = config.balance.bound_ps
    residuals = [(mode, corner, row) for (mode, corner), rows in sorted(analysis.rows.items())
                 for row in rows if abs(row.offset) > bound + 1e-9]
    assert residuals, f"no offset above the tightened bound of {bound:.2f} ps"
    unlisted = [(mode, corner, row.leaf["pin"], row.reason) for mode, corner, row in residuals
                if row.reason not in REASONS]
    assert not unlisted, f"residuals without a listed reason: {unlisted}"
    strange = sorted({(row.leaf["pin"], kinds.get(row.leaf["pin"])) for _, _, row in residuals
                      if kinds.get(row.leaf["pin"]) not in ("partition", "register")})
    assert not strange, f"residual leaves that are neither partition nor register: {strange}"

    # Reach of the undone corrections
    corrected = corrected_leaves(trunk, config.mode_names, undone.sessions.edits)
    _, first = round_zero(undone)
    latest = latest_leaves(trunk, first)
    spread = {mode for pin, mode in corrected if (pin, mode) in latest}

    # Expected reasons
    routed = [(mode, corner, row) for mode, corner, row in residuals
              if kinds[row.leaf["pin"]] == "partition"
              and (mode in spread or (row.leaf["pin"], mode) in corrected)]
    assert routed, (
        f"the undone attempts corrected only {sorted(corrected)}, none of them the latest "
        f"partition leaf of its mode ({sorted(latest)}) and none with an offset above "
        f"{bound:.2f} ps, so no residual of an undone correction is left to check")
    registers = [(mode, corner, row) for mode, corner, row in residuals
                 if kinds[row.leaf["pin"]] == "register"]
    assert registers, (
        f"no top-level register has an offset above {bound:.2f} ps, so not_counted is "
        f"left unchecked")

    wrong = [(mode, corner, row.leaf["pin"], f"{row.offset:.2f} ps", row.reason, reason)
             for reason, group in (("route_limit", routed), ("not_counted", registers))
             for mode, corner, row in group if row.reason != reason]
    assert not wrong, (
        f"residuals with another reason than expected (mode, corner, leaf, offset, reason, "
        f"expected), the modes {sorted(spread)} having had their latest leaf corrected: {wrong}")
