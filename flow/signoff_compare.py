#!/usr/bin/env python3
# ------------------------------------------------------------------
# signoff_compare.py  Sign-off of the baseline and cuamba tops compared
# ------------------------------------------------------------------
"""Reads TOP_DIR/signoff_RUN_CHECK/report.json for both tops and prints a
table of verdicts and counts, then what fails in the cuamba top alone.

Exit status 2: a report is missing or unreadable, or a check did not run.
Exit status 1: a check failed or judged nothing on either top, or the
cuamba top has a violation that the baseline has not. Otherwise 0.
"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

CHECKS = ("placement", "routing", "antenna", "drc", "electrical", "equiv")
RUNS = ("baseline", "cuamba")
TRUNK_PREFIX = "cuamba_"
VERDICTS = ("pass", "fail", "open", "n/a")
LIMIT_REPORTS = {"slew": "max_slew", "capacitance": "max_capacitance", "fanout": "max_fanout"}


class Unjudged(Exception):
    """A report that cannot be read, or a check that did not run."""


# ------------------------------------------------------------------
# Reading one report
# ------------------------------------------------------------------

def load(folder, check):
    path = folder / "report.json"
    if not path.is_file():
        raise Unjudged(f"{path}: report missing")
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise Unjudged(f"{path}: not parsed ({error})") from None
    if not isinstance(report, dict) or not isinstance(report.get("checks"), dict):
        raise Unjudged(f"{path}: not parsed (no checks table)")
    result = report["checks"].get(check)
    if check in report.get("not_run", []) or not isinstance(result, dict):
        raise Unjudged(f"{path}: {check} did not run")
    status = result.get("status")
    if status == "error":
        reasons = [item.get("text", "") for item in result.get("items", []) if item.get("status") == "error"]
        raise Unjudged(f"{path}: {check} could not run ({'; '.join(reasons) or 'no reason given'})")
    if status not in VERDICTS:
        raise Unjudged(f"{path}: {check} has the status {status!r}")
    return result


def failing(result):
    return {item["name"]: item["text"] for item in result.get("items", []) if item.get("status") != "pass"}


def figure(result, name):
    value = result.get("figures", {}).get(name, {})
    return value.get("value") if isinstance(value, dict) else None


def item_text(result, name, folder):
    for item in result.get("items", []):
        if item.get("name") == name:
            return item.get("text", "")
    raise Unjudged(f"{folder}/report.json: no item {name}")


def count_in(text, pattern, folder, name):
    match = re.search(pattern, text)
    if not match:
        raise Unjudged(f"{folder}/report.json: item {name} not parsed: {text!r}")
    return int(match.group(1))


# ------------------------------------------------------------------
# Netlist of the judged top
# ------------------------------------------------------------------

def pin_nets(folder):
    """Pin path to net name, from the netlist that the check exported."""
    path = folder / "layout" / "final.v"
    if not path.is_file():
        raise Unjudged(f"{path}: netlist missing")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    name = r"(\\\S+\s|[A-Za-z_][\w$]*)"
    nets = {}
    for instance, body in re.findall(rf"^\s*[A-Za-z_][\w$]*\s+{name}\s*\((.*?)\)\s*;", text, flags=re.M | re.S):
        for pin, net in re.findall(rf"\.\s*([A-Za-z_][\w$]*)\s*\(\s*{name}?\s*\)", body):
            nets[f"{instance.strip().lstrip(chr(92))}/{pin}"] = net.strip().lstrip("\\")
    if not nets:
        raise Unjudged(f"{path}: no instance parsed")
    return nets


def place_of(pin, nets):
    instance = pin.rsplit("/", 1)[0]
    if any(part.startswith(TRUNK_PREFIX) for part in instance.split("/")):
        return "trunk cell"
    if nets.get(pin, "").startswith(TRUNK_PREFIX):
        return "trunk net"
    return "elsewhere"


# ------------------------------------------------------------------
# Findings of each check
# ------------------------------------------------------------------

def electrical(result, folder):
    """Counts by item, and each pin over its limit with its value."""
    over, counts = {}, {}
    for item in result.get("items", []):
        kind, *where = item["name"].split("/")
        if kind not in LIMIT_REPORTS:
            continue
        number = count_in(item.get("text", ""), r"^(\d+) pins over", folder, item["name"])
        counts[item["name"]] = number
        if not number:
            continue
        report = folder / "timing" / where[0] / where[1] / f"{LIMIT_REPORTS[kind]}.rpt"
        if not report.is_file():
            raise Unjudged(f"{report}: missing, though {item['name']} has {number} pins over")
        pins = {}
        for line in report.read_text().splitlines():
            if line.rstrip().endswith("(VIOLATED)"):
                fields = line.split()
                if len(fields) != 5:
                    raise Unjudged(f"{report}: line not parsed: {line!r}")
                pins[fields[0]] = float(fields[2])
        if len(pins) != number:
            raise Unjudged(f"{report}: {len(pins)} pins violated, the report's item says {number}")
        over.update({(item["name"], pin): value for pin, value in pins.items()})
    if not counts:
        raise Unjudged(f"{folder}/report.json: electrical has no slew or capacitance item")
    return counts, over


def drc_markers(result, folder):
    path = folder / "drc" / "violations.txt"
    if not path.is_file():
        raise Unjudged(f"{path}: missing")
    markers = collections.Counter()
    for line in path.read_text().splitlines():
        rule, *box = line.split()
        try:
            if len(box) != 4:
                raise ValueError
            markers[(rule, *map(float, box))] += 1
        except ValueError:
            raise Unjudged(f"{path}: line not parsed: {line!r}") from None
    judged, stock = figure(result, "drc_violations"), figure(result, "drc_stock_markers")
    if judged is None or stock is None or judged + stock != sum(markers.values()):
        raise Unjudged(f"{path}: {sum(markers.values())} markers, the report gives {judged} judged and {stock} stock")
    return markers


def trunk_wires(folder):
    """Boxes of the trunk nets' routed segments, from the DEF that the check exported."""
    path = folder / "layout" / "final.def"
    if not path.is_file():
        raise Unjudged(f"{path}: missing")
    text = path.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    boxes = []
    for block in text[text.index("\nNETS "):].split(";\n"):
        name = re.match(r"\s*- (\S+)", block)
        if not name or not name.group(1).startswith(TRUNK_PREFIX):
            continue
        for segment in re.split(r"\+ ROUTED|\bNEW\b", block)[1:]:
            last = None
            for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", segment):
                point = (int(last[0] if x == "*" else x), int(last[1] if y == "*" else y))
                start = last or point
                boxes.append((min(start[0], point[0]) / units, min(start[1], point[1]) / units,
                              max(start[0], point[0]) / units, max(start[1], point[1]) / units))
                last = point
    if not boxes:
        raise Unjudged(f"{path}: no routed {TRUNK_PREFIX}* net")
    return boxes


