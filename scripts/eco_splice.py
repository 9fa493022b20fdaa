#!/usr/bin/env python3
"""Splice of an ECO's routed nets"""

import argparse
import re
import sys

WIRING = re.compile(r"\s*\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\b")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\+\s*SYNTHESIZED)?\s*\)")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def open_def(path, mode="r"):
    """Open a DEF so that every byte and line end passes unchanged."""
    return open(path, mode, encoding="latin-1", newline="")


def read_names(path):
    """Return the net names of a list, one a line, without blanks and comments."""
    names = []
    with open(path) as handle:
        for line in handle:
            name = line.strip()
            if name and not name.startswith("#") and name not in names:
                names.append(name)
    return names


def def_items(handle, wanted):
    """Yield the DEF's lines, with the NETS entries of wanted nets as lists of lines.

    Each item is (None, line) or (name, lines).
    """
    in_nets = False
    in_entry = False
    for line in handle:
        if in_entry:
            yield None, line
            in_entry = not line.rstrip().endswith(";")
            continue
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets and line.lstrip().startswith("- "):
            name = line.split()[1]
            if name in wanted:
                lines = [line]
                while not lines[-1].rstrip().endswith(";"):
                    following = next(handle, None)
                    if following is None:
                        raise ValueError(f"the entry of {name} has no end")
                    lines.append(following)
                yield name, lines
                continue
            in_entry = not line.rstrip().endswith(";")
        yield None, line


def read_entries(path, wanted):
    """Return the database units per micron and the NETS entries of the wanted nets."""
    units = 1000
    entries = {}
    with open_def(path) as handle:
        for name, item in def_items(handle, wanted):
            if name is not None:
                entries[name] = item
            elif item.startswith("UNITS DISTANCE MICRONS"):
                units = int(item.split()[3])
    return units, entries


def unterminated(line):
    """Return a line without its closing semicolon and line end."""
    return re.sub(r"\s*;\s*$", "", line.rstrip("\r\n"))


def split_entry(lines):
    """Return the head, the wiring and the tail lines of a NETS entry, without the semicolon."""
    body = lines[:-1] + [unterminated(lines[-1]) + "\n"]
    if not body[-1].strip():
        body.pop()
    head, wiring, tail = [], [], []
    for line in body:
        if tail:
            tail.append(line)
        elif WIRING.match(line) or (wiring and not line.lstrip().startswith("+")):
            wiring.append(line)
        elif wiring:
            tail.append(line)
        else:
            head.append(line)
    return head, wiring, tail


def connections(head):
    """Return the sorted pins of a net's head."""
    return sorted(CONNECTION.findall("".join(head)))


def join_entry(head, wiring, tail):
    """Return the lines of an entry with its closing semicolon."""
    lines = head + wiring + tail
    lines[-1] = unterminated(lines[-1]) + " ;\n"
    return lines


def wiring_figures(wiring):
    """Return the length in DEF units, the layers of wire and the via count of a net."""
    length = 0
    layers = set()
    vias = 0
    text = " ".join(line.strip() for line in wiring)
    for statement in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD)\s+|\bNEW\s+", text)[1:]:
        tokens = re.findall(r"\(|\)|[^\s()]+", statement)
        layer = tokens[0]
        last = None
        index = 1
        while index < len(tokens):
            token = tokens[index]

            # Read a point, with * for a repeated value
            if token == "(":
                end = tokens.index(")", index)
                values = tokens[index + 1:end]
                index = end
                if last is None:
                    point = (int(values[0]), int(values[1]))
                else:
                    point = (last[0] if values[0] == "*" else int(values[0]),
                             last[1] if values[1] == "*" else int(values[1]))
                    length += abs(point[0] - last[0]) + abs(point[1] - last[1])
                    layers.add(layer)
                last = point

            # Skip a patch, a virtual step and the options of a point
            elif token == "RECT":
                index = tokens.index(")", index)
                layers.add(layer)
            elif token == "VIRTUAL":
                last = None
            elif token in ("MASK", "STYLE", "TAPERRULE"):
                index += 1
            elif token in ORIENTATIONS or token in ("TAPER", ";") or token.lstrip("-").isdigit():
                pass

            # Count a via
            else:
                vias += 1
            index += 1
    return length, layers, vias


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="patched DEF, changed nets unrouted")
    parser.add_argument("--session", required=True, help="DEF written by the routing session")
    parser.add_argument("--nets", required=True, help="changed nets, one a line")
    parser.add_argument("--output", required=True, help="ECO DEF")
    arguments = parser.parse_args()

    names = read_names(arguments.nets)
    if not names:
        print(f"eco_splice: FAIL, {arguments.nets} names no net")
        return 1
    wanted = set(names)

    # Take the changed nets from both layouts
    print(f"eco_splice: {len(names)} changed nets, reading {arguments.session}", flush=True)
    units, routed = read_entries(arguments.session, wanted)
    print(f"eco_splice: reading {arguments.def_path}", flush=True)
    patched_units, patched = read_entries(arguments.def_path, wanted)
    if units != patched_units:
        print(f"eco_splice: FAIL, {units} units per micron in {arguments.session}, {patched_units} in {arguments.def_path}")
        return 1

    # Check each net before writing
    faults = []
    spliced = {}
    print(f"{'net':48} {'pins':>4} {'wire_um':>9} {'vias':>5}  layers")
    for name in names:
        if name not in patched:
            faults.append(f"{name} is not in the NETS of {arguments.def_path}")
            continue
        if name not in routed:
            faults.append(f"{name} is not in the NETS of {arguments.session}")
            continue
        head, _, tail = split_entry(patched[name])
        routed_head, wiring, _ = split_entry(routed[name])
        pins = connections(head)
        if pins != connections(routed_head):
            faults.append(f"{name} has other pins in {arguments.session} than in {arguments.def_path}")
            continue

        # A net of one pin needs no wire, any other must have some
        if not wiring and len(pins) > 1:
            faults.append(f"{name} has {len(pins)} pins but no wiring in {arguments.session}")
            continue
        length, layers, vias = wiring_figures(wiring)
        print(f"{name:48} {len(pins):4} {length / units:9.3f} {vias:5}  {' '.join(sorted(layers)) or 'none'}")
        spliced[name] = join_entry(head, wiring, tail)
    if faults:
        for fault in faults:
            print(f"eco_splice: FAIL, {fault}")
        return 1

    # Write the patched layout with the new wiring
    with open_def(arguments.def_path) as source, open_def(arguments.output, "w") as output:
        for name, item in def_items(source, wanted):
            if name is None:
                output.write(item)
            else:
                output.writelines(spliced[name])
    total = sum(wiring_figures(split_entry(lines)[1])[0] for lines in spliced.values())
    print(f"eco_splice: {len(spliced)} nets spliced, {total / units:.3f} um of wire, wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
