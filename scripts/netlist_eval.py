#!/usr/bin/env python3
"""Next-state functions of gate-level netlists by random simulation"""

import argparse
import glob
import gzip
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist_cone  # noqa: E402

PATTERNS = 16384
MASK = (1 << PATTERNS) - 1
REGISTER_SUFFIX = re.compile(r"\$_[A-Z]+(_[A-Z0-9]+)*_$")
STATE_MASTER = re.compile(r"^(SDF|DFF|DLL|DHL|ASYNC|fake)")
CELL_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def read_functions(platform):
    functions = {}
    paths = glob.glob(os.path.join(platform, "lib", "NLDM", "asap7sc7p5t_*_RVT_SS_nldm_*.lib*"))
    if not paths:
        raise SystemExit("netlist eval: no Liberty file under " + platform)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell, body in re.findall(r"\bcell\s*\(\s*\"?(\w+?)\"?\s*\)\s*\{(.*?)(?=\n\s*cell\s*\(|\Z)", text, re.S):
            base = CELL_SUFFIX.sub("", cell)
            for pin, function in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?\bfunction\s*:\s*\"([^\"]+)\"",
                                            body, re.S):
                expression = "(" + function.replace("!", "~").replace("*", " & ").replace("+", " | ") + ")"
                functions.setdefault(base, {})[pin] = compile(expression, cell, "eval")
    return functions


def register_name(instance):
    return REGISTER_SUFFIX.sub("", instance.lstrip("\\"))


def variable(name):
    # Each block of patterns gives every variable its own density of ones, from 1/256 to 255/256, so that wide
    # decodes such as an all-zero address under a valid flag are met too
    source = random.Random(name)
    block = PATTERNS // 256
    full = (1 << block) - 1
    value = 0
    for _ in range(256):
        ands = source.choice((1, 1, 2, 3, 4, 8))
        bits = full
        for _ in range(ands):
            bits &= source.getrandbits(block)
        value = (value << block) | (bits ^ full if source.random() < 0.5 else bits)
    return value


MAX_EXHAUSTIVE = 24


def exhaustive_pattern(index, width):
    """Bit k of the result is bit INDEX of k, over all 2**WIDTH values."""
    period = 1 << (index + 1)
    block = ((1 << (1 << index)) - 1) << (1 << index)
    unit = block
    span = period
    while span < (1 << width):
        unit |= unit << span
        span *= 2
    return unit


