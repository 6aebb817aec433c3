#!/usr/bin/env python3
"""Bad input for the clock rule check"""
import argparse
import re
import sys

SEGMENT = re.compile(r"^(\s*(?:NEW|\+ ROUTED) )(\S+) \( (\d+) (\d+) \) \( (\d+) \* \)(.*)$")

parser = argparse.ArgumentParser()
parser.add_argument("start", help="routed DEF")
parser.add_argument("end", help="DEF with one wire moved")
parser.add_argument("--net", required=True)
parser.add_argument("--layer", required=True)
parser.add_argument("--pitch", type=int, required=True, help="track pitch of the layer in DEF units")
args = parser.parse_args()

# Read the layer's segments
with open(args.start) as stream:
    lines = stream.readlines()
inside = False
name = None
target = None
others = []
for number, line in enumerate(lines):
    if line.startswith("NETS "):
        inside = True
    elif line.startswith("END NETS"):
        break
    if not inside:
        continue
    text = line.strip()
    if text.startswith("- "):
        name = text.split()[1]
    match = SEGMENT.match(line.rstrip("\n"))
    if match and match.group(2) == args.layer:
        x0, y, x1 = int(match.group(3)), int(match.group(4)), int(match.group(5))
        if name == args.net and target is None:
            target = (number, match, min(x0, x1), max(x0, x1), y)
        elif name != args.net:
            others.append((min(x0, x1), max(x0, x1), y, name))
if target is None:
    sys.exit("ndr_fault: %s has no plain %s segment" % (args.net, args.layer))

# Move wire beside neighbour
number, match, x0, x1, y = target
beside = [(abs(oy - y), oy, other) for ox0, ox1, oy, other in others if ox0 < x1 and ox1 > x0 and oy != y]
if not beside:
    sys.exit("ndr_fault: no %s wire runs beside %s" % (args.layer, args.net))
_, neighbour_y, neighbour = min(beside)
moved = neighbour_y + args.pitch if y > neighbour_y else neighbour_y - args.pitch
lines[number] = "%s%s ( %s %d ) ( %s * )%s\n" % (match.group(1), args.layer, match.group(3), moved,
                                               match.group(5), match.group(6))
with open(args.end, "w") as stream:
    stream.writelines(lines)
print("ndr_fault: %s %s wire from y %d to %d, one track from %s" % (args.net, args.layer, y, moved, neighbour))
