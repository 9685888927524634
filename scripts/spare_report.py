#!/usr/bin/env python3
"""Spare cell report"""

import argparse
import re
import sys
from collections import defaultdict

import numpy

SPARE_NAME = re.compile(r"^spare_(g\d+)_([a-z0-9]+)$")
TIE_NET = re.compile(r"^spare_(g\d+)_(hi|lo)$")
KINDS = ["invx1", "invx2", "bufx2", "bufx4", "nand2x1", "nand3x1", "nor2x1", "nor3x1", "aoi21x1", "aoi22x1",
         "oai21x1", "oai22x1", "xor2x1", "xnor2x1", "tiehix1", "tielox1"]
TIE_HIGH = {"nand2x1", "nand3x1", "aoi21x1", "aoi22x1", "xor2x1", "xnor2x1"}
OUTPUT_PINS = {"Y", "H", "L"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|fakeram|fakeregfile)")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not match:
        raise SystemExit("spare report: no DIEAREA in " + path)
    die = [int(value) for value in match.groups()]
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not match:
        raise SystemExit("spare report: no UNITS in " + path)
    dbu = int(match.group(1))

    # Placed components
    components = {}
    block = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not block:
        raise SystemExit("spare report: no COMPONENTS in " + path)
    for statement in block.group(1).split(";"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
        if len(words) > 2 and words[0] == "-" and place:
            components[words[1].replace("\\", "")] = (words[2], int(place.group(2)) / dbu, int(place.group(3)) / dbu)

    # Pins of each instance on regular nets
    connections = defaultdict(list)
    block = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not block:
        raise SystemExit("spare report: no NETS in " + path)
    for statement in block.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1].replace("\\", "")
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]):
            connections[instance.replace("\\", "")].append((pin, net))
    if not components:
        raise SystemExit("spare report: no placed component in " + path)
    return components, connections, [value / dbu for value in die]


