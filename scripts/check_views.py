#!/usr/bin/env python3
# Read-back of the hand-off views

import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import time

REPO = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPO / "tests" / "netlist"))
sys.path.insert(0, str(REPO / "scripts"))
import chain_sim  # noqa: E402
import netlist_sim as sim  # noqa: E402
import scan_views  # noqa: E402
import svf_vectors  # noqa: E402
import tap_procedure  # noqa: E402

DESIGN = "toe_engine"
MODES = ("func", "capture", "mbist", "shift")
CORNERS = {"slow": "SS", "fast": "FF"}
LIB_GROUPS = ("AO_{vt}VT_{tag}_nldm_211120.lib.gz", "INVBUF_{vt}VT_{tag}_nldm_220122.lib.gz",
              "OA_{vt}VT_{tag}_nldm_211120.lib.gz", "SEQ_{vt}VT_{tag}_nldm_220123.lib",
              "SIMPLE_{vt}VT_{tag}_nldm_211120.lib.gz")
MACRO_MASTERS = ("fakeregfile_128x64", "fakeram_256x128", "fakeram_256x64")
SECTIONS = ("files", "lef", "gds", "sdc", "spef", "liberty", "scan", "tap")

# Pin placement of the interface
WEST = ("hdr_", "pay_")
EAST = ("ack_", "seg_")
NORTH_HALF = ("hdr_", "ack_")
EDGE_LAYERS = {"M4", "M6"}
SOUTH_LAYERS = {"M5", "M7"}
SUPPLY_LAYER = "M9"
OBSTRUCTED = ("M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8")

# Two instances as the integration notes place them, on the grid where rows and M4 to M7 tracks repeat
PLACE_STEP_X = 1.728
PLACE_STEP_Y = 8.64
SECOND_INSTANCE_Y = 35 * PLACE_STEP_Y

# Case analysis of each mode on test_mode and scan_en
MODE_CASES = {"func": {"test_mode": "0", "scan_en": "0"}, "capture": {"test_mode": "1", "scan_en": "0"},
              "mbist": {"test_mode": "0", "scan_en": "0"}, "shift": {"test_mode": "1", "scan_en": "1"}}
MODE_PERIODS = {"func": {"clk": 1204.7, "tck": 40000.0}, "capture": {"clk": 1204.7, "tck": 40000.0},
                "mbist": {"clk": 1204.7, "tck": 40000.0}, "shift": {"clk": 10000.0, "tck": 10000.0}}
SDC_COMMANDS = {"current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay",
                "set_output_delay", "set_load", "set_driving_cell", "set_case_analysis", "set_timing_derate",
                "set_max_delay", "set_false_path", "set_units", "set_max_transition", "set_max_fanout",
                "set_max_capacitance"}

# The Liberty view against the flat design, both with the block's derates and without clock uncertainty. The view's
# input checks hold the derate of the paths inside, and the chip's derate reaches its clock-to-output arcs as cell
# delays, so both sides compare like with like. The worst slack from each input and to each output may read lower
# through the view by up to 2.5% of the clk period, which only costs the chip margin, and higher by no more than
# interpolation gives, which would hide a miss.
PORT_PESSIMISM_PS = 30.0
PORT_OPTIMISM_PS = 2.0

# Messages that a tool may print, each with the reason that it does not bear on the views
KNOWN_MESSAGES = [
    (re.compile(r"^Warning 1212: \S*/asap7sc7p5t_SIMPLE_\w+_nldm_\d+\.lib\.gz line \d+, timing group from output "
                r"port\.$"),
     "the kit's SIMPLE libraries carry timing groups on output pins of a few cells; the views are not involved"),
]


class Failure(Exception):
    pass


def say(message):
    print(message, flush=True)


def tool_run(command, log, environment=None, marker=None, timeout=1800):
    """Run a tool, fail on a bad exit, a missing end marker or a message that is not known, and return its lines."""
    start = time.monotonic()
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout,
                                    env={**os.environ, **(environment or {})})
    except subprocess.TimeoutExpired:
        raise Failure(f"{command[0]} timed out after {timeout} s, log {log}")
    except OSError as error:
        raise Failure(f"{command[0]} cannot start: {error}")
    lines = pathlib.Path(log).read_text(errors="replace").splitlines()
    if result.returncode != 0:
        raise Failure(f"{command[0]} exit {result.returncode}, log {log}: {' | '.join(lines[-3:])}")
    if marker and not any(line.strip() == marker for line in lines):
        raise Failure(f"{command[0]} ended without '{marker}', log {log}")
    known = 0
    unknown = []
    for line in lines:
        if not re.search(r"^(Warning|Error)\b|\[(WARNING|ERROR)\b|^\s*(warning|error):", line, re.I):
            continue
        if any(pattern.match(line) for pattern, _ in KNOWN_MESSAGES):
            known += 1
        else:
            unknown.append(line.strip())
    if unknown:
        raise Failure(f"{len(unknown)} messages in {log}: {' | '.join(unknown[:5])}")
    return lines, known, time.monotonic() - start


def cell_libraries(platform, corner):
    tag = CORNERS[corner]
    libraries = [platform / "lib" / "NLDM" / f"asap7sc7p5t_{group.format(vt=vt, tag=tag)}"
                 for vt in ("R", "L", "SL") for group in LIB_GROUPS]
    libraries += [platform / "lib" / "NLDM" / f"{master}.lib" for master in MACRO_MASTERS]
    missing = [str(path) for path in libraries if not path.is_file()]
    if missing:
        raise Failure(f"kit libraries missing: {' '.join(missing[:3])}")
    return libraries


