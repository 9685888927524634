#!/usr/bin/env python3
# Cell area by unit and kind

import argparse
import glob
import gzip
import os
import re
import sys
from collections import Counter, defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from count_buffers import HOLD_CLASSES, HOLD_CLASS_KEYS, Netlist, hold_class  # noqa: E402

DEFAULT_LIBERTY = ["asap7sc7p5t_*_SS_nldm_*.lib*", "fakeram_256x128.lib", "fakeram_256x64.lib",
                   "fakeregfile_128x64.lib"]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
INVERTER = re.compile(r"^(INV|CKINV)")
BUFFER = re.compile(r"^(BUF|CKBUF)")
DELAY = re.compile(r"^HB\d")
XOR = re.compile(r"^X(N)?OR")
ADDER = re.compile(r"^(FA|HA|MAJ)")
AND_OR = re.compile(r"^(AO|OA|AOI|OAI)(\d+)")
REDUCE = re.compile(r"^(AND|NAND|OR|NOR)\d")
HOLD_NAME = re.compile(r"^hold\d+$")
CLOCK_PINS = ("CLK", "clk")
KINDS = ("registers", "register-output inverters", "other inverters and buffers", "hold multiplexers",
         "other multiplexers", "XOR and XNOR", "comparators (estimate)", "adders", "hold cells", "clock gates",
         "other logic", "macros")
ORIGINS = (("register, macro or clock gate", re.compile(r"\.")), ("synthesis", re.compile(r"^_\d+_$")),
           ("repair buffer", re.compile(r"^(rebuffer|split|load_slew|max_cap|max_length|wire)\d")),
           ("gate copy or remap", re.compile(r"^(remap|clone|gate_clone|resize)\d")),
           ("hold cell", HOLD_NAME), ("port buffer", re.compile(r"^(input|output)\d+$")),
           ("clock tree", re.compile(r"^(clkbuf|clkload|sram_clock_buffer|tck_delay)")),
           ("scan and test", re.compile(r"^(scan_|test_mode_)")))


def log(message):
    print(f"area_record: {message}", file=sys.stderr)
    sys.stderr.flush()


