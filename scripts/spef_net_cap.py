#!/usr/bin/env python3
"""Total net capacitance of SPEF files"""
import re
import sys

UNITS = {"PF": 1.0, "FF": 1e-3, "NF": 1e3}


# Sum every net total
# Each coupling counts on both nets, as the timer grounds it.
def total(path):
    unit = None
    raw = 0.0
    nets = 0
    with open(path) as stream:
        for line in stream:
            if line.startswith("*C_UNIT"):
                scale, name = line.split()[1:3]
                unit = float(scale) * UNITS[name.upper()]
            elif line.startswith("*D_NET"):
                raw += float(line.split()[2])
                nets += 1
    if unit is None or nets == 0:
        sys.exit(f"spef_net_cap: {path} has no C_UNIT or no nets")
    return nets, raw, unit


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: spef_net_cap.py FILE.spef ...")
    for path in sys.argv[1:]:
        nets, raw, unit = total(path)
        print(f"spef_net_cap: {path}: {nets} nets, {raw:.4f} in C_UNIT {unit:g} pF, {raw * unit:.4f} pF")


if __name__ == "__main__":
    main()
