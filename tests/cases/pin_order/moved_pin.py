#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# moved_pin.py : block LEF with one L2 pin moved along its edge
# -----------------------------------------------------------------------------
# expect: PIN ORDER FAIL l2_req_valid: at
"""Copy the block LEF with l2_req_valid moved ten M5 tracks east.

The pin keeps its layer and edge, so only its place differs from the pin
order files written from the routed database.

    moved_pin.py LEF_IN LEF_OUT
"""

import sys

PIN = "l2_req_valid"
SHIFT_UM = 0.48


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    inside = False
    moved = 0
    lines = []
    for line in open(sys.argv[1]):
        words = line.replace(";", " ").split()
        if words[:2] == ["PIN", PIN]:
            inside = True
        elif words[:2] == ["END", PIN]:
            inside = False
        elif inside and words and words[0] == "RECT":
            lx, ly, ux, uy = (float(value) for value in words[1:5])
            line = f"        RECT  {lx + SHIFT_UM:.3f} {ly:.3f} {ux + SHIFT_UM:.3f} {uy:.3f} ;\n"
            moved += 1
        lines.append(line)
    if moved != 1:
        sys.exit(f"moved_pin.py: {moved} shapes of {PIN} found, one expected")
    with open(sys.argv[2], "w") as out:
        out.writelines(lines)


if __name__ == "__main__":
    main()
