#!/usr/bin/env python3
"""Draws the placed cells of a DEF coloured by unit, the macros and, optionally, the
global router's congestion markers, as a PNG for reading a floorplan."""

import argparse
import re
import sys

import klayout.db as kdb
import klayout.lay as klay

UNITS = [
    ("lanes", r"^u_corr\.g_lane", "#e6194b"),
    ("u_corr", r"^u_corr\.", "#f58231"),
    ("u_window", r"^u_window\.", "#4363d8"),
    ("u_ingest", r"^u_ingest\.", "#42d4f4"),
    ("u_match", r"^u_match\.", "#3cb44b"),
    ("u_dedup", r"^u_dedup\.", "#bfef45"),
    ("u_out", r"^u_out\.", "#ffe119"),
    ("u_predict", r"^u_predict\.", "#911eb4"),
    ("u_table", r"^u_table\.", "#f032e6"),
    ("banks and tables", r"^u_(wbank|tmpl|ttab)\d\.", "#9a6324"),
    ("control, ring, MBIST", r"^u_(clkctl|ring|mbist)\.", "#469990"),
    ("clock tree", r"^(clkbuf|clkload|cts)", "#ffffff"),
    ("other", r".", "#808080"),
]
SKIP = re.compile(r"^(sg13g2_(fill|decap|tap|antenna)|FILL|TAP|PHY)")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            found = re.match(r"MACRO (\S+)", line)
            if found:
                name = found.group(1)
            found = re.match(r"\s*SIZE ([\d.]+) BY ([\d.]+)", line)
            if found and name:
                sizes[name] = (float(found.group(1)), float(found.group(2)))
    return sizes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--congestion", help="congestion report of the global router")
    parser.add_argument("--routes", action="store_true", help="draw the routed signal wires, dimmed")
    parser.add_argument("--mark", help="pattern of cell and net names to mark, with their wires")
    parser.add_argument("--title", default="")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("placement")
    layers = {name: layout.layer(index + 1, 0) for index, (name, _, _) in enumerate(UNITS)}
    macro_layer = layout.layer(100, 0)
    outline_layer = layout.layer(101, 0)
    hot_layer = layout.layer(102, 0)
    label_layer = layout.layer(103, 0)
    route_layer = layout.layer(104, 0)
    mark_layer = layout.layer(105, 0)
    mark_route_layer = layout.layer(106, 0)
    mark = re.compile(args.mark) if args.mark else None
    marked = 0
    net_marked = False
    patterns = [(name, re.compile(pattern)) for name, pattern, _ in UNITS]

    dbu = 1000
    counts = {name: 0 for name, _, _ in UNITS}
    in_components = False
    in_nets = False
    for line in open(args.def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            top.shapes(outline_layer).insert(kdb.Box(*numbers[:4]).enlarged(0, 0))
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
            if not args.routes:
                break
        elif line.startswith("NETS"):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            found = re.match(r"\s*- (\S+)", line)
            if found:
                net_marked = bool(mark and mark.search(found.group(1).replace("\\", "")))
            points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: -?\d+)? \)", line)
            previous = None
            for x, y in points:
                if previous is not None:
                    x = previous[0] if x == "*" else int(x)
                    y = previous[1] if y == "*" else int(y)
                    box = kdb.Box(min(previous[0], x), min(previous[1], y), max(previous[0], x), max(previous[1], y))
                    if net_marked:
                        top.shapes(mark_route_layer).insert(box.enlarged(1500, 1500))
                    else:
                        top.shapes(route_layer).insert(box.enlarged(100, 100))
                    previous = (x, y)
                elif x != "*" and y != "*":
                    previous = (int(x), int(y))
        elif in_components:
            found = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not found or found.group(2) not in sizes or SKIP.match(found.group(2)):
                continue
            name = found.group(1).replace("\\", "")
            x, y = int(found.group(3)), int(found.group(4))
            width, height = sizes[found.group(2)]
            if found.group(5) in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = kdb.Box(x, y, x + round(width * dbu), y + round(height * dbu))
            if found.group(2).startswith("RM_"):
                top.shapes(macro_layer).insert(box)
                top.shapes(label_layer).insert(kdb.Text(name.split(".")[0], box.center().x, box.center().y))
                continue
            if mark and mark.search(name):
                top.shapes(mark_layer).insert(box.enlarged(12000, 12000))
                marked += 1
            for unit, pattern in patterns:
                if pattern.search(name):
                    top.shapes(layers[unit]).insert(box.enlarged(200, 200))
                    counts[unit] += 1
                    break

    hot = 0
    if args.congestion:
        for line in open(args.congestion):
            found = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if found:
                x0, y0, x1, y1 = (round(float(value) * dbu) for value in found.groups())
                top.shapes(hot_layer).insert(kdb.Box(x0, y0, x1, y1))
                hot += 1

    view = klay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("default-text-size", "40")
    view.set_config("text-font", "1")
    index = view.show_layout(layout, False)
    view.max_hier()

    def add(layer, colour, dither, frame=None, transparent=False, width=1):
        node = klay.LayerPropertiesNode()
        node.source = f"{layout.get_info(layer).layer}/0@1"
        node.fill_color = int(colour[1:], 16)
        node.frame_color = int((frame or colour)[1:], 16)
        node.dither_pattern = dither
        node.width = width
        node.transparent = transparent
        view.insert_layer(view.end_layers(), node)

    add(route_layer, "#303030", 0)
    for name, _, colour in UNITS:
        add(layers[name], colour, 0)
    add(macro_layer, "#404040", 0, frame="#d0d0d0", width=2)
    add(outline_layer, "#000000", 1, frame="#d0d0d0", width=2)
    add(hot_layer, "#ffffff", 1, frame="#ffffff", width=1)
    add(mark_route_layer, "#00ffff", 0)
    add(mark_layer, "#000000", 1, frame="#00ffff", width=3)
    add(label_layer, "#ffffff", 0)
    view.zoom_fit()
    height = round(args.width * top.bbox().height() / max(top.bbox().width(), 1))
    view.save_image(args.output, args.width, height)

    legend = ", ".join(f"{name} {counts[name]}" for name, _, _ in UNITS if counts[name])
    print(f"{args.output}: {legend}; congestion markers {hot}" + (f"; marked cells {marked}" if mark else ""))
    if mark and not marked:
        sys.exit(f"unit_picture: no cell matches {args.mark}")


if __name__ == "__main__":
    sys.exit(main())
