#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_pin_order.py : hand-off edge files against the pin order file
# -----------------------------------------------------------------------------
"""Compare a hand-off's three edge files with a committed pin order file.

    compare_pin_order.py [--order ORDER_FILE] PIN_DIR

PIN_DIR holds ilex_l1d_pins_{south,north,west}.csv as the hand-off writes
them. ORDER_FILE defaults to flow/ilex_l1d-sp/pin_order.csv. Prints PIN ORDER
EQUAL with the pin count, or one line per differing pin and exits 1.
"""

import argparse
import csv
import pathlib
import sys

EDGES = ("south", "north", "west")
FIELDS = ("edge", "order", "direction", "layer", "x_um", "y_um")
TOLERANCE_UM = 0.0005
DEFAULT_ORDER = pathlib.Path(__file__).resolve().parent.parent / "flow/ilex_l1d-sp/pin_order.csv"


def read_order(path):
    with open(path, newline="") as handle:
        lines = [line for line in handle if not line.startswith("#")]
    return {row["pin"]: row for row in csv.DictReader(lines)}


def read_handoff(pin_dir):
    pins = {}
    for edge in EDGES:
        with open(pin_dir / f"ilex_l1d_pins_{edge}.csv", newline="") as handle:
            for row in csv.DictReader(handle):
                pins[row["pin"]] = {"edge": edge, **row}
    return pins


def differences(name, expected, found):
    faults = []
    for field in FIELDS:
        if field in ("x_um", "y_um"):
            same = abs(float(expected[field]) - float(found[field])) <= TOLERANCE_UM
        else:
            same = expected[field] == found[field]
        if not same:
            faults.append(f"{field} {found[field]}, order file {expected[field]}")
    return faults


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("--order", type=pathlib.Path, default=DEFAULT_ORDER)
    parser.add_argument("pin_dir", type=pathlib.Path)
    arguments = parser.parse_args()

    expected = read_order(arguments.order)
    found = read_handoff(arguments.pin_dir)

    lines = []
    for name in sorted(set(expected) | set(found)):
        if name not in found:
            lines.append(f"{name}: in the order file, not in the hand-off")
        elif name not in expected:
            lines.append(f"{name}: on the {found[name]['edge']} edge, not in the order file")
        else:
            faults = differences(name, expected[name], found[name])
            if faults:
                lines.append(f"{name}: " + ", ".join(faults))

    for line in lines:
        print(f"PIN ORDER DIFF {line}")
    if lines:
        print(f"PIN ORDER DIFFERS: {len(lines)} of {len(set(expected) | set(found))} pins")
        return 1
    print(f"PIN ORDER EQUAL {len(found)} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
