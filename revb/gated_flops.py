#!/usr/bin/env python3
"""Gated flip-flops by unit"""
import argparse
import collections
import re
import sys

CELL = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


# Read the gates and the flip-flops' clocks
def read_netlist(path):
    gates = {}
    clocks = collections.Counter()
    flops = 0
    for cell, name, pins in CELL.findall(open(path).read()):
        pins = {pin: net.strip() for pin, net in PIN.findall(pins)}
        name = name.lstrip("\\")
        if cell.startswith("sg13g2_slgcp"):
            gates[name] = pins["GCLK"]
        elif "CLK" in pins and "Q" in pins:
            clocks[pins["CLK"]] += 1
            flops += 1
    return gates, clocks, flops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="revision B's synthesized core")
    parser.add_argument("release", help="release 1.2's synthesized core")
    args = parser.parse_args()

    gates, clocks, flops = read_netlist(args.netlist)
    old_gates, _, old_flops = read_netlist(args.release)
    if not gates or not old_gates:
        sys.exit("gated_flops: no clock gate found")
    if flops != old_flops:
        print("gated_flops: note: %d flip-flops against release 1.2's %d" % (flops, old_flops))

    # Count the new gates and their flip-flops by unit
    units = collections.defaultdict(lambda: [0, 0])
    for name, net in sorted(gates.items()):
        if name in old_gates:
            continue
        unit = name.split("/")[0]
        units[unit][0] += 1
        units[unit][1] += clocks[net]
        if clocks[net] == 0:
            sys.exit("gated_flops: %s clocks no flip-flop" % name)
    if not units:
        sys.exit("gated_flops: no clock gate beyond release 1.2's")
    print("%-10s %6s %11s" % ("unit", "gates", "flip-flops"))
    for unit in sorted(units):
        print("%-10s %6d %11d" % (unit, *units[unit]))
    print("%-10s %6d %11d" % ("total", sum(u[0] for u in units.values()), sum(u[1] for u in units.values())))
    print("gated_flops: %d gates in all, %d in release 1.2; %d flip-flops" % (len(gates), len(old_gates), flops))


main()
