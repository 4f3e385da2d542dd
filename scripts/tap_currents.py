#!/usr/bin/env python3
"""Current through each supply tap, from a sign-off folder's ir/NET.current.csv.

The solver feeds each rail from square sources at the taps that the level's configuration lists
under [power] sources. A tap's current is the sum of the currents in the resistors that join a
node inside its square to one outside it. The taps' sum must equal the current that sign-off's
total power draws at the supply voltage within a tenth of a percent, or the script fails.
"""
import argparse
import csv
import json
import sys
import tomllib
from pathlib import Path

RAILS = ("VDD", "VSS")
COLUMNS = ("Node0 Layer", "Node0 X location", "Node0 Y location",
           "Node1 Layer", "Node1 X location", "Node1 Y location", "Current")
# half the side of the source square that sign-off puts at each tap, in microns
HALF_SIDE = 6.0


def fail(reason):
    sys.exit(f"tap_currents: {reason}")


def inside(tap, layer, x, y):
    tap_layer, tap_x, tap_y = tap
    return layer == tap_layer and abs(x - tap_x) <= HALF_SIDE and abs(y - tap_y) <= HALF_SIDE


def tap_currents(path, taps):
    currents = [0.0] * len(taps)
    with open(path, newline="") as table:
        reader = csv.reader(table)
        header = next(reader, None)
        if header is None or tuple(name.strip() for name in header) != COLUMNS:
            fail(f"{path} does not start with the columns {', '.join(COLUMNS)}")
        for number, row in enumerate(reader, start=2):
            if len(row) != len(COLUMNS):
                fail(f"{path} line {number} has {len(row)} fields")
            try:
                first = (row[0], float(row[1]), float(row[2]))
                second = (row[3], float(row[4]), float(row[5]))
                current = float(row[6])
            except ValueError:
                fail(f"{path} line {number} does not parse: {','.join(row)}")
            for index, tap in enumerate(taps):
                if inside(tap, *first) != inside(tap, *second):
                    currents[index] += abs(current)
    return currents


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("signoff", type=Path, help="sign-off folder of the level, with ir/")
    parser.add_argument("config", type=Path, help="the level's sign-off configuration")
    parser.add_argument("--volts", type=float, default=1.2)
    args = parser.parse_args()

    report = args.signoff / "report.json"
    if not report.is_file():
        fail(f"{report} is missing")
    power_mw = json.loads(report.read_text()).get("figures", {}).get("power_mw")
    if not isinstance(power_mw, (int, float)):
        fail(f"{report} has no power_mw figure")

    with open(args.config, "rb") as config:
        power = tomllib.load(config).get("power", {})
    sources = power.get("sources")
    if not sources:
        fail(f"{args.config} has no [power] sources")

    total = power_mw / 1000.0 / args.volts
    print(f"{'rail':5} {'layer':10} {'x um':>9} {'y um':>9} {'mA':>8} {'share':>7}")
    for rail in RAILS:
        taps = [(layer, float(x), float(y)) for layer, x, y in sources.get(rail, [])]
        if not taps:
            fail(f"{args.config} lists no source for {rail}")
        path = args.signoff / "ir" / f"{rail}.current.csv"
        if not path.is_file():
            fail(f"{path} is missing")
        currents = tap_currents(path, taps)
        for tap, current in zip(taps, currents):
            print(f"{rail:5} {tap[0]:10} {tap[1]:9.2f} {tap[2]:9.2f} {current * 1000:8.2f} "
                  f"{current / total:7.1%}")
        summed = sum(currents)
        print(f"{rail:5} sum {summed * 1000:.2f} mA against {total * 1000:.2f} mA from the power")
        if abs(summed - total) > 0.001 * total:
            fail(f"{rail}: the taps carry {summed * 1000:.2f} mA, the power gives {total * 1000:.2f} mA")


if __name__ == "__main__":
    main()
