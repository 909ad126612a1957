#!/usr/bin/env python3
"""Holds a placed DEF of pebble_trk and the flow's settings to the floorplan and scan targets."""

import argparse
import re
import sys

import numpy

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.025
ASPECT = (1.85, 2.15)
CHANNEL_MIN = 80.0
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
CHAINS = 8
RING_CHAIN = 7
NORTH_PORTS = re.compile(r"^(clk|rst_n|ring_\w+|test_mode|scan_\w+(\[\d+\])?|mbist_\w+)$")
BANK_ORIENT = {0: "N", 1: "FS", 2: "N", 3: "FS", 4: "N", 5: "FS", 6: "N", 7: "FS"}
EDGE = 4.0
SPARE_CLUSTERS = 49
SPARE_MIX = {
    "tie": "sg13g2_tielo", "nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1", "and2": "sg13g2_and2_1",
    "or2": "sg13g2_or2_1", "aoi21": "sg13g2_a21oi_1", "oai21": "sg13g2_o21ai_1", "mux2": "sg13g2_mux2_1",
    "xor2": "sg13g2_xor2_1", "inv1": "sg13g2_inv_1", "inv4": "sg13g2_inv_4", "buf2": "sg13g2_buf_2",
    "buf4": "sg13g2_buf_4", "flop": "sg13g2_sdfrbpq_1",
}
SPARE_NAME = re.compile(r"^spare_(c\d+)_(\w+)$")
# distance along the routing axes from a logic cell to the nearest spare of each kind: the
# largest, and the one within which the given share of the control units' cells lie
SPARE_REACH = 400.0
SPARE_REACH_CONTROL = 200.0
SPARE_SHARE_CONTROL = 95.0
CONTROL_UNITS = ("u_predict", "u_dedup", "u_match", "u_out", "u_table", "u_ring", "u_clkctl", "u_mbist")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")
TIE_CELL = re.compile(r"sg13g2_tie(lo|hi)$")
# the Liberty fanout limit, which the sign-off's electrical check applies to switching nets
TIE_FANOUT = 8


