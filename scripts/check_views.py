#!/usr/bin/env python3
# Read-back of the hand-off views

import argparse
import concurrent.futures
import json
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
import design_clock  # noqa: E402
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

# Case analysis of each mode on test_mode and scan_en, None for no case value
MODE_CASES = {"func": {"test_mode": "0", "scan_en": "0"}, "capture": {"test_mode": None, "scan_en": "0"},
              "mbist": {"test_mode": "0", "scan_en": "0"}, "shift": {"test_mode": None, "scan_en": "1"}}
TEST_MODE_CUT = ("capture", "shift")

# Clock periods of each mode in ps, from design.json but for shift, which pulses both clocks at 100 MHz
CLK_PERIOD_PS = design_clock.period_ps("clk")
TCK_PERIOD_PS = design_clock.period_ps("tck")
MODE_PERIODS = {"func": {"clk": CLK_PERIOD_PS, "tck": TCK_PERIOD_PS},
                "capture": {"clk": CLK_PERIOD_PS, "tck": TCK_PERIOD_PS},
                "mbist": {"clk": CLK_PERIOD_PS, "tck": TCK_PERIOD_PS},
                "shift": {"clk": 10000.0, "tck": 10000.0}}
SDC_COMMANDS = {"current_design", "create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_input_delay",
                "set_output_delay", "set_load", "set_driving_cell", "set_case_analysis", "set_timing_derate",
                "set_max_delay", "set_false_path", "set_units", "set_max_transition", "set_max_fanout",
                "set_max_capacitance"}

# The Liberty view against the flat design, both with the block's derates and without clock uncertainty. The view's
# input checks hold the derate of the paths inside, and the chip's derate reaches its clock-to-output arcs as cell
# delays, so both sides compare like with like. The worst slack from each input and to each output may read lower
# through the view by up to 2.5% of the clk period, which only costs the chip margin, and higher by no more than
# interpolation gives, which would hide a miss.
PORT_PESSIMISM_PS = round(0.025 * CLK_PERIOD_PS, 1)
PORT_OPTIMISM_PS = 2.0

# What check_setup may list in each mode (a port or register without a clock, or an unconstrained endpoint): name,
# count, modes, whether a bounded path must still cover it, and why. "[*]" stands for any index.
SETUP_EXCEPTIONS = [
    ("rst_n", 1, ("func", "capture", "mbist"), True,
     "asynchronous core reset without an input delay, bounded by set_max_delay to the reset synchronizer"),
    ("trst_n", 1, ("func", "capture", "mbist"), True,
     "asynchronous TAP reset without an input delay, bounded by set_max_delay"),
    ("u_reset_sync.meta_q$_DFF_P_/D", 1, ("func", "capture", "mbist"), True,
     "first stage of the reset synchronizer, reached from rst_n alone and bounded by its set_max_delay"),
] + [(name, count, ("capture", "shift"), False,
      "test enable of a clock gate, driven by test_mode alone, whose paths the file cuts because test_mode is set "
      "before the first shift and held to the last capture") for name, count in (
    ("u_ack.u_fifo[*].u_gate.u_cell/SE", 12),
    ("u_ack.u_out_gate.u_cell/SE", 1),
    ("u_ack.u_rel_gate.u_cell/SE", 1),
    ("u_ack.u_txcfg[*].u_gate.u_cell/SE", 2),
    ("u_hdr.g_side[*].u_gate.u_cell/SE", 4),
    ("u_hdr.u_rx_bank[*].u_ram.u_bypass_gate.u_cell/SE", 8),
    ("u_seg.g_end_seq[*].u_gate.u_cell/SE", 8),
    ("u_seg.u_control.g_word[*].u_gate.u_cell/SE", 8),
    ("u_seg.u_control.u_table.g_entry[*].u_gate.u_cell/SE", 8),
    ("u_seg.u_fold.g_crc[*].u_gate.u_cell/SE", 8),
    ("u_seg.u_fold.g_head[*].u_gate.u_cell/SE", 8),
    ("u_seg.u_fold.g_store[*].u_gate.u_cell/SE", 13),
    ("u_seg.u_realign.g_resid[*].u_gate.u_cell/SE", 8),
    ("u_txo.u_order.u_fq_bank[*].u_ram.u_bypass_gate.u_cell/SE", 2),
    ("u_txo.u_tx_state.u_tx_bank[*].g_store[*].u_gate.u_cell/SE", 16),
    ("u_txo.u_tx_state.u_tx_bank[*].u_ram.u_bypass_gate.u_cell/SE", 4))]
