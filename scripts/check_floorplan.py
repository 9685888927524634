#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict

# The specification's starting utilization. A placed design passes from that start up to the growth that scan
# flops, the clock tree and repair take in layout.
UTILIZATION = 0.54
UTILIZATION_GROWTH = 0.10
ASPECT = 1.5
CHANNEL_UM = 10.0
CHAINS = 16
BALANCE = 0.02
SLVT_SHARE = 0.25
TOP_SIGNAL_LAYER = 7
EDGE_LAYERS = {"west": {"M4", "M6"}, "east": {"M4", "M6"}, "south": {"M5", "M7"}}
PIN_SIDES = [("hdr_*", "west", "north"), ("pay_*", "west", "south"),
             ("ack_*", "east", "north"), ("seg_*", "east", "south")]
MACRO_FACING = {"rx_master": "west", "tx_master": "west", "fq_master": "east"}
MACRO_HALF = {"rx_master": "north", "tx_master": "south"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")


def read_settings(path):
    script = (f"source {{{path}}}\n"
              "foreach name [lsort [info vars]] {\n"
              "  if {[array exists $name] || $name in {argv argv0 argc env tcl_interactive}} continue\n"
              "  puts -nonewline \"$name\\x1f[set $name]\\x1e\"\n"
              "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError(f"tclsh could not read {path}: {result.stderr.strip()}")
    settings = {}
    for item in result.stdout.split("\x1e"):
        if "\x1f" in item:
            name, value = item.split("\x1f", 1)
            settings[name] = value
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            kind = re.search(r"CLASS (\w+)", body)
            subclass = re.search(r"CLASS \w+ (\w+)", body)
            pins = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                rects = [tuple(map(float, rect)) for rect in
                         re.findall(r"RECT ([\d.\-]+) ([\d.\-]+) ([\d.\-]+) ([\d.\-]+)", pin.group(2))]
                pins[pin.group(1)] = (direction.group(1) if direction else "INPUT",
                                      use.group(1) if use else "SIGNAL", rects)
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)),
                            "class": kind.group(1) if kind else "CORE",
                            "subclass": subclass.group(1) if subclass else "", "pins": pins}
    return macros


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count_x, count_y, step_x, step_y = map(int, match.groups())
        rows.append((x / units, y / units, (x + count_x * step_x) / units, (y + (count_y - 1) * step_y) / units))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        components[name] = {"master": master, "status": place.group(1) if place else "UNPLACED",
                            "x": int(place.group(2)) / units if place else None,
                            "y": int(place.group(3)) / units if place else None,
                            "orient": place.group(4) if place else None}
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for match in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, re.S):
        name, net, rest = match.groups()
        if "+ SPECIAL" in rest:
            continue
        layer = re.search(r"\+ LAYER (\S+)", rest)
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", rest)
        pins[name] = {"layer": layer.group(1) if layer else None,
                      "x": int(place.group(2)) / units if place else None,
                      "y": int(place.group(3)) / units if place else None}
    nets = {}
    routed_layers = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for match in re.finditer(r"- (\S+)(.*?);", section, re.S):
        name, rest = match.groups()
        connections, _, wiring = rest.partition(" + ")
        nets[name] = re.findall(r"\( (\S+) (\S+) \)", connections)
        routed_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", wiring))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "routed_layers": routed_layers}


def layer_number(name):
    match = re.match(r"M(\d+)$", name or "")
    return int(match.group(1)) if match else 99


def oriented(point, width, height, orient):
    x, y = point
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x)}[orient]


