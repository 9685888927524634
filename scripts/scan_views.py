#!/usr/bin/env python3
# Scan hand-off views

import argparse
import pathlib
import re
import sys

import design_clock

SHIFT_PERIOD_NS = 10.0
CAPTURE_PERIOD_NS = design_clock.period_ns("clk")
# Capture cycles as name, period, scan_en and clk, with tck at 0 throughout
CAPTURE_CYCLES = [
    ("enable off", SHIFT_PERIOD_NS, "falls at 1 ns", "held at 0"),
    ("launch", CAPTURE_PERIOD_NS, "0", "high for the first half"),
    ("capture", CAPTURE_PERIOD_NS, "0", "high for the first half"),
    ("enable on", SHIFT_PERIOD_NS, "rises at 1 ns", "held at 0"),
]
SCAN_PINS = {"SDF": ("SI", "QN"), "DLL": ("D", "Q"), "DHL": ("D", "Q")}


class ViewError(Exception):
    pass


def read_chains(path):
    """Chains of the stitching's table, each with its ports and its cells and lockup latches in shift order."""
    chains = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 5:
            chains.append({"number": int(words[1]), "in": words[2], "out": words[3], "length": int(words[4]),
                           "elements": []})
        elif words[0] in ("cell", "lockup") and chains:
            kind = words[0]
            clock = words[3]
            edge = words[4] if kind == "cell" and len(words) > 4 else ("low" if kind == "lockup" else "")
            chains[-1]["elements"].append({"kind": kind, "name": words[1], "master": words[2], "clock": clock,
                                           "edge": edge})
        else:
            raise ViewError(f"{path}:{number}: line not understood: {line.strip()}")
    if not chains:
        raise ViewError(f"{path}: no chains")
    for chain in chains:
        cells = sum(1 for element in chain["elements"] if element["kind"] == "cell")
        if cells != chain["length"]:
            raise ViewError(f"{path}: chain {chain['number']} gives length {chain['length']} and lists {cells} cells")
    return chains


def pins_of(master):
    for prefix, pins in SCAN_PINS.items():
        if master.startswith(prefix):
            return pins
    raise ViewError(f"no scan pins known for {master}")


def write_def(chains, design, path):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', f"DESIGN {design} ;",
             "UNITS DISTANCE MICRONS 1000 ;", "", f"SCANCHAINS {len(chains)} ;"]
    for chain in chains:
        lines.append(f"  - chain_{chain['number']}")
        lines.append(f"    + START PIN {chain['in']}")
        lines.append("    + ORDERED")
        for element in chain["elements"]:
            into, out = pins_of(element["master"])
            lines.append(f"      {element['name']} ( IN {into} ) ( OUT {out} )")
        lines.append(f"    + STOP PIN {chain['out']} ;")
    lines += ["END SCANCHAINS", "", "END DESIGN"]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def write_protocol(chains, design, path):
    longest = max(chain["length"] for chain in chains)
    lines = [
        f"# {design} scan test protocol",
        "",
        "## Signals",
        "",
        "signal      shift            capture",
        "test_mode   1                1",
        "scan_en     1                0",
        "trst_n      0                0",
        "rst_n       1                1",
        f"clk         pulse, {SHIFT_PERIOD_NS:g} ns     two pulses, {CAPTURE_PERIOD_NS} ns apart",
        "tck         pulse with clk   held at 0",
        "",
        "test_mode is set to 1 before the first shift and held there until the last capture has been",
        "unloaded. No timing arc from test_mode is checked in the shift or capture constraints, so it",
        "must not change while the test runs. trst_n and rst_n are held the same way.",
        "",
        "## Timing",
        "",
        f"Shift runs at {1000 / SHIFT_PERIOD_NS:.0f} MHz. In each {SHIFT_PERIOD_NS:g} ns cycle the scan inputs change at 1 ns,",
        "the scan outputs are strobed at 4 ns, and clk and tck rise together at 5 ns and fall at 10 ns.",
        "",
        "Capture is launch-off-capture. It takes the four cycles below, between the last shift of a load",
        "and the first shift of the unload, and the scan inputs hold their values through them. scan_en",
        f"changes only in a {SHIFT_PERIOD_NS:g} ns cycle without a clock pulse, so it has a whole shift cycle",
        f"to settle at every scan-enable pin. The launch and capture edges are {CAPTURE_PERIOD_NS} ns apart,",
        "the pair that the capture constraints time with scan_en at 0.",
        "",
        f"{'cycle':<13}{'period':<12}{'scan_en':<17}{'clk':<26}tck",
    ]
    for name, period, scan_en, clk in CAPTURE_CYCLES:
        lines.append(f"{name:<13}{f'{period:g} ns':<12}{scan_en:<17}{clk:<26}0")
    lines += [
        "",
        "## Sequence",
        "",
        "1. Set test_mode to 1, trst_n to 0 and rst_n to 1, and hold them to the end of the test.",
        f"2. Load: {longest} shift cycles with scan_en at 1, which fills the longest chain.",
        "3. Capture: the enable off, launch, capture and enable on cycles.",
        "4. Unload while the next pattern loads, strobing scan_out before each shift edge, then go back",
        "   to step 3 for the next capture.",
        "",
        "## Chains",
        "",
        "Every cell feeds its inverted output to the next cell's scan input, so each stage inverts and a",
        "chain of odd length inverts from scan_in to scan_out. A lockup latch (transparent while its clock",
        "is low) stands where a chain passes from tck cells to clk cells and adds no shift cycle. The tck",
        "cells come first in their chain.",
        "",
        "chain  scan_in        scan_out        cells  inverts  tck cells  lockup latches",
    ]
    for chain in chains:
        tck_cells = sum(1 for element in chain["elements"] if element["kind"] == "cell" and element["clock"] == "tck")
        lockups = [element["name"] for element in chain["elements"] if element["kind"] == "lockup"]
        lines.append(f"{chain['number']:<6} {chain['in']:<14} {chain['out']:<15} {chain['length']:<6} "
                     f"{'yes' if chain['length'] % 2 else 'no':<8} {tck_cells:<10} {' '.join(lockups) or '-'}")
    lines += ["", "The cells of each chain, in shift order, are in the scan DEF and the chain table."]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the scan DEF and the test protocol from the chain table.")
    parser.add_argument("--chains", required=True, help="chain table written by the stitching")
    parser.add_argument("--design", default="toe_engine")
    parser.add_argument("--out", required=True, help="hand-off folder")
    args = parser.parse_args()

    try:
        chains = read_chains(args.chains)
        out = pathlib.Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        write_def(chains, args.design, out / f"{args.design}_scan.def")
        write_protocol(chains, args.design, out / f"{args.design}_scan_protocol.txt")
    except (ViewError, OSError) as error:
        print(f"scan_views: FAIL {error}")
        sys.exit(1)
    cells = sum(chain["length"] for chain in chains)
    print(f"scan_views: wrote {len(chains)} chains of {cells} cells to {out}")


if __name__ == "__main__":
    main()
