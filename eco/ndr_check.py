#!/usr/bin/env python3
"""Rerouted clock nets against their non-default rule"""
import argparse
import collections
import re
import sys

Rect = collections.namedtuple("Rect", "layer x0 y0 x1 y1 taper kind")
BIN = 10000


def fail(text):
    print("ndr_check: FAIL, %s" % text)
    sys.exit(1)


# Read the technology LEF
def read_lef(path, scale):
    widths = {}
    vias = {}
    layer = None
    via = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "WIDTH" and layer and via is None and len(words) >= 2 and layer not in widths:
                widths[layer] = round(float(words[1].rstrip(";")) * scale)
            elif words[0].upper() == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
                layer = None
            elif via and words[0] == "LAYER":
                layer = words[1]
            elif via and words[0] == "RECT":
                x0, y0, x1, y1 = (round(float(value) * scale) for value in words[1:5])
                vias[via].append((layer, x0, y0, x1, y1))
            elif via and words[0] == "END" and words[1:2] == [via]:
                via = None
                layer = None
    if not widths or not vias:
        fail("no layer widths or vias read from %s" % path)
    return widths, vias


# Read generated DEF vias
def generated_via(text):
    fields = dict(re.findall(r"\+ (CUTSIZE|LAYERS|CUTSPACING|ENCLOSURE|ROWCOL) ([^+;]+)", text))
    if "LAYERS" not in fields:
        return None
    bottom, cut, top = fields["LAYERS"].split()
    cut_x, cut_y = map(int, fields["CUTSIZE"].split())
    space_x, space_y = map(int, fields["CUTSPACING"].split())
    rows, columns = map(int, fields.get("ROWCOL", "1 1").split())
    enclosure = list(map(int, fields["ENCLOSURE"].split()))
    half_x = (columns * cut_x + (columns - 1) * space_x) // 2
    half_y = (rows * cut_y + (rows - 1) * space_y) // 2
    return [(bottom, -half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1]),
            (top, -half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3])]


# Read a DEF
def read_def(path):
    design = {"rules": {}, "vias": {}, "nets": {}, "special": {}}
    section = None
    entry = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            head = text.split(" ", 1)[0]
            if section is None:
                if head in ("NONDEFAULTRULES", "VIAS", "NETS", "SPECIALNETS"):
                    section = head
                elif head == "UNITS":
                    design["scale"] = int(text.split()[3])
                continue
            if head == "END" and text.split()[1:2] == [section]:
                section = None
                continue
            if text.startswith("- "):
                entry = [text]
            else:
                entry.append(text)
            if not (text.endswith(";") or (section == "NONDEFAULTRULES" and text == ";")):
                continue
            joined = " ".join(entry)
            name = joined.split()[1]
            if section == "NONDEFAULTRULES":
                rule = {}
                for layer, width, spacing in re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", joined):
                    rule[layer] = (int(width), int(spacing))
                design["rules"][name] = rule
            elif section == "VIAS":
                shapes = generated_via(joined)
                if shapes:
                    design["vias"][name] = shapes
            elif section == "NETS":
                design["nets"][name] = joined
            else:
                design["special"][name] = joined
            entry = []
    if "scale" not in design or not design["nets"]:
        fail("no UNITS or NETS read from %s" % path)
    return design


# Turn routing into rectangles
def net_rects(text, widths, rule, vias, special=False):
    rects = []
    for path in re.split(r"\+ (?:ROUTED|FIXED|COVER)\b|\bNEW\b", text)[1:]:
        tokens = re.findall(r"\(|\)|[^\s()]+", path.split(";")[0])
        if special:
            tokens = [token for token in tokens if token not in ("+", "SHAPE") and not token.isupper() or
                      token in ("(", ")", "*")]
        layer = tokens[0]
        index = 1
        taper = False
        width = widths.get(layer, 0)
        if special and index < len(tokens) and tokens[index].isdigit():
            width = int(tokens[index])
            index += 1
        if index < len(tokens) and tokens[index] == "TAPER":
            taper = True
            index += 1
        elif not special and rule and layer in rule:
            width = rule[layer][0]
        points = []
        x = y = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                if values[0] != "*":
                    x = int(values[0])
                if values[1] != "*":
                    y = int(values[1])
                extension = int(values[2]) if len(values) > 2 else width // 2
                points.append((x, y, extension))
                index = close + 1
            elif token == "RECT":
                dx0, dy0, dx1, dy1 = map(int, tokens[index + 2:index + 6])
                rects.append(Rect(layer, x + dx0, y + dy0, x + dx1, y + dy1, True, "patch"))
                index += 7
            elif token in vias:
                for via_layer, vx0, vy0, vx1, vy1 in vias[token]:
                    rects.append(Rect(via_layer, x + vx0, y + vy0, x + vx1, y + vy1, taper, "via"))
                index += 1
            else:
                raise ValueError("cannot read '%s' in %s" % (token, text[:60]))
        half = width // 2
        for (xa, ya, ea), (xb, yb, eb) in zip(points, points[1:]):
            if ya == yb:
                rects.append(Rect(layer, min(xa, xb) - (ea if xa <= xb else eb), ya - half,
                                  max(xa, xb) + (eb if xa <= xb else ea), ya + half, taper, "wire"))
            else:
                rects.append(Rect(layer, xa - half, min(ya, yb) - (ea if ya <= yb else eb),
                                  xa + half, max(ya, yb) + (eb if ya <= yb else ea), taper, "wire"))
    return rects


def gap(a, b):
    dx = max(a.x0 - b.x1, b.x0 - a.x1, 0)
    dy = max(a.y0 - b.y1, b.y0 - a.y1, 0)
    return (dx * dx + dy * dy) ** 0.5