class Check:
    def __init__(self):
        self.failures = 0

    def report(self, name, problems, detail):
        if problems:
            self.failures += 1
            print(f"check_floorplan: FAIL {name}: " + "; ".join(problems[:6])
                  + (f" (and {len(problems) - 6} more)" if len(problems) > 6 else ""))
        else:
            print(f"check_floorplan: pass {name}: {detail}")
        sys.stdout.flush()


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the layout settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", default="build/flow/3_place.def")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--record", default=None, help="the floorplan stage's sizes; default floorplan.txt beside the DEF")
    options = parser.parse_args()
    record_path = options.record or os.path.join(os.path.dirname(options.def_file), "floorplan.txt")
    check = Check()

    print(f"check_floorplan: reading {options.settings}")
    settings = read_settings(options.settings)
    lefs = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
    print(f"check_floorplan: reading {len(lefs)} LEF files")
    lef = read_lef(lefs)
    print(f"check_floorplan: reading {options.def_file}")
    design = read_def(options.def_file)
    record = dict(line.split() for line in open(record_path) if line.strip())
    components = design["components"]
    die_left, die_bottom, die_right, die_top = design["die"]
    print(f"check_floorplan: {len(components)} components, {len(design['pins'])} pins, {len(design['nets'])} nets")

    # Hold the settings to the targets
    problems = []
    outline = list(map(float, settings["die_area"].split()))
    core_outline = list(map(float, settings["core_area"].split()))
    for name, box in (("die_area", outline), ("core_area", core_outline)):
        aspect = (box[3] - box[1]) / (box[2] - box[0])
        if abs(aspect - ASPECT) > 0.01 * ASPECT:
            problems.append(f"{name} has an aspect of {aspect:.3f}, not {ASPECT}")
    if not (outline[0] <= core_outline[0] < core_outline[2] <= outline[2]
            and outline[1] <= core_outline[1] < core_outline[3] <= outline[3]):
        problems.append("core_area does not lie inside die_area")
    if float(settings["macro_channel"]) < CHANNEL_UM:
        problems.append(f"macro_channel {settings['macro_channel']} is under {CHANNEL_UM} um")
    if int(settings["scan_chains"]) != CHAINS:
        problems.append(f"scan_chains is {settings['scan_chains']}, not {CHAINS}")
    if float(settings["scan_balance"]) > BALANCE:
        problems.append(f"scan_balance {settings['scan_balance']} is over {BALANCE}")
    for side, layers in (("west", "edge_pin_layers"), ("south", "south_pin_layers")):
        if not set(settings[layers].split()) <= EDGE_LAYERS[side]:
            problems.append(f"{layers} {settings[layers]} go beyond {sorted(EDGE_LAYERS[side])}")
    check.report("settings", problems, "outline aspect, channel, chains and pin layers as specified")

    # Keep signals on M7 and below
    problems = []
    for name in ("signal_layers", "clock_layers"):
        top = settings[name].split("-")[-1]
        if layer_number(top) > TOP_SIGNAL_LAYER:
            problems.append(f"{name} {settings[name]} reaches above M{TOP_SIGNAL_LAYER}")
    if layer_number(settings["top_signal_layer"]) > TOP_SIGNAL_LAYER:
        problems.append(f"top_signal_layer is {settings['top_signal_layer']}")
    high = sorted(layer for layer in design["routed_layers"] if layer_number(layer) > TOP_SIGNAL_LAYER)
    if high:
        problems.append(f"signal wires on {', '.join(high)}")
    high = sorted(name for name, pin in design["pins"].items() if layer_number(pin["layer"]) > TOP_SIGNAL_LAYER)
    if high:
        problems.append(f"pins above M{TOP_SIGNAL_LAYER}: {', '.join(high[:5])}")
    check.report("routing layers", problems, f"signals and pins on M{TOP_SIGNAL_LAYER} and below")

    # Check the core size, aspect and utilization
    problems = []
    core_left = min(row[0] for row in design["rows"])
    core_bottom = min(row[1] for row in design["rows"])
    core_right = max(row[2] for row in design["rows"])
    row_height = float(settings["row_height"])
    core_top = max(row[3] for row in design["rows"]) + row_height
    core_width = core_right - core_left
    core_height = core_top - core_bottom
    if abs(core_width - float(record["core_width"])) > 0.01 or abs(core_height - float(record["core_height"])) > 0.01:
        problems.append(f"core {core_width:.3f} x {core_height:.3f} um differs from the floorplan stage's "
                        f"{float(record['core_width']):.3f} x {float(record['core_height']):.3f}")
    for name, width, height in (("core", core_width, core_height),
                                ("die", die_right - die_left, die_top - die_bottom)):
        if abs(height / width - ASPECT) > 0.01 * ASPECT:
            problems.append(f"{name} aspect {height / width:.3f}")

    # Utilization of the cells actually placed: standard cells without taps, fill and decaps, and the macros
    placed_area = 0.0
    for item in components.values():
        master = lef.get(item["master"])
        if master is None:
            problems.append(f"no view of {item['master']}")
            break
        if master["subclass"] in ("SPACER", "WELLTAP") or item["master"].startswith("DECAP"):
            continue
        if item["x"] is None:
            problems.append(f"{item['master']} instance is unplaced")
            break
        placed_area += master["width"] * master["height"]
    utilization = placed_area / (core_width * core_height)
    if not UTILIZATION - 1e-4 <= utilization <= UTILIZATION + UTILIZATION_GROWTH:
        problems.append(f"utilization {100 * utilization:.2f}% of placed cells and macros lies outside "
                        f"{100 * UTILIZATION:.0f}% to {100 * (UTILIZATION + UTILIZATION_GROWTH):.0f}%")
    check.report("core", problems,
                 f"core {core_width:.2f} x {core_height:.2f} um, aspect {core_height / core_width:.3f}, "
                 f"{100 * utilization:.1f}% placed against the {100 * UTILIZATION:.0f}% start "
                 f"(netlist read by the floorplan {100 * (float(record['cell_area']) + float(record['macro_area'])) / (core_width * core_height):.1f}%)")

    # Check macro orientation, halves, channels and keep-outs
    problems = []
    macros = {}
    for name, item in components.items():
        master = lef.get(item["master"])
        if master and master["class"] == "BLOCK":
            if item["x"] is None:
                problems.append(f"{name} is unplaced")
                continue
            rotated = item["orient"] in ("W", "E", "FW", "FE")
            width, height = (master["height"], master["width"]) if rotated else (master["width"], master["height"])
            box = (item["x"], item["y"], item["x"] + width, item["y"] + height)
            centres = []
            for _, use, rects in master["pins"].values():
                if use == "SIGNAL":
                    for rect in rects:
                        centres.append(oriented(((rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2),
                                                master["width"], master["height"], item["orient"]))
            x = sum(point[0] for point in centres) / len(centres)
            y = sum(point[1] for point in centres) / len(centres)
            distances = {"west": x, "east": width - x, "south": y, "north": height - y}
            macros[name] = {"master": item["master"], "box": box, "facing": min(distances, key=distances.get)}
    middle = (core_bottom + core_top) / 2
    for key, facing in MACRO_FACING.items():
        for name, macro in macros.items():
            if macro["master"] != settings[key]:
                continue
            if macro["facing"] != facing:
                problems.append(f"{name} faces {macro['facing']}, not {facing}")
            half = "north" if (macro["box"][1] + macro["box"][3]) / 2 > middle else "south"
            if key in MACRO_HALF and half != MACRO_HALF[key]:
                problems.append(f"{name} stands in the {half} half")
    for name, macro in macros.items():
        left, bottom, right, top = macro["box"]
        if macro["master"] == settings["fq_master"]:
            for other, placed in macros.items():
                if placed["master"] != settings["fq_master"] and placed["box"][1] < top and placed["box"][3] > bottom \
                        and placed["box"][0] >= right:
                    problems.append(f"{other} stands east of the fence queue {name}")
        strip = {"west": (left - CHANNEL_UM, bottom, left, top), "east": (right, bottom, right + CHANNEL_UM, top),
                 "south": (left, bottom - CHANNEL_UM, right, bottom), "north": (left, top, right, top + CHANNEL_UM)}
        area = strip[macro["facing"]]
        if area[0] < core_left - 1e-3 or area[1] < core_bottom - 1e-3 or area[2] > core_right + 1e-3 or area[3] > core_top + 1e-3:
            problems.append(f"{name} has under {CHANNEL_UM} um of core before its pins")
        for other, placed in macros.items():
            box = placed["box"]
            if other != name and box[0] < area[2] - 1e-3 and box[2] > area[0] + 1e-3 \
                    and box[1] < area[3] - 1e-3 and box[3] > area[1] + 1e-3:
                problems.append(f"{name} has {other} within {CHANNEL_UM} um of its pins")
    halo = float(settings["macro_halo"])
    if halo <= 0:
        problems.append("no keep-out around the macros")
    near = 0
    for name, item in components.items():
        master = lef.get(item["master"])
        if not master or master["class"] == "BLOCK" or item["x"] is None:
            continue
        right, top = item["x"] + master["width"], item["y"] + master["height"]
        for macro in macros.values():
            box = macro["box"]
            if item["x"] < box[2] + halo - 1e-3 and right > box[0] - halo + 1e-3 \
                    and item["y"] < box[3] + halo - 1e-3 and top > box[1] - halo + 1e-3:
                near += 1
                break
    if near:
        problems.append(f"{near} cells inside the {halo} um keep-out of a macro")
    check.report("macros", problems,
                 f"{len(macros)} macros, pins facing {CHANNEL_UM:.0f} um channels or logic, {halo} um keep-outs")

    # Check pin edges, halves and layers
    problems = []
    sides = defaultdict(int)
    die_middle = (die_bottom + die_top) / 2
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            problems.append(f"{name} is unplaced")
            continue
        gaps = {"west": pin["x"] - die_left, "east": die_right - pin["x"],
                "south": pin["y"] - die_bottom, "north": die_top - pin["y"]}
        side = min(gaps, key=gaps.get)
        if gaps[side] > 1.0:
            problems.append(f"{name} is off the die edge")
            continue
        expected, half = "south", None
        for pattern, edge, part in PIN_SIDES:
            if re.fullmatch(pattern.replace("*", ".*"), name):
                expected, half = edge, part
        if side != expected:
            problems.append(f"{name} is on the {side} edge, not the {expected}")
        elif half and ("north" if pin["y"] > die_middle else "south") != half:
            problems.append(f"{name} is in the wrong half of the {side} edge")
        if pin["layer"] not in EDGE_LAYERS.get(side, set()):
            problems.append(f"{name} is on {pin['layer']} at the {side} edge")
        sides[side] += 1
    check.report("pins", problems, ", ".join(f"{count} {side}" for side, count in sorted(sides.items())))

    # Count the SLVT share among logic cells, leaving out macros, taps, fill and decaps
    cells = [item["master"] for item in components.values()
             if item["master"] in lef and lef[item["master"]]["class"] != "BLOCK"
             and lef[item["master"]]["subclass"] not in ("SPACER", "WELLTAP")
             and not item["master"].startswith("DECAP")]
    slvt = sum(1 for master in cells if master.endswith("_SL"))
    share = slvt / max(len(cells), 1)
    check.report("slvt", [f"{100 * share:.1f}% of cells are SLVT"] if share > SLVT_SHARE else [],
                 f"{slvt} of {len(cells)} cells ({100 * share:.1f}%) are SLVT")

    # Trace the scan chains through the netlist
    problems = []
    pin_net = {}
    for net, connections in design["nets"].items():
        for instance, pin in connections:
            pin_net[(instance, pin)] = net

    def direction(instance, pin):
        if instance == "PIN":
            return "INPUT" if pin.startswith("scan_in") or pin in ("clk", "tck") else "OUTPUT"
        master = lef.get(components.get(instance, {}).get("master"))
        return master["pins"].get(pin, ("INPUT",))[0] if master else "INPUT"

    drivers = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if direction(inst, pin) == ("INPUT" if inst == "PIN" else "OUTPUT"):
                drivers[net] = (inst, pin)
    clocks = {}

    def clock_of_net(net, depth=0):
        if net is None or depth > 64 or net not in drivers:
            return None, 0
        if net not in clocks:
            inst, pin = drivers[net]
            if inst == "PIN":
                clocks[net] = (pin, 0)
            else:
                master = components[inst]["master"]
                if master.startswith("ICG"):
                    clocks[net] = clock_of_net(pin_net.get((inst, "CLK")), depth + 1)
                elif PASS_THROUGH.match(master):
                    source, inversions = clock_of_net(pin_net.get((inst, "A")), depth + 1)
                    clocks[net] = (source, inversions + master.startswith("INV"))
                else:
                    clocks[net] = (None, 0)
        return clocks[net]

    def clock_of(instance):
        return clock_of_net(pin_net.get((instance, "CLK")))

    def next_elements(net):
        found, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current in seen or current not in design["nets"]:
                continue
            seen.add(current)
            for inst, pin in design["nets"][current]:
                if inst == "PIN":
                    if pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    continue
                master = components[inst]["master"]
                if pin == "SI" and master.startswith(("SDFH", "SDFL")):
                    found.append((inst, pin))
                elif pin == "D" and master.startswith(("DLL", "DHL")):
                    found.append((inst, pin))
                elif pin == "A" and PASS_THROUGH.match(master) and direction(inst, pin) == "INPUT":
                    stack.append(pin_net.get((inst, "Y")))
        return found

    scan_cells = {name for name, item in components.items() if item["master"].startswith(("SDFH", "SDFL"))}
    excluded = settings["scan_exclude"].split()
    lengths, chained, lockups = [], set(), 0
    for chain in range(CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        elements, visited = [], set()
        while True:
            following = next_elements(net) if net else []
            if len(following) != 1:
                problems.append(f"chain {chain} {'breaks' if not following else 'forks'} after {len(elements)} cells")
                break
            inst, pin = following[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends at {pin}")
                break
            if inst in visited:
                problems.append(f"chain {chain} loops at {inst}")
                break
            visited.add(inst)
            clock, inversions = clock_of(inst)
            master = components[inst]["master"]
            edge = ("fall" if master.startswith(("SDFL", "DHL")) else "rise") if (inversions % 2 == 0) else \
                ("rise" if master.startswith(("SDFL", "DHL")) else "fall")
            elements.append((inst, master, clock, edge))
            net = pin_net.get((inst, "QN" if master.startswith("SDF") else "Q"))
        cells_only = [element for element in elements if element[1].startswith("SDF")]
        lengths.append(len(cells_only))
        chained.update(element[0] for element in cells_only)
        if elements and any(re.fullmatch(pattern.replace("*", ".*"), elements[-1][0]) for pattern in excluded):
            problems.append(f"chain {chain} ends on {elements[-1][0]}")
        for index, (inst, master, clock, edge) in enumerate(elements):
            if clock is None:
                problems.append(f"no clock port behind {inst}")
            if not master.startswith("SDF"):
                lockups += 1
                before = elements[index - 1] if index else None
                after = elements[index + 1] if index + 1 < len(elements) else None
                if not before or not after or before[2] == after[2] or clock != before[2]:
                    problems.append(f"lockup {inst} in chain {chain} is not at a change of clock")
                elif master.startswith("DLL") != (before[3] == "rise"):
                    problems.append(f"lockup {inst} does not open on the inactive phase of {before[0]}")
                continue
            if index and elements[index - 1][1].startswith("SDF") and elements[index - 1][2] != clock:
                problems.append(f"chain {chain} passes from {elements[index - 1][2]} to {clock} without a lockup latch")
    missing = scan_cells - chained
    if missing:
        problems.append(f"{len(missing)} scan cells are in no chain, such as {sorted(missing)[0]}")
    mean = sum(lengths) / CHAINS
    if lengths and max(lengths) > mean * (1 + BALANCE):
        problems.append(f"the longest chain has {max(lengths)} cells against a mean of {mean:.1f}")
    check.report("scan", problems,
                 f"{CHAINS} chains of {min(lengths)} to {max(lengths)} cells (longest "
                 f"{100 * (max(lengths) / mean - 1):.2f}% over the mean), {lockups} lockup latches at clock changes")

    print(f"check_floorplan: {'FAIL' if check.failures else 'PASS'}, {check.failures} of 8 checks failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, AttributeError, RuntimeError, ValueError, ZeroDivisionError) as error:
        print(f"check_floorplan: FAIL, the check could not run: {error!r}")
        sys.exit(1)
