#!/usr/bin/env python3
# ============================================================================
# path_compare.py  Stage delays of the same paths on two parasitic sources
# ============================================================================

"""Sets two reports of scripts/path_compare.tcl side by side, path by path.

Usage: path_compare.py ESTIMATED.json EXTRACTED.json

For each path it prints the slack and the clock arrivals on both sources,
the sum of the cell and wire increments on the data path, and the stages
whose increment differs most. It fails when a report is missing, empty or
holds a different set of paths.
"""

import json
import sys

ROWS = 5


def read_checks(path):
    decoder = json.JSONDecoder()
    with open(path) as handle:
        text = handle.read()
    checks = []
    position = 0
    while True:
        while position < len(text) and text[position].isspace():
            position += 1
        if position == len(text):
            break
        report, position = decoder.raw_decode(text, position)
        if len(report.get("checks", [])) != 1:
            sys.exit(f"{path}: a report holds {len(report.get('checks', []))} paths, not 1")
        checks.append(report["checks"][0])
    if not checks:
        sys.exit(f"{path}: no path")
    return checks


def stages(check):
    """Increments along the data path, each marked as a cell or a wire arc."""
    points = check["source_path"]
    result = []
    for previous, point in zip(points, points[1:]):
        kind = "cell" if previous["instance"] == point["instance"] else "wire"
        result.append({
            "pin": point["pin"],
            "kind": kind,
            "delay": (point["arrival"] - previous["arrival"]) * 1e12,
            "cap": point.get("capacitance", 0.0) * 1e15,
            "slew": point["slew"] * 1e12,
        })
    return result


def clock_arrival(points):
    return points[-1]["arrival"] * 1e12 if points else 0.0


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    estimated = read_checks(sys.argv[1])
    extracted = read_checks(sys.argv[2])
    if len(estimated) != len(extracted):
        sys.exit(f"{len(estimated)} paths against {len(extracted)}")

    total = {"cell": 0.0, "wire": 0.0, "launch": 0.0, "capture": 0.0}
    for index, (before, after) in enumerate(zip(estimated, extracted), 1):
        if before["endpoint"] != after["endpoint"]:
            sys.exit(f"path {index}: endpoints {before['endpoint']} and {after['endpoint']}")
        first = stages(before)
        second = stages(after)
        if [stage["pin"] for stage in first] != [stage["pin"] for stage in second]:
            sys.exit(f"path {index}: the two reports take different pins")

        sums = {}
        for kind in ("cell", "wire"):
            sums[kind] = (sum(s["delay"] for s in first if s["kind"] == kind),
                          sum(s["delay"] for s in second if s["kind"] == kind))
        launch = (clock_arrival(before.get("source_clock_path", [])),
                  clock_arrival(after.get("source_clock_path", [])))
        capture = (clock_arrival(before.get("target_clock_path", [])),
                   clock_arrival(after.get("target_clock_path", [])))
        total["cell"] += sums["cell"][1] - sums["cell"][0]
        total["wire"] += sums["wire"][1] - sums["wire"][0]
        total["launch"] += launch[1] - launch[0]
        total["capture"] += capture[1] - capture[0]

        print(f"path {index}: {before['startpoint']} -> {before['endpoint']}")
        print(f"  slack {before['slack'] * 1e12:8.1f} -> {after['slack'] * 1e12:8.1f} ps")
        print(f"  launch clock {launch[0]:7.1f} -> {launch[1]:7.1f}, capture clock {capture[0]:7.1f} -> {capture[1]:7.1f} ps")
        for kind in ("cell", "wire"):
            print(f"  {kind} arcs {sums[kind][0]:7.1f} -> {sums[kind][1]:7.1f} ps")
        changes = sorted(zip(first, second), key=lambda pair: pair[0]["delay"] - pair[1]["delay"])
        for old, new in changes[:ROWS]:
            print(f"    {new['kind']:4s} {new['pin']:60s} {old['delay']:6.1f} -> {new['delay']:6.1f} ps,"
                  f" slew {old['slew']:5.1f} -> {new['slew']:5.1f} ps, cap {old['cap']:5.1f} -> {new['cap']:5.1f} fF")

    count = len(estimated)
    print(f"mean over {count} paths (extracted minus estimated): cell arcs {total['cell'] / count:+.1f} ps,"
          f" wire arcs {total['wire'] / count:+.1f} ps, launch clock {total['launch'] / count:+.1f} ps,"
          f" capture clock {total['capture'] / count:+.1f} ps")


if __name__ == "__main__":
    main()
