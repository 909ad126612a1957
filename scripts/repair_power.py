#!/usr/bin/env python3
"""Power of the repair buffers of a routed pebble_trk netlist, per workload.

The repair buffers are the cells that the layout's repairs insert at the top
level (their names carry no unit). Those in the buffer trees that a group of
registers drives are counted apart: each group is a register name pattern, and
its trees are followed from the registers' outputs through repair buffers and
inverters only.

  repair_power.py --netlist pebble_trk_eco.v --instances full=full.tsv \
      --instances quarter=quarter.tsv --group operand_rows='u_window\\.sel_rows\\['
"""

import argparse
import csv
import re
import sys
from collections import defaultdict

REPAIR = re.compile(r"^(load_slew|rebuffer|hold|fanout|max_cap|remap|split|wire|max_length)\d+$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUTS = {"X", "Y", "Q", "Q_N"}


def read_netlist(path):
    text = open(path).read()
    cells, loads = {}, defaultdict(list)
    for master, name, body in INSTANCE.findall(text):
        name = name.lstrip("\\")
        pins = dict(PIN.findall(body))
        cells[name] = (master, pins)
        for pin, net in pins.items():
            if pin not in OUTPUTS and net:
                loads[net.lstrip("\\")].append(name)
    return cells, loads


def read_places(path):
    places, units = {}, None
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)")
    for line in open(path):
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = component.match(line)
        if match:
            places[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
        if line.startswith("END COMPONENTS"):
            break
    return places, units


def read_instances(path):
    power = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = (float(row["internal_w"]), float(row["total_w"]))
    return power


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instances", action="append", required=True, help="workload=instance table")
    parser.add_argument("--group", action="append", default=[], help="name=register pattern")
    parser.add_argument("--def", dest="def_file", help="the layout, to count only the buffers inside --box")
    parser.add_argument("--box", help="x0,y0,x1,y1 in um: only buffers whose origin lies inside")
    args = parser.parse_args()

    cells, loads = read_netlist(args.netlist)
    if not cells:
        print("FAIL no cells read from the netlist")
        return 1
    repair = {name for name, (master, _) in cells.items() if REPAIR.match(name)}
    if not repair:
        print("FAIL no repair buffers found in the netlist")
        return 1
    inside = repair
    if args.box:
        if not args.def_file:
            print("FAIL --box needs --def")
            return 1
        x0, y0, x1, y1 = (float(value) for value in args.box.split(","))
        places, units = read_places(args.def_file)
        inside = {name for name in repair if name in places
                  and x0 <= places[name][0] / units < x1 and y0 <= places[name][1] / units < y1}
        if not inside:
            print(f"FAIL no repair buffer lies inside {args.box}")
            return 1

    groups = {}
    for spec in args.group:
        label, pattern = spec.split("=", 1)
        regex = re.compile(pattern)
        sources = [name for name in cells if regex.search(name)]
        if not sources:
            print(f"FAIL group {label}: no register matches {pattern}")
            return 1
        members, queue, seen = set(), [], set()
        for name in sources:
            queue += [net.lstrip("\\") for pin, net in cells[name][1].items() if pin in ("Q", "Q_N") and net]
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for load in loads.get(net, []):
                if load in repair and load not in members:
                    members.add(load)
                    queue += [n.lstrip("\\") for pin, n in cells[load][1].items() if pin in ("X", "Y") and n]
        groups[label] = (len(sources), members)

    tables = []
    for spec in args.instances:
        workload, path = spec.split("=", 1)
        power = read_instances(path)
        missing = sorted(repair - set(power))
        if missing:
            print(f"FAIL {workload}: {len(missing)} repair buffers have no power row, e.g. {missing[:3]}")
            return 1
        tables.append((workload, power))

    header = ["part", "cells"] + [f"{workload} total mW" for workload, _ in tables] + \
             [f"{workload} internal mW" for workload, _ in tables]
    print("\t".join(header))

    def row(label, members):
        totals = [sum(power[name][1] for name in members) * 1e3 for _, power in tables]
        internal = [sum(power[name][0] for name in members) * 1e3 for _, power in tables]
        print("\t".join([label, str(len(members))] + [f"{value:.3f}" for value in totals + internal]))

    where = f" inside {args.box} um" if args.box else ""
    row("all repair buffers" + where, inside)
    rest = set(inside)
    for label, (count, members) in groups.items():
        row(f"{label} ({count} registers)", members & inside)
        rest -= members
    row("other repair buffers", rest)
    return 0


if __name__ == "__main__":
    sys.exit(main())
