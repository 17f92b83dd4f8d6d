# ------------------------------------------------------------------
# openroad.py  OpenROAD sessions of cuamba-cts
# ------------------------------------------------------------------

import json
import os
import re
import shutil
import subprocess
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from . import __version__
from .errors import CuambaError
from .lef import width_tables

TCL = Path(__file__).resolve().parent / "tcl"
LOG_LINES = 25
# Most OpenROAD threads at once: each routing session runs this many, and
# at most this many one-thread sessions (PARALLEL_SESSIONS at the most)
# run side by side
SESSION_THREADS = 3
PARALLEL_SESSIONS = 4

# Time-outs in seconds per session kind
TIMEOUT = {
    "dump": 900,
    "realize": 3600,
    "edits": 3600,
    "extract": 1800,
    "timing": 1800,
    "replay": 1800,
    "snapshot": 900,
    "sdc": 900,
    "divider": 900,
    "pairs": 1800,
    "routes": 900,
}

# A trunk net may leave the trunk layers only for pin access. The global
# router's guides below the trunk layers cover the gcell of each pin
# (0.57 um in ASAP7). The stubs of the small case stay under 1 um a pin
# on both dies, so 2 um a pin passes every stub and fails a run along the
# trunk.
OFF_RANGE_PER_PIN_UM = 2.0

STAGE_LINE = "# cuamba-cts stage: "
ROUTED_STAGES = ("final", "eco", "eco_final")
DIGEST_LINE = re.compile(r"^# stage (\S+) expects digest (\S+)$")


class SessionError(CuambaError):
    """An OpenROAD session failed or left an output missing or unreadable."""

    def __init__(self, message, log=None):
        self.message = message
        self.log = Path(log).resolve() if log else None
        self.kept = None
        self.tail = ""
        if self.log and self.log.is_file():
            lines = self.log.read_text(errors="replace").splitlines()
            self.tail = "\n".join(lines[-LOG_LINES:])
        super().__init__(self._text())

    def _text(self):
        lines = [self.message]
        if self.log is not None:
            lines.append(f"log: {self.log}")
        if self.kept is not None:
            lines.append(f"working files kept in {self.kept}")
        if self.tail:
            lines.append(f"--- last lines of {self.log} ---")
            lines.append(self.tail)
        return "\n".join(lines)

    def moved(self, folder, kept):
        """Names the log where it lies after folder has been renamed to kept."""
        folder, kept = Path(folder).resolve(), Path(kept).resolve()
        if self.log is not None and self.log.is_relative_to(folder):
            self.log = kept / self.log.relative_to(folder)
        self.kept = kept
        self.args = (self._text(),)


class OffRangeError(SessionError):
    """A routed trunk net left the trunk layers for longer than pin access needs."""


# ------------------------------------------------------------------
# Session plumbing
# ------------------------------------------------------------------

def _run(script, name, session, out_dir, kind, threads=1):
    out_dir = Path(out_dir)
    out_dir.mkdir(parents=True, exist_ok=True)
    session_file = out_dir / f"{name}.session.json"
    log = out_dir / f"{name}.log"
    session_file.write_text(json.dumps(session, indent=1) + "\n")
    if shutil.which("openroad") is None:
        raise SessionError("openroad is not on PATH")

    command = ["openroad", "-exit", "-no_init", "-threads", str(threads),
               str(TCL / script)]
    env = dict(os.environ, CUAMBA_SESSION=str(session_file))
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, env=env, cwd=out_dir,
                                    stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT[kind])
        except subprocess.TimeoutExpired:
            raise SessionError(f"{name}: openroad timed out after "
                               f"{TIMEOUT[kind]} s", log) from None
    if result.returncode != 0:
        raise SessionError(f"{name}: openroad exited with status "
                           f"{result.returncode}", log)
    return log


def _expect_file(path, log, name):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise SessionError(f"{name}: {path} was not written", log)
    return path


