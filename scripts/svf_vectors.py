#!/usr/bin/env python3
# SVF to TCK vectors

import argparse
import pathlib
import re
import sys

# Next state for TMS 0 and TMS 1, IEEE 1149.1 state names as SVF spells them
NEXT = {
    "RESET": ("IDLE", "RESET"),
    "IDLE": ("IDLE", "DRSELECT"),
    "DRSELECT": ("DRCAPTURE", "IRSELECT"),
    "DRCAPTURE": ("DRSHIFT", "DREXIT1"),
    "DRSHIFT": ("DRSHIFT", "DREXIT1"),
    "DREXIT1": ("DRPAUSE", "DRUPDATE"),
    "DRPAUSE": ("DRPAUSE", "DREXIT2"),
    "DREXIT2": ("DRSHIFT", "DRUPDATE"),
    "DRUPDATE": ("IDLE", "DRSELECT"),
    "IRSELECT": ("IRCAPTURE", "RESET"),
    "IRCAPTURE": ("IRSHIFT", "IREXIT1"),
    "IRSHIFT": ("IRSHIFT", "IREXIT1"),
    "IREXIT1": ("IRPAUSE", "IRUPDATE"),
    "IRPAUSE": ("IRPAUSE", "IREXIT2"),
    "IREXIT2": ("IRSHIFT", "IRUPDATE"),
    "IRUPDATE": ("IDLE", "DRSELECT"),
}
STABLE = ("RESET", "IDLE", "DRPAUSE", "IRPAUSE")
# Header bits are shifted ahead of a scan's own bits and trailer bits after them
PADDING = {"SIR": ("HIR", "TIR"), "SDR": ("HDR", "TDR")}


class SvfError(Exception):
    pass


def path_to(start, goal):
    """Shortest TMS sequence from one state to another."""
    if start == goal:
        return []
    if goal == "RESET":
        return [1] * 5
    frontier = [(start, [])]
    seen = {start}
    while frontier:
        state, moves = frontier.pop(0)
        if state == goal:
            return moves
        for tms in (0, 1):
            following = NEXT[state][tms]
            if following not in seen:
                seen.add(following)
                frontier.append((following, moves + [tms]))
    raise SvfError(f"no path from {start} to {goal}")


def hex_bits(text, length, what):
    """Bits of an SVF hex field, the first shifted (least significant) first."""
    digits = re.sub(r"\s+", "", text)
    if not re.fullmatch(r"[0-9A-Fa-f]+", digits):
        raise SvfError(f"{what}: not hex: {text}")
    value = int(digits, 16)
    if value >> length:
        raise SvfError(f"{what}: {text} is wider than {length} bits")
    return [(value >> index) & 1 for index in range(length)]


def statements(text):
    """SVF statements without comments, each as a list of words and parenthesized fields."""
    text = re.sub(r"(!|//)[^\n]*", "", text)
    for raw in text.split(";"):
        words = re.findall(r"\([^)]*\)|[^\s()]+", raw)
        if words:
            yield [word.upper() if not word.startswith("(") else word[1:-1] for word in words]


