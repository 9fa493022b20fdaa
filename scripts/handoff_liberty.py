#!/usr/bin/env python3
"""Liberty view of griffon_csd from the layout tool's timing model"""

import argparse
import csv
import fnmatch
import re
import sys

EARLY_MARK = "Early times stand in the groups with an sdf_cond"
CHECKS = {"setup_rising": "setup", "setup_falling": "setup", "hold_rising": "hold", "hold_falling": "hold"}
LAUNCHES = ("rising_edge", "falling_edge")
LATENCIES = {"min_clock_tree_path": "early", "max_clock_tree_path": "late"}


def read_uncertainty(path):
    found = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"\s*set_clock_uncertainty -(setup|hold) (\S+) \[get_clocks (\w+)\]", line)
            if match:
                found[(match.group(3), match.group(1))] = float(match.group(2))
    return found


def read_cell_derates(path):
    """Design-wide cell derates, those without an object."""
    found = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"\s*set_timing_derate -cell_delay -(early|late) ([\d.]+)\s*$", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    return found


def read_wire_credits(path, derates):
    """Time to take off each output arc that the cell derate puts on its wires."""
    credits = {}
    with open(path, encoding="utf-8") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            for side in ("late", "early"):
                credit = derates[side] * float(row[f"{side}_no_derate_ps"]) - float(row[f"{side}_ps"])
                credits[(row["port"], row["edge"], side)] = credit
    return credits


def read_checks(path):
    """Setup and hold tables of the inputs as the timer gives them, by port, check and edge."""
    tables = {}
    with open(path, encoding="utf-8") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            values = [[float(value) for value in line.split(",")] for line in row["values"].split(";")]
            tables[(row["port"], row["clock"], row["check"], row["edge"])] = values
    return tables


def read_die_area(lef):
    with open(lef, encoding="utf-8") as handle:
        size = re.search(r"\n  SIZE ([\d.]+) BY ([\d.]+) ;", handle.read())
    return float(size.group(1)) * float(size.group(2))


def number(value):
    return f"{value:.4f}".rstrip("0").rstrip(".")


def change_values(lines, tables, change):
    """Apply change to every value of the named tables in a timing group."""
    out = []
    table = None
    in_values = False
    for line in lines:
        opened = re.match(r"\s*(\w+)\s*\(", line)
        if opened and not in_values and opened.group(1) not in ("values", "index_1", "index_2", "index_3"):
            table = opened.group(1)
        if table in tables and re.match(r"\s*values\s*\(", line):
            in_values = True
        if in_values:
            line = re.sub(r'"([^"]*)"',
                          lambda found: '"' + ",".join(number(change(float(value))) for value in found.group(1).split(",")) + '"',
                          line)
            if ");" in line:
                in_values = False
        out.append(line)
    return out


def table_values(lines, table):
    """The rows of one table of a timing group."""
    rows = []
    current = None
    in_values = False
    for line in lines:
        opened = re.match(r"\s*(\w+)\s*\(", line)
        if opened and not in_values and opened.group(1) not in ("values", "index_1", "index_2", "index_3"):
            current = opened.group(1)
        if current == table and re.match(r"\s*values\s*\(", line):
            in_values = True
        if in_values:
            rows.extend([float(value) for value in found.split(",")] for found in re.findall(r'"([^"]*)"', line))
            if ");" in line:
                in_values = False
    return rows


def replace_values(lines, table, rows):
    """Put rows in place of the values of one table, row by row."""
    out = []
    current = None
    in_values = False
    index = 0
    for line in lines:
        opened = re.match(r"\s*(\w+)\s*\(", line)
        if opened and not in_values and opened.group(1) not in ("values", "index_1", "index_2", "index_3"):
            current = opened.group(1)
        if current == table and re.match(r"\s*values\s*\(", line):
            in_values = True
        if in_values and current == table:
            def next_row(found):
                nonlocal index
                row = rows[index]
                index += 1
                return '"' + ",".join(number(value) for value in row) + '"'
            line = re.sub(r'"([^"]*)"', next_row, line)
            if ");" in line:
                in_values = False
        out.append(line)
    return out


def take_checks(lines, pin, clock, kind, checks, differences):
    """Put the timer's tables in place of the writer's in one check group."""
    for edge in ("rise", "fall"):
        table = f"{edge}_constraint"
        written = table_values(lines, table)
        if not written:
            continue
        timed = checks[(pin, clock, kind, edge)]
        if [len(row) for row in timed] != [len(row) for row in written]:
            raise ValueError(f"the timer's {kind} {edge} table of {pin} has another shape than the writer's")
        largest = max(abs(a - b) for timed_row, written_row in zip(timed, written) for a, b in zip(timed_row, written_row))
        differences.append((pin, clock, kind, edge, written[0][0] - timed[0][0], largest))
        lines = replace_values(lines, table, timed)
    return lines


