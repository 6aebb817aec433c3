#!/usr/bin/env python3
"""Nets whose routing differs between two DEF files"""
import argparse
import re
import sys


def read_nets(path):
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if line.startswith("NETS "):
                inside = True
                continue
            if inside and line.startswith("END NETS"):
                return nets
            if not inside:
                continue
            if text.startswith("- "):
                name = text.split()[1].replace("\\", "")
                lines = [text]
            else:
                lines.append(text)
            if text.endswith(";") and name is not None:
                nets[name] = "\n".join(lines)
                name = None
    raise SystemExit("net_changes: %s has no END NETS" % path)


parser = argparse.ArgumentParser()
parser.add_argument("start")
parser.add_argument("end")
parser.add_argument("--touched")
parser.add_argument("--max-other", type=int)
args = parser.parse_args()
try:
    start = read_nets(args.start)
    end = read_nets(args.end)
except OSError as error:
    print("net_changes: %s" % error)
    sys.exit(2)
if not start or not end:
    print("net_changes: no NETS section read")
    sys.exit(2)
touched = set()
if args.touched:
    with open(args.touched) as stream:
        for line in stream:
            match = re.search(r"eco: (\d+) nets touched: (.*)$", line) or re.search(r"^(\d+) nets touched: (.*)$", line)
            if match:
                touched = set(name.strip("{}") for name in re.findall(r"\{[^}]*\}|\S+", match.group(2)))
    if not touched:
        print("net_changes: no touched-net list in %s" % args.touched)
        sys.exit(2)
changed = sorted(name for name in end if name in start and start[name] != end[name])
new = sorted(name for name in end if name not in start)
gone = sorted(name for name in start if name not in end)
other = [name for name in changed if name not in touched]
print("net_changes: %d nets in %s, %d in %s" % (len(start), args.start, len(end), args.end))
print("net_changes: %d changed, %d new, %d gone" % (len(changed), len(new), len(gone)))
if args.touched:
    print("net_changes: %d of the changed are touched, %d other: %s" % (len(changed) - len(other), len(other), " ".join(other)))
else:
    print("net_changes: changed: %s" % " ".join(changed))
print("net_changes: new: %s" % " ".join(new))
if gone:
    print("net_changes: gone: %s" % " ".join(gone))
if args.max_other is not None and (len(other) > args.max_other or gone):
    print("net_changes: FAIL, %d other nets changed (at most %d), %d gone" % (len(other), args.max_other, len(gone)))
    sys.exit(1)
