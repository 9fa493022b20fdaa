#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import sys
from collections import defaultdict

ORIENT_FLIPS_X = {"N": False, "FS": False, "FN": True, "S": True}
ORIENT_FLIPS_Y = {"N": False, "FN": False, "FS": True, "S": True}
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
POWER_STRAP_LAYERS = {"M1", "M2", "M3", "M8", "M9"}
WEST_PORTS = re.compile(r"^(in_\w+|clk_fe)(\[\d+\])?$")
EAST_PORTS = re.compile(r"^(grid_\w+|rpt_\w+)(\[\d+\])?$")
NORTH_PORTS = re.compile(r"^(clk_core|rst_core_n|rst_fe_n|scan_en|scan_in|scan_out)(\[\d+\])?$")
TRACE_CELLS = re.compile(r"^(BUF|INV|HB|CKINV)")
ROW_HEIGHT = 0.27


class Check:
    def __init__(self):
        self.misses = []

    def expect(self, condition, what):
        print(f"  {'ok  ' if condition else 'MISS'} {what}")
        if not condition:
            self.misses.append(what)


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^\s*([a-z_]+)\s*=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_figures(path):
    figures = defaultdict(list)
    with open(path) as handle:
        for line in handle:
            name, _, value = line.strip().partition(" ")
            figures[name].append(value)
    return figures


