#!/usr/bin/env python3
"""Power split of the memory macros"""

import argparse
import os
import re
import sys
import tomllib
from collections import Counter

ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ENERGY_UNITS = {"ff": 1e-15, "pf": 1e-12}
VOLTAGE_UNITS = {"v": 1.0, "mv": 1e-3}
TIME_UNITS = {"ps": 1e-12, "ns": 1e-9}
POWER_UNITS = {"pw": 1e-12, "nw": 1e-9, "uw": 1e-6, "mw": 1e-3}


class InputError(Exception):
    pass


def read_text(path):
    with open(path) as handle:
        return handle.read()


def group_body(text, start):
    """Return the text between the brace at or after start and its match."""
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening + 1:position]
    raise InputError("unbalanced braces in a Liberty group")


def groups(text, kind, name=None):
    """Yield (argument, body) of every group of a kind at any depth."""
    argument = re.escape(name) if name else r'[^)"]*'
    pattern = rf'\b{kind}\s*\(\s*"?({argument})"?\s*\)\s*\{{'
    for found in re.finditer(pattern, text):
        yield found.group(1), group_body(text, found.end() - 1)


def numbers(text):
    return [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", text)]


def table_at(body, slew):
    """Read an energy table at a slew.

    The load of a new cell is not known yet, so the largest value over the load
    axis is taken.
    """
    values = re.search(r"values\s*\((.*?)\)\s*;?", body, re.S)
    if not values:
        raise InputError("power table without values")
    rows = [numbers(row) for row in re.findall(r'"([^"]*)"', values.group(1))]
    first = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
    if not first or len(rows) == 1 and len(rows[0]) == 1:
        return rows[0][0]
    index = numbers(first.group(1))

    # One row of a 2-D table per slew, one value of a 1-D table per slew
    points = [max(row) for row in rows] if len(rows) == len(index) else rows[0]
    if slew <= index[0]:
        return points[0]
    for low, high, low_value, high_value in zip(index, index[1:], points, points[1:]):
        if slew <= high:
            return low_value + (high_value - low_value) * (slew - low) / (high - low)
    return points[-1]


def liberty_units(text):
    cap = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    voltage = re.search(r'voltage_unit\s*:\s*"([\d.]+)\s*(\w+)"', text)
    time = re.search(r'time_unit\s*:\s*"([\d.]+)\s*(\w+)"', text)
    leakage = re.search(r'leakage_power_unit\s*:\s*"([\d.]+)\s*(\w+)"', text)
    if not (cap and voltage and time):
        raise InputError("Liberty without capacitance, voltage or time units")
    energy = (float(cap.group(1)) * ENERGY_UNITS[cap.group(2).lower()]
              * (float(voltage.group(1)) * VOLTAGE_UNITS[voltage.group(2).lower()]) ** 2)
    leak = float(leakage.group(1)) * POWER_UNITS[leakage.group(2).lower()] if leakage else 0.0
    return energy, float(time.group(1)) * TIME_UNITS[time.group(2).lower()], leak


def holds(when, state):
    """Evaluate a Liberty condition on fixed pin values."""
    if not when:
        return True
    expression = when.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("&", " and ")
    def value(match):
        word = match.group(1)
        return word if word in ("not", "and", "or") else str(state.get(word, 0))

    expression = re.sub(r"\b([A-Za-z_]\w*)\b", value, expression)
    return bool(eval(expression, {"__builtins__": {}}))


def pin_energy(pin_body, slew, state, related=None):
    """Sum rise and fall energy of the internal power groups of a pin that hold in a state."""
    total = 0.0
    for _, body in groups(pin_body, "internal_power"):
        when = re.search(r'when\s*:\s*"([^"]*)"', body)
        related_pin = re.search(r'related_pin\s*:\s*"?(\w+)"?', body)
        if related and (not related_pin or related_pin.group(1) != related):
            continue
        if not holds(when.group(1) if when else "", state):
            continue
        for kind in ("rise_power", "fall_power"):
            for _, table in groups(body, kind):
                total += table_at(table, slew)
    return total


def read_macro_lib(path, slew_s):
    """Return the macro cell name and its mean clock-pin energy a transition in joules."""
    text = read_text(path)
    energy_unit, time_unit, _ = liberty_units(text)
    cells = list(groups(text, "cell"))
    if len(cells) != 1:
        raise InputError(f"{path} holds {len(cells)} cells, not one")
    name, cell = cells[0]
    clock = next((body for _, body in groups(cell, "pin", "clk")), None)
    if clock is None:
        raise InputError(f"{path}: {name} has no pin clk")
    if re.search(r"\bwhen\s*:", clock):
        raise InputError(f"{path}: the clock-pin energy of {name} has a condition, which this split does not model")
    energy = pin_energy(clock, slew_s / time_unit, {}) * energy_unit / 2.0
    if energy <= 0.0:
        raise InputError(f"{path}: {name} has no clock-pin energy")
    return name, energy


def read_gate_lib(path, cell_name, slew_s):
    """Return the per-cycle energies, leakage and clock-pin capacitance of a clock gate."""
    text = read_text(path)
    energy_unit, time_unit, leakage_unit = liberty_units(text)
    cell = next((body for _, body in groups(text, "cell", cell_name)), None)
    if cell is None:
        raise InputError(f"{path} has no cell {cell_name}")
    pins = {name: body for name, body in groups(cell, "pin")}
    if "CLK" not in pins or "GCLK" not in pins:
        raise InputError(f"{cell_name} has no CLK or GCLK pin")
    slew = slew_s / time_unit
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
    capacitance = re.search(r"\bcapacitance\s*:\s*([\d.]+)", pins["CLK"])
    cap = re.search(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*(\w+)\s*\)", text)
    if not (voltage and capacitance):
        raise InputError(f"{cell_name} has no nominal voltage or CLK capacitance")

    # Take the leakage groups without a condition, as the cell's own figure
    leakage = 0.0
    for _, body in groups(cell, "leakage_power"):
        value = re.search(r"value\s*:\s*([-\d.eE+]+)", body)
        if value and "when" not in body:
            leakage += float(value.group(1)) * leakage_unit

    enabled = {"ENA": 1, "SE": 0, "GCLK": 0, "CLK": 0}
    disabled = {"ENA": 0, "SE": 0, "GCLK": 0, "CLK": 0}
    return {
        "clock_enabled_j": pin_energy(pins["CLK"], slew, enabled) * energy_unit,
        "clock_disabled_j": pin_energy(pins["CLK"], slew, disabled) * energy_unit,
        "output_j": pin_energy(pins["GCLK"], slew, enabled, related="CLK") * energy_unit,
        "leakage_w": leakage,
        "clock_cap_f": float(capacitance.group(1)) * float(cap.group(1)) * ENERGY_UNITS[cap.group(2).lower()],
        "voltage_v": float(voltage.group(1)),
    }


def read_activity(path):
    """Return {pin: (toggles per second, duty)} from an activity script."""
    activity = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue

            # Stop at the loops that apply the values
            if line.startswith("foreach "):
                break
            found = ACTIVITY_LINE.match(line)
            if not found:
                raise InputError(f"{path} line {number} is not an activity setting: {line[:80]}")
            name = re.sub(r"\\(.)", r"\1", found.group(1))
            activity[name] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise InputError(f"{path} sets no activity")
    return activity


def read_instances(path, macro_cells, tree_prefixes, tree_suffixes=()):
    """Sum the instance power by class and keep the macro, clock-tree and clock-gate rows."""
    sums = {kind: [0.0, 0.0, 0.0, 0.0] for kind in ("macro", "tree", "gate", "rest")}
    counts = Counter()
    kept = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path} has the header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                figures = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path} line {number} is not an instance row: {line[:80]}") from None
            name, cell = fields[0], fields[1]
            if cell in macro_cells:
                kind = "macro"
            elif name.startswith(tree_prefixes) or name.endswith(tree_suffixes):
                kind = "tree"
            elif cell.startswith("ICG"):
                kind = "gate"
            else:
                kind = "rest"
            counts[kind] += 1
            for index in range(4):
                sums[kind][index] += figures[index]
            if kind != "rest":
                kept[name] = (cell, figures)
    return sums, counts, kept


