#!/usr/bin/env python3
# Scan shift simulation of every chain

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "tests" / "netlist"))
import design_clock  # noqa: E402
import netlist_sim as sim  # noqa: E402
import scan_views  # noqa: E402

BENCH_PORTS = {"clk", "tck", "rst_n", "trst_n", "test_mode", "scan_en", "scan_in", "scan_out"}


def read_chains(path):
    chains = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "chain" and len(words) == 5:
            scan_in = re.fullmatch(r"scan_in\[(\d+)\]", words[2])
            scan_out = re.fullmatch(r"scan_out\[(\d+)\]", words[3])
            if not scan_in or not scan_out or scan_in.group(1) != scan_out.group(1):
                raise sim.CheckError(f"{path}:{number}: chain ports {words[2]} and {words[3]} do not pair")
            chains.append({"index": int(words[1]), "bit": int(scan_in.group(1)), "length": int(words[4]),
                           "cells": [], "lockups": []})
        elif words[0] == "cell" and len(words) == 5 and chains:
            chains[-1]["cells"].append({"name": words[1], "master": words[2], "clock": words[3], "edge": words[4]})
        elif words[0] == "lockup" and len(words) == 4 and chains:
            if not re.match(r"(DLL|DHL)", words[2]):
                raise sim.CheckError(f"{path}:{number}: lockup master {words[2]} is not a plain latch")
            chains[-1]["lockups"].append({"name": words[1], "master": words[2], "clock": words[3],
                                          "after": len(chains[-1]["cells"])})
        else:
            raise sim.CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
    if not chains:
        raise sim.CheckError(f"{path} holds no chain")
    for chain in chains:
        if len(chain["cells"]) != chain["length"]:
            raise sim.CheckError(f"{path}: chain {chain['index']} states {chain['length']} cells "
                                 f"and lists {len(chain['cells'])}")
    return chains


def read_capture(path):
    """Capture cycles of a protocol view's timing table, as the bench applies them."""
    lines = pathlib.Path(path).read_text().splitlines()
    header = next((number for number, line in enumerate(lines) if line.split()[:2] == ["cycle", "period"]), None)
    if header is None:
        raise sim.CheckError(f"{path} has no capture cycle table")
    cycles = []
    enable = 1
    for line in lines[header + 1:]:
        if not line.strip():
            break
        columns = re.split(r"\s{2,}", line.strip())
        period = re.fullmatch(r"(\d+(?:\.\d+)?) ns", columns[1]) if len(columns) == 5 else None
        change = re.fullmatch(r"(falls|rises) at (\d+(?:\.\d+)?) ns", columns[2]) if period else None
        if (not period or (not change and columns[2] != str(enable))
                or columns[3] not in ("held at 0", "high for the first half") or columns[4] != "0"):
            raise sim.CheckError(f"{path}: cannot apply capture cycle '{line.strip()}'")
        if change:
            enable = 0 if change.group(1) == "falls" else 1
        cycles.append({"name": columns[0], "period": float(period.group(1)),
                       "enable": enable if change else -1, "at": float(change.group(2)) if change else 0.0,
                       "pulse": int(columns[3] != "held at 0")})
    if not cycles or enable != 1:
        raise sim.CheckError(f"{path}: the capture cycles do not return scan_en to 1")
    return cycles


