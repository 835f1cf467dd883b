#!/usr/bin/env python3
"""Write a copy of a SPEF without the parasitics of one net that has a load.

Bad input for the flat timing check: the net's driver must then count as
unannotated. Usage: spef_drop_net.py IN.spef OUT.spef
"""
import sys


def main(source, target):
    with open(source) as text:
        lines = text.read().split("\n")
    start = None
    dropped = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            start = index
        elif start is not None and line.startswith("*END"):
            block = lines[start:index + 1]
            # A load is an instance pin of direction I in the net's *CONN list
            if any(entry.startswith("*I ") and entry.split()[2] == "I" for entry in block):
                dropped = (start, index + 1, block[0].split()[1])
                break
            start = None
    if dropped is None:
        sys.exit(f"spef_drop_net: no net with a load in {source}")
    first, last, name = dropped
    with open(target, "w") as text:
        text.write("\n".join(lines[:first] + lines[last:]))
    print(f"spef_drop_net: dropped the parasitics of net {name}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