class Library:
    def __init__(self):
        self.area = {}
        self.pins = {}
        self.macros = set()

    def read(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        heads = list(re.finditer(r"\bcell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", text))
        if not heads:
            raise RuntimeError(f"no cell in {path}")
        for index, head in enumerate(heads):
            body = text[head.end():heads[index + 1].start() if index + 1 < len(heads) else len(text)]
            area = re.search(r"\barea\s*:\s*([-\d.eE+]+)", body)
            if not area:
                raise RuntimeError(f"{head.group(1)} in {path} has no area")
            name = head.group(1)
            self.area[name] = float(area.group(1))
            pins = {}
            for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{", body):
                direction = re.search(r"\bdirection\s*:\s*(\w+)", body[pin.end():pin.end() + 4000])
                if direction:
                    pins.setdefault(pin.group(1), direction.group(1).upper())
            self.pins[name] = pins
            if re.search(r"\bmemory\s*\(", body):
                self.macros.add(name)
        return len(heads)

    def direction(self, master, pin):
        pins = self.pins[master]
        direction = pins.get(pin) or pins.get(re.sub(r"\[\d+\]$", "", pin))
        if direction is None:
            raise RuntimeError(f"{master} has no pin {pin}")
        return direction


class Design:
    def __init__(self, label, library):
        self.label = label
        self.library = library
        self.masters = {}
        self.connections = defaultdict(dict)
        self.ports = {}
        self.physical = Counter()

    def add_cell(self, name, master):
        if PHYSICAL.match(master):
            self.physical[master] += 1
            return False
        if master not in self.library.area:
            raise RuntimeError(f"{name}: cell {master} has no Liberty area")
        if name in self.masters:
            raise RuntimeError(f"instance {name} appears twice")
        self.masters[name] = master
        return True

    def build(self):
        self.driver = {}
        self.loads = defaultdict(list)
        self.outputs = defaultdict(list)
        self.inputs = defaultdict(dict)
        for name, pins in self.connections.items():
            master = self.masters[name]
            for pin, net in pins.items():
                if self.library.direction(master, pin) == "OUTPUT":
                    if net in self.driver:
                        raise RuntimeError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                    self.outputs[name].append(net)
                else:
                    self.loads[net].append((name, pin))
                    self.inputs[name][pin] = net
        for port, direction in self.ports.items():
            if direction == "INPUT":
                self.driver[port] = ("PIN", port)
            else:
                self.loads[port].append(("PIN", port))

        # every load needs a driver
        floating = [net for net in self.loads if net not in self.driver]
        if floating:
            raise RuntimeError(f"{len(floating)} nets have loads and no driver, such as {floating[0]}")

    def master(self, name):
        return self.masters.get(name, "")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_verilog(path, design):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = re.findall(r"\bmodule\s+(\S+?)\s*\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S)
    if len(modules) != 1:
        raise RuntimeError(f"{path}: expected one flat module, found {len(modules)}")
    body = modules[0][2]
    aliases = {}
    escaped = re.compile(r"\\\S+")
    cells = 0
    statements = re.split(r";", re.sub(r"\\\S+", lambda match: match.group(0).replace(";", "\x00"), body))
    for statement in statements:
        statement = statement.strip().replace("\x00", ";")
        if not statement:
            continue
        declaration = re.match(r"^(input|output|inout|wire|tri|supply0|supply1)\b\s*(\[(\d+):(\d+)\])?\s*(.*)$",
                               statement, re.S)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            if kind in ("input", "output", "inout"):
                for port in re.split(r"\s*,\s*", names.strip()):
                    if not re.match(r"^(\\\S+|[A-Za-z_]\w*)$", port):
                        raise RuntimeError(f"{path}: cannot read the port list '{statement[:80]}'")
                    port = unescape(port.lstrip("\\")) if port.startswith("\\") else port
                    if high is None:
                        design.ports[port] = kind.upper()
                    else:
                        for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                            design.ports[f"{port}[{bit}]"] = kind.upper()
            continue
        alias = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if alias:
            left, right = (net_bits(side.strip(), path) for side in alias.groups())
            if len(left) != len(right):
                raise RuntimeError(f"{path}: assign of unequal widths '{statement[:80]}'")
            for target, source in zip(left, right):
                aliases[target] = source
            continue
        instance = re.match(r"^(\w+)\s+(\\\S+|\w+)\s*\((.*)\)$", statement, re.S)
        if not instance:
            raise RuntimeError(f"{path}: cannot read the statement '{statement[:80]}'")
        master, name, pins = instance.groups()
        name = name[1:] if name.startswith("\\") else name
        keep = design.add_cell(name, master)
        cells += 1
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*|[^()])*?)\s*\)", pins):
            if not keep or not net:
                continue
            bits = net_bits(net, path)
            if len(bits) == 1:
                design.connections[name][pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    design.connections[name][f"{pin}[{index}]"] = bit
        if not escaped.sub("", pins).count("(") == len(re.findall(r"\.(\w+)\s*\(", pins)):
            raise RuntimeError(f"{path}: cannot read the pins of {name}")
    for name, pins in design.connections.items():
        for pin, net in list(pins.items()):
            seen = 0
            while net in aliases and seen < 64:
                net, seen = aliases[net], seen + 1
            if net is None:
                del pins[pin]
            else:
                pins[pin] = net
    return cells


def net_bits(expression, path):
    expression = expression.strip()
    if expression.startswith("{"):
        if not expression.endswith("}"):
            raise RuntimeError(f"{path}: cannot read the net '{expression[:80]}'")
        bits = []
        for part in re.findall(r"\\\S+|[^,\s{}]+", expression[1:-1]):
            bits.extend(net_bits(part, path))
        return bits
    if re.match(r"^\d+'[bh][0-9a-fA-FxXzZ]+$", expression):
        return [None]
    if expression.startswith("\\"):
        return [expression[1:].strip()]
    if re.match(r"^[A-Za-z_]\w*(\[\d+\])?$", expression):
        return [expression]
    raise RuntimeError(f"{path}: cannot read the net '{expression[:80]}'")


def read_def(path, design):
    section = None
    cells = 0
    current = None
    collecting = False
    seen = set()
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            head = re.match(r"^(COMPONENTS|PINS|NETS|SPECIALNETS)\s+\d+\s*;", stripped)
            if head:
                section = head.group(1)
                seen.add(section)
                continue
            if stripped.startswith("END "):
                seen.add(stripped)
                section = None
                continue
            if section == "COMPONENTS" and stripped.startswith("- "):
                parts = stripped.split()
                if len(parts) < 3:
                    raise RuntimeError(f"{path}: cannot read the component '{stripped[:80]}'")
                design.add_cell(unescape(parts[1]), parts[2])
                cells += 1
            elif section == "PINS" and stripped.startswith("- "):
                match = re.match(r"^- (\S+) \+ NET (\S+)", stripped)
                if not match:
                    raise RuntimeError(f"{path}: cannot read the pin '{stripped[:80]}'")
                current = None if "+ SPECIAL" in stripped else unescape(match.group(1))
                direction = None if current is None else re.search(r"\+ DIRECTION (\w+)", stripped)
                if direction:
                    design.ports[current] = direction.group(1)
            elif section == "PINS" and current and "+ DIRECTION" in stripped:
                design.ports[current] = re.search(r"\+ DIRECTION (\w+)", stripped).group(1)
            elif section == "NETS":
                if stripped.startswith("- "):
                    match = re.match(r"^- (\S+)(.*)$", stripped)
                    current = unescape(match.group(1))
                    collecting = True
                    stripped = match.group(2)
                if collecting and current:
                    text, plus, _ = stripped.partition("+")
                    for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text):
                        inst, pin = unescape(inst), unescape(pin)
                        if inst == "PIN":
                            if pin != current:
                                raise RuntimeError(f"{path}: port {pin} on net {current} of another name")
                        elif inst in design.masters:
                            design.connections[inst][pin] = current
                        elif not inst.startswith(("TAP", "FILL", "DECAP")):
                            raise RuntimeError(f"{path}: net {current} names an unknown instance {inst}")
                    if plus or text.rstrip().endswith(";"):
                        collecting = False
    missing = {"COMPONENTS", "PINS", "NETS", "END NETS", "END DESIGN"} - seen
    if missing:
        raise RuntimeError(f"{path}: no {', '.join(sorted(missing))} section")
    return cells


