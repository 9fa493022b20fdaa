#!/usr/bin/env python3
"""Port timing of a Liberty model against the routed block"""

import argparse
import csv
import fnmatch
import glob
import os
import re
import subprocess
import sys

# Agreement
# The difference is the model's figure less the block's, in ps. Setup and the late
# clock-to-output must agree within 5 ps either way, which leaves room for the writer's coarse
# load index. A missing uncertainty (25 ps) or derate (50 to 70 ps) still fails. Hold and the
# early clock-to-output may err only on the safe side for hold at the top, by up to 10 ps, and
# by at most 1 ps the other way.
# The late clock-to-output may also be pessimistic by the wire allowance below, which grows
# with the load. The Liberty step derates a whole late arc as a cell and gives back what that
# put on the output's wire at the constraints' load alone, so at a larger load the model keeps
# (cell derate / wire derate - 1) of the extra wire delay that the block times on that wire.
# The outputs' clock-to-output figures are judged where the block's transition at the port
# is within the pin's max_transition. Beyond it a chip's timer flags the load, and the layout
# tool's timer, whose figures the model holds, parts from sign-off's in the delay of a weak
# driver at its largest load, so those figures are reported but not judged.
BOUNDS = {
    "setup": (-5.0, 5.0),
    "clock_to_output": (-5.0, 5.0),
    "hold": (-1.0, 10.0),
    "clock_to_output_min": (-10.0, 1.0),
}

FIGURES = {
    "setup": ("setup", ("rise_constraint", "fall_constraint"), False),
    "hold": ("hold", ("rise_constraint", "fall_constraint"), False),
    "clock_to_output": ("edge", ("cell_rise", "cell_fall"), False),
    "clock_to_output_min": ("edge", ("cell_rise", "cell_fall"), True),
}


def parse_numbers(text):
    return [float(value) for value in re.sub(r"[\"\\\s]", "", text).split(",") if value]


def read_model(path):
    with open(path, encoding="utf-8") as handle:
        text = handle.read()
    templates = {}
    for name, body in re.findall(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        template = {"variables": re.findall(r"variable_\d : (\w+);", body)}
        template["indices"] = [parse_numbers(index) for index in re.findall(r"index_\d\(\s*(\"[^)]*)\)", body)]
        templates[name] = template
    pins = {}
    for name, body in re.findall(r'\n    pin\("?([^"\)]+)"?\)\s*\{(.*?)\n    \}', text, re.S):
        direction = re.search(r"direction : (\w+);", body).group(1)
        limit = re.search(r"\n\s*max_transition : ([\d.]+);", body)
        capacitance = {}
        for edge in ("rise", "fall"):
            limits = re.search(edge + r"_capacitance_range \(([\d.]+), ([\d.]+)\);", body)
            plain = re.search(r"\n\s*(?:" + edge + r"_)?capacitance : ([\d.]+);", body)
            if limits:
                capacitance[edge] = (float(limits.group(1)), float(limits.group(2)))
            elif plain:
                capacitance[edge] = (float(plain.group(1)), float(plain.group(1)))
        groups = []
        for group in re.split(r"\n\s*timing\s*\(\s*\)\s*\{", body)[1:]:
            kind = re.search(r"timing_type : (\w+);", group)
            related = re.search(r'related_pin : "([^"]+)";', group)
            tables = {}
            for table, template, table_body in re.findall(r"(\w+)\((\w+)\)\s*\{(.*?)\}", group, re.S):
                values = [parse_numbers(row) for row in re.findall(r'"[^"]*"', table_body.split("values", 1)[1])]
                indices = [parse_numbers(index) for index in re.findall(r"index_\d\(\s*(\"[^)]*)\)", table_body)]
                tables[table] = (template, indices, values)
            groups.append({"kind": kind.group(1) if kind else "", "related": related.group(1) if related else "",
                           "early": "sdf_cond" in group, "tables": tables})
        pins[name] = {"direction": direction, "capacitance": capacitance, "groups": groups,
                      "max_transition": float(limit.group(1)) if limit else None}
    return templates, pins


def interpolate(axis, point):
    """Index pair and weight for linear interpolation, extrapolating past the ends."""
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < point:
        upper += 1
    lower = upper - 1
    return lower, upper, (point - axis[lower]) / (axis[upper] - axis[lower])


def look_up(templates, table, inputs):
    template_name, indices, values = table
    if template_name == "scalar":
        return values[0][0]
    template = templates[template_name]
    axes = indices or template["indices"]
    points = [inputs[variable] for variable in template["variables"]]
    if len(axes) == 1:
        lower, upper, weight = interpolate(axes[0], points[0])
        row = values[0]
        return row[lower] + weight * (row[upper] - row[lower])
    row_low, row_high, row_weight = interpolate(axes[0], points[0])
    column_low, column_high, column_weight = interpolate(axes[1], points[1])

    def at(row):
        return values[row][column_low] + column_weight * (values[row][column_high] - values[row][column_low])

    return at(row_low) + row_weight * (at(row_high) - at(row_low))


def model_figures(templates, pins, load):
    """Figures of the model with ideal port transitions and the block's output load."""
    figures = {}
    for port, pin in pins.items():
        for group in pin["groups"]:
            if group["kind"] in ("setup_rising", "hold_rising"):
                figure = group["kind"].split("_")[0]
                tables = ("rise_constraint", "fall_constraint")
            elif group["kind"] == "rising_edge":
                figure = "clock_to_output_min" if group["early"] else "clock_to_output"
                tables = ("cell_rise", "cell_fall")
            else:
                continue
            for table, edge in zip(tables, ("rise", "fall")):
                # Add the pin's own capacitance to the load, as a timer does
                # The writer gives an output the capacitance of its net inside the block and
                # indexes its tables by that plus the load outside. Early arcs take the low end
                # of the pin's range, late arcs the high end.
                own = pin["capacitance"].get(edge, (0.0, 0.0))[0 if group["early"] else 1]
                inputs = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                          "input_net_transition": 0.0, "total_output_net_capacitance": load + own}
                if table in group["tables"]:
                    figures[(port, figure, edge)] = (group["related"], look_up(templates, group["tables"][table], inputs))
    return figures


