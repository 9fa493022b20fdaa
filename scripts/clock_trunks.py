#!/usr/bin/env python3
"""Clock trunk layer report"""

import argparse
import re
import sys
from collections import defaultdict


def read_lefs(paths):
    """Return routing layers in order, via layers, cell sizes and pin directions."""
    layers = []
    via_layers = {}
    sizes = {}
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()

        # Collect the routing layers in stack order
        for name, kind in re.findall(r"^\s*LAYER\s+(\S+)\s*\n\s*TYPE\s+(\S+)\s*;", text, re.M):
            if kind == "ROUTING" and name not in layers:
                layers.append(name)

        # Collect the layers of each fixed via
        for name, body in re.findall(r"^\s*VIA\s+(\S+).*?\n(.*?)^\s*END\s+\1", text, re.M | re.S):
            via_layers[name] = re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)

        # Collect cell sizes and pin directions
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin_body)
                if direction:
                    directions[(name, pin)] = direction.group(1)
    return layers, via_layers, sizes, directions


def statements(handle, end):
    """Yield the ';'-terminated statements of a DEF section."""
    buffer = []
    for line in handle:
        if line.startswith(end):
            return
        buffer.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path, via_layers, routing):
    """Return units, components, port points and the clock nets with their wiring."""
    units = 1000.0
    components = {}
    ports = defaultdict(list)
    nets = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])

            # Take generated vias' layers
            elif line.startswith("VIAS"):
                for text in statements(handle, "END VIAS"):
                    match = re.match(r"\s*-\s+(\S+)", text)
                    if match:
                        found = re.findall(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", text)
                        rects = re.findall(r"\+\s*RECT\s+(\S+)", text)
                        via_layers[match.group(1)] = list(found[0]) if found else rects

            # Place each component
            elif line.startswith("COMPONENTS"):
                for text in statements(handle, "END COMPONENTS"):
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+)", text)
                    place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
                    if match and place:
                        components[match.group(1)] = (match.group(2), int(place.group(1)), int(place.group(2)),
                                                      place.group(3))

            # Place each port
            elif line.startswith("PINS"):
                for text in statements(handle, "END PINS"):
                    match = re.match(r"\s*-\s+(\S+)\s+\+\s*NET\s+(\S+)", text)
                    place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if match and place:
                        ports[match.group(1)].append((int(place.group(1)), int(place.group(2))))

            # Keep the clock nets
            elif line.startswith("NETS"):
                for text in statements(handle, "END NETS"):
                    if not re.search(r"\+\s*USE\s+CLOCK", text):
                        continue
                    name = text.split()[1]
                    head = re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|USE|SOURCE|WEIGHT)", text, maxsplit=1)[0]
                    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                    nets.append((name, pins, wire_segments(text, via_layers, routing)))
    return units, components, ports, nets


def wire_segments(text, via_layers, routing):
    """Return (layer, x0, y0, x1, y1) for each drawn segment of a net."""
    segments = []
    for statement in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", text)[1:]:
        tokens = re.findall(r"\(|\)|[^\s()]+", statement.split("+")[0].split(";")[0])
        if not tokens:
            continue
        layer = tokens[0]
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]

            # Read a point, with * for a repeated value
            if token == "(":
                values = []
                index += 1
                while tokens[index] != ")":
                    values.append(tokens[index])
                    index += 1
                if last is None:
                    point = (int(values[0]), int(values[1]))
                else:
                    point = (last[0] if values[0] == "*" else int(values[0]),
                             last[1] if values[1] == "*" else int(values[1]))
                if last is not None and point != last:
                    segments.append((layer, last[0], last[1], point[0], point[1]))
                last = point

            # Skip a patch with its four values
            elif token == "RECT":
                index += 6

            # Skip a virtual point, a mask or a style
            elif token == "VIRTUAL":
                index += 4
                last = None
            elif token in ("MASK", "STYLE"):
                index += 1
            elif token == "TAPER":
                pass

            # Step through a via to its other layer
            elif token in via_layers:
                others = [name for name in via_layers[token] if name in routing and name != layer]
                if others:
                    layer = others[0]
            index += 1
    return segments


def outline(component, sizes, units, halo):
    """Return a cell's outline grown by the halo, in database units."""
    master, x, y, orientation = component
    width, height = sizes.get(master, (0.0, 0.0))
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    grow = halo * units
    return (x - grow, y - grow, x + width * units + grow, y + height * units + grow)


