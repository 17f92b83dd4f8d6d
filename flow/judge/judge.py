#!/usr/bin/env python3
# ------------------------------------------------------------------
# judge.py  Flat whole-chip figures and bars of a trunk
# ------------------------------------------------------------------
import argparse
import fnmatch
import glob
import hashlib
import json
import os
import re
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
TIMING_SCRIPT = HERE / "judge.tcl"
WIRE_SCRIPT = HERE / "wire_length.tcl"

DERATE = 0.05
SINGLE_VIEW_DERATE = 0.10
CORNERS = ("slow", "fast", "typical")
JUDGED_CORNERS = ("slow", "fast")
FORMAT = "cuamba-judge/1"
RAW_FORMAT = "cuamba-judge-raw/1"
WIRE_FORMAT = "cuamba-judge-wire/1"
PHYSICAL_CELLS = ("TAPCELL*", "*ENDCAP*", "FILLER*", "FILLCELL*", "DECAP*")
DEFAULT_TIMEOUT_S = 1200.0
DEFAULT_JOBS = 3


class JudgeError(Exception):
    """A figure could not be measured; the message says which and why."""


# ------------------------------------------------------------------
# Run description
# ------------------------------------------------------------------

KEYS = {
    "": {"design": str, "period_ps": (int, float), "skew_fraction": (int, float),
         "root_net": str, "timeout_s": (int, float), "top": dict,
         "partition": list, "liberty": dict, "mode": list},
    "top": {"netlist": str, "spef": dict, "database": str},
    "partition": {"master": str, "netlist": str, "spef": dict},
    "mode": {"name": str, "root_clock": str, "sdc": list, "env": dict},
}
OPTIONAL = {"timeout_s", "env"}


def check_table(table, where, source):
    schema = KEYS[where.split("[")[0]]
    name = where or "description"
    if not isinstance(table, dict):
        raise JudgeError(f"{source}: {name}: not a table")
    for key in table:
        if key not in schema:
            raise JudgeError(f"{source}: {name}: unknown key {key}")
    for key, kind in schema.items():
        if key not in table:
            if key in OPTIONAL:
                continue
            raise JudgeError(f"{source}: {name}: missing key {key}")
        value = table[key]
        if isinstance(value, bool) or not isinstance(value, kind):
            raise JudgeError(f"{source}: {name}.{key}: wrong type")


def resolve(base, text, source, what):
    if not isinstance(text, str):
        raise JudgeError(f"{source}: {what}: wrong type")
    path = Path(os.path.expandvars(text))
    if not path.is_absolute():
        path = base / path
    if not path.is_file():
        raise JudgeError(f"{source}: {what}: no file {path}")
    return path.resolve()


def corner_files(base, table, source, what):
    files = {}
    for corner in CORNERS:
        if corner not in table:
            raise JudgeError(f"{source}: {what}: no {corner} corner")
        files[corner] = resolve(base, table[corner], source, f"{what}.{corner}")
    extra = set(table) - set(CORNERS)
    if extra:
        raise JudgeError(f"{source}: {what}: unknown corner {sorted(extra)[0]}")
    return files


