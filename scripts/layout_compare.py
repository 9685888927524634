#!/usr/bin/env python3
"""Shape comparison of a base layout and its metal-only change"""

import argparse
import re
import sys
from collections import Counter, defaultdict

VIA_CUT = re.compile(r"^via(\d)", re.I)


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        raise SystemExit(f"layout compare: no {name} in {path}")
    return match.group(1)


def statements(block):
    for statement in block.split(";"):
        words = statement.split()
        if len(words) >= 2 and words[0] == "-":
            yield words[1].replace("\\", ""), statement


def shapes(statement):
    """Each wire segment and via of a routed net, by layer."""
    by_layer = defaultdict(Counter)
    routing = re.split(r"\+ (?:ROUTED|FIXED|COVER)\b", statement, maxsplit=1)
    if len(routing) < 2:
        return by_layer
    for element in re.split(r"\bNEW\b", routing[1]):
        element = element.split("+")[0]
        words = element.split()
        if not words:
            continue
        layer = words[0]
        points = []
        for x, y, *rest in re.findall(r"\( (\S+) (\S+)(?: (\S+))? \)", element):
            last = points[-1] if points else (x, y)
            points.append((last[0] if x == "*" else x, last[1] if y == "*" else y))
        rects = re.findall(r"RECT \( (\S+) (\S+) (\S+) (\S+) \)", element)
        vias = [word for word in words[1:] if re.match(r"^[A-Za-z]", word)
                and word not in ("RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE")]
        if len(points) > 1:
            by_layer[layer][("wire", tuple(points))] += 1
        for rect in rects:
            by_layer[layer][("patch", tuple(points[:1]), rect)] += 1
        # A via's cut and its landings on the metal below and above
        for via in vias:
            match = VIA_CUT.match(via)
            layers = [f"M{match.group(1)}", f"V{match.group(1)}", f"M{int(match.group(1)) + 1}"] if match else [via]
            for via_layer in layers:
                by_layer[via_layer][("via", via, tuple(points[-1:]))] += 1
    return by_layer


def read_layout(path):
    with open(path) as handle:
        text = handle.read()
    components = {}
    for name, statement in statements(section(text, "COMPONENTS", path)):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        components[name] = (words[2],) + (place.groups()[1:] if place else ("unplaced",))
    nets = {}
    pins = {}
    for name, statement in statements(section(text, "NETS", path)):
        nets[name] = shapes(statement)
        pins[name] = sorted(re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]))
    special = section(text, "SPECIALNETS", path)
    die = re.search(r"^DIEAREA .*?;", text, re.M)
    return components, nets, pins, special, die.group(0) if die else None


def main():
    parser = argparse.ArgumentParser(description="Compare a changed layout with its base, cell by cell and net by net")
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--touched", help="nets that the change may route, one a line")
    parser.add_argument("--out")
    args = parser.parse_args()

    print(f"layout compare: reading {args.base} and {args.changed}", flush=True)
    base = read_layout(args.base)
    changed = read_layout(args.changed)
    touched = set()
    if args.touched:
        with open(args.touched) as handle:
            touched = {line.strip().replace("\\", "") for line in handle if line.strip()}
    faults = []

    # Cells
    base_cells, changed_cells = base[0], changed[0]
    added = sorted(set(changed_cells) - set(base_cells))
    removed = sorted(set(base_cells) - set(changed_cells))
    resized = sorted(name for name in set(base_cells) & set(changed_cells)
                     if base_cells[name][0] != changed_cells[name][0])
    moved = sorted(name for name in set(base_cells) & set(changed_cells)
                   if base_cells[name][1:] != changed_cells[name][1:])
    for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        if names:
            faults.append(f"{len(names)} cells {kind}, such as {names[0]}")

    # Nets and their shapes, layer by layer
    base_nets, changed_nets = base[1], changed[1]
    new_nets = sorted(set(changed_nets) - set(base_nets))
    gone_nets = sorted(set(base_nets) - set(changed_nets))
    rerouted = sorted(name for name in set(base_nets) & set(changed_nets) if base_nets[name] != changed_nets[name])
    repinned = sorted(name for name in set(base_nets) & set(changed_nets) if base[2][name] != changed[2][name])
    layer_nets = defaultdict(set)
    for name in rerouted + new_nets + gone_nets:
        before = base_nets.get(name, {})
        after = changed_nets.get(name, {})
        for layer in set(before) | set(after):
            if before.get(layer) != after.get(layer):
                layer_nets[layer].add(name)
    outside = sorted(set(rerouted + new_nets + gone_nets + repinned) - touched) if args.touched else []
    if outside:
        faults.append(f"{len(outside)} nets outside the change differ, such as {outside[0]}")
    if base[3] != changed[3]:
        faults.append("the supply nets' special wiring differs")
    if base[4] != changed[4]:
        faults.append("the die area differs")

    def layer_key(name):
        match = re.match(r"^([MV])(\d+)$", name)
        return (int(match.group(2)), match.group(1) == "V") if match else (99, True)

    lines = [f"layout compare: {args.changed} against {args.base}",
             f"cells: {len(base_cells)} in the base, {len(changed_cells)} after; {len(added)} added, "
             f"{len(removed)} removed, {len(resized)} resized, {len(moved)} moved",
             f"nets: {len(new_nets)} added, {len(gone_nets)} removed, {len(rerouted)} with other wires, "
             f"{len(repinned)} with other pins" + (f", {len(outside)} outside the change" if args.touched else ""),
             "supply wiring: " + ("equal" if base[3] == changed[3] else "DIFFERS"),
             "", f"{'layer':<8} nets with changed shapes"]
    every_layer = set()
    for nets in (base_nets, changed_nets):
        for shapes_by_layer in nets.values():
            every_layer |= set(shapes_by_layer)
    for layer in sorted(every_layer, key=layer_key):
        lines.append(f"{layer:<8} {len(layer_nets.get(layer, ())):>6}")
    lines.append("")
    lines.append("nets routed again: " + " ".join(sorted(set(rerouted + new_nets))))
    if gone_nets:
        lines.append("nets removed: " + " ".join(gone_nets))
    for fault in faults:
        lines.append("fault: " + fault)
    lines.append("layout compare: " + ("FAIL" if faults else "pass"))
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
