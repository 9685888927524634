#!/usr/bin/env python3
"""Endpoint slacks of a paths report, grouped by the unit of the endpoint."""

import argparse
import collections
import re
import sys

ENDPOINT = re.compile(r"^(\S+)(?: \(\S+\))?\s+(-?\d+\.?\d*)\s+(-?\d+\.?\d*)\s+(-?\d+\.?\d*)\s+\((MET|VIOLATED)\)$")
NAMED = re.compile(r"^named (.*?)\s+(-?\d+\.\d) ps  (\S+) -> (\S+)  hold cells (\d+), (\d+\.\d) ps$")


def family(endpoint):
    name = endpoint.split("/")[0].replace("\\", "")
    if "." not in name:
        return "output " + re.sub(r"\[\d+\]$", "", name)
    parts = name.split(".")
    depth = 3 if parts[0] == "u_txo" or parts[0] == "u_seg" else 2
    unit = ".".join(re.sub(r"\[\d+\]", "[*]", part) for part in parts[:min(depth - 1, len(parts) - 1)])
    return unit


def main():
    parser = argparse.ArgumentParser(description="Group a paths report's endpoints by unit.")
    parser.add_argument("report")
    parser.add_argument("--out", help="table to write as well")
    args = parser.parse_args()

    # Read the named paths and the endpoint list
    named = []
    ends = []
    in_ends = False
    unread = []
    with open(args.report) as handle:
        for line in handle:
            line = line.rstrip()
            match = NAMED.match(line)
            if match:
                named.append(match.groups())
                continue
            if line == "endpoints":
                in_ends = True
                continue
            if not in_ends or not line.strip():
                continue
            match = ENDPOINT.match(line.strip())
            if match:
                ends.append((match.group(1), float(match.group(4))))
            elif not re.match(r"^(Endpoint|-+|\s*Required|Startpoint|max_delay|Group)", line.strip()):
                unread.append(line)
    if unread:
        for line in unread[:5]:
            print(f"path_families: unread line: {line}")
        print(f"path_families: FAIL, {len(unread)} lines not understood")
        return 1
    if not ends or not named:
        print("path_families: FAIL, the report has no endpoint list or no named paths")
        return 1

    # Group by unit
    groups = collections.defaultdict(list)
    for endpoint, slack in ends:
        groups[family(endpoint)].append((slack, endpoint))
    lines = [f"{'family':44s} {'failing':>8s} {'<100 ps':>8s} {'worst ps':>9s}  worst endpoint"]
    for name, items in sorted(groups.items(), key=lambda item: min(item[1])[0]):
        items.sort()
        failing = sum(1 for slack, _ in items if slack < 0)
        lines.append(f"{name:44s} {failing:8d} {len(items):8d} {items[0][0]:9.1f}  {items[0][1]}")
    lines.append("")
    lines.append(f"{'named path':64s} {'slack ps':>9s}  {'hold cells':>10s}")
    for name, slack, start, end, cells, delay in named:
        lines.append(f"{name:64s} {float(slack):9.1f}  {cells:>3s}, {float(delay):5.1f} ps  {start} -> {end}")
    text = "\n".join(lines)
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