def view_files(views):
    files = {"gds": f"{DESIGN}.gds", "lef": f"{DESIGN}.lef", "netlist": f"{DESIGN}.v",
             "physical": f"{DESIGN}_physical.v", "scan_def": f"{DESIGN}_scan.def",
             "chains": f"{DESIGN}_scan_chains.txt", "protocol": f"{DESIGN}_scan_protocol.txt",
             "tap": f"{DESIGN}_tap.txt", "bist_all": f"{DESIGN}_bist_all.svf"}
    for corner in CORNERS:
        files[f"lib_{corner}"] = f"{DESIGN}_{corner}.lib"
        files[f"spef_{corner}"] = f"{DESIGN}_{corner}.spef"
    for mode in MODES:
        files[f"sdc_{mode}"] = f"{DESIGN}_{mode}.sdc"
    for number in range(14):
        files[f"bist_{number}"] = f"{DESIGN}_bist_macro_{number:02d}.svf"
    files["chain"] = f"{DESIGN}_chain.txt"
    for name in chain_sim.PROCEDURES:
        files[f"chain_{name}"] = f"{DESIGN}_chain_{name}.svf"
    return {key: views / name for key, name in files.items()}


class Checker:
    def __init__(self, args):
        self.views = pathlib.Path(args.views)
        self.work = pathlib.Path(args.work).resolve()
        self.work.mkdir(parents=True, exist_ok=True)
        self.platform = pathlib.Path(args.platform)
        self.files = view_files(self.views)
        self.openroad = args.openroad
        self.sta = args.sta
        self.jobs = args.jobs
        self.corners = args.corners.split(",") if args.corners else list(CORNERS)
        self.notes = []
        self._ports = None

    def note(self, message):
        self.notes.append(message)
        say(f"  {message}")

    def ports(self):
        if self._ports is None:
            try:
                self._ports = sim.netlist_ports(self.files["netlist"], DESIGN)
            except sim.CheckError as error:
                raise Failure(str(error))
        return self._ports

    def port_bits(self):
        bits = {}
        for name, direction, width in self.ports():
            for index in range(width):
                bits[f"{name}[{index}]" if width > 1 else name] = direction
        return bits

    # Every view is there and not empty
    def check_files(self):
        missing = [str(path) for path in self.files.values() if not path.is_file() or path.stat().st_size == 0]
        if missing:
            raise Failure(f"views missing or empty: {' '.join(missing[:5])}")
        self.note(f"{len(self.files)} view files present")

    # The abstract in the router: two instances placed as the integration notes place them
    def check_lef(self):
        tech = self.platform / "lef" / "asap7_tech_1x_201209.lef"
        width, height = lef_size(self.files["lef"])
        dbu = 1000
        origin_x, origin_y = 6 * PLACE_STEP_X, PLACE_STEP_Y
        second_y = origin_y + SECOND_INSTANCE_Y
        chip = self.work / "chip.def"
        chip.write_text("\n".join([
            "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN toe_chip ;",
            f"UNITS DISTANCE MICRONS {dbu} ;",
            f"DIEAREA ( 0 0 ) ( {round((origin_x + width + 20) * dbu)} {round((second_y + height + 20) * dbu)} ) ;",
            "COMPONENTS 2 ;",
            f"  - u_port0 {DESIGN} + FIXED ( {round(origin_x * dbu)} {round(origin_y * dbu)} ) N ;",
            f"  - u_port1 {DESIGN} + FIXED ( {round(origin_x * dbu)} {round(second_y * dbu)} ) N ;",
            "END COMPONENTS", "END DESIGN", ""]))
        report = self.work / "lef_read.txt"
        lines, known, seconds = tool_run(
            [self.openroad, "-no_splash", "-exit", str(REPO / "flow" / "check_views_lef.tcl")],
            self.work / "lef_read.log",
            {"CHECK_TECH_LEF": str(tech), "CHECK_LEF": str(self.files["lef"].resolve()), "CHECK_DEF": str(chip),
             "CHECK_REPORT": str(report), "CHECK_MASTER": DESIGN},
            marker="check_views: abstract read")
        pins = {}
        obstructions = {}
        instances = []
        size = None
        for line in report.read_text().splitlines():
            words = line.split()
            if words[0] == "size":
                size = (float(words[1]), float(words[2]), words[3])
            elif words[0] == "pin":
                pins.setdefault(words[1], []).append((words[2], words[3], words[4], *map(float, words[5:9])))
            elif words[0] == "obs":
                obstructions.setdefault(words[1], []).append(tuple(map(float, words[2:6])))
            elif words[0] == "inst":
                instances.append((words[1], words[2], words[3], *map(float, words[4:8])))
            else:
                raise Failure(f"{report}: line not understood: {line}")
        if size is None or abs(size[0] - width) > 1e-3 or abs(size[1] - height) > 1e-3 or size[2] != "BLOCK":
            raise Failure(f"the router reads the outline as {size}, the LEF gives {width} x {height} BLOCK")

        # Signal pins against the netlist's ports
        tracks = {}
        for layer, x_offset, x_pitch, y_offset, y_pitch in re.findall(
                r"^make_tracks (M\d) -x_offset ([\d.]+) -x_pitch ([\d.]+) -y_offset ([\d.]+) -y_pitch ([\d.]+)",
                (self.platform / "openRoad" / "make_tracks.tcl").read_text(), re.M):
            tracks[layer] = {"x": (float(x_offset), float(x_pitch)), "y": (float(y_offset), float(y_pitch))}
        if not {"M4", "M5", "M6", "M7"} <= set(tracks):
            raise Failure("the kit's track definitions for M4 to M7 were not found")
        misses = []
        bits = self.port_bits()
        signal = {name: shapes for name, shapes in pins.items() if shapes[0][1] not in ("POWER", "GROUND")}
        for name in sorted(set(bits) - set(signal)):
            misses.append(f"port {name} has no pin")
        for name in sorted(set(signal) - set(bits)):
            misses.append(f"pin {name} is no port of the netlist")
        for name in sorted(set(bits) & set(signal)):
            shapes = signal[name]
            direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[bits[name]]
            if len(shapes) != 1:
                misses.append(f"pin {name} has {len(shapes)} shapes")
                continue
            io, _, layer, x0, y0, x1, y1 = shapes[0]
            if io != direction:
                misses.append(f"pin {name} is {io}, the port {direction}")
            base = name.split("[")[0]
            if base.startswith(WEST):
                edge, layers, touching = "west", EDGE_LAYERS, abs(x0) < 1e-3
            elif base.startswith(EAST):
                edge, layers, touching = "east", EDGE_LAYERS, abs(x1 - width) < 1e-3
            else:
                edge, layers, touching = "south", SOUTH_LAYERS, abs(y0) < 1e-3
            if not touching or layer not in layers:
                misses.append(f"pin {name} on {layer} at ({x0}, {y0}) is not on the {edge} edge on "
                              f"{' or '.join(sorted(layers))}")
            if edge != "south":
                north = (y0 + y1) / 2 >= height / 2
                if north != base.startswith(NORTH_HALF):
                    misses.append(f"pin {name} is in the wrong half of the {edge} edge")

            # The pin's centre lies on a track of the chip at both instances
            if layer in tracks:
                axis = "y" if edge != "south" else "x"
                offset, pitch = tracks[layer][axis]
                centre = (y0 + y1) / 2 if axis == "y" else (x0 + x1) / 2
                for base_point in ((origin_y, second_y) if axis == "y" else (origin_x,)):
                    steps = (base_point + centre - offset) / pitch
                    if abs(steps - round(steps)) * pitch > 0.0005:
                        misses.append(f"pin {name} on {layer} is off the chip's {axis} tracks")
                        break

        # Supply straps as pins, and obstructions over every routing layer below them
        straps = {}
        for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
            shapes = pins.get(net, [])
            if not shapes or any(shape[1] != use or shape[2] != SUPPLY_LAYER for shape in shapes):
                misses.append(f"supply pin {net} is not {use} on {SUPPLY_LAYER} alone")
                continue
            short = [shape for shape in shapes if shape[6] - shape[4] < 0.9 * height]
            if short:
                misses.append(f"{len(short)} {net} straps run less than 90% of the height")
            straps[net] = sorted((shape[3] + shape[5]) / 2 for shape in shapes)
        for layer in OBSTRUCTED:
            boxes = obstructions.get(layer, [])
            covered = any(box[0] <= 1e-3 and box[1] <= 1e-3 and box[2] >= width - 1e-3 and box[3] >= height - 1e-3
                          for box in boxes)
            if not covered:
                misses.append(f"no obstruction covers {layer}")

        # Both instances placed, apart, at the abstract's size
        if len(instances) != 2:
            misses.append(f"the chip reads {len(instances)} instances, not 2")
        for name, master, orient, x0, y0, x1, y1 in instances:
            if master != DESIGN or abs((x1 - x0) - width) > 1e-3 or abs((y1 - y0) - height) > 1e-3:
                misses.append(f"instance {name} is {master} {x1 - x0} x {y1 - y0}")
        if len(instances) == 2 and instances[0][6] > instances[1][4] and instances[1][6] > instances[0][4]:
            misses.append("the two instances overlap")
        if misses:
            raise Failure(f"{len(misses)} misses in the abstract: {'; '.join(misses[:6])}")
        self.lef_pins = pins
        self.note(f"router: {len(signal)} signal pins match the netlist's ports, on their edges, layers and the "
                  f"chip's tracks at both instances; "
                  f"VDD straps at x {', '.join(f'{x:.3f}' for x in straps['VDD'])}; "
                  f"VSS straps at x {', '.join(f'{x:.3f}' for x in straps['VSS'])}; obstructions on "
                  f"{', '.join(sorted(obstructions))}; two instances read ({seconds:.0f} s, {known} known messages)")

    # The layout and the abstract in KLayout: outline, cells, and every pin's shape and label
    def check_gds(self):
        import klayout.db as kdb

        layout = kdb.Layout()
        layout.read(str(self.files["gds"]))
        tops = layout.top_cells()
        if len(tops) != 1 or tops[0].name != DESIGN:
            raise Failure(f"the GDS has top cells {[cell.name for cell in tops]}, not {DESIGN} alone")
        top = tops[0]
        empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
        unexpected = [name for name in empty if name not in MACRO_MASTERS]
        if unexpected:
            raise Failure(f"empty cells in the GDS that are no SRAM abstract: {' '.join(unexpected[:5])}")
        width, height = lef_size(self.files["lef"])
        box = top.dbbox()
        if abs(box.left) > 1e-3 or abs(box.bottom) > 1e-3 or abs(box.right - width) > 1e-3 \
                or abs(box.top - height) > 1e-3:
            raise Failure(f"the GDS outline {box} differs from the LEF's {width} x {height}")

        # Layer numbers of pins and labels from the kit's layer map
        layer_text = (self.platform / "KLayout" / "asap7.lyt").read_text()
        layer_map = dict(re.findall(r"'(M\d)\.PIN : (\d+/\d+)'", layer_text))
        label_map = dict(re.findall(r"'(M\d)\.LABEL : (\d+/\d+)'", layer_text))
        if not layer_map or not label_map:
            raise Failure("no pin and label layers in the kit's layer map")

        # Read the abstract in KLayout as well
        abstract = kdb.Layout()
        options = kdb.LoadLayoutOptions()
        options.lefdef_config.pin_property_name = "pin"
        abstract.read(str(self.files["lef"]), options)
        cell = abstract.cell(DESIGN)
        if cell is None:
            raise Failure(f"KLayout reads no {DESIGN} from the LEF")
        lef_pins = []
        for index in abstract.layer_indexes():
            info = abstract.get_info(index)
            if not info.name.endswith(".PIN"):
                continue
            metal = info.name.split(".")[0]
            for shape in cell.shapes(index).each():
                lef_pins.append((shape.property("pin"), metal, shape.dbox))
        if not lef_pins or any(name is None for name, _, _ in lef_pins):
            raise Failure("KLayout reads pin shapes without names from the LEF")

        # Each LEF pin shape has its pin shape and label in the GDS
        misses = []
        counted = 0
        for metal in sorted({metal for _, metal, _ in lef_pins}):
            if metal not in layer_map:
                misses.append(f"no GDS pin layer for {metal}")
                continue
            pin_layer = layout.find_layer(*map(int, layer_map[metal].split("/")))
            label_layer = layout.find_layer(*map(int, label_map[metal].split("/")))
            if pin_layer is None or label_layer is None:
                misses.append(f"no {metal} pins or labels in the GDS")
                continue
            # The block's pins and labels stand in the top cell
            shapes = [shape.dbbox() for shape in top.shapes(pin_layer).each() if shape.is_box() or shape.is_polygon()]
            labels = {}
            for shape in top.shapes(label_layer).each():
                if shape.is_text():
                    labels.setdefault(shape.text_string, []).append(shape.dtext.position())
            layer_pins = [(name, rect) for name, pin_metal, rect in lef_pins if pin_metal == metal]
            for name, rect in layer_pins:
                if not any(box.contains(rect.p1) and box.contains(rect.p2) for box in shapes):
                    misses.append(f"{name} on {metal}: no GDS pin shape covers {rect}")
                if name not in labels:
                    misses.append(f"{name} on {metal}: no GDS label")
                counted += 1
            names = {name for name, _ in layer_pins}
            extra = sorted(set(labels) - names)
            if extra:
                misses.append(f"GDS labels on {metal} without a LEF pin: {' '.join(extra[:3])}")
            for name in names:
                rects = [rect for pin_name, rect in layer_pins if pin_name == name]
                if name in labels and not any(rect.contains(point) for rect in rects for point in labels[name]):
                    misses.append(f"{name} on {metal}: its GDS label lies outside its pin")
        if misses:
            raise Failure(f"{len(misses)} misses between the GDS and the LEF: {'; '.join(misses[:6])}")
        self.note(f"KLayout: GDS top {DESIGN} {box.width():.3f} x {box.height():.3f} um equals the LEF outline; "
                  f"empty cells {' '.join(empty)}; {counted} LEF pin shapes each covered and labelled in the GDS")

    # Each mode's constraints on their own, read against the netlist
    def check_sdc(self):
        libraries = [str(path) for path in cell_libraries(self.platform, "slow")]

        def one(mode):
            path = self.files[f"sdc_{mode}"]
            text = path.read_text()
            problems = []
            for number, line in enumerate(logical_lines(text), 1):
                command = line.split()[0]
                if command not in SDC_COMMANDS:
                    problems.append(f"line {number}: {command} is no plain SDC command here")
                if "$" in re.sub(r"\{[^{}]*\}", "", line):
                    problems.append(f"line {number}: reads a variable: {line[:60]}")
            references = {port: instance.replace("\\", "") for instance, port in re.findall(
                r"^set_input_delay .*-reference_pin \[get_pins \{([^}]*)/CLK\}\] \[get_ports \{([^}]*)\}\]",
                text, re.M)}
            cases = dict((port, value) for value, port in
                         re.findall(r"^set_case_analysis (\d) \[get_ports \{?(\w+)\}?\]", text, re.M))
            for port, value in MODE_CASES[mode].items():
                if cases.get(port) != value:
                    problems.append(f"{port} is held at {cases.get(port)}, the mode wants {value}")
            report = self.work / f"sdc_{mode}.txt"
            lines, known, seconds = tool_run(
                [self.sta, "-no_splash", "-exit", str(REPO / "flow" / "check_views_timing.tcl")],
                self.work / f"sdc_{mode}.log",
                {"CHECK_TASK": "sdc", "CHECK_REPORT": str(report), "CHECK_LIBS": " ".join(libraries),
                 "CHECK_NETLIST": str(self.files["netlist"].resolve()), "CHECK_TOP": DESIGN,
                 "CHECK_SDC": str(path.resolve())},
                marker="check_views: sdc read")
            clocks = {}
            gated = 0
            bounded = 0
            for line in report.read_text().splitlines():
                words = line.split()
                if words[0] == "clock":
                    clocks[words[1]] = float(words[2])
                elif words[0] == "check_setup_warning" and words[1] == "other":
                    problems.append(f"check_setup: {' '.join(words[2:])}")
                elif words[0] == "check_setup_line":
                    problems.append(f"check_setup: {' '.join(words[1:])}")
                elif words[0] == "check_setup_item":
                    kind, name, timed = words[1:4]
                    if timed == "timed":
                        bounded += 1
                    elif kind == "endpoint" and behind_test_gate(name, references):
                        gated += 1
                    else:
                        problems.append(f"check_setup: {name} is not timed")
            for clock, period in MODE_PERIODS[mode].items():
                if clock not in clocks or abs(clocks[clock] - period) > 0.01:
                    problems.append(f"clock {clock} has period {clocks.get(clock)}, the mode wants {period}")
            return mode, problems, known, seconds, gated, bounded

        # Registers behind a clock gate whose test enable case analysis holds at 1 get no clock in static timing
        text = self.files["netlist"].read_text()
        cells = netlist_cells(text)
        assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M))
        drivers = {}
        for name, cell in cells.items():
            for pin, net in cell["pins"].items():
                if pin in ("Y", "GCLK", "Q", "QN"):
                    drivers[net] = name

        def behind_test_gate(endpoint, references):
            """Whether an endpoint's register, the register behind an output port, the register ahead of a scan
            input, or the reference register of the input port that feeds it through buffers is clocked through a
            test-enabled gate. A name without a pin is a port or a net."""
            instance, _, pin = endpoint.rpartition("/")
            instance = instance.replace("\\", "")
            if instance:
                if gated(instance):
                    return True
                return pin in cells[instance]["pins"] and behind_test_gate(cells[instance]["pins"][pin], references)
            net = assigns.get(endpoint, endpoint)
            for _ in range(32):
                if net in references:
                    return gated(references[net])
                driver = drivers.get(net)
                if driver is None:
                    return False
                if "CLK" in cells[driver]["pins"]:
                    return gated(driver)
                if not re.match(r"(BUF|INV|CKINV|HB\d)", cells[driver]["master"]):
                    return False
                net = cells[driver]["pins"].get("A")
            return False

        def gated(instance):
            """Whether the register's clock comes through a gate whose test enable is held at 1."""
            net = cells.get(instance, {}).get("pins", {}).get("CLK")
            for _ in range(32):
                driver = drivers.get(net)
                if driver is None:
                    return False
                master = cells[driver]["master"]
                if master.startswith("ICG"):
                    return test_nets.get(cells[driver]["pins"].get("SE")) == 0
                if not re.match(r"(BUF|CKINV|INV|HB\d)", master):
                    return False
                net = cells[driver]["pins"].get("A")
            return False

        # Nets that carry test_mode into the gates through buffers and inverters, with their inversion
        followers = {}
        for cell in cells.values():
            if re.match(r"(BUF|INV|CKINV|HB\d)", cell["master"]) and "A" in cell["pins"] and "Y" in cell["pins"]:
                followers.setdefault(cell["pins"]["A"], []).append((cell["pins"]["Y"], "INV" in cell["master"]))
        test_nets = {"test_mode": 0}
        frontier = ["test_mode"]
        while frontier:
            net = frontier.pop()
            for following, inverts in followers.get(net, []):
                if following not in test_nets:
                    test_nets[following] = test_nets[net] ^ inverts
                    frontier.append(following)

        misses = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=self.jobs) as pool:
            for mode, problems, known, seconds, unclocked, bounded in pool.map(one, MODES):
                misses += [f"{mode}: {problem}" for problem in problems]
                if not problems:
                    self.note(f"sta: {mode} constraints read alone against the netlist, clocks and case analysis "
                              f"as the mode wants; check_setup lists {bounded} ports and endpoints that a bounded "
                              f"path covers, and {unclocked} endpoints that static timing leaves unclocked behind "
                              f"clock gates whose test enable is 1 ({seconds:.0f} s, {known} known messages)")
        if misses:
            raise Failure(f"{len(misses)} misses in the constraints: {'; '.join(misses[:6])}")

    # Each corner's parasitics against the netlist
    def check_spef(self):
        text = self.files["netlist"].read_text()
        cells = netlist_cells(text)
        uses = {}
        for cell in cells.values():
            for net in cell["pins"].values():
                uses[net] = uses.get(net, 0) + 1
        ports = set(self.port_bits())

        def net_loads(pin):
            """Other pins and ports on the net of an instance pin, from the netlist."""
            instance, _, name = pin.rpartition("/")
            net = cells.get(instance.replace("\\", ""), {}).get("pins", {}).get(name, "")
            if not net:
                return 0
            return uses.get(net, 0) - 1 + (net in ports)

        def one(corner):
            report = self.work / f"spef_{corner}.txt"
            libraries = [str(path) for path in cell_libraries(self.platform, corner)]
            lines, known, seconds = tool_run(
                [self.sta, "-no_splash", "-exit", str(REPO / "flow" / "check_views_timing.tcl")],
                self.work / f"spef_{corner}.log",
                {"CHECK_TASK": "spef", "CHECK_REPORT": str(report), "CHECK_LIBS": " ".join(libraries),
                 "CHECK_NETLIST": str(self.files["netlist"].resolve()), "CHECK_TOP": DESIGN,
                 "CHECK_SPEF": str(self.files[f"spef_{corner}"].resolve())},
                marker="check_views: spef read")
            problems = []
            found = {}
            floating = 0
            for line in report.read_text().splitlines():
                words = line.split()
                if words[0] == "found":
                    found[" ".join(words[1:-1])] = int(words[-1])
                elif words[0] == "unannotated":
                    loads = net_loads(words[1])
                    if loads:
                        problems.append(f"{words[1]} drives {loads} loads without parasitics")
                    else:
                        floating += 1
            if "unannotated" not in found or found.get("partially unannotated", 0):
                problems.append(f"annotation report not as expected: {found}")
            elif found["unannotated"] != floating + len(problems):
                problems.append(f"{found['unannotated']} unannotated drivers, {floating + len(problems)} listed")
            design_nets = count_spef_nets(self.files[f"spef_{corner}"])
            return corner, problems, known, seconds, floating, design_nets

        misses = []
        with concurrent.futures.ThreadPoolExecutor(max_workers=self.jobs) as pool:
            for corner, problems, known, seconds, floating, nets in pool.map(one, self.corners):
                misses += [f"{corner}: {problem}" for problem in problems]
                if not problems:
                    self.note(f"sta: {corner} SPEF ({nets} nets) read against the netlist; every driver with a "
                              f"load annotated, {floating} drivers without loads and without wires "
                              f"({seconds:.0f} s, {known} known messages)")
        if misses:
            raise Failure(f"{len(misses)} misses in the parasitics: {'; '.join(misses[:6])}")

    # Each corner's timing view against the flat design, port by port
    def check_liberty(self):
        wrapper = self.work / "model_top.v"
        ports = self.ports()
        lines = [f"module {DESIGN}_model_top ({', '.join(name for name, _, _ in ports)});"]
        for name, direction, width in ports:
            lines.append(f"  {direction} {f'[{width - 1}:0] ' if width > 1 else ''}{name};")
        lines.append(f"  {DESIGN} u_block ({', '.join(f'.{name}({name})' for name, _, _ in ports)});")
        lines.append("endmodule")
        wrapper.write_text("\n".join(lines) + "\n")
        compare = self.work / "compare.sdc"
        compare.write_text(COMPARE_SDC)

        def one(job):
            corner, kind = job
            libraries = [str(path) for path in cell_libraries(self.platform, corner)]
            report = self.work / f"ports_{corner}_{kind}.txt"
            environment = {"CHECK_TASK": "ports", "CHECK_REPORT": str(report), "CHECK_SDC": str(compare)}
            if kind == "flat":
                environment.update({"CHECK_LIBS": " ".join(libraries), "CHECK_TOP": DESIGN,
                                    "CHECK_NETLIST": str(self.files["netlist"].resolve()),
                                    "CHECK_SPEF": str(self.files[f"spef_{corner}"].resolve())})
            else:
                environment.update({"CHECK_LIBS": " ".join([*libraries, str(self.files[f"lib_{corner}"].resolve())]),
                                    "CHECK_TOP": f"{DESIGN}_model_top", "CHECK_NETLIST": str(wrapper)})
            _, known, seconds = tool_run(
                [self.sta, "-no_splash", "-exit", str(REPO / "flow" / "check_views_timing.tcl")],
                self.work / f"ports_{corner}_{kind}.log", environment, marker="check_views: ports read",
                timeout=3600)
            slacks = {}
            for line in report.read_text().splitlines():
                words = line.split()
                if words[0] == "port":
                    slacks[words[1]] = (words[2], words[3], words[4])
            linked = report.read_text().splitlines()[0]
            return job, slacks, known, seconds, linked

        jobs = [(corner, kind) for corner in self.corners for kind in ("flat", "model")]
        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=self.jobs) as pool:
            for job, slacks, known, seconds, linked in pool.map(one, jobs):
                results[job] = slacks
                say(f"  sta: {job[1]} at {job[0]}: {linked}, {len(slacks)} ports timed in {seconds:.0f} s")

        misses = []
        table = []
        for corner in self.corners:
            flat = results[(corner, "flat")]
            model = results[(corner, "model")]
            if set(flat) != set(model):
                misses.append(f"{corner}: ports differ: {' '.join(sorted(set(flat) ^ set(model))[:5])}")
            worst = {"max": ((1e9, "-"), (-1e9, "-")), "min": ((1e9, "-"), (-1e9, "-"))}
            compared = 0
            for name in sorted(set(flat) & set(model)):
                for index, check in ((1, "max"), (2, "min")):
                    flat_slack, model_slack = flat[name][index], model[name][index]
                    if (flat_slack == "none") != (model_slack == "none"):
                        misses.append(f"{corner} {check} {name}: flat {flat_slack}, model {model_slack}")
                        continue
                    if flat_slack == "none":
                        continue
                    compared += 1
                    gap = float(model_slack) - float(flat_slack)
                    if gap < -PORT_PESSIMISM_PS or gap > PORT_OPTIMISM_PS:
                        misses.append(f"{corner} {check} {name}: model {model_slack} ps, flat {flat_slack} ps")
                    low, high = worst[check]
                    worst[check] = (min(low, (gap, name)), max(high, (gap, name)))
            table.append((corner, compared, worst))
        for corner, compared, worst in table:
            words = []
            for check, label in (("max", "setup"), ("min", "hold")):
                (low, low_port), (high, high_port) = worst[check]
                words.append(f"{label} {low:+.1f} ({low_port}) to {high:+.1f} ps ({high_port})")
            self.note(f"Liberty {corner}: {compared} port checks, view minus flat slack: {'; '.join(words)}")
        if misses:
            raise Failure(f"{len(misses)} port checks outside -{PORT_PESSIMISM_PS:g} to +{PORT_OPTIMISM_PS:g} ps: "
                          f"{'; '.join(misses[:6])}")

    # The scan DEF against the chain table, the protocol and the netlist's connections
    def check_scan(self):
        chains = scan_views.read_chains(self.files["chains"])
        scan_def = read_scan_def(self.files["scan_def"])
        misses = []
        if len(scan_def) != len(chains):
            misses.append(f"the scan DEF has {len(scan_def)} chains, the table {len(chains)}")
        text = self.files["netlist"].read_text()
        cells = netlist_cells(text)
        drivers = {}
        for name, cell in cells.items():
            for pin, net in cell["pins"].items():
                if pin in ("Y", "Q", "QN", "CON", "SN"):
                    drivers[net] = (name, pin)
        assigns = dict(re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", text, re.M))
        protocol = self.files["protocol"].read_text()
        inverters = 0
        for chain in chains:
            name = f"chain_{chain['number']}"
            entry = scan_def.get(name)
            if entry is None:
                misses.append(f"{name} missing from the scan DEF")
                continue
            expected = [(element["name"], *scan_views.pins_of(element["master"])) for element in chain["elements"]]
            if entry["start"] != chain["in"] or entry["stop"] != chain["out"] or entry["ordered"] != expected:
                misses.append(f"{name} differs between the scan DEF and the chain table")
                continue
            if not re.search(rf"^{chain['number']}\s+{re.escape(chain['in'])}\s+{re.escape(chain['out'])}\s+"
                             rf"{chain['length']}\s", protocol, re.M):
                misses.append(f"{name}: the protocol does not give its ports and length {chain['length']}")

            # Walk back from each scan input to the previous element's output
            previous = ("port", chain["in"])
            for element, into, out in [*expected, (None, None, None)]:
                if element is None:
                    net = assigns.get(chain["out"], chain["out"])
                else:
                    plain = re.sub(r"\\(.)", r"\1", element)
                    if plain not in cells or into not in cells[plain]["pins"]:
                        misses.append(f"{name}: {plain} ({into}) is not in the netlist")
                        break
                    net = cells[plain]["pins"][into]
                found, inverted = trace_back(net, drivers, cells, previous)
                inverters += inverted % 2
                if not found:
                    misses.append(f"{name}: {element or chain['out']} is not fed by {previous[1]}")
                    break
                if element is not None:
                    previous = (re.sub(r"\\(.)", r"\1", element), out)
        if inverters:
            misses.append(f"{inverters} scan paths invert between cells, which the protocol's inversion count "
                          f"leaves out")
        if misses:
            raise Failure(f"{len(misses)} misses in the scan views: {'; '.join(misses[:6])}")
        cells_total = sum(chain["length"] for chain in chains)
        self.note(f"scan: {len(chains)} chains, {cells_total} cells; scan DEF, chain table and protocol agree, and "
                  f"every scan input in the netlist is fed by the element before it through buffers and pairs of "
                  f"inverters")

    # The BIST procedures play, their vectors are theirs, and the TAP description names the netlist's macros
    def check_tap(self):
        misses = []
        procedures = sorted(self.views.glob(f"{DESIGN}_bist_*.svf")) + sorted(self.views.glob(f"{DESIGN}_chain_*.svf"))
        for svf in procedures:
            try:
                player = svf_vectors.play(svf)
            except (svf_vectors.SvfError, ValueError, IndexError) as error:
                misses.append(f"{svf.name}: {error}")
                continue
            table = svf.with_suffix(".vec")
            rows = [tuple(map(int, line.split()[1:])) for line in table.read_text().splitlines()
                    if line.strip() and not line.startswith("#")] if table.is_file() else []
            if rows != [tuple(vector) for vector in player.vectors]:
                misses.append(f"{table.name} is not the replay of {svf.name}")
        try:
            macros = sim.macro_instances(self.files["netlist"])
        except sim.CheckError as error:
            raise Failure(str(error))
        described = dict(re.findall(r"^(\d+)\s+\d+\s+\d+\s+.*?\s(\S+)$", self.files["tap"].read_text(), re.M))
        if {int(number): name for number, name in described.items()} != macros:
            misses.append("the TAP description's macro table differs from the netlist's macros")
        misses += self.check_single_starts(sorted(self.views.glob(f"{DESIGN}_bist_*.svf")))
        misses += self.check_chain_starts()
        if misses:
            raise Failure(f"{len(misses)} misses in the TAP views: {'; '.join(misses[:6])}")
        self.note(f"TAP: {len(procedures)} SVF procedures play, each vector table is its SVF's replay, and the "
                  f"description's 14 macros are the netlist's")

    # Each one-engine procedure reads its start back between the start and the status read
    def check_single_starts(self, procedures):
        misses = []
        try:
            codes = tap_procedure.design_facts(REPO / "rtl" / "toe_pkg.sv", REPO / "rtl" / "toe_tap.sv")[0]
        except tap_procedure.ProcedureError as error:
            return [f"one-engine procedures: {error}"]
        for svf in procedures:
            if not started_before_status(svf.read_text(), codes):
                misses.append(f"{svf.name} reads the status without reading its start back")
        if not procedures:
            return ["no one-engine BIST procedures"]

        # The same check on a copy without the read-back, which it must flag
        text = procedures[0].read_text()
        copy = re.sub(r"^SDR \d+ TDI \((\w+)\) TDO \(\1\) MASK \(\w+\);\n", "", text, count=1, flags=re.M)
        if copy == text or started_before_status(copy, codes):
            misses.append(f"the start read-back check passed a copy of {procedures[0].name} without its read-back")
        self.note(f"TAP: each of {len(procedures)} one-engine procedures reads its start back before the status, and "
                  f"a copy without the read-back is flagged")
        return misses

    # Every chain procedure fits the chain, and each status read follows a read-back of that engine's start
    def check_chain_starts(self):
        misses = []
        try:
            facts = tap_procedure.design_facts(REPO / "rtl" / "toe_pkg.sv", REPO / "rtl" / "toe_tap.sv")
            loaded = [chain_sim.Procedure(self.files[f"chain_{name}"], facts) for name in chain_sim.PROCEDURES]
        except (tap_procedure.ProcedureError, sim.CheckError, svf_vectors.SvfError, ValueError, IndexError,
                OSError) as error:
            return [f"chain procedures: {error}"]
        for procedure in loaded:
            misses += chain_sim.unshown_starts(procedure)

        # The same check on a copy of a one-engine procedure without its read-back, which it must flag
        target = next(procedure for procedure in loaded if procedure.name == "bist_engine1")
        lines = target.svf.read_text().splitlines()
        scans = [index for index, line in enumerate(lines) if line.startswith(("SIR ", "SDR "))]
        readbacks = [scans[number] for number, (fields, scan) in enumerate(zip(target.scans, target.player.scans))
                     if scan["tdo"] is not None and any(register == "MBIST_CTRL" for register, _, _ in fields.values())]
        if len(scans) != len(target.scans) or len(readbacks) != 1:
            return misses + [f"{target.svf.name}: {len(readbacks)} read-backs of the start, expected 1"]
        copy = self.work / f"{DESIGN}_chain_without_readback.svf"
        del lines[readbacks[0]]
        copy.write_text("\n".join(lines) + "\n")
        if not chain_sim.unshown_starts(chain_sim.Procedure(copy, facts)):
            misses.append(f"the start read-back check passed {copy.name}, a copy of {target.svf.name} without its "
                          f"read-back")
        self.note(f"TAP: {len(loaded)} chain procedures fit the two-engine chain, each status read follows a "
                  f"read-back of the start, and a copy without its read-back is flagged")
        return misses


COMPARE_SDC = """# Port timing of the block alone, the same for the flat design and its timing view
set_units -time ps -capacitance fF
create_clock -name clk -period 1204.7 [get_ports clk]
create_clock -name tck -period 40000 [get_ports tck]
set_propagated_clock [all_clocks]
set_clock_groups -asynchronous -group clk -group tck
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_input_delay 0 -clock tck [get_ports {tms tdi trst_n}]
set_output_delay 0 -clock tck [get_ports {tdo tdo_en}]
set_input_delay 0 -clock clk [get_ports -filter "direction == input" {hdr_* pay_* ack_* seg_* rst_n scan_in*}]
set_output_delay 0 -clock clk [get_ports -filter "direction == output" {hdr_* pay_* ack_* seg_* scan_out*}]
set_load 4 [all_outputs]
set_false_path -hold -from [get_ports {rst_n trst_n}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
foreach master {fakeregfile_128x64 fakeram_256x128 fakeram_256x64} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$master]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$master]
}
"""


def started_before_status(text, codes):
    """Whether a one-engine procedure, after each start of MBIST_CTRL, scans the register again and compares the
    start and select that it wrote, before it loads MBIST_STATUS."""
    instruction = None
    started = None
    shown = False
    status_reads = 0
    for line in logical_lines(text):
        scan = re.match(r"(SIR|SDR) (\d+) TDI \((\w+)\)(?: TDO \((\w+)\) MASK \((\w+)\))?;", line)
        if not scan:
            continue
        kind, _, tdi, tdo, mask = scan.groups()
        if kind == "SIR":
            instruction = int(tdi, 16)
            continue
        if instruction == codes["MBIST_CTRL"]:
            value = int(tdi, 16)
            if tdo is None and value & 1:
                started, shown = value, False
            elif tdo is not None and started is not None and int(tdo, 16) == started:
                shown = int(mask, 16) & started == started and int(mask, 16) & 1 == 1
        elif instruction == codes["MBIST_STATUS"]:
            status_reads += 1
            if not shown:
                return False
    return status_reads > 0


def lef_size(path):
    match = re.search(rf"MACRO\s+{DESIGN}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", pathlib.Path(path).read_text(), re.S)
    if not match:
        raise Failure(f"{path}: no SIZE for {DESIGN}")
    return float(match.group(1)), float(match.group(2))


def logical_lines(text):
    """SDC commands with their continuation lines joined, comments left out."""
    joined = re.sub(r"\\\n\s*", " ", text)
    return [line.strip() for line in joined.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def count_spef_nets(path):
    count = 0
    with open(path, errors="replace") as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                count += 1
    return count


def read_scan_def(path):
    text = pathlib.Path(path).read_text()
    section = re.search(r"^SCANCHAINS\s+(\d+)\s*;(.*?)^END SCANCHAINS", text, re.S | re.M)
    if not section:
        raise Failure(f"{path}: no SCANCHAINS section")
    chains = {}
    for body in section.group(2).split(";"):
        words = body.split()
        if not words:
            continue
        if words[0] != "-" or "+" not in words:
            raise Failure(f"{path}: chain not understood: {' '.join(words[:8])}")
        name = words[1]
        start = re.search(r"\+ START PIN (\S+)", body)
        stop = re.search(r"\+ STOP PIN (\S+)", body)
        ordered = re.search(r"\+ ORDERED(.*?)(?=\+ STOP)", body, re.S)
        if not start or not stop or not ordered:
            raise Failure(f"{path}: {name} lacks START, ORDERED or STOP")
        elements = re.findall(r"(\S+)\s+\(\s*IN\s+(\S+)\s*\)\s+\(\s*OUT\s+(\S+)\s*\)", ordered.group(1))
        leftover = re.sub(r"(\S+)\s+\(\s*IN\s+(\S+)\s*\)\s+\(\s*OUT\s+(\S+)\s*\)", "", ordered.group(1)).strip()
        if leftover:
            raise Failure(f"{path}: {name}: ORDERED entry not understood: {leftover[:60]}")
        chains[name] = {"start": start.group(1), "stop": stop.group(1), "ordered": elements}
    if len(chains) != int(section.group(1)):
        raise Failure(f"{path}: SCANCHAINS {section.group(1)} but {len(chains)} chains")
    return chains


def netlist_cells(text):
    """Instances of a flat netlist as written by the layout: master and the net on each pin."""
    cells = {}
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3)))
        cells[match.group(2).lstrip("\\")] = {"master": match.group(1), "pins": pins}
    return cells


