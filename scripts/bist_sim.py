#!/usr/bin/env python3
# March C- procedures replayed through the TAP

import argparse
import concurrent.futures
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "tests" / "netlist"))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import design_clock  # noqa: E402
import netlist_sim as sim  # noqa: E402
import svf_vectors  # noqa: E402

PACKAGE = sim.REPO / "rtl" / "toe_pkg.sv"
STATUS_LENGTH = 16


def damage_fail_return(netlist, macros, numbers, copy):
    """Tie the fail flag of each named macro's wrapper to 0, so its faults go unreported."""
    text = netlist.read_text()
    cells = sim.instances(text)
    for number in numbers:
        wrapper = macros[number].rsplit(".", 1)[0] + "."
        flags = [name for name in cells if name.startswith(wrapper) and "mem_test_fail" in name]
        if len(flags) != 1:
            raise sim.CheckError(f"found {len(flags)} fail flags in {wrapper}")
        text = sim.rewire(text, cells, flags[0], "D", "1'b0")
        cells = sim.instances(text)
        sim.say(f"damage: {flags[0]} D tied to 0")
    copy.write_text(text)
    return copy


def status_scan(svf):
    """The number of the SDR that reads MBIST_STATUS, the last 16-bit scan of the procedure."""
    player = svf_vectors.play(svf)
    numbers = [number for number, scan in enumerate(player.scans, 1)
               if scan["kind"] == "SDR" and scan["length"] == STATUS_LENGTH]
    if not numbers or player.scans[numbers[-1] - 1]["tdo"] is None:
        raise sim.CheckError(f"{svf}: no status read with an expected TDO")
    return numbers[-1]


def reported(lines, scan):
    """Macros that the status read names, from the bits that miss their expected value, and whether done was 1."""
    macros = set()
    done_missed = False
    other = []
    for line in lines:
        match = re.match(r"MISS vector \d+ scan (\d+) bit (\d+):", line)
        if not match:
            if line.startswith("MISS"):
                other.append(line)
            continue
        number, bit = int(match.group(1)), int(match.group(2))
        if number != scan:
            other.append(line)
        elif bit == 0:
            done_missed = True
        elif bit >= 2:
            macros.add(bit - 2)
    return macros, done_missed, other


