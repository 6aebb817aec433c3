#!/usr/bin/env python3
"""Net held at a constant"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--net", required=True)
parser.add_argument("--value", choices=["0", "1"], required=True)
parser.add_argument("--pin", default="Q")
parser.add_argument("source")
parser.add_argument("target")
args = parser.parse_args()

# Hold the net
# Exactly one driver pin must match, or the compare would hold the wrong net.
text = open(args.source).read()
pattern = re.compile(r"\.%s\(\s*%s\s*\)" % (re.escape(args.pin), re.escape(args.net)))
hits = pattern.findall(text)
if len(hits) != 1:
    sys.exit("hold_net: %d driver pins .%s(%s), not one" % (len(hits), args.pin, args.net))
text = pattern.sub(".%s(%s_held)" % (args.pin, args.net), text)
declaration = re.compile(r"^(\s*wire\s+%s\s*;)" % re.escape(args.net), re.M)
if len(declaration.findall(text)) != 1:
    sys.exit("hold_net: net %s is not declared once" % args.net)
text = declaration.sub(r"\1\n wire %s_held;\n assign %s = 1'b%s;" % (args.net, args.net, args.value), text)
open(args.target, "w").write(text)
print("hold_net: %s held at %s in %s" % (args.net, args.value, args.target))
