#!/usr/bin/env python3
"""Trace the gaps between the read-back of the hand-off views and the sign-off, path by path.

For each case (mode, corner and check), the sign-off's worst path is taken from its own timing report, and that path
is timed again in OpenSTA with the hand-off netlist and the mode's hand-off constraints, once with the hand-off
parasitics and once with the sign-off's. The difference between the two runs is what the parasitics give; the
difference between the run with the sign-off's parasitics and the sign-off's own slack is what the rest gives (the
constraint file's reference pin, which the sign-off picks at each corner and the hand-off file fixes, and the
sign-off's own timing setup). The stages whose delay moves most between the two parasitics files are listed.
"""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import check_views  # noqa: E402

REPO = pathlib.Path(__file__).resolve().parent.parent
REPORT_FILE = {"setup": "setup.rpt", "hold": "hold.rpt"}
PATH_DELAY = {"setup": "max", "hold": "min"}
LIBRARY_CHECKS = ("library setup time", "library hold time", "library recovery time", "library removal time")
ROW = re.compile(r"^\s*((?:-?\d+(?:\.\d+)?\s+)+)([v^]\s+)?(\S.*)$")


class Failure(Exception):
    pass


def split_paths(text):
    """Each path of a report as its lines, from its Startpoint line to its slack line."""
    paths = []
    current = None
    for line in text.splitlines():
        if line.startswith("Startpoint:"):
            current = [line]
        elif current is not None:
            current.append(line)
            if re.search(r"\bslack\b", line):
                paths.append(current)
                current = None
    return paths


def parse_path(lines, scale):
    """Rows (description, delay, time) of the data and capture parts, and the path's figures, in ps."""
    data, capture = [], []
    part = data
    figures = {}
    for line in lines:
        match = ROW.match(line)
        if not match:
            continue
        numbers = [float(value) * scale for value in match.group(1).split()]
        text = match.group(3).strip()
        if text == "data arrival time":
            if "arrival" not in figures:
                figures["arrival"] = numbers[-1]
                part = capture
            continue
        if text == "data required time":
            figures.setdefault("required", numbers[-1])
            continue
        if text.startswith("slack"):
            figures["slack"] = numbers[-1]
            continue
        delay = numbers[-2] if len(numbers) >= 2 else 0.0
        part.append((text, delay, numbers[-1]))
    if "slack" not in figures or "arrival" not in figures or not capture:
        raise Failure("a path without its slack, data arrival or capture part")

    # The launch reference: the clock arrival where the input's external delay starts, else at the launching pin
    figures["endpoint"] = data[-1][0].split()[0]
    figures["launch_pin"] = None
    for index, (text, delay, time) in enumerate(data):
        if text.startswith("input external delay"):
            figures["launch"] = time - delay
            if index > 0 and "/" in data[index - 1][0]:
                figures["launch_pin"] = data[index - 1][0].split()[0]
            break
    else:
        launch = next(((text, time) for text, _, time in data if re.search(r"/(CLK|clk|rclk|wclk)\b", text)),
                      (None, None))
        figures["launch_pin"] = launch[0].split()[0] if launch[0] else None
        figures["launch"] = launch[1]

    # The capture clock at the endpoint, and the library's own check time
    uncertainty = next((index for index, (text, _, _) in enumerate(capture) if text.startswith("clock uncertainty")),
                       None)
    figures["capture"] = capture[uncertainty - 1][2] if uncertainty else None
    figures["check"] = next((delay for text, delay, _ in capture if text in LIBRARY_CHECKS), None)
    figures["rows"] = (data, capture)
    return figures


def worst_signoff_path(signoff_dir, mode, corner, check):
    tag = check_views.CORNERS[corner]
    report = signoff_dir / "timing" / mode / tag / REPORT_FILE[check]
    if not report.is_file():
        raise Failure(f"no sign-off report {report}")
    paths = split_paths(report.read_text())
    if not paths:
        raise Failure(f"no path in {report}")
    parsed = [parse_path(lines, 1000.0) for lines in paths]
    return min(parsed, key=lambda figures: figures["slack"])


