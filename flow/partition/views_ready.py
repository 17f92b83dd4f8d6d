#!/usr/bin/env python3
# ------------------------------------------------------------------
# views_ready.py  Marks a variant's partition views as complete
# ------------------------------------------------------------------

import argparse
import json
import math
import os
import sys

KINDS = ("hdr_parser", "pkt_buffer", "out_sched")
CORNERS = ("slow", "fast", "typical")


def view_files(kind):
    names = [f"{kind}.lef", f"{kind}.latency.json", f"{kind}.v"]
    names += [f"{kind}_{corner}.{ext}" for corner in CORNERS for ext in ("lib", "spef")]
    return names


def check(folder, kinds, accept_open=None):
    """Returns (lines of the file, problems). accept_open maps a kind to
    its listed slow-corner setup miss in ps. Such a kind may miss the
    period by no more than that, read to the 0.1 ps that the figures are
    listed in, and must close hold at both corners and setup at the fast
    one. It is marked open in the file."""
    accept_open = accept_open or {}
    problems, lines, periods = [], [], {}
    for kind in kinds:
        path = os.path.join(folder, kind, "record.json")
        if not os.path.isfile(path):
            problems.append(f"{path}: no run record")
            continue
        try:
            with open(path) as handle:
                record = json.load(handle)
            record["period_ps"], record["corners"]["slow"], record["corners"]["fast"], record["cells"]
        except (OSError, ValueError, KeyError, TypeError) as error:
            problems.append(f"{path}: unreadable run record ({error})")
            continue
        for name in view_files(kind):
            view = os.path.join(folder, kind, "views", name)
            if not os.path.isfile(view) or os.path.getsize(view) == 0:
                problems.append(f"{view}: missing or empty")
        periods[path] = float(record["period_ps"])
        slow, fast = record["corners"]["slow"], record["corners"]["fast"]
        figures = (f"setup {slow['setup_ps']:+.1f}/{fast['setup_ps']:+.1f} ps, "
                   f"hold {slow['hold_ps']:+.1f}/{fast['hold_ps']:+.1f} ps")
        if kind in accept_open:
            listed = accept_open[kind]
            misses = [name for name, slack, floor in (
                ("slow setup", round(slow["setup_ps"], 1), listed), ("fast setup", fast["setup_ps"], 0.0),
                ("slow hold", slow["hold_ps"], 0.0), ("fast hold", fast["hold_ps"], 0.0)) if slack < floor]
            if misses:
                problems.append(f"{path}: {kind} misses more than its listed {listed:+.1f} ps slow setup "
                                f"allows ({', '.join(misses)}; {figures})")
        elif not record.get("closed"):
            problems.append(f"{path}: {kind} did not close at {record['period_ps']:g} ps ({figures})")
        lines.append(f"{kind}: PERIOD_PS={record['period_ps']:g}, setup {slow['setup_ps']:+.1f}/"
                     f"{fast['setup_ps']:+.1f} ps, hold {slow['hold_ps']:+.1f}/{fast['hold_ps']:+.1f} ps "
                     f"(slow/fast), {record['cells']} cells, "
                     f"{'closed' if record.get('closed') else 'open'}")
    if len(set(periods.values())) > 1:
        for path, period in periods.items():
            problems.append(f"{path}: hardened at {period:g} ps, the kinds' periods differ "
                            f"({', '.join(f'{value:g}' for value in sorted(set(periods.values())))} ps)")
    return lines, problems


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="build/partition/VARIANT")
    parser.add_argument("--kinds", nargs="+", default=list(KINDS))
    parser.add_argument("--accept-open", nargs="*", default=[], metavar="KIND=PS",
                        help="kinds whose slow setup miss is a listed known issue, with its figure "
                             "in ps (hdr_parser=-4.7)")
    args = parser.parse_args(argv)
    marker = os.path.join(args.folder, "VIEWS_READY")
    if os.path.exists(marker):
        os.remove(marker)
    accept_open = {}
    for item in args.accept_open:
        kind, _, figure = item.partition("=")
        try:
            listed = float(figure)
        except ValueError:
            parser.error(f"--accept-open {item}: give KIND=PS, the listed slow setup miss in ps")
        if kind not in KINDS or not math.isfinite(listed) or listed > 0:
            parser.error(f"--accept-open {item}: the kind must be one of {', '.join(KINDS)} "
                         "and the figure a miss (0 or less)")
        accept_open[kind] = listed
    lines, problems = check(args.folder, args.kinds, accept_open)
    if problems:
        for problem in problems:
            print(f"views_ready: {problem}", file=sys.stderr)
        return 1
    variant = os.path.basename(os.path.normpath(args.folder))
    with open(marker, "w") as handle:
        handle.write(f"Partition views, variant {variant}, written by make -f flow/partition/Makefile "
                     "(targets views and record); this file by flow/partition/views_ready.py.\n")
        handle.write("\n".join(lines) + "\n")
    print(f"views_ready: wrote {marker}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
