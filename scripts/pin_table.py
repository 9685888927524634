#!/usr/bin/env python3
# Pin table of the block

import argparse
import hashlib
import re
import shlex
import sys

EDGE_ORDER = {"W": 0, "N": 1, "E": 2, "S": 3, "-": 4}
DIRECTIONS = {"INPUT", "OUTPUT", "INOUT", "FEEDTHRU"}
USES = {"SIGNAL", "POWER", "GROUND", "CLOCK", "TIEOFF", "ANALOG", "SCAN", "RESET"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}

# Shape offsets turned as OpenROAD's DEF reader turns them (W is a quarter turn counter-clockwise, F mirrors in x
# before the turn)
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


class Unreadable(Exception):
    pass


class Statement:
    def __init__(self, words):
        self.words = words
        self.index = 0
        self.number = words[0][0] if words else 0

    def next(self, what):
        if self.index >= len(self.words):
            raise Unreadable(f"line {self.number}: the statement ends before its {what}")
        self.number, word = self.words[self.index]
        self.index += 1
        return word

    def more(self):
        return self.index < len(self.words)

    def peek(self):
        return self.words[self.index][1] if self.more() else None

    def point(self):
        values = []
        for expected in ("(", None, None, ")"):
            word = self.next("point")
            if expected and word != expected:
                raise Unreadable(f"line {self.number}: expected '{expected}', found '{word}'")
            if not expected:
                if not re.fullmatch(r"-?\d+", word):
                    raise Unreadable(f"line {self.number}: '{word}' is not a coordinate")
                values.append(int(word))
        return tuple(values)


def read_pin(words):
    # Read one statement of the PINS section into its name, direction and shapes in die coordinates
    statement = Statement(words)
    if statement.next("start") != "-":
        raise Unreadable(f"line {statement.number}: a pin starts with '-'")
    name = statement.next("name")
    pin = {"name": name, "line": statement.number, "direction": "INPUT", "shapes": []}
    ports = []
    while statement.more():
        if statement.next("'+'") != "+":
            raise Unreadable(f"line {statement.number}: expected '+' in pin {name}")
        keyword = statement.next("keyword")
        if keyword == "NET":
            statement.next("net")
        elif keyword == "SPECIAL":
            continue
        elif keyword == "DIRECTION":
            pin["direction"] = statement.next("direction")
            if pin["direction"] not in DIRECTIONS:
                raise Unreadable(f"line {statement.number}: direction '{pin['direction']}' of pin {name}")
        elif keyword == "USE":
            if statement.next("use") not in USES:
                raise Unreadable(f"line {statement.number}: the use of pin {name}")
        elif keyword == "PORT":
            ports.append({"layers": [], "place": None})
        elif keyword == "LAYER":
            if not ports:
                ports.append({"layers": [], "place": None})
            layer = statement.next("layer")
            if statement.peek() in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                statement.next("option")
                if not statement.next("value").isdigit():
                    raise Unreadable(f"line {statement.number}: the LAYER {layer} option of pin {name}")
            ports[-1]["layers"].append((layer, statement.point(), statement.point()))
        elif keyword in PLACEMENTS:
            if not ports:
                ports.append({"layers": [], "place": None})
            location = statement.point()
            orientation = statement.next("orientation")
            if orientation not in ORIENTATIONS:
                raise Unreadable(f"line {statement.number}: orientation '{orientation}' of pin {name}")
            ports[-1]["place"] = (location, orientation)
        else:
            raise Unreadable(f"line {statement.number}: '{keyword}' in pin {name} is not read by this check")

    # Place every shape of every port
    if not ports:
        raise Unreadable(f"line {pin['line']}: pin {name} has no shape")
    for port in ports:
        if port["place"] is None:
            raise Unreadable(f"line {pin['line']}: pin {name} is not placed")
        if not port["layers"]:
            raise Unreadable(f"line {pin['line']}: pin {name} has a port without a shape")
        (x, y), orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, first, second in port["layers"]:
            corners = [turn(*first), turn(*second)]
            pin["shapes"].append((layer, (x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                                          x + max(c[0] for c in corners), y + max(c[1] for c in corners))))
    pin["shapes"].sort()
    return pin