def outside_length(segment, boxes):
    """Return the length of an axis-aligned segment that lies outside all boxes."""
    layer, x0, y0, x1, y1 = segment
    horizontal = y0 == y1
    low, high = (min(x0, x1), max(x0, x1)) if horizontal else (min(y0, y1), max(y0, y1))
    across = y0 if horizontal else x0
    covered = []
    for box in boxes:
        start, end, side_low, side_high = (box[0], box[2], box[1], box[3]) if horizontal else \
            (box[1], box[3], box[0], box[2])
        if side_low <= across <= side_high and start < high and end > low:
            covered.append((max(start, low), min(end, high)))
    covered.sort()
    inside = 0
    reach = low
    for start, end in covered:
        if end > reach:
            inside += end - max(start, reach)
            reach = end
    return (high - low) - inside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEFs")
    parser.add_argument("--lowest", default="M6", help="lowest trunk layer")
    parser.add_argument("--limit", type=float, default=10.0, help="most wire below it, in um")
    parser.add_argument("--pin-access", type=float, default=2.0,
                        help="wire within this many um of a pin's cell counts as pin access")
    parser.add_argument("--buffers", default=r"^(BUF|INV|CKINV|HB)", help="clock buffer cells")
    parser.add_argument("--report", help="file for the table")
    arguments = parser.parse_args()

    print(f"clock_trunks: reading {len(arguments.lef)} LEF files", flush=True)
    layers, via_layers, sizes, directions = read_lefs(arguments.lef)
    if arguments.lowest not in layers:
        print(f"clock_trunks: FAIL, layer {arguments.lowest} is not a routing layer")
        return 1
    below = set(layers[:layers.index(arguments.lowest)])

    print(f"clock_trunks: reading {arguments.def_path}", flush=True)
    units, components, ports, nets = read_def(arguments.def_path, via_layers, set(layers))
    buffer_pattern = re.compile(arguments.buffers)

    # Pick the nets that drive clock buffers
    rows = []
    failures = 0
    for name, pins, segments in nets:
        buffers = [instance for instance, pin in pins if instance in components
                   and buffer_pattern.match(components[instance][0])
                   and directions.get((components[instance][0], pin)) == "INPUT"]
        if not buffers:
            continue

        # Grow each pin's cell into its pin access region
        boxes = []
        for instance, pin in pins:
            if instance == "PIN":
                for x, y in ports.get(pin, []):
                    grow = arguments.pin_access * units
                    boxes.append((x - grow, y - grow, x + grow, y + grow))
            elif instance in components:
                boxes.append(outline(components[instance], sizes, units, arguments.pin_access))

        # Sum the wire by layer
        lengths = defaultdict(float)
        outside = 0.0
        for segment in segments:
            length = abs(segment[3] - segment[1]) + abs(segment[4] - segment[2])
            lengths[segment[0]] += length / units
            if segment[0] in below:
                outside += outside_length(segment, boxes) / units
        total = sum(lengths.values())
        verdict = "FAIL" if outside > arguments.limit or total == 0 else "ok"
        failures += verdict == "FAIL"
        rows.append((name, len(buffers), lengths, total, outside, verdict))

    # Write the table
    header = ["net", "buffers"] + layers + ["total", f"below_{arguments.lowest}_outside_pin_access", "verdict"]
    lines = ["\t".join(header)]
    for name, count, lengths, total, outside, verdict in sorted(rows, key=lambda row: -row[4]):
        lines.append("\t".join([name, str(count)] + [f"{lengths.get(layer, 0.0):.2f}" for layer in layers]
                               + [f"{total:.2f}", f"{outside:.2f}", verdict]))
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    for line in lines[:11]:
        print(line)

    # Judge
    if not rows:
        print("clock_trunks: FAIL, no clock net drives a clock buffer")
        return 1
    worst = max(row[4] for row in rows)
    print(f"clock_trunks: {len(rows)} nets drive clock buffers, {failures} over {arguments.limit:g} um "
          f"below {arguments.lowest} outside pin access (worst {worst:.2f} um, pin access "
          f"{arguments.pin_access:g} um around each pin's cell)")
    print("clock_trunks: FAIL" if failures else "clock_trunks: PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