def adjust_group(lines, pin, uncertainty, derates, credits, counts, checks, untimed, differences):
    text = "\n".join(lines)
    kind = re.search(r"timing_type : (\w+);", text)
    related = re.search(r'related_pin : "([^"]+)";', text)
    kind = kind.group(1) if kind else ""
    if kind in CHECKS:
        if not any(fnmatch.fnmatchcase(pin, pattern) for pattern in untimed):
            lines = take_checks(lines, pin, related.group(1), kind, checks, differences)
            counts["checks timed"] = counts.get("checks timed", 0) + 1
        margin = uncertainty[(related.group(1), CHECKS[kind])]
        counts[kind] = counts.get(kind, 0) + 1
        return change_values(lines, ("rise_constraint", "fall_constraint"), lambda value: value + margin)
    if kind in LAUNCHES:
        side = "early" if "sdf_cond" in text else "late"
        factor = derates[side]
        counts[kind] = counts.get(kind, 0) + 1
        for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
            credit = credits[(pin, edge, side)]
            lines = change_values(lines, (table,), lambda value: value * factor - credit)
        return lines
    if kind in LATENCIES:
        factor = derates[LATENCIES[kind]]
        counts[kind] = counts.get(kind, 0) + 1
        return change_values(lines, ("cell_rise", "cell_fall"), lambda value: value * factor)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="timing model written by the layout tool")
    parser.add_argument("--arrivals", required=True, help="arrivals of the outputs with and without the derates")
    parser.add_argument("--clocks", required=True, help="SDC file with the clock uncertainty")
    parser.add_argument("--derates", required=True, help="SDC file with the derates")
    parser.add_argument("--checks", required=True, help="setup and hold tables of the inputs from the timer")
    parser.add_argument("--untimed", nargs="*", default=[], help="ports whose checks keep the writer's tables")
    parser.add_argument("--check-report", required=True, help="TSV of the writer's check tables less the timer's")
    parser.add_argument("--lef", required=True, help="LEF view, for the die area")
    parser.add_argument("--leakage-w", type=float, required=True, help="leakage of the block in W")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.model, encoding="utf-8") as handle:
        lines = handle.read().splitlines()
    if not any(EARLY_MARK in line for line in lines[:10]):
        print("handoff_liberty: FAIL, the model does not say which groups hold the early times")
        return 1
    uncertainty = read_uncertainty(arguments.clocks)
    derates = read_cell_derates(arguments.derates)
    if set(derates) != {"early", "late"} or not uncertainty:
        print("handoff_liberty: FAIL, no design-wide cell derates or clock uncertainty in the constraints")
        return 1

    credits = read_wire_credits(arguments.arrivals, derates)
    checks = read_checks(arguments.checks)
    differences = []

    # Bring the model to sign-off's terms
    # The writer leaves the clock uncertainty out of the checks, so each clock's setup and hold
    # uncertainty is added to its setup and hold tables. It also leaves the derates off the
    # clock-to-output and clock tree arcs, though it derates the checks, so these take the
    # design-wide cell derate (early arcs 0.95, late 1.1235). Sign-off derates late wires by
    # 1.05 only, so each clock-to-output table then gives back what the cell derate put on the
    # wires of its path, as measured at the constraints' load. The clock tree arcs keep the
    # cell derate, which is slightly high on their wires.
    # The setup and hold tables of the inputs are first replaced by the timer's, point by point
    # (the model step says why), except those of the ports bounded by a maximum delay.
    out = []
    group = None
    depth = 0
    counts = {}
    pin = None
    for line in lines:
        opened = re.match(r'\s*pin\("?([^")]+)"?\)\s*\{', line)
        if group is None and opened:
            pin = opened.group(1)
        if group is None and re.match(r"\s*timing\s*\(\s*\)\s*\{", line):
            group = []
            depth = 0
        if group is None:
            out.append(line)
            continue
        group.append(line)
        depth += line.count("{") - line.count("}")
        if depth == 0:
            try:
                out.extend(adjust_group(group, pin, uncertainty, derates, credits, counts, checks,
                                        arguments.untimed, differences))
            except KeyError as error:
                print(f"handoff_liberty: FAIL, no figure for the arc of {pin} ({error})")
                return 1
            except ValueError as error:
                print(f"handoff_liberty: FAIL, {error}")
                return 1
            group = None

    # Give the die as the area and add the leakage
    # The writer's area is the sum of the cells (macros included); the block takes its whole die.
    text = "\n".join(out) + "\n"
    area = read_die_area(arguments.lef)
    leakage_pw = arguments.leakage_w * 1e12
    text, replaced = re.subn(r"(\n    area : )[\d.]+;",
                             lambda found: f"{found.group(1)}{area:.3f};\n    cell_leakage_power : {leakage_pw:.1f};",
                             text, count=1)
    if not replaced or "leakage_power_unit : 1pW;" not in text:
        print("handoff_liberty: FAIL, no cell area or no leakage unit of 1 pW in the model")
        return 1
    used = {(pin, clock, kind, edge) for pin, clock, kind, edge, _, _ in differences}
    if used != set(checks):
        print(f"handoff_liberty: FAIL, {len(set(checks) - used)} of the timer's tables match no group of the model")
        return 1

    # Say how far the writer's check tables stand from the timer's
    with open(arguments.check_report, "w", encoding="utf-8") as handle:
        handle.write("port\tclock\tcheck\tedge\twriter_less_timer_at_0_ps\tlargest_difference_ps\n")
        for pin, clock, kind, edge, first, largest in differences:
            handle.write(f"{pin}\t{clock}\t{kind}\t{edge}\t{first:.2f}\t{largest:.2f}\n")
    worst = max(differences, key=lambda found: found[5])
    apart = [found for found in differences if found[5] > 1.0]
    print(f"handoff_liberty: {len(differences)} check tables timed; the writer's differ by at most "
          f"{worst[5]:.2f} ps ({worst[0]} {worst[2]} {worst[3]}), by more than 1 ps in {len(apart)}"
          + "".join(f"\nhandoff_liberty: writer less timer, {pin} {kind} {edge}: {first:+.2f} ps at the first point, "
                    f"{largest:.2f} ps at most" for pin, _, kind, edge, first, largest in apart))

    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.write(text)
    print(f"handoff_liberty: wrote {arguments.output}, area {area:.1f} um2, leakage {arguments.leakage_w * 1e3:.3f} mW, "
          + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
