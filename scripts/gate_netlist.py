#!/usr/bin/env python3
# Gate netlist tools for simulation

"""Prepare a routed netlist for simulation, trace its scan chains, and make
faulty copies of it for the checks that must fail.

prepare  drops the cells without pins (fill and tap cells).
chains   traces every chain from scan_out back to scan_in and writes one line
         a chain: chain, clock (0 clk_core, 1 clk_fe), flops, link inverters,
         polarity (1 when a bit leaves the chain inverted).
cut      leaves the scan input of one flop of a chain unconnected.
swap     exchanges the scan inputs of two flops.
open     leaves the data input of the register behind an output port
         unconnected, so that its reset value never reaches it.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.DOTALL)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.DOTALL)
PINLESS = re.compile(r"^\s*\S+\s+\S+\s*\(\s*\)\s*;\s*$")

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF[HL]")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_PORTS = ("clk_core", "clk_fe")


class Netlist:
    """The instances and assigns of a flat netlist, by statement."""

    def __init__(self, path):
        with open(path, encoding="utf-8") as handle:
            self.statements = handle.read().split(";")
        self.instances = {}
        self.assigns = {}
        self.driver = {}
        for index, statement in enumerate(self.statements):
            match = INSTANCE.match(statement)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cell, name = match.group(1), match.group(2)
                pins = dict(PIN.findall(match.group(3)))
                self.instances[name] = (cell, pins, index)
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS and net:
                        self.driver[net] = name
                continue
            match = ASSIGN.match(statement)
            if match:
                self.assigns[match.group(1)] = match.group(2)

    def write(self, path):
        with open(path, "w", encoding="utf-8") as handle:
            handle.write(";".join(self.statements))

    def set_pin(self, name, pin, net):
        """Rewrite one pin of an instance; an empty net leaves it open."""
        cell, pins, index = self.instances[name]
        statement = self.statements[index]
        pattern = re.compile(rf"\.{pin}\(\s*[^()]*?\s*\)")
        if not pattern.search(statement):
            sys.exit(f"netlist: {name} has no pin {pin}")
        replacement = f".{pin}({net} )" if net else f".{pin}()"
        self.statements[index] = pattern.sub(lambda _: replacement, statement, count=1)
        pins[pin] = net

    def clock_root(self, net, memo):
        """Follow a clock net back through buffers, inverters and clock gates to a port."""
        path = []
        while net not in CLOCK_PORTS:
            if net in memo:
                break
            path.append(net)
            name = self.driver.get(net)
            if name is None:
                memo[net] = None
                break
            cell, pins, _ = self.instances[name]
            if CLOCK_GATE.match(cell):
                net = pins.get("CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = pins.get("A")
            else:
                memo[net] = None
                break
        root = net if net in CLOCK_PORTS else memo.get(net)
        for visited in path:
            memo[visited] = root
        return root

    def trace_chain(self, chain):
        """Walk back from scan_out[chain] to scan_in[chain]; return flops from scan_in on and inverters."""
        out_port = f"scan_out[{chain}]"
        in_port = f"scan_in[{chain}]"
        net = self.assigns.get(out_port, out_port)
        flops = []
        inverters = 0
        seen = set()
        while net != in_port:
            if net in seen:
                raise ValueError(f"chain {chain}: loop at net {net}")
            seen.add(net)
            name = self.driver.get(net)
            if name is None:
                raise ValueError(f"chain {chain}: net {net} has no driver after {len(flops)} flops")
            cell, pins, _ = self.instances[name]
            if SCAN_FLOP.match(cell):
                flops.append(name)
                net = pins.get("SI", "")
            elif BUFFER.match(cell):
                net = pins.get("A", "")
            elif INVERTER.match(cell):
                inverters += 1
                net = pins.get("A", "")
            else:
                raise ValueError(f"chain {chain}: net {net} is driven by {cell} {name}")
            if not net:
                raise ValueError(f"chain {chain}: {name} has an open input after {len(flops)} flops")
        flops.reverse()
        return flops, inverters


def chain_count(netlist):
    return sum(1 for port in netlist.assigns if port.startswith("scan_out["))


def read_figures(path):
    lengths = {}
    with open(path, encoding="utf-8") as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0].startswith("chain_"):
                lengths[int(words[0][6:])] = int(words[1])
    return lengths


def find_flop(netlist, spec):
    chain, position = (int(word) for word in spec.split(":"))
    flops, _ = netlist.trace_chain(chain)
    if not 1 <= position <= len(flops):
        sys.exit(f"netlist: chain {chain} has {len(flops)} flops, no flop {position}")
    return flops[position - 1]


def command_prepare(arguments):
    kept = dropped = 0
    with open(arguments.netlist, encoding="utf-8") as source, \
            open(arguments.output, "w", encoding="utf-8") as out:
        for line in source:
            if PINLESS.match(line):
                dropped += 1
            else:
                out.write(line)
                kept += 1
    print(f"prepare: dropped {dropped} cells without pins, kept {kept} lines")


def command_chains(arguments):
    netlist = Netlist(arguments.netlist)
    count = chain_count(netlist)
    if count == 0:
        sys.exit("chains: no scan_out port is assigned")
    figures = read_figures(arguments.figures) if arguments.figures else {}
    memo = {}
    rows = []
    chained = set()
    for chain in range(count):
        try:
            flops, inverters = netlist.trace_chain(chain)
        except ValueError as error:
            sys.exit(f"chains: {error}")

        # Find the chain's clock
        roots = {netlist.clock_root(netlist.instances[name][1].get("CLK", ""), memo) for name in flops}
        if len(roots) != 1 or None in roots:
            sys.exit(f"chains: chain {chain} has clocks {sorted(str(root) for root in roots)}")
        clock = CLOCK_PORTS.index(roots.pop())

        polarity = (len(flops) + inverters) % 2
        rows.append((chain, clock, len(flops), inverters, polarity))
        chained.update(flops)
        note = ""
        if chain in figures and figures[chain] != len(flops):
            note = f" (figures say {figures[chain]})"
        print(f"chain {chain:2}: {CLOCK_PORTS[clock]:8} {len(flops):5} flops, "
              f"{inverters} link inverters, polarity {polarity}{note}")

    # Count the scan flops in no chain
    # Spare flops stay out of the chains until an ECO joins one.
    spare = re.compile(rf"^\\?{re.escape(arguments.spare_prefix)}_")
    scan_names = [name for name, (cell, _, _) in netlist.instances.items() if SCAN_FLOP.match(cell)]
    spares = sum(1 for name in scan_names if spare.match(name) and name not in chained)
    scan_flops = len(scan_names) - spares
    print(f"chains: {spares} spare scan flops skipped")
    print(f"chains: {len(chained)} of {scan_flops} scan flops in {count} chains")
    if len(chained) != scan_flops:
        sys.exit(f"chains: {scan_flops - len(chained)} scan flops are in no chain")
    with open(arguments.output, "w", encoding="utf-8") as out:
        for row in rows:
            out.write(" ".join(str(value) for value in row) + "\n")
    if arguments.flops:
        with open(arguments.flops, "w", encoding="utf-8") as out:
            for chain in range(count):
                for position, name in enumerate(netlist.trace_chain(chain)[0], start=1):
                    out.write(f"{chain} {position} {name}\n")


def command_cut(arguments):
    netlist = Netlist(arguments.netlist)
    name = find_flop(netlist, arguments.flop)
    netlist.set_pin(name, "SI", "")
    netlist.write(arguments.output)
    print(f"cut: scan input of {name} (chain:flop {arguments.flop}) left open")


def command_swap(arguments):
    netlist = Netlist(arguments.netlist)
    first = find_flop(netlist, arguments.first)
    second = find_flop(netlist, arguments.second)
    first_net = netlist.instances[first][1]["SI"]
    second_net = netlist.instances[second][1]["SI"]
    netlist.set_pin(first, "SI", second_net)
    netlist.set_pin(second, "SI", first_net)
    netlist.write(arguments.output)
    print(f"swap: scan inputs of {first} ({arguments.first}) and {second} ({arguments.second}) exchanged")


def command_open(arguments):
    netlist = Netlist(arguments.netlist)

    # Follow the port back through buffers to its register
    net = netlist.assigns.get(arguments.port, arguments.port)
    while True:
        name = netlist.driver.get(net)
        if name is None:
            sys.exit(f"open: net {net} of {arguments.port} has no driver")
        cell, pins, _ = netlist.instances[name]
        if BUFFER.match(cell) or INVERTER.match(cell):
            net = pins["A"]
            continue
        if "D" not in pins:
            sys.exit(f"open: {arguments.port} is driven by {cell} {name}, not by a register")
        break
    netlist.set_pin(name, "D", "")
    netlist.write(arguments.output)
    print(f"open: data input of {name} ({cell}), the register of {arguments.port}, left open")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)

    prepare = commands.add_parser("prepare")
    prepare.add_argument("--netlist", required=True)
    prepare.add_argument("--output", required=True)
    prepare.set_defaults(run=command_prepare)

    chains = commands.add_parser("chains")
    chains.add_argument("--netlist", required=True)
    chains.add_argument("--output", required=True)
    chains.add_argument("--figures", help="a figures file with chain_N lines to compare with")
    chains.add_argument("--flops", help="write every chain's flops here, from scan_in on")
    chains.add_argument("--spare-prefix", default="spare", help="spare flops, named PREFIX_*, stay out of the chains")
    chains.set_defaults(run=command_chains)

    cut = commands.add_parser("cut")
    cut.add_argument("--netlist", required=True)
    cut.add_argument("--output", required=True)
    cut.add_argument("--flop", required=True, help="CHAIN:POSITION, flops counted from 1 at scan_in")
    cut.set_defaults(run=command_cut)

    swap = commands.add_parser("swap")
    swap.add_argument("--netlist", required=True)
    swap.add_argument("--output", required=True)
    swap.add_argument("--first", required=True, help="CHAIN:POSITION")
    swap.add_argument("--second", required=True, help="CHAIN:POSITION")
    swap.set_defaults(run=command_swap)

    opened = commands.add_parser("open")
    opened.add_argument("--netlist", required=True)
    opened.add_argument("--output", required=True)
    opened.add_argument("--port", required=True, help="an output port such as rpt_tvalid")
    opened.set_defaults(run=command_open)

    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()
