#!/usr/bin/env python3
"""Power by unit"""
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
FLOP = re.compile(r"^sg13g2_s?dfr")
CLOCK_BUFFER = re.compile(r"^(clkbuf|clkload|sram_clock|sram_branch)")


# Read the cells and their pins
def read_netlist(path):
    cells = {}
    drivers = {}
    for cell, name, pins in CELL.findall(open(path).read()):
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in PIN.findall(pins)}
        cells[name] = (cell, pins)
        for pin in ("X", "Y", "GCLK", "Q"):
            if pin in pins:
                drivers[pins[pin]] = name
    return cells, drivers


# Walk up a clock pin to its gate
def clock_gate(net, cells, drivers):
    seen = 0
    while net in drivers and seen < 64:
        cell, pins = cells[drivers[net]]
        if cell.startswith("sg13g2_slgcp"):
            return drivers[net]
        if not re.match(r"sg13g2_(buf|inv)_", cell):
            return None
        net = pins["A"]
        seen += 1
    return None


# Name a cell's unit
def unit_of(name):
    if CLOCK_BUFFER.match(name):
        return "clock tree"
    if name.startswith("u_"):
        return name.split("/")[0]
    if name.startswith("spare_"):
        return "spares"
    if name.startswith("FILLER") or name.startswith("TAP"):
        return None
    return "repair and ports"


def measure(table, netlist):
    cells, drivers = read_netlist(netlist)
    if not cells:
        sys.exit("power_units: FAIL no cell read from %s" % netlist)
    power = collections.defaultdict(float)
    flop_power = collections.defaultdict(float)
    flops = collections.Counter()
    gated = collections.Counter()
    tree = collections.defaultdict(float)
    total = 0.0
    rows = 0
    with open(table) as f:
        header = f.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or header[-1] != "total_w":
            sys.exit("power_units: FAIL %s is not a per-instance power table" % table)
        for line in f:
            name, cell, *_, total_w = line.rstrip("\n").split("\t")
            watts = float(total_w)
            total += watts
            rows += 1
            unit = unit_of(name)
            if unit is None:
                continue
            power[unit] += watts
            if name not in cells:
                if watts > 0:
                    sys.exit("power_units: FAIL %s draws power but is not in %s" % (name, netlist))
                continue
            pins = cells[name][1]
            if unit == "clock tree":
                tree["below a gate" if clock_gate(pins["A"], cells, drivers) else "free"] += watts
            elif FLOP.match(cell) and "Q" in pins:
                flops[unit] += 1
                flop_power[unit] += watts
                if clock_gate(pins["CLK"], cells, drivers):
                    gated[unit] += 1
    print("power_units: %s, %d instances, %.3f mW" % (table, rows, total * 1e3), flush=True)
    return dict(power=power, flop_power=flop_power, flops=flops, gated=gated, tree=tree, total=total)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs=2, metavar=("TABLE", "NETLIST"), required=True)
    parser.add_argument("--after", nargs=2, metavar=("TABLE", "NETLIST"), required=True)
    args = parser.parse_args()
    before = measure(*args.before)
    after = measure(*args.after)

    # Tabulate the units
    units = sorted(set(before["power"]) | set(after["power"]),
                   key=lambda unit: (unit in ("clock tree", "spares", "repair and ports"), unit))
    print("%-17s %9s %9s %9s %13s %13s %11s %11s" % ("", "mW", "mW", "", "flops, mW", "flops, mW",
                                                       "gated", "gated"))
    print("%-17s %9s %9s %9s %13s %13s %11s %11s" % ("unit", "before", "after", "change", "before",
                                                       "after", "before", "after"))
    for unit in units:
        share = []
        for run in (before, after):
            count = run["flops"][unit]
            share.append("%5d %4.0f%%" % (run["gated"][unit], 100.0 * run["gated"][unit] / count) if count else "-")
        print("%-17s %9.3f %9.3f %+9.3f %6d %6.3f %6d %6.3f %11s %11s" % (
            unit, before["power"][unit] * 1e3, after["power"][unit] * 1e3,
            (after["power"][unit] - before["power"][unit]) * 1e3,
            before["flops"][unit], before["flop_power"][unit] * 1e3,
            after["flops"][unit], after["flop_power"][unit] * 1e3, *share))
    print("%-17s %9.3f %9.3f %+9.3f %6d %6.3f %6d %6.3f" % (
        "total", before["total"] * 1e3, after["total"] * 1e3, (after["total"] - before["total"]) * 1e3,
        sum(before["flops"].values()), sum(before["flop_power"].values()) * 1e3,
        sum(after["flops"].values()), sum(after["flop_power"].values()) * 1e3))
    for part in ("free", "below a gate"):
        print("clock tree %-12s %9.3f %9.3f" % (part, before["tree"][part] * 1e3, after["tree"][part] * 1e3))


main()
