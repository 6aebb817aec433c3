#!/usr/bin/env python3
"""Copy a SPEF with one net's capacitance scaled"""
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    source, target, net, factor = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])
    index = None
    scaled = 0
    inside = False
    section = None
    with open(source) as stream, open(target, "w") as out:
        for line in stream:
            fields = line.split()
            if index is None and len(fields) == 2 and fields[0].startswith("*") and fields[1] == net:
                index = fields[0]
            if line.startswith("*D_NET"):
                inside = fields[1] in (index, net)
                if inside:
                    fields[2] = f"{float(fields[2]) * factor:.6g}"
                    line = " ".join(fields) + "\n"
                    scaled += 1
            elif inside and line.startswith("*END"):
                inside = False
            elif inside and line.startswith("*"):
                section = fields[0]
            elif inside and section == "*CAP" and len(fields) in (3, 4):
                fields[-1] = f"{float(fields[-1]) * factor:.6g}"
                line = " ".join(fields) + "\n"
            out.write(line)
    if scaled != 1:
        sys.exit(f"spef_scale_net: {net} found {scaled} times in {source}")
    print(f"spef_scale_net: {net} ({index}) scaled by {factor:g} into {target}")


if __name__ == "__main__":
    main()