class Player:
    """Turns SVF into one vector a TCK cycle: trst_n, tms, tdi, expected tdo, mask, scan and bit."""

    def __init__(self):
        self.state = "RESET"
        self.trst_n = 1
        self.end = {"SIR": "IDLE", "SDR": "IDLE"}
        self.fields = {"SIR": {}, "SDR": {}, "HIR": {}, "TIR": {}, "HDR": {}, "TDR": {}}
        self.frequency = None
        self.vectors = []
        self.scans = []

    def step(self, tms, tdi=0, expect=0, mask=0, scan=0, bit=0):
        self.vectors.append((self.trst_n, tms, tdi, expect, mask, scan, bit))
        self.state = "RESET" if self.trst_n == 0 else NEXT[self.state][tms]

    def go(self, goal):
        for tms in path_to(self.state, goal):
            self.step(tms)

    def shift_fields(self, kind, words):
        length = int(words[0])
        fields = dict(self.fields[kind]) if self.fields[kind].get("length") == length else {"length": length}
        fields.pop("TDO", None)
        index = 1
        while index < len(words):
            key = words[index]
            if key not in ("TDI", "TDO", "MASK", "SMASK") or index + 1 >= len(words):
                raise SvfError(f"{kind}: unexpected {key}")
            fields[key] = hex_bits(words[index + 1], length, f"{kind} {key}")
            index += 2
        if length and "TDI" not in fields:
            raise SvfError(f"{kind} {length}: no TDI")
        self.fields[kind] = fields
        return fields

    def scan(self, kind, words):
        header, trailer = (self.fields[name] for name in PADDING[kind])
        parts = [part for part in (header, self.shift_fields(kind, words), trailer) if part.get("length")]
        length = sum(part["length"] for part in parts)
        if not length:
            return
        tdi = [bit for part in parts for bit in part["TDI"]]
        expect = None
        mask = [0] * length
        recorded = None
        if any("TDO" in part for part in parts):
            expect = [bit for part in parts for bit in part.get("TDO", [0] * part["length"])]
            mask = [bit for part in parts
                    for bit in (part.get("MASK", [1] * part["length"]) if "TDO" in part else [0] * part["length"])]
            if len(parts) > 1 or "MASK" in parts[0]:
                recorded = mask
        number = len(self.scans) + 1
        self.scans.append({"kind": kind, "length": length, "tdi": tdi, "tdo": expect, "mask": recorded})
        self.go("IRSHIFT" if kind == "SIR" else "DRSHIFT")
        for index in range(length):
            self.step(1 if index == length - 1 else 0, tdi[index], expect[index] if expect else 0, mask[index],
                      number, index)
        self.go(self.end[kind])

    def run(self, text):
        for words in statements(text):
            command = words[0]
            arguments = words[1:]
            if command == "FREQUENCY":
                self.frequency = float(arguments[0]) if arguments else None
            elif command == "TRST":
                if arguments[0] not in ("ON", "OFF", "Z", "ABSENT"):
                    raise SvfError(f"TRST {arguments[0]}")
                self.trst_n = 0 if arguments[0] == "ON" else 1
                if self.trst_n == 0:
                    self.state = "RESET"
            elif command in ("ENDIR", "ENDDR"):
                if arguments[0] not in STABLE:
                    raise SvfError(f"{command} {arguments[0]} is not a stable state")
                self.end["SIR" if command == "ENDIR" else "SDR"] = arguments[0]
            elif command == "STATE":
                for state in arguments:
                    if state not in NEXT:
                        raise SvfError(f"STATE {state}")
                    self.go(state)
            elif command == "RUNTEST":
                self.runtest(arguments)
            elif command in ("SIR", "SDR"):
                self.scan(command, arguments)
            elif command in PADDING["SIR"] + PADDING["SDR"]:
                self.shift_fields(command, arguments)
            else:
                raise SvfError(f"statement not supported: {' '.join(words)}")
        return self.vectors

    def runtest(self, arguments):
        run_state = "IDLE"
        if arguments and arguments[0] in STABLE:
            run_state = arguments.pop(0)
        if len(arguments) < 2 or arguments[1] != "TCK":
            raise SvfError(f"RUNTEST needs a count of TCK: {' '.join(arguments)}")
        count = int(float(arguments[0]))
        end_state = run_state
        if "ENDSTATE" in arguments:
            end_state = arguments[arguments.index("ENDSTATE") + 1]
        self.go(run_state)
        tms = 1 if run_state == "RESET" else 0
        for _ in range(count):
            self.step(tms)
        self.go(end_state)


def play(path):
    player = Player()
    player.run(pathlib.Path(path).read_text())
    return player


def write_table(player, source, path):
    period = 1e9 / player.frequency if player.frequency else 40.0
    lines = [f"# TCK vectors of {pathlib.Path(source).name}",
             f"# One row a TCK cycle of {period:g} ns. trst_n, tms and tdi change at the falling edge of tck, and tdo",
             "# is strobed just before the rising edge and compared where mask is 1. scan numbers the SIR and SDR",
             "# statements from 1, and bit counts the bits of the scan from the first shifted.",
             "# cycle trst_n tms tdi tdo mask scan bit"]
    for cycle, (trst_n, tms, tdi, expect, mask, scan, bit) in enumerate(player.vectors):
        lines.append(f"{cycle} {trst_n} {tms} {tdi} {expect} {mask} {scan} {bit}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the TCK vectors of an SVF file as a table.")
    parser.add_argument("svf")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        player = play(args.svf)
        write_table(player, args.svf, args.out)
    except (SvfError, OSError, ValueError, IndexError) as error:
        print(f"svf_vectors: FAIL {args.svf}: {error}")
        sys.exit(1)
    print(f"svf_vectors: {len(player.vectors)} vectors, {len(player.scans)} scans in {args.out}")


if __name__ == "__main__":
    main()
