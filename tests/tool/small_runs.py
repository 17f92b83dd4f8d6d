# ------------------------------------------------------------------
# small_runs.py  Build, flow routing and refine of the small case
# ------------------------------------------------------------------
import json
import re
import shutil
import subprocess
import sys
import tomllib

from support import SMALL_BUILD, SMALL_SOURCES, config_copy, digest, run_cli


class Built:
    def __init__(self, folder, config, result, database_before, database_after):
        self.folder = folder
        self.config = config
        self.out = folder / "out"
        self.result = result
        self.database_before = database_before
        self.database_after = database_after

    @property
    def report(self):
        path = self.out / "report.json"
        assert path.exists(), f"build wrote no {path}"
        return json.loads(path.read_text())

    def rows(self):
        for mode in self.report["modes"]:
            for corner in mode["corners"]:
                for leaf in corner["leaves"]:
                    yield mode["name"], corner["name"], leaf

    def rounds(self, stage):
        """Kept timing and edits of each round of stage, in round order."""
        return timing_rounds(self.out, stage, modes_and_corners(self.config))


# ------------------------------------------------------------------
# Kept timing of the refine rounds
# ------------------------------------------------------------------

class Round:
    def __init__(self, name, number, timing, edits):
        self.name = name
        self.number = number
        self.timing = timing
        self.edits = edits

    def arrivals(self, mode, corner):
        return {pin["pin"]: pin["arrival_ps"] for pin in self.timing[(mode, corner)]["pins"]}

    def holds(self, mode, corner):
        return {(path["from"], path["to"]): path["hold_ps"]
                for path in self.timing[(mode, corner)]["paths"]}


def modes_and_corners(config):
    data = tomllib.loads(config.read_text())
    return {(mode["name"], corner["name"]) for mode in data["mode"] for corner in data["corner"]}


def timing_rounds(out, stage, expected):
    """Rounds of stage from out/timing/STAGE_N and out/edits/STAGE_N.json.

    Round 0 is the timing of the realized trunk, before any edit. Every
    round must hold a cuamba-timing/1 file for each configured mode and
    corner, so a missing or unreadable file fails the test that reads it.
    """
    timing_root = out / "timing"
    assert timing_root.is_dir(), f"{timing_root} missing"
    rounds = []
    for folder in sorted(timing_root.iterdir()):
        if not folder.is_dir():
            continue
        match = re.fullmatch(r"([A-Za-z]+)_(\d+)", folder.name)
        assert match, f"timing folder {folder.name} is not named STAGE_N"
        if match.group(1) != stage:
            continue
        timing = {}
        for path in sorted(folder.glob("*.json")):
            data = json.loads(path.read_text())
            if data.get("format") != "cuamba-timing/1":
                continue
            key = (data["mode"], data["corner"])
            assert key not in timing, f"{folder.name}: two timing files for {key}"
            timing[key] = data
        assert set(timing) == expected, (
            f"{folder.name} times {sorted(timing)}, configured {sorted(expected)}")
        edits_path = out / "edits" / f"{folder.name}.json"
        edits = None
        if edits_path.exists():
            edits = json.loads(edits_path.read_text())
            assert edits.get("format") == "cuamba-edits/1", edits_path
            edits = edits["edits"]
        rounds.append(Round(folder.name, int(match.group(2)), timing, edits))
    rounds.sort(key=lambda item: item.number)
    assert rounds, f"no timing round of stage {stage} under {timing_root}"
    assert rounds[0].edits is None, f"{rounds[0].name} is the first timing but has edits"
    for item in rounds[1:]:
        assert item.edits is not None, f"round {item.name} has timing but no edits file"
    for path in sorted((out / "edits").glob(f"{stage}_*.json")):
        assert any(item.name == path.stem for item in rounds), f"{path.name} has no timing"
    return rounds


# ------------------------------------------------------------------
# Build, flow routing and refine
# ------------------------------------------------------------------

def build_small(source, folder, **replace):
    """Build of the small case from the configuration source, with keys replaced."""
    folder.mkdir()
    config = config_copy(source, folder / "config.toml", output=str(folder / "out"), **replace)
    database = SMALL_BUILD / "placed.odb"
    before = digest(database)
    result = run_cli("build", "--config", config)
    (folder / "build.log").write_text(result.stdout + result.stderr)
    return Built(folder, config, result, before, digest(database))


class Refined:
    def __init__(self, folder, config, out, routed, spef, result):
        self.folder = folder
        self.config = config
        self.out = out
        self.routed = routed
        self.spef = spef
        self.result = result

    def rounds(self, stage):
        return timing_rounds(self.out, stage, modes_and_corners(self.config))


def route_small(database, route, log):
    """The flow stand-in's repair and routing of a database into the folder route."""
    result = subprocess.run([sys.executable, str(SMALL_SOURCES / "build.py"), "--route",
                             str(database), "--out", str(route)],
                            capture_output=True, text=True, timeout=3600)
    log.write_text(result.stdout + result.stderr)
    routed, spef = route / "routed.odb", route / "routed.spef"
    assert result.returncode == 0 and routed.exists() and spef.exists(), (
        f"flow stand-in routing failed: {result.stderr[-2000:]}")
    return routed, spef


def refine_small(built, folder, statuses=(0,)):
    """A copy of the build, repaired and routed by the flow stand-in, then refined.

    The build's own output folder is left as it was, because refine appends
    to the change list and the report that other tests read.
    """
    folder.mkdir()
    out = folder / "out"
    shutil.copytree(built.out, out)
    config = config_copy(built.config, folder / "config.toml", output=str(out))
    routed, spef = route_small(built.out / "trunk.odb", folder / "route", folder / "route.out")

    before = digest(routed)
    result = run_cli("refine", "--config", config, "--database", routed, "--spef", spef)
    (folder / "refine.log").write_text(result.stdout + result.stderr)
    assert digest(routed) == before, "refine wrote its input database"
    assert result.returncode in statuses, (
        f"refine exited {result.returncode}, expected {statuses}: {result.stderr[-2000:]}")
    return Refined(folder, config, out, routed, spef, result)