GATE_ENABLE_NAMES = {row[0] for row in SETUP_EXCEPTIONS if not row[3]}

# Endpoints timed in a mode and not in func, or the reverse: mode, check, direction, name, count and why
SHIFT_HOLD = "func cuts hold from rst_n and trst_n and between clk and tck, and shift times clk and tck as one pair"
ENDPOINT_DIFFERENCES = [("shift", "hold", "extra", name, count, SHIFT_HOLD) for name, count in (
    ("u_hdr.hdr_ready_q$_DFF_PN0_/RESETN", 1),
    ("u_seg.u_input.pay_tready$_DFF_PN0_/RESETN", 1),
    ("u_reset_sync.meta_q$_DFF_P_/D", 1),
    ("u_mbist.u_request_sync.meta_q$_DFF_P_/D", 1),
    ("u_tap.u_done_sync.meta_q$_DFF_P_/D", 1),
    ("u_tap.instruction_q[0]$_DFFE_NN1P_/SETN", 1),
    ("u_tap.instruction_q[*]$_DFFE_NN0P_/RESETN", 3),
    ("u_tap.mbist_ctrl_q$_DFFE_NN0P_/RESETN", 1),
    ("u_tap.state_q[*]$_DFF_PN1_/SETN", 4),
    ("u_tap.tdo_en_q$_DFF_NN0_/RESETN", 1),
    ("u_tap.tdo_q$_DFF_NN0_/RESETN", 1))]

# The scan input that mbist holds by case analysis, and the scan inputs fed across clk and tck
BIST_ENABLE_CELL = "u_mbist.bist_enable_q$_DFF_P_"
SCAN_IN_CLOCK = "clk"


def scan_differences(chains):
    """Endpoint differences that follow from the stitching: the scan input fed by the BIST enable's flop, which
    mbist holds by case analysis, and each scan input whose source is in the other clock (a tck cell behind a
    scan_in port, which the constraints time against clk, or a clk cell behind a tck lockup latch), which func does
    not time for hold and shift does."""
    rows = []
    for chain in chains:
        source_clock = SCAN_IN_CLOCK
        previous = None
        for element in chain["elements"]:
            name = element["name"].replace("\\", "")
            if element["kind"] == "cell":
                if previous == BIST_ENABLE_CELL:
                    rows += [("mbist", check, "missing", f"{name}/SI", 1,
                              f"its scan input is the QN of {BIST_ENABLE_CELL}, which mbist holds by case analysis")
                             for check in ("setup", "hold")]
                if element["clock"] != source_clock:
                    rows.append(("shift", "hold", "extra", f"{name}/SI", 1, SHIFT_HOLD))
                previous = name
            else:
                previous = None
            source_clock = element["clock"]
    return rows


