#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_pin_order.py : edge pin files against the block LEF
# -----------------------------------------------------------------------------
"""Check the pin order files of the three die edges against the block LEF.

Every signal pin of the LEF must be listed exactly once, in the file of the
edge it sits on, with the LEF's direction, layer and centre (within 1 nm),
and each file's order must run along its edge. Prints one line per fault and
ends with PIN ORDER PASS or PIN ORDER FAIL.

    check_pin_order.py LEF SOUTH.csv NORTH.csv WEST.csv
"""

import csv
import sys

TOLERANCE_UM = 0.001
EDGE_REACH_UM = 0.1
EDGES = ("south", "north", "west")
DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}


def read_lef(path):
    """Outline and signal pins {name: (direction, layer, x, y)} of one macro."""
    size = None
    pins = {}
    name = None
    direction = None
    use = "SIGNAL"
    layer = None
    rects = []
    for raw in open(path):
        words = raw.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE" and name is None:
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            name = words[1]
            direction = None
            use = "SIGNAL"
            rects = []
        elif name is None:
            continue
        elif words[0] == "DIRECTION":
            direction = DIRECTIONS.get(words[1], words[1].lower())
        elif words[0] == "USE":
            use = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            lx, ly, ux, uy = (float(value) for value in words[1:5])
            rects.append((layer, lx, ly, ux, uy))
        elif words[0] == "END" and len(words) > 1 and words[1] == name:
            if use not in ("POWER", "GROUND"):
                if len(rects) != 1:
                    sys.exit(f"PIN ORDER FAIL {name}: {len(rects)} shapes in the LEF, one expected")
                pin_layer, lx, ly, ux, uy = rects[0]
                pins[name] = (direction, pin_layer, (lx + ux) / 2, (ly + uy) / 2)
            name = None
    if size is None:
        sys.exit(f"PIN ORDER FAIL: no SIZE in {path}")
    return size, pins


def edge_of(x, y, size):
    width, height = size
    if abs(y) <= EDGE_REACH_UM:
        return "south"
    if abs(y - height) <= EDGE_REACH_UM:
        return "north"
    if abs(x) <= EDGE_REACH_UM:
        return "west"
    if abs(x - width) <= EDGE_REACH_UM:
        return "east"
    return "inside"


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    size, lef_pins = read_lef(sys.argv[1])
    faults = []
    listed = {}

    for edge, path in zip(EDGES, sys.argv[2:]):
        last_position = None
        last_order = 0
        for row in csv.DictReader(open(path)):
            name = row["pin"]
            x = float(row["x_um"])
            y = float(row["y_um"])
            order = int(row["order"])

            if name in listed:
                faults.append(f"{name}: listed on {listed[name]} and {edge}")
            listed[name] = edge
            if order != last_order + 1:
                faults.append(f"{name}: order {order} follows {last_order} on {edge}")
            last_order = order
            position = x if edge in ("south", "north") else y
            if last_position is not None and position < last_position:
                faults.append(f"{name}: out of order along the {edge} edge")
            last_position = position

            if name not in lef_pins:
                faults.append(f"{name}: listed on {edge}, not in the LEF")
                continue
            direction, layer, lef_x, lef_y = lef_pins[name]
            if row["direction"] != direction:
                faults.append(f"{name}: direction {row['direction']}, LEF {direction}")
            if row["layer"] != layer:
                faults.append(f"{name}: layer {row['layer']}, LEF {layer}")
            if abs(x - lef_x) > TOLERANCE_UM or abs(y - lef_y) > TOLERANCE_UM:
                faults.append(f"{name}: at {x:.3f} {y:.3f} um, LEF {lef_x:.3f} {lef_y:.3f} um")
            lef_edge = edge_of(lef_x, lef_y, size)
            if lef_edge != edge:
                faults.append(f"{name}: listed on {edge}, LEF pin on {lef_edge}")

    for name in sorted(set(lef_pins) - set(listed)):
        faults.append(f"{name}: in the LEF, on no edge list")

    for fault in faults:
        print(f"PIN ORDER FAIL {fault}")
    if faults:
        print(f"PIN ORDER FAIL: {len(faults)} faults")
        return 1
    counts = ", ".join(f"{sum(1 for edge in listed.values() if edge == name)} {name}" for name in EDGES)
    print(f"PIN ORDER PASS: {len(listed)} signal pins ({counts}) match the LEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
