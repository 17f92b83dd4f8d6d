#!/usr/bin/env python3
# ------------------------------------------------------------------
# cuamba_offsets.py  Leaf offsets before and after the flow's routing
# ------------------------------------------------------------------
"""Compares each partition leaf's offset, taken against one reference leaf,
in the tool's place stage, in its final stage on the routed and extracted
database, and in the judge's reading of the same final database.

    python3 flow/top/cuamba_offsets.py TOOL_OUT JUDGE_JSON [--reference NAME] [--json FILE]

The place stage is read from the text report, whose place rows stand above
the final ones, and the final stage from report.json. Exit status 2 when
an input cannot be read or a leaf is missing from one of them, since then
nothing was compared.
"""

import argparse
import json
import math
import re
import sys
from pathlib import Path

MODES = ("func", "test")
CORNERS = ("slow", "fast")
STAGE = re.compile(r"cuamba-cts report, stage (\w+)$")
SECTION = re.compile(r"mode (\S+)\s+corner (\S+)\s+target ")


class OffsetError(Exception):
    pass


def read_json(path, kind):
    try:
        data = json.loads(Path(path).read_text(encoding="utf-8"))
    except (OSError, UnicodeDecodeError, json.JSONDecodeError) as error:
        raise OffsetError(f"{path}: cannot be read ({error})") from None
    if not isinstance(data, dict) or data.get("format") != kind:
        raise OffsetError(f"{path}: format: must be {kind}")
    return data


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------
# Text report
# ------------------------------------------------------------------

def text_stages(path):
    """Leaf arrival per stage, mode, corner and instance, from report.txt."""
    try:
        lines = Path(path).read_text(encoding="utf-8").splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise OffsetError(f"{path}: cannot be read ({error})") from None
    stages = {}
    stage = section = None
    for number, line in enumerate(lines, 1):
        match = STAGE.match(line)
        if match:
            stage, section = match.group(1), None
            if stage in stages:
                raise OffsetError(f"{path}:{number}: a second {stage} stage")
            stages[stage] = {}
            continue
        match = SECTION.match(line)
        if match and stage:
            if match.groups() in stages[stage]:
                raise OffsetError(f"{path}:{number}: {stage} {'/'.join(match.groups())} again")
            section = stages[stage][match.groups()] = {}
            continue
        if section is None or not line.strip() or line.startswith(("instance", "---")):
            if not line.strip():
                section = None
            continue
        fields = line.split()
        try:
            name, arrival = plain(fields[0]), float(fields[6])
        except (IndexError, ValueError):
            raise OffsetError(f"{path}:{number}: row cannot be read: {line.strip()!r}") from None
        if name in section or not math.isfinite(arrival):
            raise OffsetError(f"{path}:{number}: row repeated or not finite: {line.strip()!r}")
        section[name] = arrival
    for name in ("place", "final"):
        if name not in stages:
            raise OffsetError(f"{path}: no {name} stage")
    return stages


# ------------------------------------------------------------------
# Offsets
# ------------------------------------------------------------------

def offsets(out, judge_path, reference):
    stages = text_stages(out / "report.txt")
    report = read_json(out / "report.json", "cuamba-report/1")
    if report.get("stage") != "final":
        raise OffsetError(f"{out / 'report.json'}: stage {report.get('stage')!r}, expected final")
    judged = read_json(judge_path, "cuamba-judge/1").get("leaf_arrival")
    if not isinstance(judged, dict):
        raise OffsetError(f"{judge_path}: no leaf_arrival")
    final = {(mode["name"], corner["name"]): {plain(leaf["instance"]): leaf["leaf_arrival_ps"]
                                              for leaf in corner["leaves"]}
             for mode in report["modes"] for corner in mode["corners"]}

    rows = []
    for mode in MODES:
        for corner in CORNERS:
            try:
                judge = {name: float(leaf["arrival_ps"]) for name, leaf in judged[mode][corner].items()}
                place = stages["place"][(mode, corner)]
                routed = final[(mode, corner)]
            except KeyError:
                raise OffsetError(f"{mode}/{corner}: missing from the report or the judge") from None
            if not judge or not all(math.isfinite(value) for value in judge.values()):
                raise OffsetError(f"{mode}/{corner}: the judge holds no leaf, or an arrival that is not finite")
            for label, table in (("place", place), ("final", routed), ("judge", judge)):
                missing = [name for name in [reference, *sorted(judge)] if name not in table]
                if missing:
                    raise OffsetError(f"{mode}/{corner}: {missing[0]} is not in the {label} stage")
            for name in sorted(judge):
                row = {"mode": mode, "corner": corner, "leaf": name,
                       "place_ps": place[name] - place[reference],
                       "final_ps": routed[name] - routed[reference],
                       "judge_ps": judge[name] - judge[reference]}
                rows.append({key: round(value, 3) if isinstance(value, float) else value
                             for key, value in row.items()})
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("out", type=Path)
    parser.add_argument("judge", type=Path)
    parser.add_argument("--reference", default="g_buffer[1].u_buffer")
    parser.add_argument("--json", type=Path)
    args = parser.parse_args()

    try:
        rows = offsets(args.out, args.judge, args.reference)
    except (OffsetError, KeyError, TypeError, ValueError) as error:
        print(f"offsets: {error}", file=sys.stderr)
        return 2

    print(f"Offsets against {args.reference} (ps)")
    print(f"{'Mode':5} {'Corner':6} {'Leaf':24} {'Place':>8} {'Final':>8} {'Judge':>8} "
          f"{'Final-place':>12} {'Judge-final':>12}")
    for row in rows:
        print(f"{row['mode']:5} {row['corner']:6} {row['leaf']:24} {row['place_ps']:8.1f} "
              f"{row['final_ps']:8.1f} {row['judge_ps']:8.1f} "
              f"{row['final_ps'] - row['place_ps']:12.1f} {row['judge_ps'] - row['final_ps']:12.1f}")
    moved = max(rows, key=lambda row: abs(row["final_ps"] - row["place_ps"]))
    apart = max(rows, key=lambda row: abs(row["judge_ps"] - row["final_ps"]))
    print(f"largest move by routing: {moved['final_ps'] - moved['place_ps']:.1f} ps "
          f"({moved['leaf']}, {moved['mode']} {moved['corner']})")
    print(f"largest judge-final difference: {apart['judge_ps'] - apart['final_ps']:.1f} ps "
          f"({apart['leaf']}, {apart['mode']} {apart['corner']})")
    if args.json:
        args.json.write_text(json.dumps({"reference": args.reference, "rows": rows}, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