def read_clock_drivers(path, macros, tree_prefixes):
    """Find the clock-tree instance that drives the clk pin of each macro."""
    text = read_text(path)
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    clock_nets = {}
    drivers = {}
    for cell, name, body in statement.findall(text):
        name = name.lstrip("\\")
        if name in macros:
            net = re.search(r"\.clk\(\s*(\\?\S+?)\s*\)", body)
            if net:
                clock_nets[name] = net.group(1).lstrip("\\")
        elif name.startswith(tree_prefixes):
            net = re.search(r"\.Y\(\s*(\\?\S+?)\s*\)", body)
            if net:
                drivers[net.group(1).lstrip("\\")] = name
    missing = [name for name in macros if clock_nets.get(name) not in drivers]
    if missing:
        raise InputError(f"{path}: no clock-tree driver on the clk net of {missing[:3]}")
    return {name: drivers[clock_nets[name]] for name in macros}


def read_gated_clocks(path, macros, gate_suffix, end_suffix):
    """Check that each macro's clk pin hangs on its own gate and end buffer."""
    text = read_text(path)
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
    pins = {}
    for cell, name, body in statement.findall(text):
        name = name.lstrip("\\")
        if name in macros or name.endswith((gate_suffix, end_suffix)):
            connections = re.findall(r"\.(\w+)\(\s*(\\?\S+?)\s*\)", body)
            pins[name] = (cell, {pin: net.lstrip("\\") for pin, net in connections})

    clocks = {}
    for name in macros:
        wrapper = name.rsplit(".", 1)[0]
        gate, end_buffer = wrapper + gate_suffix, wrapper + end_suffix
        if gate not in pins or end_buffer not in pins:
            raise InputError(f"{path} has no {gate} or no {end_buffer}")
        clock_net = pins[name][1].get("clk")
        if clock_net is None or pins[end_buffer][1].get("Y") != clock_net:
            raise InputError(f"{path}: the clk pin of {name} is not driven by {end_buffer}")
        if pins[gate][1].get("GCLK") != pins[end_buffer][1].get("A"):
            raise InputError(f"{path}: {end_buffer} is not driven by the GCLK pin of {gate}")
        clocks[name] = (gate, end_buffer)
    return clocks


