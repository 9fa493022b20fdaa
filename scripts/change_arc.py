#!/usr/bin/env python3
"""Copy of a Liberty model with one arc changed"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True, help="setup_rising, rising_edge and so on")
    parser.add_argument("--add-ps", type=float, required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.liberty, encoding="utf-8") as handle:
        lines = handle.read().splitlines()

    # Find the pin, then its first timing group of the type
    start = next(index for index, line in enumerate(lines) if re.match(rf'\s*pin\("?{re.escape(arguments.pin)}"?\)', line))
    kind = next(index for index in range(start, len(lines)) if f"timing_type : {arguments.timing_type};" in lines[index])
    first = max(index for index in range(start, kind) if re.match(r"\s*timing\s*\(\s*\)", lines[index]))

    # Shift every table value of the group
    changed = 0
    depth = 0
    in_values = False
    table = ""
    for index in range(first, len(lines)):
        line = lines[index]
        opened = re.match(r"\s*(\w+)\s*\(\w+\)\s*\{", line)
        if opened:
            table = opened.group(1)
        if re.match(r"\s*values\s*\(", line) and re.match(r"cell_|\w+_constraint$", table):
            in_values = True
        if in_values:
            lines[index] = re.sub(r'"([^"]*)"', lambda found: '"' + ",".join(
                f"{float(value) + arguments.add_ps:g}" for value in found.group(1).split(",")) + '"', line)
            changed += 1
            in_values = ");" not in line
        depth += line.count("{") - line.count("}")
        if depth == 0:
            break

    if not changed:
        print(f"change_arc: FAIL, no {arguments.timing_type} values under {arguments.pin}")
        return 1
    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"change_arc: {arguments.pin} {arguments.timing_type} {arguments.add_ps:+g} ps on {changed} lines, "
          f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