def main():
    parser = argparse.ArgumentParser(description="Spare cells of a placed or routed layout")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out")
    parser.add_argument("--max-distance", type=float, default=40.0)
    parser.add_argument("--max-tie-loads", type=int, default=16)
    parser.add_argument("--used", help="spares that a change uses, one a line")
    parser.add_argument("--patch", help="the change's netlist patch, which gives the used spares' connections")
    parser.add_argument("--damage", choices=["drop-kind", "extra-use"],
                        help="take the XNOR spares out, or wire one more spare than the change lists; either must fail")
    args = parser.parse_args()

    print("spare report: reading", args.def_file, flush=True)
    components, connections, die = read_def(args.def_file)
    if args.damage == "drop-kind":
        components = {name: value for name, value in components.items() if not name.endswith("_xnor2x1")}

    # Read the spares that a change uses, and the nets that its patch gives their pins
    used = set()
    planned = defaultdict(dict)
    if args.used:
        with open(args.used) as handle:
            used = {line.strip() for line in handle if line.strip()}
    if args.patch:
        with open(args.patch) as handle:
            for line in handle:
                words = line.split("#")[0].split()
                if len(words) == 4 and words[0] == "connect" and SPARE_NAME.match(words[1]):
                    planned[words[1]][words[2]] = words[3]
    if args.damage == "extra-use":
        spare = sorted(name for name in components if SPARE_NAME.match(name) and name not in used
                       and not name.endswith(("tiehix1", "tielox1")))[0]
        pins = connections[spare]
        connections[spare] = [(pin, "eco_damage" if pin not in OUTPUT_PINS | {"VDD", "VSS"} else net)
                              for pin, net in pins]

    # Sort the cells into spares by group and kind, and logic
    groups = defaultdict(dict)
    logic = []
    for name, (master, x, y) in components.items():
        match = SPARE_NAME.match(name)
        if match:
            groups[match.group(1)][match.group(2)] = (master, x, y)
        elif not PHYSICAL.match(master):
            logic.append((x, y))
    faults = []
    if not groups:
        faults.append("no spare cell")

    # Check every group's kinds and connections
    for group, members in sorted(groups.items()):
        missing = [kind for kind in KINDS if kind not in members]
        if missing:
            faults.append(f"group {group} misses {' '.join(missing)}")
        for kind in members:
            name = f"spare_{group}_{kind}"
            if name in used or name in planned:
                pins = dict(connections.get(name, []))
                if name not in used or name not in planned:
                    faults.append(f"{name} is used by the patch or the layout, but not by both")
                for pin, net in planned.get(name, {}).items():
                    if pins.get(pin) != net:
                        faults.append(f"{name}/{pin} is on {pins.get(pin)}, not on the patch's {net}")
                continue
            for pin, net in connections.get(name, []):
                if pin in OUTPUT_PINS:
                    if kind == "tiehix1" and net == f"spare_{group}_hi":
                        continue
                    if kind == "tielox1" and net == f"spare_{group}_lo":
                        continue
                    faults.append(f"{name}/{pin} drives {net}")
                elif pin not in ("VDD", "VSS"):
                    expected = f"spare_{group}_{'hi' if kind in TIE_HIGH else 'lo'}"
                    if net != expected:
                        faults.append(f"{name}/{pin} is on {net}, not {expected}")
            inputs = [pin for pin, net in connections.get(name, []) if pin not in OUTPUT_PINS | {"VDD", "VSS"}]
            if kind not in ("tiehix1", "tielox1") and not inputs:
                faults.append(f"{name} has no tied input")

    # Count the loads of every tie net
    tie_loads = defaultdict(int)
    for instance, pins in connections.items():
        for pin, net in pins:
            if TIE_NET.match(net) and pin not in OUTPUT_PINS:
                tie_loads[net] += 1
    for net, count in sorted(tie_loads.items()):
        if count > args.max_tie_loads:
            faults.append(f"tie net {net} has {count} loads, over {args.max_tie_loads}")

    # Count spares by kind and region
    mid_x = (die[0] + die[2]) / 2
    mid_y = (die[1] + die[3]) / 2
    regions = ["west north", "west south", "east north", "east south"]
    table = defaultdict(lambda: defaultdict(int))
    for group, members in groups.items():
        for kind, (master, x, y) in members.items():
            region = ("west" if x < mid_x else "east") + " " + ("north" if y >= mid_y else "south")
            table[kind][region] += 1
    spare_count = sum(len(members) for members in groups.values())
    lines = [f"spare report: {args.def_file}",
             f"{len(groups)} groups, {spare_count} spare cells, {len(logic)} other cells, "
             f"{100.0 * spare_count / (spare_count + len(logic)):.2f}% of {spare_count + len(logic)} placed cells",
             "",
             f"{'kind':<10} {'master':<24} " + " ".join(f"{region:>10}" for region in regions)
             + f" {'total':>6} {'farthest, um':>13}"]

    # Find the farthest logic cell from the nearest spare of each kind
    points = numpy.array(logic) if logic else numpy.zeros((0, 2))
    lines.insert(2, f"{len(used)} spares used by a change: {' '.join(sorted(used)) or 'none'}")
    for kind in KINDS:
        spots = [(x, y) for group, members in groups.items() for name, (master, x, y) in members.items()
                 if name == kind and f"spare_{group}_{name}" not in used]
        masters = sorted({members[kind][0] for members in groups.values() if kind in members})
        if not spots:
            faults.append(f"no {kind} spare")
            farthest = float("inf")
        else:
            spots = numpy.array(spots)
            farthest = 0.0
            for start in range(0, len(points), 4096):
                chunk = points[start:start + 4096]
                distance = numpy.abs(chunk[:, None, :] - spots[None, :, :]).sum(axis=2).min(axis=1)
                farthest = max(farthest, float(distance.max()) if len(distance) else 0.0)
            if farthest > args.max_distance:
                faults.append(f"{kind}: a cell lies {farthest:.1f} um from the nearest spare, over {args.max_distance}")
        counts = [table[kind][region] for region in regions]
        lines.append(f"{kind:<10} {','.join(masters) or '-':<24} " + " ".join(f"{count:>10}" for count in counts)
                     + f" {sum(counts):>6} {farthest:>13.1f}")
    lines.append("")
    lines.append("distances are Manhattan, between cell origins, to the nearest unused spare")
    for fault in faults[:40]:
        lines.append("fault: " + fault)
    if len(faults) > 40:
        lines.append(f"fault: {len(faults) - 40} more")
    lines.append("spare report: " + ("FAIL" if faults else "pass"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