def read_settings(paths):
    settings = {}
    for path in paths:
        for line in open(path):
            match = re.match(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef(paths):
    sizes, outputs, inputs = {}, {}, {}
    for path in paths:
        macro = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                outputs[macro] = set()
                inputs[macro] = set()
            elif macro and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[0] == "PIN":
                pin = words[1]
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                outputs[macro].add(pin)
            elif macro and pin and words[0] == "DIRECTION" and words[1] == "INPUT":
                inputs[macro].add(pin)
    return sizes, outputs, inputs


def read_def(path):
    text = open(path).read()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "supply_pins": {}}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    units = design["units"]
    die = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = [int(value) / units for value in die.groups()]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    for entry in section.group(1).split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        location = None
        if place:
            location = (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4), place.group(1))
        design["components"][words[1].replace("\\", "")] = (words[2], location)

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    for entry in section.group(1).split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not name:
            continue
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            design["supply_pins"][name.group(1)] = [
                (layer, int(x) / units, int(y) / units)
                for layer, x, y in re.findall(r"\+ LAYER (\w+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry, re.S)]
            continue
        layer = re.search(r"\+ LAYER (\w+)", entry)
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        design["pins"][name.group(1).replace("\\", "")] = (
            layer.group(1) if layer else None,
            (int(place.group(2)) / units, int(place.group(3)) / units) if place else None)

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if section:
        for entry in re.split(r";\s*\n", section.group(1)):
            name = re.match(r"\s*-\s+(\S+)", entry)
            if not name:
                continue
            head = entry.split("+")[0]
            terms = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            design["nets"][name.group(1).replace("\\", "")] = [(inst.replace("\\", ""), pin) for inst, pin in terms]

    section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if section:
        for entry in section.group(1).split(";"):
            if "PLACEMENT" not in entry:
                continue
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if rect:
                design["blockages"].append([int(value) / units for value in rect.groups()])
    return design


def box(location, size, orient):
    x, y = location[0], location[1]
    width, height = size
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [x, y, x + width, y + height]


def check_spares(components, sizes, outputs, inputs, pin_net, nets, chained, used, check, failures):
    clusters = {}
    misnamed = []
    for name, (master, location) in components.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE_NAME.match(name)
        if not match:
            misnamed.append(name)
            continue
        clusters.setdefault(match.group(1), {})[match.group(2)] = name
    check(not misnamed, f"spare cells named spare_<cluster>_<kind> {misnamed[:4]}")
    spares = {name: components[name] for kinds in clusters.values() for name in kinds.values()}
    check(len(clusters) == SPARE_CLUSTERS, f"spare clusters: {len(clusters)}, planned {SPARE_CLUSTERS}")
    check(len(spares) == SPARE_CLUSTERS * len(SPARE_MIX),
          f"spare cells: {len(spares)}, planned {SPARE_CLUSTERS * len(SPARE_MIX)} ({len(SPARE_MIX)} a cluster)")

    wrong_mix = []
    for cluster, kinds in sorted(clusters.items()):
        masters = {kind: components[name][0] for kind, name in kinds.items()}
        if masters != SPARE_MIX:
            missing = sorted(set(SPARE_MIX) - set(masters))
            other = sorted(kind for kind in masters if SPARE_MIX.get(kind) != masters[kind])
            wrong_mix.append(f"{cluster} (missing {' '.join(missing) or 'none'}; wrong {' '.join(other) or 'none'})")
    check(not wrong_mix, "spare clusters hold the planned mix, one cell of each kind " + " ".join(wrong_mix[:4]))

    loose = [name for name, (master, location) in spares.items() if location is None or location[3] != "FIXED"]
    check(not loose, f"spare cells fixed ({len(loose)} not fixed) {sorted(loose)[:4]}")

    # A spare that a metal-only fix uses is listed in the flow's settings (SPARE_USED): it is
    # held as logic, connected, with its unused inputs still tied, and a used flop is clocked
    # and stitched into a chain.
    unknown = sorted(used - set(spares))
    check(not unknown, f"used spares listed in the flow settings are spare cells of the plan ({len(used)} listed,"
          f" {len(unknown)} unknown) {unknown[:4]}")
    unused_flop = []
    untied, driven, foreign, idle, unstitched = [], [], [], [], []
    for cluster, kinds in clusters.items():
        tie = kinds.get("tie")
        low = pin_net.get((tie, "L_LO")) if tie else None
        for kind, name in kinds.items():
            master = components[name][0]
            if name in used:
                live_in = [pin for pin in inputs.get(master, ()) if pin_net.get((name, pin)) not in (None, low)]
                live_out = [pin for pin in outputs.get(master, ()) if (name, pin) in pin_net]
                if not live_in or not live_out:
                    idle.append(name)
                if kind == "flop" and any(pin not in live_in for pin in ("CLK", "SCD", "SCE")):
                    unstitched.append(name)
                continue
            for pin in inputs.get(master, ()):
                if low is None or pin_net.get((name, pin)) != low:
                    untied.append(f"{name}/{pin}")
            if kind != "tie":
                driven += [f"{name}/{pin}" for pin in outputs.get(master, ()) if (name, pin) in pin_net]
        if low is not None:
            foreign += [f"{inst}/{pin}" for inst, pin in nets.get(low, [])
                        if inst == "PIN" or not inst.startswith(f"spare_{cluster}_")]
    check(not untied, f"every spare input on its cluster's tie-low net ({len(untied)} not) {untied[:4]}")
    check(not driven, f"spare outputs open ({len(driven)} connected) {driven[:4]}")
    if used:
        check(not idle, f"used spares connected: an input off the tie net and an output on a net"
              f" ({len(used)} used, {len(idle)} not) {sorted(idle)[:4]}")
        check(not unstitched, f"used spare flops clocked and stitched: CLK, SCD and SCE off the tie net"
              f" ({len(unstitched)} not) {sorted(unstitched)[:4]}")
    check(not foreign, f"tie-low nets of the spares hold nothing else ({len(foreign)} other pins) {foreign[:4]}")
    flops = sorted(kinds["flop"] for kinds in clusters.values() if "flop" in kinds and kinds["flop"] not in used)
    if chained is None:
        # a routed layout, whose chains are not traced: a flop is off every chain when its scan
        # input and enable are on its cluster's tie-low net and its outputs are open
        low_of = {name: pin_net.get((kinds.get("tie"), "L_LO")) for kinds in clusters.values()
                  for name in kinds.values()}
        stitched = [name for name in flops
                    if any(low_of[name] is None or pin_net.get((name, pin)) != low_of[name] for pin in ("SCD", "SCE"))
                    or any((name, pin) in pin_net for pin in outputs.get(components[name][0], ()))]
        check(bool(flops) and not stitched, f"no spare flop on a scan chain: chains not traced on a routed layout;"
              f" {len(flops)} spare flops with SCD and SCE on their tie-low net and outputs open"
              f" ({len(stitched)} not) {stitched[:4]}")
    else:
        stitched = sorted(chained & (set(spares) - used))
        check(bool(flops) and not stitched, f"no spare flop on a scan chain: {len(flops)} spare flops,"
              f" {len(chained)} chained flops traced ({len(stitched)} spares on a chain) {stitched[:4]}")

    # The spares' tie nets hold a cluster's inputs, above the fanout limit, so the timer's
    # count of overloaded constant nets includes them; the logic's tie nets are held here.
    overloaded = []
    ties = 0
    for name, (master, _) in components.items():
        if name.startswith("spare_") or not TIE_CELL.match(master):
            continue
        ties += 1
        for pin in outputs.get(master, ()):
            net = pin_net.get((name, pin))
            loads = len([term for term in nets.get(net, []) if term != (name, pin)]) if net else 0
            if loads > TIE_FANOUT:
                overloaded.append(f"{name}/{pin} ({loads})")
    check(not overloaded, f"logic tie nets within the fanout limit of {TIE_FANOUT} ({ties} logic tie cells,"
          f" {len(overloaded)} over) {overloaded[:4]}")

    logic = [(name, location, master) for name, (master, location) in components.items()
             if location and master in sizes and not master.startswith("RM_") and not PHYSICAL.match(master)
             and not name.startswith("spare_")]
    if not logic or not spares:
        failures.append("FAIL spare reach: no logic cells or no spares to measure")
        return
    centres = numpy.array([[location[0] + sizes[master][0] / 2, location[1] + sizes[master][1] / 2]
                           for name, location, master in logic])
    control = numpy.array([name.split(".")[0] in CONTROL_UNITS for name, _, _ in logic])
    largest = (-1.0, None, None)
    control_share = (-1.0, None)
    for kind, master in SPARE_MIX.items():
        places = [components[kinds[kind]][1] for kinds in clusters.values()
                  if kind in kinds and components[kinds[kind]][1] is not None]
        if not places:
            failures.append(f"FAIL spare reach: no placed spare of kind {kind}")
            continue
        reach = numpy.full(len(logic), numpy.inf)
        for x, y, _, _ in places:
            spot = (x + sizes[master][0] / 2, y + sizes[master][1] / 2)
            reach = numpy.minimum(reach, numpy.abs(centres[:, 0] - spot[0]) + numpy.abs(centres[:, 1] - spot[1]))
        index = int(numpy.argmax(reach))
        if reach[index] > largest[0]:
            largest = (float(reach[index]), kind, logic[index][0])
        if control.any():
            share = float(numpy.percentile(reach[control], SPARE_SHARE_CONTROL))
            if share > control_share[0]:
                control_share = (share, kind)
    check(0 <= largest[0] <= SPARE_REACH, f"spare reach: every logic cell within {SPARE_REACH:.0f} um of a spare of each"
          f" kind (largest {largest[0]:.1f} um, {largest[2]} to {largest[1]})")
    check(0 <= control_share[0] <= SPARE_REACH_CONTROL,
          f"spare reach: {SPARE_SHARE_CONTROL:.0f}% of the control units' cells within {SPARE_REACH_CONTROL:.0f} um of a spare"
          f" of each kind ({control_share[0]:.1f} um for {control_share[1]})")


def spares_used(settings):
    return set(settings.get("SPARE_USED", "").split())


def spare_checks(args, settings, components, sizes, outputs, inputs, pin_net, nets, chained, check, failures):
    check(settings.get("SPARE_CLUSTERS") == str(SPARE_CLUSTERS),
          f"flow settings plan {settings.get('SPARE_CLUSTERS')} spare clusters, the specification {SPARE_CLUSTERS}")
    check_spares(components, sizes, outputs, inputs, pin_net, nets, chained, spares_used(settings), check, failures)
    if args.spares_from:
        earlier = {name: value for name, value in read_def(args.spares_from)["components"].items()
                   if name.startswith("spare_")}
        later = {name: value for name, value in components.items() if name.startswith("spare_")}
        moved = sorted(name for name in earlier if name in later and
                       (earlier[name][0] != later[name][0] or earlier[name][1] != later[name][1]))
        lost = sorted(set(earlier) - set(later))
        added = sorted(set(later) - set(earlier))
        check(earlier and not moved and not lost and not added,
              f"spares as placed in {args.spares_from}: {len(earlier)} there, {len(moved)} moved or changed,"
              f" {len(lost)} removed, {len(added)} added {(moved + lost + added)[:4]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--settings", action="append", default=[])
    parser.add_argument("--outline", required=True)
    parser.add_argument("--spares-from", help="an earlier DEF of the same layout, whose spares must be where they are here")
    parser.add_argument("--spares-only", action="store_true", help="utilization and spare cells alone, for a routed layout")
    args = parser.parse_args()

    failures = []
    notes = []

    def check(condition, message):
        (notes if condition else failures).append(("pass " if condition else "FAIL ") + message)

    settings = read_settings(args.settings + [args.outline])
    sizes, outputs, inputs = read_lef(args.lef)
    design = read_def(args.def_file)
    components = design["components"]

    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = core_width / core_height
    check(ASPECT[0] <= aspect <= ASPECT[1], f"core aspect {aspect:.3f} within {ASPECT[0]} to {ASPECT[1]}")

    missing = sorted({master for master, _ in components.values() if master not in sizes})
    check(not missing, "every master has a LEF size" + (f" (missing: {' '.join(missing[:5])})" if missing else ""))
    cell_area = macro_area = spare_area = 0.0
    unplaced = 0
    for name, (master, location) in components.items():
        if master not in sizes:
            continue
        area = sizes[master][0] * sizes[master][1]
        if master.startswith("RM_"):
            macro_area += area
        elif not re.match(r"sg13g2_(fill|decap)", master):
            cell_area += area
            if name.startswith("spare_"):
                spare_area += area
        if location is None:
            unplaced += 1
    check(unplaced == 0, f"every instance placed ({unplaced} unplaced)")
    utilization = (cell_area + macro_area) / (core_width * core_height)
    check(abs(utilization - UTILIZATION) <= UTILIZATION_TOLERANCE,
          f"utilization {100 * utilization:.2f}% within {100 * UTILIZATION_TOLERANCE:.1f} points of {100 * UTILIZATION:.0f}%"
          f" (cells {cell_area / 1e6:.4f} mm2 with spares of {spare_area / 1e6:.4f} mm2, macros {macro_area / 1e6:.4f} mm2;"
          f" {100 * (cell_area - spare_area + macro_area) / (core_width * core_height):.2f}% without spares)")

    # A routed layout's scan paths pass repair buffers and inverter pairs that the chain trace
    # does not follow, so there the spare flops are held off the chains by their own pins.
    if args.spares_only:
        pin_net = {(inst, pin): net for net, terms in design["nets"].items() for inst, pin in terms}
        spare_checks(args, settings, components, sizes, outputs, inputs, pin_net, design["nets"], None, check, failures)
        return report(notes, failures)

    def macro(pattern):
        found = [name for name, (master, _) in components.items()
                 if master.startswith("RM_") and re.search(r"(^|[./])" + pattern + r"([./]|$)", name)]
        if len(found) != 1:
            failures.append(f"FAIL macro {pattern} matches {len(found)} instances")
            return None
        master, location = components[found[0]]
        if location is None:
            failures.append(f"FAIL macro {pattern} is not placed")
            return None
        return found[0], location[2], box(location, sizes[master], location[2]), location[3]

    banks = {index: macro(f"u_wbank{index}") for index in range(8)}
    templates = {index: macro(f"u_tmpl{index}") for index in range(2)}
    tables = {index: macro(f"u_ttab{index}") for index in range(2)}
    macros = [item for item in list(banks.values()) + list(templates.values()) + list(tables.values()) if item]

    for index, item in banks.items():
        if not item:
            continue
        name, orient, rect, status = item
        check(orient == BANK_ORIENT[index], f"u_wbank{index} orientation {orient}, wanted {BANK_ORIENT[index]}")
        check(abs(rect[0] - core[0]) <= EDGE, f"u_wbank{index} on the west edge")
    for index, item in templates.items():
        if item:
            check(item[1] == "N", f"u_tmpl{index} orientation {item[1]} (pins down), wanted N")
            check(abs(item[2][3] - core[3]) <= EDGE, f"u_tmpl{index} on the north edge")
    for index, item in tables.items():
        if item:
            check(item[1] == "FS", f"u_ttab{index} orientation {item[1]} (pins up), wanted FS")
            check(abs(item[2][1] - core[1]) <= EDGE, f"u_ttab{index} on the south edge")
    for item in macros:
        check(item[3] in ("FIXED", "FIRM"), f"{item[0]} fixed")

    for pair in range(4):
        upper, lower = banks.get(2 * pair), banks.get(2 * pair + 1)
        if upper and lower:
            channel = upper[2][1] - lower[2][3]
            check(channel >= CHANNEL_MIN, f"channel between u_wbank{2 * pair} and u_wbank{2 * pair + 1} is {channel:.2f} um, at least {CHANNEL_MIN:.0f}")
    for first in range(len(macros)):
        for second in range(first + 1, len(macros)):
            a, b = macros[first][2], macros[second][2]
            overlap = min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])
            if overlap:
                failures.append(f"FAIL {macros[first][0]} overlaps {macros[second][0]}")

    halo = float(settings.get("MACRO_HALO", "0"))
    check(halo > 0, f"macro halo set ({halo} um)")
    for name, orient, rect, status in macros:
        wanted = [max(rect[0] - halo, core[0]), max(rect[1] - halo, core[1]),
                  min(rect[2] + halo, core[2]), min(rect[3] + halo, core[3])]
        covered = any(b[0] <= wanted[0] + 0.01 and b[1] <= wanted[1] + 0.01 and
                      b[2] >= wanted[2] - 0.01 and b[3] >= wanted[3] - 0.01 for b in design["blockages"])
        check(covered, f"{name} has a placement keep-out of {halo} um")
    intruders = 0
    keepouts = [[r[0] - halo, r[1] - halo, r[2] + halo, r[3] + halo] for _, _, r, _ in macros]
    for name, (master, location) in components.items():
        if master.startswith("RM_") or location is None or master not in sizes:
            continue
        x, y = location[0], location[1]
        for k in keepouts:
            if k[0] < x + 0.01 < k[2] and k[1] < y + 0.01 < k[3]:
                intruders += 1
                break
    check(intruders == 0, f"no cell inside a macro keep-out ({intruders} found)")

    die = design["die"]
    def side(point):
        distances = {"west": point[0] - die[0], "east": die[2] - point[0],
                     "south": point[1] - die[1], "north": die[3] - point[1]}
        return min(distances, key=distances.get)

    wrong = {"side": [], "layer": [], "place": []}
    mouth = None
    if banks.get(4) and banks.get(5):
        mouth = (banks[5][2][3], banks[4][2][1])
    gap = None
    if templates.get(0) and templates.get(1):
        gap = (templates[0][2][2], templates[1][2][0])
    for port, (layer, point) in design["pins"].items():
        if point is None:
            wrong["place"].append(port)
            continue
        if layer not in SIGNAL_LAYERS:
            wrong["layer"].append(port)
        where = side(point)
        if port.startswith("in_"):
            if where != "west" or (mouth and not mouth[0] <= point[1] <= mouth[1]):
                wrong["side"].append(port)
        elif port.startswith("out_"):
            if where != "east":
                wrong["side"].append(port)
        elif NORTH_PORTS.match(port):
            if where != "north" or (gap and not gap[0] <= point[0] <= gap[1]):
                wrong["side"].append(port)
        else:
            wrong["side"].append(port)
    check(not wrong["place"], f"every pin placed {wrong['place'][:4]}")
    check(not wrong["side"], "pins on their edges (in_* at the u_wbank4/u_wbank5 channel mouth, out_* east, the rest north"
          f" between u_tmpl0 and u_tmpl1) {wrong['side'][:6]}")
    check(not wrong["layer"], f"pins on Metal1 to Metal5 {wrong['layer'][:4]}")
    for net in ("VDD", "VSS"):
        taps = design["supply_pins"].get(net, [])
        north = [x for layer, x, y in taps if layer == "TopMetal2" and y > die[3] / 2]
        south = [x for layer, x, y in taps if layer == "TopMetal2" and y <= die[3] / 2]
        check(len(north) == 3 and len(south) == 2 and len(taps) == 5,
              f"{net} fed at three north and two south TopMetal2 taps ({len(north)} north, {len(south)} south)")
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        check(settings.get(key) in SIGNAL_LAYERS, f"{key} = {settings.get(key)} within Metal1 to Metal5")

    drivers = {}
    loads = {}
    pin_net = {}
    for net, terms in design["nets"].items():
        for inst, pin in terms:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                continue
            master = components.get(inst, (None, None))[0]
            if master and pin in outputs.get(master, ()):
                drivers[net] = (inst, pin)
            else:
                loads.setdefault(net, []).append((inst, pin))

    def clock_root(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if ("PIN", net) in pin_net or any(i == "PIN" for i, _ in design["nets"].get(net, [])):
                ports = [p for i, p in design["nets"][net] if i == "PIN"]
                return ports[0] if ports else None
            driver = drivers.get(net)
            if not driver:
                return None
            master = components[driver[0]][0]
            if "lgcp" in master:
                net = pin_net.get((driver[0], "CLK"))
            elif re.match(r"sg13g2_(buf|inv|clkbuf|clkinv)", master):
                net = pin_net.get((driver[0], "A"))
            else:
                return None
        return None

    def behind_buffers(net):
        found, queue, visited = [], [net], set()
        while queue:
            current = queue.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in loads.get(current, []):
                if pin == "A" and re.match(r"sg13g2_buf", components[inst][0]):
                    queue.append(pin_net.get((inst, "X")))
                else:
                    found.append((inst, pin))
        return found

    # unused spare flops are tied off and never stitched (Spare cells), so a chain may not hold
    # them; a used one is a scan flop like any other
    any_scan = {name for name, (master, _) in components.items() if master.startswith("sg13g2_sdf")}
    scan_flops = {name for name in any_scan if not name.startswith("spare_") or name in spares_used(settings)}
    plain = [name for name, (master, _) in components.items()
             if re.match(r"sg13g2_df", master)]
    check(not plain, f"every flop is a scan flop ({len(plain)} plain)")
    sync_pattern = settings.get("SCAN_SYNC_PATTERN", "*sync*").replace("*", ".*")
    chained = set()
    for chain in range(CHAINS):
        net = pin_net.get(("PIN", f"scan_in[{chain}]"))
        order = []
        seen = set()
        while net is not None:
            nexts = [inst for inst, pin in behind_buffers(net) if pin == "SCD" and inst in any_scan]
            if len(nexts) != 1:
                break
            flop = nexts[0]
            if flop in seen:
                break
            seen.add(flop)
            order.append(flop)
            net = pin_net.get((flop, "Q"))
        ends = False
        if order and net is not None:
            # port buffers, and the gate that holds scan_out low while scan_en is low; the last
            # flop's output also feeds logic through repair buffers, so every branch is followed
            frontier = [net]
            for _ in range(4):
                if any(i == "PIN" and p == f"scan_out[{chain}]"
                       for end_net in frontier for i, p in design["nets"].get(end_net, [])):
                    ends = True
                    break
                frontier = [pin_net.get((i, "X")) for end_net in frontier for i, p in loads.get(end_net, [])
                            if p == "A" and re.match(r"sg13g2_(buf|and2)", components[i][0])]
                frontier = [end_net for end_net in frontier if end_net is not None]
                if not frontier:
                    break
        check(bool(order) and ends, f"scan chain {chain}: scan_in[{chain}] to scan_out[{chain}] through {len(order)} flops")
        if not order:
            continue
        chained.update(order)
        roots = {clock_root(flop) for flop in order}
        wanted = "ring_clk" if chain == RING_CHAIN else "clk"
        check(roots == {wanted}, f"scan chain {chain} holds only {wanted} flops (clock roots {sorted(map(str, roots))})")
        check(not re.fullmatch(sync_pattern, order[-1]), f"scan chain {chain} does not end on a synchronizer flop ({order[-1]})")
    check(scan_flops <= chained and scan_flops, f"every scan flop is on a chain ({len(scan_flops - chained)} left off)")

    enable = [inst for net, terms in design["nets"].items() for inst, pin in terms
              if pin == "SCE" and (not inst.startswith("spare_") or inst in spares_used(settings))]
    check(len(enable) >= len(scan_flops), f"scan enable reaches every scan flop ({len(enable)} SCE pins connected)")

    spare_checks(args, settings, components, sizes, outputs, inputs, pin_net, design["nets"], chained, check, failures)

    return report(notes, failures)


def report(notes, failures):
    for line in notes + failures:
        print(line)
    print(f"check_floorplan: {len(failures)} failed, {len(notes)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