def read_def(path):
    design = {"units": None, "die": None, "tracks": {}, "pins": {}}
    digest = hashlib.sha256()
    section, statement, declared = None, [], None
    with open(path, "rb") as handle:
        for number, raw in enumerate(handle, 1):
            digest.update(raw)
            if design.get("done"):
                continue
            line = raw.decode("utf-8", "replace")
            words = line.split("#", 1)[0].split()
            if section == "PINS":
                if words[:2] == ["END", "PINS"]:
                    if statement:
                        raise Unreadable(f"line {number}: END PINS inside a pin statement")
                    section = None
                    design["done"] = True
                    continue
                statement.extend((number, word) for word in words)
                if words and words[-1] == ";":
                    pin = read_pin(statement[:-1])
                    if pin["name"] in design["pins"]:
                        raise Unreadable(f"line {number}: pin {pin['name']} appears twice")
                    design["pins"][pin["name"]] = pin
                    statement = []
                elif ";" in words:
                    raise Unreadable(f"line {number}: more than one statement on a line")
                continue
            if not words:
                continue
            if words[0] == "UNITS":
                if len(words) != 5 or words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                    raise Unreadable(f"line {number}: UNITS line '{line.strip()}'")
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                match = re.fullmatch(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", " ".join(words))
                if not match:
                    raise Unreadable(f"line {number}: DIEAREA other than one rectangle, '{line.strip()}'")
                design["die"] = tuple(map(int, match.groups()))
            elif words[0] == "TRACKS":
                match = re.fullmatch(r"TRACKS ([XY]) -?\d+ DO \d+ STEP (\d+)(?: MASK \d+(?: SAMEMASK)?)? LAYER (.+) ;",
                                     " ".join(words))
                if not match:
                    raise Unreadable(f"line {number}: TRACKS line '{line.strip()}'")
                for layer in match.group(3).split():
                    design["tracks"].setdefault((layer, match.group(1)), int(match.group(2)))
            elif words[0] == "PINS":
                if len(words) != 3 or not words[1].isdigit() or words[2] != ";":
                    raise Unreadable(f"line {number}: PINS line '{line.strip()}'")
                section, declared = "PINS", int(words[1])
    design["sha256"] = digest.hexdigest()
    if design["units"] is None or design["die"] is None:
        raise Unreadable("no UNITS or no DIEAREA line")
    if declared is None or not design.get("done"):
        raise Unreadable("no complete PINS section")
    if declared != len(design["pins"]):
        raise Unreadable(f"PINS declares {declared} pins and holds {len(design['pins'])}")
    return design


def edge_of(rect, die):
    # Take the side of the die that the shape touches, and the nearest one at a corner
    left, bottom, right, top = die
    touched = {"W": rect[0] <= left, "E": rect[2] >= right, "S": rect[1] <= bottom, "N": rect[3] >= top}
    sides = [side for side, touch in touched.items() if touch]
    if not sides:
        return "-"
    centre_x, centre_y = (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2
    gaps = {"W": centre_x - left, "E": right - centre_x, "S": centre_y - bottom, "N": top - centre_y}
    return min(sides, key=gaps.get)


def rows_of(design):
    # One row a shape, so one a signal pin; a supply pin gets one a stripe
    rows = {}
    for name, pin in design["pins"].items():
        for index, (layer, rect) in enumerate(pin["shapes"]):
            key = name if len(pin["shapes"]) == 1 else f"{name}:{index}"
            rows[key] = {"name": name, "direction": pin["direction"], "layer": layer,
                         "edge": edge_of(rect, design["die"]), "rect": rect}
    return rows


def um(value, units):
    return f"{value / units:.{len(str(units))}f}"


def write_table(design, path, command, source):
    units = design["units"]
    rows = rows_of(design)
    order = sorted(rows, key=lambda key: (EDGE_ORDER[rows[key]["edge"]],
                                          rows[key]["rect"][1] + rows[key]["rect"][3]
                                          if rows[key]["edge"] in "WE" else rows[key]["rect"][0] + rows[key]["rect"][2],
                                          key))
    lines = [f"# Pin table, generated by this command: {command}",
             f"# Source: {source}" if source else "# Source: not given",
             f"# DEF sha256 {design['sha256']}",
             f"# {len(design['pins'])} pins, {len(rows)} shapes, coordinates in um",
             "die " + " ".join(um(value, units) for value in design["die"]),
             "# name direction layer edge x y left bottom right top"]
    for key in order:
        row = rows[key]
        left, bottom, right, top = row["rect"]
        lines.append(" ".join([key, row["direction"], row["layer"], row["edge"],
                               um((left + right) / 2, units), um((bottom + top) / 2, units),
                               um(left, units), um(bottom, units), um(right, units), um(top, units)]))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(rows)


def read_table(path, units):
    table = {"die": None, "rows": {}}
    to_dbu = lambda text: round(float(text) * units)
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if words[0] == "die" and len(words) == 5:
                    table["die"] = tuple(to_dbu(word) for word in words[1:])
                    continue
                if len(words) != 10 or words[1] not in DIRECTIONS or words[3] not in EDGE_ORDER:
                    raise ValueError
                centre = [round(2 * float(word) * units) for word in words[4:6]]
                rect = tuple(to_dbu(word) for word in words[6:])
                if centre != [rect[0] + rect[2], rect[1] + rect[3]]:
                    raise ValueError
            except (ValueError, OverflowError):
                raise Unreadable(f"{path} line {number}: '{line.strip()}'")
            if words[0] in table["rows"]:
                raise Unreadable(f"{path} line {number}: {words[0]} appears twice")
            table["rows"][words[0]] = {"direction": words[1], "layer": words[2], "edge": words[3], "rect": rect}
    if table["die"] is None:
        raise Unreadable(f"{path} has no die line")
    if not table["rows"]:
        raise Unreadable(f"{path} has no pins")
    return table


def move_pin(design, name):
    # Move the pin by one track of its layer along its edge
    pin = design["pins"].get(name)
    if pin is None:
        raise Unreadable(f"no pin {name} to move")
    layer, rect = pin["shapes"][0]
    edge = edge_of(rect, design["die"])
    axis = "Y" if edge in ("W", "E") else "X"
    step = design["tracks"].get((layer, axis))
    if step is None:
        raise Unreadable(f"no {axis} tracks of {layer} to move pin {name} by")
    shift = (0, step) if axis == "Y" else (step, 0)
    pin["shapes"] = [(shape_layer, (left + shift[0], bottom + shift[1], right + shift[0], top + shift[1]))
                     for shape_layer, (left, bottom, right, top) in pin["shapes"]]
    print(f"pin_table: damage: moved {name} by one {layer} track ({um(step, design['units'])} um) "
          f"along the {edge} edge", flush=True)


def compare(design, table):
    units = design["units"]
    rows = rows_of(design)
    differences = []

    def point(rect):
        return f"({um((rect[0] + rect[2]) / 2, units)}, {um((rect[1] + rect[3]) / 2, units)})"

    def outline(die):
        return " ".join(um(value, units) for value in die)

    # Compare the outline
    if design["die"] != table["die"]:
        differences.append(("die", f"other die area: {outline(table['die'])} in the table, "
                                   f"{outline(design['die'])} here"))

    # Compare the count of shapes of each pin, then every shape of the table with the DEF's
    counts = {}
    for key in table["rows"]:
        counts.setdefault(key.split(":")[0], [0, 0])[0] += 1
    for key in rows:
        counts.setdefault(key.split(":")[0], [0, 0])[1] += 1
    recount = {name for name, (before, after) in counts.items() if before and after and before != after}
    for name in sorted(recount):
        differences.append((name, f"other shape count {name}: {counts[name][0]} in the table, {counts[name][1]} here"))
    for key, expected in table["rows"].items():
        found = rows.get(key)
        if key.split(":")[0] in recount:
            continue
        if found is None:
            differences.append((key, f"missing {key}: {expected['layer']} at {point(expected['rect'])} on the "
                                     f"{expected['edge']} edge in the table"))
            continue
        for field, label in (("direction", "direction"), ("layer", "layer"), ("edge", "edge")):
            if found[field] != expected[field]:
                differences.append((key, f"other {label} {key}: {expected[field]} in the table, {found[field]} here"))
        old, new = expected["rect"], found["rect"]
        if (old[0] + old[2], old[1] + old[3]) != (new[0] + new[2], new[1] + new[3]):
            differences.append((key, f"moved {key}: {point(old)} in the table, {point(new)} here"))
        elif (old[2] - old[0], old[3] - old[1]) != (new[2] - new[0], new[3] - new[1]):
            differences.append((key, f"other shape {key}: {um(old[2] - old[0], units)} x "
                                     f"{um(old[3] - old[1], units)} um in the table, {um(new[2] - new[0], units)} x "
                                     f"{um(new[3] - new[1], units)} here"))
    for key in sorted(key for key in set(rows) - set(table["rows"]) if key.split(":")[0] not in recount):
        differences.append((key, f"extra {key}: {rows[key]['layer']} at {point(rows[key]['rect'])} on the "
                                 f"{rows[key]['edge']} edge"))
    return differences


def main():
    parser = argparse.ArgumentParser(description="Pin table of a DEF, and a check of a DEF's pins and outline against it")
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write", help="write the pin table of a DEF")
    write.add_argument("--def", dest="def_file", required=True)
    write.add_argument("--out", required=True)
    write.add_argument("--source", help="the release and commit that the DEF comes from, for the header")
    write.add_argument("--sha256", help="refuse a DEF without this checksum")
    check = commands.add_parser("check", help="compare a DEF's pins and die area with a pin table")
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--table", required=True)
    check.add_argument("--damage", choices=["move-pin"], help="move one pin by one track first; the check must fail")
    check.add_argument("--pin", default="clk", help="the pin that --damage move-pin moves")
    options = parser.parse_args()

    print(f"pin_table: reading {options.def_file}", flush=True)
    design = read_def(options.def_file)
    print(f"pin_table: {len(design['pins'])} pins, die "
          + " ".join(um(value, design["units"]) for value in design["die"]) + " um", flush=True)

    if options.command == "write":
        if options.sha256 and options.sha256 != design["sha256"]:
            raise Unreadable(f"the DEF's sha256 is {design['sha256']}, not {options.sha256}")
        command = shlex.join(["scripts/pin_table.py"] + sys.argv[1:])
        count = write_table(design, options.out, command, options.source)
        print(f"pin_table: wrote {count} shapes to {options.out}")
        return 0

    print(f"pin_table: reading {options.table}", flush=True)
    table = read_table(options.table, design["units"])
    if options.damage == "move-pin":
        move_pin(design, options.pin)
    differences = compare(design, table)
    for _, difference in differences:
        print(f"pin_table: {difference}")
    if differences:
        names = sorted({key.split(":")[0] for key, _ in differences})
        shown = " ".join(names[:5]) + (f" and {len(names) - 5} more" if len(names) > 5 else "")
        print(f"pin_table: FAIL, {len(differences)} difference{'s' if len(differences) > 1 else ''} "
              f"from {options.table}: {shown}")
        return 1
    print(f"pin_table: PASS, {len(table['rows'])} pin shapes and the die area equal to {options.table}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError) as error:
        print(f"pin_table: FAIL, the check could not run: {error}")
        sys.exit(2)
