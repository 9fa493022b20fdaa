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
        pins[name] = {"direction": direction, "capacitance": capacitance, "groups": groups}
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


def largest_loads(templates, pins):
    """The largest load of each output's tables, at which the model's setup checks hold."""
    loads = {}
    for port, pin in pins.items():
        for group in pin["groups"]:
            for template_name, indices, _ in group["tables"].values():
                template = templates.get(template_name)
                if not template or "total_output_net_capacitance" not in template["variables"]:
                    continue
                axis = (indices or template["indices"])[template["variables"].index("total_output_net_capacitance")]
                loads[port] = max(loads.get(port, 0.0), axis[-1])
    return loads


def read_output_load(sdc_dir):
    for path in sorted(glob.glob(os.path.join(sdc_dir, "*.sdc"))):
        with open(path, encoding="utf-8") as handle:
            match = re.search(r"^\s*set_load ([\d.]+) \[all_outputs\]", handle.read(), re.M)
        if match:
            return float(match.group(1))
    raise ValueError(f"no set_load on all outputs in {sdc_dir}")


def run_block(arguments, ports, setup_loads):
    environment = dict(os.environ)
    environment.update({
        "BLOCK_LIBS": " ".join(arguments.block_libs),
        "BLOCK_NETLIST": arguments.netlist,
        "BLOCK_TOP": arguments.top,
        "BLOCK_SPEF": arguments.spef,
        "BLOCK_SDC": os.path.join(arguments.sdc_dir, arguments.mode + ".sdc"),
        "BLOCK_PORTS": " ".join(f"{{{port}}} {direction} {clock}" for port, direction, clock in ports),
        "BLOCK_FIGURES": arguments.block_figures,
        "BLOCK_SETUP_LOADS": " ".join(f"{{{port}}} {load}" for port, load in sorted(setup_loads.items())),
    })
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "block_port_timing.tcl")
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
            figures[(row["port"], row["figure"], row["edge"])] = (row["clock"], float(row["ps"]))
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
    setup_loads = largest_loads(templates, pins)
    outputs = [port for port, pin in pins.items() if pin["direction"] == "output"]
    print(f"compare_timing_model: {arguments.model}: {len(pins)} pins, {len(model)} figures at an output load of {load} fF")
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
            run_block(arguments, ports, setup_loads)
        except RuntimeError as error:
            print(f"compare_timing_model: FAIL, {error}")
            return 1
    block = read_block(arguments.block_figures)

    # Compare port by port
    rows = []
    missing = []
    for key in sorted(model):
        port, figure, edge = key
        if skipped(port, arguments.skip):
            continue
        if key not in block:
            missing.append(key)
            continue
        clock, value = model[key]
        rows.append((port, clock, figure, edge, value, block[key][1], value - block[key][1]))
    if arguments.report:
        with open(arguments.report, "w", encoding="utf-8") as handle:
            handle.write("port\tclock\tfigure\tedge\tmodel_ps\tblock_ps\tdifference_ps\n")
            for row in rows:
                handle.write("\t".join(row[:4]) + "\t" + "\t".join(f"{value:.2f}" for value in row[4:]) + "\n")

    print(f"compare_timing_model: {'figure':20} {'ports':>5} {'worst port':22} {'model':>9} {'block':>9} {'diff':>7}"
          f" {'range':>15} {'bound':>13}")
    failures = [row for row in rows if not BOUNDS[row[2]][0] <= row[6] <= BOUNDS[row[2]][1]]
    for figure in FIGURES:
        chosen = [row for row in rows if row[2] == figure]
        if not chosen:
            continue
        worst = max(chosen, key=lambda row: abs(row[6]))
        print(f"compare_timing_model: {figure:20} {len({row[0] for row in chosen}):5} {worst[0] + ' ' + worst[3]:22} "
              f"{worst[4]:9.2f} {worst[5]:9.2f} {worst[6]:+7.2f} "
              f"{min(row[6] for row in chosen):+7.2f}..{max(row[6] for row in chosen):+6.2f} "
              f"{BOUNDS[figure][0]:+6.1f}..{BOUNDS[figure][1]:+5.1f}")
    for port, figure, edge in missing:
        print(f"compare_timing_model: FAIL, the block has no {figure} figure for {port} ({edge})")
    for row in failures[:20]:
        print(f"compare_timing_model: FAIL, {row[0]} {row[2]} {row[3]}: model {row[4]:.2f} ps, block {row[5]:.2f} ps")
    if failures or missing:
        print(f"compare_timing_model: FAIL, {len(failures)} of {len(rows)} figures out of bounds, {len(missing)} missing")
        return 1
    print(f"compare_timing_model: PASS, {len(rows)} figures of {len({row[0] for row in rows})} ports within bounds; "
          f"skipped {' '.join(arguments.skip) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
