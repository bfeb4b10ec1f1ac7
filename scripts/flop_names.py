#!/usr/bin/env python3
# ============================================================================
# flop_names.py  Flip-flops of two synthesized netlists compared by name
# ============================================================================
"""Usage: flop_names.py NETLIST_A NETLIST_B

Lists the flip-flops that one netlist holds and the other does not, by the
RTL register bit that each is named after, and fails when the two sets
differ or a netlist holds no flip-flop.
"""

import re
import sys
from collections import Counter

FLOP = re.compile(r"^\s*(DFF\w+|SDF\w+)\s+(\S+)\s*\(")
SUFFIX = re.compile(r"\$_\w+_$")


def flops(path):
    names = set()
    cells = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = FLOP.match(line)
            if match:
                cell, name = match.groups()
                name = SUFFIX.sub("", name.lstrip("\\"))
                if name in names:
                    sys.exit(f"flop_names: {path}: {name} is named twice")
                names.add(name)
                cells[cell] += 1
    if not names:
        sys.exit(f"flop_names: {path} holds no flip-flop")
    return names, cells


def unit(name):
    return name.split(".")[0] if "." in name else "(top)"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first, second = (flops(path) for path in sys.argv[1:])
    for path, (names, cells) in zip(sys.argv[1:], (first, second)):
        print(f"{path}: {len(names)} flip-flops")
        for cell, count in sorted(cells.items()):
            print(f"  {cell:32s} {count:6d}")
    status = 0
    for label, names in (("only in the first", first[0] - second[0]),
                         ("only in the second", second[0] - first[0])):
        print(f"{label}: {len(names)}")
        units = Counter(unit(name) for name in names)
        for name, count in sorted(units.items()):
            print(f"  {name:32s} {count:6d}")
        for name in sorted(names):
            print(f"    {name}")
        if names:
            status = 1
    print("flop_names:", "same flip-flops" if status == 0 else "the flip-flops differ")
    return status


if __name__ == "__main__":
    sys.exit(main())
