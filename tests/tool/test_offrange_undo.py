# ------------------------------------------------------------------
# test_offrange_undo.py  Undo of a round that left the trunk layers
# ------------------------------------------------------------------
import copy
import json
import re
import shutil
from pathlib import Path

import pytest

from cuamba_cts import cli, config as configuration, openroad, refine as refining
from support import config_copy, digest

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


def test_offrange_round_is_undone_and_replanned(built_ok, scratch):
    # Scratch copy of the build
    out = scratch / "out"
    shutil.copytree(built_ok.out, out)
    for name in ("timing", "edits", "rejected"):
        shutil.rmtree(out / name, ignore_errors=True)

    # The build closes the small case inside its bound, where the planner
    # makes no move. A third of the skew fraction gives it rounds to plan.
    path = config_copy(built_ok.config, scratch / "config.toml", output=str(out))
    text, count = re.subn(r"(?m)^skew_fraction\s*=\s*(\S+)$",
                          lambda match: f"skew_fraction = {float(match.group(1)) / 3.0!r}",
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
    analysis, timings, final = cli.refine_rounds(inputs, trunk, sessions, out, database, "place")

    # Every round was undone
    assert sessions.edits, "the planner made no move, so no round reached the edit session"
    assert len(sessions.edits) == cli.MAX_REJECTIONS, (
        f"{len(sessions.edits)} edit sessions, the rounds stop after {cli.MAX_REJECTIONS}")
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
    assert len(folders) == cli.MAX_REJECTIONS, [item.name for item in folders]
    kept = [json.loads((folder / "edits.json").read_text()) for folder in folders]
    for document in sessions.edits:
        assert kept.count(document) == 1, f"edits {document['edits']} not kept once under rejected/"

    # Result is that of round 0
    first = refining.collect_timing(None, out / "timing" / "place_0", config.mode_names,
                                    config.corner_names)
    expected = refining.analyze(trunk_before, first, inputs.tables, config.mode_names,
                                config.corner_names, config.balance.bound_ps)
    assert analysis.skews == expected.skews
    assert analysis.targets == expected.targets
    assert row_values(analysis) == row_values(expected)
    assert {key: value["pins"] for key, value in timings.items()} == \
        {key: value["pins"] for key, value in first.items()}