def run_sta(args, mode, corner, check, endpoint, spef, report):
    libraries = [str(path) for path in check_views.cell_libraries(pathlib.Path(args.platform), corner)]
    views = pathlib.Path(args.views)
    environment = dict(os.environ, TRACE_LIBS=" ".join(libraries), TRACE_TOP=check_views.DESIGN,
                       TRACE_NETLIST=str(views / f"{check_views.DESIGN}.v"), TRACE_SPEF=str(spef),
                       TRACE_SDC=str(views / f"{check_views.DESIGN}_{mode}.sdc"), TRACE_TO=endpoint,
                       TRACE_DELAY=PATH_DELAY[check], TRACE_REPORT=str(report))
    log = report.with_suffix(".log")
    with open(log, "w") as output:
        result = subprocess.run([args.sta, "-no_splash", "-exit", str(REPO / "flow" / "trace_view_gap.tcl")],
                                env=environment, stdout=output, stderr=subprocess.STDOUT, timeout=1800)
    if result.returncode != 0 or not report.is_file():
        raise Failure(f"static timing failed on {endpoint}, see {log}")
    paths = split_paths(report.read_text())
    if len(paths) != 1:
        raise Failure(f"{len(paths)} paths in {report}, expected one")
    return parse_path(paths[0], 1.0)


def stage_moves(first, second, count):
    """The stages whose delay differs most between two runs of the same path, matched by description."""
    moves = []
    for part, name in ((0, "data"), (1, "capture")):
        delays = {}
        for text, delay, _ in first["rows"][part]:
            delays.setdefault(text, delay)
        seen = set()
        for text, delay, _ in second["rows"][part]:
            if text in delays and text not in seen:
                seen.add(text)
                moves.append((delay - delays[text], name, text))
    moves.sort(key=lambda move: -abs(move[0]))
    return moves[:count]


def driven_nets(netlist, instances):
    """The net on the output pin Y of each named instance, from the netlist's text."""
    text = netlist.read_text()
    nets = {}
    for instance in instances:
        match = re.search(r"(?:^|\s)" + re.escape(instance) + r"\s*\((.*?)\);", text, re.S)
        pin = re.search(r"\.Y\(\s*([^\s)]+)\s*\)", match.group(1)) if match else None
        nets[instance] = pin.group(1).lstrip("\\") if pin else None
    return nets


def net_parasitics(spef, names):
    """Ground capacitance, coupling capacitance (fF), total resistance (ohm) and resistor count of each named net, and
    the number of coupling capacitors in the whole file under the key None."""
    wanted = set(names)
    keys = {}
    figures = {None: 0}
    current = None
    section = None
    with open(spef) as lines:
        for line in lines:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                parts = line.split(None, 1)
                if len(parts) == 2 and parts[0][1:].isdigit():
                    name = parts[1].strip().replace("\\", "")
                    if name in wanted:
                        keys[parts[0]] = name
                    continue
                if line.strip():
                    section = None
            if section == "all" and not line.startswith("*") and len(line.split()) == 4:
                figures[None] += 1
            if line.startswith("*D_NET"):
                key = line.split()[1]
                current = keys.get(key, key.replace("\\", "") if key.replace("\\", "") in wanted else None)
                if current is not None:
                    figures[current] = [0.0, 0.0, 0.0, 0]
                section = None
                continue
            if line.startswith("*CAP"):
                section = "cap" if current is not None else "all"
                continue
            if line.startswith("*RES") and current is None:
                section = None
                continue
            if current is None:
                continue
            if line.startswith("*CAP"):
                section = "cap"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                current = None
            elif section == "cap":
                parts = line.split()
                if len(parts) == 3:
                    figures[current][0] += float(parts[2]) * 1000.0
                elif len(parts) == 4:
                    figures[current][1] += float(parts[3]) * 1000.0
                    figures[None] += 1
            elif section == "res":
                parts = line.split()
                if len(parts) == 4:
                    figures[current][2] += float(parts[3])
                    figures[current][3] += 1
    return figures