def at_trunk(marker, boxes, reach=0.1):
    _, left, bottom, right, top = marker
    return any(box[0] - reach <= right and left <= box[2] + reach and box[1] - reach <= top and bottom <= box[3] + reach
               for box in boxes)


def summary(check, result, folder):
    """The counts column, and the violations that a comparison matches by key."""
    status, notes = result["status"], result.get("notes", [])
    if status == "n/a":
        return "judged nothing: " + "; ".join(notes), {}
    found = failing(result)
    if check == "placement":
        return f"{figure(result, 'placed_cells')} cells, {figure(result, 'cell_area_um2'):.1f} um2", found
    if check == "routing":
        opens = count_in(item_text(result, "opens", folder), r"^(\d+) of \d+ signal nets open", folder, "opens")
        shorts = count_in(item_text(result, "shorts", folder), r"^(\d+) shorts", folder, "shorts")
        rules = figure(result, "router_violations")
        return f"{rules} rule, {opens} open, {shorts} short; {figure(result, 'wire_length_um'):.0f} um", found
    if check == "drc":
        markers = drc_markers(result, folder)
        rules = collections.Counter()
        for marker, number in markers.items():
            rules[marker[0]] += number
        windows = next((note for note in notes if "windows" in note), "every window of the die")
        stock = ", ".join(f"{rule} {number}" for rule, number in sorted(rules.items()))
        text = f"{figure(result, 'drc_violations')} judged, {figure(result, 'drc_stock_markers')} stock ({stock}); {windows}"
        sampled = any("windows" in note for note in notes)
        return text, found | {("markers", sampled): markers}
    if check == "electrical":
        counts, over = electrical(result, folder)
        text = ", ".join(f"{name} {number}" for name, number in counts.items() if number) or "0 pins over"
        return text, {name: text for name, text in found.items() if "/" not in name} | over
    passed = sum(item.get("status") == "pass" for item in result.get("items", []))
    return f"{passed} of {len(result.get('items', []))} items", found