def _expect_json(path, form, log, name):
    path = _expect_file(path, log, name)
    try:
        data = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise SessionError(f"{name}: {path} is not JSON ({error})", log) from None
    if not isinstance(data, dict) or data.get("format") != form:
        raise SessionError(f"{name}: {path} is not {form}", log)
    return data


def _run_parallel(script, kind, form, jobs, out_dir):
    """Runs (name, session) jobs side by side; gives (name, session, log, data) each."""
    def run(job):
        name, session = job
        log = _run(script, name, session, out_dir, kind)
        return name, session, log, _expect_json(session["out_json"], form, log, name)

    with ThreadPoolExecutor(max_workers=parallel_sessions()) as pool:
        return list(pool.map(run, jobs))


def parallel_sessions():
    """One-thread sessions that run side by side under SESSION_THREADS."""
    return max(1, min(PARALLEL_SESSIONS, SESSION_THREADS))


def _read_input(path, form):
    path = Path(path)
    try:
        data = json.loads(path.read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise SessionError(f"{path}: cannot be read as JSON ({error})") from None
    if not isinstance(data, dict) or data.get("format") != form:
        raise SessionError(f"{path}: format must be {form}")
    return data


def _base(config):
    clocks = config.clocks
    return {
        "version": __version__,
        "root_net": clocks.root_net,
        "dividers": [{"instance": item.instance, "clock_pin": item.clock_pin,
                      "mode": item.mode} for item in clocks.dividers],
        "merges": [{"instance": item.instance, "inputs": dict(item.inputs),
                    "output": item.output} for item in clocks.merges],
        "partitions": [item.master for item in config.partitions],
        "clock_pins": {item.master: item.clock_pin for item in config.partitions},
        "dont_touch_nets": list(config.trunk.dont_touch_nets),
        "rc_script": str(config.design.rc_script),
        "units_liberty": str(config.corners[0].liberty[0]),
    }


def _trunk(config):
    return {
        "layers": list(config.trunk.layers),
        "ndr_width": config.trunk.ndr.width,
        "ndr_spacing": config.trunk.ndr.spacing,
        "width_tables": width_tables(config.design.lef),
        "off_range_per_pin_um": OFF_RANGE_PER_PIN_UM,
        "rcx_rules": str(_rcx_rules(config)),
    }


def _rcx_rules(config):
    rules = getattr(config.design, "rcx_rules", None)
    rules = Path(rules) if rules else Path(config.design.rc_script).parent / "rcx_patterns.rules"
    if not rules.is_file():
        raise SessionError(f"{rules}: extraction rules (design.rcx_rules) not found")
    return rules


def _corner_liberty(config, corner):
    files = [str(path) for path in corner.liberty]
    for partition in config.partitions:
        if corner.name not in partition.liberty:
            raise SessionError(f"partition {partition.master}: no Liberty "
                               f"for corner {corner.name}")
        files.append(str(partition.liberty[corner.name]))
    return files


def _mode_session(config, database, mode, corner, out_json, **extra):
    """A timing session of one mode at one corner."""
    session = _base(config)
    session.update({
        "database": str(Path(database).resolve()),
        "mode": mode.name,
        "corner": corner.name,
        "sdc": [str(path) for path in mode.sdc],
        "liberty": _corner_liberty(config, corner),
        "out_json": str(out_json),
    })
    session.update(extra)
    return session


# ------------------------------------------------------------------
# Change list
# ------------------------------------------------------------------

def _stage_blocks(text):
    """Split a change list into its header and (stage, body) blocks."""
    header, blocks = [], []
    current = None
    for line in text.splitlines():
        if line.startswith(STAGE_LINE):
            current = [line[len(STAGE_LINE):].strip(), []]
            blocks.append(current)
        elif current is None:
            header.append(line)
        else:
            current[1].append(line)
    return header, blocks


def _append_stage(changes, stage, digest, body):
    changes = Path(changes)
    if changes.is_file():
        header, blocks = _stage_blocks(changes.read_text())
    else:
        header = ["# cuamba-cts change list",
                  f"# Generated by cuamba-cts {__version__} (cuamba_cts/openroad.py)",
                  f"# tool: cuamba-cts {__version__}"]
        blocks = []
    stages = {match.group(1) for match in map(DIGEST_LINE.match, header) if match}
    if stage not in stages:
        header.append(f"# stage {stage} expects digest {digest}")
    blocks.append([stage, body.rstrip("\n").splitlines()])

    lines = list(header)
    for name, block in blocks:
        lines.append("")
        lines.append(STAGE_LINE + name)
        lines.extend(line for line in block)
    temporary = changes.with_suffix(".tcl.new")
    temporary.write_text("\n".join(lines) + "\n")
    os.replace(temporary, changes)


def _filter_def(full_def, trunk_def, nets):
    """Keep only the trunk components and trunk nets of a DEF."""
    keep_nets = set(nets)
    dropped = {"PINS", "SPECIALNETS", "BLOCKAGES", "REGIONS", "GROUPS"}
    result, entry, kept = [], [], []
    section = None
    for line in Path(full_def).read_text().splitlines():
        words = line.split()
        word = words[0] if words else ""
        if section is None:
            if word in ("COMPONENTS", "NETS") or word in dropped:
                section, kept = word, []
            elif word not in ("ROW", "TRACKS", "GCELLGRID"):
                result.append(line)
            continue
        if line.strip() == f"END {section}":
            if section not in dropped:
                result.append(f"{section} {len(kept)} ;")
                for item in kept:
                    result.extend(item)
                result.append(line)
            section = None
            continue
        if section in dropped:
            continue
        entry.append(line)
        if line.rstrip().endswith(";"):
            head = entry[0].split()
            name = head[1] if len(head) > 1 else ""
            if section == "COMPONENTS" and name.startswith("cuamba_"):
                kept.append(entry)
            if section == "NETS" and name in keep_nets:
                kept.append(entry)
            entry = []
    header = f"# Generated by cuamba-cts {__version__}: trunk cells and nets only"
    Path(trunk_def).write_text(header + "\n" + "\n".join(result) + "\n")


# ------------------------------------------------------------------
# Calls
# ------------------------------------------------------------------

def dump_design(config, database, out_json, probe=True):
    out_json = Path(out_json).resolve()
    session = _base(config)
    session.update(_trunk(config))
    session.update({
        "database": str(Path(database).resolve()),
        "out_json": str(out_json),
        "probe": probe,
    })
    log = _run("dump.tcl", "dump", session, out_json.parent, "dump")
    return _expect_json(out_json, "cuamba-design/1", log, "dump")


def trunk_routes(config, database, out_json):
    """Wire and pin geometry of every trunk net of a database, as cuamba-routes/1."""
    out_json = Path(out_json).resolve()
    session = _base(config)
    session.update({
        "database": str(Path(database).resolve()),
        "out_json": str(out_json),
    })
    log = _run("routes.tcl", out_json.stem, session, out_json.parent, "routes")
    return _expect_json(out_json, "cuamba-routes/1", log, out_json.stem)


class SdcCheck(list):
    """Problems of the SDC files as (path, message), with the merge mux
    inputs that each mode selects: {mode: {instance: {pin: state}}}."""

    def __init__(self, items=(), selections=None):
        super().__init__(items)
        self.selections = dict(selections or {})


MERGE_STATES = {"selected", "disabled", "no_arc", "missing"}


def check_sdc(config, database, out_dir):
    """Problems of each mode's SDC files as the timer reads them, as (path,
    message), and the state of every configured merge mux input per mode."""
    out_dir = Path(out_dir).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    slow = next(corner for corner in config.corners if corner.name == "slow")
    jobs = []
    for mode in config.modes:
        name = f"sdc_{mode.name}"
        session = _base(config)
        session.update({
            "database": str(Path(database).resolve()),
            "mode": mode.name,
            "sdc": [str(path) for path in mode.sdc],
            "liberty": _corner_liberty(config, slow),
            "out_json": str(out_dir / f"{name}.json"),
        })
        jobs.append((name, session))

    problems = []
    selections = {}
    for name, session, log, data in _run_parallel("sdc_check.tcl", "sdc", "cuamba-sdc/1",
                                                  jobs, out_dir):
        read = [item["path"] for item in data.get("files", [])]
        found = [(item["path"], item["error"]) for item in data["files"] if item.get("error")]
        if not found and read != session["sdc"]:
            raise SessionError(f"{name}: not every SDC file was read", log)
        problems += found
        selections[session["mode"]] = _merge_states(data, session, log, name)
    return SdcCheck(problems, selections)


def _merge_states(data, session, log, name):
    merges = data.get("merges")
    if not isinstance(merges, list):
        raise SessionError(f"{name}: {session['out_json']} has no merges list", log)
    states = {}
    for item in merges:
        inputs = item.get("inputs") if isinstance(item, dict) else None
        if not isinstance(inputs, dict) or any(state not in MERGE_STATES
                                               for state in inputs.values()):
            raise SessionError(f"{name}: {session['out_json']}: unreadable merge entry {item!r}", log)
        states[item.get("instance")] = dict(inputs)
    for merge in session["merges"]:
        pins = set(merge["inputs"].values())
        if set(states.get(merge["instance"], {})) != pins:
            raise SessionError(f"{name}: {session['out_json']} does not give every input "
                               f"of {merge['instance']}", log)
    return states


def divider_delays(config, database, out_dir):
    """Delay from each divider's clock pin to its merge mux input, per corner, in ps."""
    out_dir = Path(out_dir).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    result = {}
    if not config.clocks.dividers:
        return result
    jobs = []
    for corner in config.corners:
        for mode in config.modes:
            dividers = []
            for divider in config.clocks.dividers:
                if divider.mode != mode.name:
                    continue
                mux = next((item for item in config.clocks.merges if divider.mode in item.inputs), None)
                if mux is None:
                    raise SessionError(f"{config.path}: clocks.divider: no merge mux takes mode {divider.mode}")
                dividers.append({"instance": divider.instance, "clock_pin": divider.clock_pin,
                                 "mux_pin": f"{mux.instance}/{mux.inputs[divider.mode]}"})
            if not dividers:
                continue
            name = f"divider_{mode.name}_{corner.name}"
            jobs.append((name, _mode_session(config, database, mode, corner,
                                             out_dir / f"{name}.json", dividers=dividers)))

    for *_, data in _run_parallel("divider_path.tcl", "divider", "cuamba-divider/1",
                                  jobs, out_dir):
        for item in data["dividers"]:
            result.setdefault(item["instance"], {})[data["corner"]] = float(item["delay_ps"])
    return result


def pair_slacks(config, database, out_dir, corner_name="slow"):
    """Worst setup slack from each partition instance to each other one,
    over every mode at one corner, timed on the placed database with ideal
    clocks: {(launch, capture): ps}."""
    out_dir = Path(out_dir).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    corner = next((item for item in config.corners if item.name == corner_name), None)
    if corner is None:
        raise SessionError(f"{config.path}: no corner named {corner_name}")
    jobs = []
    for mode in config.modes:
        name = f"pairs_{mode.name}_{corner.name}"
        jobs.append((name, _mode_session(config, database, mode, corner,
                                         out_dir / f"{name}.json", derate=corner.derate)))
    result = {}
    for name, _, log, data in _run_parallel("pairs.tcl", "pairs", "cuamba-pairs/1", jobs, out_dir):
        if not isinstance(data.get("paths"), list):
            raise SessionError(f"{name}: no paths list", log)
        for item in data["paths"]:
            setup = item.get("setup_ps")
            if setup is None:
                continue
            key = (item["from"], item["to"])
            result[key] = min(float(setup), result.get(key, float("inf")))
    return result


def _edit_session(config, database, out_dir, name, extra):
    out_dir = Path(out_dir).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    session = _base(config)
    session.update(_trunk(config))
    session.update({
        "database": str(Path(database).resolve()),
        "out_db": str(out_dir / f"{name}.odb.new"),
        "out_def": str(out_dir / "full.def"),
        "out_spef": str(out_dir / f"{name}.spef.new"),
        "out_stage": str(out_dir / f"{name}.stage.tcl"),
        "out_summary": str(out_dir / f"{name}.json"),
        "drc_report": str(out_dir / f"{name}.drc"),
        "log": str(out_dir / f"{name}.log"),
    })
    session.update(extra)
    return out_dir, session


def _finish_edit(out_dir, session, log, name, stage):
    summary = _expect_json(session["out_summary"], "cuamba-realize/1", log, name)
    body = _expect_file(session["out_stage"], log, name).read_text()
    _expect_file(session["out_db"], log, name)
    _expect_file(session["out_def"], log, name)
    _expect_file(session["out_spef"], log, name)
    for key in ("off_range", "wire_um", "rule", "errors"):
        if key not in summary:
            raise SessionError(f"{name}: {session['out_summary']} has no {key}", log)
    if summary["errors"]:
        over = [net for net, entry in summary["off_range"].items()
                if entry["um"] > entry["limit_um"]]
        kind = OffRangeError if len(over) == len(summary["errors"]) else SessionError
        # The refused database and SPEF are not left to be published
        for key in ("out_db", "out_spef"):
            Path(session[key]).unlink(missing_ok=True)
        raise kind(f"{name}: " + "; ".join(summary["errors"]), log)

    # A routed stage leaves the placed trunk database and its SPEF as they
    # were, and its SPEF holds every net
    routed = stage in ROUTED_STAGES
    database = out_dir / (f"{stage}.odb" if routed else "trunk.odb")
    os.replace(session["out_db"], database)
    spef = out_dir / (f"{stage}.spef" if routed else "trunk.spef")
    os.replace(session["out_spef"], spef)
    _filter_def(session["out_def"], out_dir / "trunk.def", summary["trunk_nets"])
    _append_stage(out_dir / "changes.tcl", stage, summary["digest"], body)
    summary["database"] = str(database)
    summary["changes"] = str(out_dir / "changes.tcl")
    summary["def"] = str(out_dir / "trunk.def")
    summary["spef"] = str(spef)
    summary["log"] = str(log)
    return summary


def realize(config, database, plan_json, out_dir):
    plan = _read_input(plan_json, "cuamba-plan/1")
    for key in ("cells", "nets", "moves"):
        if not isinstance(plan.get(key), list):
            raise SessionError(f"{plan_json}: {key} must be a list")
    out_dir, session = _edit_session(config, database, out_dir, "realize", {
        "plan": str(Path(plan_json).resolve()),
        "stage": "place",
    })
    changes = out_dir / "changes.tcl"
    if changes.exists():
        changes.unlink()
    log = _run("realize.tcl", "realize", session, out_dir, "realize",
               threads=SESSION_THREADS)
    return _finish_edit(out_dir, session, log, "realize", "place")


def apply_edits(config, database, edits_json, out_dir):
    edits = _read_input(edits_json, "cuamba-edits/1")
    if not isinstance(edits.get("edits"), list) or not isinstance(edits.get("stage"), str):
        raise SessionError(f"{edits_json}: edits must be a list and stage a name")
    if not re.fullmatch(r"[A-Za-z0-9_]+", edits["stage"]):
        raise SessionError(f"{edits_json}: stage {edits['stage']!r} is not a plain name")
    out_dir = Path(out_dir).resolve()
    segment = 1
    changes = out_dir / "changes.tcl"
    if changes.is_file():
        _, blocks = _stage_blocks(changes.read_text())
        segment = 1 + sum(1 for name, _ in blocks if name == edits["stage"])
    out_dir, session = _edit_session(config, database, out_dir, "edits", {
        "edits": str(Path(edits_json).resolve()),
        "stage": edits["stage"],
        "segment": segment,
    })
    log = _run("edits.tcl", "edits", session, out_dir, "edits",
               threads=SESSION_THREADS)
    return _finish_edit(out_dir, session, log, "edits", edits["stage"])


def time_all(config, database, out_dir, spef=None):
    out_dir = Path(out_dir).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    database = str(Path(database).resolve())
    base = _base(config)

    # Trunk parasitics
    if spef is None:
        trunk_spef = out_dir / "trunk.spef"
        session = dict(base, database=database, out_spef=str(trunk_spef),
                       rcx_rules=str(_rcx_rules(config)))
        log = _run("extract.tcl", "extract", session, out_dir, "extract")
        _expect_file(trunk_spef, log, "extract")
        parasitics = {"trunk_spef": str(trunk_spef), "spef": None}
    else:
        parasitics = {"trunk_spef": None, "spef": str(Path(spef).resolve())}

    jobs = []
    for mode in config.modes:
        for corner in config.corners:
            name = f"timing_{mode.name}_{corner.name}"
            jobs.append((name, _mode_session(config, database, mode, corner,
                                             out_dir / f"{name}.json", derate=corner.derate,
                                             **parasitics)))

    return [data for *_, data in _run_parallel("timing.tcl", "timing", "cuamba-timing/1",
                                               jobs, out_dir)]


def replay(config, changes, stage, database, out_db):
    changes = Path(changes)
    if not changes.is_file():
        raise SessionError(f"{changes}: change list does not exist")
    header, blocks = _stage_blocks(changes.read_text())
    digests = {match.group(1): match.group(2)
               for match in map(DIGEST_LINE.match, header) if match}
    body = [line for name, block in blocks if name == stage for line in block]
    if stage not in digests or not body:
        raise SessionError(f"{changes}: no stage {stage}")

    out_db = Path(out_db).resolve()
    out_dir = out_db.parent
    out_dir.mkdir(parents=True, exist_ok=True)
    stage_file = out_dir / f"replay_{stage}.stage.tcl"
    stage_file.write_text("\n".join(body) + "\n")
    session = _base(config)
    session.update({
        "database": str(Path(database).resolve()),
        "stage": stage,
        "digest": digests[stage],
        "stage_file": str(stage_file),
        "out_db": str(out_db),
    })
    log = _run("replay.tcl", f"replay_{stage}", session, out_dir, "replay")
    _expect_file(out_db, log, "replay")
    return out_db


def _snapshot(config, database, out_json):
    session = _base(config)
    session.update({"database": str(Path(database).resolve()),
                    "out_json": str(out_json)})
    log = _run("snapshot.tcl", out_json.stem, session, out_json.parent, "snapshot")
    return _expect_json(out_json, "cuamba-snapshot/1", log, "snapshot")


def snapshot(config, database, out_json):
    """Instances, placement, connections and trunk wires of a database, as cuamba-snapshot/1."""
    return _snapshot(config, database, Path(out_json).resolve())


class Differences(list):
    """Differences found by compare, with the count of each part compared."""

    def __init__(self, items=(), counts=None):
        super().__init__(items)
        self.counts = dict(counts or {})


def compare(config, database_a, database_b, out_dir=None):
    # The snapshots go beside the replayed database when a folder is given,
    # so that comparing with another run's reference writes nothing into it.
    out_dir = Path(out_dir if out_dir else Path(config.design.output) / "compare").resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    first = _snapshot(config, database_a, out_dir / "snapshot_a.json")
    second = _snapshot(config, database_b, out_dir / "snapshot_b.json")

    differences = []
    for part in ("instances", "connections", "placement", "wires"):
        a, b = first[part], second[part]
        for key in sorted(set(a) | set(b)):
            if key not in b:
                differences.append(f"{part}: {key} only in {database_a}")
            elif key not in a:
                differences.append(f"{part}: {key} only in {database_b}")
            elif a[key] != b[key]:
                differences.append(f"{part}: {key}: {a[key]} != {b[key]}")

    shapes = [shape.split()[0] for wire in second["wires"].values() for shape in wire]
    counts = {
        "instances": len(second["instances"]),
        "nets": len(set(second["connections"].values())),
        "connections": len(second["connections"]),
        "trunk_nets": len(second["wires"]),
        "segments": shapes.count("SEG"),
        "vias": shapes.count("VIA"),
        "patches": shapes.count("RECT"),
    }
    return Differences(differences, counts)
