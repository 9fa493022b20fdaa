#!/usr/bin/env python3
"""GDS merge of the final layout"""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="technology and cell LEFs")
    parser.add_argument("--gds", nargs="+", required=True, help="cell libraries")
    parser.add_argument("--technology", required=True, help="KLayout technology file of the kit")
    parser.add_argument("--allow-abstract", default="fakeram", help="cells that may lack a layout")
    parser.add_argument("--output", required=True, help="merged GDS")
    arguments = parser.parse_args()

    # Take the kit's layer map
    # The technology's own LEF paths count from the DEF's folder, so absolute paths replace them.
    tech = db.Technology()
    tech.load(arguments.technology)
    options = tech.load_layout_options
    config = options.lefdef_config
    config.lef_files = arguments.lef
    config.read_lef_with_def = False
    config.macro_layout_files = arguments.gds
    options.lefdef_config = config

    # Read the DEF with the cell layouts
    print(f"merge_gds: reading {arguments.def_path} with {len(arguments.gds)} cell libraries", flush=True)
    layout = db.Layout()
    layout.read(arguments.def_path, options)

    # Find cells without a layout
    # A cell that no library holds is left as a ghost; only the memories, which ship no
    # layout, may be so.
    top = layout.top_cell()
    ghosts = [cell.name for cell in layout.each_cell() if cell.is_ghost_cell()]
    used = {layout.cell(index).name for index in top.called_cells()}
    unexpected = [name for name in ghosts if name in used and not name.startswith(arguments.allow_abstract)]
    print(f"merge_gds: {len(used)} cells used, ghosts {sorted(set(ghosts) & used)[:6]}")
    if unexpected:
        print(f"merge_gds: FAIL, no layout for {unexpected[:10]}")
        return 1

    # Write the merged GDS
    layout.write(arguments.output)
    print(f"merge_gds: wrote {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
