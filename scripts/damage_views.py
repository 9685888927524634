#!/usr/bin/env python3
# Damaged copies of the hand-off views

import argparse
import gzip
import pathlib
import re
import shutil
import sys

import check_views

DESIGN = "toe_engine"
REPO = pathlib.Path(__file__).resolve().parents[1]


def damage_lef(text, views):
    """Rename one signal pin, so that a port of the netlist has no pin."""
    changed = re.sub(r"\bPIN hdr_valid\b", "PIN hdr_valid_unused", text, count=1)
    return re.sub(r"\bEND hdr_valid\b", "END hdr_valid_unused", changed, count=1), "pin hdr_valid renamed"


def damage_sdc(text, views):
    """Name a port that the netlist does not have."""
    changed = text.replace("[get_ports {ack_ready}]", "[get_ports {ack_ready_unused}]", 1)
    return changed, "ack_ready renamed in one constraint"


def damage_capture_release131(text, views):
    """Put release 1.3.1's capture file, with test_mode held at 1, in place of the capture view."""
    with gzip.open(REPO / "tests" / "views" / f"{DESIGN}_capture_131.sdc.gz", "rt") as old:
        return old.read(), "release 1.3.1's capture file"


def damage_capture_test_mode(text, views):
    """Hold test_mode at 0 in the capture file."""
    line = "set_case_analysis 0 [get_ports {scan_en}]\n"
    return text.replace(line, line + "set_case_analysis 0 [get_ports {test_mode}]\n", 1), "test_mode held at 0"


def damage_capture_select(text, views):
    """Hold the select of the bypass leg of one SRAM read-data multiplexer at the value that deselects it. Every data
    input of that AND term then loses its timed path, one or more as the gate has them."""
    cells = check_views.netlist_cells((views / f"{DESIGN}.v").read_text())
    multiplexers, _, _, selects = check_views.test_mode_loads(cells)
    name = min(name for name in multiplexers if cells[name]["master"].startswith("AO"))
    # A select pin that test_mode drives without inversion is 1 in test and opens its own AND term
    select = min(pin for pin, inverted in selects[name].items() if not inverted)
    line = f"set_case_analysis 0 [get_pins {{{name}/{select}}}]\n"
    return text + line, f"{name}/{select} ({cells[name]['master']}) held at 0"


def damage_spef(text, views):
    """Drop the parasitics of the first net with a load."""
    match = re.search(r"^\*D_NET .*?^\*END\n", text, re.S | re.M)
    return text[:match.start()] + text[match.end():], f"dropped {match.group(0).splitlines()[0]}"


def damage_liberty(text, views):
    """Make the clock-to-output arcs of one output 100 ps faster than the block."""
    start = text.index('pin("ack_valid")')
    end = text.index("pin(", start + 10)

    def faster(match):
        values = re.sub(r"-?\d+\.?\d*", lambda number: f"{float(number.group(0)) - 100:g}", match.group(2))
        return match.group(1) + values + match.group(3)

    block = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)", faster, text[start:end], flags=re.S)
    return text[:start] + block + text[end:], "ack_valid arcs 100 ps faster"


def damage_scan(text, views):
    """Swap the first two cells of a chain."""
    lines = text.splitlines(keepends=True)
    first = next(index for index, line in enumerate(lines) if "+ ORDERED" in line) + 1
    lines[first], lines[first + 1] = lines[first + 1], lines[first]
    return "".join(lines), "first two cells of chain_0 swapped"


def damage_tap(text, views):
    """Expect a failing-macro map in the status read of the all-macro procedure."""
    changed = text.replace("TDO (0003) MASK (FFFF)", "TDO (0007) MASK (FFFF)")
    return changed, "status read expects macro 0 to fail"


# What the read-back must say about each damage, one pattern a line
EXPECTED = {
    "lef": ["FAIL lef"],
    "sdc": ["FAIL sdc"],
    "sdc-release131": ["capture: test_mode is held at 1", "capture: no false path from the test_mode port",
                       "register endpoints that func times for setup are not timed",
                       "capture slow: [0-9]+ multiplexer data inputs carry no timed path"],
    "sdc-test-mode-0": ["capture: test_mode is held at 0",
                        "capture slow: [0-9]+ multiplexer data inputs carry no timed path"],
    "sdc-inverted-select": ["capture slow: [1-9][0-9]* multiplexer data inputs carry no timed path"],
    "spef": ["FAIL spef"],
    "liberty": ["FAIL liberty"],
    "scan": ["FAIL scan"],
    "tap": ["FAIL tap"],
}

DAMAGES = {
    "lef": (f"{DESIGN}.lef", damage_lef),
    "sdc": (f"{DESIGN}_func.sdc", damage_sdc),
    "sdc-release131": (f"{DESIGN}_capture.sdc", damage_capture_release131),
    "sdc-test-mode-0": (f"{DESIGN}_capture.sdc", damage_capture_test_mode),
    "sdc-inverted-select": (f"{DESIGN}_capture.sdc", damage_capture_select),
    "spef": (f"{DESIGN}_slow.spef", damage_spef),
    "liberty": (f"{DESIGN}_slow.lib", damage_liberty),
    "scan": (f"{DESIGN}_scan.def", damage_scan),
    "tap": (f"{DESIGN}_bist_all.svf", damage_tap),
}


def main():
    parser = argparse.ArgumentParser(description="Copy the hand-off views with one of them damaged, linking the rest.")
    parser.add_argument("--views")
    parser.add_argument("--out")
    parser.add_argument("--damage", required=True, choices=sorted(DAMAGES))
    parser.add_argument("--expect", action="store_true", help="print what the read-back must say, and stop")
    args = parser.parse_args()
    if args.expect:
        print("\n".join(EXPECTED[args.damage]))
        return
    if not args.views or not args.out:
        parser.error("--views and --out are needed")

    views = pathlib.Path(args.views).resolve()
    out = pathlib.Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    name, damage = DAMAGES[args.damage]
    if not (views / name).is_file():
        print(f"damage_views: FAIL {views / name} is missing")
        sys.exit(1)
    for path in sorted(views.iterdir()):
        if path.name != name:
            (out / path.name).symlink_to(path)
    text, what = damage((views / name).read_text(), views)
    if text == (views / name).read_text():
        print(f"damage_views: FAIL {name} is unchanged")
        sys.exit(1)
    (out / name).write_text(text)
    print(f"damage_views: {name}: {what}")


if __name__ == "__main__":
    main()
