#!/usr/bin/env python3
# Hold cell and buffer counts

import argparse
import os
import re
import sys
from collections import Counter, defaultdict, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import read_def, read_lef, read_settings  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB|INV|CKINV)")
HOLD_NAME = re.compile(r"^hold\d+$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
HOLD_CLASSES = ("SRAM input pins", "scan inputs", "functional registers", "ports", "logic")
HOLD_CLASS_KEYS = ("sram", "scan", "register", "port", "logic")


def log(message):
    print(f"count_buffers: {message}")
    sys.stdout.flush()


class Netlist:
    """Connections of one layout or netlist, with pin directions from the LEF views."""

    def __init__(self, masters, pins, lef):
        self.masters = masters
        self.lef = lef
        self.loads = defaultdict(list)
        self.driver = {}
        self.pin_net = {}
        self.port_direction = {}
        self.inputs = defaultdict(list)
        for (inst, pin), net in pins.items():
            self.pin_net[(inst, pin)] = net
            if inst == "PIN":
                continue
            if self.direction(inst, pin) == "INPUT" and pin not in ("CLK", "clk"):
                self.inputs[inst].append(net)
            if self.direction(inst, pin) == "OUTPUT":
                self.driver[net] = (inst, pin)
            else:
                self.loads[net].append((inst, pin))

    def add_port(self, name, direction, net):
        self.port_direction[name] = direction
        self.pin_net[("PIN", name)] = net
        if direction == "INPUT":
            self.driver[net] = ("PIN", name)
        else:
            self.loads[net].append(("PIN", name))

    def direction(self, inst, pin):
        master = self.lef.get(self.masters.get(inst))
        if not master:
            raise RuntimeError(f"no view for {inst} ({self.masters.get(inst)})")
        if pin not in master["pins"]:
            raise RuntimeError(f"{self.masters[inst]} has no pin {pin}")
        return master["pins"][pin][0]

    def is_buffer(self, inst):
        return inst != "PIN" and bool(BUFFER.match(self.masters[inst]))

    def output_net(self, inst):
        return self.pin_net.get((inst, "Y"))

    def input_net(self, inst):
        return self.pin_net.get((inst, "A"))

    def sinks(self, net, through):
        """Loads reached from a net through the instances that 'through' accepts."""
        found, stack, seen = [], [net], set()
        while stack:
            current = stack.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in self.loads.get(current, []):
                if inst != "PIN" and through(inst):
                    stack.append(self.output_net(inst))
                else:
                    found.append((inst, pin))
        return found

    def source(self, net, through):
        """Driver of a net, walking back through the instances that 'through' accepts."""
        for _ in range(256):
            driver = self.driver.get(net)
            if driver is None or driver[0] == "PIN" or not through(driver[0]):
                return driver
            net = self.input_net(driver[0])
        raise RuntimeError(f"no source found behind {net}")


def layout_netlist(path, lef):
    design = read_def(path)
    masters = {name: item["master"] for name, item in design["components"].items()}
    pins = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            pins[(inst, pin)] = net
    netlist = Netlist(masters, {key: net for key, net in pins.items() if key[0] != "PIN"}, lef)
    port_directions = read_def_port_directions(path)
    for (inst, pin), net in pins.items():
        if inst == "PIN":
            netlist.add_port(pin, port_directions[pin], net)
    return netlist, design


def read_def_port_directions(path):
    text = open(path).read()
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    directions = {}
    for match in re.finditer(r"- (\S+) \+ NET \S+(.*?);", section, re.S):
        direction = re.search(r"\+ DIRECTION (\w+)", match.group(2))
        if not direction:
            raise RuntimeError(f"port {match.group(1)} has no direction in {path}")
        directions[match.group(1)] = direction.group(1)
    return directions


def verilog_netlist(path, lef):
    text = open(path).read()
    module = re.search(r"^module \S+\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not module:
        raise RuntimeError(f"no module in {path}")
    body = module.group(2)
    port_directions = {}
    for direction, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.replace(",", " ").split():
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    port_directions[f"{name}[{bit}]"] = direction.upper()
            else:
                port_directions[name] = direction.upper()
    masters, pins = {}, {}
    for master, name, connections in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        if master in ("input", "output", "wire", "assign"):
            continue
        name = name.lstrip("\\")
        masters[name] = master
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", connections):
            net = net.strip()
            if net.startswith("{"):
                bits = [bit.strip().lstrip("\\").strip() for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if bit and not re.match(r"^\d+'", bit):
                        pins[(name, f"{pin}[{index}]")] = bit
            elif net:
                pins[(name, pin)] = net.lstrip("\\").strip()
    netlist = Netlist(masters, pins, lef)
    for port, direction in port_directions.items():
        netlist.add_port(port, direction, port)
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
        raise RuntimeError(f"assign {left} = {right} in {path}: alias nets are not followed")
    return netlist


def hold_class(netlist, inst, macros):
    """Class of the endpoints behind one hold cell: through buffers to the first other load."""
    sinks = netlist.sinks(netlist.output_net(inst), netlist.is_buffer)
    driver = netlist.source(netlist.input_net(inst), netlist.is_buffer)
    kinds = set()
    for sink, pin in sinks:
        if sink == "PIN":
            kinds.add("port")
        elif netlist.masters[sink] in macros:
            kinds.add("sram")
        elif SEQUENTIAL.match(netlist.masters[sink]):
            kinds.add("scan" if pin == "SI" else "register")
        else:
            kinds.add("logic")
    if driver is not None and driver[0] == "PIN" or "port" in kinds:
        return "port", sinks
    for kind in ("sram", "scan", "register"):
        if kinds == {kind}:
            return kind, sinks
    return ("logic" if "logic" in kinds or not kinds else "register"), sinks


def count_hold(stage_defs, lef, macros, report):
    first_stage = {}
    last = None
    for stage, path in stage_defs:
        log(f"reading {stage}: {path}")
        netlist, design = layout_netlist(path, lef)
        holds = [name for name in netlist.masters if HOLD_NAME.match(name)]
        for name in holds:
            first_stage.setdefault(name, stage)
        log(f"{stage}: {len(holds)} hold cells")
        last = (stage, netlist)
    stage, netlist = last
    stages = [name for name, _ in stage_defs]
    table = defaultdict(Counter)
    masters = defaultdict(Counter)
    depth = Counter()
    pins_by_class = defaultdict(set)
    for name, seen_at in first_stage.items():
        if name not in netlist.masters:
            table["removed later"][seen_at] += 1
            continue
        kind, sinks = hold_class(netlist, name, macros)
        table[kind][seen_at] += 1
        masters[kind][netlist.masters[name]] += 1
        pins_by_class[kind].update(sinks)
    for kind in HOLD_CLASS_KEYS:
        depth[kind] = len(pins_by_class[kind])

    lines = [f"Hold cells in {stage} by endpoint class and by the stage that inserted them", ""]
    header = f"{'class':<22}" + "".join(f"{name:>14}" for name in stages) + f"{'total':>9}{'endpoints':>11}"
    lines.append(header)
    totals = Counter()
    for key, label in zip(HOLD_CLASS_KEYS + ("removed later",), HOLD_CLASSES + ("removed later",)):
        row = table.get(key, Counter())
        totals.update(row)
        lines.append(f"{label:<22}" + "".join(f"{row[name]:>14,}" for name in stages)
                     + f"{sum(row.values()):>9,}" + (f"{depth[key]:>11,}" if key in depth else ""))
    lines.append(f"{'total':<22}" + "".join(f"{totals[name]:>14,}" for name in stages) + f"{sum(totals.values()):>9,}")
    lines.append("")
    lines.append("Hold cell masters by class")
    for key, label in zip(HOLD_CLASS_KEYS, HOLD_CLASSES):
        if masters[key]:
            lines.append(f"  {label}: " + ", ".join(f"{count:,} {master}" for master, count in masters[key].most_common(6)))
    report.extend(lines)
    return netlist


def synthesis_buffers(path, lef, macros, report):
    log(f"reading {path}")
    netlist = verilog_netlist(path, lef)
    buffers = [name for name in netlist.masters if netlist.is_buffer(name)]
    causes = Counter()
    masters = defaultdict(Counter)
    for name in buffers:
        master = netlist.masters[name]
        input_net = netlist.input_net(name)
        output_net = netlist.output_net(name)
        driver = netlist.driver.get(input_net)
        loads = netlist.loads.get(output_net, [])
        if driver is not None and driver[0] == "PIN" or any(inst == "PIN" for inst, _ in loads):
            cause = "port"
        elif master.startswith("INV") and driver is not None and SEQUENTIAL.match(netlist.masters[driver[0]]) \
                and driver[1] == "QN":
            cause = "register output polarity"
        elif master.startswith("INV") and loads and all(
                SEQUENTIAL.match(netlist.masters[inst]) and pin in ("D", "SI") for inst, pin in loads):
            cause = "register input polarity"
        elif master.startswith("INV"):
            cause = "logic inversion"
        else:
            tree = netlist.sinks(input_net, netlist.is_buffer)
            siblings = [inst for inst, _ in netlist.loads.get(input_net, []) if inst != name]
            if len(tree) > 32 or any(inst != "PIN" and netlist.is_buffer(inst) for inst in siblings) \
                    or netlist.is_buffer(driver[0] if driver else "PIN"):
                cause = "fanout"
            else:
                cause = "timing repair"
        causes[cause] += 1
        masters[cause][master] += 1
    total = len(netlist.masters)
    report.append(f"Buffers and inverters in the synthesized netlist: {len(buffers):,} of {total:,} cells")
    report.append("")
    for cause, count in causes.most_common():
        top = ", ".join(f"{number:,} {master}" for master, number in masters[cause].most_common(4))
        report.append(f"  {cause:<26}{count:>8,}   {top}")
    return netlist


def unit_counts(netlist, report, title):
    """Cells by unit. Registers, macros and clock gates keep their hierarchical names; every other cell counts to
    the unit of the nearest of them that it feeds, found breadth first back from all of them at once."""
    units = {name: name.split(".")[0] for name in netlist.masters if "." in name}
    queue = deque(units)
    while queue:
        inst = queue.popleft()
        for net in netlist.inputs.get(inst, []):
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "PIN" or driver[0] in units:
                continue
            units[driver[0]] = units[inst]
            queue.append(driver[0])
    counts = Counter()
    for name, master in netlist.masters.items():
        lef_master = netlist.lef.get(master)
        if lef_master and (lef_master["class"] == "BLOCK" or lef_master["subclass"] in ("SPACER", "WELLTAP")):
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        counts[units.get(name, "(ports and clock tree)")] += 1
    report.append(title)
    for unit, count in counts.most_common():
        report.append(f"  {unit:<28}{count:>8,}")
    report.append(f"  {'total':<28}{sum(counts.values()):>8,}")


def main():
    parser = argparse.ArgumentParser(description="Counts hold cells by endpoint class and stage, and synthesis buffers by cause.")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--stage", action="append", default=[], metavar="NAME=DEF",
                        help="a stage's DEF, in flow order; a hold cell counts at the first stage that holds it")
    parser.add_argument("--synth", help="synthesized netlist")
    parser.add_argument("--units", action="store_true", help="also count cells by unit (hierarchy prefix)")
    parser.add_argument("--out", help="write the tables here as well")
    options = parser.parse_args()
    if not options.stage and not options.synth:
        parser.error("give --stage or --synth")

    settings = read_settings(options.settings)
    lefs = [settings["tech_lef"]] + settings["cell_lefs"].split() + settings["macro_lefs"].split()
    log(f"reading {len(lefs)} LEF files")
    lef = read_lef(lefs)
    macros = {name for name, master in lef.items() if master["class"] == "BLOCK"}
    report = []
    if options.synth:
        netlist = synthesis_buffers(options.synth, lef, macros, report)
        report.append("")
        if options.units:
            unit_counts(netlist, report, "Synthesized cells by unit")
            report.append("")
    if options.stage:
        stages = []
        for item in options.stage:
            name, _, path = item.partition("=")
            if not path:
                parser.error(f"--stage {item}: give NAME=DEF")
            stages.append((name, path))
        netlist = count_hold(stages, lef, macros, report)
        if options.units:
            report.append("")
            unit_counts(netlist, report, f"Placed cells by unit in {stages[-1][0]}, taps and fill left out")
    text = "\n".join(report) + "\n"
    print(text, end="")
    if options.out:
        with open(options.out, "w") as file:
            file.write(text)
        log(f"wrote {options.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, KeyError, AttributeError, RuntimeError, ValueError) as error:
        print(f"count_buffers: FAIL, the count could not run: {error!r}")
        sys.exit(1)