def trace_back(net, drivers, cells, source):
    """Whether the net is driven by the source (a port, or an instance's pin) through buffers and inverters, and
    how many inverters stand between."""
    inverted = 0
    for _ in range(64):
        if source[0] == "port" and net == source[1]:
            return True, inverted
        driver = drivers.get(net)
        if driver is None:
            return False, inverted
        name, pin = driver
        if (name, pin) == source:
            return True, inverted
        master = cells[name]["master"]
        if re.match(r"(BUF|HB\d|INV|CKINV)", master) and "A" in cells[name]["pins"]:
            inverted += "INV" in master
            net = cells[name]["pins"]["A"]
            continue
        return False, inverted
    return False, inverted


def main():
    parser = argparse.ArgumentParser(description="Read every hand-off view back with the tool that an integration "
                                                 "team would use, and fail on any miss or unknown message.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7"))
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--only", help=f"comma-separated sections of {', '.join(SECTIONS)}")
    parser.add_argument("--corners", help=f"comma-separated corners of {', '.join(CORNERS)} for the parasitics and "
                                          f"timing views")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    if args.corners and not set(args.corners.split(",")) <= set(CORNERS):
        parser.error(f"unknown corners in {args.corners}")
    sections = args.only.split(",") if args.only else list(SECTIONS)
    unknown = [section for section in sections if section not in SECTIONS]
    if unknown:
        parser.error(f"unknown sections: {' '.join(unknown)}")

    checker = Checker(args)
    failed = []
    start = time.monotonic()
    for section in sections:
        say(f"check_views: {section}")
        try:
            getattr(checker, f"check_{section}")()
            say(f"PASS {section}")
        except (Failure, scan_views.ViewError, OSError) as error:
            failed.append(section)
            say(f"FAIL {section}: {error}")
    seconds = time.monotonic() - start
    if failed:
        say(f"check_views: FAIL {' '.join(failed)} ({len(sections) - len(failed)} of {len(sections)} passed, "
            f"{seconds:.0f} s)")
        sys.exit(1)
    say(f"check_views: PASS, {len(sections)} sections in {seconds:.0f} s")


if __name__ == "__main__":
    main()
