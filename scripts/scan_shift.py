#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# scan_shift.py : shift patterns through every stitched scan chain
# ---------------------------------------------------------------------------
import argparse
import pathlib
import re
import subprocess
import sys

from kit_models import write_models

CLOCK_PORTS = ("clk", "ring_clk")
HELD_HIGH = ("rst_n", "ring_rst_n", "scan_en")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
PASS_CELLS = re.compile(r"^(BUF|HB)")
INVERT_CELLS = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
PLAIN_FLOP = re.compile(r"^DFFH")
LOCKUP = re.compile(r"^DLL")
MARGIN = 256


# ============================================================================
# Netlist reading
# ============================================================================

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}          # name -> (direction, width)
        self.instances = []      # (cell, name, {pin: [net bits, LSB first]})
        self.assigns = []        # (target bit, source bit)


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def identifier(token):
    return token[1:] if token.startswith("\\") else token


def read_expression(tokens, position, widths):
    """Bits of one connection expression, LSB first, and the position after it."""
    if tokens[position] == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = read_expression(tokens, position, widths)
            bits = part + bits
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    token = tokens[position]
    if "'" in token:
        size, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
        digits = value[1:].replace("_", "")
        if re.search(r"[xXzZ]", digits):
            return [f"const:x"] * int(size), position + 1
        number = int(digits, base)
        return [f"const:{(number >> i) & 1}" for i in range(int(size))], position + 1
    name = identifier(token)
    position += 1
    if position < len(tokens) and tokens[position] == "[":
        high = int(tokens[position + 1])
        if tokens[position + 2] == ":":
            low = int(tokens[position + 3])
            step = 1 if high >= low else -1
            return [f"{name}[{i}]" for i in range(low, high + step, step)], position + 5
        return [f"{name}[{high}]"], position + 3
    width = widths.get(name)
    if width:
        return [f"{name}[{i}]" for i in range(width)], position
    return [name], position