def owners(design):
    """Owner of each cell: registers, macros and clock gates own themselves, and every other cell belongs to the
    nearest of them that it feeds, found breadth first back from all of them at once."""
    owner = {name: name for name in design.masters if "." in name}
    queue = deque(owner)
    while queue:
        name = queue.popleft()
        for pin, net in design.inputs[name].items():
            if pin in CLOCK_PINS:
                continue
            driver = design.driver.get(net)
            if driver is None or driver[0] == "PIN" or driver[0] in owner:
                continue
            owner[driver[0]] = owner[name]
            queue.append(driver[0])
    return owner


def group_of(path, splits):
    parts = path.split(".")
    unit = parts[0]
    for split in splits:
        depth = split.count(".") + 1
        if ".".join(parts[:depth]) == split:
            inner = parts[depth] if len(parts) > depth + 1 and parts[depth].startswith(("u_", "g_")) else "(own)"
            return unit, split, inner
    return unit, None, None


def through_buffers(design, net, steps=4):
    """Nets passed walking back from a net through buffers and inverters, and the first other driver."""
    nets = [net]
    for _ in range(steps):
        driver = design.driver.get(net)
        if driver is None or driver[0] == "PIN":
            return nets, driver
        master = design.master(driver[0])
        if not (BUFFER.match(master) or INVERTER.match(master) or DELAY.match(master)):
            return nets, driver
        net = design.inputs[driver[0]].get("A")
        if net is None:
            return nets, driver
        nets.append(net)
    return nets, design.driver.get(net)