# Worst setup and hold of each mode and corner may differ from the sign-off's by this much. Measured on release
# 1.3.1's views: at most 6.52 ps (func, capture and mbist setup at SS, 26.55 against 33.07 ps), hold at most
# 1.02 ps. The hand-off SPEF costs 8.26 ps on that path against the sign-off's own extraction, which has coupling
# capacitance and its own via resistance (34.81 ps in OpenSTA with the sign-off's SPEF), and the sign-off's clock
# reaches the pin that the port budgets take as reference 1.7 ps later. Its own copy of the clock gate model, without
# the conditions on the gate's clock arcs, changes no worst slack here. At FF the gaps are at most 1.20 ps.
# Release 2.0's views at 900 MHz read at most 8.02 ps apart at SS (shift hold, 34.75 against 26.73 ps) and 3.59 ps at
# FF (shift setup, a recovery check from trst_n, 2,276.53 against 2,280.12 ps). make trace-view-gaps splits them: 7.37
# and 3.88 ps come from the parasitics, mostly on tck's trunk, where the sign-off's extraction has coupling capacitance
# and fewer resistors for about the same total resistance and capacitance, and 0.65 and 0.30 ps from the reference pin,
# which the sign-off picks at each corner and the constraint file fixes (runs/views_gap_01.rst).
SIGNOFF_TOLERANCE_PS = {"slow": 9.0, "fast": 4.0}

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
        self.signoff_report = args.signoff_report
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

    # Each mode's constraints on their own, timed at each corner against the netlist and its parasitics
    def check_sdc(self):
        figures = self.signoff_figures()
        text = self.files["netlist"].read_text()
        cells = netlist_cells(text)
        multiplexers, other_loads, gate_enables, _ = test_mode_loads(cells)
        legs = self.work / "sdc_legs.txt"
        legs.write_text("".join(f"{pin}\n" for pins in multiplexers.values() for pin in pins))
        leg_count = sum(len(pins) for pins in multiplexers.values())
        scan_enables = {f"{name}/SE" for name, cell in cells.items()
                        if re.match(r"SDF[HL]", cell["master"]) and "SE" in cell["pins"]}
        self.note(f"netlist: test_mode selects {len(multiplexers)} multiplexers ({leg_count} data inputs) and "
                  f"{len(gate_enables)} clock gate test enables, and reaches {len(other_loads)} other inputs "
                  f"({' '.join(sorted(other_loads)) or 'none'}); {len(scan_enables)} scan flops")
        stitched = scan_differences(scan_views.read_chains(self.files["chains"]))
        self.note(f"scan chains: {len(stitched)} endpoint differences between modes follow from the stitching "
                  f"({' '.join(sorted({row[3] for row in stitched}))})")

        misses = []
        if not multiplexers or other_loads:
            misses.append(f"test_mode reaches {len(multiplexers)} multiplexers, and inputs that are neither a select "
                          f"nor a clock gate's test enable: {' '.join(sorted(other_loads)[:3]) or 'none'}")

        # Check for plain SDC, the mode's case values and the cut on test_mode
        for mode in MODES:
            path = self.files[f"sdc_{mode}"]
            lines = logical_lines(path.read_text())
            for number, line in enumerate(lines, 1):
                command = line.split()[0]
                if command not in SDC_COMMANDS:
                    misses.append(f"{mode}: line {number}: {command} is no plain SDC command here")
                if "$" in re.sub(r"\{[^{}]*\}", "", line):
                    misses.append(f"{mode}: line {number}: reads a variable: {line[:60]}")
            cases = {}
            for line in lines:
                match = re.match(r"set_case_analysis (\d) \[get_ports \{?(\w+)\}?\]$", line)
                if match:
                    cases[match.group(2)] = match.group(1)
            for port, value in MODE_CASES[mode].items():
                if cases.get(port) != value:
                    misses.append(f"{mode}: {port} is held at {cases.get(port, 'no value')}, the mode wants "
                                  f"{value or 'no case value'}")
            cut = any(re.match(r"set_false_path -from \[get_ports \{?test_mode\}?\]$", line) for line in lines)
            if mode in TEST_MODE_CUT and not cut:
                misses.append(f"{mode}: no false path from the test_mode port")

        # Time every mode at every corner
        def one(job):
            mode, corner = job
            libraries = [str(path) for path in cell_libraries(self.platform, corner)]
            report = self.work / f"sdc_{mode}_{corner}.txt"
            _, known, seconds = tool_run(
                [self.sta, "-no_splash", "-exit", str(REPO / "flow" / "check_views_timing.tcl")],
                self.work / f"sdc_{mode}_{corner}.log",
                {"CHECK_TASK": "sdc", "CHECK_REPORT": str(report), "CHECK_LIBS": " ".join(libraries),
                 "CHECK_NETLIST": str(self.files["netlist"].resolve()), "CHECK_TOP": DESIGN,
                 "CHECK_SPEF": str(self.files[f"spef_{corner}"].resolve()),
                 "CHECK_SDC": str(self.files[f"sdc_{mode}"].resolve()), "CHECK_LEGS": str(legs),
                 "CHECK_SCAN_ENABLE": "1" if mode == "shift" else "0"},
                marker="check_views: sdc read", timeout=1800)
            result = {"clocks": {}, "warnings": [], "items": [], "endpoints": {}, "legs": {},
                      "scan_enable": {"max": {}, "min": {}}, "worst": None, "seconds": seconds, "known": known}
            for line in report.read_text().splitlines():
                words = line.split()
                if words[0] == "clock":
                    result["clocks"][words[1]] = float(words[2])
                elif words[0] == "check_setup_warning" and words[1] == "other":
                    result["warnings"].append(" ".join(words[2:]))
                elif words[0] == "check_setup_line":
                    result["warnings"].append(" ".join(words[1:]))
                elif words[0] == "check_setup_item":
                    result["items"].append((words[1], words[2], words[3]))
                elif words[0] == "worst":
                    result["worst"] = (float(words[1]), float(words[2]))
                elif words[0] == "endpoint":
                    result["endpoints"][words[1]] = (float(words[2]), float(words[3]))
                elif words[0] == "leg":
                    result["legs"][words[1]] = words[2:4]
                elif words[0] == "scan_enable":
                    result["scan_enable"][words[1]][words[2]] = float(words[3])
                elif words[0] not in ("linked", "check_setup_warning"):
                    raise Failure(f"{report}: line not understood: {line[:80]}")
            if result["worst"] is None or not result["endpoints"]:
                raise Failure(f"{report}: no worst slack or no endpoints")
            return job, result

        jobs = [(mode, corner) for corner in self.corners for mode in MODES]
        results = {}
        with concurrent.futures.ThreadPoolExecutor(max_workers=self.jobs) as pool:
            for job, result in pool.map(one, jobs):
                results[job] = result
                say(f"  sta: {job[0]} at {job[1]}: {len(result['endpoints'])} endpoints in {result['seconds']:.0f} s")

        table = []
        for (mode, corner), result in results.items():
            where = f"{mode} {corner}"

            # Check the mode's clocks
            for clock, period in MODE_PERIODS[mode].items():
                if abs(result["clocks"].get(clock, -1) - period) > 0.01:
                    misses.append(f"{where}: clock {clock} has period {result['clocks'].get(clock)}, the mode "
                                  f"wants {period}")

            # Match every port or register without a clock and every unconstrained endpoint to a named exception
            misses += [f"{where}: check_setup: {warning}" for warning in result["warnings"]]
            matched = {}
            unnamed = []
            for kind, name, timed in result["items"]:
                row = next((row for row in SETUP_EXCEPTIONS if mode in row[2] and name_matches(row[0], name)), None)
                if row is None:
                    unnamed.append(f"{name} ({kind}, {timed})")
                    continue
                matched[row[0]] = matched.get(row[0], 0) + 1
                if row[3] and timed != "timed":
                    misses.append(f"{where}: {name} is no longer covered by a bounded path")
                if row[0] in GATE_ENABLE_NAMES and name not in gate_enables:
                    misses.append(f"{where}: {name} is not a clock gate test enable that test_mode drives")
            if unnamed:
                misses.append(f"{where}: check_setup lists {len(unnamed)} ports and pins that no exception names "
                              f"({' '.join(unnamed[:3])})")
            for name, count, modes, _, _ in SETUP_EXCEPTIONS:
                if mode in modes and matched.get(name, 0) != count:
                    misses.append(f"{where}: the exception {name} names {count} items, check_setup lists "
                                  f"{matched.get(name, 0)}")

            # Demand a timed path on both legs of every test-mode multiplexer in capture and shift
            untimed_legs = sorted(pin for pin, (setup, _) in result["legs"].items() if setup in ("missing", "inf"))
            if len(result["legs"]) != leg_count:
                misses.append(f"{where}: {len(result['legs'])} multiplexer inputs reported, {leg_count} listed")
            if mode in TEST_MODE_CUT and untimed_legs:
                misses.append(f"{where}: {len(untimed_legs)} multiplexer data inputs carry no timed path "
                              f"({' '.join(untimed_legs[:3])})")

            # Compare worst setup and hold with the sign-off's
            tag = CORNERS[corner]
            row = [mode, corner, sum(1 for setup, _ in result["endpoints"].values() if setup != float("inf"))]
            for index, check in ((0, "setup"), (1, "hold")):
                signoff = figures[f"{check}_slack_{mode}_{tag}_ns"] * 1000
                difference = result["worst"][index] - signoff
                row += [result["worst"][index], signoff, difference]
                if abs(difference) > SIGNOFF_TOLERANCE_PS[corner]:
                    misses.append(f"{where}: worst {check} {result['worst'][index]:.2f} ps, the sign-off's "
                                  f"{signoff:.2f} ps, {difference:+.2f} ps apart")
            table.append(row)

            # Check scan_en, which settles in slow cycles, at every scan flop's scan enable
            if mode == "shift":
                for check in ("max", "min"):
                    slacks = result["scan_enable"][check]
                    reached = scan_enables & set(slacks)
                    if not slacks or min(slacks.values()) < 0:
                        misses.append(f"{where}: scan_en {check} slack "
                                      f"{min(slacks.values()) if slacks else 'none'} ps")
                    if reached != scan_enables:
                        misses.append(f"{where}: scan_en {check} reaches {len(reached)} of {len(scan_enables)} "
                                      f"scan flop SE pins")
                    if slacks:
                        worst = min(slacks, key=slacks.get)
                        self.note(f"sta: shift {corner}, scan_en free at {MODE_PERIODS['shift']['clk']:g} ps: "
                                  f"{'setup' if check == 'max' else 'hold'} worst {slacks[worst]:.2f} ps at "
                                  f"{worst}, {len(reached)} of {len(scan_enables)} scan flop SE pins reached "
                                  f"({len(slacks)} endpoints)")

        # Compare endpoints with func's: capture must time all of its register endpoints, and any other difference
        # must be named in advance
        for corner in self.corners:
            func = {check: timed_set(results[("func", corner)]["endpoints"], index)
                    for index, check in enumerate(("setup", "hold"))}
            for mode in MODES[1:]:
                other = {check: timed_set(results[(mode, corner)]["endpoints"], index)
                         for index, check in enumerate(("setup", "hold"))}
                for check in ("setup", "hold"):
                    if mode == "capture":
                        lost = sorted(name for name in func[check] - other[check] if "/" in name)
                        if lost:
                            misses.append(f"capture {corner}: {len(lost)} register endpoints that func times for "
                                          f"{check} are not timed ({' '.join(lost[:3])})")
                    for direction, names in (("extra", other[check] - func[check]),
                                             ("missing", func[check] - other[check])):
                        counted = {}
                        unnamed = []
                        rows = [row for row in ENDPOINT_DIFFERENCES + stitched
                                if row[:3] == (mode, check, direction)]
                        for name in names:
                            row = next((row for row in rows if name_matches(row[3], name)), None)
                            if row is None:
                                unnamed.append(name)
                            else:
                                counted[row[3]] = counted.get(row[3], 0) + 1
                        if unnamed:
                            misses.append(f"{mode} {corner}: {len(unnamed)} {check} endpoints {direction} against "
                                          f"func, unnamed ({' '.join(sorted(unnamed)[:3])})")
                        for row in rows:
                            if counted.get(row[3], 0) != row[4]:
                                misses.append(f"{mode} {corner}: {check} endpoints {direction} against func "
                                              f"named {row[3]} number {counted.get(row[3], 0)}, not {row[4]}")

        say(f"  {'mode':8} {'corner':6} {'timed':>7} {'setup':>9} {'sign-off':>9} {'diff':>7} "
            f"{'hold':>9} {'sign-off':>9} {'diff':>7}")
        for mode, corner, timed, *values in table:
            say(f"  {mode:8} {corner:6} {timed:7d} " + " ".join(f"{value:9.2f}" if index % 3 != 2 else
                                                            f"{value:+7.2f}" for index, value in enumerate(values)))
        seconds = sum(result["seconds"] for result in results.values())
        if misses:
            for miss in misses[:40]:
                say(f"  miss: {miss}")
            raise Failure(f"{len(misses)} misses in the constraints: {'; '.join(misses[:4])}")
        self.note(f"sta: {len(MODES)} modes at {len(self.corners)} corners read alone against the netlist and "
                  f"parasitics; check_setup lists only the named exceptions, func's endpoints are timed in capture, "
                  f"both legs of every multiplexer are timed in capture and shift, and worst setup and hold lie "
                  f"within {SIGNOFF_TOLERANCE_PS['slow']:g} ps at SS and {SIGNOFF_TOLERANCE_PS['fast']:g} ps at FF "
                  f"of the sign-off's ({seconds:.0f} s of sta)")

    def signoff_figures(self):
        if self.signoff_report is None:
            raise Failure("no sign-off report given (--signoff-report)")
        try:
            figures = json.loads(pathlib.Path(self.signoff_report).read_text())["figures"]
        except (OSError, ValueError, KeyError) as error:
            raise Failure(f"sign-off report {self.signoff_report}: {error}")
        wanted = [f"{check}_slack_{mode}_{CORNERS[corner]}_ns" for check in ("setup", "hold") for mode in MODES
                  for corner in self.corners]
        missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
        if missing:
            raise Failure(f"sign-off report {self.signoff_report} lacks {' '.join(missing[:4])}")
        return figures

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