def read_netlist(paths):
    modules = {}
    for path in paths:
        text = strip_comments(pathlib.Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\\?\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
            module = Module(identifier(match.group(1)))
            body = match.group(2)
            body = body[body.index(";") + 1:] if ";" in body else body
            widths = {}
            for statement in body.split(";"):
                tokens = TOKEN.findall(statement)
                if not tokens:
                    continue
                head = tokens[0]
                if head in ("input", "output", "inout", "wire"):
                    width = 0
                    rest = tokens[1:]
                    if rest and rest[0] == "[":
                        width = abs(int(rest[1]) - int(rest[3])) + 1
                        rest = rest[5:]
                    for name in (identifier(t) for t in rest if t != ","):
                        if width:
                            widths[name] = width
                        if head != "wire":
                            module.ports[name] = (head, width)
                elif head == "assign":
                    equal = tokens.index("=")
                    target, _ = read_expression(tokens, 1, widths)
                    source, _ = read_expression(tokens, equal + 1, widths)
                    module.assigns.extend(zip(target, source))
                elif len(tokens) > 2 and tokens[2] == "(" or (len(tokens) > 3 and tokens[1] == "#"):
                    cell, name = tokens[0], identifier(tokens[1])
                    pins = {}
                    position = 3
                    while position < len(tokens):
                        if tokens[position] == "." and tokens[position + 2] == "(":
                            pin = tokens[position + 1]
                            if tokens[position + 3] == ")":
                                pins[pin] = []
                                position += 4
                                continue
                            bits, position = read_expression(tokens, position + 3, widths)
                            pins[pin] = bits
                        position += 1
                    module.instances.append((cell, name, pins))
            modules[module.name] = module
    return modules


# ============================================================================
# Chain tracing
# ============================================================================

class Graph:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.loads = {}
        self.aliases = {}
        self.pins = {name: pins for _, name, pins in module.instances}
        for cell, name, pins in module.instances:
            for pin, bits in pins.items():
                if self.is_output(cell, pin):
                    continue
                for index, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((cell, name, pin, index))
        for target, source in module.assigns:
            self.aliases.setdefault(source, []).append(target)

    def is_output(self, cell, pin):
        if cell in self.modules:
            return self.modules[cell].ports.get(pin, ("input", 0))[0] == "output"
        return pin in OUTPUT_PINS

    def pin_bits(self, name, pin):
        return self.pins.get(name, {}).get(pin, [])

    def next_stops(self, net):
        """Chain elements fed by a net through buffers, inverters and assigns."""
        stops = []
        seen = set()
        frontier = [(net, 0)]
        while frontier:
            bit, inverted = frontier.pop()
            if bit in seen:
                continue
            seen.add(bit)
            port = re.match(r"^scan_out\[(\d+)\]$", bit)
            if port:
                stops.append(("port", int(port.group(1)), None, inverted))
            for target in self.aliases.get(bit, []):
                frontier.append((target, inverted))
            for cell, name, pin, index in self.loads.get(bit, []):
                if PASS_CELLS.match(cell) and pin == "A":
                    frontier.append((self.pin_bits(name, "Y")[0], inverted))
                elif INVERT_CELLS.match(cell) and pin == "A":
                    frontier.append((self.pin_bits(name, "Y")[0], inverted ^ 1))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    stops.append(("scan", name, cell, inverted))
                elif LOCKUP.match(cell) and pin == "D":
                    stops.append(("lockup", name, cell, inverted))
                elif PLAIN_FLOP.match(cell) and pin == "D":
                    stops.append(("retime", name, cell, inverted))
                elif cell in self.modules and pin == "scan_in":
                    stops.append(("partition", name, cell, inverted, index))
        return stops


def pick(stops, where):
    for kind in ("scan", "port", "partition", "lockup", "retime"):
        chosen = [stop for stop in stops if stop[0] == kind]
        if len(chosen) > 1 and kind != "retime":
            raise ChainError(f"{where}: {len(chosen)} {kind} loads where a chain continues")
        if chosen:
            return chosen[0]
    raise ChainError(f"{where}: the chain ends in no scan input, latch or scan output")


class ChainError(Exception):
    pass


def trace(modules, top, start, pair_chains):
    """Flops on the chain from scan_in[start], its inversions and elements."""
    module = modules[top]
    graph = Graph(module, modules)
    net = f"scan_in[{start}]"
    flops = 0
    inversions = 0
    parts = {"scan": 0, "lockup": 0, "retime": 0, "partition": 0}
    for _ in range(100000):
        stop = pick(graph.next_stops(net), f"{top} chain {start} after {flops} flip-flops")
        inversions += stop[3]
        kind = stop[0]
        if kind == "port":
            return {"flops": flops, "invert": inversions % 2, "out": stop[1], "parts": parts}
        parts[kind] += 1
        if kind == "scan":
            flops += 1
            inversions += 1
            net = graph.pin_bits(stop[1], "QN")[0]
        elif kind == "retime":
            flops += 1
            inversions += 1
            net = graph.pin_bits(stop[1], "QN")[0]
        elif kind == "lockup":
            net = graph.pin_bits(stop[1], "Q")[0]
        elif kind == "partition":
            if stop[4] >= len(pair_chains[stop[2]]):
                raise ChainError(f"{top} chain {start} enters {stop[1]} on scan_in[{stop[4]}], but the "
                                 f"{stop[2]} netlist has {len(pair_chains[stop[2]])} chains")
            inner = pair_chains[stop[2]][stop[4]]
            for name in ("scan", "lockup"):
                parts[name] += inner["parts"][name]
            flops += inner["flops"]
            inversions += inner["invert"]
            net = graph.pin_bits(stop[1], "scan_out")[inner["out"]]
    raise ChainError(f"{top} chain {start} does not end")


def trace_all(modules, top):
    chains = {}
    inner = {}
    for cell in {cell for cell, _, _ in modules[top].instances if cell in modules}:
        width = modules[cell].ports["scan_in"][1]
        inner[cell] = [trace(modules, cell, index, {}) for index in range(width)]
    width = modules[top].ports["scan_in"][1]
    for index in range(width):
        chains[index] = trace(modules, top, index, inner)
    return chains


# ============================================================================
# Cut copy for the self test
# ============================================================================

def cut_copy(paths, modules, top, chain, out):
    """The netlist with the scan input of one flip-flop in the chain's middle opened."""
    graph = Graph(modules[top], modules)
    net = f"scan_in[{chain}]"
    victims = []
    while True:
        stop = pick(graph.next_stops(net), f"cut of chain {chain}")
        if stop[0] != "scan":
            break
        victims.append(stop[1])
        net = graph.pin_bits(stop[1], "QN")[0]
    if not victims:
        raise ChainError(f"chain {chain} of {top} holds no scan flip-flop of its own to cut")
    victim = victims[len(victims) // 2]
    written = []
    for index, path in enumerate(paths):
        text = pathlib.Path(path).read_text()
        escaped = re.escape(victim if re.match(r"^[A-Za-z_][A-Za-z0-9_$]*$", victim) else "\\" + victim + " ")
        pattern = re.compile(r"(\b\S*SDFH\S*\s+" + escaped + r"\s*\((?:(?!;).)*?\.SI\()([^)]*)\)", re.S)
        text, count = pattern.subn(r"\1scan_cut_open)", text)
        if count:
            text = re.sub(r"(\bmodule\s+\S+?\s*\(.*?\);)", r"\1\n wire scan_cut_open;", text, count=1, flags=re.S)
        # Both levels' netlists may carry the same file name
        target = out / f"{index}_{pathlib.Path(path).name}"
        target.write_text(text)
        written.append(str(target))
    return written, victim


# ============================================================================
# Bench
# ============================================================================

def pattern_bit(chain, t):
    if t < 32:
        return t % 2
    if t < 64:
        return (t // 2) % 2
    value = (t * 2654435761 + chain * 40503 + 12345) & 0xFFFFFFFF
    return (value >> 13) & 1


def bench(module, chains, out):
    width = len(chains)
    cycles = max(chain["flops"] for chain in chains.values()) + MARGIN
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    lines.append("  logic clock;")
    lines.append(f"  logic [{width - 1}:0] scan_in;")
    lines.append(f"  wire  [{width - 1}:0] scan_out;")
    connections = []
    for name, (direction, port_width) in module.ports.items():
        if name in CLOCK_PORTS:
            connections.append(f".{name}(clock)")
        elif name in HELD_HIGH:
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({max(port_width, 1)}'d0)")
        else:
            connections.append(f".{name}()")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {c}" for c in connections))
    lines.append("  );")
    lines.append("")
    lengths = ", ".join(str(chains[i]["flops"]) for i in range(width))
    inverts = ", ".join(str(chains[i]["invert"]) for i in range(width))
    outs = ", ".join(str(chains[i]["out"]) for i in range(width))
    lines.append(f"  int length [{width}] = '{{{lengths}}};")
    lines.append(f"  bit invert [{width}] = '{{{inverts}}};")
    lines.append(f"  int out_bit [{width}] = '{{{outs}}};")
    lines.append(f"  int bad [{width}];")
    lines.append(f"  int first_bad [{width}];")
    lines.append(f"  logic [{cycles - 1}:0] pattern [{width}];")
    lines.append("")
    lines.append("  initial begin")
    lines.append("    clock = 1'b0;")
    lines.append("    forever #5 clock = ~clock;")
    lines.append("  end")
    lines.append("")
    lines.append("  initial begin")
    for index in range(width):
        bits = "".join(str(pattern_bit(index, t)) for t in reversed(range(cycles)))
        lines.append(f"    pattern[{index}] = {cycles}'b{bits};")
    lines.append(f"    for (int i = 0; i < {width}; i++) begin")
    lines.append("      bad[i] = 0;")
    lines.append("      first_bad[i] = -1;")
    lines.append("    end")
    lines.append(f"    for (int t = 0; t < {cycles}; t++) begin")
    lines.append(f"      for (int i = 0; i < {width}; i++) begin")
    lines.append("        scan_in[i] = pattern[i][t];")
    lines.append("      end")
    lines.append("      #4;")
    lines.append(f"      for (int i = 0; i < {width}; i++) begin")
    lines.append("        if (t >= length[i] && scan_out[out_bit[i]] !== (pattern[i][t - length[i]] ^ invert[i])) begin")
    lines.append("          if (bad[i] == 0) first_bad[i] = t - length[i];")
    lines.append("          bad[i] = bad[i] + 1;")
    lines.append("        end")
    lines.append("      end")
    lines.append("      #6;")
    lines.append("    end")
    lines.append(f"    for (int i = 0; i < {width}; i++) begin")
    lines.append(f"      $display(\"SCAN chain %0d length %0d invert %0d: %0d of %0d bits wrong, first at bit %0d\",")
    lines.append(f"               i, length[i], invert[i], bad[i], {cycles} - length[i], first_bad[i]);")
    lines.append("    end")
    lines.append("    $display(\"SCAN DONE\");")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    target = out / "scan_shift_tb.sv"
    target.write_text("\n".join(lines) + "\n")
    return str(target)


# ============================================================================
# Run
# ============================================================================

def simulate(command, files, out, label):
    listing = out / f"{label}.f"
    listing.write_text("\n".join(files) + "\n")
    log = out / f"{label}.log"
    shell = command.format(files=listing, top="scan_shift_tb")
    with open(log, "w") as handle:
        result = subprocess.run(shell, shell=True, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    rows = re.findall(r"SCAN chain (\d+) length (\d+) invert (\d+): (\d+) of (\d+) bits wrong", text)
    if "SCAN DONE" not in text or result.returncode != 0:
        print(f"{label}: the simulation did not finish (exit {result.returncode}), see {log}")
        return None
    return {int(chain): int(wrong) for chain, _, _, wrong, _ in rows}


def report(chains, results, label):
    failed = 0
    for index in sorted(chains):
        chain = chains[index]
        wrong = results.get(index)
        verdict = "pass" if wrong == 0 else "FAIL"
        failed += verdict != "pass"
        parts = ", ".join(f"{count} {kind}" for kind, count in chain["parts"].items() if count)
        print(f"{label} chain {index:2d} -> scan_out[{chain['out']}]: {chain['flops']:4d} flip-flops, "
              f"{'inverted' if chain['invert'] else 'true'} ({parts}): {verdict}"
              + ("" if wrong in (0, None) else f", {wrong} bits wrong"))
    return failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    parser.add_argument("--command", required=True, help="simulator command, with {files} and {top}")
    parser.add_argument("--cut", help="self test: also shift through a copy with this chain opened, "
                        "or with the last chain that holds flip-flops of the top module itself (auto)")
    arguments = parser.parse_args()

    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in arguments.netlist:
        if not pathlib.Path(path).is_file():
            sys.exit(f"SCAN FAIL: netlist {path} is missing")

    modules = read_netlist(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"SCAN FAIL: no module {arguments.top} in {' '.join(arguments.netlist)}")
    try:
        chains = trace_all(modules, arguments.top)
    except ChainError as error:
        sys.exit(f"SCAN FAIL: {error}")
    if any(chain["flops"] == 0 for chain in chains.values()):
        sys.exit("SCAN FAIL: a chain holds no flip-flop")

    models = write_models(arguments.cells, out)
    tb = bench(modules[arguments.top], chains, out)
    results = simulate(arguments.command, models + arguments.macros + arguments.netlist + [tb], out, "shift")
    if results is None:
        sys.exit(f"SCAN FAIL: {arguments.top}")
    failed = report(chains, results, arguments.top)

    if arguments.cut is not None:
        cut_dir = out / "cut"
        cut_dir.mkdir(exist_ok=True)
        choices = sorted(chains, reverse=True) if arguments.cut == "auto" else [int(arguments.cut)]
        copies = None
        for cut in choices:
            try:
                copies, victim = cut_copy(arguments.netlist, modules, arguments.top, cut, cut_dir)
                break
            except ChainError as error:
                reason = error
        if copies is None:
            sys.exit(f"SCAN FAIL: {reason}")
        print(f"self test: scan input of {victim} on chain {cut} opened")
        cut_results = simulate(arguments.command, models + arguments.macros + copies + [tb], out, "shift_cut")
        if cut_results is None:
            sys.exit("SCAN FAIL: the self test did not finish")
        report(chains, cut_results, f"{arguments.top} cut")
        others = [index for index, wrong in cut_results.items() if index != cut and wrong]
        if cut_results.get(cut, 0) == 0 or others:
            sys.exit(f"SCAN FAIL: the self test expected chain {cut} alone to fail")
        print(f"self test: chain {cut} fails and no other, as expected")

    if failed:
        sys.exit(f"SCAN FAIL: {failed} of {len(chains)} chains of {arguments.top} broken")
    print(f"SCAN PASS: {len(chains)} chains of {arguments.top}")


if __name__ == "__main__":
    main()
