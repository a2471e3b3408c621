#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# strip_scan_out.py : netlist with scan_out made an inner wire
# -----------------------------------------------------------------------------
"""Copy a flat netlist and turn its scan_out port into a wire.

The reference of the RTL has no scan outputs, since only the layout drives
them, so the copy that is compared must not have them either.
"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: strip_scan_out.py NETLIST OUT")
    text = open(sys.argv[1]).read()

    header_end = text.index(");")
    header = text[:header_end]
    header, count = re.subn(r"\bscan_out\s*,\s*", "", header, count=1)
    if count == 0:
        header, count = re.subn(r",\s*scan_out\s*$", "", header, count=1)
    if count == 0:
        sys.exit("strip_scan_out.py: no scan_out in the port list")

    body = text[header_end:]
    body, count = re.subn(r"\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
    if count == 0:
        sys.exit("strip_scan_out.py: no scan_out declaration")

    with open(sys.argv[2], "w") as out:
        out.write(header + body)


if __name__ == "__main__":
    main()
