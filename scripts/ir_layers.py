#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_layers.py : where a static drop accumulates, by layer and via level
# -----------------------------------------------------------------------------
"""Reads the segment currents that the sign-off drop analysis writes
(ir/NET.current.csv) and prints, for each metal layer, the largest drop across
one segment and the power lost in the layer, and for each via level the
largest current through one via and the total current. Segment resistance is
the layer's sheet resistance times length over the width of the supply wire
on that layer, as the grid scripts draw it."""

import argparse
import csv
import sys
from collections import defaultdict

# Sheet resistance in ohm per square, as the sign-off analysis sets it
SHEET = {"M1": 1.268, "M2": 0.832, "M3": 0.654, "M4": 0.487, "M5": 0.463,
         "M6": 0.38, "M7": 0.401, "M8": 0.401, "M9": 0.401}

# Supply wire widths in um: cell rails on M1 and M2, memory rails on M4,
# straps and partition pins above
WIDTH = {"M1": 0.018, "M2": 0.018, "M3": 0.018, "M4": 0.096, "M5": 0.12,
         "M6": 0.288, "M7": 0.032, "M8": 1.6, "M9": 1.6}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("current_csv", nargs="+")
    args = parser.parse_args()
    for path in args.current_csv:
        worst = defaultdict(float)
        lost = defaultdict(float)
        via_max = defaultdict(float)
        via_sum = defaultdict(float)
        rows = 0
        with open(path) as handle:
            for row in csv.reader(handle):
                if not row or row[0].startswith("Node"):
                    continue
                if len(row) != 7:
                    sys.exit(f"{path}: unparsed line {row}")
                layer0, x0, y0, layer1, x1, y1, amps = row
                amps = float(amps)
                rows += 1
                if layer0 == layer1:
                    if layer0 not in SHEET:
                        sys.exit(f"{path}: unknown layer {layer0}")
                    length = abs(float(x1) - float(x0)) + abs(float(y1) - float(y0))
                    ohms = SHEET[layer0] * length / WIDTH[layer0]
                    worst[layer0] = max(worst[layer0], amps * ohms)
                    lost[layer0] += amps * amps * ohms
                else:
                    level = "-".join(sorted((layer0, layer1)))
                    via_max[level] = max(via_max[level], amps)
                    via_sum[level] += amps
        if rows == 0:
            sys.exit(f"{path}: no segments")
        print(f"{path}")
        print(f"  {'layer':<8}{'worst segment mV':>18}{'lost uW':>12}")
        for layer in sorted(worst, key=lambda name: int(name[1:])):
            print(f"  {layer:<8}{1e3 * worst[layer]:>18.2f}{1e6 * lost[layer]:>12.1f}")
        print(f"  {'via':<8}{'largest mA':>18}{'total mA':>12}")
        for level in sorted(via_max, key=lambda name: int(name.split('-')[0][1:])):
            print(f"  {level:<8}{1e3 * via_max[level]:>18.3f}{1e3 * via_sum[level]:>12.1f}")


if __name__ == "__main__":
    main()
