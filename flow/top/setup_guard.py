#!/usr/bin/env python3
# ------------------------------------------------------------------
# setup_guard.py  Setup guard from the tool's and the judge's pairs
# ------------------------------------------------------------------
"""Compares the tool's inter-partition setup slack with the judge's on one
routed database, and gives the value of balance.setup_guard_ps.

    python3 flow/top/setup_guard.py JUDGE_JSON --timing TIMING_JSON [--json FILE]
    python3 flow/top/setup_guard.py JUDGE_JSON --config CONFIG --database ODB --spef SPEF \\
        --work DIR [--json FILE]

The second form first times the database with the tool's own timing
session, in the judge's functional mode at the slow corner, which needs
PERIOD_PS set for the constraints. Exit status 2 when an input cannot be
read, when the judge holds no failing inter-partition endpoint, or when a
pair that fails in the judge has no setup path in the tool's timing, since
then nothing was measured.
"""

import argparse
import dataclasses
import json
import math
import sys
from pathlib import Path

CORNER = "slow"


class GuardError(Exception):
    pass


def read_json(path, kind):
    try:
        data = json.loads(Path(path).read_text(encoding="utf-8"))
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        raise GuardError(f"{path}: cannot be read ({error})") from None
    if not isinstance(data, dict) or data.get("format") != kind:
        raise GuardError(f"{path}: format: must be {kind}")
    return data


def plain(name):
    return name.replace("\\", "")


def number(value, where):
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise GuardError(f"{where}: slack {value!r} is not a finite number")
    return float(value)


# ------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------

def judge_pairs(judge, path):
    """Worst flat setup slack of each failing pair, and the functional mode."""
    mode = judge.get("functional_mode")
    rows = judge.get("setup_list")
    if not isinstance(mode, str) or not isinstance(rows, list):
        raise GuardError(f"{path}: no functional_mode or setup_list")
    worst = {}
    for row in rows:
        try:
            key = (row["from"], row["to"])
            slack = number(row["slack_ps"], f"{path}: {row['endpoint']}")
        except (KeyError, TypeError):
            raise GuardError(f"{path}: setup_list row cannot be read: {row!r}") from None
        worst[key] = min(slack, worst.get(key, math.inf))
    if not worst:
        raise GuardError(f"{path}: no failing inter-partition setup endpoint in {mode} at "
                         f"{CORNER}, so the guard cannot be measured on this database")
    return mode, worst


def tool_pairs(timing, path, mode):
    if timing.get("mode") != mode or timing.get("corner") != CORNER:
        raise GuardError(f"{path}: timing is {timing.get('mode')}/{timing.get('corner')}, "
                         f"the judge's failing endpoints are {mode}/{CORNER}")
    if not isinstance(timing.get("paths"), list):
        raise GuardError(f"{path}: no paths list")
    slacks = {}
    for item in timing["paths"]:
        try:
            key = (plain(item["from"]), plain(item["to"]))
            setup = item.get("setup_ps")
        except (KeyError, TypeError, AttributeError):
            raise GuardError(f"{path}: path cannot be read: {item!r}") from None
        if setup is not None:
            slacks[key] = number(setup, f"{path}: {key[0]} -> {key[1]}")
    return slacks


def measure(judge_path, timing_path):
    """Rows of (launch, capture, tool, judge, difference) and the guard in ps."""
    mode, flat = judge_pairs(read_json(judge_path, "cuamba-judge/1"), judge_path)
    tool = tool_pairs(read_json(timing_path, "cuamba-timing/1"), timing_path, mode)
    rows = []
    for key in sorted(flat):
        if key not in tool:
            raise GuardError(f"{timing_path}: pair {key[0]} -> {key[1]} fails in the judge "
                             f"but has no setup path in the tool's timing")
        rows.append((*key, tool[key], flat[key], round(tool[key] - flat[key], 3)))
    largest = max(row[4] for row in rows)
    return rows, max(0, math.ceil(round(largest, 3)))


def time_database(config_path, database, spef, work, mode):
    """The tool's own timing of one routed database, judge's mode, slow corner."""
    from cuamba_cts import config as configuration
    from cuamba_cts import openroad
    from cuamba_cts.errors import InputError

    try:
        config = configuration.load(config_path, database=database)
    except InputError as error:
        raise GuardError(str(error)) from None
    modes = [item for item in config.modes if item.name == mode]
    corners = [item for item in config.corners if item.name == CORNER]
    if not modes or not corners:
        raise GuardError(f"{config_path}: no mode {mode} or no corner {CORNER}")
    if not Path(spef).is_file():
        raise GuardError(f"{spef}: SPEF does not exist")
    single = dataclasses.replace(config, modes=modes, corners=corners)
    try:
        openroad.time_all(single, config.design.database, work, spef=spef)
    except openroad.SessionError as error:
        raise GuardError(str(error)) from None
    return Path(work).resolve() / f"timing_{mode}_{CORNER}.json"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("judge", type=Path)
    parser.add_argument("--timing", type=Path)
    parser.add_argument("--config", type=Path)
    parser.add_argument("--database", type=Path)
    parser.add_argument("--spef", type=Path)
    parser.add_argument("--work", type=Path)
    parser.add_argument("--json", type=Path)
    args = parser.parse_args()

    session = (args.config, args.database, args.spef, args.work)
    if (args.timing is None) == (None in session):
        print("setup_guard: give either --timing, or --config, --database, --spef and --work",
              file=sys.stderr)
        return 2
    try:
        timing = args.timing
        if timing is None:
            mode, _ = judge_pairs(read_json(args.judge, "cuamba-judge/1"), args.judge)
            timing = time_database(*session, mode)
        rows, guard = measure(args.judge, timing)
    except GuardError as error:
        print(f"setup_guard: {error}", file=sys.stderr)
        return 2

    print(f"Inter-partition setup slack, worst endpoint per pair, {CORNER} corner (ps)")
    print(f"{'Launch':24} {'Capture':24} {'Tool':>9} {'Judge':>9} {'Tool-judge':>11}")
    for launch, capture, tool, flat, difference in rows:
        print(f"{launch:24} {capture:24} {tool:9.2f} {flat:9.2f} {difference:11.2f}")
    print(f"balance.setup_guard_ps = {guard}")
    if args.json:
        args.json.write_text(json.dumps({
            "timing": str(timing), "judge": str(args.judge), "setup_guard_ps": guard,
            "pairs": [dict(zip(("from", "to", "tool_ps", "judge_ps", "difference_ps"), row))
                      for row in rows]}, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
