#!/usr/bin/env python3
import argparse
import csv
import math
import os
import re
import struct
import subprocess
import sys
import tempfile
import zlib

parser = argparse.ArgumentParser()
parser.add_argument("--vdd", required=True)
parser.add_argument("--vss", required=True)
parser.add_argument("--def", dest="def_file", required=True, help="the layout that was analysed, for taps and macros")
parser.add_argument("--lef", action="append", default=[], help="macro LEF, for the outlines")
parser.add_argument("--supply", type=float, default=1.2)
parser.add_argument("--limit-pct", type=float, default=1.6)
parser.add_argument("--scaled-limit-pct", type=float, default=2.0)
parser.add_argument("--scale-factor", type=float, default=1.25)
parser.add_argument("--title", default="static drop at full load")
parser.add_argument("--width", type=int, default=900)
parser.add_argument("--font", default="DejaVu-Sans")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"ir picture: {message}")


def read_drops(path, ground):
    points = []
    with open(path) as table:
        rows = csv.DictReader(table)
        columns = {"Instance", "X location", "Y location", "Voltage"}
        if not rows.fieldnames or not columns <= set(name.strip() for name in rows.fieldnames):
            fail(f"{path} has no columns {sorted(columns)}")
        for row in rows:
            row = {key.strip(): value for key, value in row.items()}
            volts = float(row["Voltage"])
            drop = volts if ground else args.supply - volts
            points.append((float(row["X location"]), float(row["Y location"]), drop, row["Instance"].strip()))
    if not points:
        fail(f"{path} holds no nodes")
    return points


def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        name = block = None
        with open(path) as lef:
            for line in lef:
                fields = line.split()
                if fields[:1] == ["MACRO"] and len(fields) > 1:
                    name, block = fields[1], False
                elif fields[:2] == ["CLASS", "BLOCK"] and name:
                    block = True
                elif fields[:1] == ["SIZE"] and name and block:
                    sizes[name] = (float(fields[1]), float(fields[3]))
    return sizes