def load_description(path):
    """Checked run description with absolute paths."""
    path = Path(path)
    source = str(path)
    if not path.is_file():
        raise JudgeError(f"{source}: no such run description")
    try:
        if path.suffix == ".toml":
            data = tomllib.loads(path.read_text())
        else:
            data = json.loads(path.read_text())
    except (ValueError, tomllib.TOMLDecodeError) as error:
        raise JudgeError(f"{source}: unreadable: {error}") from error
    base = path.parent.resolve()
    check_table(data, "", source)
    check_table(data["top"], "top", source)
    for index, table in enumerate(data["partition"]):
        check_table(table, f"partition[{index}]", source)
    for index, table in enumerate(data["mode"]):
        check_table(table, f"mode[{index}]", source)
    if not data["partition"]:
        raise JudgeError(f"{source}: partition: none listed")
    if not data["mode"]:
        raise JudgeError(f"{source}: mode: none listed")

    liberty = {}
    for corner in CORNERS:
        patterns = data["liberty"].get(corner)
        if not isinstance(patterns, list) or not patterns:
            raise JudgeError(f"{source}: liberty.{corner}: no files listed")
        files = []
        for pattern in patterns:
            if not isinstance(pattern, str):
                raise JudgeError(f"{source}: liberty.{corner}: wrong type")
            expanded = os.path.expandvars(pattern)
            if not Path(expanded).is_absolute():
                expanded = str(base / expanded)
            matches = sorted(glob.glob(expanded))
            if not matches:
                raise JudgeError(f"{source}: liberty.{corner}: {pattern} matches no file")
            files.extend(str(Path(match).resolve()) for match in matches)
        liberty[corner] = files
    extra = set(data["liberty"]) - set(CORNERS)
    if extra:
        raise JudgeError(f"{source}: liberty: unknown corner {sorted(extra)[0]}")

    # A Liberty file that serves every corner is a single timing view.
    shared = set.intersection(*(set(files) for files in liberty.values()))

    top = data["top"]
    description = {
        "source": source,
        "design": data["design"],
        "period_ps": float(data["period_ps"]),
        "skew_fraction": float(data["skew_fraction"]),
        "root_net": data["root_net"],
        "timeout_s": float(data.get("timeout_s", DEFAULT_TIMEOUT_S)),
        "top": {"netlist": resolve(base, top["netlist"], source, "top.netlist"),
                "spef": corner_files(base, top["spef"], source, "top.spef"),
                "database": resolve(base, top["database"], source, "top.database")},
        "partitions": [],
        "liberty": {corner: [file for file in files if file not in shared]
                    for corner, files in liberty.items()},
        "single_view": sorted(shared),
        "modes": [],
    }
    masters = set()
    for index, table in enumerate(data["partition"]):
        if table["master"] in masters:
            raise JudgeError(f"{source}: partition[{index}]: {table['master']} listed twice")
        masters.add(table["master"])
        description["partitions"].append({
            "master": table["master"],
            "netlist": resolve(base, table["netlist"], source, f"partition[{index}].netlist"),
            "spef": corner_files(base, table["spef"], source, f"partition[{index}].spef")})
    for index, table in enumerate(data["mode"]):
        if not table["sdc"]:
            raise JudgeError(f"{source}: mode[{index}].sdc: no files listed")
        env = table.get("env", {})
        for key, value in env.items():
            if not isinstance(value, str):
                raise JudgeError(f"{source}: mode[{index}].env.{key}: wrong type")
        description["modes"].append({
            "name": table["name"],
            "root_clock": table["root_clock"],
            "env": env,
            "sdc": [resolve(base, item, source, f"mode[{index}].sdc")
                    for item in table["sdc"]]})
    names = [mode["name"] for mode in description["modes"]]
    if len(set(names)) != len(names):
        raise JudgeError(f"{source}: mode: a name is listed twice")
    return description


def functional_mode(description):
    names = [mode["name"] for mode in description["modes"]]
    return "func" if "func" in names else names[0]


# ------------------------------------------------------------------
# Processes
# ------------------------------------------------------------------

def tcl_word(value):
    text = str(value)
    if any(char in text for char in "{}\\\n"):
        raise JudgeError(f"path or name not usable in Tcl: {text}")
    return "{" + text + "}"


def tcl_list(values):
    return "[list " + " ".join(tcl_word(value) for value in values) + "]"


