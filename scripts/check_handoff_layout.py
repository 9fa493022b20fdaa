#!/usr/bin/env python3
"""Layout views of griffon_csd read back in KLayout"""

import argparse
import re
import sys

import klayout.db as db

METALS = [f"M{index}" for index in range(1, 10)]
SUPPLIES = ("VDD", "VSS")
SUPPLY_LAYERS = ("M8", "M9")


def read_def_pins(path):
    """Die, component count and the layer of every pin, from the DEF's header and PINS section."""
    die = None
    components = None
    pins = {}
    with open(path, encoding="utf-8") as handle:
        name = None
        for line in handle:
            if die is None and line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS "):
                components = int(line.split()[1])
            elif line.startswith("PINS "):
                name = ""
            elif name is not None:
                if line.startswith("END PINS"):
                    break
                found = re.match(r"\s*- (\S+) \+ NET", line)
                if found:
                    name = found.group(1)
                found = re.search(r"\+ LAYER (\S+)", line)
                if found:
                    pins.setdefault(name, set()).add(found.group(1))
    return die, components, pins


def layer_region(layout, cell, name):
    index = layout.find_layer(name)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def labels(layout, cell, layer):
    index = layout.find_layer(f"{layer}.LABEL")
    if index is None:
        return []
    return [(shape.text_string, shape.text_pos) for shape in cell.shapes(index).each() if shape.is_text()]


def check_lef(arguments, die, def_pins):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [arguments.tech_lef]
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(arguments.lef, options)
    cell = layout.cell(arguments.top)
    faults = []
    if cell is None:
        return [f"no macro {arguments.top}"]
    outline = layer_region(layout, cell, "OUTLINE").bbox()
    if outline != die:
        faults.append(f"outline {outline} is not the die {die}")

    # Match every DEF pin to a pin shape with its label, on its layer
    found = {}
    for layer in METALS:
        shapes = layer_region(layout, cell, f"{layer}.PIN")
        for name, position in labels(layout, cell, layer):
            touching = shapes.interacting(db.Region(db.Box(position, position).enlarged(1, 1)))
            found.setdefault(name, {})[layer] = touching
    edge = db.Region(die) - db.Region(die.enlarged(-1, -1))
    signals = 0
    for name, layers in sorted(def_pins.items()):
        if name in SUPPLIES:
            continue
        signals += 1
        for layer in layers:
            shapes = found.get(name, {}).get(layer)
            if shapes is None or shapes.is_empty():
                faults.append(f"pin {name} has no shape on {layer}")
            elif shapes.interacting(edge).is_empty():
                faults.append(f"pin {name} on {layer} does not reach the edge")
    for name in SUPPLIES:
        for layer in SUPPLY_LAYERS:
            shapes = found.get(name, {}).get(layer)
            if shapes is None or shapes.is_empty():
                faults.append(f"supply pin {name} has no shape on {layer}")
    extra = sorted(set(found) - set(def_pins))
    if extra:
        faults.append(f"pins that the DEF lacks: {extra[:5]}")

    # Block each metal outside the pins
    for layer in METALS:
        blocked = layer_region(layout, cell, f"{layer}.OBS")
        if blocked.is_empty():
            faults.append(f"no obstruction on {layer}")
            continue
        overlap = blocked & layer_region(layout, cell, f"{layer}.PIN")
        if not overlap.is_empty():
            faults.append(f"{layer} obstruction covers pins at {overlap.bbox()}")
        share = blocked.area() / db.Region(die).area()
        print(f"check_handoff_layout: LEF {layer} {layer_region(layout, cell, f'{layer}.PIN').count()} pin shapes, "
              f"obstruction over {share:.1%} of the die")
    supply_counts = ", ".join(f"{name} {' '.join(sorted(found.get(name, {})))}" for name in SUPPLIES)
    print(f"check_handoff_layout: LEF {arguments.lef}: {signals} signal pins, supplies {supply_counts}, "
          f"size {die.width() / 1000:.3f} x {die.height() / 1000:.3f} um")
    return faults


def check_gds(arguments, die, components):
    layout = db.Layout()
    layout.read(arguments.gds)
    faults = []
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        return [f"top cells {tops}, not {arguments.top}"]
    cell = layout.top_cell()
    die = db.Box(die.p1 * (0.001 / layout.dbu), die.p2 * (0.001 / layout.dbu))

    # Count the placed cells, leaving out the via cells of the wiring
    placed = sum(1 for inst in cell.each_inst() if re.search(arguments.cell_pattern, inst.cell.name))
    empty = sorted({layout.cell(index).name for index in cell.called_cells() if layout.cell(index).is_empty()})
    print(f"check_handoff_layout: GDS {arguments.gds}: {placed} instances of {len(list(cell.called_cells()))} cells, "
          f"bounding box {cell.bbox()}, {len(layout.layer_indexes())} layers, cells without layout {empty}")
    if placed != components:
        faults.append(f"{placed} instances where the DEF has {components}")
    if not die.contains(cell.bbox().p1) or not die.contains(cell.bbox().p2):
        faults.append(f"layout {cell.bbox()} reaches beyond the die {die}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF, for the die and the pins")
    parser.add_argument("--top", default="griffon_csd")
    parser.add_argument("--cell-pattern", default=r"_ASAP7_75t_|^fakeram", help="names of placed cells")
    arguments = parser.parse_args()

    die, components, def_pins = read_def_pins(arguments.def_path)
    print(f"check_handoff_layout: DEF {arguments.def_path}: die {die}, {len(def_pins)} pins, {components} components")
    faults = check_lef(arguments, die, def_pins) + check_gds(arguments, die, components)
    for fault in faults[:20]:
        print(f"check_handoff_layout: FAIL, {fault}")
    if faults:
        print(f"check_handoff_layout: FAIL, {len(faults)} faults")
        return 1
    print("check_handoff_layout: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
