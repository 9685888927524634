#!/usr/bin/env python3
"""Damaged copies of a final DEF, for the frozen check's failing cases"""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Resize one base cell, or move one spare, in a DEF in place")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--damage", required=True, choices=["resize", "move-spare"])
    args = parser.parse_args()

    with open(args.def_file) as handle:
        text = handle.read()
    if args.damage == "resize":
        # An inverter of the function swapped for the next drive in place
        pattern = re.compile(r"^(\s+- (?!spare_)\S+ )INVx1_ASAP7_75t_R( .*?;)", re.M)
        replacement = r"\1INVx2_ASAP7_75t_R\2"
    else:
        # An unused spare moved one site to the right
        pattern = re.compile(r"^(\s+- spare_g\d+_xnor2x1 \S+ \+ PLACED \( )(\d+)( \d+ \) \S+ ;)", re.M)
        replacement = lambda match: f"{match.group(1)}{int(match.group(2)) + 54}{match.group(3)}"  # noqa: E731
    text, count = pattern.subn(replacement, text, count=1)
    if count != 1:
        print(f"damage layout: no cell to {args.damage} in {args.def_file}")
        return 1
    with open(args.def_file, "w") as handle:
        handle.write(text)
    print(f"damage layout: {args.damage} applied to {args.def_file}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
