# ------------------------------------------------------------------
# support.py  Paths and checks shared by the tests
# ------------------------------------------------------------------
import dataclasses
import math
import os
from pathlib import Path

TESTS = Path(__file__).resolve().parent
REPO = TESTS.parent
CASES = TESTS / "cases"
BUILD = REPO / "build"
SCRATCH = BUILD.resolve() / "tests"


def env_folder(variable, default):
    """A folder named by an environment variable, else default, from the checkout."""
    path = Path(os.environ.get(variable) or default)
    return path if path.is_absolute() else REPO / path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
SS_INVBUF = KIT / "lib" / "NLDM" / "asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz"

REASONS = {"corner_ratio", "no_free_site", "shared_path", "mode_conflict",
           "hold_limit", "root_late", "slew_limit", "route_limit", "timed_worse", "step_size",
           "round_limit", "not_counted", "min_delay"}

ELEMENT_KINDS = {"delay_cell", "buffer", "detour"}


# ------------------------------------------------------------------
# Package lookups
# ------------------------------------------------------------------

def input_error():
    """The exception class that config.load raises on bad input."""
    from cuamba_cts import config
    error = getattr(config, "InputError", None)
    if error is None:
        import cuamba_cts
        error = getattr(cuamba_cts, "InputError", None)
    assert isinstance(error, type) and issubclass(error, Exception), \
        "InputError is not reachable from cuamba_cts.config or cuamba_cts"
    return error


def walk_values(value, depth=0):
    """Every scalar held anywhere in a loaded object, for name-free lookups."""
    if depth > 8:
        return
    if isinstance(value, (str, int, float, bool, os.PathLike)) or value is None:
        yield value
    elif isinstance(value, dict):
        for item in value.values():
            yield from walk_values(item, depth + 1)
    elif isinstance(value, (list, tuple, set, frozenset)):
        for item in value:
            yield from walk_values(item, depth + 1)
    elif dataclasses.is_dataclass(value):
        for field in dataclasses.fields(value):
            yield from walk_values(getattr(value, field.name), depth + 1)
    elif hasattr(value, "__dict__"):
        for item in vars(value).values():
            yield from walk_values(item, depth + 1)


def error_parts(message, path):
    """Object and rule of the FILE: OBJECT: RULE line that names path."""
    names = sorted({str(path), str(Path(path).resolve()), Path(path).name},
                   key=len, reverse=True)
    for line in str(message).splitlines():
        for name in names:
            start = line.find(name + ":")
            if start < 0:
                continue
            rest = line[start + len(name) + 1:].strip()
            if ": " not in rest:
                continue
            obj, rule = rest.split(": ", 1)
            if obj.strip() and rule.strip():
                return obj.strip(), rule.strip()
    raise AssertionError(
        f"no FILE: OBJECT: RULE line names {Path(path).name}: {str(message)!r}")


# ------------------------------------------------------------------
# Report format cuamba-report/1
# ------------------------------------------------------------------

LEAF_FIELDS = {"instance": str, "master": str, "pin": str, "clock": str,
               "pin_arrival_ps": float, "slew_ps": float, "latency_ps": float,
               "leaf_arrival_ps": float, "offset_ps": float,
               "extrapolated": bool, "elements": list, "reason": (str, type(None))}

TRUNK_FIELDS = {"buffers": int, "delay_cells": int, "detour_um": float,
                "wire_um": float, "cell_area_um2": float}


def _typed(value, kind):
    if kind is float:
        return isinstance(value, (int, float)) and not isinstance(value, bool) \
            and math.isfinite(value)
    if kind is int:
        return isinstance(value, int) and not isinstance(value, bool)
    return isinstance(value, kind)


def report_problems(report, tolerance_ps=0.15):
    """Every way in which report breaks format cuamba-report/1."""
    problems = []
    if not isinstance(report, dict):
        return ["report is not an object"]
    if report.get("format") != "cuamba-report/1":
        problems.append(f"format is {report.get('format')!r}")
    if report.get("stage") not in ("place", "final"):
        problems.append(f"stage is {report.get('stage')!r}")
    for key in ("period_ps", "bound_ps"):
        if not _typed(report.get(key), float):
            problems.append(f"{key} missing or not a number")
    bound = report.get("bound_ps")
    trunk = report.get("trunk")
    if not isinstance(trunk, dict):
        problems.append("trunk summary missing")
    else:
        for key, kind in TRUNK_FIELDS.items():
            if not _typed(trunk.get(key), kind):
                problems.append(f"trunk.{key} missing or of the wrong type")
    modes = report.get("modes")
    if not isinstance(modes, list) or not modes:
        return problems + ["modes missing or empty"]
    for mode in modes:
        name = mode.get("name") if isinstance(mode, dict) else None
        if not isinstance(name, str):
            problems.append("mode without a name")
            continue
        corners = mode.get("corners")
        if not isinstance(corners, list) or not corners:
            problems.append(f"{name}: corners missing or empty")
            continue
        for corner in corners:
            problems += _corner_problems(name, corner, bound, tolerance_ps)
    return problems


