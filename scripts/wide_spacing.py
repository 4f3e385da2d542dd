#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ElementTree
from collections import defaultdict
from pathlib import Path

RULES = ("M1.e", "M1.f", "M2.e", "M2.f", "M3.e", "M3.f", "M4.e", "M4.f", "M5.e", "M5.f", "TM2.bR")


def fail(reason):
    sys.exit(f"wide_spacing: {reason}")


def markers(report):
    if not report.is_file():
        fail(f"klayout wrote no report {report}")
    found = defaultdict(set)
    root = ElementTree.parse(report).getroot()
    for item in root.iter("item"):
        rule = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        points = re.findall(r"(-?[\d.]+),(-?[\d.]+)", values[0] if values else "")
        if rule not in RULES or len(points) != 4:
            fail(f"unparsed marker {rule} {values[:1]}")
        xs = [float(x) for x, _ in points]
        ys = [float(y) for _, y in points]
        # both lines of a pair that are wide give the same two edges, once from each side
        found[rule].add((round(min(xs), 3), round(min(ys), 3), round(max(xs), 3), round(max(ys), 3)))
    return found


def main():
    parser = argparse.ArgumentParser(description="the kit's wide-line spacing rules, measured without shielding")
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("--rules", default=",".join(RULES), help="comma-separated rule names")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--report", help="keep klayout's marker database here")
    args = parser.parse_args()
    rules = args.rules.split(",")
    for rule in rules:
        if rule not in RULES:
            fail(f"unknown rule {rule}")
    if not Path(args.gds).is_file():
        fail(f"no GDS {args.gds}")
    values = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"
    if not values.is_file():
        fail(f"no rule values at {values}")
    deck = Path(__file__).resolve().with_name("wide_spacing.drc")
    with tempfile.TemporaryDirectory() as scratch:
        report = Path(args.report).resolve() if args.report else Path(scratch) / "wide_spacing.lyrdb"
        report.unlink(missing_ok=True)
        command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={Path(args.gds).resolve()}",
                   "-rd", f"topcell={args.topcell}", "-rd", f"report={report}", "-rd", f"rules={values}",
                   "-rd", f"threads={args.threads}", "-rd", f"only={','.join(rules)}"]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            fail(f"klayout ended with status {result.returncode}: {(result.stdout + result.stderr)[-2000:]}")
        metal1 = re.search(r"wide_spacing: (\d+) Metal1 polygons", result.stdout)
        if not metal1 or int(metal1.group(1)) == 0:
            fail(f"no Metal1 in {args.topcell} of {args.gds}")
        checked = dict(re.findall(r"wide_spacing: (\S+) checked, (\d+) edge pairs", result.stdout))
        for rule in rules:
            if rule not in checked:
                fail(f"klayout did not check {rule}")
        found = markers(report)
    total = 0
    for rule in rules:
        places = sorted(found.get(rule, ()))
        total += len(places)
        print(f"{rule}: {len(places)} places ({checked[rule]} edge pairs)")
        for left, bottom, right, top in places[:20]:
            print(f"  {rule} at ({(left + right) / 2:.2f}, {(bottom + top) / 2:.2f}) in {args.topcell}")
    print(f"wide_spacing: {total} places in {args.topcell}")
    sys.exit(1 if total else 0)


main()