def load_axis(templates, table):
    template_name, indices, _ = table
    template = templates.get(template_name)
    if not template or "total_output_net_capacitance" not in template["variables"]:
        return None
    return (indices or template["indices"])[template["variables"].index("total_output_net_capacitance")]


def index_figures(templates, pins):
    """Clock-to-output figures of the model at every load index of its own tables.

    Each point gives the load outside the block that puts the table on that index, the index
    less the pin's own capacitance as model_figures counts it, and the model's figure there.
    """
    figures = {}
    for port, pin in pins.items():
        for group in pin["groups"]:
            if group["kind"] != "rising_edge":
                continue
            figure = "clock_to_output_min" if group["early"] else "clock_to_output"
            for table, edge in (("cell_rise", "rise"), ("cell_fall", "fall")):
                axis = load_axis(templates, group["tables"].get(table, (None, None, None)))
                if axis is None:
                    continue
                own = pin["capacitance"].get(edge, (0.0, 0.0))[0 if group["early"] else 1]
                points = []
                for position, index in enumerate(axis, 1):
                    # Round the load as the timer's figures name it; the first index is the
                    # pin's own capacitance, which can lie a few aF below the high end
                    load = f"{max(index - own, 0.0):.3f}"
                    inputs = {"input_net_transition": 0.0, "related_pin_transition": 0.0,
                              "total_output_net_capacitance": float(load) + own}
                    points.append((position, index, load, look_up(templates, group["tables"][table], inputs)))
                figures[(port, figure, edge)] = (group["related"], points)
    return figures


def largest_loads(templates, pins):
    """The largest load of each output's tables, at which the model's setup checks hold."""
    loads = {}
    for port, pin in pins.items():
        for group in pin["groups"]:
            for table in group["tables"].values():
                axis = load_axis(templates, table)
                if axis is not None:
                    loads[port] = max(loads.get(port, 0.0), axis[-1])
    return loads


def read_late_derates(sdc_dir):
    """Design-wide late derates of cells and wires."""
    found = {}
    with open(os.path.join(sdc_dir, "derates.sdc"), encoding="utf-8") as handle:
        for line in handle:
            match = re.match(r"\s*set_timing_derate -(cell|net)_delay -late ([\d.]+)\s*$", line)
            if match:
                found[match.group(1)] = float(match.group(2))
    if set(found) != {"cell", "net"}:
        raise ValueError(f"no design-wide late cell and wire derates in {sdc_dir}")
    return found