def _corner_problems(mode, corner, bound, tolerance_ps):
    problems = []
    where = f"{mode}/{corner.get('name')}"
    if corner.get("name") not in ("slow", "fast", "typical"):
        problems.append(f"{where}: corner name")
    for key in ("target_ps", "skew_ps"):
        if not _typed(corner.get(key), float):
            problems.append(f"{where}: {key} missing or not a number")
    leaves = corner.get("leaves")
    if not isinstance(leaves, list) or not leaves:
        return problems + [f"{where}: leaves missing or empty"]
    target = corner.get("target_ps")
    for leaf in leaves:
        label = f"{where}/{leaf.get('instance') if isinstance(leaf, dict) else '?'}"
        if not isinstance(leaf, dict):
            problems.append(f"{label}: leaf is not an object")
            continue
        bad = [key for key, kind in LEAF_FIELDS.items()
               if key not in leaf or not _typed(leaf[key], kind)]
        if bad:
            problems.append(f"{label}: fields missing or mistyped: {', '.join(bad)}")
            continue
        total = leaf["pin_arrival_ps"] + leaf["latency_ps"]
        if abs(leaf["leaf_arrival_ps"] - total) > tolerance_ps:
            problems.append(f"{label}: leaf_arrival_ps is not pin_arrival_ps + latency_ps")
        if _typed(target, float) and abs(leaf["offset_ps"] - (leaf["leaf_arrival_ps"] - target)) > tolerance_ps:
            problems.append(f"{label}: offset_ps is not leaf_arrival_ps - target_ps")
        if _typed(bound, float):
            over = abs(leaf["offset_ps"]) > bound
            if over and leaf["reason"] not in REASONS:
                problems.append(f"{label}: offset over the bound without a listed reason")
            if not over and leaf["reason"] is not None:
                problems.append(f"{label}: reason given within the bound")
        for element in leaf["elements"]:
            if not isinstance(element, dict) or element.get("kind") not in ELEMENT_KINDS \
                    or not isinstance(element.get("instance"), str):
                problems.append(f"{label}: element {element!r} malformed")
            elif element["kind"] == "detour":
                if not _typed(element.get("length_um"), float):
                    problems.append(f"{label}: detour without length_um")
                if not isinstance(element.get("cell"), str):
                    problems.append(f"{label}: detour without its cell")
            elif element["kind"] == "delay_cell" and not isinstance(element.get("cell"), str):
                problems.append(f"{label}: delay cell without its cell")
    return problems + _skew_problems(where, corner, leaves, tolerance_ps)


def _skew_problems(where, corner, leaves, tolerance_ps):
    # Skew counts partition leaves only. Top-level registers are reported
    # with zero latency and left out of it.
    counted = [leaf["leaf_arrival_ps"] for leaf in leaves
               if isinstance(leaf, dict) and _typed(leaf.get("leaf_arrival_ps"), float)
               and _typed(leaf.get("latency_ps"), float) and leaf["latency_ps"] != 0]
    if not counted or not _typed(corner.get("skew_ps"), float):
        return []
    skew = max(counted) - min(counted)
    if abs(skew - corner["skew_ps"]) > tolerance_ps:
        return [f"{where}: skew_ps {corner['skew_ps']} is not the spread {skew:.3f} of partition leaves"]
    return []


# ------------------------------------------------------------------
# Tool runs
# ------------------------------------------------------------------

SMALL_BUILD = BUILD / "cases" / "small"
SMALL_READY = BUILD / "cases" / "SMALL_READY"
SMALL_SOURCES = CASES / "small"
TOOL_SCRIPTS = TESTS / "tool"

# Instances of the small case, from its README
SMALL_PARTITIONS = {"u_a0", "u_a1", "u_a2", "u_a3", "u_b0", "u_b1"}
SMALL_REGISTERS = {"u_rst_sync0", "u_rst_sync1", "u_rst_div_sync0", "u_rst_div_sync1"}
SMALL_DIVIDED = "u_b0"

