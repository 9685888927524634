#!/usr/bin/env python3
# Two-engine JTAG chain procedures

import argparse
import pathlib
import sys

REPO = pathlib.Path(__file__).resolve().parents[1]
sys.path.insert(0, str(REPO / "tests" / "netlist"))
sys.path.insert(0, str(REPO / "scripts"))
import design_clock  # noqa: E402
import netlist_sim as sim  # noqa: E402
import svf_vectors  # noqa: E402
import tap_procedure  # noqa: E402

# Engine 0 sits next to the board's TDI and engine 1 next to its TDO
ENGINES = 2
PASSING = 0b11


class Chain:
    """Scan layouts of the chain, built from one engine's instruction codes and register lengths."""

    def __init__(self, codes, idcode, lengths, ir_length, macro_count):
        self.codes = codes
        self.idcode = idcode
        self.lengths = lengths
        self.ir_length = ir_length
        self.macro_count = macro_count

    def register_length(self, instruction):
        return self.lengths.get(instruction, self.lengths["BYPASS"])

    def join(self, fields):
        """One chain scan from one field per engine, engine 0 first; the engine nearest TDO takes the low bits.

        Each field is (length, tdi, tdo, mask), with tdo None where nothing is compared."""
        length = tdi = tdo = mask = 0
        for field_length, field_tdi, field_tdo, field_mask in reversed(fields):
            tdi |= field_tdi << length
            if field_tdo is not None:
                tdo |= field_tdo << length
                mask |= field_mask << length
            length += field_length
        return length, tdi, tdo, mask

    def ir_fields(self, instructions):
        full = (1 << self.ir_length) - 1
        return [(self.ir_length, self.codes[name], tap_procedure.CAPTURED_IR, full) for name in instructions]

    def dr_field(self, instruction, tdi=0, tdo=None, compared=True):
        length = self.register_length(instruction)
        return length, tdi, tdo, ((1 << length) - 1) if compared else 0

    def layout(self, instructions):
        """Bit ranges of each engine in a DR scan, as {engine: (low, high)}."""
        ranges = {}
        low = 0
        for engine in reversed(range(ENGINES)):
            length = self.register_length(instructions[engine])
            ranges[engine] = (low, low + length - 1)
            low += length
        return ranges


def hex_field(value, length):
    return f"{value:0{max(1, (length + 3) // 4)}X}"


def scan_line(kind, scan):
    length, tdi, tdo, mask = scan
    line = f"{kind} {length} TDI ({hex_field(tdi, length)})"
    if mask:
        line += f" TDO ({hex_field(tdo, length)}) MASK ({hex_field(mask, length)})"
    return line + ";"


def prologue(chain, title):
    both_ids = chain.join([chain.dr_field("IDCODE", 0, chain.idcode)] * ENGINES)
    return [
        f"! {title}",
        "! Chain: board TDI to engine 0, engine 0 TDO to engine 1 TDI, engine 1 TDO to board TDO, with TCK, TMS and",
        "! TRST shared. Every scan is written at the chain's full length, and its first bits shifted (least",
        "! significant) belong to engine 1, the engine nearest TDO. Before this procedure both engines must be out of",
        f"! core reset (rst_n high, clk running at {tap_procedure.core_clock_text()}, hdr_ready 1) with test_mode and "
        "scan_en at 0.",
        f"FREQUENCY {tap_procedure.TCK_HZ:.2E} HZ;",
        "ENDIR IDLE;",
        "ENDDR IDLE;",
        "! Reset both TAPs",
        "TRST ON;",
        "RUNTEST RESET 5 TCK;",
        "TRST OFF;",
        "STATE RESET;",
        "STATE IDLE;",
        "! Check both IDCODEs, engine 1 in bits 31:0 and engine 0 in bits 63:32",
        scan_line("SDR", both_ids),
    ]


def idcode_procedure(chain, design):
    lines = prologue(chain, f"{design} chain: both IDCODEs in one scan")
    both_ids = chain.join([chain.dr_field("IDCODE", 0, chain.idcode)] * ENGINES)
    lines += [
        "! Load IDCODE into both through an instruction scan, each capturing 0001, and read both again",
        scan_line("SIR", chain.join(chain.ir_fields(["IDCODE"] * ENGINES))),
        scan_line("SDR", both_ids),
    ]
    return "\n".join(lines) + "\n"


