#!/usr/bin/env python3
"""Tables of the integration notes"""

import argparse
import re
import sys
import textwrap
from collections import defaultdict

EDGES = ("west", "north", "east", "south")
STRAP_LAYERS = ("M8", "M9")
CLOCK_LINE = re.compile(r"^port_clocks: (\S+) (\d+) registers, arrival ([\d.]+) / ([\d.]+) / ([\d.]+) ps .*skew ([\d.]+) ps")
GROUP_LINE = re.compile(r"^(\w+)\s+(clk_\w+)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([-+][\d.]+)\s+"
                        r"([-+][\d.]+)\s+([\d.]+)\s+(pass|FAIL)$")
CHAIN_FIGURE = re.compile(r"^chain_(\d+)\s+(\d+)$")
ENABLE_LINE = re.compile(r"^scan_enable: (clk_\w+) (\d+) endpoints, worst setup slack (-?[\d.]+) ps at (\S+), "
                         r"(-?[\d.]+) ps from the pin; hold slack (-?[\d.]+) ps$")


class TableError(Exception):
    pass


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def microns(value, units):
    return f"{value / units:.3f}"


def statements(handle, end):
    """Yield the ';'-terminated statements of a DEF section."""
    buffer = []
    for line in handle:
        if line.startswith(end):
            return
        buffer.append(line.strip())
        if line.rstrip().endswith(";"):
            yield " ".join(buffer)
            buffer = []


