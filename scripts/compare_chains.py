#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_chains.py : chain lengths of an ECO against its base
# -----------------------------------------------------------------------------
"""Reads the chain lines that scan_shift.py prints for a base and for its
ECO, and passes when every chain shifts in both and exactly LONGER chains
are one flip-flop longer in the ECO, the rest as long as in the base."""

import argparse
import re
import sys

CHAIN = re.compile(r"^ilex_l1d chain +(\d+) -> scan_out\[(\d+)\]: +(\d+) flip-flops, .*: (\w+)")


def read_chains(path):
    chains = {}
    for line in open(path):
        match = CHAIN.match(line)
        if match:
            chains[int(match.group(2))] = (int(match.group(3)), match.group(4))
    if not chains:
        sys.exit(f"CHAINS FAIL: no chain lines in {path}")
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--longer", type=int, required=True)
    args = parser.parse_args()

    base = read_chains(args.base)
    eco = read_chains(args.eco)
    faults = []
    longer = []
    for out in sorted(set(base) | set(eco)):
        if out not in base or out not in eco:
            faults.append(f"scan_out[{out}] in one run only")
            continue
        (base_flops, base_verdict), (eco_flops, eco_verdict) = base[out], eco[out]
        if base_verdict != "pass" or eco_verdict != "pass":
            faults.append(f"scan_out[{out}] does not shift ({base_verdict}, {eco_verdict})")
        if eco_flops == base_flops + 1:
            longer.append(f"scan_out[{out}] {base_flops} to {eco_flops}")
        elif eco_flops != base_flops:
            faults.append(f"scan_out[{out}] {base_flops} to {eco_flops} flip-flops")
    if len(longer) != args.longer:
        faults.append(f"{len(longer)} chains one flip-flop longer, not {args.longer}")
    for fault in faults:
        print(f"CHAINS FAULT {fault}")
    verdict = "PASS" if not faults else "FAIL"
    print(f"CHAINS {verdict}: {len(eco)} chains, longer: {', '.join(longer) or 'none'}")
    sys.exit(0 if not faults else 1)


if __name__ == "__main__":
    main()
