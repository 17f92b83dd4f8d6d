#!/usr/bin/env python3
# ------------------------------------------------------------------
# write_views.py  Partition views for the top level
# ------------------------------------------------------------------

import argparse
import concurrent.futures
import gzip
import json
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
CORNERS = ("slow", "fast", "typical")
SLEWS = (25.0, 60.0, 100.0, 145.0)
CLOCK_PIN = "clk"


class ViewError(Exception):
    pass


def relative(path):
    return os.path.relpath(path, os.path.dirname(ROOT))


def run_session(script, env, log):
    command = ["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script]
    with open(log, "w") as handle:
        status = subprocess.call(command, env=env, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        with open(log) as handle:
            tail = "".join(handle.readlines()[-15:])
        raise ViewError(f"{os.path.basename(script)} failed ({status}), see {log}:\n{tail}")
    with open(log) as handle:
        text = handle.read()
    if re.search(r"^\[ERROR", text, re.MULTILINE):
        raise ViewError(f"{os.path.basename(script)} logged an error, see {log}")


# ------------------------------------------------------------------
# Latency table
# ------------------------------------------------------------------

def merge_latency(kind, parts):
    table = {"format": "cuamba-latency/1",
             "generated_by": "flow/scripts/views/latency_table.tcl",
             "master": kind, "clock_pin": CLOCK_PIN, "sinks": None, "corners": {}}
    for corner in CORNERS:
        path = parts[corner]
        try:
            with open(path) as handle:
                part = json.load(handle)
        except (OSError, ValueError) as error:
            raise ViewError(f"{path}: {error}")
        if part.get("corner") != corner:
            raise ViewError(f"{path}: corner {part.get('corner')!r}, expected {corner}")
        if table["sinks"] is None:
            table["sinks"] = part["sinks"]
        elif table["sinks"] != part["sinks"]:
            raise ViewError(f"{path}: {part['sinks']} sinks, other corners have {table['sinks']}")
        table["corners"][corner] = {"pin_cap_ff": part["pin_cap_ff"], "points": part["points"]}
    check_latency(table)
    return table


def check_latency(table):
    if table.get("format") != "cuamba-latency/1":
        raise ViewError("latency table: wrong format name")
    if not isinstance(table.get("sinks"), int) or table["sinks"] <= 0:
        raise ViewError("latency table: no sinks")
    for corner in CORNERS:
        if corner not in table["corners"]:
            raise ViewError(f"latency table: corner {corner} is missing")
        entry = table["corners"][corner]
        if not entry["pin_cap_ff"] > 0:
            raise ViewError(f"latency table: {corner} pin capacitance is {entry['pin_cap_ff']}")
        points = entry["points"]
        if len(points) < 3:
            raise ViewError(f"latency table: {corner} has {len(points)} points, at least 3 are needed")
        slews = [point["slew_ps"] for point in points]
        if any(later <= earlier for earlier, later in zip(slews, slews[1:])):
            raise ViewError(f"latency table: {corner} slews do not increase: {slews}")
        for point in points:
            if not point["min_ps"] <= point["mean_ps"] <= point["max_ps"]:
                raise ViewError(f"latency table: {corner} at {point['slew_ps']} ps has min, mean, max out of order")


# ------------------------------------------------------------------
# Liberty clock tree arcs
# ------------------------------------------------------------------

def table_text(values):
    return ", ".join(f"{value:.3f}" for value in values)


def clock_tree_group(kind, rows):
    slews = table_text(row[0] for row in rows)
    text = []
    for timing_type, rise, fall in (("min_clock_tree_path", 1, 2), ("max_clock_tree_path", 3, 4)):
        text.append(
            "      timing() {\n"
            "        timing_sense : positive_unate;\n"
            f"        timing_type : {timing_type};\n"
            f"        cell_rise({kind}_clock_slew) {{\n"
            f"          index_1(\"{slews}\");\n"
            f"          values(\"{table_text(row[rise] for row in rows)}\");\n"
            "        }\n"
            f"        cell_fall({kind}_clock_slew) {{\n"
            f"          index_1(\"{slews}\");\n"
            f"          values(\"{table_text(row[fall] for row in rows)}\");\n"
            "        }\n"
            "      }\n")
    return "".join(text)


def cell_slew_limit(liberty_files):
    """default_max_transition of the corner's first standard cell library."""
    for path in liberty_files.split():
        if "fakeram" in os.path.basename(path):
            continue
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            match = re.search(r"default_max_transition\s*:\s*([0-9.]+)", handle.read())
        if not match:
            raise ViewError(f"{path}: no default_max_transition")
        return float(match.group(1))
    raise ViewError(f"no standard cell library among {liberty_files}")


def patch_liberty(raw, tree, out, kind, slew_limit):
    with open(raw) as handle:
        text = handle.read()
    with open(tree) as handle:
        rows = json.load(handle)["rows"]
    if len(rows) < 3:
        raise ViewError(f"{tree}: {len(rows)} slew rows")

    pin = re.search(r'pin\("' + CLOCK_PIN + r'"\) \{\n(.*?)\n    \}\n', text, re.DOTALL)
    if not pin:
        raise ViewError(f"{raw}: no group for pin {CLOCK_PIN}")
    body = pin.group(1)
    body, removed = re.subn(r"      timing\(\) \{\n.*?timing_type : (min|max)_clock_tree_path;\n.*?\n      \}\n?",
                            "", body, flags=re.DOTALL)
    if re.search(r"clock_tree_path", body):
        raise ViewError(f"{raw}: clock tree arcs left after removing {removed}")
    body = body.rstrip("\n") + "\n" + clock_tree_group(kind, rows).rstrip("\n")
    text = text[:pin.start(1)] + body + text[pin.end(1):]

    template = (f"  lu_table_template({kind}_clock_slew) {{\n"
                "    variable_1 : input_net_transition;\n"
                f"    index_1(\"{table_text(row[0] for row in rows)}\");\n"
                "  }\n")
    anchor = text.find("  lu_table_template(")
    if anchor < 0:
        anchor = text.find(f"  cell (\"{kind}\")")
    if anchor < 0:
        raise ViewError(f"{raw}: no place for the slew template")
    text = text[:anchor] + template + text[anchor:]

    # The model's pins carry the cells' slew limit. Without it, a net that
    # joins two partitions with no cell between them is never checked, and
    # the top level's repair left such nets at up to 1157 ps.
    if "default_max_transition" in text:
        raise ViewError(f"{raw}: already has a default_max_transition")
    limit = f"  default_max_transition : {slew_limit:g};\n"
    anchor = text.find("  lu_table_template(")
    text = text[:anchor] + limit + text[anchor:]

    header = "/* Written by flow/scripts/views/write_views.py from write_timing_model */\n"
    with open(out, "w") as handle:
        handle.write(header + text)


def check_liberty(path, kind, log):
    script = path + ".check.tcl"
    with open(script, "w") as handle:
        handle.write(f"read_liberty {path}\n"
                     f"set pin [get_lib_pins {kind}_*/{kind}/{CLOCK_PIN}]\n"
                     "if {[llength $pin] != 1} { error \"no clock pin in the model\" }\n"
                     "if {![get_property $pin is_clock]} { error \"clock pin is not a clock\" }\n"
                     "puts \"model read: [get_full_name [get_lib_cells */*]]\"\n")
    with open(log, "w") as handle:
        status = subprocess.call(["sta", "-no_init", "-no_splash", "-exit", script],
                                 stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    if status != 0 or "model read:" not in text or re.search(r"Error|ERROR|Warning|WARNING", text):
        raise ViewError(f"OpenSTA did not read {path} cleanly, see {log}")
    os.remove(script)


# ------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------

def check_abstract(path, kind):
    with open(path) as handle:
        text = handle.read()
    if not re.search(rf"^MACRO {kind}\b", text, re.MULTILINE):
        raise ViewError(f"{path}: no MACRO {kind}")
    pin = re.search(rf"^\s*PIN {CLOCK_PIN}\b(.*?)END {CLOCK_PIN}\b", text, re.DOTALL | re.MULTILINE)
    if not pin:
        raise ViewError(f"{path}: no pin {CLOCK_PIN}")
    if not re.search(r"LAYER M5\b", pin.group(1)):
        raise ViewError(f"{path}: pin {CLOCK_PIN} is not on M5")
    size = re.search(r"SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", text)
    rect = re.search(r"RECT\s+([0-9.-]+)\s+([0-9.-]+)\s+([0-9.-]+)\s+([0-9.-]+)", pin.group(1))
    width = float(size.group(1))
    x0, y0, x1, y1 = (float(value) for value in rect.groups())
    if y0 > 0.001 or abs((x0 + x1) / 2 - width / 2) > 0.5:
        raise ViewError(f"{path}: pin {CLOCK_PIN} at ({x0}, {y0}) is not at the middle of the bottom edge")


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kind", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--period", required=True)
    for corner in CORNERS:
        parser.add_argument(f"--{corner}", required=True, help=f"Liberty files of the {corner} corner")
    parser.add_argument("--jobs", type=int, default=3)
    args = parser.parse_args()

    results = os.path.join(args.run, "results")
    views = os.path.join(args.run, "views")
    work = os.path.join(args.run, "objects", "views")
    os.makedirs(views, exist_ok=True)
    os.makedirs(work, exist_ok=True)
    db = os.path.join(results, "6_final.odb")
    spef = os.path.join(results, "6_final.spef")
    netlist = os.path.join(results, "6_final.v")
    for path in (db, spef, netlist, args.sdc):
        if not os.path.isfile(path):
            raise ViewError(f"{path} is missing")

    base = dict(os.environ, VIEW_DB=db, VIEW_SPEF=spef, VIEW_SDC=args.sdc, VIEW_KIND=args.kind,
                VIEW_CLOCK_PIN=CLOCK_PIN, VIEW_SLEWS=" ".join(f"{slew:g}" for slew in SLEWS),
                PARTITION_PERIOD_PS=args.period)
    base.setdefault("FLOW_HOME", "/opt/orfs/flow")

    jobs = []
    lef = os.path.join(views, f"{args.kind}.lef")
    jobs.append(("abstract.tcl", dict(base, VIEW_OUT=lef), os.path.join(work, "abstract.log")))
    parts = {}
    for corner in CORNERS:
        liberty = getattr(args, corner)
        if not liberty.split():
            raise ViewError(f"no Liberty files for the {corner} corner")
        env = dict(base, VIEW_CORNER=corner, VIEW_LIBERTY=liberty)
        raw = os.path.join(work, f"{args.kind}_{corner}.raw.lib")
        jobs.append(("timing_model.tcl", dict(env, VIEW_OUT=raw), os.path.join(work, f"model_{corner}.log")))
        parts[corner] = os.path.join(work, f"latency_{corner}.json")
        jobs.append(("latency_table.tcl", dict(env, VIEW_OUT=parts[corner]),
                     os.path.join(work, f"latency_{corner}.log")))

    for path in [lef] + list(parts.values()):
        if os.path.exists(path):
            os.remove(path)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_session, os.path.join(HERE, script), env, log) for script, env, log in jobs]
        for future in futures:
            future.result()

    check_abstract(lef, args.kind)

    for corner in CORNERS:
        raw = os.path.join(work, f"{args.kind}_{corner}.raw.lib")
        out = os.path.join(views, f"{args.kind}_{corner}.lib")
        patch_liberty(raw, raw + ".tree.json", out, args.kind, cell_slew_limit(getattr(args, corner)))
        check_liberty(out, args.kind, os.path.join(work, f"check_{corner}.log"))
        shutil.copyfile(spef, os.path.join(views, f"{args.kind}_{corner}.spef"))
    shutil.copyfile(netlist, os.path.join(views, f"{args.kind}.v"))

    table = merge_latency(args.kind, parts)
    latency = os.path.join(views, f"{args.kind}.latency.json")
    with open(latency + ".tmp", "w") as handle:
        json.dump(table, handle, indent=1)
        handle.write("\n")
    with open(latency + ".tmp") as handle:
        check_latency(json.load(handle))
    os.replace(latency + ".tmp", latency)

    for corner in CORNERS:
        first = table["corners"][corner]["points"][0]
        last = table["corners"][corner]["points"][-1]
        print(f"{args.kind} {corner}: {table['sinks']} sinks, pin {table['corners'][corner]['pin_cap_ff']:.2f} fF, "
              f"mean {first['mean_ps']:.1f} ps at {first['slew_ps']:g} ps to {last['mean_ps']:.1f} ps at {last['slew_ps']:g} ps")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ViewError, KeyError, TypeError) as error:
        print(f"write_views: {error}", file=sys.stderr)
        sys.exit(1)
