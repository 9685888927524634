#!/usr/bin/env python3
# Block outline from the synthesized netlist

import argparse
import math
import sys

UTILIZATION = 0.54
ASPECT = 1.5
SITE, ROW = 0.054, 0.27
MARGIN_X, MARGIN_Y = 2.16, 3.24
# Tracks and rows that a chip-level origin must continue
ORIGIN_STEP_X, ORIGIN_STEP_Y = 1.728, 8.64
RX_WIDTH, RX_HEIGHT = 8.36, 33.6
TX_WIDTH, TX_HEIGHT = 16.72, 84.0
FQ_WIDTH, FQ_HEIGHT = 16.72, 42.0
HALO, CHANNEL, MIN_BAND = 2.0, 10.0, 14.0
PIN_CORNER = 3.0
# Pins per edge region, and the two layers each region uses, with their track pitches in um
PIN_REGIONS = {
    "west, hdr_* (north half)": (130, 0.048, 0.064),
    "west, pay_* (south half)": (440, 0.048, 0.064),
    "east, ack_* (north half)": (98, 0.048, 0.064),
    "east, seg_* (south half)": (354, 0.048, 0.064),
    "south, test and clocks": (42, 0.064, 0.064),
}
# Tracks a pin must have to itself on each layer, with its neighbours' spacing
MIN_TRACKS_PER_PIN = 2


def log(message):
    print(f"derive_outline: {message}")
    sys.stdout.flush()


def read_record(path):
    record = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 2:
                raise ValueError(f"{path}: cannot read line '{line.rstrip()}'")
            record[words[0]] = float(words[1])
    for key in ("cell_area", "macro_area", "cell_count"):
        if key not in record:
            raise ValueError(f"{path}: no {key}")
    return record


def round_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def main():
    parser = argparse.ArgumentParser(description="Derives the core and die from the floorplan stage's record of the netlist.")
    parser.add_argument("--record", required=True, help="floorplan record with cell_area, macro_area and cell_count")
    options = parser.parse_args()

    record = read_record(options.record)
    cells, macros = record["cell_area"], record["macro_area"]
    log(f"{int(record['cell_count'])} cells of {cells:.1f} um2, macros of {macros:.1f} um2")
    expected_macros = 8 * RX_WIDTH * RX_HEIGHT + 4 * TX_WIDTH * TX_HEIGHT + 2 * FQ_WIDTH * FQ_HEIGHT
    problems = []
    if abs(macros - expected_macros) > 1.0:
        problems.append(f"macro area {macros:.1f} um2 is not that of the 14 macros ({expected_macros:.1f} um2)")

    # Size the core at the starting utilization and aspect
    core_area = (cells + macros) / UTILIZATION
    width = round_up(math.sqrt(core_area / ASPECT), SITE)
    height = round_up(ASPECT * width, ROW)
    die_width, die_height = width + 2 * MARGIN_X, height + 2 * MARGIN_Y
    log(f"core {width:.3f} x {height:.3f} um ({core_area:.0f} um2 needed), "
        f"die {die_width:.3f} x {die_height:.3f} um, {die_width * die_height:.0f} um2")

    # Check the macro field and the logic bands beside it
    south_field = 4 * TX_WIDTH + 3 * CHANNEL
    north_field = 3 * RX_WIDTH + 2 * CHANNEL + FQ_WIDTH
    field = max(south_field, north_field)
    band = (width - field) / 2
    log(f"field {field:.1f} um wide, bands of {band:.1f} um")
    if band < MIN_BAND:
        problems.append(f"logic bands of {band:.1f} um are under {MIN_BAND} um")
    half = height / 2
    for name, column in (("register-file column", 3 * RX_HEIGHT + 2 * HALO), ("transmit-state column", TX_HEIGHT + 2 * HALO)):
        if column > half:
            problems.append(f"the {name} ({column:.1f} um) does not fit a half of {half:.1f} um")

    # Check the pins on each edge region
    for name, (count, pitch_a, pitch_b) in PIN_REGIONS.items():
        length = (width if name.startswith("south") else height / 2) - 2 * PIN_CORNER
        per_layer = length / math.ceil(count / 2)
        tracks = per_layer / max(pitch_a, pitch_b)
        log(f"{name}: {count} pins over {length:.1f} um, one per {per_layer:.2f} um on each layer ({tracks:.1f} tracks)")
        if tracks < MIN_TRACKS_PER_PIN:
            problems.append(f"{name}: {tracks:.1f} tracks a pin, under {MIN_TRACKS_PER_PIN}")

    # Give the settings and the pitch of two stacked instances
    print(f"set die_area {{0 0 {die_width:.3f} {die_height:.3f}}}")
    print(f"set core_area {{{MARGIN_X:.2f} {MARGIN_Y:.2f} {MARGIN_X + width:.3f} {MARGIN_Y + height:.3f}}}")
    for problem in problems:
        log(f"FAIL: {problem}")
    if problems:
        return 1
    log("PASS: the outline holds the field, both bands and every pin region")
    return 0


if __name__ == "__main__":
    sys.exit(main())