# ------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------

def drc_new(before, after, folder):
    """Judged rules that fail only after, and markers that only after has."""
    named = sorted(key for key in after if isinstance(key, str) and key not in before)
    lines = [f"drc {key}: {after[key]}" for key in named]
    (sampled_before, old), = ((key[1], value) for key, value in before.items() if isinstance(key, tuple))
    (sampled_after, markers), = ((key[1], value) for key, value in after.items() if isinstance(key, tuple))
    rules = sorted({marker[0] for marker in markers} | {marker[0] for marker in old})
    if sampled_before or sampled_after:
        for rule in rules:
            counts = [sum(number for marker, number in each.items() if marker[0] == rule) for each in (old, markers)]
            if counts[1] > counts[0]:
                lines.append(f"drc {rule}: {counts[0]} to {counts[1]} markers (sampled windows, not matched one by one)")
        return lines
    boxes = trunk_wires(folder)
    for rule in rules:
        added = [marker for marker in (markers - old).elements() if marker[0] == rule]
        gone = sum(number for marker, number in (old - markers).items() if marker[0] == rule)
        if added:
            trunk = sum(at_trunk(marker, boxes) for marker in added)
            lines.append(f"drc {rule}: {len(added)} markers only here, {trunk} of them within 0.1 um of a trunk wire; "
                         f"{gone} only in the other top")
    return lines


def compare(top_dir, runs, checks, drc_folder="signoff_{run}_drc"):
    rows, problems, new, unmet = [], [], [], []
    for check in checks:
        findings = {}
        for run in runs:
            folder = top_dir / (drc_folder.format(run=run) if check == "drc" else f"signoff_{run}_{check}")
            try:
                result = load(folder, check)
                counts, violations = summary(check, result, folder)
            except Unjudged as error:
                problems.append(str(error))
                rows.append((check, run, "not run", str(error)))
                continue
            findings[run] = (violations, folder)
            rows.append((check, run, result["status"], counts))
            if result["status"] != "pass":
                unmet.append(f"{check} on {run}: {result['status']}")
        if len(findings) < 2:
            continue
        (before, _), (after, folder) = findings[runs[0]], findings[runs[1]]
        if check == "drc":
            try:
                new += drc_new(before, after, folder)
            except Unjudged as error:
                problems.append(str(error))
            continue
        try:
            nets = pin_nets(folder) if any(isinstance(key, tuple) for key in set(after) - set(before)) else {}
        except Unjudged as error:
            problems.append(str(error))
            continue
        for key in sorted(set(after) - set(before), key=str):
            if isinstance(key, tuple):
                new.append(f"electrical {key[0]}: {key[1]} {after[key]:.4f} ns ({place_of(key[1], nets)})")
            else:
                new.append(f"{check} {key}: {after[key]}")
    return rows, problems, new, unmet


def table(rows, problems, new, runs):
    width = max(len(check) for check, *_ in rows)
    lines = [f"{'Check':<{width}}  {'Top':<9}  {'Verdict':<8}  Counts", "-" * 78]
    lines += [f"{check:<{width}}  {run:<9}  {status:<8}  {counts}" for check, run, status, counts in rows]
    lines += ["", f"New in {runs[1]} against {runs[0]}:"] + [f"  {line}" for line in new or ["none"]]
    if problems:
        lines += ["", "Not judged:"] + [f"  {line}" for line in problems]
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("top_dir", type=Path, help="build/top/VARIANT")
    parser.add_argument("--runs", nargs=2, default=list(RUNS), metavar=("BEFORE", "AFTER"))
    parser.add_argument("--checks", default=",".join(CHECKS), help="comma-separated")
    parser.add_argument("--drc-folder", default="signoff_{run}_drc", help="folder name of the drc runs, {run} for the top")
    parser.add_argument("--out", type=Path, help="also write the table here")
    args = parser.parse_args(argv)

    checks = [check for check in args.checks.split(",") if check]
    rows, problems, new, unmet = compare(args.top_dir, args.runs, checks, args.drc_folder)
    text = table(rows, problems, new, args.runs)
    sys.stdout.write(text)
    if args.out:
        args.out.write_text(text)
    if problems:
        return 2
    return 1 if unmet or new else 0


if __name__ == "__main__":
    sys.exit(main())
