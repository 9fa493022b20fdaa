#!/usr/bin/env python3
"""Copy of a Liberty model with one arc changed"""

import argparse
import re
import sys


def read_load_axes(text):
    """Number and values of the load index of each template, where the load is the last index."""
    axes = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        variables = re.findall(r"variable_(\d) : (\w+);", body)
        indices = dict(re.findall(r'index_(\d)\("([^"]*)"\)', body))
        if variables and variables[-1][1] == "total_output_net_capacitance":
            number = variables[-1][0]
            axes[name] = (number, [float(value) for value in indices[number].split(",")])
    return axes


def load_column(axis, load):
    return next((position for position, index in enumerate(axis) if abs(index - load) < 1e-3), -1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--pin", required=True)
    parser.add_argument("--timing-type", required=True, help="setup_rising, rising_edge and so on")
    parser.add_argument("--add-ps", type=float, required=True)
    parser.add_argument("--index-ff", type=float, help="change only the column at this load index")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.liberty, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    templates = read_load_axes("\n".join(lines))

    # Find the pin, then its first timing group of the type
    start = next(index for index, line in enumerate(lines) if re.match(rf'\s*pin\("?{re.escape(arguments.pin)}"?\)', line))
    kind = next(index for index in range(start, len(lines)) if f"timing_type : {arguments.timing_type};" in lines[index])
    first = max(index for index in range(start, kind) if re.match(r"\s*timing\s*\(\s*\)", lines[index]))

    # Shift the table values of the group, or those of one load index
    changed = 0
    depth = 0
    in_values = False
    table = ""
    column = None
    load_number = None
    for index in range(first, len(lines)):
        line = lines[index]
        opened = re.match(r"\s*(\w+)\s*\((\w+)\)\s*\{", line)
        if opened:
            table = opened.group(1)
            column = None
            if arguments.index_ff is not None:
                load_number, axis = templates.get(opened.group(2), (None, []))
                column = load_column(axis, arguments.index_ff)

        # Take a table's own load index in place of its template's
        own_index = re.match(r'\s*index_(\d)\s*\("([^"]*)"\)', line)
        if own_index and arguments.index_ff is not None and own_index.group(1) == load_number:
            column = load_column([float(value) for value in own_index.group(2).split(",")], arguments.index_ff)

        if re.match(r"\s*values\s*\(", line) and re.match(r"cell_|\w+_constraint$", table) and column != -1:
            in_values = True
        if in_values:
            def shift(found):
                values = found.group(1).split(",")
                for position, value in enumerate(values):
                    if column is None or position == column:
                        values[position] = f"{float(value) + arguments.add_ps:g}"
                return '"' + ",".join(values) + '"'
            lines[index] = re.sub(r'"([^"]*)"', shift, line)
            changed += 1
            in_values = ");" not in line
        depth += line.count("{") - line.count("}")
        if depth == 0:
            break

    if not changed:
        at = f" at a load index of {arguments.index_ff:g} fF" if arguments.index_ff is not None else ""
        print(f"change_arc: FAIL, no {arguments.timing_type} values under {arguments.pin}{at}")
        return 1
    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    at = f" at {arguments.index_ff:g} fF" if arguments.index_ff is not None else ""
    print(f"change_arc: {arguments.pin} {arguments.timing_type} {arguments.add_ps:+g} ps{at} on {changed} lines, "
          f"wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
