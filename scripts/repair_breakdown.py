#!/usr/bin/env python3
# Buffering breakdown of a routed layout

import argparse
import csv
import gzip
import re
import sys
from collections import Counter, defaultdict

BUFFER_CELLS = re.compile(r"^(BUF|INV|HB|CKINV)")
FILL_CELLS = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CLOCK_GATE_CELLS = re.compile(r"^ICG")
BROADCAST_ROOTS = re.compile(r"^u_grid_reader\.(root_|g_repeater)")
GRID_MACRO = "fakeram7_2048x39"
CLASSES = [
    "clock tree",
    "reset trees",
    "scan_en",
    "clock-gate enables",
    "grid read broadcast",
    "other fanout and slew repair",
    "setup repair",
    "hold repair",
]
STEP_RULES = {
    ("place", "global_placement"): "timing-driven placement: SS setup slack (ideal clocks) and the limits",
    ("place", "repair_design"): "75 ps transition, capacitance",
    ("place", "repair_setup"): "SS setup slack (ideal clocks)",
    ("cts", "clock_tree"): "45 ps clock transition, skew",
    ("cts", "macro_branches"): "macro clock arrival",
    ("cts", "scan_enable"): "75 ps transition in shift",
    ("cts", "repair_design"): "75 ps transition, capacitance",
    ("cts", "repair_setup"): "SS setup slack",
    ("cts", "repair_hold"): "hold slack at SS and FF with margin",
    ("route", "repair_design"): "75 ps transition with slew margin",
    ("route", "repair_setup"): "SS setup slack on global routes",
    ("route", "repair_hold"): "hold slack at SS and FF with margin",
}


