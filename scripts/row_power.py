#!/usr/bin/env python3
"""Power of each standard-cell row of a pebble_trk layout over a stretch of x.

Reads the placed or routed DEF and one workload's instance power table, and
prints, for every row whose bottom lies between --y0 and --y1 (um), the power
of its cells whose origin lies between --x0 and --x1, split into clock-tree
cells, repair buffers and the rest, with the row's share of the stretch's mean.

  row_power.py --def 7_eco.def --instances full.tsv --x0 1400 --x1 2100 --y0 960 --y1 1010
"""

import argparse
import csv
import re
import sys
from collections import defaultdict

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
REPAIR = re.compile(r"^(load_slew|rebuffer|hold|fanout|max_cap|remap|split|wire|max_length)\d+$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--instances", required=True)
    for name in ("x0", "x1", "y0", "y1"):
        parser.add_argument(f"--{name}", type=float, required=True)
    args = parser.parse_args()

    units = None
    places = {}
    in_components = False
    for line in open(args.def_file):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components:
            match = COMPONENT.match(line)
            if match:
                places[match.group(1).replace("\\", "")] = (float(match.group(3)), float(match.group(4)))
    if not units or not places:
        print("FAIL no units or no placed components in the DEF")
        return 1

    rows = defaultdict(lambda: defaultdict(float))
    found = 0
    with open(args.instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            name = row["instance"]
            if name not in places:
                continue
            found += 1
            x, y = (value / units for value in places[name])
            if not (args.x0 <= x < args.x1 and args.y0 <= y < args.y1):
                continue
            if row["group"] == "clock_tree":
                part = "clock"
            elif REPAIR.match(name):
                part = "repair"
            else:
                part = "other"
            rows[round(y, 2)][part] += float(row["total_w"]) * 1e3
    if not found:
        print("FAIL no instance of the power table is placed in the DEF")
        return 1
    if not rows:
        print("FAIL no cell lies in the stretch")
        return 1

    totals = {y: sum(parts.values()) for y, parts in rows.items()}
    mean = sum(totals.values()) / len(totals)
    print(f"rows from {args.y0:g} to {args.y1:g} um, cells from x = {args.x0:g} to {args.x1:g} um (mW)")
    print("row_y_um\ttotal\tclock\trepair\tother\tof_mean")
    for y in sorted(rows):
        parts = rows[y]
        print(f"{y:.2f}\t{totals[y]:.3f}\t{parts['clock']:.3f}\t{parts['repair']:.3f}\t{parts['other']:.3f}"
              f"\t{totals[y] / mean:.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