def is_mux(master):
    match = AND_OR.match(master)
    return bool(match) and sum(1 for digit in match.group(2) if int(digit) >= 2) >= 2


def classify(design):
    kinds = {}
    registers = [name for name, master in design.masters.items() if REGISTER.match(master)]
    register_nets = {}
    for name in registers:
        for net in design.outputs[name]:
            register_nets[net] = name
    hold_muxes = {}
    for name in registers:
        data = design.inputs[name].get("D")
        if data is None:
            continue
        _, driver = through_buffers(design, data)
        if driver is None or driver[0] == "PIN" or not AND_OR.match(design.master(driver[0])):
            continue
        for net in design.inputs[driver[0]].values():
            nets, _ = through_buffers(design, net)
            if any(register_nets.get(item) == name for item in nets):
                hold_muxes[driver[0]] = name
                break
    reduction = {name for name, master in design.masters.items() if REDUCE.match(master)}
    comparators = set()
    for name, master in design.masters.items():
        if not XOR.match(master):
            continue
        loads = [load for net in design.outputs[name] for load, _ in design.loads.get(net, [])]
        if loads and all(load in reduction for load in loads):
            comparators.add(name)
    changed = True
    while changed:
        changed = False
        for name in reduction - comparators:
            sources = [design.driver.get(net, ("PIN", None))[0] for net in design.inputs[name].values()]
            if sources and all(source in comparators for source in sources):
                comparators.add(name)
                changed = True
    for name, master in design.masters.items():
        if master in design.library.macros:
            kind = "macros"
        elif CLOCK_GATE.match(master):
            kind = "clock gates"
        elif REGISTER.match(master):
            kind = "registers"
        elif HOLD_NAME.match(name) or DELAY.match(master):
            kind = "hold cells"
        elif INVERTER.match(master) and design.inputs[name].get("A") in register_nets:
            kind = "register-output inverters"
        elif INVERTER.match(master) or BUFFER.match(master):
            kind = "other inverters and buffers"
        elif name in hold_muxes:
            kind = "hold multiplexers"
        elif name in comparators:
            kind = "comparators (estimate)"
        elif XOR.match(master):
            kind = "XOR and XNOR"
        elif ADDER.match(master):
            kind = "adders"
        elif is_mux(master):
            kind = "other multiplexers"
        else:
            kind = "other logic"
        kinds[name] = kind
    return kinds, hold_muxes


def bus_name(name):
    return re.sub(r"(\[\d+\])+$", "", re.sub(r"\$.*$", "", name))


def table(headers, rows, align=None):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in rows)) if rows else len(headers[column])
              for column in range(len(headers))]
    align = align or ["<"] + [">"] * (len(headers) - 1)
    rule = " ".join("=" * width for width in widths)
    line = lambda cells: " ".join(f"{cell:{align[index]}{widths[index]}}" for index, cell in enumerate(cells)).rstrip()
    return [rule, line(headers), rule] + [line(row) for row in rows] + [rule]


def figure(count, area):
    return [f"{count:,}", f"{area:,.1f}"]


