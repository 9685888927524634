#!/usr/bin/env python3
# Chain procedures replayed on two engines

import argparse
import concurrent.futures
import pathlib
import re
import sys
import traceback

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "tests" / "netlist"))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import design_clock  # noqa: E402
import netlist_sim as sim  # noqa: E402
import svf_vectors  # noqa: E402
import tap_procedure  # noqa: E402

DESIGN = "toe_engine"
ENGINES = 2
PROCEDURES = ("idcode", "bist_all", "bist_engine0", "bist_engine1")
# Engine e of the bench is chain_tb.engine_[e].dut, which the macro models match against +sram_fault
BENCH_ENGINE = "engine_[{}].dut."


class Procedure:
    """One chain procedure and, for each of its scans, the register that each engine shifts."""

    def __init__(self, svf, facts):
        codes, _, lengths, ir_length = facts
        self.svf = pathlib.Path(svf)
        self.name = self.svf.stem.replace(f"{DESIGN}_chain_", "")
        self.player = svf_vectors.play(self.svf)
        names = {code: name for name, code in codes.items()}
        instructions = ["IDCODE"] * ENGINES
        self.scans = []
        for number, scan in enumerate(self.player.scans, 1):
            if scan["kind"] == "SIR":
                if scan["length"] != ENGINES * ir_length:
                    raise sim.CheckError(f"{self.svf.name}: scan {number} is {scan['length']} bits, not an "
                                         f"instruction for each of {ENGINES} engines")
                fields = {}
                for position, engine in enumerate(reversed(range(ENGINES))):
                    bits = scan["tdi"][position * ir_length:(position + 1) * ir_length]
                    code = sum(bit << index for index, bit in enumerate(bits))
                    instructions[engine] = names.get(code, "BYPASS")
                    fields[engine] = ("IR", position * ir_length, ir_length)
            else:
                fields = {}
                low = 0
                for engine in reversed(range(ENGINES)):
                    length = lengths.get(instructions[engine], lengths["BYPASS"])
                    fields[engine] = (instructions[engine], low, length)
                    low += length
                if low != scan["length"]:
                    raise sim.CheckError(f"{self.svf.name}: scan {number} is {scan['length']} bits, the chain's "
                                         f"registers ({' '.join(instructions)}) are {low}")
            self.scans.append(fields)

    def locate(self, scan, bit):
        """Engine, register and register bit of one bit of one scan."""
        for engine, (register, low, length) in self.scans[scan - 1].items():
            if low <= bit < low + length:
                return engine, register, bit - low
        raise sim.CheckError(f"{self.svf.name}: scan {scan} has no bit {bit}")

    def status_scans(self):
        return [number for number, fields in enumerate(self.scans, 1)
                if any(register == "MBIST_STATUS" for register, _, _ in fields.values())]


def unshown_starts(procedure):
    """Status reads of an engine that no read-back of its start precedes since its last status read.

    A read-back compares the engine's start bit with 1 and its select, shifts start 1 in again so the run goes on,
    and compares every BYPASS bit of the scan with 0."""
    problems = []
    shown = set()
    for number, (fields, scan) in enumerate(zip(procedure.scans, procedure.player.scans), 1):
        if scan["kind"] != "SDR":
            continue
        registers = {engine: register for engine, (register, _, _) in fields.items()}
        if "MBIST_CTRL" in registers.values() and scan["tdo"] is not None:
            mask = scan["mask"] or [1] * scan["length"]
            complete = True
            for engine, (register, low, length) in fields.items():
                expect = scan["tdo"][low:low + length]
                compared = all(mask[low:low + length])
                if register == "MBIST_CTRL":
                    complete &= compared and expect[0] == 1 and scan["tdi"][low] == 1
                elif register == "BYPASS":
                    complete &= compared and expect[0] == 0
            if complete:
                shown |= {engine for engine, register in registers.items() if register == "MBIST_CTRL"}
        targets = {engine for engine, register in registers.items() if register == "MBIST_STATUS"}
        for engine in sorted(targets - shown):
            problems.append(f"{procedure.svf.name}: scan {number} reads engine {engine}'s status with no read-back "
                            f"of its start before it")
        shown -= targets
    return problems