class Netlist:
    def __init__(self, path, platform, directions, functions):
        self.path = path
        self.instances, self.drivers, self.loads = netlist_cone.read_netlist(path, directions)
        self.functions = functions
        self.directions = directions
        self.values = {}
        self.assignment = None
        self.mask = MASK
        self.seen_leaves = set()
        self.open = set()
        self.loops = set()
        self.registers = {}
        for name, (master, pins) in self.instances.items():
            if STATE_MASTER.match(master) and "D" in pins and not master.startswith("fake"):
                self.registers[register_name(name)] = name

    def leaf(self, name):
        self.seen_leaves.add(name)
        if self.assignment is not None:
            return self.assignment.get(name, 0)
        return variable(name)

    def support(self, register):
        """The leaves that a register's next state reads."""
        saved = self.values, self.seen_leaves
        self.values, self.seen_leaves = {}, set()
        self.next_state(register)
        leaves = self.seen_leaves
        self.values, self.seen_leaves = saved
        return leaves

    def net(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            constant = re.match(r"^1'b([01])$", current)
            if constant:
                self.values[current] = self.mask if constant.group(1) == "1" else 0
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                self.values[current] = self.leaf("port " + current)
                stack.pop()
                continue
            instance, pin = driver
            if instance == "assign":
                if pin in self.values or re.match(r"^1'b[01]$", pin):
                    self.values[current] = self.net(pin) if pin not in self.values else self.values[pin]
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            master, pins = self.instances[instance]
            base = CELL_SUFFIX.sub("", master)
            if STATE_MASTER.match(master):
                state = self.leaf("state " + (register_name(instance) if not master.startswith("fake")
                                             else instance.lstrip("\\") + "/" + pin))
                self.values[current] = (~state & self.mask) if pin.startswith("QN") else state
                stack.pop()
                continue
            if base.startswith("TIEHI"):
                self.values[current] = self.mask
                stack.pop()
                continue
            if base.startswith("TIELO"):
                self.values[current] = 0
                stack.pop()
                continue
            if base not in self.functions or pin not in self.functions[base]:
                self.values[current] = self.leaf("cell " + instance + "/" + pin)
                stack.pop()
                continue
            inputs = [input_net for input_pin, input_net in pins.items()
                      if self.directions.get((master, input_pin)) == "INPUT"]
            missing = [input_net for input_net in inputs if input_net not in self.values]
            if missing:
                # A net met again on the way down closes a loop, which is cut there as a free value
                looped = [input_net for input_net in missing if input_net in self.open]
                for input_net in looped:
                    self.values[input_net] = self.leaf("loop " + input_net)
                    self.loops.add(input_net)
                self.open.add(current)
                stack.extend(input_net for input_net in missing if input_net not in looped)
                continue
            self.open.discard(current)
            scope = {input_pin: self.values[input_net] for input_pin, input_net in pins.items()
                     if self.directions.get((master, input_pin)) == "INPUT"}
            self.values[current] = eval(self.functions[base][pin], {}, scope) & self.mask
            stack.pop()
        return self.values[net]

    def next_state(self, register):
        instance = self.registers[register]
        return self.net(self.instances[instance][1]["D"])


def load(path, platform):
    directions = netlist_cone.read_directions(platform)
    functions = read_functions(platform)
    print(f"netlist eval: reading {path}", flush=True)
    return Netlist(path, platform, directions, functions)


def main():
    parser = argparse.ArgumentParser(description="Compare or search next-state functions of netlists")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    sub = parser.add_subparsers(dest="command", required=True)
    diff = sub.add_parser("diff", help="registers whose next state differs between two netlists")
    diff.add_argument("base")
    diff.add_argument("changed")
    find = sub.add_parser("find", help="nets of BASE equal to the difference of REGISTER's next state")
    find.add_argument("base")
    find.add_argument("changed")
    find.add_argument("register")
    find.add_argument("--near", help="only nets in the fan-in of this register of BASE, to this depth", type=int)
    check = sub.add_parser("check", help="registers whose next state is equal, over every value of their leaves")
    check.add_argument("base")
    check.add_argument("changed")
    check.add_argument("registers", nargs="+")
    args = parser.parse_args()

    base = load(args.base, args.platform)
    changed = load(args.changed, args.platform)
    if args.command == "diff":
        common = sorted(set(base.registers) & set(changed.registers))
        only_base = sorted(set(base.registers) - set(changed.registers))
        only_changed = sorted(set(changed.registers) - set(base.registers))
        differ = [name for name in common if base.next_state(name) != changed.next_state(name)]
        print(f"netlist eval: {len(common)} registers in both, {len(only_base)} only in the first, "
              f"{len(only_changed)} only in the second, {PATTERNS} random patterns")
        for name in only_base:
            print("only in the first:", name)
        for name in only_changed:
            print("only in the second:", name)
        for name in differ:
            ones = bin(base.next_state(name) ^ changed.next_state(name)).count("1")
            print(f"differs: {name} ({ones} of {PATTERNS} patterns)")
        print(f"netlist eval: {len(differ)} registers differ")
        return 1 if differ or only_changed else 0
    if args.command == "check":
        failed = 0
        for register in args.registers:
            if register not in base.registers or register not in changed.registers:
                print(f"check: {register} is missing from a netlist")
                failed += 1
                continue
            leaves = sorted(base.support(register) | changed.support(register))
            if len(leaves) > MAX_EXHAUSTIVE:
                # Too many leaves to enumerate: compare over the random patterns, which proves nothing
                for netlist in (base, changed):
                    netlist.values = {}
                if base.next_state(register) == changed.next_state(register):
                    print(f"check: {register} equal over {PATTERNS} random patterns of its {len(leaves)} leaves, "
                          "not over all values")
                else:
                    print(f"check: {register} DIFFERS over random patterns of its {len(leaves)} leaves")
                    failed += 1
                continue
            count = 1 << len(leaves)
            assignment = {leaf: exhaustive_pattern(index, len(leaves)) for index, leaf in enumerate(leaves)}
            results = []
            for netlist in (base, changed):
                netlist.values, netlist.assignment, netlist.mask = {}, assignment, (1 << count) - 1
                results.append(netlist.next_state(register))
                netlist.values, netlist.assignment, netlist.mask = {}, None, MASK
            if results[0] == results[1]:
                print(f"check: {register} equal over all {count} values of its {len(leaves)} leaves")
            else:
                print(f"check: {register} DIFFERS in {bin(results[0] ^ results[1]).count('1')} of {count} values")
                failed += 1
        print(f"netlist eval: {len(args.registers) - failed} of {len(args.registers)} registers equal")
        return 1 if failed else 0
    target = base.next_state(args.register) ^ changed.next_state(args.register)
    print(f"netlist eval: the difference is 1 in {bin(target).count('1')} of {PATTERNS} patterns")
    found = 0
    for net in list(base.drivers):
        value = base.net(net)
        if value == target or value == (~target & MASK):
            driver = base.drivers[net]
            master = base.instances[driver[0]][0] if driver[0] in base.instances else "assign"
            print(f"{'equal' if value == target else 'complement'}: {net} from {driver[0]}/{driver[1]} ({master}), "
                  f"{len(base.loads.get(net, []))} loads")
            found += 1
    print(f"netlist eval: {found} nets found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