def bist_procedure(chain, design, targets, select=0):
    """March C- on the target engines with the others in BYPASS, and their start read back before the status."""
    if select >> chain.macro_count:
        raise tap_procedure.ProcedureError(f"select {select:x} names no macro")
    macros = chain.macro_count * (len(targets) if select == 0 else 1)
    names = " and ".join(f"engine {engine}" for engine in targets)
    others = [engine for engine in range(ENGINES) if engine not in targets]
    title = f"{design} chain: March C- on {names}, {macros} macros"
    if others:
        title += f", with engine {' and '.join(map(str, others))} in BYPASS"
    control = (select << 1) | 1

    load = [("MBIST_CTRL" if engine in targets else "BYPASS") for engine in range(ENGINES)]
    read = [("MBIST_STATUS" if engine in targets else "BYPASS") for engine in range(ENGINES)]
    start = chain.join([chain.dr_field(name, control if name == "MBIST_CTRL" else 0, compared=False)
                        for name in load])
    readback = chain.join([chain.dr_field(name, control if name == "MBIST_CTRL" else 0,
                                          control if name == "MBIST_CTRL" else 0)
                           for name in load])
    status = chain.join([chain.dr_field(name, 0, PASSING if name == "MBIST_STATUS" else 0) for name in read])
    control_bits = ", ".join(f"engine {engine} in bits {high}:{low}" if low != high else f"engine {engine} in bit {low}"
                             for engine, (low, high) in sorted(chain.layout(load).items()))
    status_bits = ", ".join(f"engine {engine} in bits {high}:{low}" if low != high else f"engine {engine} in bit {low}"
                            for engine, (low, high) in sorted(chain.layout(read).items()))

    loaded = f"engine {targets[0]}, BYPASS into engine {others[0]}" if others else "both engines"
    lines = prologue(chain, title)
    lines += [
        f"! Load MBIST_CTRL into {loaded}",
        scan_line("SIR", chain.join(chain.ir_fields(load))),
        f"! Start March C-, {control_bits}",
        scan_line("SDR", start),
        "! Read the control register back: start 1 and the select for each target, and 0 from a BYPASS bit.",
        "! The status holds the last run's result until a new start or a core reset, so this scan is what shows",
        "! that the run started. It shifts in the same value, so the run goes on.",
        scan_line("SDR", readback),
        "! Wait for the run: March C- takes 2,568 clk cycles once the engine is idle",
        f"RUNTEST IDLE {tap_procedure.BIST_WAIT_TCK} TCK ENDSTATE IDLE;",
        f"! Load MBIST_STATUS into {loaded}",
        scan_line("SIR", chain.join(chain.ir_fields(read))),
        f"! Read the status, {status_bits}.",
        "! A good engine gives done 1, pass 1 and an empty failing-macro map.",
        scan_line("SDR", status),
    ]
    return "\n".join(lines) + "\n"


def procedures(chain, design):
    """Procedure name, text and what a good pair of engines gives, in hand-off order."""
    return {
        "idcode": (idcode_procedure(chain, design), "both IDCODEs, after the TAP reset and after an IR scan"),
        "bist_all": (bist_procedure(chain, design, [0, 1]), "start read back from both, then both statuses 0003"),
        "bist_engine0": (bist_procedure(chain, design, [0]), "start read back from engine 0, then its status 0003"),
        "bist_engine1": (bist_procedure(chain, design, [1]), "start read back from engine 1, then its status 0003"),
    }


