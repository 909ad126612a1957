#!/usr/bin/env python3
import argparse
import collections
import csv
import re
import sys

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
WORKLOADS = ("full", "quarter", "idle")

parser = argparse.ArgumentParser()
parser.add_argument("--full", required=True)
parser.add_argument("--quarter", required=True)
parser.add_argument("--idle", required=True)
parser.add_argument("--instances", action="append", default=[], metavar="WORKLOAD=TSV",
                    help="per-instance power of a workload, for the unit table")
parser.add_argument("--quarter-max", type=float, default=40.0)
parser.add_argument("--idle-max", type=float, default=15.0)
# release targets beside the specification's limits: a share of full load, and mW of
# standard cells for each workload; none unless given
parser.add_argument("--quarter-target", type=float, default=None, metavar="PERCENT")
parser.add_argument("--cells-max-mw", action="append", default=[], metavar="WORKLOAD=MW")
# open items: a target listed there by its key still fails, and is reported as open
parser.add_argument("--pending", help="the project's list of open items")
parser.add_argument("--min-annotated", type=float, default=95.0)
parser.add_argument("--clock-mhz", type=float, default=137.0)
args = parser.parse_args()


def read_power(path):
    groups = {}
    annotated = unannotated = None
    parasitics = None
    window = None
    corner = "not stated"
    with open(path) as log:
        for line in log:
            fields = line.split()
            if fields and fields[0] in GROUPS and len(fields) >= 5:
                groups[fields[0]] = [float(value) for value in fields[1:5]]
            elif fields[:1] == ["vcd"] and len(fields) == 2:
                annotated = int(fields[1])
            elif fields[:1] == ["unannotated"] and len(fields) == 2:
                unannotated = int(fields[1])
            elif line.startswith("parasitics:"):
                parasitics = line.split(":", 1)[1].strip()
            elif line.startswith("corner:"):
                corner = line.split(":", 1)[1].strip()
            elif "clock clk vcd period" in line:
                sys.exit(f"power: the dump in {path} does not match the core clock ({line.strip()})")
            elif line.startswith("ACTIVITY window"):
                window = tuple(float(value) for value in re.findall(r"=(\d+(?:\.\d+)?)", line))

    missing = [group for group in GROUPS if group not in groups]
    if missing or annotated is None or unannotated is None or parasitics is None or not window or len(window) != 2:
        sys.exit(f"power: {path} lacks {missing or ''} {'' if annotated is not None else 'annotation '}"
                 f"{'' if parasitics else 'parasitics '}{'' if window else 'window'}")
    share = 100.0 * annotated / max(1, annotated + unannotated)
    if share < args.min_annotated:
        sys.exit(f"power: only {share:.1f}% of pins have activity in {path}")
    clock = groups["Clock"][3]
    cells = sum(groups[group][3] for group in ("Sequential", "Combinational", "Clock", "Pad"))
    return {"clock": clock, "other": cells - clock, "cells": cells, "macro": groups["Macro"][3],
            "total": groups["Total"][3], "annotated": share, "parasitics": parasitics, "window": window,
            "corner": corner}


def unit_of(instance):
    # the unit by instance-name prefix, as the synthesis unit counts group them, with the
    # numbered macro wrappers folded into one row each
    instance = instance.replace("\\", "")
    if not re.search(r"[./]", instance):
        return "(top)"
    unit = re.sub(r"\[\d+\]", "", re.split(r"[./]", instance)[0])
    return re.sub(r"^(u_(?:wbank|tmpl|ttab))\d+$", r"\1*", unit)


def read_instances(path, run):
    units = collections.defaultdict(lambda: {"clock_tree": 0.0, "cell": 0.0, "macro": 0.0})
    totals = {"clock_tree": 0.0, "cell": 0.0, "macro": 0.0, "passive": 0.0}
    with open(path) as table:
        rows = csv.DictReader(table, delimiter="\t")
        if rows.fieldnames is None or not {"instance", "group", "total_w"} <= set(rows.fieldnames):
            sys.exit(f"power: {path} has no instance, group and total columns")
        for row in rows:
            if row["group"] not in totals:
                sys.exit(f"power: {path} gives {row['instance']} the unknown group {row['group']}")
            watts = float(row["total_w"])
            # A cell without outputs drives no net, and an antenna diode's input draws some
            # picowatts at most. More means a driving cell was given the group, which would
            # also hide it from the clock's sum.
            if row["group"] == "passive" and (float(row["switching_w"]) or float(row["internal_w"]) > 1e-9):
                sys.exit(f"power: {path} gives {row['instance']} ({row['cell']}) the group passive, "
                         f"but it draws internal or switching power")
            # cells without outputs (decoupling cells) count with the other cells
            group = "cell" if row["group"] == "passive" else row["group"]
            units[unit_of(row["instance"])][group] += watts
            totals[row["group"]] += watts
    # The table must account for the report's own groups. The report counts cells without a
    # signal pin in its Clock group; they are moved from there to the other cells.
    clock_tree = run["clock"] - totals["passive"]
    for group, table, report in (("clock_tree", totals["clock_tree"], clock_tree),
                                 ("cell", totals["cell"], run["other"]),
                                 ("macro", totals["macro"], run["macro"])):
        if abs(table - report) > max(0.005 * abs(report), 1e-6):
            sys.exit(f"power: {path} sums {group} to {table * 1e3:.3f} mW, "
                     f"the report to {report * 1e3:.3f} mW")
    run["clock"] = clock_tree
    run["other"] += totals["passive"]
    run["passive"] = totals["passive"]
    return units