def read_lefs(paths):
    """Area and pin directions of every master."""
    masters = {}
    for path in paths:
        name = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"area": 0.0, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    """Components and nets of a DEF, with each net's driver and loads."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section is None:
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if section == "components":
                words = text.split()
                if len(words) > 2 and words[0] == "-":
                    components[plain(words[1])] = words[2]
            else:
                match = re.match(r"- (\S+)(.*)", text)
                if not match:
                    continue
                name, rest = match.groups()
                members = re.findall(r"\( (\S+) (\S+) \)", rest.split("+")[0])
                nets[plain(name)] = {
                    "members": [(plain(owner), pin) for owner, pin in members],
                    "clock": "+ USE CLOCK" in rest,
                }
    return components, nets


def read_synthesized(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*([A-Za-z]\w*)\s+(\S+)\s*\(", line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                names.add(plain(match.group(2)))
    return names


def read_steps(folders):
    """Stage and step that last added each instance name."""
    steps = {}
    for stage, folder in folders:
        try:
            handle = open(f"{folder}/added.tsv")
        except OSError:
            sys.exit(f"repair breakdown: FAIL, {folder}/added.tsv is missing")
        with handle:
            for line in handle:
                step, name, _master = line.rstrip("\n").split("\t")
                steps[name] = (stage, step)
    return steps


def read_power(path):
    power = {}
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[plain(row["instance"])] = float(row["total_w"])
    return power


def read_reset_paths(units_path):
    paths = []
    with open(units_path) as handle:
        next(handle)
        for line in handle:
            path, module = line.rstrip("\n").split("\t")[:2]
            if module == "reset_sync":
                paths.append(path + ".")
    return paths


def main():
    parser = argparse.ArgumentParser(description="Break the layout's added cells down by step and net class.")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--units", required=True, help="unit map of synthesis")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--stages", required=True, help="flow folder with the stages' added.tsv")
    parser.add_argument("--through", default="route", choices=["place", "cts", "route"],
                        help="last stage that the DEF has been through")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--power", help="per-instance power of the workload (instance, total_w)")
    parser.add_argument("--table", help="write the per-instance classes here")
    options = parser.parse_args()

    masters = read_lefs(options.lef)
    print(f"repair breakdown: reading {options.def_path}")
    components, nets = read_def(options.def_path)
    synthesized = read_synthesized(options.synth)
    stages = ("place", "cts", "route")[:("place", "cts", "route").index(options.through) + 1]
    steps = read_steps([(stage, f"{options.stages}/{stage}") for stage in stages])
    reset_paths = read_reset_paths(options.units)
    power = read_power(options.power) if options.power else {}
    if options.power and not power:
        sys.exit("repair breakdown: FAIL, the power report holds no instance")

    # Index drivers and loads
    driver = {}
    loads = defaultdict(list)
    net_of = {}
    for name, net in nets.items():
        for owner, pin in net["members"]:
            if owner == "PIN":
                # A port drives its net unless a cell output does
                driver.setdefault(name, ("PIN", pin))
                continue
            if owner not in components:
                continue
            direction = masters[components[owner]]["pins"].get(pin, "INPUT")
            net_of[(owner, pin)] = name
            if direction == "OUTPUT":
                driver[name] = (owner, pin)
            else:
                loads[name].append((owner, pin))

    def is_buffer(owner):
        return owner != "PIN" and BUFFER_CELLS.match(components[owner])

    def input_net(owner):
        return net_of.get((owner, "A"))

    def output_net(owner):
        return net_of.get((owner, "Y"))

    # Follow a buffer back to the net that its tree repeats
    root_cache = {}

    def root(owner):
        chain = []
        current = owner
        while True:
            if current in root_cache:
                result = root_cache[current]
                break
            net = input_net(current)
            source = driver.get(net) if net else None
            if source is None:
                result = (net, None)
                break
            if source[0] != "PIN" and is_buffer(source[0]) and source[0] not in chain:
                chain.append(current)
                current = source[0]
                continue
            result = (net, source)
            break
        for member in chain + [owner]:
            root_cache[member] = result
        return result

    # Count the end loads under a buffer
    sink_cache = {}

    def sinks(owner):
        if owner in sink_cache:
            return sink_cache[owner]
        found = Counter()
        stack = [output_net(owner)]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in loads.get(net, []):
                if is_buffer(load):
                    stack.append(output_net(load))
                elif CLOCK_GATE_CELLS.match(components[load]) and pin == "ENA":
                    found["enable"] += 1
                else:
                    found["other"] += 1
        sink_cache[owner] = found
        return found

    def classify(owner, step):
        if step[1] in ("clock_tree", "macro_branches") or (output_net(owner) and nets[output_net(owner)]["clock"]):
            return "clock tree"
        if step[1] == "repair_hold":
            return "hold repair"
        net, source = root(owner)
        if source is not None and source[0] == "PIN":
            if source[1].startswith("rst_"):
                return "reset trees"
            if source[1] == "scan_en":
                return "scan_en"
        if source is not None and source[0] != "PIN":
            if any(source[0].startswith(path) for path in reset_paths):
                return "reset trees"
            if BROADCAST_ROOTS.match(source[0]) or components[source[0]] == GRID_MACRO:
                return "grid read broadcast"
        found = sinks(owner)
        if found["enable"] and found["enable"] >= found["other"]:
            return "clock-gate enables"
        if step[1] in ("repair_setup", "global_placement") and sum(found.values()) <= 8:
            return "setup repair"
        return "other fanout and slew repair"

    # Classify the added cells
    table = []
    for name, master in components.items():
        if name in synthesized or FILL_CELLS.match(master) or master.startswith("fakeram"):
            continue
        step = steps.get(name)
        if step is None:
            sys.exit(f"repair breakdown: FAIL, {name} ({master}) was added by no recorded step")
        if is_buffer(name):
            kind = classify(name, step)
        else:
            kind = "setup repair" if step[1] in ("repair_setup", "global_placement") else "other fanout and slew repair"
        table.append((name, master, step, kind, masters[master]["area"], power.get(name)))

    missing = [row[0] for row in table if power and row[5] is None]
    if missing:
        sys.exit(f"repair breakdown: FAIL, {len(missing)} added cells have no power, such as {missing[:3]}")
    total_power = sum(power.values())
    total_cells = sum(1 for name, master in components.items()
                      if not FILL_CELLS.match(master) and not master.startswith("fakeram"))

    # Report by class
    print(f"repair breakdown: {total_cells} cells, {len(table)} added after synthesis")
    print(f"{'class':30} {'cells':>7} {'buffers':>8} {'area um2':>9} {'power %':>8}")
    by_class = defaultdict(list)
    for row in table:
        by_class[row[3]].append(row)
    for kind in CLASSES:
        rows = by_class.get(kind, [])
        buffers = sum(1 for row in rows if BUFFER_CELLS.match(row[1]))
        area = sum(row[4] for row in rows)
        share = 100.0 * sum(row[5] for row in rows) / total_power if power else float("nan")
        print(f"{kind:30} {len(rows):7d} {buffers:8d} {area:9.1f} {share:8.2f}")
    area = sum(row[4] for row in table)
    share = 100.0 * sum(row[5] for row in table) / total_power if power else float("nan")
    print(f"{'all added':30} {len(table):7d} {sum(1 for row in table if BUFFER_CELLS.match(row[1])):8d} "
          f"{area:9.1f} {share:8.2f}")

    # Report by step
    print(f"\n{'stage':6} {'step':17} {'cells':>7} {'area um2':>9}  rule")
    by_step = defaultdict(list)
    for row in table:
        by_step[row[2]].append(row)
    for step in STEP_RULES:
        if step[0] not in stages:
            continue
        rows = by_step.get(step, [])
        classes = Counter(row[3] for row in rows)
        print(f"{step[0]:6} {step[1]:17} {len(rows):7d} {sum(row[4] for row in rows):9.1f}  {STEP_RULES[step]}")
        for kind, count in classes.most_common():
            print(f"{'':25} {count:7d}  {kind}")
    unknown = [step for step in by_step if step not in STEP_RULES]
    if unknown:
        sys.exit(f"repair breakdown: FAIL, steps without a rule: {unknown}")

    if options.table:
        with open(options.table, "w") as handle:
            handle.write("instance\tcell\tstage\tstep\tclass\tarea_um2\tpower_w\n")
            for name, master, step, kind, area, watts in table:
                handle.write(f"{name}\t{master}\t{step[0]}\t{step[1]}\t{kind}\t{area:.4f}\t{watts}\n")
    print("repair breakdown: done")


if __name__ == "__main__":
    main()