def read_output_load(sdc_dir):
    for path in sorted(glob.glob(os.path.join(sdc_dir, "*.sdc"))):
        with open(path, encoding="utf-8") as handle:
            match = re.search(r"^\s*set_load ([\d.]+) \[all_outputs\]", handle.read(), re.M)
        if match:
            return float(match.group(1))
    raise ValueError(f"no set_load on all outputs in {sdc_dir}")


def write_output_nets(spef, path):
    """Copy of the SPEF with the nets of the output ports alone, and the names they use."""
    header, names, ports, nets = [], {}, [], []
    section = "header"
    block = None
    with open(spef, encoding="utf-8") as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "names"
                continue
            if line.startswith("*PORTS"):
                section = "ports"
                continue
            if line.startswith("*D_NET"):
                section = "nets"
                block = [line]
                continue
            if section == "header":
                header.append(line)
            elif section == "names":
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1]
            elif section == "ports":
                if line.strip():
                    ports.append(line)
            elif block is not None:
                block.append(line)
                if line.startswith("*END"):
                    if block[1].startswith("*CONN") and any(re.match(r"\*P \S+ O\b", entry) for entry in block[2:4]):
                        nets.append(block)
                    block = None
    used = sorted({name for block in nets for name in re.findall(r"\*\d+", "".join(block))}, key=lambda name: int(name[1:]))
    with open(path, "w", encoding="utf-8") as handle:
        handle.writelines(header)
        handle.write("*NAME_MAP\n")
        handle.writelines(f"{name} {names[name]}\n" for name in used if name in names)
        handle.write("\n*PORTS\n")
        handle.writelines(ports)
        handle.write("\n")
        for block in nets:
            handle.writelines(block)
            handle.write("\n")
    return len(nets)


def run_block(arguments, ports, load, index_model, setup_loads):
    output_spef = os.path.splitext(arguments.block_figures)[0] + "_outputs.spef"
    count = write_output_nets(arguments.spef, output_spef)
    environment = dict(os.environ)
    environment.update({
        "BLOCK_LIBS": " ".join(arguments.block_libs),
        "BLOCK_NETLIST": arguments.netlist,
        "BLOCK_TOP": arguments.top,
        "BLOCK_SPEF": arguments.spef,
        "BLOCK_SDC": os.path.join(arguments.sdc_dir, arguments.mode + ".sdc"),
        "BLOCK_PORTS": " ".join(f"{{{port}}} {direction} {clock}" for port, direction, clock in ports),
        "BLOCK_FIGURES": arguments.block_figures,
        "BLOCK_OUTPUT_LOAD": f"{load:.3f}",
        "BLOCK_OUTPUT_SPEF": output_spef,
        "BLOCK_OUTPUT_LOADS": " ".join(f"{{{port}}} {figure} {edge} {{{' '.join(point[2] for point in points)}}}"
                                       for (port, figure, edge), (_, points) in sorted(index_model.items())),
        "BLOCK_SETUP_LOADS": " ".join(f"{{{port}}} {load}" for port, load in sorted(setup_loads.items())),
    })
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "block_port_timing.tcl")
    print(f"compare_timing_model: {count} output nets copied to {output_spef}", flush=True)
    print(f"compare_timing_model: timing the block in sta ({len(ports)} ports), log {arguments.log}", flush=True)
    with open(arguments.log, "w", encoding="utf-8") as log:
        status = subprocess.call(["sta", "-no_init", "-no_splash", "-threads", str(arguments.threads), "-exit", script],
                                 stdout=log, stderr=subprocess.STDOUT, env=environment)
    if status or not os.path.exists(arguments.block_figures):
        raise RuntimeError(f"sta ended with {status}; see {arguments.log}")


def skipped(port, patterns):
    return any(fnmatch.fnmatchcase(port, pattern.replace("[", "[[]")) for pattern in patterns)