COMPARE_SDC = f"""# Port timing of the block alone, the same for the flat design and its timing view
set_units -time ps -capacitance fF
create_clock -name clk -period {CLK_PERIOD_PS:g} [get_ports clk]
create_clock -name tck -period {TCK_PERIOD_PS:g} [get_ports tck]
""" + """set_propagated_clock [all_clocks]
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


def name_matches(pattern, name):
    return re.fullmatch(re.escape(pattern).replace(r"\[\*\]", r"\[\d+\]"), name) is not None


def timed_set(endpoints, index):
    return {name for name, slacks in endpoints.items() if slacks[index] != float("inf")}


def test_mode_loads(cells):
    """The multiplexers that test_mode selects through buffers and inverters, with their data inputs, the clock gate
    test enables that it drives, any other input that it reaches, and the inversion at each input it reaches."""
    outputs = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
    loads = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if pin not in outputs:
                loads.setdefault(net, []).append((name, pin))
    polarity = {"test_mode": 0}
    selects = {}
    frontier = ["test_mode"]
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            master = cells[name]["master"]
            if re.match(r"(BUF|INV|CKINV|HB\d)", master) and pin == "A":
                following = cells[name]["pins"]["Y"]
                if following not in polarity:
                    polarity[following] = polarity[net] ^ ("INV" in master)
                    frontier.append(following)
            else:
                selects.setdefault(name, {})[pin] = polarity[net]

    # A gate with both polarities of the select is a multiplexer, and each product or sum term that holds one is
    # a leg, whose other inputs carry its data
    def data_inputs(name, every_term):
        terms = {pin[0] for pin in selects[name]}
        return [f"{name}/{pin}" for pin in cells[name]["pins"]
                if pin not in outputs and pin not in selects[name] and (every_term or pin[0] in terms)]

    multiplexers = {}
    gate_enables = set()
    single = set()
    for name, pins in selects.items():
        if cells[name]["master"].startswith("ICG") and set(pins) == {"SE"}:
            gate_enables.add(f"{name}/SE")
        elif len(set(pins.values())) == 2:
            multiplexers[name] = data_inputs(name, False)
        else:
            single.add(name)

    # Synthesis splits a few over two gates that the select reaches, the first feeding the second. The pin polarity
    # alone does not tell the legs apart, since a NOR or an AND-OR-invert gate inverts the select within its cell.
    left = []
    for name in sorted(single):
        merged = [load for load, _ in loads.get(cells[name]["pins"].get("Y"), []) if load in single]
        if merged:
            for load in merged:
                multiplexers[load] = data_inputs(name, True) + data_inputs(load, False)
        elif name not in multiplexers:
            left.append(name)

    # Or over gates whose outputs meet in one OR gate that the select does not reach
    meeting = {}
    for name in left:
        for load, _ in loads.get(cells[name]["pins"].get("Y"), []):
            meeting.setdefault(load, []).append(name)
    others = set()
    for name in left:
        joined = [load for load, _ in loads.get(cells[name]["pins"].get("Y"), []) if len(meeting.get(load, [])) > 1]
        if joined:
            for load in joined:
                multiplexers[load] = [pin for term in meeting[load] for pin in data_inputs(term, True)]
        else:
            others.update(f"{name}/{pin}" for pin in selects[name])
    others -= {pin for name in multiplexers if name in selects
               for pin in (f"{name}/{select}" for select in selects[name])}
    return multiplexers, others, gate_enables, selects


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
    parser.add_argument("--signoff-report", help="the sign-off's report.json, whose worst slacks the sdc section "
                                                 "compares with")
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
