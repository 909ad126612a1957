#!/usr/bin/env python3
import argparse
import re
import sys

CORNERS = ("slow", "typical", "fast")
CORNER_FIGURES = ("insertion_min", "insertion_max", "skew_registers", "skew_port_registers")
TREE_FIGURES = ("buffers", "stages_min", "stages_max")
PER_CORNER = re.compile(r"insertion|skew|arrival")

parser = argparse.ArgumentParser()
parser.add_argument("figures", nargs="+", help="figures of one corner session each")
parser.add_argument("--targets", required=True)
parser.add_argument("-o", "--output", help="write the report here as well")
args = parser.parse_args()

faults = []


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


# figures of each corner session
figures = {}
clocks = []
for path in args.figures:
    corner = None
    ended = False
    with open(path) as stream:
        for count, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if ended:
                faults.append(f"{path}:{count}: text after the end line")
            elif fields[0] == "corner" and len(fields) == 2 and corner is None:
                corner = fields[1]
                if corner not in CORNERS:
                    faults.append(f"{path}: unknown corner {corner}")
                if corner in figures:
                    faults.append(f"{path}: corner {corner} is given twice")
                figures[corner] = {}
            elif fields == ["end"]:
                ended = True
            elif len(fields) == 3 and corner is not None:
                clock, figure, value = fields
                if number(value) is None:
                    faults.append(f"{path}:{count}: {clock} {figure} is not a number: {value}")
                    continue
                figures[corner][(clock, figure)] = number(value)
                if clock not in clocks:
                    clocks.append(clock)
            else:
                faults.append(f"{path}:{count}: unparsed line: {line.rstrip()}")
    if corner is None:
        faults.append(f"{path}: no corner line")
    elif not ended:
        faults.append(f"{path}: no end line, so the session stopped early")
for corner in CORNERS:
    if corner not in figures:
        faults.append(f"no figures of the {corner} corner")
if not clocks:
    faults.append("no clock in the figures")

# The structure is the same layout in every session, so it must read the same.
names = []
for corner in figures:
    for key in figures[corner]:
        if key not in names:
            names.append(key)
for key in names:
    if PER_CORNER.search(key[1]):
        continue
    values = {corner: figures[corner].get(key) for corner in figures}
    if len(set(values.values())) > 1:
        faults.append(f"{key[0]} {key[1]} differs between the corner sessions: {values}")

# targets: CLOCK FIGURE [CORNER] [<= | >=] VALUE
tolerance = None
targets = {}
with open(args.targets) as stream:
    for count, line in enumerate(stream, 1):
        fields = line.split("#", 1)[0].split()
        if not fields:
            continue
        if fields[0] == "tolerance" and len(fields) == 2 and re.fullmatch(r"\d+(\.\d+)?%", fields[1]):
            tolerance = float(fields[1][:-1]) / 100
            continue
        bound = "~"
        if len(fields) >= 3 and fields[-2] in ("<=", ">="):
            bound = fields.pop(-2)
        if len(fields) == 3:
            key = (fields[0], fields[1], None)
        elif len(fields) == 4 and fields[2] in CORNERS and PER_CORNER.search(fields[1]):
            key = (fields[0], fields[1], fields[2])
        else:
            faults.append(f"{args.targets}:{count}: unparsed line: {line.rstrip()}")
            continue
        value = number(fields[-1])
        if value is None:
            faults.append(f"{args.targets}:{count}: target for {' '.join(item for item in key if item)} not set: {fields[-1]}")
        targets[key] = (bound, value)
if tolerance is None:
    faults.append(f"{args.targets}: no tolerance line")
    tolerance = 0.0

required = []
for clock in clocks:
    required += [(clock, figure, None) for figure in TREE_FIGURES]
    required += [(clock, figure, corner) for figure in CORNER_FIGURES for corner in CORNERS]
for key in required:
    if key not in targets:
        faults.append(f"no target for {' '.join(item for item in key if item)}")


def judge(value, bound, target):
    low = target * (1 - tolerance)
    high = target * (1 + tolerance)
    if bound == "<=":
        return value <= high
    if bound == ">=":
        return value >= low
    return low <= value <= high


def show(value):
    if value is None:
        return "-"
    return f"{value:.0f}" if value == int(value) else f"{value:.3f}"


# one table per clock
lines = []
judged = set()
misses = 0
met = 0
for clock in clocks:
    rows = [("figure",) + CORNERS + ("target", "result")]
    for name in [key[1] for key in names if key[0] == clock]:
        values = [figures.get(corner, {}).get((clock, name)) for corner in CORNERS]
        if PER_CORNER.search(name):
            keys = [(clock, name, corner) for corner in CORNERS]
        else:
            keys = [(clock, name, None)]
        verdicts = []
        wanted = []
        for key, value in zip(keys, values):
            if key not in targets:
                continue
            bound, target = targets[key]
            judged.add(key)
            wanted.append(("" if bound == "~" else bound) + (show(target) if target is not None else "?"))
            if target is None:
                verdicts.append("unset")
            elif value is None:
                faults.append(f"{clock} {name} has a target but no figure")
                verdicts.append("missing")
            elif judge(value, bound, target):
                met += 1
                verdicts.append("met")
            else:
                misses += 1
                where = f" at {key[2]}" if key[2] else ""
                faults.append(f"MISS {clock} {name}{where}: {show(value)} against {wanted[-1]} within {tolerance:.0%}")
                verdicts.append("MISS")
        rows.append((name,) + tuple(show(value) for value in values) + (" ".join(wanted) or "-", " ".join(verdicts) or "-"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines.append(f"clock {clock}")
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append("")
for key in targets:
    if key not in judged:
        faults.append(f"target for {' '.join(item for item in key if item)}, which no session reports")

lines.append(f"targets met {met}, missed {misses}, tolerance {tolerance:.0%}")
lines += faults
lines.append("CLOCK TREE " + ("FAIL" if faults else "PASS"))
report = "\n".join(lines) + "\n"
sys.stdout.write(report)
if args.output:
    with open(args.output, "w") as stream:
        stream.write(report)
sys.exit(1 if faults else 0)