def damage_start(procedure, work, readback):
    """Move the BYPASS bit of the start scan to the other end of it, and drop the read-back where asked."""
    lines = procedure.svf.read_text().splitlines()
    start = next((number for number, fields in enumerate(procedure.scans, 1)
                  if any(register == "MBIST_CTRL" for register, _, _ in fields.values())), None)
    if start is None:
        raise sim.CheckError(f"{procedure.svf.name}: no control scan")
    scan = procedure.player.scans[start - 1]
    bypass = [low for register, low, _ in procedure.scans[start - 1].values() if register == "BYPASS"]
    if len(bypass) != 1 or scan["tdo"] is not None:
        raise sim.CheckError(f"{procedure.svf.name}: scan {start} is not a start scan beside one BYPASS bit")
    length = scan["length"]
    bits = list(scan["tdi"])
    moved = bits[1:] + bits[:1] if bypass[0] == 0 else bits[-1:] + bits[:-1]
    old = f"SDR {length} TDI ({tap_hex(bits)});"
    new = f"SDR {length} TDI ({tap_hex(moved)});"
    index = lines.index(old)
    lines[index] = new
    sim.say(f"damage: {procedure.svf.name} start scan {old} becomes {new}")
    name = f"{procedure.name}_damaged"
    if not readback:
        following = next(number for number in range(index + 1, len(lines)) if lines[number].startswith("SDR "))
        sim.say(f"damage: {procedure.svf.name} read-back {lines[following]} left out")
        del lines[following]
        name += "_without_readback"
    svf = work / f"{DESIGN}_chain_{name}.svf"
    svf.write_text("\n".join(lines) + "\n")
    svf_vectors.write_table(svf_vectors.play(svf), svf, svf.with_suffix(".vec"))
    return svf


def padded(procedures, work, engine, facts, description=None, name=None):
    """The one-engine all-macro procedure with the padding that the chain description gives for this engine.

    The padding of a data scan assumes the other engine in BYPASS, but a TAP reset selects IDCODE in both, so an
    instruction scan that loads IDCODE goes ahead of the procedure's first data scan."""
    codes, _, _, ir_length = facts
    description = description or procedures / f"{DESIGN}_chain.txt"
    rows = re.findall(r"^engine (\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s*$", description.read_text(), re.M)
    row = [row for row in rows if int(row[0]) == engine]
    if len(rows) != ENGINES or len(row) != 1:
        raise sim.CheckError(f"{description.name}: no padding row for engine {engine}")
    hir, tir, hdr, tdr = map(int, row[0][1:])

    # Other engines take BYPASS, all ones, in their instruction bits and shift 0 through their BYPASS bit
    lines = [f"HIR {hir} TDI ({tap_hex([1] * hir) if hir else 0});", f"TIR {tir} TDI ({tap_hex([1] * tir) if tir else 0});",
             f"HDR {hdr} TDI ({tap_hex([0] * hdr) if hdr else 0});", f"TDR {tdr} TDI ({tap_hex([0] * tdr) if tdr else 0});"]
    source = procedures / f"{DESIGN}_bist_all.svf"
    text = source.read_text().splitlines()
    first = next((index for index, line in enumerate(text) if line.startswith("SDR ")), None)
    if first is None:
        raise sim.CheckError(f"{source.name}: no data scan")
    digits = (ir_length + 3) // 4
    text.insert(first, f"SIR {ir_length} TDI ({codes['IDCODE']:0{digits}X}) TDO ({tap_procedure.CAPTURED_IR:0{digits}X}) "
                       f"MASK ({(1 << ir_length) - 1:0{digits}X});")
    svf = work / f"{DESIGN}_chain_{name or f'padded_engine{engine}'}.svf"
    svf.write_text("\n".join(lines + text) + "\n")
    svf_vectors.write_table(svf_vectors.play(svf), svf, svf.with_suffix(".vec"))
    sim.say(f"padding: {source.name} for engine {engine} with HIR {hir}, TIR {tir}, HDR {hdr}, TDR {tdr} from "
            f"{description.name}")
    return svf


def tap_hex(bits):
    value = sum(bit << index for index, bit in enumerate(bits))
    return f"{value:0{(len(bits) + 3) // 4}X}"


