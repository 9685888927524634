#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[1] / "tests" / "netlist"))
sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import design_clock  # noqa: E402
import netlist_sim as sim  # noqa: E402

PACKAGE = sim.REPO / "rtl" / "toe_pkg.sv"


def damage_reset(netlist, copy):
    """Feed the ack_valid register its own output, so it keeps the unknown start through every reset."""
    text = netlist.read_text()
    cells = sim.instances(text)
    # The ready registers clear asynchronously on rst_n, so their loop would not keep the unknown
    register = sim.port_driver(text, cells, "ack_valid")
    output = cells[register]["pins"]["QN"][0]
    copy.write_text(sim.rewire(text, cells, register, "D", output))
    sim.say(f"damage: {register} D now takes its own QN ({output})")
    return copy


def main():
    parser = argparse.ArgumentParser(description="Start the design from unknown state, reset it with both resets "
                                                 "and then with each alone in mid-traffic, and fail if any control "
                                                 "output is unknown after a reset.")
    parser.add_argument("--netlist", help="flat netlist of toe_engine")
    parser.add_argument("--rtl", action="store_true", help="run the RTL that the design file lists first")
    parser.add_argument("--design", default=str(sim.REPO / "design.json"))
    parser.add_argument("--work", default="build/reset_sim")
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2])
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each run")
    parser.add_argument("--damage", action="store_true",
                        help="run on a copy of the netlist whose hdr_ready register has lost its reset, "
                             "which must fail")
    args = parser.parse_args()
    if not args.netlist and not args.rtl:
        parser.error("give --netlist, --rtl or both")

    # Collect the sources of each design view
    views = []
    try:
        command = sim.simulator("FOUR_STATE_SIM")
        period = f"+period_ns={design_clock.period_ns('clk', args.design):g}"
        work = pathlib.Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        cells = sim.cell_models(work)
        libraries = [cells, *sim.MACRO_MODELS]
        bench = sim.BENCHES / "reset_tb.sv"
        if args.rtl:
            top, files, folders = sim.rtl_sources(args.design)
            if top != "toe_engine":
                raise sim.CheckError(f"{args.design} names top {top}, not toe_engine")
            views.append(("rtl", sim.write_file_list(work / "rtl.f", libraries, [*files, bench],
                                                     [*folders, sim.BENCHES])))
        if args.netlist:
            netlist = pathlib.Path(args.netlist).resolve()
            if args.damage:
                netlist = damage_reset(netlist, work / "damaged_netlist.v")
            views.append(("netlist", sim.write_file_list(work / "netlist.f", libraries, [PACKAGE, netlist, bench],
                                                         [sim.BENCHES])))
    except (sim.CheckError, design_clock.ClockError, OSError) as error:
        sim.fail(str(error))

    results = []
    for view, file_list in views:
        for seed in args.seeds:
            passed, lines, seconds = sim.run(command + ["-f", str(file_list), period, f"+seed={seed}"],
                                             work / f"{view}_seed{seed}.log", "RESET PASS", args.timeout)
            for line in lines:
                if line.startswith(("MISS", "FIGURE", "RESET FAIL")) or "rror" in line or "ports open" in line:
                    sim.say(f"  {line}")
            results.append((view, seed, passed, seconds))

    sim.say(f"{'view':<8} {'seed':>4} {'result':<6} {'seconds':>7}")
    for view, seed, passed, seconds in results:
        sim.say(f"{view:<8} {seed:>4} {'pass' if passed else 'fail':<6} {seconds:>7.1f}")
    misses = [f"{view}:{seed}" for view, seed, passed, _ in results if not passed]
    if misses:
        sim.fail(f"reset simulation: {' '.join(misses)}")
    sim.say(f"PASS reset simulation, {len(results)} runs")


if __name__ == "__main__":
    main()
