#!/usr/bin/env python3
import argparse
import collections
import re
import sys

from netlist import Netlist

FLOP = re.compile(r"sg13g2_s?df")
GATE = re.compile(r"sg13g2_\w*lgcp")
REPEATER = re.compile(r"sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--min-pct", type=float, default=90.0)
args = parser.parse_args()

netlist = Netlist(args.netlist)


def tied_spare(name, pins):
    driver = netlist.driver(pins.get("CLK", ""))
    return name.startswith("spare_") and driver is not None and netlist.instances[driver[0]][0].startswith("sg13g2_tie")


# spare flops have their clock tied and hold no state (Spare cells, in the specification)
spares = {name for name, (cell, pins) in netlist.instances.items() if FLOP.match(cell) and tied_spare(name, pins)}
flops = [name for name, (cell, pins) in netlist.instances.items() if FLOP.match(cell) and name not in spares]
if not flops:
    sys.exit(f"gated flops: no flops in {args.netlist}")

ungated = collections.Counter()
gated = 0
for flop in flops:
    cell, pins = netlist.instances[flop]
    if "CLK" not in pins:
        sys.exit(f"gated flops: {flop} ({cell}) has no CLK connection")
    net = pins["CLK"]
    source = "port"
    for _ in range(64):
        driver = netlist.driver(net)
        if driver is None:
            source = "port" if netlist.net(net) in netlist.ports else "undriven"
            break
        instance, pin = driver
        driver_cell, driver_pins = netlist.instances[instance]
        if GATE.match(driver_cell) and pin == "GCLK":
            source = "gate"
            break
        if REPEATER.match(driver_cell) and "A" in driver_pins:
            net = driver_pins["A"]
            continue
        source = driver_cell
        break
    else:
        sys.exit(f"gated flops: the clock of {flop} does not end within 64 repeaters")
    if source == "gate":
        gated += 1
    else:
        ungated[(flop.split(".")[0], source)] += 1

share = 100.0 * gated / len(flops)
print(f"flops {len(flops)}, behind a clock gate {gated}, share {share:.1f}% (at least {args.min_pct:.0f}%);"
      f" {len(spares)} spare flops with a tied clock left out")
for (unit, source), count in sorted(ungated.items(), key=lambda item: -item[1]):
    print(f"  ungated {count:5d}  {unit}  clock from {source}")
if share < args.min_pct:
    print(f"FAIL gated flops: {share:.1f}% is below {args.min_pct:.0f}%")
    sys.exit(1)
print("PASS gated flops")