def mw(watts):
    return f"{watts * 1e3:.3f}"


def print_summary(summary):
    for label, value in summary:
        print(f"{label}\t{mw(value)}")


def split_ungated(arguments, activity, sums, kept, macros, clock_energy, fixed):
    """Split the power of a layout with ungated macro clocks and estimate the gating."""
    tree_prefixes = tuple(arguments.tree_prefix)
    clock_slew = arguments.clock_slew_ps * 1e-12
    print(f"power_split: reading {arguments.gate_cell} from {arguments.gate_lib}", flush=True)
    gate = read_gate_lib(arguments.gate_lib, arguments.gate_cell, clock_slew)

    # Find the end buffer of each macro
    print(f"power_split: reading {arguments.netlist}", flush=True)
    end_buffers = read_clock_drivers(arguments.netlist, set(macros), tree_prefixes)

    # Split each macro and estimate its gated clock
    rows = []
    for name in macros:
        cell, (internal, switching, leakage, _) = kept[name]
        duty = activity[f"{name}.ce_in"][1]
        toggles = activity[f"{name}.clk"][0]
        cycles = toggles / 2.0
        clock_pin = clock_energy[cell] * toggles
        buffer_name = end_buffers[name]
        _, (buffer_internal, buffer_switching, _, _) = kept[buffer_name]
        buffer = buffer_internal + buffer_switching

        # Clock the new gate every cycle and load the branch with its CLK pin
        gate_power = (cycles * (gate["clock_disabled_j"] * (1.0 - duty)
                                + (gate["clock_enabled_j"] + gate["output_j"]) * duty)
                      + gate["leakage_w"]
                      + 0.5 * gate["clock_cap_f"] * gate["voltage_v"] ** 2 * toggles)
        saving = (clock_pin + buffer) * (1.0 - duty) - gate_power
        rows.append({
            "name": name, "cell": cell, "duty": duty, "clock_pin": clock_pin,
            "other_internal": internal - clock_pin, "switching": switching, "leakage": leakage,
            "buffer_name": buffer_name, "buffer": buffer, "gate": gate_power, "saving": saving,
        })

    # Print the table per macro
    print("\ninstance\tcell\tduty\tclock_pin_mw\tother_internal_mw\tswitching_mw\tleakage_mw"
          "\tend_buffer\tend_buffer_mw\tgate_mw\tsaving_mw")
    for row in rows:
        print(f"{row['name']}\t{row['cell']}\t{row['duty']:.5f}\t{mw(row['clock_pin'])}"
              f"\t{mw(row['other_internal'])}\t{mw(row['switching'])}\t{mw(row['leakage'])}"
              f"\t{row['buffer_name']}\t{mw(row['buffer'])}\t{mw(row['gate'])}\t{mw(row['saving'])}")

    # Print the summary
    total = sum(sum(values[:3]) for values in sums.values())
    clock_pins = sum(row["clock_pin"] for row in rows)
    after = sum(row["clock_pin"] * row["duty"] for row in rows)
    target = arguments.target_share * clock_pins
    end_buffer_names = {row["buffer_name"] for row in rows}
    branch_total = sum(sum(figures[:3]) for name, (_, figures) in kept.items()
                       if name.startswith(arguments.branch_prefix) and name not in end_buffer_names)
    print("\npart\tmw")
    print_summary([
        ("instances", total),
        ("fixed macro part", fixed),
        ("figure", total + fixed),
        ("macro clock pins", clock_pins),
        ("macro other internal", sum(row["other_internal"] for row in rows)),
        ("macro switching", sum(row["switching"] for row in rows)),
        ("macro leakage", sum(row["leakage"] for row in rows)),
        ("clock-tree buffers", sum(sums["tree"][:3])),
        ("of which macro end buffers", sum(row["buffer"] for row in rows)),
        ("of which branch buffers", branch_total),
        ("clock gates", sum(sums["gate"][:3])),
        ("other cells", sum(sums["rest"][:3])),
    ])

    print("\ngating\tmw")
    print_summary([
        ("clock pins saved", sum(row["clock_pin"] * (1.0 - row["duty"]) for row in rows)),
        ("end buffers saved", sum(row["buffer"] * (1.0 - row["duty"]) for row in rows)),
        ("new clock gates", sum(row["gate"] for row in rows)),
        ("net saving", sum(row["saving"] for row in rows)),
        ("clock pins after gating", after),
        ("target", target),
    ])
    verdict = "meets" if after <= target else "misses"
    print(f"\npower_split: {len(rows)} macros, figure {mw(total + fixed)} mW, gating saves "
          f"{mw(sum(row['saving'] for row in rows))} mW and {verdict} the target "
          f"({mw(after)} against {mw(target)} mW)")
    return 0


