#!/usr/bin/env python3
"""Design description of an ECO copy"""

import argparse
import json
import os
import sys


def in_copy(path, copy):
    """Return the path of a file in the copy where the copy holds it, else the path itself."""
    moved = os.path.join(copy, path)
    return moved if os.path.isfile(moved) else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the release")
    parser.add_argument("--copy", required=True, help="folder of the patched copy, from the project root")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.design) as handle:
        design = json.load(handle)

    # Point the sources and the bench into the copy
    design["files"] = [in_copy(path, args.copy) for path in design["files"]]
    design["bench"]["files"] = [in_copy(path, args.copy) for path in design["bench"]["files"]]
    paths = design["files"] + design["bench"]["files"]
    moved = sum(path.startswith(args.copy.rstrip("/") + "/") for path in paths)
    if moved == 0:
        sys.exit(f"eco_design: no file of {args.design} is in {args.copy}")

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {moved} of {len(paths)} files in {args.copy}, "
          f"{len(design['bench']['plusargs'])} bench runs, written to {args.output}")


if __name__ == "__main__":
    main()
