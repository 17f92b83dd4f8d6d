#!/usr/bin/env python3
# ------------------------------------------------------------------
# cuamba_leg_rounds.py  Other modes' arrivals across one-leg refine rounds
# ------------------------------------------------------------------
"""Reads a cuamba-cts output folder and, for every kept refine round that
edited cells of one mode's own leg alone, prints how far that round moved
the leaf arrivals of every mode, from the tool's timing of the rounds
before and after it. A round on the leg to a merge mux input (the test leg)
must leave the other modes' arrivals within the limit. A round on the
divider's leg is listed but not held to it, as the datasheet allows.

    python3 flow/top/cuamba_leg_rounds.py TOOL_OUT [--limit PS] [--json FILE]

Pin arrivals are compared, so a leaf's latency change with the slew that
it receives is not included. Exit status 1 when a change exceeds the limit,
2 when the folder cannot be read or holds no such round, since then
nothing was compared.
"""

import argparse
import json
import re
import sys
from pathlib import Path

LEAF_KINDS = ("partition", "register")


class LegError(Exception):
    pass


def read_json(path, kind):
    try:
        data = json.loads(Path(path).read_text())
    except (OSError, json.JSONDecodeError) as error:
        raise LegError(f"{path}: cannot be read ({error})") from None
    if not isinstance(data, dict) or data.get("format") != kind:
        raise LegError(f"{path}: format: must be {kind}")
    return data


# ------------------------------------------------------------------
# Legs
# ------------------------------------------------------------------

def cells_by_mode(trunk, modes):
    """Per mode, the trunk cells on the path of any of its leaves."""
    elements = trunk["elements"]
    leaves = {leaf["pin"]: leaf for leaf in trunk["leaves"]}
    cells = {mode: set() for mode in modes}
    for leaf in trunk["leaves"]:
        if leaf["kind"] not in LEAF_KINDS:
            continue
        for mode in modes:
            path = list(leaf["path"])
            if leaf.get("source"):
                mux = next((mux for mux in trunk.get("muxes", []) if mux["net"] == leaf["source"]),
                           None)
                if mux is None:
                    raise LegError(f"trunk.json: {leaf['pin']}: no merge drives {leaf['source']}")
                entry = mux["inputs"].get(mode)
                if entry is None:
                    continue
                upstream = leaves.get(entry["pin"])
                if upstream is None:
                    raise LegError(f"trunk.json: merge input {entry['pin']} is not a leaf")
                path = list(upstream["path"]) + path
            unknown = [name for name in path if name not in elements]
            if unknown:
                raise LegError(f"trunk.json: {leaf['pin']}: path cell {unknown[0]} is not a trunk cell")
            cells[mode] |= set(path)
    return cells


def round_cells(document):
    names = set()
    for edit in document["edits"]:
        name = edit.get("instance") or edit.get("name")
        if not name:
            raise LegError(f"edit without a cell name: {edit}")
        names.add(name)
    return names


# ------------------------------------------------------------------
# Rounds
# ------------------------------------------------------------------

def arrivals(folder, mode, corner):
    path = folder / f"timing_{mode}_{corner}.json"
    data = read_json(path, "cuamba-timing/1")
    if (data.get("mode"), data.get("corner")) != (mode, corner):
        raise LegError(f"{path}: holds {data.get('mode')}/{data.get('corner')}")
    return {pin["pin"]: pin["arrival_ps"] for pin in data["pins"]}


def leg_rounds(out, modes, corners):
    trunk = read_json(out / "trunk.json", "cuamba-trunk/1")
    leaves = [leaf["pin"] for leaf in trunk["leaves"] if leaf["kind"] in LEAF_KINDS]
    by_mode = cells_by_mode(trunk, modes)
    own = {mode: by_mode[mode] - set().union(*(by_mode[other] for other in modes if other != mode))
           for mode in modes}
    kinds = {leaf["pin"]: leaf["kind"] for leaf in trunk["leaves"]}
    merge_modes = {mode for mux in trunk.get("muxes", []) for mode, entry in mux["inputs"].items()
                   if kinds.get(entry["pin"]) == "merge"}
    rows = []
    for edits in sorted((out / "edits").glob("*_*.json")):
        match = re.fullmatch(r"(place|final)_(\d+)", edits.stem)
        if not match:
            continue
        stage, number = match.group(1), int(match.group(2))
        cells = round_cells(read_json(edits, "cuamba-edits/1"))
        if not cells:
            continue
        legs = [mode for mode in modes if cells <= own[mode]]
        if len(legs) != 1:
            continue
        before = out / "timing" / f"{stage}_{number - 1}"
        after = out / "timing" / f"{stage}_{number}"
        for mode in modes:
            for corner in corners:
                old, new = arrivals(before, mode, corner), arrivals(after, mode, corner)
                missing = [pin for pin in leaves if pin not in old or pin not in new]
                if missing:
                    raise LegError(f"{edits.stem}: {mode}/{corner}: leaf {missing[0]} is not timed")
                change, pin = max((abs(new[pin] - old[pin]), pin) for pin in leaves)
                rows.append({"round": edits.stem, "leg": legs[0], "held": legs[0] in merge_modes,
                             "cells": sorted(cells),
                             "mode": mode, "corner": corner, "largest_change_ps": round(change, 3),
                             "leaf": pin})
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", type=Path)
    parser.add_argument("--modes", default="func,test")
    parser.add_argument("--corners", default="slow,fast")
    parser.add_argument("--limit", type=float, default=2.0)
    parser.add_argument("--json", type=Path)
    args = parser.parse_args()

    modes, corners = args.modes.split(","), args.corners.split(",")
    try:
        rows = leg_rounds(args.out, modes, corners)
    except (LegError, KeyError, TypeError) as error:
        print(f"leg_rounds: {error}", file=sys.stderr)
        return 2
    if not rows:
        print(f"leg_rounds: {args.out}: no kept round edited one mode's leg alone",
              file=sys.stderr)
        return 2

    print(f"{'Round':10} {'Leg':6} {'Mode':6} {'Corner':6} {'Largest change (ps)':>20}  Leaf")
    over = 0
    for row in rows:
        beyond = row["mode"] != row["leg"] and row["largest_change_ps"] > args.limit
        flag = ""
        if beyond:
            flag = "  over the limit" if row["held"] else "  over the limit, divider's leg, not held"
        over += beyond and row["held"]
        print(f"{row['round']:10} {row['leg']:6} {row['mode']:6} {row['corner']:6} "
              f"{row['largest_change_ps']:20.3f}  {row['leaf']}{flag}")
    if args.json:
        args.json.write_text(json.dumps({"limit_ps": args.limit, "rows": rows}, indent=1) + "\n")
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
