#!/usr/bin/env python3
# Damaged copies of the hand-off views

import argparse
import pathlib
import re
import shutil
import sys

DESIGN = "toe_engine"


def damage_lef(text):
    """Rename one signal pin, so that a port of the netlist has no pin."""
    changed = re.sub(r"\bPIN hdr_valid\b", "PIN hdr_valid_unused", text, count=1)
    return re.sub(r"\bEND hdr_valid\b", "END hdr_valid_unused", changed, count=1), "pin hdr_valid renamed"


def damage_sdc(text):
    """Name a port that the netlist does not have."""
    changed = text.replace("[get_ports {ack_ready}]", "[get_ports {ack_ready_unused}]", 1)
    return changed, "ack_ready renamed in one constraint"


def damage_spef(text):
    """Drop the parasitics of the first net with a load."""
    match = re.search(r"^\*D_NET .*?^\*END\n", text, re.S | re.M)
    return text[:match.start()] + text[match.end():], f"dropped {match.group(0).splitlines()[0]}"


def damage_liberty(text):
    """Make the clock-to-output arcs of one output 100 ps faster than the block."""
    start = text.index('pin("ack_valid")')
    end = text.index("pin(", start + 10)

    def faster(match):
        values = re.sub(r"-?\d+\.?\d*", lambda number: f"{float(number.group(0)) - 100:g}", match.group(2))
        return match.group(1) + values + match.group(3)

    block = re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()(.*?)(\);)", faster, text[start:end], flags=re.S)
    return text[:start] + block + text[end:], "ack_valid arcs 100 ps faster"


def damage_scan(text):
    """Swap the first two cells of a chain."""
    lines = text.splitlines(keepends=True)
    first = next(index for index, line in enumerate(lines) if "+ ORDERED" in line) + 1
    lines[first], lines[first + 1] = lines[first + 1], lines[first]
    return "".join(lines), "first two cells of chain_0 swapped"


def damage_tap(text):
    """Expect a failing-macro map in the status read of the all-macro procedure."""
    changed = text.replace("TDO (0003) MASK (FFFF)", "TDO (0007) MASK (FFFF)")
    return changed, "status read expects macro 0 to fail"


DAMAGES = {
    "lef": (f"{DESIGN}.lef", damage_lef),
    "sdc": (f"{DESIGN}_func.sdc", damage_sdc),
    "spef": (f"{DESIGN}_slow.spef", damage_spef),
    "liberty": (f"{DESIGN}_slow.lib", damage_liberty),
    "scan": (f"{DESIGN}_scan.def", damage_scan),
    "tap": (f"{DESIGN}_bist_all.svf", damage_tap),
}


def main():
    parser = argparse.ArgumentParser(description="Copy the hand-off views with one of them damaged, linking the rest.")
    parser.add_argument("--views", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--damage", required=True, choices=sorted(DAMAGES))
    args = parser.parse_args()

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
    text, what = damage((views / name).read_text())
    if text == (views / name).read_text():
        print(f"damage_views: FAIL {name} is unchanged")
        sys.exit(1)
    (out / name).write_text(text)
    print(f"damage_views: {name}: {what}")


if __name__ == "__main__":
    main()