def judge(procedure, lines, expected):
    """What one procedure of a run reported, and whether that is what its fault must give.

    expected is the set of (engine, macro) that the status read must name, with (engine, "start") where the start
    read-back must miss."""
    name = procedure.name
    ended = any(line.startswith(f"PROCEDURE {name} end") for line in lines)
    named, done_missed, pass_missed, start_missed, other = set(), set(), set(), set(), []
    for line in lines:
        match = re.match(rf"MISS {re.escape(name)} vector \d+ scan (\d+) bit (\d+): tdo ", line)
        if not match:
            if line.startswith(f"MISS {name} "):
                other.append(line)
            continue
        engine, register, bit = procedure.locate(int(match.group(1)), int(match.group(2)))
        if register == "MBIST_STATUS":
            if bit == 0:
                done_missed.add(engine)
            elif bit == 1:
                pass_missed.add(engine)
            else:
                named.add((engine, bit - 2))
        elif register == "MBIST_CTRL":
            start_missed.add(engine)
        else:
            other.append(line)

    status = []
    for scan in procedure.status_scans():
        words = next((line.split() for line in lines if line.startswith(f"SCAN {name} {scan} ")), None)
        if not words or not re.fullmatch(r"[0-9a-fx]+", words[-1]):
            status.append("none")
            continue
        value = int(words[-1], 16) if "x" not in words[-1] else None
        for engine, (register, low, length) in sorted(procedure.scans[scan - 1].items()):
            if register == "MBIST_STATUS":
                text = f"{(value >> low) & ((1 << length) - 1):04x}" if value is not None else "x"
                status.append(f"{engine}:{text}")

    found = named | {(engine, "start") for engine in start_missed} | {(engine, "done") for engine in done_missed}
    failing = {engine for engine, macro in expected if isinstance(macro, int)}
    good = ended and found == expected and pass_missed == failing and not other
    return good, found, " ".join(status) or "-", other


def label(pairs):
    return ",".join(":".join(map(str, pair)) for pair in sorted(pairs, key=str)) or "-"


