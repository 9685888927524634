#!/usr/bin/env python3
# GDS merge of the routed layout

import argparse
import fnmatch
import os
import sys

import klayout.db as db


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF to GDS with the cells' own layouts")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lyt", required=True, help="the kit's KLayout technology, for its LEF/DEF layer map")
    parser.add_argument("--lef", action="append", default=[], help="technology LEF first, then cells and macros")
    parser.add_argument("--gds", action="append", default=[], help="layouts of the cells")
    parser.add_argument("--allow-empty", action="append", default=[], help="masters that may have no layout")
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    # Take the layer map from the kit, and every LEF from the command line with its full path
    technology = db.Technology()
    technology.load(arguments.lyt)
    options = technology.load_layout_options
    config = options.lefdef_config
    # Give full paths, because the reader takes relative ones from the DEF's folder
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    config.macro_layout_files = [os.path.abspath(path) for path in arguments.gds]
    config.macro_resolution_mode = 0
    options.lefdef_config = config

    print(f"merge_gds: reading {arguments.def_file} with {len(arguments.lef)} LEF and {len(arguments.gds)} GDS files")
    layout = db.Layout()
    layout.read(arguments.def_file, options)
    for path in arguments.lef + arguments.gds:
        if not os.path.exists(path):
            sys.exit(f"merge_gds: {path} does not exist")
    top_cells = layout.top_cells()
    if len(top_cells) != 1:
        sys.exit(f"merge_gds: {len(top_cells)} top cells, expected one")
    top = top_cells[0]

    # Fail on any placed master without a layout, but for the listed ones
    used = {}
    for instance in top.each_inst():
        name = instance.cell.name
        used[name] = used.get(name, 0) + 1
    empty = []
    allowed = []
    for name in sorted(used):
        cell = layout.cell(name)
        if cell.is_empty() and cell.child_cells() == 0:
            if any(fnmatch.fnmatch(name, pattern) for pattern in arguments.allow_empty):
                allowed.append(name)
            else:
                empty.append(name)
    for name in allowed:
        print(f"merge_gds: {name} has no layout and stays an empty cell ({used[name]} instances)")
    if empty:
        for name in empty:
            print(f"merge_gds: ERROR {name} has no layout ({used[name]} instances)")
        sys.exit(1)

    # Count the vias of the routing and the grid, so that vias lost with their LEF show
    via_count = sum(count for name, count in used.items() if name.upper().startswith("VIA") or "_VIA" in name.upper())
    print(f"merge_gds: top cell {top.name}, {sum(used.values())} instances of {len(used)} masters, "
          f"{via_count} of them vias")
    if via_count == 0:
        sys.exit("merge_gds: the top cell has no vias; the LEF vias were not found")

    # Write without timestamps, so that two merges of one layout give the same file
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    layout.write(arguments.out, save_options)
    print(f"merge_gds: wrote {arguments.out}")


if __name__ == "__main__":
    main()