def main():
    parser = argparse.ArgumentParser(description="Replay the hand-off's March C- procedures through the TAP, once "
                                                 "without a fault and with a stuck bit in one macro's model, and "
                                                 "check that each status read names exactly the faulty macro.")
    parser.add_argument("--netlist", help="flat netlist of toe_engine")
    parser.add_argument("--rtl", action="store_true", help="run the RTL that the design file lists instead")
    parser.add_argument("--design", default=str(sim.REPO / "design.json"))
    parser.add_argument("--names", help="flat netlist that names the macro instances for an RTL run")
    parser.add_argument("--procedures", required=True,
                        help="folder with toe_engine_bist_all.vec and toe_engine_bist_macro_NN.vec")
    parser.add_argument("--fault-macro", type=int, default=10, help="macro number of the interface")
    parser.add_argument("--other-macro", type=int, default=3, help="a macro without the fault, tested alone")
    parser.add_argument("--fault-bit", type=int, default=5)
    parser.add_argument("--damage", action="store_true",
                        help="run on a copy of the netlist whose faulty macro never reports a fail, which must fail")
    parser.add_argument("--work", default="build/bist_sim")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each run")
    args = parser.parse_args()
    if bool(args.netlist) == bool(args.rtl):
        parser.error("give either --netlist or --rtl")

    procedures = pathlib.Path(args.procedures)
    try:
        command = sim.simulator("FOUR_STATE_SIM")
        period = f"+period_ns={design_clock.period_ns('clk', args.design):g}"
        work = pathlib.Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        libraries = [sim.cell_models(work), *sim.MACRO_MODELS]
        bench = sim.BENCHES / "bist_tb.sv"
        if args.rtl:
            top, files, folders = sim.rtl_sources(args.design)
            if top != "toe_engine":
                raise sim.CheckError(f"{args.design} names top {top}, not toe_engine")
            names = args.names or str(sim.REPO / "build" / "synth" / "toe_engine.v")
            file_list = sim.write_file_list(work / "rtl.f", libraries, [*files, bench], [*folders, sim.BENCHES])
        else:
            names = args.netlist
            netlist = pathlib.Path(args.netlist).resolve()
            macros = sim.macro_instances(names)
            if args.damage:
                netlist = damage_fail_return(netlist, macros, [args.fault_macro], work / "damaged_netlist.v")
            file_list = sim.write_file_list(work / "netlist.f", libraries, [PACKAGE, netlist, bench], [sim.BENCHES])
        macros = sim.macro_instances(names)
        for number in (args.fault_macro, args.other_macro):
            if number not in macros:
                raise sim.CheckError(f"no macro {number}: the netlist numbers 0 to {len(macros) - 1}")

        # Clean run on all macros, then the fault on all, on the faulty macro alone and on another alone
        fault = [f"+sram_fault={macros[args.fault_macro]}", f"+sram_fault_bit={args.fault_bit}"]
        runs = [("all_clean", "all", [], set()),
                ("all_fault", "all", fault, {args.fault_macro}),
                (f"macro_{args.fault_macro}_fault", f"macro_{args.fault_macro:02d}", fault, {args.fault_macro}),
                (f"macro_{args.other_macro}_fault", f"macro_{args.other_macro:02d}", fault, set())]
        sim.say(f"fault: data bit {args.fault_bit} of macro {args.fault_macro}, {macros[args.fault_macro]}")
        jobs = []
        for name, procedure, plusargs, expected in runs:
            vectors = procedures / f"toe_engine_bist_{procedure}.vec"
            svf = vectors.with_suffix(".svf")
            if not vectors.is_file() or not svf.is_file():
                raise sim.CheckError(f"procedure {svf} or its vectors missing (make handoff writes them)")
            jobs.append((name, vectors, status_scan(svf), plusargs, expected))
    except (sim.CheckError, svf_vectors.SvfError, design_clock.ClockError, OSError) as error:
        sim.fail(str(error))

    def replay(job):
        name, vectors, scan, plusargs, expected = job
        passed, lines, seconds = sim.run(command + ["-f", str(file_list), period, f"+vectors={vectors}", *plusargs],
                                         work / f"{name}.log", "BIST PASS", args.timeout)
        return job, passed, lines, seconds

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for (name, vectors, scan, plusargs, expected), passed, lines, seconds in pool.map(replay, jobs):
            named, done_missed, other = reported(lines, scan)
            words = next((line.split() for line in lines if line.startswith(f"SCAN {scan} ")), None)
            status = f"{int(words[-1], 16):04x}" if words and re.fullmatch(r"[0-9a-f]+", words[-1]) else "none"
            finished = any(line.startswith("bist: ") and "vectors replayed" in line for line in lines)
            if expected:
                good = finished and named == expected and not done_missed and not other
            else:
                good = passed
            for line in lines:
                if line.startswith(("MISS", "BIST FAIL", "FIGURE")) or "stuck at" in line or "rror" in line:
                    sim.say(f"  {name}: {line}")
            results.append((name, vectors.name, expected, named, status, good, seconds))

    sim.say(f"{'run':<16} {'procedure':<30} {'expected':<9} {'named':<9} {'status':<7} {'result':<6} {'seconds':>7}")
    for name, procedure, expected, named, status, good, seconds in results:
        sim.say(f"{name:<16} {procedure:<30} {','.join(map(str, sorted(expected))) or '-':<9} "
                f"{','.join(map(str, sorted(named))) or '-':<9} {status:<7} {'pass' if good else 'fail':<6} "
                f"{seconds:>7.1f}")
    misses = [name for name, _, _, _, _, good, _ in results if not good]
    if misses:
        sim.fail(f"BIST simulation: {' '.join(misses)}")
    sim.say(f"PASS BIST simulation, {len(results)} runs of the hand-off procedures")


if __name__ == "__main__":
    main()
