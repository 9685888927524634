#!/usr/bin/env python3
# TAP description and BIST procedures

import argparse
import pathlib
import re
import sys

REPO = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPO / "tests" / "netlist"))
sys.path.insert(0, str(REPO / "scripts"))
import design_clock  # noqa: E402
import netlist_sim as sim  # noqa: E402
import svf_vectors  # noqa: E402

MACRO_STORES = {"rx": "receive state, bank {}", "tx": "transmit state, bank {}", "fq": "fence queue, bank {}"}
TCK_HZ = 25e6
# March C- takes 2,568 clk cycles once the engine is idle, about 71 TCK cycles at 25 MHz with clk at 900 MHz
BIST_WAIT_TCK = 120
CAPTURED_IR = 0b0001


class ProcedureError(Exception):
    pass


def core_clock_text():
    """clk's frequency as the procedures' notes state it, from design.json."""
    return design_clock.frequency_text(design_clock.period_ns("clk"))


def design_facts(package, tap):
    """Instruction codes, IDCODE and data register lengths, read from the design's own sources."""
    text = pathlib.Path(package).read_text()
    codes = {name: int(value, 16) for name, value in
             re.findall(r"localparam\s+logic\s*\[3:0\]\s+IR_(\w+)\s*=\s*4'h([0-9A-Fa-f]+)", text)}
    idcode = re.search(r"localparam\s+logic\s*\[31:0\]\s+IDCODE\s*=\s*32'h([0-9A-Fa-f_]+)", text)
    if not idcode or not {"IDCODE", "MBIST_CTRL", "MBIST_STATUS", "BYPASS"} <= set(codes):
        raise ProcedureError(f"{package}: instruction codes or IDCODE not found")
    source = pathlib.Path(tap).read_text()
    entry = {name: int(bit) + 1 for name, bit in re.findall(r"IR_(\w+):\s+dr_shifted\[(\d+)\]\s*=\s*tdi", source)}
    default = re.search(r"default:\s+dr_shifted\[(\d+)\]\s*=\s*tdi", source)
    ir_length = re.search(r"logic\s*\[(\d+):0\]\s+ir_shift_q", source)
    if not default or not ir_length or not {"IDCODE", "MBIST_CTRL", "MBIST_STATUS"} <= set(entry):
        raise ProcedureError(f"{tap}: data register lengths not found")
    lengths = dict(entry, BYPASS=int(default.group(1)) + 1)
    return codes, int(idcode.group(1).replace("_", ""), 16), lengths, int(ir_length.group(1)) + 1