def write_job(description, mode, corner, folder):
    stem = f"{mode['name']}_{corner}"
    partition_spef = " ".join(f"{tcl_word(part['master'])} {tcl_word(part['spef'][corner])}"
                              for part in description["partitions"])
    netlists = [description["top"]["netlist"]]
    netlists += [part["netlist"] for part in description["partitions"]]
    lines = [
        f"set design {tcl_word(description['design'])}",
        f"set mode {tcl_word(mode['name'])}",
        f"set corner {tcl_word(corner)}",
        f"set root_clock {tcl_word(mode['root_clock'])}",
        f"set root_net {tcl_word(description['root_net'])}",
        f"set corner_liberty {tcl_list(description['liberty'][corner])}",
        f"set single_view_liberty {tcl_list(description['single_view'])}",
        f"set netlists {tcl_list(netlists)}",
        f"set top_spef {tcl_word(description['top']['spef'][corner])}",
        f"set partition_spef [dict create {partition_spef}]",
        f"set sdc {tcl_list(mode['sdc'])}",
        f"set derate {DERATE}",
        f"set single_view_derate {SINGLE_VIEW_DERATE}",
        f"set measure_power {int(corner == 'typical')}",
        f"set physical_patterns {tcl_list(PHYSICAL_CELLS)}",
        f"set out {tcl_word(folder / (stem + '.raw.json'))}",
    ]
    job = folder / f"{stem}.job.tcl"
    job.write_text("\n".join(lines) + "\n")
    return stem, job


OPEN_PORT = re.compile(r"^Warning \d+: \S+ line \d+, \S+ not connected to net (\S+)\.$")
MISSING_MODULE = re.compile(r"module (\S+) not found")


def log_faults(log_text, watched, open_ports=()):
    """Log lines that show an input was not read as intended."""
    faults = []
    for line in log_text.splitlines():
        if line.startswith("Error") or "Segmentation" in line:
            faults.append(line)
        elif line.startswith("Warning"):
            # A partition port left open at the top has no net there for
            # its SPEF port node to join.
            match = OPEN_PORT.match(line)
            if match and match.group(1).replace("\\", "") in open_ports:
                continue
            match = MISSING_MODULE.search(line)
            if match and any(fnmatch.fnmatchcase(match.group(1), pattern)
                             for pattern in PHYSICAL_CELLS):
                continue
            if any(str(path) in line or Path(path).name in line for path in watched):
                faults.append(line)
    return faults


