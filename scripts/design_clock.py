#!/usr/bin/env python3
# Clock periods of the design description

import argparse
import json
import pathlib
import sys

DESIGN = pathlib.Path(__file__).resolve().parents[1] / "design.json"


class ClockError(Exception):
    pass


def period_ns(port="clk", design=DESIGN):
    """Period of one clock port, as the design description gives it."""
    try:
        clocks = json.loads(pathlib.Path(design).read_text())["clocks"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise ClockError(f"{design}: cannot read its clocks ({error})") from error
    periods = [clock.get("period_ns") for clock in clocks if isinstance(clock, dict) and clock.get("port") == port]
    if len(periods) != 1:
        raise ClockError(f"{design}: {len(periods)} clocks on port {port}, expected 1")
    period = periods[0]
    if isinstance(period, bool) or not isinstance(period, (int, float)) or period <= 0:
        raise ClockError(f"{design}: clock {port} has period_ns {period!r}, not a positive number")
    return float(period)


def period_ps(port="clk", design=DESIGN):
    return round(period_ns(port, design) * 1000, 6)


def frequency_text(period):
    """Frequency in MHz with the fewest decimals that give the period back as written (1.1111 ns is 900 MHz)."""
    places = len(repr(float(period)).partition(".")[2])
    for decimals in range(4):
        frequency = round(1000 / period, decimals)
        if round(1000 / frequency, places) == round(period, places):
            return f"{frequency:.{decimals}f} MHz"
    return f"{1000 / period:.4f} MHz"


def main():
    parser = argparse.ArgumentParser(description="Print one clock's period from the design description, for the "
                                                 "scripts that run a bench or write a view.")
    parser.add_argument("--port", default="clk")
    parser.add_argument("--design", default=str(DESIGN))
    parser.add_argument("--unit", choices=["ns", "ps", "mhz"], default="ns")
    args = parser.parse_args()
    try:
        period = period_ns(args.port, args.design)
    except ClockError as error:
        print(f"design_clock: {error}", file=sys.stderr)
        sys.exit(1)
    if args.unit == "ps":
        print(f"{period_ps(args.port, args.design):g}")
    elif args.unit == "mhz":
        print(frequency_text(period).split()[0])
    else:
        print(f"{period:g}")


if __name__ == "__main__":
    main()
