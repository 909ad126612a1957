#!/usr/bin/env python3
import argparse
import re
import statistics
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+)")
TERM = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    dbu = None
    places = {}
    masters = {}
    pins = {}
    nets = {}
    section = None
    name = None
    with open(path) as stream:
        for line in stream:
            if dbu is None and (match := UNITS.match(line)):
                dbu = int(match.group(1))
            if line.startswith(("COMPONENTS", "NETS", "PINS", "SPECIALNETS")):
                section = line.split()[0]
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "COMPONENTS" and (match := COMPONENT.match(line)):
                places[match.group(1)] = (int(match.group(3)), int(match.group(4)))
                masters[match.group(1)] = match.group(2)
            elif section == "NETS":
                if line.lstrip().startswith("- "):
                    name = line.split()[1]
                    nets[name] = []
                if name is not None:
                    for inst, pin in TERM.findall(line.split("+")[0] if "+" in line else line):
                        nets[name].append((inst, pin))
                        pins[(inst, pin)] = name
                if line.rstrip().endswith(";"):
                    name = None
    if dbu is None:
        sys.exit(f"FAIL scan hops: no UNITS line in {path}")
    return dbu, places, masters, pins, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--mean-limit", type=float, required=True, help="um between neighbours on a chain")
    args = parser.parse_args()
    dbu, places, masters, pins, nets = read_def(args.def_file)

    def next_flop(net):
        # the scan load behind any buffers and inverters, which the repairs share with logic
        frontier = [net]
        found = []
        for _ in range(16):
            following = []
            for each in frontier:
                for inst, pin in nets.get(each, []):
                    if pin == "SCD":
                        found.append(inst)
                    elif pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate\w*)_", masters.get(inst, "")):
                        output = pins.get((inst, "X")) or pins.get((inst, "Y"))
                        if output is not None:
                            following.append(output)
            frontier = following
        return found[0] if len(found) == 1 else None

    failures = 0
    total = 0.0
    for chain in range(args.chains):
        flop = next_flop(f"scan_in[{chain}]")
        hops = []
        seen = set()
        while flop is not None and flop not in seen:
            seen.add(flop)
            following = next_flop(pins.get((flop, "Q")))
            if following is not None:
                (x0, y0), (x1, y1) = places[flop], places[following]
                hops.append((abs(x1 - x0) + abs(y1 - y0)) / dbu)
            flop = following
        if len(seen) < 2:
            print(f"FAIL scan chain {chain}: no chain found from scan_in[{chain}]")
            failures += 1
            continue
        mean = statistics.mean(hops)
        total += sum(hops)
        verdict = "pass" if mean <= args.mean_limit else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} scan chain {chain}: {len(seen)} flops, {sum(hops) / 1000:.1f} mm, hop mean "
              f"{mean:.1f} um, median {statistics.median(hops):.1f} um, longest {max(hops):.0f} um "
              f"(mean at most {args.mean_limit:g})")
    print(f"scan hops: {total / 1000:.1f} mm over {args.chains} chains, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