# The small case's trunk meets every bar of its own report at the place
# stage, and again after the flow stand-in's hold repair and routing.
SMALL_EXIT_STATUS = {"build": 0, "refine": 0}


def check_exit_status(step, result):
    expected = SMALL_EXIT_STATUS[step]
    assert result.returncode == expected, (
        f"{step} exited {result.returncode}, expected {expected}: {result.stderr[-2000:]}")


def require_small_case():
    import shutil
    assert shutil.which("openroad"), "openroad is not on PATH"
    assert SMALL_READY.exists(), (
        f"small case not built: {SMALL_READY} is missing "
        "(python3 tests/cases/small/build.py, then each --variant)")
    assert (SMALL_BUILD / "placed.odb").exists(), "small case database missing"


def digest(path):
    import hashlib
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


def tree_digest(folder):
    """Digest of every file under folder, or None when it is absent."""
    folder = Path(folder)
    if not folder.exists():
        return None
    return {str(path.relative_to(folder)): digest(path)
            for path in sorted(folder.rglob("*")) if path.is_file()}


def config_copy(source, target, **replace):
    """Copy of a generated small-case config with top-level keys replaced.

    replace maps a key of the design table (database, output) or the file
    name of a path to swap (such as func.sdc) to its new value.
    """
    import re
    text = Path(source).read_text()
    for key, value in replace.items():
        if key in ("database", "output"):
            # Only the design table's key is replaced, because clocks.merge
            # has an output key too.
            start = text.index("[design]")
            end = text.find("\n[", start + 1)
            end = len(text) if end < 0 else end
            section, count = re.subn(rf'(?m)^{key}\s*=\s*".*"$', f'{key} = "{value}"',
                                     text[start:end])
            text = text[:start] + section + text[end:]
        else:
            text, count = re.subn(rf'"[^"]*/{re.escape(key)}"', f'"{value}"', text)
        assert count == 1, f"{key} found {count} times in {source}"
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(text)
    return Path(target)


def run_cli(*args, timeout=1800):
    """Run the cuamba-cts console entry point, as pyproject declares it."""
    import subprocess
    import sys
    env = dict(os.environ, PYTHONPATH=str(REPO) + os.pathsep + os.environ.get("PYTHONPATH", ""))
    command = [sys.executable, "-c",
               "import sys; from cuamba_cts.cli import main; sys.exit(main())",
               *[str(arg) for arg in args]]
    return subprocess.run(command, cwd=REPO, env=env, capture_output=True, text=True,
                          timeout=timeout)


def run_openroad(script, env, log, timeout=600):
    import shutil
    import subprocess
    assert shutil.which("openroad"), "openroad is not on PATH"
    result = subprocess.run(["openroad", "-exit", "-no_init", str(script)],
                            env=dict(os.environ, **env), capture_output=True,
                            text=True, timeout=timeout)
    Path(log).write_text(result.stdout + result.stderr)
    assert result.returncode == 0, f"openroad {Path(script).name} failed, see {log}"
    return result.stdout


def inspect_db(database, folder):
    """Instances, pin centres and nets of database, by inspect_db.tcl."""
    import json
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    out = folder / (Path(database).stem + ".inspect.json")
    run_openroad(TOOL_SCRIPTS / "inspect_db.tcl",
                 {"INSPECT_DB": str(database), "INSPECT_JSON": str(out)},
                 folder / (Path(database).stem + ".inspect.log"))
    assert out.exists(), f"inspect_db.tcl wrote no {out}"
    data = json.loads(out.read_text())
    data["by_name"] = {inst["name"]: inst for inst in data["instances"]}
    data["net_by_name"] = {net["name"]: net for net in data["nets"]}
    return data


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# Placement picture
PICTURE = REPO / "flow" / "picture"
PNG_SIGNATURE = b"\x89PNG\r\n\x1a\n"


def python_exe():
    import shutil
    python = os.environ.get("PYTHON_EXE", "")
    assert python and shutil.which(python), "PYTHON_EXE does not name a Python with klayout"
    return python


def png_width(path):
    import struct
    data = Path(path).read_bytes()
    assert data[:8] == PNG_SIGNATURE, f"{path} has no PNG signature"
    assert data[12:16] == b"IHDR", f"{path} has no IHDR chunk first"
    return struct.unpack(">I", data[16:20])[0]


def picture(database, target, *args, env=None):
    """Run flow/picture/picture.py on database, writing target."""
    import subprocess
    import sys
    return subprocess.run([sys.executable, str(PICTURE / "picture.py"), str(database),
                           str(target), *args], env=dict(os.environ, **(env or {})),
                          capture_output=True, text=True, timeout=900)
