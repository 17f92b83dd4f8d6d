# ------------------------------------------------------------------
# test_escaped_names.py  Inter-partition paths between bracketed instance names
# ------------------------------------------------------------------
import importlib.util
import json
import math
import re
import shutil

import pytest

from cuamba_cts import config, openroad
from support import CASES, SMALL_SOURCES, run_openroad

pytestmark = pytest.mark.openroad

# Generated names given to the small case's partition instances
GENERATED = {
    "u_a0": "g_a[0].u_a",
    "u_a1": "g_a[1].u_a",
    "u_a2": "g_a[2].u_a",
    "u_a3": "g_a[3].u_a",
    "u_b0": "g_b[0].u_b",
    "u_b1": "g_b[1].u_b",
}

# Data ring of top.v, launch to capture
RING = [
    ("u_a0", "u_a1"),
    ("u_a1", "u_b1"),
    ("u_b1", "u_a3"),
    ("u_a3", "u_b0"),
    ("u_b0", "u_a2"),
]

PARTITION_MASTERS = {"part_a", "part_b"}
CLOCK_PIN = "clk"


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# ------------------------------------------------------------------
# Renamed copy of the small case
# ------------------------------------------------------------------

def renamed_netlist(text):
    for old, new in GENERATED.items():
        text, count = re.subn(rf"\b{old}\b", lambda _: f"\\{new} ", text)
        assert count == 1, f"top.v names {old} {count} times"
    return text


def renamed_placement(text):
    start = text.index("set partitions {")
    end = text.index("}", start)
    block = text[start:end]
    for old, new in GENERATED.items():
        block, count = re.subn(rf"(?m)^(\s*){old}\b",
                               lambda match: match.group(1) + "{" + escaped(new) + "}", block)
        assert count == 1, f"place.tcl places {old} {count} times"
    return text[:start] + block + text[end:]


def small_build_script():
    spec = importlib.util.spec_from_file_location("small_build", SMALL_SOURCES / "build.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def partition_names(database, folder):
    """Partition instance names as the database stores them."""
    listing = folder / "instances.txt"
    run_openroad(CASES / "escaped" / "instances.tcl",
                 {"INSTANCES_DB": str(database), "INSTANCES_OUT": str(listing)},
                 folder / "instances.log")
    assert listing.exists(), f"instances.tcl wrote no {listing}"
    names = set()
    for line in listing.read_text().splitlines():
        master, name = line.split(" ", 1)
        if master in PARTITION_MASTERS:
            names.add(name)
    return names


class EscapedCase:
    def __init__(self, folder, database, loaded, names):
        self.folder = folder
        self.database = database
        self.config = loaded
        self.names = names

    def ring(self):
        return {(self.names[launch], self.names[capture]) for launch, capture in RING}


@pytest.fixture(scope="module")
def escaped_case(run_folder):
    folder = run_folder / "escaped"
    folder.mkdir()
    for name in ("part_a.lef", "part_b.lef"):
        shutil.copyfile(SMALL_SOURCES / name, folder / name)
    (folder / "top.v").write_text(renamed_netlist((SMALL_SOURCES / "top.v").read_text()))
    (folder / "place.tcl").write_text(
        renamed_placement((SMALL_SOURCES / "place.tcl").read_text()))

    database = folder / "placed.odb"
    run_openroad(folder / "place.tcl", {"SMALL_CASE_DIR": str(folder),
                                        "SMALL_OUT_DB": str(database),
                                        "SMALL_VARIANT": "good",
                                        "SMALL_SPREAD": "1.0"}, folder / "place.log")
    assert database.exists(), f"place.tcl wrote no {database}"
    small_build_script().write_config(folder, database, {})

    # The database must hold the escaped form, or the case tests nothing
    stored = partition_names(database, folder)
    names = {old: escaped(new) for old, new in GENERATED.items()}
    assert stored == set(names.values()), (
        f"database partition names {sorted(stored)}, expected {sorted(names.values())}")
    return EscapedCase(folder, database, config.load(folder / "config.toml"), names)


def ring_problems(found, expected):
    missing = sorted(expected - found)
    extra = sorted(found - expected)
    problems = []
    if missing:
        problems.append(f"missing {missing}")
    if extra:
        problems.append(f"not in the ring {extra}")
    return problems


# ------------------------------------------------------------------
# Pairs session
# ------------------------------------------------------------------

def test_pair_slacks_name_escaped_partitions(escaped_case):
    slacks = openroad.pair_slacks(escaped_case.config, escaped_case.database,
                                  escaped_case.folder / "pairs")

    assert slacks, "pair_slacks found no inter-partition path"
    problems = ring_problems(set(slacks), escaped_case.ring())
    assert not problems, "; ".join(problems)
    for (launch, capture), slack in sorted(slacks.items()):
        assert isinstance(slack, float) and math.isfinite(slack), (
            f"{launch} -> {capture}: setup slack {slack!r}")


# ------------------------------------------------------------------
# Timing session of a trunk
# ------------------------------------------------------------------

@pytest.fixture(scope="module")
def timings(escaped_case):
    # A plan without cells gives a trunk of the root net and the merge
    # output alone, routed with the trunk rule. Its timing session is the
    # one a full build runs, without the build's refine rounds, which take
    # about ten minutes on this case.
    plan = escaped_case.folder / "plan.json"
    plan.write_text(json.dumps({"format": "cuamba-plan/1",
                                "cells": [], "nets": [], "moves": []}) + "\n")
    realized = openroad.realize(escaped_case.config, escaped_case.database, plan,
                                escaped_case.folder / "trunk")
    result = openroad.time_all(escaped_case.config, realized["database"],
                               escaped_case.folder / "timing")
    found = {(data["mode"], data["corner"]) for data in result}
    expected = {(mode, corner) for mode in escaped_case.config.mode_names
                for corner in escaped_case.config.corner_names}
    assert found == expected, f"timed {sorted(found)}, configured {sorted(expected)}"
    return result


def test_timing_paths_name_escaped_partitions(escaped_case, timings):
    for data in timings:
        where = f"{data['mode']}/{data['corner']}"
        paths = data["paths"]
        assert isinstance(paths, list) and paths, f"{where}: paths list is empty"
        found = {(path["from"], path["to"]) for path in paths}
        assert len(found) == len(paths), f"{where}: a pair is listed twice"
        problems = ring_problems(found, escaped_case.ring())
        assert not problems, f"{where}: " + "; ".join(problems)
        for path in paths:
            for key in ("setup_ps", "hold_ps"):
                value = path[key]
                assert isinstance(value, (int, float)) and math.isfinite(value), (
                    f"{where}: {path['from']} -> {path['to']}: {key} {value!r}")


def test_timing_pins_name_escaped_clock_pins(escaped_case, timings):
    expected = {f"{name}/{CLOCK_PIN}" for name in escaped_case.names.values()}
    for data in timings:
        where = f"{data['mode']}/{data['corner']}"
        arrivals = {pin["pin"]: pin["arrival_ps"] for pin in data["pins"]}
        missing = sorted(expected - set(arrivals))
        assert not missing, f"{where}: no pin record for {missing}"
        for pin in sorted(expected):
            value = arrivals[pin]
            assert isinstance(value, (int, float)) and math.isfinite(value), (
                f"{where}: {pin}: arrival {value!r}")
