#!/usr/bin/env python3
# Spare cluster marks for a layout picture

"""Print ImageMagick draw primitives that mark each spare cluster of a DEF.

The picture must cover the die at RESOLUTION um a pixel. A cluster gets a filled dot at
its mean cell place and a thin circle of the reach around it.
"""

import argparse
import re
import sys
from collections import defaultdict


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--resolution", type=float, required=True, help="um a pixel")
    parser.add_argument("--reach", type=float, default=40.0)
    parser.add_argument("--prefix", default="spare")
    options = parser.parse_args()

    with open(options.def_path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    pattern = re.compile(rf"^\s*- ({re.escape(options.prefix)}_[a-z]+_\d+)_\S+ \S+ .*?\( (-?\d+) (-?\d+) \)", re.M)
    places = defaultdict(list)
    for match in pattern.finditer(text):
        places[match.group(1)].append((int(match.group(2)) / units, int(match.group(3)) / units))

    # Draw each cluster in pixels, y down
    scale = 1.0 / options.resolution
    dot = 4.0 * scale
    ring = options.reach * scale
    for cluster, points in sorted(places.items()):
        x = (sum(p[0] for p in points) / len(points) - die[0]) * scale
        y = (die[3] - sum(p[1] for p in points) / len(points)) * scale
        colour = "magenta" if "_core_" in cluster else "orange"
        print(f"stroke none fill {colour} circle {x:.1f},{y:.1f} {x + dot:.1f},{y:.1f}")
        print(f"stroke {colour} stroke-width 2 fill none circle {x:.1f},{y:.1f} {x + ring:.1f},{y:.1f}")
    print(f"spare_marks: {len(places)} clusters", file=sys.stderr)


if __name__ == "__main__":
    main()