def read_layout(path, macro_sizes):
    with open(path) as layout:
        text = layout.read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M)
    if not units or not die:
        fail(f"{path} has no units or die area")
    scale = float(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    taps = {"VDD": [], "VSS": []}
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for statement in (pins.group(1).split(";") if pins else []):
        net = re.search(r"\+ NET (\S+)", statement)
        if not net or net.group(1) not in taps:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*"
                            r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", statement)
        for layer, x1, y1, x2, y2, x, y in shapes:
            taps[net.group(1)].append((layer, (int(x) + (int(x1) + int(x2)) / 2) / scale,
                                       (int(y) + (int(y1) + int(y2)) / 2) / scale))

    macros = []
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not components:
        fail(f"{path} has no components")
    pattern = re.compile(r"- (\S+) (\S+)[^;]*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)")
    for name, master, x, y, orient in pattern.findall(components.group(1)):
        if master not in macro_sizes:
            continue
        width, height = macro_sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((name.replace("\\", ""), int(x) / scale, int(y) / scale, width, height))
    return die, taps, macros


rails = [("VDD", read_drops(args.vdd, False)), ("VSS", read_drops(args.vss, True))]
macro_sizes = read_macro_sizes(args.lef)
die, taps, macros = read_layout(args.def_file, macro_sizes)
for name, _ in rails:
    if not taps[name]:
        fail(f"{args.def_file} has no block pin on {name}")
if args.lef and not macros:
    fail(f"{args.def_file} places none of the macros of {', '.join(args.lef)}")

# scale in whole millivolts above the worst drop
worst = max(drop for _, points in rails for _, _, drop, _ in points)
top_mv = max(1, math.ceil(worst * 1e3))
step_mv = next(step for step in (1, 2, 5, 10, 20, 50) if top_mv / step <= 8)
top_mv = step_mv * math.ceil(top_mv / step_mv)
x0, y0, x1, y1 = die
width = args.width
panel = max(1, round(width * (y1 - y0) / (x1 - x0)))
margin = 10
header = 24
gap = 10
bar_left = margin + width + 16
bar = 18
total_width = bar_left + bar + 60
footer = 42
total_height = 2 * (header + panel) + gap + footer


def colour(fraction):
    # blue through green and yellow to red
    stops = [(0.0, (40, 60, 160)), (0.35, (40, 170, 90)), (0.7, (240, 210, 40)), (1.0, (210, 30, 30))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def to_pixel(x, y, top):
    column = min(width - 1, max(0, int((x - x0) / (x1 - x0) * width)))
    row = min(panel - 1, max(0, int((y1 - y) / (y1 - y0) * panel)))
    return margin + column, top + row


image = [[(255, 255, 255)] * total_width for _ in range(total_height)]
summary = []
for index, (name, points) in enumerate(rails):
    top = header + index * (header + panel + gap)
    cells = {}
    for x, y, drop, _ in points:
        pixel = to_pixel(x, y, top)
        cells[pixel] = max(cells.get(pixel, 0.0), drop)
    # rows without a node between cell rows take the nearest row's colour, macros stay grey
    for row in range(top, top + panel):
        for column in range(margin, margin + width):
            drop = cells.get((column, row))
            for offset in (1, -1, 2, -2):
                if drop is None:
                    drop = cells.get((column, row + offset))
            image[row][column] = (215, 215, 215) if drop is None else colour(drop * 1e3 / top_mv)
    # on a tie, name a working cell rather than a filler
    x, y, drop, instance = max(points, key=lambda point: (round(point[2], 6), not point[3].startswith("FILLER")))
    summary.append((name, top, x, y, drop, instance, len(points)))
for row in range(header, total_height - footer):
    fraction = 1.0 - (row - header) / (total_height - footer - header - 1)
    for column in range(bar_left, bar_left + bar):
        image[row][column] = colour(fraction)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


def quoted(text):
    return "'" + text.replace("\\", "").replace("'", "") + "'"


limit_mv = args.limit_pct / 100.0 * args.supply * 1e3
draw = [f"font {quoted(args.font)}", "font-size 12", "stroke-antialias 0"]

# titles with the worst point of each rail
for name, top, x, y, drop, instance, nodes in summary:
    share = 100.0 * drop / args.supply
    verdict = "within" if share <= args.limit_pct else "over"
    label = "drop" if name == "VDD" else "rise"
    draw += ["fill black", "stroke none",
             f"text {margin},{top - 7} {quoted(f'{name} {label}: worst {drop * 1e3:.2f} mV ({share:.2f}%) at {instance} ({x:.0f}, {y:.0f}) um, {verdict} {limit_mv:.1f} mV ({args.limit_pct:g}%)')}"]
    print(f"{name}: worst {drop * 1e3:.2f} mV ({share:.2f}% of {args.supply:g} V) at {instance} ({x:.1f}, {y:.1f}) um, "
          f"{verdict} {args.limit_pct:g}%; {nodes} nodes")

# macro outlines, taps and worst points
for name, top, x, y, drop, instance, nodes in summary:
    draw += ["fill none", "stroke black", "stroke-width 1"]
    for _, left, bottom, macro_width, macro_height in macros:
        column_a, row_a = to_pixel(left, bottom + macro_height, top)
        column_b, row_b = to_pixel(left + macro_width, bottom, top)
        draw.append(f"rectangle {column_a},{row_a} {column_b},{row_b}")
    for _, tap_x, tap_y in taps[name]:
        column, row = to_pixel(tap_x, tap_y, top)
        draw += ["fill white", "stroke black",
                 f"polygon {column - 7},{row + 6} {column + 7},{row + 6} {column},{row - 7}"]
    column, row = to_pixel(x, y, top)
    draw += ["fill none", "stroke white", "stroke-width 3", f"circle {column},{row} {column + 9},{row}",
             "stroke black", "stroke-width 1", f"circle {column},{row} {column + 9},{row}"]

# colour scale in millivolts
bar_top, bar_bottom = header, total_height - footer - 1
draw += ["fill black", "stroke none", f"text {bar_left - 2},{bar_top - 7} 'mV'"]
for value in range(0, top_mv + 1, step_mv):
    row = round(bar_bottom - value / top_mv * (bar_bottom - bar_top))
    draw += ["stroke black", f"line {bar_left + bar},{row} {bar_left + bar + 4},{row}", "stroke none",
             f"text {bar_left + bar + 7},{row + 5} '{value}'"]

draw += ["fill black", "stroke none",
         f"text {margin},{total_height - 24} " + quoted(
             f"{args.title}, north up. The limit of {args.limit_pct:g}% is {args.scaled_limit_pct:g}% "
             f"at {args.scale_factor:g} times this power."),
         f"text {margin},{total_height - 7} " + quoted("Triangles: TopMetal2 taps. Boxes: macros. Circle: worst point.")]

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)
folder = os.path.dirname(os.path.abspath(args.output))
with tempfile.TemporaryDirectory(dir=folder) as scratch:
    base = os.path.join(scratch, "map.png")
    with open(base, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", total_width, total_height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        png.write(chunk(b"IEND", b""))
    result = subprocess.run(["convert", base, "-draw", "\n".join(draw), args.output], capture_output=True, text=True)
    if result.returncode or not os.path.exists(args.output):
        fail(f"labels not drawn: {result.stderr.strip() or result.returncode}")
print(f"picture {args.output}: VDD above, VSS below, colour scale 0 to {top_mv} mV, {len(macros)} macros, "
      f"{len(taps['VDD'])} and {len(taps['VSS'])} taps")