def report_design(design, splits, report):
    area = design.library.area
    owner = owners(design)
    kinds, hold_muxes = classify(design)
    standard = [name for name in design.masters if design.masters[name] not in design.library.macros]
    total_area = sum(area[design.masters[name]] for name in design.masters)
    report += [design.label, "-" * len(design.label), ""]
    report.append(f"{len(standard):,} standard cells and {len(design.masters) - len(standard)} macros, "
                  f"{total_area:,.1f} um2 in all" + (", left out: " + ", ".join(
                      f"{count:,} {master}" for master, count in design.physical.most_common()) if design.physical else "")
                  + ".")
    report.append("")

    # cells by unit
    units = defaultdict(lambda: [0, 0.0])
    inner = defaultdict(lambda: defaultdict(lambda: [0, 0.0]))
    by_unit_kind = defaultdict(Counter)
    for name, master in design.masters.items():
        path = owner.get(name)
        unit, split, part = group_of(path, splits) if path else ("(ports and clock tree)", None, None)
        units[unit][0] += 1
        units[unit][1] += area[master]
        by_unit_kind[unit][kinds[name]] += 1
        if split:
            inner[split][part][0] += 1
            inner[split][part][1] += area[master]
    rows = [[f"``{unit}``" if unit.startswith("u_") else unit] + figure(*value)
            for unit, value in sorted(units.items(), key=lambda item: -item[1][1])]
    rows.append(["total"] + figure(len(design.masters), total_area))
    report += ["Cells by unit, macros included", ""] + table(["Unit", "Cells", "Area um2"], rows) + [""]
    for split in splits:
        rows = [[f"``{part}``" if part.startswith(("u_", "g_")) else part] + figure(*value)
                for part, value in sorted(inner[split].items(), key=lambda item: -item[1][1])]
        report += [f"Cells inside ``{split}``", ""] + table(["Part", "Cells", "Area um2"], rows) + [""]

    # cells by kind
    counts = Counter(kinds.values())
    areas = Counter()
    for name, kind in kinds.items():
        areas[kind] += area[design.masters[name]]
    rows = [[kind] + figure(counts[kind], areas[kind]) + [f"{100 * areas[kind] / total_area:.1f}"]
            for kind in KINDS if counts[kind]]
    rows.append(["total"] + figure(len(kinds), total_area) + ["100.0"])
    report += ["Cells by kind", ""] + table(["Kind", "Cells", "Area um2", "Share %"], rows) + [""]
    shown = [unit for unit, _ in sorted(units.items(), key=lambda item: -item[1][1])][:5]
    rows = [[kind] + [f"{by_unit_kind[unit][kind]:,}" for unit in shown] for kind in KINDS if counts[kind]]
    report += ["Cells by kind in the largest units", ""] + table(["Kind"] + [f"``{unit}``" if unit.startswith("u_")
                                                                            else unit for unit in shown], rows) + [""]

    # structures: each bus with the cells that feed it
    structures = defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, master in design.masters.items():
        path = owner.get(name)
        if path is None or master in design.library.macros:
            continue
        entry = structures[bus_name(path)]
        entry[0] += 1
        entry[1] += area[master]
        if kinds[name] == "registers":
            entry[2] += 1
            entry[3] += area[master]
    rows = [[f"``{bus}``", f"{value[2]:,}"] + figure(value[0], value[1]) + [f"{value[3]:,.1f}"]
            for bus, value in sorted(structures.items(), key=lambda item: -item[1][1])[:30]]
    report += ["Largest structures, each register bus with the cells that feed it", ""]
    report += table(["Register bus", "Bits", "Cells", "Area um2", "Register um2"], rows) + [""]

    # registers with a hold multiplexer, by bus
    held = Counter(bus_name(register) for register in hold_muxes.values())
    width = Counter(bus_name(name) for name, master in design.masters.items() if REGISTER.match(master))
    mux_area = Counter()
    for mux, register in hold_muxes.items():
        mux_area[bus_name(register)] += area[design.masters[mux]]
    rows = [[f"``{bus}``", f"{width[bus]:,}", f"{count:,}", f"{mux_area[bus]:,.1f}"]
            for bus, count in held.most_common(20)]
    report += [f"Registers with a hold multiplexer: {len(hold_muxes):,} of {sum(width.values()):,}, largest buses", ""]
    report += table(["Register", "Bits", "Held bits", "Mux um2"], rows) + [""]

    # cells by origin of the name
    origins = defaultdict(lambda: [0, 0.0])
    for name, master in design.masters.items():
        label = "tie cell" if master.startswith("TIE") else next(
            (label for label, pattern in ORIGINS if pattern.search(name)), "other")
        origins[label][0] += 1
        origins[label][1] += area[master]
    labels = [label for label, _ in ORIGINS] + ["tie cell", "other"]
    rows = [[label] + figure(*origins[label]) for label in labels if label in origins]
    report += ["Cells by the origin of their name", ""] + table(["Origin", "Cells", "Area um2"], rows) + [""]

    # hold cells by cause
    holds = [name for name, kind in kinds.items() if kind == "hold cells"]
    if holds:
        netlist = count_buffers_view(design)
        classes = Counter()
        named = Counter()
        hold_area = Counter()
        for name in holds:
            kind, _ = hold_class(netlist, name, design.library.macros)
            classes[kind] += 1
            named[kind] += bool(HOLD_NAME.match(name))
            hold_area[kind] += area[design.masters[name]]
        rows = [[label] + figure(classes[key], hold_area[key]) + [f"{named[key]:,}"]
                for key, label in zip(HOLD_CLASS_KEYS, HOLD_CLASSES)]
        rows.append(["total"] + figure(len(holds), sum(hold_area.values())) + [f"{sum(named.values()):,}"])
        report += ["Hold and delay cells by the endpoints behind them", ""]
        report += table(["Class", "Cells", "Area um2", "Named hold"], rows) + [""]
    return kinds


