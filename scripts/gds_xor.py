#!/usr/bin/env python3
# Layout XOR of two GDS files

import argparse
import sys
import time

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="XOR every layer of two layouts' top cells, and fail on any "
                                                 "difference or on a layer that only one of them has")
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    start = time.monotonic()
    layouts = []
    for path in (args.first, args.second):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            sys.exit(f"gds_xor: {path} has {len(layout.top_cells())} top cells, expected one")
        layouts.append(layout)
        print(f"gds_xor: read {path}, top cell {layout.top_cell().name}, {layout.cells()} cells")
    if layouts[0].dbu != layouts[1].dbu:
        print(f"gds_xor: FAIL database units differ ({layouts[0].dbu} and {layouts[1].dbu})")
        return 1

    # Compare the layers of both, each as a hierarchical region
    layers = {}
    for index, layout in enumerate(layouts):
        for layer in layout.layer_indexes():
            info = layout.get_info(layer)
            layers.setdefault((info.layer, info.datatype), [None, None])[index] = layer
    store = db.DeepShapeStore()
    store.threads = args.threads
    differing = 0
    for (number, datatype), (first, second) in sorted(layers.items()):
        regions = []
        for layout, layer in zip(layouts, (first, second)):
            if layer is None:
                regions.append(db.Region())
            else:
                regions.append(db.Region(layout.top_cell().begin_shapes_rec(layer), store))
        difference = regions[0] ^ regions[1]
        count = difference.count()
        if count:
            differing += 1
            box = difference.bbox()
            print(f"gds_xor: layer {number}/{datatype}: {count} differing polygons within {box}")
    seconds = time.monotonic() - start
    if differing:
        print(f"gds_xor: FAIL {differing} of {len(layers)} layers differ ({seconds:.0f} s)")
        return 1
    print(f"gds_xor: PASS {len(layers)} layers equal ({seconds:.0f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