def write_description(path, codes, idcode, lengths, ir_length, macros):
    other = sorted(set(range(1 << ir_length)) - set(codes.values()))
    lines = [
        "# toe_engine TAP",
        "",
        "IEEE 1149.1 TAP with its own trst_n. tdo changes on the falling edge of tck and is 0 outside",
        "Shift-IR and Shift-DR. tdo_en is 1 in those two states. Data shift least significant bit first.",
        "",
        f"instruction register  {ir_length} bits, captures {CAPTURED_IR:0{ir_length}b}, IDCODE after a TAP reset",
        f"IDCODE                0x{idcode:08X}",
        "",
        "## Instructions",
        "",
        "name          code  data register length",
    ]
    for name in ("IDCODE", "MBIST_CTRL", "MBIST_STATUS", "BYPASS"):
        lines.append(f"{name:<13} 0x{codes[name]:X}   {lengths[name]}")
    lines += [f"(codes {', '.join(f'0x{code:X}' for code in other)} select BYPASS as well)", "",
              "## MBIST_CTRL, read and write",
              "",
              "bit    field",
              "0      start: an Update-DR with 1 asks for a March C- run",
              f"14:1   select: bit k+1 for macro k; all 0 selects all {len(macros)}",
              "",
              "The select is frozen while a run is requested. Every instruction scan clears start, and loading",
              "another instruction ends a run that has not finished.",
              "",
              "## MBIST_STATUS, read only",
              "",
              "bit    field",
              "0      done",
              "1      pass (valid with done)",
              "15:2   failing-macro map: bit k+2 for macro k (valid with done)",
              "",
              "## Macros",
              "",
              "macro  select bit  fail bit  store                   instance"]
    for number in sorted(macros):
        name = macros[number]
        kind = next(kind for kind, base in sim.MACRO_BASE.items()
                    if base <= number < base + sim.MACRO_COUNT[kind])
        store = MACRO_STORES[kind].format(number - sim.MACRO_BASE[kind])
        lines.append(f"{number:<6} {number + 1:<11} {number + 2:<9} {store:<23} {name}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def svf_procedure(title, select, codes, idcode, lengths, ir_length, macro_count):
    """Reset the TAP, check IDCODE, start March C- on the selected macros, read the start back, wait, and read the
    status."""
    ir_digits = (ir_length + 3) // 4
    ir_mask = (1 << ir_length) - 1
    passing = 0b11
    control = (select << 1) | 1
    all_macros = (1 << macro_count) - 1
    status_mask = (1 << lengths["MBIST_STATUS"]) - 1
    control_mask = (1 << lengths["MBIST_CTRL"]) - 1
    lines = [
        f"! {title}",
        f"! Before this procedure the block must be out of core reset (rst_n high, clk running at {core_clock_text()},",
        "! hdr_ready 1) with test_mode and scan_en at 0. TDI and TDO are shifted least significant bit first.",
        f"FREQUENCY {TCK_HZ:.2E} HZ;",
        "ENDIR IDLE;",
        "ENDDR IDLE;",
        "! Reset the TAP",
        "TRST ON;",
        "RUNTEST RESET 5 TCK;",
        "TRST OFF;",
        "STATE RESET;",
        "STATE IDLE;",
        "! Check IDCODE, the instruction after a reset",
        f"SDR {lengths['IDCODE']} TDI (00000000) TDO ({idcode:08X}) MASK (FFFFFFFF);",
        "! Load MBIST_CTRL and start March C-; the request rises on leaving Update-DR",
        f"SIR {ir_length} TDI ({codes['MBIST_CTRL']:0{ir_digits}X}) TDO ({CAPTURED_IR:0{ir_digits}X}) "
        f"MASK ({ir_mask:0{ir_digits}X});",
        f"SDR {lengths['MBIST_CTRL']} TDI ({control:04X});",
        "! Read the control register back: start 1 and the select. The status holds the last run's result until a",
        "! new start or a core reset, so this scan is what shows that the run started. It shifts in the same",
        "! value, so the run goes on.",
        f"SDR {lengths['MBIST_CTRL']} TDI ({control:04X}) TDO ({control:04X}) MASK ({control_mask:04X});",
        "! Wait for the run: March C- takes 2,568 clk cycles once the engine is idle",
        f"RUNTEST IDLE {BIST_WAIT_TCK} TCK ENDSTATE IDLE;",
        "! Read the status: done 1, pass 1 and an empty failing-macro map on a good block",
        f"SIR {ir_length} TDI ({codes['MBIST_STATUS']:0{ir_digits}X}) TDO ({CAPTURED_IR:0{ir_digits}X}) "
        f"MASK ({ir_mask:0{ir_digits}X});",
        f"SDR {lengths['MBIST_STATUS']} TDI (0000) TDO ({passing:04X}) MASK ({status_mask:04X});",
    ]
    if select & ~all_macros:
        raise ProcedureError(f"select {select:x} names no macro")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write the TAP description and the BIST procedures, as SVF and as "
                                                 "TCK vector tables, for all macros and for each macro alone.")
    parser.add_argument("--netlist", required=True, help="flat netlist that names the macro instances")
    parser.add_argument("--package", default=str(REPO / "rtl" / "toe_pkg.sv"))
    parser.add_argument("--tap", default=str(REPO / "rtl" / "toe_tap.sv"))
    parser.add_argument("--design", default="toe_engine")
    parser.add_argument("--out", required=True, help="hand-off folder")
    args = parser.parse_args()

    try:
        codes, idcode, lengths, ir_length = design_facts(args.package, args.tap)
        macros = sim.macro_instances(args.netlist)
        out = pathlib.Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        write_description(out / f"{args.design}_tap.txt", codes, idcode, lengths, ir_length, macros)

        # One procedure for all macros, and one for each macro alone
        procedures = {"all": (f"{args.design}: March C- on all {len(macros)} macros", 0)}
        for number in sorted(macros):
            procedures[f"macro_{number:02d}"] = (f"{args.design}: March C- on macro {number} alone ({macros[number]})",
                                                 1 << number)
        for name, (title, select) in procedures.items():
            svf = out / f"{args.design}_bist_{name}.svf"
            svf.write_text(svf_procedure(title, select, codes, idcode, lengths, ir_length, len(macros)))
            player = svf_vectors.play(svf)
            svf_vectors.write_table(player, svf, svf.with_suffix(".vec"))
    except (ProcedureError, sim.CheckError, svf_vectors.SvfError, design_clock.ClockError, OSError) as error:
        print(f"tap_procedure: FAIL {error}")
        sys.exit(1)
    print(f"tap_procedure: wrote the TAP description and {len(procedures)} procedures to {out}")


if __name__ == "__main__":
    main()
