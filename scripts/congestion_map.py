#!/usr/bin/env python3
"""Congestion map of a global route"""

import argparse
import pathlib
import subprocess

import numpy

WIDTH = 480
# Knots of the colour scale, as usage over capacity, so that the range from half full to full gets most of it
KNOTS = [(0.0, (8, 29, 88)), (0.5, (34, 94, 168)), (0.7, (65, 182, 96)), (0.85, (250, 220, 50)), (1.0, (215, 25, 28))]
OVER = (255, 0, 255)


def fail(message):
    raise SystemExit("congestion map: " + message)


def read_table(path):
    header, cells = {}, []
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for line in lines:
        words = line.split()
        if words and words[0] == "gcell":
            cells.append([int(word) for word in words[1:]])
        elif words and words[0] == "macro":
            header.setdefault("macros", []).append((words[1], [int(word) for word in words[2:]]))
        elif words:
            header[words[0]] = words[1:]
    for key in ("units", "die", "layers", "directions", "grid_x", "grid_y"):
        if key not in header:
            fail(f"{path} has no {key} line")
    if not cells:
        fail(f"{path} has no gcells")
    return header, numpy.array(cells)


def ratios(header, cells):
    columns, rows = len(header["grid_x"]), len(header["grid_y"])
    layers = header["layers"]
    if cells.shape[1] != 2 + 2 * len(layers) or len({(x, y) for x, y in cells[:, :2]}) != columns * rows:
        fail(f"{cells.shape[0]} gcell rows do not cover a grid of {columns} by {rows} on {len(layers)} layers")
    usage = numpy.zeros((columns, rows, len(layers)), dtype=int)
    capacity = numpy.zeros_like(usage)
    usage[cells[:, 0], cells[:, 1]] = cells[:, 2::2]
    capacity[cells[:, 0], cells[:, 1]] = cells[:, 3::2]
    if not usage.any():
        fail("every gcell has zero usage, so the grid holds no global route")

    # Sum each direction's layers and take the fuller direction, as OpenROAD's routing congestion heat map does
    horizontal = numpy.array([direction == "HORIZONTAL" for direction in header["directions"]])
    directions = []
    for mask in (horizontal, ~horizontal):
        total = capacity[:, :, mask].sum(axis=2)
        if (total == 0).any():
            x, y = numpy.argwhere(total == 0)[0]
            fail(f"gcell {x} {y} has no tracks in one direction, so its usage over capacity is undefined")
        directions.append(usage[:, :, mask].sum(axis=2) / total)
    over = (usage > capacity).any(axis=2)
    return numpy.maximum(*directions), over, usage, capacity


def colour(values):
    points = [knot for knot, _ in KNOTS]
    channels = [numpy.interp(values, points, [rgb[index] for _, rgb in KNOTS]) for index in range(3)]
    return numpy.stack(channels, axis=-1).astype(numpy.uint8)


def draw(header, ratio, over):
    die = [int(value) for value in header["die"]]
    edges_x = numpy.array([int(value) for value in header["grid_x"]] + [die[2]])
    edges_y = numpy.array([int(value) for value in header["grid_y"]] + [die[3]])
    scale = (die[2] - die[0]) / WIDTH
    height = int(round((die[3] - die[1]) / scale))

    # Sample each pixel's centre, top row first; a pixel is smaller than a gcell, so every gcell shows
    column = numpy.searchsorted(edges_x, die[0] + (numpy.arange(WIDTH) + 0.5) * scale, side="right") - 1
    row = numpy.searchsorted(edges_y, die[3] - (numpy.arange(height) + 0.5) * scale, side="right") - 1
    image = colour(numpy.minimum(ratio, 1.0)[column[None, :], row[:, None]])

    # Outline the macros
    for _, box in header.get("macros", []):
        left, right = [min(int((value - die[0]) / scale), WIDTH - 1) for value in (box[0], box[2])]
        top, bottom = [min(int((die[3] - value) / scale), height - 1) for value in (box[3], box[1])]
        image[top:bottom + 1, [left, right]] = 255
        image[[top, bottom], left:right + 1] = 255

    # Ring each gcell over capacity, which is too small to see alone
    for x, y in numpy.argwhere(over):
        centre_x = int(((edges_x[x] + edges_x[x + 1]) / 2 - die[0]) / scale)
        centre_y = int((die[3] - (edges_y[y] + edges_y[y + 1]) / 2) / scale)
        top, left = max(centre_y - 5, 0), max(centre_x - 5, 0)
        image[top:centre_y + 6, left:centre_x + 6] = OVER
        image[top + 2:centre_y + 4, left + 2:centre_x + 4] = 0
    return image, scale / int(header["units"][0])


def write_png(image, path, work):
    bar_length = WIDTH - 110
    legend = numpy.full((34, WIDTH, 3), 255, dtype=numpy.uint8)
    legend[4:16, 12:12 + bar_length] = colour(numpy.linspace(0, 1, bar_length))
    legend[4:16, WIDTH - 56:WIDTH - 44] = OVER
    picture = numpy.concatenate([image, legend])
    ppm = pathlib.Path(work) / "congestion.ppm"
    ppm.parent.mkdir(parents=True, exist_ok=True)
    ppm.write_bytes(b"P6 %d %d 255\n" % (WIDTH, picture.shape[0]) + picture.tobytes())

    # Label the scale under its knots
    top = image.shape[0] + 30
    labels = ["-annotate", f"+{WIDTH - 62}+{top}", "over"]
    for knot, _ in KNOTS:
        labels += ["-annotate", f"+{int(12 + knot * bar_length) - 10}+{top}", f"{int(knot * 100)}%"]
    command = ["convert", str(ppm), "-font", "DejaVu-Sans", "-pointsize", "11", "-fill", "black", *labels,
               "-set", "comment", "generated by scripts/congestion_map.py (make congestion-map)",
               "-define", "png:exclude-chunks=date,time", str(path)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode or not pathlib.Path(path).is_file():
        fail(f"convert failed: {result.stderr.strip()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--table", required=True, help="gcell table written by flow/congestion_map.tcl")
    parser.add_argument("--png", required=True)
    parser.add_argument("--work", default="build/congestion")
    parser.add_argument("--hottest", type=int, default=6)
    args = parser.parse_args()

    header, cells = read_table(args.table)
    ratio, over, usage, capacity = ratios(header, cells)
    image, microns = draw(header, ratio, over)
    microns_per_unit = 1 / int(header["units"][0])
    write_png(image, args.png, args.work)
    print(f"congestion map: {ratio.shape[0]} by {ratio.shape[1]} gcells, {microns:.3f} um a pixel, "
          f"{len(header.get('macros', []))} macros outlined, wrote {args.png}")
    print(f"congestion map: {int(over.sum())} gcells with a layer over capacity, "
          f"{int((ratio >= 0.9).sum())} at 90% or more in their fuller direction")

    # List the hottest gcells with each layer's usage and capacity
    order = numpy.argsort(-(ratio + over), axis=None, kind="stable")[:args.hottest]
    for x, y in zip(*numpy.unravel_index(order, ratio.shape)):
        layers = " ".join(f"{name} {usage[x, y, i]}/{capacity[x, y, i]}" for i, name in enumerate(header["layers"]))
        corner = [int(header[key][index]) * microns_per_unit for key, index in (("grid_x", x), ("grid_y", y))]
        print(f"hot gcell ({x}, {y}) at ({corner[0]:.2f}, {corner[1]:.2f}) um: {ratio[x, y]:.3f}"
              f"{' over' if over[x, y] else ''}, {layers}")

if __name__ == "__main__":
    main()