def read_def(path):
    """Return units, die box, ports and M8/M9 power straps of a DEF."""
    units = None
    die = None
    ports = []
    straps = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", line)]
                die = (values[0], values[1], values[2], values[3])

            # Read each port with its shapes
            elif line.startswith("PINS"):
                for text in statements(handle, "END PINS"):
                    name = re.match(r"-\s+(\S+)", text)
                    direction = re.search(r"\+\s*DIRECTION\s+(\S+)", text)
                    use = re.search(r"\+\s*USE\s+(\S+)", text)
                    places = re.findall(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", text)
                    shapes = re.findall(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                        text)
                    if not name or not places or not shapes:
                        raise TableError(f"{path}: port statement without name, place or shape: {text[:80]}")
                    ports.append({"name": name.group(1),
                                  "direction": direction.group(1) if direction else "",
                                  "use": use.group(1) if use else "SIGNAL",
                                  "place": places[0], "shapes": shapes})

            # Keep the wide straps of the power grid
            elif line.startswith("SPECIALNETS"):
                net = None
                for text in statements(handle, "END SPECIALNETS"):
                    for part in re.split(r"(?=\s-\s)|\bNEW\b|\+\s*ROUTED\b", " " + text):
                        head = re.match(r"\s*-\s+(\S+)", part)
                        if head:
                            net = head.group(1)
                            continue
                        stripe = re.match(r"\s*(M\d+)\s+(\d+)\s+\+\s*SHAPE\s+STRIPE\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                          r"\s*\(\s*(\S+)\s+(\S+)\s*\)", part)
                        if stripe and stripe.group(1) in STRAP_LAYERS and net:
                            x0, y0 = int(stripe.group(3)), int(stripe.group(4))
                            x1 = x0 if stripe.group(5) == "*" else int(stripe.group(5))
                            y1 = y0 if stripe.group(6) == "*" else int(stripe.group(6))
                            straps.append((net, stripe.group(1), int(stripe.group(2)), x0, y0, x1, y1))
    if units is None or die is None:
        raise TableError(f"{path}: no UNITS or DIEAREA line")
    if not ports:
        raise TableError(f"{path}: no PINS section")
    return units, die, ports, straps


def pin_rows(units, die, ports):
    """Return one row for each signal port: name, direction, edge, layer, x, y."""
    x_low, y_low, x_high, y_high = die
    rows = []
    faults = []
    for port in ports:
        if port["use"] in ("POWER", "GROUND"):
            continue
        x, y, orientation = int(port["place"][0]), int(port["place"][1]), port["place"][2]
        if orientation != "N":
            faults.append(f"{port['name']} has orientation {orientation}, which the table does not turn")
            continue
        layer, left, bottom, right, top = port["shapes"][0]
        box = (x + int(left), y + int(bottom), x + int(right), y + int(top))
        touching = [edge for edge, touches in zip(EDGES, (box[0] <= x_low, box[3] >= y_high,
                                                           box[2] >= x_high, box[1] <= y_low)) if touches]
        if len(touching) != 1:
            faults.append(f"{port['name']} at ({microns(x, units)}, {microns(y, units)}) touches "
                          f"{len(touching)} edges of the die")
            continue
        rows.append((port["name"], port["direction"].lower(), touching[0], layer,
                     microns((box[0] + box[2]) / 2, units), microns((box[1] + box[3]) / 2, units)))
    rows.sort(key=lambda row: (EDGES.index(row[2]), natural(row[0])))
    return rows, faults


def strap_rows(units, straps):
    """Summarize the straps by layer and net: direction, width, count, pitch, first, last, extent."""
    groups = defaultdict(list)
    for net, layer, width, x0, y0, x1, y1 in straps:
        groups[(layer, net)].append((width, x0, y0, x1, y1))
    rows = []
    for (layer, net), shapes in sorted(groups.items()):
        horizontal = all(y0 == y1 for _, _, y0, _, y1 in shapes)
        widths = sorted({width for width, *_ in shapes})
        across = sorted({y0 if horizontal else x0 for _, x0, y0, _, _ in shapes})
        steps = sorted({b - a for a, b in zip(across, across[1:])})
        along_low = min(min(x0, x1) if horizontal else min(y0, y1) for _, x0, y0, x1, y1 in shapes)
        along_high = max(max(x0, x1) if horizontal else max(y0, y1) for _, x0, y0, x1, y1 in shapes)
        pieces = len(shapes) / len(across)
        rows.append({"layer": layer, "net": net, "direction": "east-west" if horizontal else "north-south",
                     "width": "/".join(microns(width, units) for width in widths), "count": len(across),
                     "pitch": "/".join(microns(step, units) for step in steps),
                     "first": microns(across[0], units), "last": microns(across[-1], units),
                     "extent": f"{microns(along_low, units)} to {microns(along_high, units)}",
                     "pieces": pieces})
    return rows


def pair_gaps(units, rows, straps):
    """Edge-to-edge gap from each VSS strap to the next VDD strap above it, on M8."""
    centres = defaultdict(set)
    width = {}
    for net, layer, strap_width, x0, y0, x1, y1 in straps:
        if layer == "M8":
            centres[net].add(y0)
            width[net] = strap_width
    if not centres.get("VSS") or not centres.get("VDD"):
        return set()
    gaps = set()
    vdd = sorted(centres["VDD"])
    for centre in sorted(centres["VSS"]):
        above = [other for other in vdd if other > centre]
        if above:
            gaps.add(microns(above[0] - centre - (width["VSS"] + width["VDD"]) / 2, units))
    return gaps


def read_port_clocks(path):
    """Return the clock lines and the group table of the port register clock report."""
    clocks = []
    groups = []
    verdict = None
    with open(path) as handle:
        for line in handle:
            line = line.rstrip()
            found = CLOCK_LINE.match(line)
            if found:
                clocks.append(found.groups())
            found = GROUP_LINE.match(line)
            if found:
                groups.append(found.groups())
            if line.startswith("port_clocks: pass") or line.startswith("port_clocks: FAIL"):
                verdict = line
    if not clocks or not groups:
        raise TableError(f"{path}: no clock or port group lines of the port register clock report")
    if verdict is None or not verdict.startswith("port_clocks: pass"):
        raise TableError(f"{path}: the report did not pass ({verdict or 'no verdict'})")
    return clocks, groups


def read_scan_enable(path):
    """Return clock, loads, setup slack, worst load, delay and hold slack of the scan enable report."""
    rows = []
    done = False
    with open(path) as handle:
        for line in handle:
            found = ENABLE_LINE.match(line.rstrip())
            if found:
                rows.append(found.groups())
            done = done or line.startswith("scan_enable: done")
    if not rows or not done:
        raise TableError(f"{path}: the scan enable report did not finish")
    return rows


def read_chains(figures, table):
    """Return chain, clock, flops and polarity of each scan chain."""
    lengths = {}
    with open(figures) as handle:
        for line in handle:
            found = CHAIN_FIGURE.match(line.strip())
            if found:
                lengths[int(found.group(1))] = int(found.group(2))
    polarity = {}
    with open(table) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 5:
                chain, clock, length, _, inverted = (int(field) for field in fields)
                polarity[chain] = (clock, length, inverted)
    if not lengths:
        raise TableError(f"{figures}: no chain_N figures")
    if sorted(lengths) != sorted(polarity):
        raise TableError(f"{figures} lists chains {sorted(lengths)}, {table} lists {sorted(polarity)}")
    rows = []
    for chain in sorted(lengths):
        clock, length, inverted = polarity[chain]
        if length != lengths[chain]:
            raise TableError(f"chain {chain}: {lengths[chain]} flops at placement, {length} in the netlist")
        rows.append((chain, "clk_fe" if clock else "clk_core", length, "inverted" if inverted else "true"))
    return rows


def csv_table(header, rows, widths):
    lines = [".. csv-table::", "   :header: " + ", ".join(f'"{name}"' for name in header),
             "   :widths: " + " ".join(str(width) for width in widths), ""]
    for row in rows:
        lines.append(("   " + ", ".join(f'"{value}"' if "," in str(value) else str(value) for value in row)).rstrip())
    return lines


def paragraph(text):
    return textwrap.wrap(text, width=79, break_on_hyphens=False) + [""]


def caption(source, run):
    return paragraph(f"Generated by ``scripts/integration_tables.py`` from {source} of {run}.")


def pin_block(rows, units, die, run):
    counts = {edge: sum(1 for row in rows if row[2] == edge) for edge in EDGES}
    text = caption("the final DEF", run)
    text += paragraph(f"The die is {microns(die[2] - die[0], units)} x {microns(die[3] - die[1], units)} um. "
                      f"It has {len(rows)} signal pins: "
                      + ", ".join(f"{counts[edge]} on the {edge} edge" for edge in EDGES if counts[edge])
                      + ". Positions are the centres of the pin shapes, from the block's south-west corner.")
    text += csv_table(("Pin", "Direction", "Edge", "Layer", "x (um)", "y (um)"), rows, (30, 14, 12, 10, 14, 14))
    return text


def strap_block(rows, gaps, run):
    text = caption("the final DEF", run)
    table = []
    for row in rows:
        extent = row["extent"] if row["pieces"] == 1 else f"{row['extent']}, in pieces"
        table.append((row["layer"], row["net"], row["direction"], row["width"], row["count"], row["pitch"],
                      row["first"], row["last"], extent))
    text += csv_table(("Layer", "Net", "Runs", "Width (um)", "Straps", "Pitch (um)", "First centre (um)",
                       "Last centre (um)", "Extent (um)"), table, (8, 8, 12, 10, 8, 10, 12, 12, 24))
    if gaps:
        text += [""] + paragraph(f"On M8 each VSS strap has its VDD strap {' or '.join(sorted(gaps))} um above it, "
                                 "edge to edge. Centres are measured across the strap (y for M8, x for M9) from "
                                 "the block's south-west corner.")[:-1]
    return text


def clock_block(clocks, groups, run):
    text = caption("the port register clock report (``make check_port_clocks``)", run)
    order = [clock for clock, *_ in clocks]
    table = [(clock, "all registers", count, low, mean, high, skew, "", "")
             for clock, count, low, mean, high, skew in clocks]
    for group, clock, count, low, mean, high, skew, mean_offset, worst, bar, _ in groups:
        mean_offset = "0.0" if float(mean_offset) == 0 else mean_offset
        table.append((clock, group, count, low, mean, high, skew, mean_offset, f"{worst} (bar {bar})"))
    table.sort(key=lambda row: order.index(row[0]) if row[0] in order else len(order))
    text += csv_table(("Clock", "Registers of", "Count", "Min (ps)", "Mean (ps)", "Max (ps)", "Skew (ps)",
                       "Mean offset (ps)", "Worst offset (ps)"), table, (10, 16, 8, 8, 8, 8, 8, 10, 14))
    return text


def chain_block(rows, run):
    text = caption("the placement figures and the gate-level chain table", run)
    table = [(chain, f"``scan_in[{chain}]``", f"``scan_out[{chain}]``", clock, length, polarity)
             for chain, clock, length, polarity in rows]
    text += csv_table(("Chain", "Input", "Output", "Clock", "Flops", "Bit at the output"), table,
                      (8, 16, 16, 12, 10, 16))
    return text


def enable_block(rows, run):
    text = caption("the scan enable report (``scripts/scan_enable.tcl``)", run)
    table = [(clock, loads, setup, f"``{load}``", delay, hold) for clock, loads, setup, load, delay, hold in rows]
    text += csv_table(("Clock", "Loads", "Setup slack (ps)", "Worst load", "Delay from the pin (ps)",
                       "Hold slack (ps)"), table, (10, 8, 10, 34, 12, 10))
    return text


def replace_block(document, name, lines):
    begin = f".. begin generated {name}"
    end = f".. end generated {name}"
    pattern = re.compile(rf"^{re.escape(begin)}\n.*?^{re.escape(end)}$", re.M | re.S)
    if not pattern.search(document):
        raise TableError(f"the document has no '{begin}' ... '{end}' lines")
    return pattern.sub(lambda _: "\n".join([begin, ""] + lines + ["", end]), document, count=1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="run and commit that made the inputs, as the tables name it")
    parser.add_argument("--def", dest="def_path", help="final DEF, for the pins and the power straps")
    parser.add_argument("--port-clocks", help="log of the port register clock report")
    parser.add_argument("--chains", help="placement figures with the chain_N lengths")
    parser.add_argument("--chain-table", help="chain table of the gate-level scan run")
    parser.add_argument("--scan-enable", help="log of the scan enable report")
    parser.add_argument("--doc", help="document whose generated blocks are replaced; without it the blocks are printed")
    options = parser.parse_args()

    blocks = {}
    try:
        if options.def_path:
            print(f"integration_tables: reading {options.def_path}", file=sys.stderr, flush=True)
            units, die, ports, straps = read_def(options.def_path)
            rows, faults = pin_rows(units, die, ports)
            if faults:
                raise TableError("; ".join(faults[:5]) + (f" and {len(faults) - 5} more" if len(faults) > 5 else ""))
            power = [port["name"] for port in ports if port["use"] in ("POWER", "GROUND")]
            print(f"integration_tables: {len(rows)} signal pins, supply pins {' '.join(power) or 'none'}",
                  file=sys.stderr)
            blocks["pins"] = pin_block(rows, units, die, options.run)
            found = strap_rows(units, straps)
            if {row["layer"] for row in found} != set(STRAP_LAYERS):
                raise TableError(f"{options.def_path}: no straps on {' and '.join(STRAP_LAYERS)} in SPECIALNETS")
            for row in found:
                print(f"integration_tables: {row['layer']} {row['net']} {row['count']} straps of {row['width']} um, "
                      f"pitch {row['pitch']} um", file=sys.stderr)
            blocks["straps"] = strap_block(found, pair_gaps(units, found, straps), options.run)
        if options.port_clocks:
            print(f"integration_tables: reading {options.port_clocks}", file=sys.stderr, flush=True)
            blocks["clocks"] = clock_block(*read_port_clocks(options.port_clocks), options.run)
        if options.chains or options.chain_table:
            if not (options.chains and options.chain_table):
                raise TableError("--chains and --chain-table go together")
            print(f"integration_tables: reading {options.chains} and {options.chain_table}", file=sys.stderr)
            blocks["chains"] = chain_block(read_chains(options.chains, options.chain_table), options.run)
        if options.scan_enable:
            print(f"integration_tables: reading {options.scan_enable}", file=sys.stderr, flush=True)
            blocks["scan enable"] = enable_block(read_scan_enable(options.scan_enable), options.run)
        if not blocks:
            raise TableError("nothing to do: give --def, --port-clocks, --scan-enable or --chains with --chain-table")

        # Write the blocks
        if options.doc:
            with open(options.doc, encoding="utf-8") as handle:
                document = handle.read()
            for name, lines in blocks.items():
                document = replace_block(document, name, lines)
            with open(options.doc, "w", encoding="utf-8") as handle:
                handle.write(document)
            print(f"integration_tables: replaced {', '.join(blocks)} in {options.doc}", file=sys.stderr)
        else:
            for name, lines in blocks.items():
                print("\n".join([f".. begin generated {name}", ""] + lines + ["", f".. end generated {name}", ""]))
    except (TableError, OSError, ValueError) as error:
        print(f"integration_tables: FAIL, {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
