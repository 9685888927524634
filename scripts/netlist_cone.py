#!/usr/bin/env python3
"""Fan-in cones in a gate-level netlist"""

import argparse
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+(?:\[\d+\])?)?\s*\)")
BOUNDARY = re.compile(r"^(SDF|DFF|DLL|DHL|ICG|fake)")


def read_directions(platform):
    directions = {}
    paths = glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef"))
    if not paths:
        raise SystemExit("netlist cone: no cell LEF under " + platform)
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                    directions[(master, pin)] = words[1]
    return directions


def read_netlist(path, directions):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    instances = {}
    drivers = {}
    loads = defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, net in PIN.findall(body):
            if net:
                pins[pin] = net.strip()
        instances[name.strip()] = (master, pins)
        for pin, net in pins.items():
            if directions.get((master, pin), "INPUT") == "OUTPUT":
                drivers[net] = (name.strip(), pin)
            else:
                loads[net].append((name.strip(), pin))
    for line in re.findall(r"^\s*assign\s+(.*?);", text, re.M):
        target, source = [side.strip() for side in line.split("=", 1)]
        drivers[target] = ("assign", source)
    return instances, drivers, loads


def cone(instances, drivers, name, pin, depth, indent, seen, lines):
    master, pins = instances[name]
    net = pins.get(pin, "")
    lines.append(f"{'  ' * indent}{name}/{pin} <- {net}")
    if depth == 0 or net not in drivers:
        return
    driver, driver_pin = drivers[net]
    if driver == "assign":
        lines.append(f"{'  ' * (indent + 1)}assign {driver_pin}")
        return
    driver_master, driver_pins = instances[driver]
    lines.append(f"{'  ' * (indent + 1)}{driver} ({driver_master}).{driver_pin}")
    if BOUNDARY.match(driver_master) or driver in seen:
        return
    seen.add(driver)
    for input_pin in sorted(driver_pins):
        if input_pin == driver_pin or input_pin in ("VDD", "VSS"):
            continue
        cone(instances, drivers, driver, input_pin, depth - 1, indent + 2, seen, lines)


def main():
    parser = argparse.ArgumentParser(description="Print the fan-in cone of instance pins")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--depth", type=int, default=6)
    parser.add_argument("--loads", action="append", default=[], help="also list the loads of this net")
    parser.add_argument("pins", nargs="*", help="INSTANCE/PIN, the instance name without its escape")
    args = parser.parse_args()

    directions = read_directions(args.platform)
    instances, drivers, loads = read_netlist(args.netlist, directions)
    print(f"netlist cone: {len(instances)} instances in {args.netlist}")
    status = 0
    for target in args.pins:
        name, pin = target.rsplit("/", 1)
        key = next((candidate for candidate in (name, "\\" + name) if candidate in instances), None)
        if key is None:
            print(f"netlist cone: no instance {name}")
            status = 1
            continue
        lines = []
        cone(instances, drivers, key, pin, args.depth, 0, set(), lines)
        print("\n".join(lines))
    for net in args.loads:
        print(f"loads of {net}: " + ", ".join(f"{name}/{pin}" for name, pin in loads.get(net, [])))
    return status


if __name__ == "__main__":
    sys.exit(main())
