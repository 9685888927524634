#!/usr/bin/env python3
# Register-file abstract with pin room

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write the register file's LEF with its supply stripes set back")
    parser.add_argument("--lef", required=True, help="the kit's abstract")
    parser.add_argument("--out", required=True)
    parser.add_argument("--setback", type=float, default=0.100, help="left end of the M4 supply stripes, in um")
    arguments = parser.parse_args()

    text = open(arguments.lef).read()
    print(f"regfile_lef: reading {arguments.lef}")

    # Move the left end of every M4 stripe of VDD and VSS to the start of the M4 obstruction. In the kit's
    # abstract they start 24 nm east of the signal pins, and 78 of the 210 pins lie in line with a stripe, so no
    # wire can end on those pins without breaking the M4 end-of-line keep-out.
    moved = 0

    def set_back(match):
        nonlocal moved
        moved += 1
        return f"RECT {arguments.setback:.3f} {match.group(1)} {match.group(2)} {match.group(3)} ;"

    pieces = re.split(r"(  PIN VDD\n.*?END VDD\n|  PIN VSS\n.*?END VSS\n)", text, flags=re.S)
    for index, piece in enumerate(pieces):
        if piece.startswith("  PIN VDD") or piece.startswith("  PIN VSS"):
            pieces[index] = re.sub(r"RECT 0\.048 ([\d.]+) ([\d.]+) ([\d.]+) ;", set_back, piece)
    if moved == 0:
        sys.exit("regfile_lef: no supply stripe starts at 0.048 um; the abstract is not the expected one")

    # Keep the obstruction start, so the stripes stay under it
    obstruction = re.search(r"LAYER M4 ;\s*RECT ([\d.]+) 0 ", text.split("OBS", 1)[1])
    if obstruction is None or abs(float(obstruction.group(1)) - arguments.setback) > 1e-6:
        sys.exit("regfile_lef: the M4 obstruction does not start at the setback")

    with open(arguments.out, "w") as out:
        out.write("".join(pieces))
    print(f"regfile_lef: moved {moved} stripe ends to {arguments.setback:.3f} um, wrote {arguments.out}")


if __name__ == "__main__":
    main()
