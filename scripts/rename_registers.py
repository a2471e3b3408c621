#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# rename_registers.py : netlist copy with flip-flops under new names
# -----------------------------------------------------------------------------
"""Copy a netlist and rename flip-flop instances, OLD=NEW for each.

Every OLD must be exactly one flip-flop instance and every NEW must be
free, else nothing is written. Only the instance name changes, never a
cell, pin or net.
"""

import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(?=\s*\()")
FLIP_FLOP = re.compile(r"^(SDF|DFF)")


def identifier(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: rename_registers.py NETLIST OUT OLD=NEW..")
    renames = {}
    for pair in sys.argv[3:]:
        old, separator, new = pair.partition("=")
        if not separator or not old or not new:
            sys.exit(f"rename_registers.py: '{pair}' is not OLD=NEW")
        renames[old] = new

    lines = open(sys.argv[1]).read().split("\n")

    # Instances by name
    found = {}
    names = set()
    for index, line in enumerate(lines):
        match = INSTANCE.match(line)
        if not match or match.group(2) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        name = match.group(4).lstrip("\\").rstrip()
        names.add(name)
        if name in renames:
            found.setdefault(name, []).append((index, match))

    # Checks before any change
    errors = []
    for old, new in renames.items():
        places = found.get(old, [])
        if len(places) != 1:
            errors.append(f"{old}: {len(places)} instances")
            continue
        cell = places[0][1].group(2)
        if not FLIP_FLOP.match(cell):
            errors.append(f"{old}: cell {cell} is not a flip-flop")
        if new in names:
            errors.append(f"{new}: name already in use")
    if len(set(renames.values())) != len(renames):
        errors.append("two instances would take one name")
    if errors:
        sys.exit("rename_registers.py: " + "; ".join(errors))

    # Renames
    for old, new in renames.items():
        index, match = found[old][0]
        line = lines[index]
        lines[index] = match.group(1) + match.group(2) + match.group(3) + identifier(new) + " " + line[match.end():].lstrip()
        print(f"RENAMED {old} ({match.group(2)}) to {new}")

    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines))


if __name__ == "__main__":
    main()