def read_block(path):
    figures = {}
    with open(path, encoding="utf-8") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            extra = [float(row[column]) if row[column] else None for column in ("wire_ps", "slew_ps")]
            figures[(row["port"], row["figure"], row["edge"], row["load_ff"])] = (row["clock"], float(row["ps"]), *extra)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="Liberty model of the block")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc-dir", required=True, help="constraints without port delays or drivers")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--top", default="griffon_csd")
    parser.add_argument("--block-libs", nargs="+", required=True, help="libraries of the corner")
    parser.add_argument("--skip", nargs="*", default=[], help="ports, or patterns, that the mode bounds by set_max_delay or cuts")
    parser.add_argument("--block-figures", required=True, help="figures of the block; timed again unless --reuse")
    parser.add_argument("--reuse", action="store_true", help="read the block figures of an earlier run")
    parser.add_argument("--report", help="table of every compared figure")
    parser.add_argument("--log", default="/dev/null")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    templates, pins = read_model(arguments.model)
    load = read_output_load(arguments.sdc_dir)
    model = model_figures(templates, pins, load)
    index_model = {key: value for key, value in index_figures(templates, pins).items()
                   if not skipped(key[0], arguments.skip)}
    setup_loads = largest_loads(templates, pins)
    outputs = [port for port, pin in pins.items() if pin["direction"] == "output"]
    print(f"compare_timing_model: {arguments.model}: {len(pins)} pins, {len(model)} figures at an output load of {load} fF")
    points = sum(len(table_points) for _, table_points in index_model.values())
    print(f"compare_timing_model: {len(index_model)} clock-to-output tables at every load index, {points} points "
          f"({max((len(table_points) for _, table_points in index_model.values()), default=0)} indexes at most)")
    print(f"compare_timing_model: input setup with each output at its largest load in the model "
          f"({min(setup_loads.values(), default=0):g} to {max(setup_loads.values(), default=0):g} fF), hold with none")
    if sorted(setup_loads) != sorted(outputs):
        print(f"compare_timing_model: FAIL, {len(setup_loads)} of {len(outputs)} outputs have load tables")
        return 1
    if not model:
        print("compare_timing_model: FAIL, the model holds no setup or clock-to-output figure")
        return 1

    # Time the block
    clocks = {}
    for (port, figure, edge), (clock, value) in model.items():
        clocks[port] = clock
    ports = [(port, pins[port]["direction"], clocks[port]) for port in sorted(clocks) if not skipped(port, arguments.skip)]
    if not arguments.reuse:
        try:
            run_block(arguments, ports, load, index_model, setup_loads)
        except RuntimeError as error:
            print(f"compare_timing_model: FAIL, {error}")
            return 1
    block = read_block(arguments.block_figures)

    # Gather the figures to compare
    # Each is port, clock, figure, edge, load outside the block, index position, index and the
    # model's figure. The outputs at the constraints' load have no index position.
    wanted = []
    for (port, figure, edge), (clock, value) in sorted(model.items()):
        if skipped(port, arguments.skip):
            continue
        if figure.startswith("clock_to_output"):
            wanted.append((port, clock, figure, edge, f"{load:.3f}", 0, "", value))
        else:
            wanted.append((port, clock, figure, edge, "", 0, "", value))
    for (port, figure, edge), (clock, table_points) in sorted(index_model.items()):
        for position, index, point_load, value in table_points:
            wanted.append((port, clock, figure, edge, point_load, position, f"{index:g}", value))

    # Compare port by port
    derates = read_late_derates(arguments.sdc_dir)
    allowance = derates["cell"] / derates["net"] - 1
    rows = []
    missing = []
    for port, clock, figure, edge, point_load, position, index, value in wanted:
        found = block.get((port, figure, edge, point_load))
        if found is None:
            missing.append((port, figure, edge, point_load))
            continue
        low, high = BOUNDS[figure]
        judged = True
        if figure.startswith("clock_to_output"):
            _, _, wire, slew = found
            limit = pins[port]["max_transition"]
            judged = limit is None or slew <= limit
            budget = block.get((port, figure, edge, f"{load:.3f}"))
            if figure == "clock_to_output" and budget:
                high += allowance * max(wire - budget[2], 0.0)
        rows.append({"port": port, "clock": clock, "figure": figure, "edge": edge, "load": point_load,
                     "position": position, "index": index, "model": value, "block": found[1],
                     "difference": value - found[1], "low": low, "high": high, "judged": judged,
                     "slew": found[3] if len(found) > 3 else None})
    if arguments.report:
        with open(arguments.report, "w", encoding="utf-8") as handle:
            handle.write("port\tclock\tfigure\tedge\tload_ff\tindex_position\tindex_ff\tmodel_ps\tblock_ps"
                         "\tdifference_ps\tlow_ps\thigh_ps\tblock_slew_ps\tjudged\n")
            for row in rows:
                handle.write("\t".join(str(row[key]) for key in ("port", "clock", "figure", "edge", "load", "position", "index"))
                             + "\t" + "\t".join(f"{row[key]:.2f}" for key in ("model", "block", "difference", "low", "high"))
                             + "\t" + ("" if row["slew"] is None else f"{row['slew']:.1f}")
                             + "\t" + ("yes" if row["judged"] else "no") + "\n")

    def summary(label, chosen):
        worst = max(chosen, key=lambda row: abs(row["difference"]))
        differences = [row["difference"] for row in chosen]
        print(f"compare_timing_model: {label:26} {len({row['port'] for row in chosen}):5} "
              f"{worst['port'] + ' ' + worst['edge']:22} {worst['model']:9.2f} {worst['block']:9.2f} "
              f"{worst['difference']:+7.2f} {min(differences):+7.2f}..{max(differences):+6.2f} "
              f"{min(row['low'] for row in chosen):+6.1f}..{max(row['high'] for row in chosen):+5.1f}")

    # Summarize each figure, then the clock-to-output tables at each index position
    print(f"compare_timing_model: late clock-to-output may be pessimistic by a further {allowance:.3f} "
          f"of the extra wire delay over {load:g} fF (derates {derates['cell']} and {derates['net']})")
    print(f"compare_timing_model: {'figure':26} {'ports':>5} {'worst port':22} {'model':>9} {'block':>9} {'diff':>7}"
          f" {'range':>15} {'bound':>13}")
    for figure in FIGURES:
        budget = [row for row in rows if row["figure"] == figure and not row["position"]]
        if budget:
            summary(figure + (f" at {load:g} fF" if figure.startswith("clock_to_output") else ""), budget)
    for figure in ("clock_to_output", "clock_to_output_min"):
        for position in sorted({row["position"] for row in rows if row["figure"] == figure and row["position"]}):
            chosen = [row for row in rows if row["figure"] == figure and row["position"] == position]
            judged = [row for row in chosen if row["judged"]]
            beyond = [row for row in chosen if not row["judged"]]
            indexes = sorted({float(row["index"]) for row in chosen})
            loads = [float(row["load"]) for row in chosen]
            if judged:
                summary(f"{figure} index {position}", judged)
            else:
                print(f"compare_timing_model: {figure + ' index ' + str(position):26} no point within max_transition")
            print(f"compare_timing_model: {'':26} indexes {indexes[0]:g} to {indexes[-1]:g} fF, "
                  f"loads outside {min(loads):g} to {max(loads):g} fF, {len(judged)} points judged")
            if beyond:
                worst = max(beyond, key=lambda row: abs(row["difference"]))
                print(f"compare_timing_model: {'':26} {len(beyond)} points beyond max_transition, not judged: "
                      f"{min(row['difference'] for row in beyond):+.2f} to {max(row['difference'] for row in beyond):+.2f} ps, "
                      f"worst {worst['port']} {worst['edge']} at {worst['index']} fF")

    failures = [row for row in rows if row["judged"] and not row["low"] <= row["difference"] <= row["high"]]
    for port, figure, edge, point_load in missing:
        print(f"compare_timing_model: FAIL, the block has no {figure} figure for {port} ({edge}"
              + (f", {point_load} fF)" if point_load else ")"))
    for row in failures[:20]:
        at = f" at index {row['index']} fF" if row["position"] else ""
        print(f"compare_timing_model: FAIL, {row['port']} {row['figure']} {row['edge']}{at}: "
              f"model {row['model']:.2f} ps, block {row['block']:.2f} ps, bound {row['low']:+.1f} to {row['high']:+.1f}")
    judged = [row for row in rows if row["judged"]]
    if failures or missing:
        print(f"compare_timing_model: FAIL, {len(failures)} of {len(judged)} judged figures out of bounds, "
              f"{len(missing)} missing")
        return 1
    print(f"compare_timing_model: PASS, {len(judged)} figures of {len({row['port'] for row in rows})} ports within bounds, "
          f"{len(rows) - len(judged)} beyond max_transition not judged; skipped {' '.join(arguments.skip) or 'none'}")
    return 0

if __name__ == "__main__":
    sys.exit(main())
