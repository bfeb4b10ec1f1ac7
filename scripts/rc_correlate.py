#!/usr/bin/env python3
# ============================================================================
# rc_correlate.py  Per-layer wire capacitance and resistance from extraction
# ============================================================================

"""Fits per-layer wire values to the table of scripts/rc_correlate.tcl.

Usage: rc_correlate.py TABLE.csv [MIN_LENGTH_UM]

For the nets whose global route is at least MIN_LENGTH_UM long (default
10), it fits the wire capacitance of each routing layer (fF per um of
global route) by least squares, once to the flow's estimate and once to
the extracted wires. The first fit gives back the values that the estimate
uses, which checks the table; the second gives the values that would make
the estimate match the extraction on average. Resistance is fitted in the
same way on the two-pin nets alone, where the network's summed resistance
is the path's; the estimate from global routes may give no resistance to
sum, and its ratio is then not given. It prints both sets, the spread of the error per net before
and after, and the set_layer_rc lines of the fitted values.

It fails on a missing or empty table, a row it cannot read, too few nets
for a layer, or a fit of the estimate that does not give back its own
values to within 2%.
"""

import csv
import sys

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
MIN_NETS = 50


def read_table(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle))
    if not rows:
        sys.exit(f"{path}: no rows")
    for column in ["net", "est_res", "est_cap", "ext_res", "ext_cap", "pins"] + LAYERS:
        if column not in rows[0]:
            sys.exit(f"{path}: no column {column}")
    table = []
    for row in rows:
        try:
            table.append({
                "net": row["net"],
                "pins": int(row["pins"]),
                "est_res": float(row["est_res"]),
                "est_cap": float(row["est_cap"]),
                "ext_res": float(row["ext_res"]),
                "ext_cap": float(row["ext_cap"]),
                "length": np.array([float(row[layer]) for layer in LAYERS]),
            })
        except ValueError as error:
            sys.exit(f"{path}: row {row.get('net')}: {error}")
    return table


def fit(lengths, values, what):
    counts = (lengths > 0).sum(axis=0)
    for layer, count in zip(LAYERS, counts):
        if count < MIN_NETS:
            sys.exit(f"{what}: only {count} nets use {layer}")
    solution, *_ = np.linalg.lstsq(lengths, values, rcond=None)
    return solution


def spread(predicted, actual):
    error = 100.0 * (predicted - actual) / actual
    return np.percentile(error, [10, 50, 90])


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    table = read_table(sys.argv[1])
    min_length = float(sys.argv[2]) if len(sys.argv) == 3 else 10.0
    nets = [row for row in table if row["length"].sum() >= min_length and row["ext_cap"] > 0]
    print(f"{len(nets)} of {len(table)} nets with at least {min_length:g} um of global route")
    if len(nets) < MIN_NETS:
        sys.exit(f"too few nets to fit ({len(nets)}, at least {MIN_NETS})")
    lengths = np.array([row["length"] for row in nets])
    est_cap = np.array([row["est_cap"] for row in nets])
    ext_cap = np.array([row["ext_cap"] for row in nets])

    cap_est = fit(lengths, est_cap, "capacitance of the estimate")
    cap_ext = fit(lengths, ext_cap, "capacitance of the extraction")

    two_pin = [row for row in nets if row["pins"] == 2 and row["ext_res"] > 0]
    print(f"{len(two_pin)} of them have two pins (resistance fit)")
    lengths2 = np.array([row["length"] for row in two_pin])
    res_est = fit(lengths2, np.array([row["est_res"] for row in two_pin]), "resistance of the estimate")
    res_ext = fit(lengths2, np.array([row["ext_res"] for row in two_pin]), "resistance of the extraction")

    print("layer  cap estimate  cap extracted  ratio   res estimate  res extracted  ratio")
    print("       (fF/um)       (fF/um)                (ohm/um)      (ohm/um)")
    # The estimate's networks from global routes can carry no resistance
    # that sum_parasitic_network_resist sees; the ratio is then not given
    for index, layer in enumerate(LAYERS):
        ratio = f"{res_ext[index] / res_est[index]:5.3f}" if res_est[index] > 0 else "  n/a"
        print(f"{layer:5}  {cap_est[index]:12.4f}  {cap_ext[index]:13.4f}  {cap_ext[index] / cap_est[index]:5.3f}"
              f"   {res_est[index]:12.2f}  {res_ext[index]:13.2f}  {ratio}")

    total_est = est_cap.sum()
    total_ext = ext_cap.sum()
    print(f"wire capacitance of these nets: estimate {total_est / 1000:.1f} pF, extracted {total_ext / 1000:.1f} pF "
          f"({100.0 * (total_ext / total_est - 1):+.1f}%)")
    low, mid, high = spread(est_cap, ext_cap)
    print(f"estimate against extraction per net, 10/50/90th percentile: {low:+.1f}% {mid:+.1f}% {high:+.1f}%")
    low, mid, high = spread(lengths @ cap_ext, ext_cap)
    print(f"fitted values against extraction per net, 10/50/90th percentile: {low:+.1f}% {mid:+.1f}% {high:+.1f}%")

    # The fit to the estimate must give back the estimate's own values,
    # else the table's lengths and values do not belong together
    residual = np.abs(lengths @ cap_est - est_cap).sum() / est_cap.sum()
    if residual > 0.02:
        sys.exit(f"the fit to the estimate leaves {100 * residual:.1f}% of its capacitance unexplained")

    print("set_layer_rc lines (resistance in kohm/um, capacitance in fF/um, as the platform's):")
    for index, layer in enumerate(LAYERS):
        print(f"set_layer_rc -layer {layer} -resistance {res_ext[index] / 1000:.5E} -capacitance {cap_ext[index]:.5E}")


if __name__ == "__main__":
    main()