def describe(value):
    return "--" if value is None else f"{value:.2f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="the hand-off folder")
    parser.add_argument("--signoff", required=True, help="the sign-off's output folder, with report.json, timing/ "
                        "and parasitics/")
    parser.add_argument("--platform", required=True)
    parser.add_argument("--sta", default="sta")
    parser.add_argument("--work", required=True)
    parser.add_argument("--case", action="append", required=True, help="MODE:CORNER:CHECK, such as shift:slow:hold")
    parser.add_argument("--stages", type=int, default=4, help="stages to list for each case")
    args = parser.parse_args()

    signoff_dir = pathlib.Path(args.signoff)
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    try:
        figures = json.loads((signoff_dir / "report.json").read_text())["figures"]
        failed = False
        for case in args.case:
            mode, corner, check = case.split(":")
            if mode not in check_views.MODES or corner not in check_views.CORNERS or check not in REPORT_FILE:
                raise Failure(f"no such case {case}")
            tag = check_views.CORNERS[corner]
            signoff = worst_signoff_path(signoff_dir, mode, corner, check)
            figure = figures.get(f"{check}_slack_{mode}_{tag}_ns")
            if isinstance(figure, dict):
                figure = figure.get("value")
            if figure is None or abs(figure * 1000.0 - signoff["slack"]) > 0.1:
                raise Failure(f"{case}: the worst path of the sign-off's report reads {signoff['slack']:.2f} ps, "
                              f"its figure {figure}")
            # The figure has more digits than the report
            signoff["slack"] = figure * 1000.0
            endpoint = signoff["endpoint"]
            spefs = {"hand-off": pathlib.Path(args.views) / f"{check_views.DESIGN}_{corner}.spef",
                     "sign-off": signoff_dir / "parasitics" / f"{tag}.spef"}
            runs = {}
            for name, spef in spefs.items():
                if not spef.is_file():
                    raise Failure(f"no parasitics {spef}")
                report = work / f"{mode}_{corner}_{check}_{name.replace('-', '')}.rpt"
                runs[name] = run_sta(args, mode, corner, check, endpoint, spef, report)
            handoff, own = runs["hand-off"], runs["sign-off"]
            print(f"trace_view_gaps: {mode} {corner} {check} to {endpoint}")
            print(f"  {'':34} {'slack':>9} {'launch':>9} {'arrival':>9} {'capture':>9} {'check':>8}")
            for name, run in (("OpenSTA, hand-off parasitics", handoff), ("OpenSTA, sign-off's parasitics", own),
                              ("sign-off", signoff)):
                print(f"  {name:34} {describe(run['slack']):>9} {describe(run['launch']):>9} "
                      f"{describe(run['arrival']):>9} {describe(run['capture']):>9} {describe(run['check']):>8}")
            for name, run in (("hand-off constraints", handoff), ("sign-off", signoff)):
                print(f"  launch reference in the {name}: {run['launch_pin']}")
            total = handoff["slack"] - signoff["slack"]
            parasitics = handoff["slack"] - own["slack"]
            print(f"  gap {total:+.2f} ps: {parasitics:+.2f} from the parasitics, {total - parasitics:+.2f} from the "
                  "rest (reference pin and timing setup)")
            moves = stage_moves(handoff, own, args.stages)
            for move, part, text in moves:
                print(f"  stage {part:8} {move:+7.2f} ps with the sign-off's parasitics  {text}")

            # The net that each of those stages drives, in both parasitics files
            instances = sorted({text.split()[0].rsplit("/", 1)[0] for _, _, text in moves if "/" in text})
            nets = driven_nets(pathlib.Path(args.views) / f"{check_views.DESIGN}.v", instances)
            named = [net for net in nets.values() if net]
            parasitics_of = {name: net_parasitics(spef, named) for name, spef in spefs.items()}
            for name in spefs:
                print(f"  coupling capacitors in the {name} parasitics: {parasitics_of[name][None]}")
            for instance in instances:
                net = nets[instance]
                if net is None:
                    print(f"  net of {instance}: not found in the netlist")
                    continue
                for name in spefs:
                    values = parasitics_of[name].get(net)
                    if values is None:
                        print(f"  net {net} ({name}): not found in the parasitics")
                    else:
                        print(f"  net {net} ({name}): ground {values[0]:.2f} fF, coupling {values[1]:.2f} fF, "
                              f"{values[2]:.0f} ohm in {values[3]} resistors")
            if own["endpoint"] != endpoint or handoff["endpoint"] != endpoint:
                print(f"  trace_view_gaps: FAIL the traced path ends at {handoff['endpoint']}, not {endpoint}")
                failed = True
    except (Failure, OSError, KeyError, ValueError, TypeError, subprocess.TimeoutExpired) as error:
        print(f"trace_view_gaps: FAIL {error}")
        return 1
    if failed:
        return 1
    print("trace_view_gaps: traced", len(args.case), "cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
