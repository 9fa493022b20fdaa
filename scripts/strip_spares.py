#!/usr/bin/env python3
# Strip unused spare cells from a netlist

"""Write a flat netlist without its unused spare cells.

A spare is unused while no output of it loads anything. Tie cells go once the spares
that they tie are gone, so the spares that an ECO has put to use stay, with the ties
that still hold some of their inputs. The counts go to standard error.
"""

import argparse
import re
import sys
from collections import Counter

INSTANCE = re.compile(r"^(\s*)([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;[ \t]*\n",
                      re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
KEYWORDS = {"module", "input", "output", "wire", "assign", "inout"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--prefix", default="spare", help="spares are named PREFIX_*")
    options = parser.parse_args()

    with open(options.netlist) as handle:
        text = handle.read()
    spare = re.compile(rf"^\\?{re.escape(options.prefix)}_")

    # Index the instances and the loads of every net
    instances = {}
    loads = Counter()
    for match in INSTANCE.finditer(text):
        if match.group(2) in KEYWORDS:
            continue
        name = match.group(3)
        pins = dict(PIN.findall(match.group(4)))
        instances[name] = (match.group(2), pins, match.span())
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS and net:
                loads[net] += 1
    for match in re.finditer(r"^\s*assign\s+\S+\s*=\s*(\S+?)\s*;", text, re.M):
        loads[match.group(1)] += 1
    for port in re.findall(r"^\s*output\s+(?:\[[^\]]+\]\s*)?(\S+?)\s*;", text, re.M):
        loads[port] += 1

    # Strip unloaded spares until none is left
    stripped = set()
    changed = True
    while changed:
        changed = False
        for name, (cell, pins, _) in instances.items():
            if name in stripped or not spare.match(name):
                continue
            outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS and net]
            if any(loads[net] for net in outputs):
                continue
            stripped.add(name)
            changed = True
            for pin, net in pins.items():
                if pin not in OUTPUT_PINS and net:
                    loads[net] -= 1

    # Write the netlist without them
    spans = sorted(instances[name][2] for name in stripped)
    pieces = []
    start = 0
    for begin, end in spans:
        pieces.append(text[start:begin])
        start = end
    pieces.append(text[start:])
    sys.stdout.write("".join(pieces))
    total = sum(1 for name in instances if spare.match(name))
    kinds = Counter(instances[name][0] for name in stripped)
    print(f"strip_spares: {len(stripped)} of {total} spare cells stripped, {total - len(stripped)} in use",
          file=sys.stderr)
    for cell, count in sorted(kinds.items()):
        print(f"strip_spares:   {cell} {count}", file=sys.stderr)


if __name__ == "__main__":
    main()
