#!/usr/bin/env python3
# Drop an output port from a netlist

import re
import sys


def drop_port(text, port):
    # Take the port off the module header
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"drop_port: {port} is no port of the netlist")
    kept = ", ".join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Keep its net as a wire
    declaration = re.compile(r"\boutput\s+(\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;")
    text, count = declaration.subn(lambda match: f"wire {match.group(1) or ''}{port};", text, count=1)
    if count != 1:
        sys.exit(f"drop_port: no output declaration of {port}")
    return text


if __name__ == "__main__":
    source, port = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        sys.stdout.write(drop_port(handle.read(), port))