def count_buffers_view(design):
    views = defaultdict(lambda: {"pins": {}, "class": "CORE", "subclass": None})
    pins = {}
    for name, connections in design.connections.items():
        master = design.masters[name]
        views[master]["class"] = "BLOCK" if master in design.library.macros else "CORE"
        for pin, net in connections.items():
            views[master]["pins"][pin] = (design.library.direction(master, pin),)
            pins[(name, pin)] = net
    netlist = Netlist(design.masters, pins, views)
    for port, direction in design.ports.items():
        netlist.add_port(port, direction, port)
    return netlist


def main():
    parser = argparse.ArgumentParser(description="Cells and cell area of flat netlists by unit and by kind.")
    parser.add_argument("netlists", nargs="+", metavar="LABEL=PATH",
                        help="a flat netlist, Verilog (.v) or DEF (.def), with the label of its section")
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms/asap7/lib/NLDM"))
    parser.add_argument("--liberty", action="append", help="Liberty file patterns in that folder")
    parser.add_argument("--split", action="append", help="hierarchy whose parts are counted apart")
    parser.add_argument("--out", help="write the tables here as well")
    options = parser.parse_args()
    splits = options.split or ["u_seg", "u_txo.u_tx_state"]

    # read the libraries
    library = Library()
    for pattern in options.liberty or DEFAULT_LIBERTY:
        paths = sorted(glob.glob(os.path.join(options.liberty_dir, pattern)))
        if not paths:
            raise RuntimeError(f"no Liberty file matches {pattern} in {options.liberty_dir}")
        for path in paths:
            log(f"read {library.read(path)} cells from {os.path.basename(path)}")

    # count each netlist
    report = []
    for item in options.netlists:
        label, _, path = item.rpartition("=")
        label = label or os.path.basename(path)
        design = Design(label, library)
        log(f"reading {path}")
        if path.endswith(".def"):
            cells = read_def(path, design)
        elif path.endswith((".v", ".vg")):
            cells = read_verilog(path, design)
        else:
            raise RuntimeError(f"{path}: neither Verilog nor DEF")
        if not design.masters:
            raise RuntimeError(f"{path}: no cells")
        log(f"{cells:,} instances, {len(design.masters):,} counted, {len(design.ports):,} port bits")
        design.build()
        log("classifying cells")
        report_design(design, splits, report)
    text = "\n".join(report)
    print(text)
    if options.out:
        with open(options.out, "w") as file:
            file.write(text + "\n")
        log(f"wrote {options.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, RuntimeError, ValueError, EOFError) as error:
        print(f"area_record: FAIL, {error}", file=sys.stderr)
        sys.exit(1)
