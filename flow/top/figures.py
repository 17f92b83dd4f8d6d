#!/usr/bin/env python3
# ------------------------------------------------------------------
# figures.py  Run figures of the top-level flow runs
# ------------------------------------------------------------------
"""Collect the figures of each top-level run into one table.

Every figure comes from a file that the run wrote. A missing file or an
unreadable report stops the script, so that no figure reads as zero.
"""

import argparse
import json
import os
import re
import sys


class FigureError(Exception):
    pass


def read_json(path):
    if not os.path.isfile(path):
        raise FigureError(f"{path} is missing")
    with open(path) as handle:
        return json.load(handle)


def stage_seconds(folder, stages):
    total = 0.0
    for stage in stages:
        total += read_json(os.path.join(folder, "stamps", f"{stage}.json"))["seconds"]
    return total


def router_violations(path):
    """The violation count of the detailed router's last iteration."""
    if not os.path.isfile(path):
        raise FigureError(f"{path} is missing")
    with open(path) as handle:
        counts = re.findall(r"Number of violations = (\d+)\.", handle.read())
    if not counts:
        raise FigureError(f"{path} reports no violation count")
    return int(counts[-1])


def wire_length(path):
    """The routed wire length that the detailed router reports last."""
    if not os.path.isfile(path):
        raise FigureError(f"{path} is missing")
    with open(path) as handle:
        lengths = re.findall(r"^Total wire length = ([\d.]+) um", handle.read(), re.M)
    if not lengths:
        raise FigureError(f"{path} reports no wire length")
    return float(lengths[-1])


# The cuamba run reports from the database after the tool's refine round,
# which has a folder of its own.
RUN_STAGES = {"cuamba": ["build", "cts", "route", "final", "refine", "report"]}
REPORT_FOLDERS = {"cuamba": os.path.join("cuamba", "final")}


def run_figures(top, run):
    folder = os.path.join(top, run)
    report_folder = os.path.join(top, REPORT_FOLDERS.get(run, run))
    figures = read_json(os.path.join(report_folder, "reports", "6_figures.json"))
    row = {
        "run": run,
        "seconds": round(stage_seconds(folder, RUN_STAGES.get(run, ["cts", "route", "final"]))),
        "top_cells": figures["top_cells"],
        "top_cell_area_um2": figures["top_cell_area_um2"],
        "clock_tree_cells": figures["clock_tree_cells"],
        "router_violations": router_violations(os.path.join(folder, "logs", "5_2_route.log")),
        "wire_length_um": wire_length(os.path.join(folder, "logs", "5_2_route.log")),
        "max_slew_violations": figures["max_slew_violations"],
        "max_capacitance_violations": figures["max_capacitance_violations"],
        "max_fanout_violations": figures["max_fanout_violations"],
    }
    for corner, values in figures["timing"].items():
        for key, value in values.items():
            if value is None:
                raise FigureError(f"{run}: {corner} {key} is unconstrained or missing")
            row[f"{corner}_{key}"] = value
    return row


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="build/top/VARIANT")
    parser.add_argument("--runs", nargs="+", required=True)
    parser.add_argument("--start", help="folder of the start database that the runs began from "
                        "(default: TOP/start)")
    args = parser.parse_args(argv)

    try:
        start = stage_seconds(args.start or os.path.join(args.top, "start"), ["synth", "floorplan", "place"])
        rows = [run_figures(args.top, run) for run in args.runs]
    except (FigureError, KeyError, ValueError) as error:
        print(f"figures.py: {error}", file=sys.stderr)
        return 2

    keys = list(rows[0])
    with open(os.path.join(args.top, "figures.json"), "w") as handle:
        json.dump({"generated_by": "flow/top/figures.py", "start_seconds": start, "runs": rows},
                  handle, indent=1)
        handle.write("\n")

    print(f"start database: {start:.0f} s")
    width = max(len(key) for key in keys)
    print(f"{'figure':<{width}}  " + "  ".join(f"{row['run']:>12}" for row in rows))
    for key in keys[1:]:
        print(f"{key:<{width}}  " + "  ".join(f"{row[key]:>12}" for row in rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