runs = {name: read_power(getattr(args, name)) for name in WORKLOADS}
full = runs["full"]["cells"]
if full <= 0:
    sys.exit("power: full load draws no standard-cell power")

unit_runs = {}
for item in args.instances:
    name, _, path = item.partition("=")
    if name not in runs or not path:
        sys.exit(f"power: --instances takes WORKLOAD=TSV with a workload of {', '.join(WORKLOADS)}, not {item}")
    unit_runs[name] = read_instances(path, runs[name])

corners = sorted({run["corner"] for run in runs.values()})
parasitics = sorted({run["parasitics"] for run in runs.values()})
print(f"corner: {', '.join(corners)}; parasitics: {', '.join(parasitics)}")
print(f"{'workload':9} {'window (ns)':>19} {'cycles':>7} {'clock tree':>11} {'other cells':>12} {'macros':>8} "
      f"{'total mW':>9} {'cells of full':>14} {'activity':>9}")
for name, run in runs.items():
    start, end = run["window"]
    cycles = round((end - start) * args.clock_mhz / 1e3)
    print(f"{name:9} {start:9.0f}-{end:<9.0f} {cycles:7d} {run['clock'] * 1e3:11.3f} {run['other'] * 1e3:12.3f} "
          f"{run['macro'] * 1e3:8.3f} {run['total'] * 1e3:9.3f} {100.0 * run['cells'] / full:13.1f}% "
          f"{run['annotated']:8.1f}%")

for name, run in runs.items():
    if "passive" in run:
        print(f"{name}: {run['passive'] * 1e3:.3f} mW in cells without outputs (decoupling cells), "
              "counted with the other cells")
    else:
        print(f"{name}: no instance table; the clock tree includes cells without outputs")
if unit_runs:
    # the split for the first workload given, totals for the others
    names = list(unit_runs)
    first = names[0]
    units = sorted({unit for table in unit_runs.values() for unit in table},
                   key=lambda unit: -sum(unit_runs[first].get(unit, {}).values()))
    empty = {"clock_tree": 0.0, "cell": 0.0, "macro": 0.0}
    print()
    print(f"{'unit (mW)':12} {first + ' clock tree':>18} {'other cells':>12} {'macros':>8} {'total':>8}"
          + "".join(f" {name:>9}" for name in names[1:]))
    for unit in units:
        parts = unit_runs[first].get(unit, empty)
        print(f"{unit:12} {parts['clock_tree'] * 1e3:18.3f} {parts['cell'] * 1e3:12.3f} {parts['macro'] * 1e3:8.3f} "
              f"{sum(parts.values()) * 1e3:8.3f}"
              + "".join(f" {sum(unit_runs[name].get(unit, empty).values()) * 1e3:9.3f}" for name in names[1:]))
    print()

listed = set()
if args.pending:
    with open(args.pending) as rows:
        for row in rows:
            fields = row.split()
            if fields and not fields[0].startswith("#"):
                listed.add(fields[0])


def target_verdict(key, met):
    global failed, opened
    if met:
        return "PASS"
    if key in listed:
        opened += 1
        return "FAIL (open, listed)"
    failed = True
    return "FAIL"


failed = False
opened = 0
for name, limit in (("quarter", args.quarter_max), ("idle", args.idle_max)):
    share = 100.0 * runs[name]["cells"] / full
    verdict = "PASS" if share <= limit else "FAIL"
    failed |= verdict == "FAIL"
    print(f"{verdict} power {name}: {share:.1f}% of full-load standard-cell power (at most {limit:g}%)")
if args.quarter_target is not None:
    share = 100.0 * runs["quarter"]["cells"] / full
    verdict = target_verdict("check-power:target-quarter-share", share <= args.quarter_target)
    print(f"{verdict} target quarter share: {share:.2f}% of full-load standard-cell power "
          f"(at most {args.quarter_target:g}%)")
for item in args.cells_max_mw:
    name, _, value = item.partition("=")
    if name not in runs or not value:
        sys.exit(f"power: --cells-max-mw takes WORKLOAD=MW with a workload of {', '.join(WORKLOADS)}, not {item}")
    limit = float(value)
    cells = runs[name]["cells"] * 1e3
    verdict = target_verdict(f"check-power:target-{name}-cells", cells <= limit)
    print(f"{verdict} target {name} cells: {cells:.3f} mW of standard cells (at most {limit:g} mW)")
if opened and not failed:
    print(f"OPEN power: {opened} release target(s) missed and listed in {args.pending}")
sys.exit(1 if failed else 0)
