#!/usr/bin/env python3
"""SLVT share of the standard cells"""

import argparse
import re
import sys
from collections import Counter

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def read_lefs(paths):
    """Return the class and area of every macro of the LEFs."""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            kind = re.search(r"^\s*CLASS\s+([^;]*?)\s*;", body, re.M)
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            masters[name] = (kind.group(1).split() if kind else [],
                             float(size.group(1)) * float(size.group(2)) if size else 0.0)
    return masters


def sort_master(kind):
    """Tell whether a master counts as a standard cell, or why not."""
    if not kind or kind[0] != "CORE":
        return "macro" if kind and kind[0] == "BLOCK" else "other"
    if len(kind) > 1 and kind[1] == "SPACER":
        return "fill"
    if len(kind) > 1 and kind[1] == "WELLTAP":
        return "tap"
    return "cell"


def read_components(path):
    """Count the instances of each master in a DEF."""
    masters = Counter()
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                break
        for line in handle:
            if line.startswith("END COMPONENTS"):
                break
            fields = line.split()
            if len(fields) >= 3 and fields[0] == "-":
                masters[fields[2]] += 1
    return masters


def read_limit(path):
    """Return the SLVT limit in percent and its basis from the specification's table."""
    with open(path) as handle:
        text = handle.read()
    found = re.search(r"^\s*\*\s+-\s+SLVT share\s*\n\s+-\s+at most\s+([\d.]+)%\s+of\s+(\w+)", text, re.M)
    if not found:
        return None, None
    return float(found.group(1)), found.group(2)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
    parser.add_argument("--spec", default="doc/specification.rst", help="specification with the SLVT share row")
    parser.add_argument("--report", help="file for the table")
    arguments = parser.parse_args()

    # Read the limit
    limit, basis = read_limit(arguments.spec)
    if limit is None:
        print(f"slvt_share: FAIL, no SLVT share row in {arguments.spec}")
        return 1
    if basis != "instances":
        print(f"slvt_share: FAIL, the SLVT limit counts {basis}, which this check does not measure")
        return 1
    print(f"slvt_share: limit {limit:g}% of instances, from {arguments.spec}", flush=True)

    # Read the views and the layout
    print(f"slvt_share: reading {len(arguments.lef)} LEF files", flush=True)
    masters = read_lefs(arguments.lef)
    print(f"slvt_share: reading {arguments.def_path}", flush=True)
    used = read_components(arguments.def_path)
    if not used:
        print(f"slvt_share: FAIL, no components in {arguments.def_path}")
        return 1
    unknown = sorted(name for name in used if name not in masters)
    if unknown:
        print(f"slvt_share: FAIL, {len(unknown)} masters are in no LEF, for example {unknown[:5]}")
        return 1

    # Sort the instances
    left_out = Counter()
    counts = Counter()
    areas = Counter()
    for name, count in used.items():
        kind, area = masters[name]
        role = sort_master(kind)
        if role != "cell":
            left_out[role] += count
            continue
        suffix = re.search(r"_ASAP7_75t_([A-Z]+)$", name)
        flavour = FLAVOURS.get(suffix.group(1), "other") if suffix else "other"
        counts[flavour] += count
        areas[flavour] += count * area
    total_count = sum(counts.values())
    total_area = sum(areas.values())
    if not total_count:
        print("slvt_share: FAIL, no standard cells")
        return 1
    print("slvt_share: left out " + ", ".join(f"{left_out[role]:,} {role}" for role in ("fill", "tap", "macro", "other")))

    # Print the table
    lines = ["flavour\tcells\tcell_share_pct\tarea_um2\tarea_share_pct"]
    for flavour in ("LVT", "RVT", "SLVT", "other"):
        lines.append(f"{flavour}\t{counts[flavour]}\t{100.0 * counts[flavour] / total_count:.2f}"
                     f"\t{areas[flavour]:.2f}\t{100.0 * areas[flavour] / total_area:.2f}")
    lines.append(f"total\t{total_count}\t100.00\t{total_area:.2f}\t100.00")
    for line in lines:
        print(line)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    # Judge by count
    # The specification counts instances, so the area share is printed for information only.
    share = 100.0 * counts["SLVT"] / total_count
    area_share = 100.0 * areas["SLVT"] / total_area
    verdict = "pass" if share <= limit else "FAIL"
    print(f"slvt_share: {verdict}, SLVT {counts['SLVT']:,} of {total_count:,} standard cells = {share:.2f}% "
          f"(limit {limit:g}%), {area_share:.2f}% of their area; fill, taps and macros left out")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