def read_lefs(paths):
    """Size, class, pin directions and signal pin boxes of every macro."""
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
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "boxes": {}}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "RECT" and pin and pin not in ("VDD", "VSS"):
                    masters[name]["boxes"].setdefault(pin, [float(value) for value in words[1:5]])
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def statements(text):
    return [statement.strip() for statement in text.split(";") if statement.strip()]


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    design["die"] = die

    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(value) for value in match.groups())
        rows.append((x / units, y / units, (x + count * step) / units))
    design["rows"] = rows

    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        entry = {"master": master, "status": None}
        if place:
            entry.update(status=place.group(1), x=int(place.group(2)) / units,
                         y=int(place.group(3)) / units, orient=place.group(4))
        components[name] = entry
    design["components"] = components

    pins = {}
    for statement in statements(section(text, "PINS")):
        name = re.match(r"- (\S+)", statement).group(1)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        net = re.search(r"\+ NET (\S+)", statement)
        pins[plain(name)] = {
            "layer": layer.group(1) if layer else None,
            "xy": (int(place.group(2)) / units, int(place.group(3)) / units) if place else None,
            "net": net.group(1) if net else None,
        }
    design["pins"] = pins

    special = []
    for statement in statements(section(text, "SPECIALNETS")):
        net = re.match(r"- (\S+)", statement).group(1)
        for match in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \w+)? \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)",
                                 statement):
            layer, _, x0, y0, x1, y1 = match.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            length = max(abs(int(x1) - int(x0)), abs(int(y1) - int(y0))) / units
            special.append((net, layer, length))
    design["special"] = special

    nets = {}
    for statement in statements(section(text, "NETS")):
        match = re.match(r"- (\S+)(.*)", statement, re.S)
        name, rest = match.groups()
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", rest)
    design["nets"] = nets

    regions = {}
    for statement in statements(section(text, "REGIONS")):
        match = re.match(r"- (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if match:
            regions[match.group(1)] = [int(value) / units for value in match.groups()[1:]]
    design["regions"] = regions
    return design


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-6 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-6


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def pin_side(component, masters):
    """Edge of a placed macro that holds its signal pins, and the end that holds pin_name."""
    master = masters[component["master"]]
    width, height = master["size"]
    xs = [(box[0] + box[2]) / 2 for box in master["boxes"].values()]
    west = sum(xs) / len(xs) < width / 2
    if ORIENT_FLIPS_X[component["orient"]]:
        west = not west
    return "west" if west else "east"


def read_end(component, masters, pin_prefix):
    master = masters[component["master"]]
    height = master["size"][1]
    ys = [(box[1] + box[3]) / 2 for pin, box in master["boxes"].items() if pin.startswith(pin_prefix)]
    low = sum(ys) / len(ys) < height / 2
    if ORIENT_FLIPS_Y[component["orient"]]:
        low = not low
    return "south" if low else "north"


def check_outline(check, design, settings, floorplan):
    print("outline")
    x0, y0, x1, y1 = design["die"]
    die = (x1 - x0, y1 - y0)
    frozen_die = tuple(float(value) for value in settings["floorplan_die"].split())
    check.expect(all(abs(a - b) < 1e-3 for a, b in zip(die, frozen_die)),
                 f"die {die[0]:.3f} x {die[1]:.3f} um (frozen {frozen_die[0]:.3f} x {frozen_die[1]:.3f})")
    rows = design["rows"]
    core = (max(row[2] for row in rows) - min(row[0] for row in rows),
            max(row[1] for row in rows) + ROW_HEIGHT - min(row[1] for row in rows))
    frozen_core = tuple(float(value) for value in settings["floorplan_core"].split())
    check.expect(all(abs(a - b) < 1e-3 for a, b in zip(core, frozen_core)),
                 f"core {core[0]:.3f} x {core[1]:.3f} um (frozen {frozen_core[0]:.3f} x {frozen_core[1]:.3f})")
    aspect = (y1 - y0) / (x1 - x0)
    target = float(settings["floorplan_aspect"])
    check.expect(abs(aspect - target) <= 0.005, f"height over width {aspect:.4f} (target {target})")
    start = float(floorplan["start_utilization"][0])
    goal = float(settings["floorplan_utilization"])
    check.expect(abs(start - goal) <= 0.005, f"starting utilization {start:.4f} (target {goal})")


def check_macros(check, design, settings, masters):
    print("macros")
    x0, y0, x1, y1 = design["die"]
    macros = {name: entry for name, entry in design["components"].items()
              if masters[entry["master"]]["class"].startswith("BLOCK")}
    check.expect(len(macros) == 24, f"{len(macros)} macros placed (24 expected)")
    boxes = {}
    for name, entry in macros.items():
        if entry["status"] not in ("FIXED", "FIRM", "PLACED"):
            check.expect(False, f"macro {plain(name)} is not placed")
            continue
        box = box_of(entry, masters)
        boxes[name] = box
        inside = box[0] >= x0 - 1e-6 and box[1] >= y0 - 1e-6 and box[2] <= x1 + 1e-6 and box[3] <= y1 + 1e-6
        if not inside:
            check.expect(False, f"macro {plain(name)} lies outside the die")
    names = sorted(boxes)
    overlaps = [(a, b) for i, a in enumerate(names) for b in names[i + 1:] if overlap(boxes[a], boxes[b])]
    check.expect(not overlaps, f"no macros overlap ({len(overlaps)} pairs do)")

    # Grid rows: north upright, south flipped, read data toward the band
    grid = {name: entry for name, entry in macros.items() if entry["master"] == settings["grid_macro"]}
    middle = (y0 + y1) / 2
    rows = {"north": [], "south": []}
    for name, entry in grid.items():
        row = "north" if boxes[name][1] > middle else "south"
        rows[row].append(name)
        facing = read_end(entry, masters, "rd_out")
        wanted = "south" if row == "north" else "north"
        if facing != wanted:
            check.expect(False, f"{plain(name)} ({entry['orient']}) presents its read data to the {facing}")
    check.expect(len(rows["north"]) == 9 and len(rows["south"]) == 9,
                 f"grid rows of {len(rows['north'])} north and {len(rows['south'])} south macros")

    # Facing pairs around pin channels
    channel = float(settings["floorplan_channel"])
    halo = float(settings["floorplan_halo"])
    channels = []
    for row, names in rows.items():
        names = sorted(names, key=lambda name: boxes[name][0])
        for index, name in enumerate(names):
            side = pin_side(grid[name], masters)
            if side == "east":
                if index + 1 < len(names):
                    neighbour = names[index + 1]
                    gap = boxes[neighbour][0] - boxes[name][2]
                    faces = pin_side(grid[neighbour], masters) == "west"
                    check.expect(faces and gap >= channel + 2 * halo - 1e-3,
                                 f"{row} channel after {plain(name)}: {gap:.2f} um, facing {faces}")
                    channels.append((boxes[name][2], boxes[neighbour][0]))
            elif index == 0 or pin_side(grid[names[index - 1]], masters) != "east":
                check.expect(False, f"{plain(name)} faces west with no channel in front")

    # Metric macros against the east edge, pins facing west
    for name, entry in macros.items():
        if entry["master"] != settings["metric_macro"]:
            continue
        side = pin_side(entry, masters)
        flush = abs(boxes[name][2] - (x1 - float(settings["floorplan_core_margin"]))) < 0.06
        check.expect(side == "west" and flush, f"{plain(name)} at the east edge facing {side}")
    return boxes, channels


def check_keepouts(check, design, settings, masters, boxes):
    print("keep-outs")
    halo = float(settings["floorplan_halo"])
    zones = [(box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)
             for box in boxes.values()]
    intruders = []
    for name, entry in design["components"].items():
        if entry.get("x") is None or masters[entry["master"]]["class"].startswith("BLOCK"):
            continue
        box = box_of(entry, masters)
        if any(overlap(box, zone) for zone in zones):
            intruders.append(plain(name))
    check.expect(not intruders, f"no cell within {halo} um of a macro ({len(intruders)} are: {intruders[:3]})")


def check_pins(check, design, settings, channels):
    print("pins")
    x0, y0, x1, y1 = design["die"]
    wrong = []
    layers = []
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if pin["xy"] is None:
            wrong.append(f"{name} unplaced")
            continue
        x, y = pin["xy"]
        side = min((abs(x - x0), "west"), (abs(x - x1), "east"), (abs(y - y1), "north"), (abs(y - y0), "south"))[1]
        wanted = ("west" if WEST_PORTS.match(name) else "east" if EAST_PORTS.match(name)
                  else "north" if NORTH_PORTS.match(name) else None)
        if side != wanted:
            wrong.append(f"{name} on the {side} edge")
        if pin["layer"] not in SIGNAL_LAYERS:
            layers.append(f"{name} on {pin['layer']}")
    check.expect(not wrong, f"every port on its edge ({len(wrong)} are not: {wrong[:4]})")
    check.expect(not layers, f"every port on M1 to M7 ({layers[:4]})")
    clock_x = design["pins"]["clk_core"]["xy"][0]
    check.expect(any(left < clock_x < right for left, right in channels),
                 f"clk_core at x {clock_x:.2f} above a pin channel")


def check_layers(check, design, settings):
    print("layers")
    low, high = settings["floorplan_signal_layers"].split("-")
    within = low in SIGNAL_LAYERS and high in SIGNAL_LAYERS
    check.expect(within, f"signal routing {low} to {high} within M1 to M7")
    clock_low, clock_high = settings["floorplan_clock_layers"].split("-")
    check.expect(clock_low in SIGNAL_LAYERS and clock_high in SIGNAL_LAYERS,
                 f"clock routing {clock_low} to {clock_high} within M1 to M7")

    # Supply wires: rails on M1 and M2, ties on M3, straps on M8 and M9, via stacks between
    straps = defaultdict(int)
    stray = []
    for net, layer, length in design["special"]:
        if length > 2.0:
            straps[layer] += 1
            if layer not in POWER_STRAP_LAYERS:
                stray.append((net, layer, length))
    check.expect(straps.get("M8", 0) > 0 and straps.get("M9", 0) > 0,
                 f"power straps on M8 ({straps.get('M8', 0)}) and M9 ({straps.get('M9', 0)})")
    check.expect(not stray and straps, f"supply wires only on M1, M2, M3, M8 and M9 ({dict(straps)}, stray {stray[:2]})")


def check_regions(check, design, settings, masters, floorplan):
    print("regions")
    limit = float(settings["floorplan_region_limit"])
    regions = {name[len("region_"):]: [float(value) for value in values[0].split()]
               for name, values in floorplan.items() if name.startswith("region_")}
    check.expect(len(regions) >= 3, f"regions {sorted(regions)}")
    fenced = set(design["regions"])
    check.expect(fenced <= set(regions), f"fences {sorted(fenced)} among the regions")
    for name, region in sorted(regions.items()):
        row_area = 0.0
        for x, y, end in design["rows"]:
            width = min(region[2], end) - max(region[0], x)
            height = min(region[3], y + 0.27) - max(region[1], y)
            if width > 0 and height > 0:
                row_area += width * height
        cell_area = 0.0
        for entry in design["components"].values():
            master = masters[entry["master"]]
            if entry.get("x") is None or master["class"].startswith("BLOCK"):
                continue
            box = box_of(entry, masters)
            cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
            if region[0] <= cx < region[2] and region[1] <= cy < region[3]:
                cell_area += master["size"][0] * master["size"][1]
        density = cell_area / row_area if row_area else 1.0
        check.expect(density < limit, f"region {name} density {density:.3f} (under {limit})")


def check_taps(check, design, masters, distance=30.0):
    print("taps")
    taps = defaultdict(list)
    cells = []
    for entry in design["components"].values():
        if entry.get("x") is None:
            continue
        kind = masters[entry["master"]]["class"]
        if kind.startswith("BLOCK"):
            continue
        key = round(entry["y"], 3)
        width = masters[entry["master"]]["size"][0]
        if "WELLTAP" in kind:
            taps[key].append(entry["x"] + width / 2)
        else:
            cells.append((key, entry["x"] + width / 2))
    far = 0
    worst = 0.0
    for key, x in cells:
        nearest = min((abs(x - tap) for tap in taps.get(key, [])), default=float("inf"))
        worst = max(worst, nearest)
        far += nearest > distance
    check.expect(far == 0, f"every cell within {distance} um of a tap in its row (worst {worst:.1f} um, {far} beyond)")


class NetIndex:
    """Drivers, loads and ports of every net, and the clock port behind a clock pin."""

    def __init__(self, design, masters):
        self.components = design["components"]
        self.drivers = {}
        self.loads = defaultdict(list)
        self.pin_net = {}
        for net, members in design["nets"].items():
            for owner, pin in members:
                if owner == "PIN":
                    continue
                self.pin_net[(owner, pin)] = net
                direction = masters[self.components[owner]["master"]]["pins"].get(pin, "INPUT")
                if direction == "OUTPUT":
                    self.drivers[net] = (owner, pin)
                else:
                    self.loads[net].append((owner, pin))
        self.port_of_net = defaultdict(list)
        for name, pin in design["pins"].items():
            if pin["net"]:
                self.port_of_net[pin["net"]].append(name)

    def clock_port(self, net):
        for _ in range(64):
            if self.port_of_net.get(net):
                return self.port_of_net[net][0]
            owner, _pin = self.drivers.get(net, (None, None))
            if owner is None:
                return None
            master = self.components[owner]["master"]
            if master.startswith("ICG"):
                net = self.pin_net.get((owner, "CLK"))
            elif TRACE_CELLS.match(master):
                net = self.pin_net.get((owner, "A"))
            else:
                return None
        return None


def check_chains(check, design, settings, masters, units_path, index):
    print("scan chains")
    components = design["components"]
    drivers, loads, pin_net, port_of_net = index.drivers, index.loads, index.pin_net, index.port_of_net
    clock_port = index.clock_port

    # Follow a net through buffers and inverters to the scan inputs it reaches
    def next_scan_inputs(net):
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for owner, pin in loads.get(current, []):
                master = components[owner]["master"]
                if master.startswith("SDF") and pin == "SI":
                    found.append(owner)
                elif TRACE_CELLS.match(master):
                    output = [p for p, d in masters[master]["pins"].items() if d == "OUTPUT"]
                    if output and (owner, output[0]) in pin_net:
                        stack.append(pin_net[(owner, output[0])])
        return found, seen

    spare = re.compile(rf"^{settings['spare_prefix']}_")
    scan_flops = {name for name, entry in components.items()
                  if entry["master"].startswith("SDF") and not spare.match(name)}
    skipped = sum(1 for name, entry in components.items() if entry["master"].startswith("SDF") and spare.match(name))
    print(f"  spare scan flops left out of the chains: {skipped}")
    core_chains = int(settings["scan_chains_core"])
    fe_chain = int(settings["scan_chain_fe"])
    lengths = {}
    visited = set()
    problems = []
    for chain in list(range(core_chains)) + [fe_chain]:
        port = design["pins"].get(f"scan_in[{chain}]")
        if not port or not port["net"]:
            problems.append(f"scan_in[{chain}] drives nothing")
            continue
        net = port["net"]
        flops = []
        while True:
            found, seen = next_scan_inputs(net)
            if not found:
                break
            if len(found) > 1:
                problems.append(f"chain {chain} forks into {len(found)} flops")
                break
            flop = found[0]
            if flop in visited:
                problems.append(f"chain {chain} meets {plain(flop)} twice")
                break
            visited.add(flop)
            flops.append(flop)
            net = pin_net.get((flop, "QN"))
            if net is None:
                break
        reached = next_scan_inputs(net)[1] if net else set()
        ends = [name for each in reached for name in port_of_net.get(each, [])]
        if f"scan_out[{chain}]" not in ends:
            problems.append(f"chain {chain} does not end at scan_out[{chain}]")
        clocks = {clock_port(pin_net.get((flop, "CLK"))) for flop in flops}
        wanted = "clk_fe" if chain == fe_chain else "clk_core"
        if clocks != {wanted}:
            problems.append(f"chain {chain} runs on {sorted(map(str, clocks))}")
        lengths[chain] = flops

    check.expect(not problems, f"chains traced from scan_in to scan_out on one clock each {problems[:4]}")
    core_lengths = [len(lengths.get(chain, [])) for chain in range(core_chains)]
    check.expect(core_lengths and max(core_lengths) - min(core_lengths) <= 1,
                 f"clk_core chains balanced: {min(core_lengths, default=0)} to {max(core_lengths, default=0)} flops")
    check.expect(len(visited) == len(scan_flops), f"{len(visited)} of {len(scan_flops)} scan flops in the chains")

    # Check the chain ends against synchronizer first stages
    sync_paths = []
    with open(units_path) as handle:
        next(handle)
        for line in handle:
            path, module, _ = line.rstrip("\n").split("\t")
            if module == "sync_cell":
                sync_paths.append(path)
    first_stages = set()
    for name, entry in components.items():
        flat = plain(name)
        holder = next((path for path in sync_paths if flat.startswith(path + ".")), None)
        if holder is None or (name, "D") not in pin_net:
            continue
        # Follow D back through buffers and inverters, which synthesis may put inside
        driver = drivers.get(pin_net[(name, "D")])
        for _ in range(64):
            if driver is None or not TRACE_CELLS.match(components[driver[0]]["master"]):
                break
            driver = drivers.get(pin_net.get((driver[0], "A")))
        if driver is None or not plain(driver[0]).startswith(holder + "."):
            first_stages.add(name)
    bad_ends = [chain for chain, flops in lengths.items() if flops and flops[-1] in first_stages]
    check.expect(not bad_ends, f"no chain ends on a synchronizer's first stage {bad_ends}"
                 f" ({len(first_stages)} first stages)")
    return {plain(flops[0]) for flops in lengths.values() if flops}


def check_spares(check, design, settings, masters, index):
    print("spare cells")
    name_pattern = re.compile(rf"^{settings['spare_prefix']}_(core|fe)_(\d+)_([a-z]+[0-9]*)_\d+$")
    domains = {"core": "clk_core", "fe": "clk_fe"}
    kinds = {re.match(r"^([A-Z]+[0-9]*)", entry.split(":")[0]).group(1).lower()
             for entry in settings["spare_mix"].split()} | {"tielo", "tiehi"}
    clusters = defaultdict(list)
    for name, entry in design["components"].items():
        match = name_pattern.match(plain(name))
        if match and entry.get("x") is not None:
            clusters[(match.group(1), match.group(2))].append((name, match.group(3)))
    check.expect(clusters, f"{len(clusters)} spare clusters")

    # Check each cluster's mix, ties, loads and clocks
    incomplete, loaded, untied, unclocked = [], [], [], []
    centres = defaultdict(list)
    for (domain, number), members in sorted(clusters.items()):
        label = f"{domain}_{number}"
        if {kind for _, kind in members} != kinds:
            incomplete.append(label)
        ties = {index.pin_net.get((name, pin)) for name, kind in members if kind.startswith("tie")
                for pin in ("H", "L")} - {None}
        xs, ys = [], []
        for name, kind in members:
            master = masters[design["components"][name]["master"]]
            box = box_of(design["components"][name], masters)
            xs.append((box[0] + box[2]) / 2)
            ys.append((box[1] + box[3]) / 2)
            for pin, direction in master["pins"].items():
                net = index.pin_net.get((name, pin))
                if direction == "OUTPUT" and not kind.startswith("tie") and index.loads.get(net):
                    loaded.append(plain(name))
                elif direction == "INPUT" and pin != "CLK" and net not in ties:
                    untied.append(f"{plain(name)}/{pin}")
                elif pin == "CLK" and index.clock_port(net) != domains[domain]:
                    unclocked.append(plain(name))
        centres[domains[domain]].append((sum(xs) / len(xs), sum(ys) / len(ys)))
    check.expect(not incomplete, f"every cluster holds {len(kinds)} kinds, ties included ({incomplete[:4]} do not)")
    check.expect(not loaded, f"no spare output loaded ({loaded[:3]})")
    check.expect(not untied, f"every spare input on its cluster's ties ({untied[:3]})")
    check.expect(not unclocked, f"every spare flop on its domain's clock ({unclocked[:3]})")

    # Check the reach from every register
    reach = float(settings["spare_reach"])
    far = []
    worst = 0.0
    for name, entry in design["components"].items():
        if not re.match(r"^(SDF|DFF)", entry["master"]) or name_pattern.match(plain(name)):
            continue
        clock = index.clock_port(index.pin_net.get((name, "CLK")))
        box = box_of(entry, masters)
        x, y = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        nearest = min((((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 for cx, cy in centres.get(clock, [])),
                      default=float("inf"))
        worst = max(worst, nearest)
        if nearest > reach:
            far.append(plain(name))
    check.expect(not far, f"every register within {reach:g} um of a cluster of its clock "
                          f"(worst {worst:.1f} um, {len(far)} beyond: {far[:2]})")


def check_reports(check, reports, figures, chain_heads):
    print("reports")

    # The first scan input of each chain is cut by the functional constraints on purpose
    with open(os.path.join(reports, "unconstrained.txt")) as handle:
        endpoints = handle.read().split()
    unconstrained = [pin for pin in endpoints
                     if not (pin.endswith("/SI") and pin.rsplit("/", 1)[0] in chain_heads)]
    check.expect(not unconstrained, f"no unconstrained endpoint beside the chain heads ({unconstrained[:3]})")

    with open(os.path.join(reports, "place.log")) as handle:
        log = handle.read()
    unmatched = re.findall(r"^.*(?:STA-0\d+|SDC-).*(?:not found|matches nothing|no objects|does nothing|No .* found).*$", log, re.M)
    check.expect(not unmatched, f"every constraint matches ({len(unmatched)} do not: {unmatched[:2]})")

    check.expect(figures.get("placement_legal") == ["1"], "placement legal (check_placement)")
    check.expect(figures.get("open_supply_pins") == ["0"], f"no open supply pin ({figures.get('open_supply_pins')})")
    for net in ("VDD", "VSS"):
        check.expect(figures.get(f"grid_{net}") == ["connected"], f"{net} grid connected")


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets.")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--build", required=True, help="folder of the flow's stages")
    parser.add_argument("--lef", nargs="+", required=True)
    options = parser.parse_args()

    settings = read_settings(options.settings)
    masters = read_lefs(options.lef)
    print(f"reading {options.def_path}")
    design = read_def(options.def_path)
    floorplan = read_figures(os.path.join(options.build, "floorplan", "figures.txt"))
    placed = read_figures(os.path.join(options.build, "place", "figures.txt"))

    check = Check()
    check_outline(check, design, settings, floorplan)
    boxes, channels = check_macros(check, design, settings, masters)
    check_keepouts(check, design, settings, masters, boxes)
    check_pins(check, design, settings, channels)
    check_layers(check, design, settings)
    check_regions(check, design, settings, masters, floorplan)
    check_taps(check, design, masters)
    index = NetIndex(design, masters)
    heads = check_chains(check, design, settings, masters, os.path.join(options.build, "synth", "units.tsv"), index)
    check_spares(check, design, settings, masters, index)
    check_reports(check, os.path.join(options.build, "place"), placed, heads)

    if check.misses:
        print(f"floorplan check: FAIL, {len(check.misses)} misses")
        sys.exit(1)
    print("floorplan check: pass")


if __name__ == "__main__":
    main()