def main():
    parser = argparse.ArgumentParser(description="Replay the hand-off's chain procedures on two instances of the "
                                                 "netlist in one JTAG chain, clean and with a stuck bit in one macro "
                                                 "of either engine, and check that each status read names exactly "
                                                 "the faulty macro of the faulty engine.")
    parser.add_argument("--netlist", required=True, help="flat netlist of toe_engine")
    parser.add_argument("--procedures", required=True, help="folder with the toe_engine_chain_*.vec tables")
    parser.add_argument("--package", default=str(sim.REPO / "rtl" / "toe_pkg.sv"))
    parser.add_argument("--tap", default=str(sim.REPO / "rtl" / "toe_tap.sv"))
    parser.add_argument("--fault-macro", type=int, default=10, help="macro number of the fault in engine 0")
    parser.add_argument("--second-fault-macro", type=int, default=3, help="macro number of the fault in engine 1")
    parser.add_argument("--fault-bit", type=int, default=5)
    parser.add_argument("--damage", action="store_true",
                        help="replay copies of the single-engine procedures whose start scan has the BYPASS bit at "
                             "the wrong end, each after a faulty run without a core reset; exit 1 when each fails "
                             "at its start read-back, as it must, and 2 when the runs do not go as planned")
    parser.add_argument("--work", default="build/chain_sim")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each run")
    args = parser.parse_args()
    broken = 2 if args.damage else 1

    def stop(message):
        sim.say(f"FAIL {message}")
        sys.exit(broken)

    procedures = pathlib.Path(args.procedures)
    try:
        command = sim.simulator("FOUR_STATE_SIM")
        period = f"+period_ns={design_clock.period_ns('clk'):g}"
        work = pathlib.Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        facts = tap_procedure.design_facts(args.package, args.tap)
        netlist = pathlib.Path(args.netlist).resolve()
        macros = sim.macro_instances(netlist)
        for number in (args.fault_macro, args.second_fault_macro):
            if number not in macros:
                raise sim.CheckError(f"no macro {number}: the netlist numbers 0 to {len(macros) - 1}")
        libraries = [sim.cell_models(work), *sim.MACRO_MODELS]
        file_list = sim.write_file_list(work / "chain.f", libraries, [netlist, sim.BENCHES / "chain_tb.sv"])

        loaded = {}
        for name in PROCEDURES:
            svf = procedures / f"{DESIGN}_chain_{name}.svf"
            if not svf.is_file() or not svf.with_suffix(".vec").is_file():
                raise sim.CheckError(f"procedure {svf} or its vectors missing (make handoff writes them)")
            loaded[name] = Procedure(svf, facts)

        faults = {0: args.fault_macro, 1: args.second_fault_macro}
        plusargs = {engine: [f"+sram_fault={BENCH_ENGINE.format(engine)}{macros[number]}",
                             f"+sram_fault_bit={args.fault_bit}"] for engine, number in faults.items()}
        for engine, number in faults.items():
            sim.say(f"fault: data bit {args.fault_bit} of engine {engine}'s macro {number}, {macros[number]}")

        # Each run is a playlist of (procedure, what it must name, core reset before it, whether it must miss that)
        runs = []
        if not args.damage:
            for engine in range(ENGINES):
                loaded[f"padded_engine{engine}"] = Procedure(padded(procedures, work, engine, facts), facts)
            runs.append(("clean", [], [(procedure, set(), True, False) for procedure in loaded.values()]))
            for engine, number in faults.items():
                covering = {"bist_all", f"bist_engine{engine}", f"padded_engine{engine}"}
                steps = [(procedure, {(engine, number)} if name in covering else set(), True, False)
                         for name, procedure in loaded.items()]
                runs.append((f"fault_engine{engine}", plusargs[engine], steps))
        else:
            # The faulty engine's run leaves the other engine's pass, which a lost start would read again
            for faulty, damaged in ((0, 1), (1, 0)):
                target = loaded[f"bist_engine{damaged}"]
                without = Procedure(damage_start(target, work, readback=False), facts)
                with_readback = Procedure(damage_start(target, work, readback=True), facts)
                steps = [(loaded["bist_all"], {(faulty, faults[faulty])}, True, False),
                         (without, set(), False, False),
                         (with_readback, {(damaged, "start")}, False, False)]
                runs.append((f"damaged_engine{damaged}", plusargs[faulty], steps))

            # Engine 0's procedure padded as the description pads engine 1 tests engine 1, so must miss the fault
            description = (procedures / f"{DESIGN}_chain.txt").read_text()
            swapped = re.sub(r"^engine ([01])(?=\s+\d+\s+\d+\s+\d+\s+\d+\s*$)",
                             lambda match: f"engine {1 - int(match.group(1))}", description, flags=re.M)
            if swapped == description:
                raise sim.CheckError(f"{DESIGN}_chain.txt: no padding rows to swap")
            copy = work / f"{DESIGN}_chain_swapped.txt"
            copy.write_text(swapped)
            wrong = Procedure(padded(procedures, work, 0, facts, copy, "padded_engine0_swapped"), facts)
            runs.append(("damaged_padding", plusargs[0], [(wrong, {(0, faults[0])}, True, True)]))
    except (sim.CheckError, svf_vectors.SvfError, tap_procedure.ProcedureError, design_clock.ClockError, OSError,
            ValueError) as error:
        stop(str(error))

    def replay(run):
        name, extra, steps = run
        playlist = work / f"{name}.playlist"
        text = []
        for procedure, _, reset, _ in steps:
            if reset and text:
                text.append("reset")
            text.append(f"play {procedure.name} {procedure.svf.with_suffix('.vec')}")
        playlist.write_text("\n".join(text) + "\n")
        passed, lines, seconds = sim.run(command + ["-f", str(file_list), period, f"+playlist={playlist}", *extra],
                                         work / f"{name}.log", "CHAIN REPLAYED", args.timeout)
        return run, passed, lines, seconds

    results = []
    broken_runs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.jobs, 4)) as pool:
        for (name, _, steps), passed, lines, seconds, in pool.map(replay, runs):
            for line in lines:
                if line.startswith(("MISS", "CHAIN FAIL")) or "stuck at" in line or "rror" in line:
                    sim.say(f"  {name}: {line}")
            if not passed or any(line.startswith("MISS core") for line in lines):
                broken_runs.append(name)
            for procedure, expected, _, must_miss in steps:
                try:
                    good, found, status, other = judge(procedure, lines, expected)
                except sim.CheckError as error:
                    stop(str(error))
                if must_miss:
                    good = not good
                    expected = {("not",) + pair for pair in expected}
                results.append((name, procedure.name, label(expected), label(found), len(other), status,
                                good and passed, seconds))

    sim.say(f"{'run':<16} {'procedure':<38} {'expected':<9} {'found':<9} {'other':<6} {'status':<15} "
            f"{'result':<11} {'seconds':>7}")
    for name, procedure, expected, found, other, status, good, seconds in results:
        sim.say(f"{name:<16} {procedure:<38} {expected:<9} {found:<9} {other:<6} {status:<15} "
                f"{'as expected' if good else 'unexpected':<11} {seconds:>7.1f}")
    misses = [f"{name}/{procedure}" for name, procedure, _, _, _, _, good, _ in results if not good]
    if broken_runs:
        stop(f"chain simulation: {' '.join(broken_runs)} did not replay to the end")
    if args.damage:
        if misses:
            stop(f"chain simulation of the damaged procedures did not go as planned: {' '.join(misses)}")
        sim.say("FAIL chain simulation: each damaged procedure fails at its start read-back, where the same "
                "procedure without the read-back reads the old pass, and the procedure padded at the wrong end "
                "misses engine 0's fault")
        sys.exit(1)
    if misses:
        sim.fail(f"chain simulation: {' '.join(misses)}")
    sim.say(f"PASS chain simulation, {len(runs)} runs of {len(PROCEDURES)} chain procedures and the one-engine "
            f"procedure padded for each engine")


if __name__ == "__main__":
    try:
        main()
    except Exception:
        # A crash must not pass for the damaged procedures' expected failure
        traceback.print_exc()
        sys.exit(2 if "--damage" in sys.argv else 1)
