#!/usr/bin/env python3
# ============================================================================
# congestion_map.py  Global routing overflow summed over 20 um bins
# ============================================================================

import collections
import re
import sys

BIN_UM = 20

text  = open(sys.argv[1]).read()
items = re.findall(r"overflow:(\d+)\n\tbbox = \(([\d.]+), ([\d.]+)\)", text)
if not items and "violation type" in text:
    sys.exit("congestion_map: FAIL, the report could not be read")

bins = collections.Counter()
for overflow, x, y in items:
    bins[(int(float(x) // BIN_UM), int(float(y) // BIN_UM))] += int(overflow)

print(f"{sum(bins.values())} overflow in {len(items)} gcells")
if bins:
    columns = range(max(x for x, y in bins) + 1)
    for row in range(max(y for x, y in bins), -1, -1):
        print(f"{row * BIN_UM:5d} " + " ".join(f"{bins[(column, row)]:5d}" for column in columns))
    print("      " + " ".join(f"{column * BIN_UM:5d}" for column in columns))
