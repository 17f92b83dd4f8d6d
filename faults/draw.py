#!/usr/bin/env python3
# ------------------------------------------------------------------
# draw.py  Draw planted faults into the fault table
# ------------------------------------------------------------------
"""Draw new rows for faults/table.csv.

Each group of faults/targets.toml names files, a check command and a count.
A draw picks a file and a line at random (fixed seed per row id) among the
lines where one of the group's operators applies, and appends one row. Rows
already in the table are never changed by a draw. A row of status given is
written by hand, with its operator, line and check, and is planted as a
drawn one is.
"""
import argparse
import csv
import glob
import random
import sys
import tomllib
from pathlib import Path

from operators import OPERATORS, applicable, skip_line

ROOT = Path(__file__).resolve().parent.parent
TABLE = ROOT / "faults" / "table.csv"
FIELDS = ["id", "group", "file", "line", "operator", "original", "mutated", "check", "status"]


def read_table():
    if not TABLE.exists():
        return []
    with TABLE.open(newline="") as handle:
        return list(csv.DictReader(handle))


def candidates(files, operators):
    found = []
    for path in files:
        lines = (ROOT / path).read_text().splitlines()
        for number, text in enumerate(lines, start=1):
            if skip_line(path, text):
                continue
            for name in operators:
                if applicable(name, path, text):
                    found.append((path, number, name, text))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--group", required=True)
    parser.add_argument("--count", type=int, default=1)
    args = parser.parse_args()

    targets = tomllib.loads((ROOT / "faults" / "targets.toml").read_text())
    group = targets["group"][args.group]
    files = sorted({str(Path(p).relative_to(ROOT))
                    for pattern in group["files"]
                    for p in glob.glob(str(ROOT / pattern), recursive=True)})
    if not files:
        sys.exit(f"group {args.group}: no file matches {group['files']}")
    for name in group["operators"]:
        if name not in OPERATORS:
            sys.exit(f"group {args.group}: unknown operator {name}")

    rows = read_table()
    taken = {(row["file"], row["original"], row["operator"]) for row in rows}
    pool = [c for c in candidates(files, group["operators"])
            if (c[0], c[3].strip(), c[2]) not in taken]
    if len(pool) < args.count:
        sys.exit(f"group {args.group}: only {len(pool)} candidate lines left")

    next_id = max((int(row["id"]) for row in rows), default=0) + 1
    for offset in range(args.count):
        generator = random.Random(f"cuamba-fault-{next_id + offset}")
        path, number, name, text = pool.pop(generator.randrange(len(pool)))
        rows.append({
            "id": str(next_id + offset), "group": args.group, "file": path,
            "line": str(number), "operator": name, "original": text.strip(),
            "mutated": OPERATORS[name](text).strip(), "check": group["check"],
            "status": "drawn",
        })

    with TABLE.open("w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=FIELDS)
        writer.writeheader()
        writer.writerows(rows)


if __name__ == "__main__":
    main()
