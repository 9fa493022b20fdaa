#!/usr/bin/env python3
"""LEF view of griffon_csd from the layout tool's abstract"""

import argparse
import csv
import re
import sys

METALS = [f"M{index}" for index in range(1, 10)]
SUPPLY_LAYERS = ("M8", "M9")
UNITS = 1000


def to_units(text):
    return round(float(text) * UNITS)


def to_microns(value):
    return f"{value / UNITS:.3f}".rstrip("0").rstrip(".")


def read_halos(tech_lef):
    """Widest spacing of each metal, from its SPACING and SPACINGTABLE statements."""
    with open(tech_lef, encoding="utf-8") as handle:
        text = handle.read()
    halos = {}
    for layer, body in re.findall(r"^LAYER (M\d)\b(.*?)^END \1\b", text, re.S | re.M):
        body = re.sub(r'"[^"]*"', "", body)
        body = re.sub(r"#[^\n]*", "", body)
        values = [float(value) for value in re.findall(r"\bSPACING\s+([\d.]+)", body)]
        for table in re.findall(r"SPACINGTABLE(.*?);", body, re.S):
            for row in re.findall(r"WIDTH\s+([\d.\s]+)", table):
                values.extend(float(value) for value in row.split()[1:])
        halos[layer] = to_units(max(values))
    return halos


def parse_abstract(text):
    size = re.search(r"\n  SIZE ([\d.]+) BY ([\d.]+) ;", text)
    die = (0, 0, to_units(size.group(1)), to_units(size.group(2)))
    pins = {}
    for name, body in re.findall(r"\n  PIN (\S+)\n(.*?)\n  END \1(?=\n)", text, re.S):
        shapes = []
        layer = None
        for line in body.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer, tuple(to_units(value) for value in found.groups())))
        pins[name] = shapes
    obstruction = re.search(r"\n  OBS\n(.*?)\n  END\n", text, re.S)
    blocked = re.findall(r"LAYER (\S+) ;", obstruction.group(1)) if obstruction else []
    return die, pins, blocked


def read_straps(path):
    straps = {}
    with open(path, encoding="utf-8") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            box = tuple(to_units(row[key]) for key in ("x1", "y1", "x2", "y2"))
            straps.setdefault((row["net"], row["layer"]), []).append(box)
    return straps


def subtract(die, holes):
    """Rectangles that cover the die less the holes, from horizontal slabs merged upward."""
    x_low, y_low, x_high, y_high = die
    clipped = []
    for x1, y1, x2, y2 in holes:
        x1, y1, x2, y2 = max(x1, x_low), max(y1, y_low), min(x2, x_high), min(y2, y_high)
        if x1 < x2 and y1 < y2:
            clipped.append((x1, y1, x2, y2))
    edges = sorted({y_low, y_high} | {y for hole in clipped for y in (hole[1], hole[3])})
    finished = []
    open_rects = {}
    for bottom, top in zip(edges, edges[1:]):
        covered = sorted((hole[0], hole[2]) for hole in clipped if hole[1] < top and hole[3] > bottom)
        free = []
        cursor = x_low
        for start, end in covered:
            if start > cursor:
                free.append((cursor, start))
            cursor = max(cursor, end)
        if cursor < x_high:
            free.append((cursor, x_high))
        still_open = {}
        for span in free:
            still_open[span] = open_rects.pop(span, bottom)
        for (start, end), began in open_rects.items():
            finished.append((start, began, end, bottom))
        open_rects = still_open
    for (start, end), began in open_rects.items():
        finished.append((start, began, end, y_high))
    return sorted(finished, key=lambda rect: (rect[1], rect[0]))


def grow(box, halo):
    return (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--abstract", required=True, help="abstract written by the layout tool")
    parser.add_argument("--straps", required=True, help="supply straps on M8 and M9")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the spacing of each metal")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    with open(arguments.abstract, encoding="utf-8") as handle:
        text = handle.read()
    die, pins, blocked = parse_abstract(text)
    straps = read_straps(arguments.straps)
    halos = read_halos(arguments.tech_lef)
    print(f"handoff_lef: {len(pins)} pins, blocked layers {' '.join(blocked)}")

    # Check what the abstract holds
    missing = [layer for layer in METALS if layer not in blocked]
    if missing:
        print(f"handoff_lef: FAIL, the abstract blocks none of {' '.join(missing)}")
        return 1
    for net in ("VDD", "VSS"):
        on_m9 = sorted(box for layer, box in pins.get(net, []) if layer == "M9")
        if on_m9 != sorted(straps.get((net, "M9"), [])):
            print(f"handoff_lef: FAIL, the {net} pin differs from its M9 straps")
            return 1
        if not straps.get((net, "M8")):
            print(f"handoff_lef: FAIL, {net} has no M8 strap")
            return 1

    # Add the M8 straps to the supply pins
    # The abstract takes a supply pin from the block's own pin shapes, which lie on M9 only.
    for net in ("VDD", "VSS"):
        boxes = straps[(net, "M8")]
        pins[net] = pins[net] + [("M8", box) for box in boxes]
        rects = "".join(f"        RECT  {' '.join(to_microns(value) for value in box)} ;\n" for box in boxes)
        text = re.sub(rf"(\n  PIN {net}\n.*?\n    PORT\n)", lambda found: found.group(1) + "      LAYER M8 ;\n" + rects,
                      text, count=1, flags=re.S)

    # Block each metal outside the pins
    # Every pin is cleared by the widest spacing of its layer, so that a top-level wire of
    # any width can land on it. The threshold-voltage layers of the abstract are left out.
    holes = {layer: [] for layer in METALS}
    for shapes in pins.values():
        for layer, box in shapes:
            if layer in holes:
                holes[layer].append(grow(box, halos[layer]))
    lines = ["  OBS"]
    for layer in METALS:
        rects = subtract(die, holes[layer])
        lines.append(f"    LAYER {layer} ;")
        lines.extend(f"     RECT  {' '.join(to_microns(value) for value in rect)} ;" for rect in rects)
        print(f"handoff_lef: {layer} {len(holes[layer])} pin shapes cleared by "
              f"{to_microns(halos[layer])} um, {len(rects)} obstruction rectangles")
    text = re.sub(r"\n  OBS\n.*?\n  END\n", lambda found: "\n" + "\n".join(lines) + "\n  END\n", text, count=1, flags=re.S)

    # Write the view
    text = re.sub(r"^# generated-by: .*\n", "", text)
    header = "# Abstract of griffon_csd, written by flow/handoff.tcl and scripts/handoff_lef.py\n"
    with open(arguments.output, "w", encoding="utf-8") as handle:
        handle.write(header + text)
    print(f"handoff_lef: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