def write_bench_include(path, top, ports, chains, macros, cycles, capture_period):
    longest = max(chain["length"] for chain in chains)
    lines = [f"localparam real CAPTURE_PERIOD = {capture_period:g};",
             f"localparam int CHAINS = {len(chains)};",
             f"localparam int LONGEST = {longest};",
             f"localparam int LENGTH [CHAINS] = '{{{', '.join(str(chain['length']) for chain in chains)}}};",
             f"localparam int SCAN_BIT [CHAINS] = '{{{', '.join(str(chain['bit']) for chain in chains)}}};",
             f"localparam bit PARITY [CHAINS] = '{{{', '.join(str(chain['length'] % 2) for chain in chains)}}};",
             "",
             f"localparam int CAPTURE_CYCLES = {len(cycles)};",
             f"localparam real CYCLE_PERIOD [CAPTURE_CYCLES] = '{{{', '.join(str(c['period']) for c in cycles)}}};",
             f"localparam int ENABLE_TO [CAPTURE_CYCLES] = '{{{', '.join(str(c['enable']) for c in cycles)}}};",
             f"localparam real ENABLE_AT [CAPTURE_CYCLES] = '{{{', '.join(str(c['at']) for c in cycles)}}};",
             f"localparam bit CLOCK_PULSE [CAPTURE_CYCLES] = '{{{', '.join(str(c['pulse']) for c in cycles)}}};",
             ""]

    # Other ports, inputs held at random values
    connections = []
    drives = []
    for name, direction, width in ports:
        if name in BENCH_PORTS:
            connections.append(f"    .{name}({name})")
            continue
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"{kind} [{width - 1}:0] port_{name};")
        connections.append(f"    .{name}(port_{name})")
        if direction == "input":
            words = ", ".join(["$urandom"] * ((width + 31) // 32))
            drives.append(f"    port_{name} = {width}'({{{words}}});")
    missing = BENCH_PORTS - {name for name, _, _ in ports}
    if missing:
        raise sim.CheckError(f"the netlist top has no port {' '.join(sorted(missing))}")
    lines += ["", f"{top} dut (", ",\n".join(connections), ");", "",
              "task automatic drive_inputs();", *drives, "endtask", ""]

    # Macro read data, unknown through capture whatever the models last returned
    outputs = [f"dut.{sim.verilog_name(name)}.{port}" for name, port in macros]
    lines += ["task automatic unknown_macros(input bit hold);", "  if (hold) begin",
              *[f"    force {output} = 'x;" for output in outputs], "  end else begin",
              *[f"    release {output};" for output in outputs], "  end", "endtask",
              f"localparam int MACROS = {len(outputs)};", ""]

    # Cell states in chain order, bit k for cell k
    lines.append("wire [LONGEST-1:0] cell_state [CHAINS];")
    for position, chain in enumerate(chains):
        terms = [f"dut.{sim.verilog_name(cell['name'])}.QN" for cell in reversed(chain["cells"])]
        pad = longest - chain["length"]
        if pad:
            terms.insert(0, f"{pad}'d0")
        lines.append(f"assign cell_state[{position}] = {{\n    " + ",\n    ".join(terms) + "};")
    path.write_text("\n".join(lines) + "\n")


def damage_swap(chains):
    cells = chains[0]["cells"]
    if len(cells) < 4:
        raise sim.CheckError("chain 0 is too short to swap two cells")
    cells[1], cells[3] = cells[3], cells[1]
    sim.say(f"damage: chain 0 record swaps {cells[1]['name']} and {cells[3]['name']}")
    return r"^  (after flush|load \d+): chain 0 cell [13] holds"


def captured_unknown_line(chains, target):
    """The bench's line for an unknown captured by one cell of the record."""
    for position, chain in enumerate(chains):
        if target in chain["cells"]:
            return rf"^  capture: chain {position} cell {chain['cells'].index(target)} holds x"
    raise sim.CheckError(f"{target['name']} is in no chain")


def damage_bypass(netlist, chains, copy):
    """Wire one macro's read data straight to a scan cell's D pin, as if its bypass were cut."""
    text = pathlib.Path(netlist).read_text()
    cells = sim.instances(text)
    macro = sim.macro_instances(netlist)[0]
    output = sim.MACRO_OUTPUTS[cells[macro]["master"]]
    read = re.match(r"\{?\s*(\\\S+\s|[\w$]+(?:\s*\[\d+\])?)", cells[macro]["pins"][output][0])
    if not read:
        raise sim.CheckError(f"no read data net found on {macro}")
    target = next(cell for chain in chains for cell in chain["cells"] if cell["clock"] == "clk")
    name = re.sub(r"\\(.)", r"\1", target["name"])
    copy.write_text(sim.rewire(text, cells, name, "D", read.group(1)))
    sim.say(f"damage: {name} D now takes {read.group(1).strip()} from {macro}")
    return copy, captured_unknown_line(chains, target)


def damage_unknown_d(netlist, chains, copy):
    """Tie one clk scan cell's D pin to an unknown, which it takes in at every capture pulse."""
    text = pathlib.Path(netlist).read_text()
    cells = sim.instances(text)
    chain = max(chains, key=lambda chain: chain["length"])
    target = [cell for cell in chain["cells"] if cell["clock"] == "clk"][chain["length"] // 2]
    name = re.sub(r"\\(.)", r"\1", target["name"])
    copy.write_text(sim.rewire(text, cells, name, "D", "1'bx"))
    sim.say(f"damage: {name} D now takes 1'bx")
    return copy, captured_unknown_line(chains, target)


def damage_one_pulse(protocol, copy):
    """Drop the launch cycle from the protocol, which leaves one clk pulse in capture."""
    lines = pathlib.Path(protocol).read_text().splitlines()
    kept = [line for line in lines if not line.startswith("launch ")]
    if len(kept) != len(lines) - 1:
        raise sim.CheckError(f"{protocol} has no single launch cycle to drop")
    copy.write_text("\n".join(kept) + "\n")
    sim.say(f"damage: protocol without its launch cycle in {copy}")
    return copy, r"1 clk pulses with scan_en at 0, expected a launch and a capture pulse"


def main():
    parser = argparse.ArgumentParser(description="Shift a flush and random patterns through every scan chain "
                                                 "of a netlist from an unknown start, capture with the "
                                                 "protocol's launch and capture pulses, and fail on any "
                                                 "unknown captured or unloaded, any unload that differs from "
                                                 "the captured state, or any break of the protocol.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="chain record written by the stitching")
    parser.add_argument("--top", default="toe_engine")
    parser.add_argument("--work", default="build/scan_sim")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--patterns", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    parser.add_argument("--protocol", help="scan protocol view to apply; by default it is written from the "
                                               "chain record")
    parser.add_argument("--damage", choices=["swap", "bypass", "unknown-d", "one-pulse", "test-mode"],
                        help="run on a damaged copy, which must fail: two cells swapped in the record, "
                             "one macro's read data wired to a scan cell, one scan cell's D tied to an "
                             "unknown, a protocol with one capture pulse, or test_mode toggled between "
                             "shift and capture")
    parser.add_argument("--must-fail", action="store_true",
                        help="with --damage, pass only when the damaged run ends with its failure report and "
                             "the check meant for the damage is among the failures")
    args = parser.parse_args()

    try:
        command = sim.simulator("FOUR_STATE_SIM")
        work = pathlib.Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        chains = read_chains(args.chains)
        netlist = pathlib.Path(args.netlist).resolve()
        if not netlist.is_file():
            raise sim.CheckError(f"{netlist} does not exist")
        sim.say(f"scan: {len(chains)} chains of {min(c['length'] for c in chains)} to "
                f"{max(c['length'] for c in chains)} cells, {sum(len(c['lockups']) for c in chains)} lockup "
                f"latches, in {args.chains}")

        # Protocol view, written the way the hand-off writes it unless one is given
        if args.protocol:
            protocol = pathlib.Path(args.protocol).resolve()
        else:
            protocol = work / f"{args.top}_scan_protocol.txt"
            scan_views.write_protocol(scan_views.read_chains(args.chains), args.top, protocol)

        if args.must_fail and not args.damage:
            raise sim.CheckError("--must-fail needs a --damage")
        if args.damage == "swap":
            expected = damage_swap(chains)
        elif args.damage == "bypass":
            netlist, expected = damage_bypass(netlist, chains, work / "damaged_netlist.v")
        elif args.damage == "unknown-d":
            netlist, expected = damage_unknown_d(netlist, chains, work / "damaged_netlist.v")
        elif args.damage == "one-pulse":
            protocol, expected = damage_one_pulse(protocol, work / "damaged_protocol.txt")
        elif args.damage == "test-mode":
            expected = r"test_mode changed to 0 at .* between the first shift and the last unload"

        cycles = read_capture(protocol)
        sim.say(f"capture: {', '.join(cycle['name'] for cycle in cycles)} from {protocol}")

        # The bench holds the protocol's launch and capture edges to clk's period in design.json
        capture_period = design_clock.period_ns("clk")
        sim.say(f"capture: launch and capture {capture_period:g} ns apart, clk's period in design.json")
        ports = sim.netlist_ports(netlist, args.top)
        write_bench_include(work / "scan_chains.svh", args.top, ports, chains, sim.macro_outputs(netlist), cycles,
                            capture_period)
        cells = sim.cell_models(work)
        file_list = sim.write_file_list(work / "scan_tb.f", [cells, *sim.MACRO_MODELS],
                                        [netlist, sim.BENCHES / "scan_tb.sv"], [work])
    except (sim.CheckError, scan_views.ViewError, design_clock.ClockError, OSError) as error:
        sim.fail(str(error))

    # Shift loads random enables and addresses into the SRAM wrappers, so the models' check of reads is off
    plusargs = [f"+seed={args.seed}", f"+patterns={args.patterns}", "+sram_reads_unchecked"]
    if args.damage == "test-mode":
        plusargs.append("+toggle_test_mode")
        sim.say("damage: test_mode toggled in the enable off cycle of every capture")
    passed, lines, seconds = sim.run(command + ["-f", str(file_list)] + plusargs, work / "scan_sim.log",
                                     "SCAN PASS", args.timeout)

    # Report each chain, naming the cells behind any miss
    names = {chain["index"]: [cell["name"] for cell in chain["cells"]] for chain in chains}
    position = {position: chain["index"] for position, chain in enumerate(chains)}
    rows = []
    for line in lines:
        match = re.match(r"CHAIN (\d+) length (\d+) flush (\w+) load (\w+) captured_x (\d+) unload (\w+) "
                         r"unload_x (\d+) changed (\d+)", line)
        if match:
            rows.append(match.groups())
            continue
        cell = re.search(r"chain (\d+) cell (\d+)", line)
        unload = re.search(r"unload(?: compare)?: chain (\d+) gave \w before shift (\d+)", line)
        if cell:
            chain = position[int(cell.group(1))]
            line += f" [{names[chain][int(cell.group(2))]}]"
        elif unload:
            chain = position[int(unload.group(1))]
            stage = len(names[chain]) - 1 - int(unload.group(2))
            if stage >= 0:
                line += f" [captured by {names[chain][stage]}]"
        if line.startswith(("  ", "capture ", "PROTOCOL")) or "FAIL" in line or "ERROR" in line or "rror" in line:
            sim.say(line)
    sim.say(f"{'chain':>5} {'length':>6} {'flush':>5} {'load':>5} {'captured X':>10} {'unload':>6} "
            f"{'unload X':>8} {'changed at capture':>18}")
    for index, length, flush, load, captured, unload, unknown, changed in rows:
        sim.say(f"{position[int(index)]:>5} {length:>6} {flush:>5} {load:>5} {captured:>10} {unload:>6} "
                f"{unknown:>8} {changed:>18}")
    if len(rows) != len(chains):
        passed = False
        sim.say(f"the simulation reported {len(rows)} of {len(chains)} chains")

    # A damaged run counts as caught only where the bench ran to its report and the intended check fired
    if args.must_fail:
        reported = any(line.strip().startswith("SCAN FAIL") for line in lines) and len(rows) == len(chains)
        caught = [line for line in lines if re.search(expected, line)]
        if passed or not reported or not caught:
            sim.fail(f"damage {args.damage} was not caught by its check ({seconds:.0f} s)")
        sim.say(f"PASS damage {args.damage} caught in {seconds:.0f} s: {caught[0].strip()}")
        return
    if not passed:
        sim.fail(f"scan simulation of {args.netlist} ({seconds:.0f} s)")
    sim.say(f"PASS scan simulation of {len(chains)} chains in {seconds:.0f} s")


if __name__ == "__main__":
    main()