def write_description(path, chain, design, written):
    ir = chain.ir_length
    bypass = chain.lengths["BYPASS"]
    rows = [("IR, both engines", ["IR", "IR"]), ("IDCODE, both", ["IDCODE", "IDCODE"]),
            ("MBIST_CTRL, both", ["MBIST_CTRL", "MBIST_CTRL"]),
            ("MBIST_STATUS, both", ["MBIST_STATUS", "MBIST_STATUS"]),
            ("MBIST_CTRL of engine 0", ["MBIST_CTRL", "BYPASS"]), ("MBIST_STATUS of engine 0", ["MBIST_STATUS", "BYPASS"]),
            ("MBIST_CTRL of engine 1", ["BYPASS", "MBIST_CTRL"]), ("MBIST_STATUS of engine 1", ["BYPASS", "MBIST_STATUS"])]
    lines = [
        f"# {design} JTAG chain of two engines",
        "",
        "Board TDI drives engine 0's tdi, engine 0's tdo drives engine 1's tdi and engine 1's tdo drives board TDO.",
        "tck, tms and trst_n are shared. Each tdo is passed on through a board buffer enabled by that engine's",
        "tdo_en, which is 1 in Shift-IR and Shift-DR. Scans are shifted least significant bit first, so the first",
        "bits of every chain scan belong to engine 1, the engine nearest TDO.",
        "",
        "## Padding for one engine",
        "",
        "Header bits are shifted first and belong to the engines between the target and TDO. Trailer bits are",
        f"shifted last and belong to the engines between TDI and the target. An engine in BYPASS adds {ir} bits to",
        f"an instruction scan (load 0x{chain.codes['BYPASS']:X}, captures {tap_procedure.CAPTURED_IR:0{ir}b}) and "
        f"{bypass} bit to a data scan (captures 0).",
        "",
        "target    HIR  TIR  HDR  TDR",
        f"engine 0  {ir:<4} 0    {bypass:<4} 0",
        f"engine 1  0    {ir:<4} 0    {bypass}",
        "",
        "The data scan padding holds only once an instruction scan has put the other engine into BYPASS. A TAP",
        f"reset selects IDCODE in both engines, {chain.lengths['IDCODE']} bits each, so a one-engine procedure "
        "played with this",
        "padding must load an instruction before its first data scan. The one-engine procedures of the hand-off",
        f"read IDCODE right after the reset and need an instruction scan that loads IDCODE "
        f"(0x{chain.codes['IDCODE']:X}) ahead of it.",
        "",
        "## Scan layouts",
        "",
        "scan                      length  engine 1  engine 0",
    ]
    for name, instructions in rows:
        if instructions == ["IR", "IR"]:
            ranges = {1: (0, ir - 1), 0: (ir, 2 * ir - 1)}
        else:
            ranges = chain.layout(instructions)
        length = max(high for _, high in ranges.values()) + 1
        cells = [f"{high}:{low}" if high != low else f"{low}" for low, high in (ranges[1], ranges[0])]
        lines.append(f"{name:<25} {length:<7} {cells[0]:<9} {cells[1]}")
    lines += [
        "",
        "A status miss at chain bit b falls in one engine's range. Bit b - low of that range is the status bit:",
        "0 done, 1 pass, and k + 2 for macro k, as the TAP description gives them.",
        "",
        "## Procedures",
        "",
        "Each BIST procedure reads the control register back after the start (start 1 and select for each target,",
        "0 from a BYPASS bit) before it waits and reads the status, because the status of an earlier run holds",
        "until the next start or a core reset.",
        "",
        "A failing macro k of an engine clears that engine's pass bit and sets its status bit k + 2, and the",
        "procedures of the other engine alone still pass.",
        "",
        f"{'procedure':<34} a good chain gives",
    ]
    for name, (_, expected) in written.items():
        lines.append(f"{design + '_chain_' + name + '.svf':<34} {expected}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the BIST and IDCODE procedures of a JTAG chain of two engines, "
                                                 "as SVF and as TCK vector tables, and the chain's description.")
    parser.add_argument("--netlist", required=True, help="flat netlist that names the macro instances")
    parser.add_argument("--package", default=str(REPO / "rtl" / "toe_pkg.sv"))
    parser.add_argument("--tap", default=str(REPO / "rtl" / "toe_tap.sv"))
    parser.add_argument("--design", default="toe_engine")
    parser.add_argument("--out", required=True, help="hand-off folder")
    args = parser.parse_args()

    try:
        codes, idcode, lengths, ir_length = tap_procedure.design_facts(args.package, args.tap)
        macros = sim.macro_instances(args.netlist)
        chain = Chain(codes, idcode, lengths, ir_length, len(macros))
        out = pathlib.Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        written = procedures(chain, args.design)
        for name, (text, _) in written.items():
            svf = out / f"{args.design}_chain_{name}.svf"
            svf.write_text(text)
            svf_vectors.write_table(svf_vectors.play(svf), svf, svf.with_suffix(".vec"))
        write_description(out / f"{args.design}_chain.txt", chain, args.design, written)
    except (tap_procedure.ProcedureError, sim.CheckError, svf_vectors.SvfError, design_clock.ClockError,
            OSError) as error:
        print(f"chain_procedure: FAIL {error}")
        sys.exit(1)
    print(f"chain_procedure: wrote the chain description and {len(written)} procedures to {out}, "
          f"IDCODE 0x{idcode:08X}")


if __name__ == "__main__":
    main()