def split_gated(arguments, activity, sums, kept, macros, clock_energy, fixed):
    """Split the power of a layout whose macro clocks are gated by their chip enables."""
    if arguments.clock not in activity:
        raise InputError(f"{arguments.activity} has no activity for the clock {arguments.clock}")
    clock_toggles = activity[arguments.clock][0]
    print(f"power_split: {arguments.clock} toggles {clock_toggles:.5g} times a second "
          f"({clock_toggles / 2e9:.4f} GHz)", flush=True)

    # Check the gate and end buffer of each macro
    print(f"power_split: reading {arguments.netlist}", flush=True)
    clocks = read_gated_clocks(arguments.netlist, set(macros), arguments.gate_suffix, arguments.end_suffix)
    for gate, end_buffer in clocks.values():
        if gate not in kept or end_buffer not in kept:
            raise InputError(f"{arguments.instances} has no row for {gate} or {end_buffer}")

    # Split each macro and compare its clock toggles with its duty
    rows = []
    for name in macros:
        cell, (internal, switching, leakage, _) = kept[name]
        duty = activity[f"{name}.ce_in"][1]
        toggles = activity[f"{name}.clk"][0]
        expected = clock_toggles * duty
        ratio = toggles / expected if expected > 0.0 else float("inf") if toggles > 0.0 else 1.0
        gate, end_buffer = clocks[name]
        clock_pin = clock_energy[cell] * toggles
        rows.append({
            "name": name, "cell": cell, "duty": duty, "toggles": toggles, "expected": expected,
            "ratio": ratio, "clock_pin": clock_pin, "ungated": clock_energy[cell] * clock_toggles,
            "other_internal": internal - clock_pin, "switching": switching, "leakage": leakage,
            "gate": sum(kept[gate][1][:3]), "end_buffer": sum(kept[end_buffer][1][:3]),
        })

    # Print the table per macro
    print("\ninstance\tcell\tduty\tclk_toggles_per_s\texpected_per_s\tratio\tclock_pin_mw"
          "\tother_internal_mw\tswitching_mw\tleakage_mw\tgate_mw\tend_buffer_mw")
    for row in rows:
        print(f"{row['name']}\t{row['cell']}\t{row['duty']:.5f}\t{row['toggles']:.5g}\t{row['expected']:.5g}"
              f"\t{row['ratio']:.4f}\t{mw(row['clock_pin'])}\t{mw(row['other_internal'])}"
              f"\t{mw(row['switching'])}\t{mw(row['leakage'])}\t{mw(row['gate'])}\t{mw(row['end_buffer'])}")

    # Print the summary
    total = sum(sum(values[:3]) for values in sums.values())
    clock_pins = sum(row["clock_pin"] for row in rows)
    target = arguments.target_share * sum(row["ungated"] for row in rows)
    end_buffers = {end_buffer for _, end_buffer in clocks.values()}
    branch_total = sum(sum(figures[:3]) for name, (_, figures) in kept.items()
                       if name.startswith(arguments.branch_prefix) and name not in end_buffers)
    print("\npart\tmw")
    print_summary([
        ("instances", total),
        ("fixed macro part", fixed),
        ("figure", total + fixed),
        ("macro clock pins", clock_pins),
        ("macro other internal", sum(row["other_internal"] for row in rows)),
        ("macro switching", sum(row["switching"] for row in rows)),
        ("macro leakage", sum(row["leakage"] for row in rows)),
        ("clock-tree buffers", sum(sums["tree"][:3])),
        ("of which macro end buffers", sum(row["end_buffer"] for row in rows)),
        ("of which branch buffers", branch_total),
        ("clock gates", sum(sums["gate"][:3])),
        ("of which macro gates", sum(row["gate"] for row in rows)),
        ("other cells", sum(sums["rest"][:3])),
    ])

    print("\ngating\tmw")
    print_summary([
        ("clock pins without gating", sum(row["ungated"] for row in rows)),
        ("clock pins expected from duty", sum(row["ungated"] * row["duty"] for row in rows)),
        ("clock pins", clock_pins),
        ("target", target),
    ])

    # Fail on a clock pin that does not follow its chip enable
    off = [row for row in rows if abs(row["ratio"] - 1.0) > arguments.toggle_tolerance]
    for row in off:
        print(f"power_split: {row['name']} clk toggles {row['toggles']:.5g} times a second, against "
              f"{row['expected']:.5g} from {arguments.clock} at duty {row['duty']:.5f}")
    verdict = "meets" if clock_pins <= target else "misses"
    print(f"\npower_split: {len(rows)} gated macros, figure {mw(total + fixed)} mW, clock pins "
          f"{mw(clock_pins)} mW {verdict} the target of {mw(target)} mW, "
          f"{len(rows) - len(off)} of {len(rows)} clk pins within {arguments.toggle_tolerance:.0%} "
          f"of {arguments.clock} times duty")
    if off:
        print(f"power_split: FAIL, the clk toggles of {len(off)} of {len(rows)} macros do not follow their duty")
        return 1
    return 0


