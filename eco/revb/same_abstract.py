#!/usr/bin/env python3
# =============================================================================
# same_abstract.py : two slice abstracts equal but for implant layers
# =============================================================================
# Revision B puts SLVT cells into the slice, which adds SLVT implant
# obstructions to its abstract. The top neither routes nor places on those
# layers, so the top's layout stands on either abstract if all else agrees.

import re
import sys

IMPLANT = re.compile(r"^\s*LAYER\s+(SLVT|LVT|SRAMVT)[NP]?\s*;")


def routing_view(path):
    lines = []
    skip = False
    for line in open(path):
        if IMPLANT.match(line):
            skip = True
            continue
        if skip and re.match(r"^\s*RECT\b", line):
            continue
        skip = False
        lines.append(line)
    return lines


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: same_abstract.py REVA.lef REVB.lef")
    first, second = (routing_view(path) for path in sys.argv[1:])
    if first != second:
        for number, (a, b) in enumerate(zip(first, second), 1):
            if a != b:
                sys.exit(f"abstracts differ at line {number} of the routing view: {a.strip()!r} against {b.strip()!r}")
        sys.exit(f"abstracts differ in length: {len(first)} against {len(second)} lines")
    print(f"same_abstract: equal but for implant layers ({len(first)} lines)")


if __name__ == "__main__":
    main()
