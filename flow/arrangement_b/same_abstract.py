#!/usr/bin/env python3
# ------------------------------------------------------------------
# same_abstract.py  Outline and pins of two partition abstracts
# ------------------------------------------------------------------

import argparse
import re
import sys

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)"


def read_abstract(path):
    """Returns (macro name, size, {pin: sorted [(layer, rect)]})."""
    macro, size, pins = None, None, {}
    pin, layer = None, None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SIZE":
                match = re.fullmatch(rf"SIZE\s+({NUMBER})\s+BY\s+({NUMBER})\s*;", line.strip())
                if not match:
                    raise SystemExit(f"same_abstract: {path} line {number}: unparsed SIZE")
                size = (float(match.group(1)), float(match.group(2)))
            elif words[0] == "PIN":
                pin, layer = words[1], None
                pins.setdefault(pin, [])
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin is not None:
                if layer is None:
                    raise SystemExit(f"same_abstract: {path} line {number}: RECT without a layer")
                if len(words) < 5 or not all(re.fullmatch(NUMBER, value) for value in words[1:5]):
                    raise SystemExit(f"same_abstract: {path} line {number}: unparsed RECT")
                pins[pin].append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                pin = None
    if macro is None or size is None or not pins:
        raise SystemExit(f"same_abstract: {path} has no macro, size or pins")
    return macro, size, {name: sorted(shapes) for name, shapes in pins.items()}


def main():
    parser = argparse.ArgumentParser(description="checks that two abstracts have one outline and the same pins")
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()

    reference = read_abstract(args.reference)
    candidate = read_abstract(args.candidate)
    problems = []
    if reference[0] != candidate[0]:
        problems.append(f"macro {candidate[0]}, not {reference[0]}")
    if reference[1] != candidate[1]:
        problems.append(f"size {candidate[1][0]} x {candidate[1][1]}, not {reference[1][0]} x {reference[1][1]}")
    for name in sorted(set(reference[2]) | set(candidate[2])):
        if name not in candidate[2]:
            problems.append(f"pin {name} missing")
        elif name not in reference[2]:
            problems.append(f"pin {name} added")
        elif reference[2][name] != candidate[2][name]:
            problems.append(f"pin {name} at {candidate[2][name]}, not {reference[2][name]}")

    for problem in problems[:20]:
        print(f"same_abstract: {problem}")
    if problems:
        print(f"same_abstract: {args.candidate} differs from {args.reference} in {len(problems)} items")
        return 1
    print(f"same_abstract: {reference[0]}, {reference[1][0]} x {reference[1][1]} um, "
          f"{len(reference[2])} pins in the same places")
    return 0


if __name__ == "__main__":
    sys.exit(main())