def run(arguments):
    tree_suffixes = (arguments.end_suffix,) if arguments.gated else ()
    if not arguments.gated and not arguments.gate_lib:
        raise InputError("--gate-lib is needed to estimate the gating of an ungated layout")

    # Check every input before the long reads
    paths = [arguments.limits, arguments.instances, arguments.activity, arguments.netlist, *arguments.macro_lib]
    for path in paths + ([] if arguments.gated else [arguments.gate_lib]):
        if not os.path.isfile(path):
            raise InputError(f"no file {path}")

    # Read the fixed macro power
    print(f"power_split: reading {arguments.limits}", flush=True)
    with open(arguments.limits, "rb") as handle:
        fixed_mw = tomllib.load(handle).get("power", {}).get("macro_mw")
    if not fixed_mw:
        raise InputError(f"{arguments.limits} has no [power] macro_mw")

    # Read the Liberty of the macros
    clock_energy = {}
    for path in arguments.macro_lib:
        print(f"power_split: reading {path}", flush=True)
        name, energy = read_macro_lib(path, arguments.clock_slew_ps * 1e-12)
        clock_energy[name] = energy
        print(f"power_split: {name} clock pin {energy * 1e12:.3f} pJ a transition, with no condition", flush=True)
    for name in clock_energy:
        if name not in fixed_mw:
            raise InputError(f"{arguments.limits} gives no macro_mw for {name}")

    # Read the activity and the instance power
    print(f"power_split: reading {arguments.activity}", flush=True)
    activity = read_activity(arguments.activity)
    print(f"power_split: {len(activity):,} pins with activity", flush=True)
    print(f"power_split: reading {arguments.instances}", flush=True)
    sums, counts, kept = read_instances(arguments.instances, set(clock_energy),
                                        tuple(arguments.tree_prefix), tree_suffixes)
    macros = sorted(name for name, (cell, _) in kept.items() if cell in clock_energy)
    if not macros:
        raise InputError(f"{arguments.instances} has no instance of {sorted(clock_energy)}")
    print(f"power_split: {counts['macro']} macros, {counts['tree']:,} clock-tree cells, "
          f"{counts['gate']} clock gates, {counts['rest']:,} other rows", flush=True)

    # Check the activity of every macro's chip enable and clock
    for name in macros:
        if f"{name}.ce_in" not in activity:
            raise InputError(f"{arguments.activity} has no ce_in activity for {name}")
        if f"{name}.clk" not in activity:
            raise InputError(f"{arguments.activity} has no clk activity for {name}")

    fixed = sum(fixed_mw[kept[name][0]] for name in macros) * 1e-3
    split = split_gated if arguments.gated else split_ungated
    return split(arguments, activity, sums, kept, macros, clock_energy, fixed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--instances", required=True, help="instance power table of the sign-off power run")
    parser.add_argument("--activity", required=True, help="activity script of the workload")
    parser.add_argument("--limits", default="signoff/griffon_csd.limits.toml", help="locked limits")
    parser.add_argument("--macro-lib", nargs="+", required=True, help="Liberty of the macros as the power run read it")
    parser.add_argument("--netlist", required=True, help="Verilog netlist of the same layout")
    parser.add_argument("--gated", action="store_true",
                        help="split a layout whose macro clocks are gated, instead of estimating the gating")
    parser.add_argument("--gate-lib", help="TT Liberty with the clock gate, for the estimate")
    parser.add_argument("--gate-cell", default="ICGx1_ASAP7_75t_L", help="clock gate added at each macro")
    parser.add_argument("--clock-slew-ps", type=float, default=25.0, help="clock transition at TT")
    parser.add_argument("--tree-prefix", nargs="+", default=["clkbuf_", "clock_branch_"],
                        help="name prefixes of the clock-tree buffers")
    parser.add_argument("--branch-prefix", default="clock_branch_", help="name prefix of the branch buffers")
    parser.add_argument("--gate-suffix", default=".macro_gate.gate", help="name of a macro gate in its wrapper")
    parser.add_argument("--end-suffix", default=".macro_gate.gate_end",
                        help="name of the end buffer behind a macro gate in its wrapper")
    parser.add_argument("--clock", default="clk_core", help="clock port of the macros")
    parser.add_argument("--toggle-tolerance", type=float, default=0.02,
                        help="allowed relative gap between a gated clk pin's toggles and the clock's times the duty")
    parser.add_argument("--target-share", type=float, default=0.25,
                        help="share of the clock-pin power left after gating, as the target")
    arguments = parser.parse_args()
    try:
        return run(arguments)
    except InputError as error:
        print(f"power_split: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
