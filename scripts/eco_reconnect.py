#!/usr/bin/env python3
"""Pin reconnection in a routed DEF"""

import argparse
import re
import sys

from eco_splice import def_items, join_entry, open_def, read_names, split_entry


def pin_pattern(instance, pin):
    return re.compile(r"\s*\(\s*" + re.escape(instance) + r"\s+" + re.escape(pin) + r"\s*\)")


def find_pins(path, moves):
    """Return the net of each moved pin and the names of every net in the DEF."""
    patterns = [pin_pattern(instance, pin) for instance, pin, _ in moves]
    owners = [None] * len(moves)
    names = set()
    in_nets = False
    name = None
    with open_def(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                break
            elif in_nets:
                if line.lstrip().startswith("- "):
                    name = line.split()[1]
                    names.add(name)
                if "(" in line and not line.lstrip().startswith(("NEW", "+")):
                    for index, pattern in enumerate(patterns):
                        if pattern.search(line):
                            owners[index] = name
    return owners, names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--connect", nargs=3, action="append", default=[], metavar=("INSTANCE", "PIN", "NET"),
                        help="move a pin to another net")
    parser.add_argument("--strip", action="append", default=[], metavar="NET", help="take a net's wiring off")
    parser.add_argument("--strip-list", help="nets to take the wiring off, one a line")
    parser.add_argument("--keep-wiring", action="store_true",
                        help="move the pins but leave every wire, which gives a layout with stale wiring")
    parser.add_argument("--output", required=True, help="reconnected DEF, changed nets unrouted")
    parser.add_argument("--nets", required=True, help="list of the changed nets to write")
    arguments = parser.parse_args()

    stripped = list(arguments.strip)
    if arguments.strip_list:
        stripped += read_names(arguments.strip_list)

    # Find the nets that the moved pins leave
    owners, names = find_pins(arguments.def_path, arguments.connect)
    faults = []
    for (instance, pin, target), owner in zip(arguments.connect, owners):
        if owner is None:
            faults.append(f"no net connects {instance} {pin}")
        if target not in names:
            faults.append(f"no net {target} to connect {instance} {pin} to")
    faults += [f"no net {name} to strip" for name in stripped if name not in names]
    if faults:
        for fault in faults:
            print(f"eco_reconnect: FAIL, {fault}")
        return 1

    changed = []
    for name in stripped + [name for move, owner in zip(arguments.connect, owners) for name in (owner, move[2])]:
        if name not in changed:
            changed.append(name)

    # Write the patched layout
    with open_def(arguments.def_path) as source, open_def(arguments.output, "w") as output:
        for name, item in def_items(source, set(changed)):
            if name is None:
                output.write(item)
                continue
            head, wiring, tail = split_entry(item)
            for (instance, pin, target), owner in zip(arguments.connect, owners):
                if name == owner:
                    head = [pin_pattern(instance, pin).sub("", line, count=1) for line in head]
                    head = [line for line in head if line.strip()]
                if name == target:
                    line = head[-1].rstrip("\r\n")
                    cut = line.find(" + ")
                    cut = len(line) if cut < 0 else cut
                    head[-1] = f"{line[:cut]} ( {instance} {pin} ){line[cut:]}\n"
            output.writelines(join_entry(head, wiring if arguments.keep_wiring else [], tail))

    with open(arguments.nets, "w") as handle:
        handle.writelines(f"{name}\n" for name in changed)
    for (instance, pin, target), owner in zip(arguments.connect, owners):
        print(f"eco_reconnect: moved {instance} {pin} from {owner} to {target}")
    state = "changed, wiring kept" if arguments.keep_wiring else "unrouted"
    print(f"eco_reconnect: {len(changed)} nets {state}, wrote {arguments.output} and {arguments.nets}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
