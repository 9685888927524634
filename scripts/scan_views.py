#!/usr/bin/env python3
# Scan hand-off views

import argparse
import pathlib
import re
import sys

SHIFT_PERIOD_NS = 10.0
CAPTURE_PERIOD_NS = 1.2047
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
        "clk         pulse, 10 ns     one pulse, 1.2047 ns",
        "tck         pulse with clk   held at 0",
        "",
        "## Timing",
        "",
        f"Shift runs at {1000 / SHIFT_PERIOD_NS:.0f} MHz. In each {SHIFT_PERIOD_NS:g} ns cycle the scan inputs",
        "change at 1 ns, the scan outputs are strobed at 4 ns, and clk and tck rise together at 5 ns and fall",
        "at 10 ns.",
        f"Capture is one clk pulse at speed ({CAPTURE_PERIOD_NS} ns period, high for half of it) with scan_en at 0",
        "and tck held at 0. scan_en changes 1 ns after the last shift edge and returns to 1 1 ns after the",
        "capture edge.",
        "",
        "## Sequence",
        "",
        "1. Hold test_mode at 1, trst_n at 0 and rst_n at 1 for the whole test.",
        f"2. Load: {longest} shift cycles with scan_en at 1, which fills the longest chain.",
        "3. Capture: scan_en to 0, one clk pulse, scan_en back to 1.",
        "4. Unload while the next pattern loads: strobe scan_out before each shift edge.",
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