def bins(rect, margin):
    for bx in range((rect.x0 - margin) // BIN, (rect.x1 + margin) // BIN + 1):
        for by in range((rect.y0 - margin) // BIN, (rect.y1 + margin) // BIN + 1):
            yield rect.layer, bx, by


parser = argparse.ArgumentParser()
parser.add_argument("start", help="DEF before the ECO")
parser.add_argument("end", help="DEF after the ECO")
parser.add_argument("--lef", required=True, help="technology LEF")
args = parser.parse_args()

# Find the rerouted clock nets
print("ndr_check: reading %s and %s" % (args.start, args.end))
start = read_def(args.start)
end = read_def(args.end)
if not end["rules"]:
    fail("no NONDEFAULTRULES in %s" % args.end)
clocks = [name for name, text in end["nets"].items() if "+ USE CLOCK" in text]
if not clocks:
    fail("no clock nets in %s" % args.end)
changed = sorted(name for name, text in end["nets"].items() if start["nets"].get(name) != text)
rerouted = [name for name in changed if name in clocks]
print("ndr_check: %d clock nets, %d rerouted: %s" % (len(clocks), len(rerouted), " ".join(rerouted) or "none"))
widths, vias = read_lef(args.lef, end["scale"])
vias.update(end["vias"])

# Check held rule nets
held = {}
for name in clocks:
    match = re.search(r"\+ NONDEFAULTRULE (\S+)", end["nets"][name])
    if match and name not in changed:
        held[name] = end["rules"][match.group(1)]
beside = collections.defaultdict(list)
for name, rule in held.items():
    for rect in net_rects(end["nets"][name], widths, rule, vias):
        if rect.layer in rule and not rect.taper:
            for key in bins(rect, 0):
                beside[key].append((name, rect))
close = 0
compared = 0
for name in changed:
    if name in clocks:
        continue
    for rect in net_rects(end["nets"][name], widths, None, vias):
        pairs = set()
        for key in bins(rect, 4000):
            for clock, shape in beside.get(key, ()):
                pairs.add((clock, shape))
        for clock, shape in pairs:
            compared += 1
            spacing = held[clock][shape.layer][1]
            distance = gap(rect, shape)
            if distance < spacing:
                close += 1
                print("ndr_check: %s %s at (%d %d) is %.0f from held %s, rule %d" % (
                    name, rect.layer, rect.x0, rect.y0, distance, clock, spacing))
print("ndr_check: %d changed nets beside %d held rule nets: %d shape pairs compared, %d under the rule's spacing" % (
    len(changed) - len(rerouted), len(held), compared, close))
if not rerouted:
    if close:
        fail("%d new wires under the spacing of a held clock net's rule" % close)
    print("ndr_check: PASS, checked 0 nets: no clock net was rerouted")
    sys.exit(0)

# Measure each rerouted net
rule_of = {}
for name in rerouted:
    match = re.search(r"\+ NONDEFAULTRULE (\S+)", end["nets"][name])
    if match:
        if match.group(1) not in end["rules"]:
            fail("%s names rule %s, which the DEF lacks" % (name, match.group(1)))
        rule_of[name] = end["rules"][match.group(1)]
    else:
        print("ndr_check: %s has no non-default rule, held to the LEF only" % name)
if not rule_of:
    print("ndr_check: PASS, checked 0 nets: no rerouted clock net has a non-default rule")
    sys.exit(0)
reach = max(spacing for rule in rule_of.values() for _, spacing in rule.values())
targets = {name: [rect for rect in net_rects(end["nets"][name], widths, rule, vias) if rect.layer in rule]
           for name, rule in rule_of.items()}
wanted = set()
for rects in targets.values():
    for rect in rects:
        wanted.update(bins(rect, reach))
index = collections.defaultdict(list)
for group, special in ((end["nets"], False), (end["special"], True)):
    for name, text in group.items():
        if name in targets:
            continue
        rule = None
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", text)
        if match and not special:
            rule = end["rules"].get(match.group(1))
        for rect in net_rects(text, widths, rule, vias, special):
            for key in bins(rect, 0):
                if key in wanted:
                    index[key].append((name, rect))

faults = 0
for name, rects in sorted(targets.items()):
    rule = rule_of[name]
    narrow = wide = 0
    for rect in rects:
        width = min(rect.x1 - rect.x0, rect.y1 - rect.y0)
        if rect.kind == "wire" and not rect.taper and width < rule[rect.layer][0]:
            narrow += 1
            print("ndr_check: %s %s wire %d wide at (%d %d), rule %d" % (name, rect.layer, width, rect.x0, rect.y0,
                                                                         rule[rect.layer][0]))
    seen = set()
    for rect in rects:
        if rect.taper:
            continue
        spacing = rule[rect.layer][1]
        for key in bins(rect, spacing):
            for other, shape in index.get(key, ()):
                distance = gap(rect, shape)
                if distance < spacing and (other, shape) not in seen:
                    seen.add((other, shape))
                    wide += 1
                    print("ndr_check: %s %s at (%d %d) is %.0f from %s, rule %d" % (
                        name, rect.layer, rect.x0, rect.y0, distance, other, spacing))
    print("ndr_check: %s: %d shapes, %d under the rule's width, %d under its spacing" % (name, len(rects), narrow, wide))
    faults += narrow + wide
faults += close
if faults:
    fail("%d shapes of %d rerouted clock nets off their non-default rule" % (faults, len(targets)))
print("ndr_check: PASS, checked %d nets against their non-default rule" % len(targets))
