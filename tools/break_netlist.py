#!/usr/bin/env python3
# Turn one AND gate of a netlist into an OR

import re
import sys

AND_CELL = re.compile(r"^(\s*)AND2(x\d+_ASAP7_75t_[A-Z]+)(\s+)(\\?\S+)(\s*\()", re.M)


def break_gate(text, instance=None):
    # Find the gate
    for match in AND_CELL.finditer(text):
        if instance is None or match.group(4) == instance:
            break
    else:
        sys.exit(f"break_netlist: no AND2 gate {instance or ''}".rstrip())

    # Swap the cell, keeping drive, flavour and pins
    name = match.group(4)
    print(f"break_netlist: {name} AND2{match.group(2)} made OR2{match.group(2)}", file=sys.stderr)
    replacement = f"{match.group(1)}OR2{match.group(2)}{match.group(3)}{name}{match.group(5)}"
    return text[:match.start()] + replacement + text[match.end():]


if __name__ == "__main__":
    source = sys.argv[1]
    instance = sys.argv[2] if len(sys.argv) > 2 else None
    with open(source) as handle:
        sys.stdout.write(break_gate(handle.read(), instance))
