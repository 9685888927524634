#!/usr/bin/env python3
# Window-scale cap bench on a netlist

import argparse
import pathlib
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parent / "netlist"))
sys.path.insert(0, str(HERE.parents[1] / "scripts"))
import design_clock  # noqa: E402
import netlist_sim as sim  # noqa: E402

PACKAGES = [sim.REPO / "rtl" / "toe_pkg.sv", sim.REPO / "tb" / "toe_tb_pkg.sv"]
BENCH = HERE / "scale_cap_tb.sv"


def main():
    parser = argparse.ArgumentParser(description="Run the window-scale cap and version bench on a flat netlist of "
                                                 "toe_engine in the four-state simulator, from an unknown start.")
    parser.add_argument("--netlist", required=True, help="flat netlist of toe_engine")
    parser.add_argument("--work", default="build/directed/scale_cap_netlist")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the run")
    args = parser.parse_args()

    # Collect the cell and SRAM models, the packages, the netlist and the bench
    try:
        command = sim.simulator("FOUR_STATE_SIM")
        work = pathlib.Path(args.work).resolve()
        work.mkdir(parents=True, exist_ok=True)
        netlist = pathlib.Path(args.netlist).resolve()
        ports = [name for name, _, _ in sim.netlist_ports(netlist, "toe_engine")]
        sim.say(f"netlist {netlist}: toe_engine with {len(ports)} ports, "
                f"{len(sim.macro_instances(netlist))} SRAM macros")
        libraries = [sim.cell_models(work), *sim.MACRO_MODELS]
        file_list = sim.write_file_list(work / "netlist.f", libraries, [*PACKAGES, netlist, BENCH])
        period_ns = design_clock.period_ns("clk")
    except (sim.CheckError, design_clock.ClockError, OSError) as error:
        sim.fail(str(error))

    # Run once with the bench's own checks, and list what it reported
    plusargs = ["+test=scale_cap", f"+period_ns={period_ns:g}"]
    passed, lines, seconds = sim.run(command + ["-f", str(file_list), *plusargs], work / "scale_cap.log", "BENCH PASS",
                                     args.timeout)
    for line in lines:
        if line.startswith(("ERROR", "bench:", "BENCH")) or "rror" in line:
            sim.say(f"  {line}")
    if not passed or any(line.strip() == "BENCH FAIL" for line in lines):
        sim.fail(f"scale cap bench on {netlist.name} after {seconds:.1f} s")
    sim.say(f"PASS scale cap bench on {netlist.name} in {seconds:.1f} s")


if __name__ == "__main__":
    main()
