#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# invert_buffer.py : bad netlist with one buffer made an inverter
# -----------------------------------------------------------------------------
"""Copy a flat netlist with one buffer swapped for an inverter.

The buffer taken is the first, in file order and under the instance prefix
if one is given, whose output reaches only the D pin of one flip-flop that
drives an output port through buffers and inverters. The fault then lies
in a register's next state and shows at the port one cycle later.
"""

import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+(?:\s*\[\d+\])?)\s*\)")
OUTPUT = re.compile(r"^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+)\s*;", re.M)
BUFFER = re.compile(r"^BUFx\w*_ASAP7_75t_(R|L|SL)$")
REPEATER = re.compile(r"^(BUF|INV|HB)")
FLIP_FLOP = re.compile(r"^(SDF|DFF)")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: invert_buffer.py NETLIST OUT [PREFIX]")
    text = open(sys.argv[1]).read()
    prefix = sys.argv[3] if len(sys.argv) == 4 else ""
    outputs = set(OUTPUT.findall(text))

    # Cells and the pins on each net
    instances = []
    cells = {}
    loads = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).lstrip("\\")
        if cell in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\") for pin, net in PIN.findall(match.group(3))}
        instances.append((match, cell, name, pins))
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((name, cell, pin))

    def port_behind(net, depth=0):
        if re.sub(r"\[\d+\]$", "", net) in outputs:
            return net
        if depth == 8:
            return None
        for name, cell, pin in loads.get(net, []):
            if pin == "A" and REPEATER.match(cell):
                port = port_behind(cells[name][1].get("Y", ""), depth + 1)
                if port:
                    return port
        return None

    # First buffer into one register seen at a port
    for match, cell, name, pins in instances:
        vt = BUFFER.match(cell)
        if not vt or not name.startswith(prefix) or "Y" not in pins:
            continue
        sinks = [load for load in loads.get(pins["Y"], []) if load[0] != name]
        if len(sinks) != 1 or sinks[0][2] != "D" or not FLIP_FLOP.match(sinks[0][1]):
            continue
        register = sinks[0][0]
        port = port_behind(cells[register][1].get("QN", cells[register][1].get("Q", "")))
        if not port:
            continue
        inverter = f"INVx2_ASAP7_75t_{vt.group(1)}"
        start = match.start(1)
        text = text[:start] + inverter + text[start + len(cell):]
        print(f"INVERTED {name} ({cell} to {inverter}) at the D pin of {register}, seen at {port}")
        break
    else:
        sys.exit(f"invert_buffer.py: no buffer under '{prefix}' feeds a register seen at a port")

    with open(sys.argv[2], "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