def run_process(name, command, env, log, timeout, out, watched):
    started = time.monotonic()
    with open(log, "w") as stream:
        try:
            process = subprocess.run(command, env=env, stdout=stream,
                                     stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return {"name": name, "error": f"timed out after {timeout:g} s (log {log})"}
    seconds = time.monotonic() - started
    text = Path(log).read_text(errors="replace")
    if process.returncode != 0:
        tail = " | ".join(text.strip().splitlines()[-3:])
        return {"name": name, "error": f"exit status {process.returncode} (log {log}): {tail}"}
    if not Path(out).is_file():
        return {"name": name, "error": f"wrote no {out} (log {log})"}
    try:
        open_ports = set(json.loads(Path(out).read_text()).get("open_ports", []))
    except ValueError:
        return {"name": name, "error": f"unreadable {out} (log {log})"}
    faults = log_faults(text, watched, open_ports)
    if faults:
        return {"name": name, "error": f"{len(faults)} input faults (log {log}), first: {faults[0]}"}
    return {"name": name, "seconds": seconds, "out": str(out)}


def run_all(description, folder, jobs, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    watched = [description["top"]["netlist"], description["top"]["database"]]
    watched += list(description["top"]["spef"].values())
    for part in description["partitions"]:
        watched += [part["netlist"], *part["spef"].values()]
    for mode in description["modes"]:
        watched += mode["sdc"]

    tasks = []
    for mode in description["modes"]:
        for corner in CORNERS:
            stem, job = write_job(description, mode, corner, folder)
            env = dict(os.environ, **mode["env"], JUDGE_JOB=str(job))
            command = ["sta", "-no_init", "-no_splash", "-exit", str(TIMING_SCRIPT)]
            tasks.append((stem, command, env, folder / f"{stem}.log",
                          folder / f"{stem}.raw.json"))
    wire_out = folder / "wire.json"
    env = dict(os.environ, JUDGE_DATABASE=str(description["top"]["database"]),
               JUDGE_OUT=str(wire_out))
    tasks.append(("wire", ["openroad", "-exit", "-no_init", "-no_splash",
                           str(WIRE_SCRIPT)], env, folder / "wire.log", wire_out))
    for _, _, _, _, out in tasks:
        if out.exists():
            out.unlink()

    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = [pool.submit(run_process, name, command, env, log, timeout, out, watched)
                   for name, command, env, log, out in tasks]
        results = [future.result() for future in futures]
    failed = [result for result in results if "error" in result]
    if failed:
        raise JudgeError("; ".join(f"{result['name']}: {result['error']}" for result in failed))
    return results


# ------------------------------------------------------------------
# Raw figures
# ------------------------------------------------------------------

ELECTRICAL_SECTIONS = {"max slew": "slew", "max capacitance": "capacitance",
                       "max fanout": "fanout"}
ELECTRICAL_LINE = re.compile(
    r"^(?:(max slew|slew|max capacitance|capacitance|max fanout|fanout)\s+-?[\d.]+"
    r"|-+|Slack\s+-?[\d.]*\s*\(VIOLATED\))$")


def parse_electrical(path):
    """(check, pin) of every slew, capacitance and fanout violation."""
    path = Path(path)
    if not path.is_file():
        raise JudgeError(f"{path}: electrical report missing")
    violations = []
    section = None
    pin = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        text = line.strip()
        if not text:
            continue
        if text in ELECTRICAL_SECTIONS:
            section = ELECTRICAL_SECTIONS[text]
            pin = None
            continue
        match = re.match(r"^Pin (\S+)(?: [\^v])?$", text)
        if match:
            if section is None:
                raise JudgeError(f"{path}:{number}: pin before any section")
            pin = match.group(1)
            continue
        if not ELECTRICAL_LINE.match(text):
            raise JudgeError(f"{path}:{number}: unparsed line: {text}")
        if text.startswith("Slack"):
            if pin is None:
                raise JudgeError(f"{path}:{number}: slack without a pin")
            violations.append((section, pin))
            pin = None
    return violations


def load_raw(path, mode, corner):
    path = Path(path)
    try:
        raw = json.loads(path.read_text())
    except ValueError as error:
        raise JudgeError(f"{path}: unreadable raw figures: {error}") from error
    if raw.get("format") != RAW_FORMAT:
        raise JudgeError(f"{path}: format is not {RAW_FORMAT}")
    where = f"{mode}/{corner}"
    if raw["unannotated"]:
        raise JudgeError(f"{where}: {len(raw['unannotated'])} nets without parasitics, "
                         f"first driver {raw['unannotated'][0]}")
    if raw["partially_unannotated"]:
        raise JudgeError(f"{where}: {len(raw['partially_unannotated'])} nets partly without "
                         f"parasitics, first driver {raw['partially_unannotated'][0]}")
    if raw["unclocked"]:
        raise JudgeError(f"{where}: {len(raw['unclocked'])} register or memory clock pins "
                         f"get no clock, first {raw['unclocked'][0]}")
    for key in ("wns_setup_ps", "tns_setup_ps", "wns_hold_ps", "tns_hold_ps"):
        if raw[key] is None:
            raise JudgeError(f"{where}: {key} was not measured")
    if raw["top_cells"]["area_um2"] is None or raw["top_cells"]["counted"] == 0:
        raise JudgeError(f"{where}: no top-level standard cells were counted")
    if not raw["trunk_nets"]:
        raise JudgeError(f"{where}: no trunk net leads from the root net to a partition")
    if "port_reference" not in raw:
        raise JudgeError(f"{where}: port reference section missing")
    for row in raw["port_reference"]:
        if row["late_ps"] is None or row["early_ps"] is None:
            raise JudgeError(f"{where}: reference pin {row['pin']} has no arrival")
    return raw


def owner(name):
    """Top-level instance that holds a pin, ignoring escaped dividers."""
    return re.match(r"(?:[^/\\]|\\.)*", name).group(0)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def input_digests(description):
    """sha256 of every netlist, SPEF, SDC and database the run read."""
    files = {"top.netlist": description["top"]["netlist"],
             "top.database": description["top"]["database"]}
    for corner, path in description["top"]["spef"].items():
        files[f"top.spef.{corner}"] = path
    for part in description["partitions"]:
        files[f"{part['master']}.netlist"] = part["netlist"]
        for corner, path in part["spef"].items():
            files[f"{part['master']}.spef.{corner}"] = path
    for mode in description["modes"]:
        for index, path in enumerate(mode["sdc"]):
            files[f"{mode['name']}.sdc.{index}"] = path
    return {key: {"path": str(path), "sha256": digest(path)} for key, path in files.items()}


def mean(values):
    return sum(values) / len(values)


def figures(description, results, folder):
    """Every judged figure from the raw files of all modes and corners."""
    seconds = {result["name"]: round(result["seconds"], 1) for result in results}
    raws = {}
    for mode in description["modes"]:
        for corner in CORNERS:
            stem = f"{mode['name']}_{corner}"
            raws[(mode["name"], corner)] = load_raw(folder / f"{stem}.raw.json",
                                                    mode["name"], corner)

    leaf_arrival = {}
    leaf_skew = {}
    top_registers = {}
    for (mode, corner), raw in raws.items():
        instances = {part["instance"]: part["master"] for part in raw["partitions"]}
        arrivals = {instance: [] for instance in instances}
        for leaf in raw["leaves"]:
            if leaf["arrival_ps"] is None:
                raise JudgeError(f"{mode}/{corner}: {leaf['pin']} has no arrival")
            arrivals[owner(leaf["pin"])].append(leaf["arrival_ps"])
        table = {}
        for instance, values in arrivals.items():
            if not values:
                raise JudgeError(f"{mode}/{corner}: partition {instance} has no register "
                                 "or memory clock pin")
            table[instance] = {"master": instances[instance], "sinks": len(values),
                               "arrival_ps": round(mean(values), 3)}
        leaf_arrival.setdefault(mode, {})[corner] = table
        means = [row["arrival_ps"] for row in table.values()]
        leaf_skew.setdefault(mode, {})[corner] = round(max(means) - min(means), 3)
        registers = [row["arrival_ps"] for row in raw["top_registers"]]
        top_registers.setdefault(mode, {})[corner] = {
            "count": len(registers),
            "unclocked": len(raw["top_unclocked"]),
            "min_ps": round(min(registers), 3) if registers else None,
            "max_ps": round(max(registers), 3) if registers else None}

    port_reference = {}
    for (mode, corner), raw in raws.items():
        port_reference.setdefault(mode, {})[corner] = [
            dict(row, late_ps=round(row["late_ps"], 3), early_ps=round(row["early_ps"], 3))
            for row in raw["port_reference"]]

    func = functional_mode(description)
    setup = {}
    for row in raws[(func, "slow")]["setup"]:
        known = setup.get(row["endpoint"])
        if known is None or row["slack_ps"] < known["slack_ps"]:
            setup[row["endpoint"]] = row
    pairs = {}
    for row in setup.values():
        key = f"{row['from']} -> {row['to']}"
        pairs[key] = pairs.get(key, 0) + 1

    hold = {}
    for (mode, corner), raw in raws.items():
        if corner not in JUDGED_CORNERS:
            continue
        for row in raw["hold"]:
            known = hold.get(row["endpoint"])
            if known is None or row["slack_ps"] < known["slack_ps"]:
                hold[row["endpoint"]] = dict(row, mode=mode, corner=corner)

    slack = {}
    for (mode, corner), raw in raws.items():
        slack.setdefault(corner, {})[mode] = {
            key: raw[key] for key in ("wns_setup_ps", "tns_setup_ps",
                                      "wns_hold_ps", "tns_hold_ps")}
    slack_worst = {corner: {key: min(values[key] for values in modes.values())
                            for key in ("wns_setup_ps", "tns_setup_ps",
                                        "wns_hold_ps", "tns_hold_ps")}
                   for corner, modes in slack.items()}

    trunk = {}
    for (mode, corner), raw in raws.items():
        pins = set(raw["trunk_pins"])
        for check, pin in parse_electrical(raw["electrical_report"]):
            if pin in pins:
                trunk.setdefault((check, pin), []).append(f"{mode}/{corner}")

    trunk_cap = {corner: raws[(func, corner)]["trunk_cap_ff"] for corner in CORNERS}

    areas = {raw["top_cells"]["area_um2"] for raw in raws.values()}
    if len(areas) != 1:
        raise JudgeError(f"top-level cell area differs between runs: {sorted(areas)}")
    top_cells = raws[(func, "slow")]["top_cells"]

    wire = json.loads((folder / "wire.json").read_text())
    if wire.get("format") != WIRE_FORMAT:
        raise JudgeError(f"{folder / 'wire.json'}: format is not {WIRE_FORMAT}")
    if wire["unrouted_nets"]:
        raise JudgeError(f"top database has {wire['unrouted_nets']} unrouted nets, "
                         f"first {wire['first_unrouted']}")
    if not wire["wire_length_um"] > 0:
        raise JudgeError("top database has no routed wire")

    power = raws[(func, "typical")]["power"]
    if not power or "Total" not in power:
        raise JudgeError(f"{func}/typical: power report missing")
    total = power["Total"]

    bound = description["skew_fraction"] * description["period_ps"]
    return {
        "format": FORMAT,
        "generated_by": "flow/judge/judge.py",
        "description": description["source"],
        "design": description["design"],
        "period_ps": description["period_ps"],
        "skew_fraction": description["skew_fraction"],
        "bound_ps": round(bound, 3),
        "derate": DERATE,
        "single_view_derate": SINGLE_VIEW_DERATE,
        "functional_mode": func,
        "seconds": seconds,
        "inputs": input_digests(description),
        "leaf_arrival": leaf_arrival,
        "leaf_skew_ps": leaf_skew,
        "top_registers": top_registers,
        "port_reference": port_reference,
        "setup_failing_endpoints": len(setup),
        "setup_failing_pairs": dict(sorted(pairs.items())),
        "setup_list": [setup[key] for key in sorted(setup)],
        "hold_violations": len(hold),
        "hold_list": [hold[key] for key in sorted(hold)],
        "slack": slack,
        "slack_worst": slack_worst,
        "trunk_cap_ff": trunk_cap,
        "trunk_violations": len(trunk),
        "trunk_list": [{"check": check, "pin": pin, "runs": runs}
                       for (check, pin), runs in sorted(trunk.items())],
        "top_cell_area_um2": round(top_cells["area_um2"], 4),
        "top_cells": top_cells,
        "wire_length_um": round(wire["wire_length_um"], 3),
        "power_w": {key: total[key] for key in ("internal", "switching",
                                                "leakage", "total")},
    }


# ------------------------------------------------------------------
# Table
# ------------------------------------------------------------------

def print_figures(result):
    print(f"{result['design']}  T {result['period_ps']:g} ps  "
          f"skew bound {result['bound_ps']:g} ps  derate {result['derate']:g}")
    print()
    modes = list(result["leaf_arrival"])
    instances = sorted(next(iter(result["leaf_arrival"][modes[0]].values())))
    header = f"{'Leaf arrival (ps)':<24}" + "".join(
        f"{mode + '/' + corner:>14}" for mode in modes for corner in CORNERS)
    print(header)
    for instance in instances:
        row = f"{instance:<24}"
        for mode in modes:
            for corner in CORNERS:
                row += f"{result['leaf_arrival'][mode][corner][instance]['arrival_ps']:>14.2f}"
        print(row)
    row = f"{'skew':<24}"
    for mode in modes:
        for corner in CORNERS:
            row += f"{result['leaf_skew_ps'][mode][corner]:>14.2f}"
    print(row)
    row = f"{'top registers (max)':<24}"
    for mode in modes:
        for corner in CORNERS:
            value = result["top_registers"][mode][corner]["max_ps"]
            row += f"{'-' if value is None else format(value, '.2f'):>14}"
    print(row)
    print()
    rows = [(f"{mode}/{corner}", reference)
            for mode, corners in result["port_reference"].items()
            for corner, references in corners.items() for reference in references]
    width = max([len(reference["pin"]) for _, reference in rows] + [24])
    print(f"{'Port reference':<16}{'Pin':<{width}}  {'Clock':<10}"
          f"{'Late (ps)':>12}{'Early (ps)':>12}")
    for name, reference in rows:
        print(f"{name:<16}{reference['pin']:<{width}}  {reference['clock']:<10}"
              f"{reference['late_ps']:>12.2f}{reference['early_ps']:>12.2f}")
    if not rows:
        print("no port delay has a reference pin")
    print()
    print(f"{'Figure':<44}{'Value':>16}")
    lines = [
        ("Inter-partition setup failing endpoints", result["setup_failing_endpoints"]),
        ("Inter-partition hold violations", result["hold_violations"]),
        ("Trunk electrical violations", result["trunk_violations"]),
        ("Top-level cell area (um2)", result["top_cell_area_um2"]),
        ("Wire length (um)", result["wire_length_um"]),
        ("Power, typical (W)", f"{result['power_w']['total']:.4e}"),
    ]
    for corner in CORNERS:
        worst = result["slack_worst"][corner]
        lines.append((f"Setup WNS / TNS, {corner} (ps)",
                      f"{worst['wns_setup_ps']:.2f} / {worst['tns_setup_ps']:.1f}"))
        lines.append((f"Hold WNS / TNS, {corner} (ps)",
                      f"{worst['wns_hold_ps']:.2f} / {worst['tns_hold_ps']:.1f}"))
    for name, value in lines:
        print(f"{name:<44}{value!s:>16}")
    if result["setup_failing_pairs"]:
        print()
        print("Failing setup endpoints by partition pair:")
        for pair, count in result["setup_failing_pairs"].items():
            print(f"  {pair:<40}{count:>8}")
    print()
    print("Run time (s): " + "  ".join(f"{name} {value:g}"
                                       for name, value in result["seconds"].items()))


# ------------------------------------------------------------------
# Bars
# ------------------------------------------------------------------

# Figure, direction in which it gets worse, and how to read it.
NOISE_FIGURES = [
    ("wire length (um)", "up", lambda result: result["wire_length_um"]),
    ("power, typical (W)", "up", lambda result: result["power_w"]["total"]),
]
for _corner in CORNERS:
    for _key, _label in (("wns_setup_ps", "setup WNS"), ("tns_setup_ps", "setup TNS"),
                         ("wns_hold_ps", "hold WNS"), ("tns_hold_ps", "hold TNS")):
        NOISE_FIGURES.append((f"{_label}, {_corner} (ps)", "down",
                              lambda result, corner=_corner, key=_key:
                              result["slack_worst"][corner][key]))


def load_result(path):
    path = Path(path)
    if not path.is_file():
        raise JudgeError(f"{path}: no such judge result")
    try:
        result = json.loads(path.read_text())
    except ValueError as error:
        raise JudgeError(f"{path}: unreadable: {error}") from error
    if result.get("format") != FORMAT:
        raise JudgeError(f"{path}: format is not {FORMAT}")
    return result


def bars(baseline, noise, candidate, listed_hold=()):
    """Rows of (figure, baseline, band, candidate, bar, met)."""
    for other, name in ((noise, "noise"), (candidate, "candidate")):
        if other["design"] != baseline["design"] or other["period_ps"] != baseline["period_ps"]:
            raise JudgeError(f"{name} result is of another design or period")
        if set(other["leaf_skew_ps"]) != set(baseline["leaf_skew_ps"]):
            raise JudgeError(f"{name} result has other modes")
        views = {key: value["sha256"] for key, value in baseline["inputs"].items()
                 if not key.startswith("top.")}
        other_views = {key: value["sha256"] for key, value in other["inputs"].items()
                       if not key.startswith("top.")}
        if views != other_views:
            raise JudgeError(f"{name} result was timed with other partition views or SDC")
    rows = []
    bound = candidate["bound_ps"]
    for mode in baseline["leaf_skew_ps"]:
        for corner in JUDGED_CORNERS:
            value = candidate["leaf_skew_ps"][mode][corner]
            rows.append((f"leaf skew, {mode} {corner} (ps)",
                         baseline["leaf_skew_ps"][mode][corner], None, value,
                         f"<= {bound:g}", value <= bound))
    rows.append(("trunk electrical violations", baseline["trunk_violations"], None,
                 candidate["trunk_violations"], "0", candidate["trunk_violations"] == 0))
    unlisted = [row for row in candidate["hold_list"] if row["endpoint"] not in listed_hold]
    rows.append(("inter-partition hold violations", baseline["hold_violations"], None,
                 len(unlisted), f"0 (+{len(candidate['hold_list']) - len(unlisted)} listed)",
                 not unlisted))
    limit = baseline["setup_failing_endpoints"] / 2.0
    rows.append(("inter-partition setup failing endpoints",
                 baseline["setup_failing_endpoints"], None,
                 candidate["setup_failing_endpoints"], f"<= {limit:g}",
                 candidate["setup_failing_endpoints"] <= limit))
    limit = 1.02 * baseline["top_cell_area_um2"]
    rows.append(("top-level cell area (um2)", baseline["top_cell_area_um2"], None,
                 candidate["top_cell_area_um2"], f"<= {limit:.4f}",
                 candidate["top_cell_area_um2"] <= limit))
    for name, worse, read in NOISE_FIGURES:
        base = read(baseline)
        band = abs(base - read(noise))
        value = read(candidate)
        loss = value - base if worse == "up" else base - value
        limit = base + band if worse == "up" else base - band
        rows.append((name, base, band, value,
                     f"{'<=' if worse == 'up' else '>='} {limit:.6g}", loss <= band))
    return rows


def print_bars(rows):
    print(f"{'Figure':<42}{'Baseline':>14}{'Noise band':>14}{'Candidate':>14}"
          f"  {'Bar':<22}Result")
    for name, base, band, value, bar, met in rows:
        band_text = "-" if band is None else f"{band:.6g}"
        print(f"{name:<42}{base:>14.6g}{band_text:>14}{value:>14.6g}  {bar:<22}"
              f"{'met' if met else 'missed'}")


# ------------------------------------------------------------------
# Commands
# ------------------------------------------------------------------

def command_run(arguments):
    description = load_description(arguments.description)
    folder = Path(arguments.out).resolve()
    timeout = arguments.timeout or description["timeout_s"]
    results = run_all(description, folder, arguments.jobs, timeout)
    result = figures(description, results, folder)
    (folder / "judge.json").write_text(json.dumps(result, indent=1) + "\n")
    print_figures(result)
    print(f"\nwrote {folder / 'judge.json'}")
    return 0


def command_compare(arguments):
    baseline = load_result(arguments.baseline)
    noise = load_result(arguments.noise)
    candidate = load_result(arguments.candidate)
    listed = set()
    if arguments.listed_hold:
        path = Path(arguments.listed_hold)
        if not path.is_file():
            raise JudgeError(f"{path}: no such list of hold endpoints")
        listed = {line.split("#")[0].strip() for line in path.read_text().splitlines()}
        listed.discard("")
    rows = bars(baseline, noise, candidate, listed)
    print_bars(rows)
    missed = [row for row in rows if not row[5]]
    print(f"\n{len(rows) - len(missed)} of {len(rows)} bars met")
    return 1 if missed else 0


def main(argv=None):
    parser = argparse.ArgumentParser(prog="judge.py")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="time every mode and corner and write judge.json")
    run.add_argument("description", help="run description, .json or .toml")
    run.add_argument("--out", required=True, help="output folder")
    run.add_argument("--jobs", type=int, default=DEFAULT_JOBS)
    run.add_argument("--timeout", type=float, default=None, help="seconds per process")
    compare = commands.add_parser("compare", help="bars of a candidate against a baseline")
    compare.add_argument("baseline")
    compare.add_argument("noise")
    compare.add_argument("candidate")
    compare.add_argument("--listed-hold", help="hold endpoints shown unfixable by trunk edits")
    arguments = parser.parse_args(argv)
    try:
        if arguments.command == "run":
            return command_run(arguments)
        return command_compare(arguments)
    except JudgeError as error:
        print(f"judge: FAILED: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
