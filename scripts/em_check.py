#!/usr/bin/env python3
# Supply current density check

import argparse
import csv
import fnmatch
import glob
import json
import math
import os
import re
import sys
from collections import defaultdict

TILE = 20.0
TOLERANCE = 0.01
STUB = 2.0
REACH = 5.0
ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"em_check: ERROR {message}", flush=True)
    sys.exit(1)


def progress(message):
    print(f"em_check: {message}", flush=True)


# Read the technology LEF
def read_lef_layers(path):
    layers = {}
    order = []
    name = None
    with open(path) as lef:
        for line in lef:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2 and name is None:
                name = words[1]
                layers[name] = {"type": None, "limit": None, "width": None}
                order.append(name)
            elif name is not None and words[0] == "END" and len(words) == 2 and words[1] == name:
                name = None
            elif name is not None and words[0] == "TYPE":
                layers[name]["type"] = words[1]
            elif name is not None and words[0] == "WIDTH":
                layers[name]["width"] = float(words[1])
            elif name is not None and words[0] == "DCCURRENTDENSITY":
                if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                    fail(f"{path}: unparsed current density of {name}: {line.strip()}")
                layers[name]["limit"] = float(words[2])
    if not any(layer["limit"] for layer in layers.values()):
        fail(f"{path} gives no DCCURRENTDENSITY")
    return layers, order


def read_lef_vias_and_sizes(paths, layers):
    vias = {}
    sizes = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        for match in re.finditer(r"^\s*VIA\s+(\S+)[^\n]*\n(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            body = match.group(2)
            cuts = 0
            cut_layer = None
            current = None
            for line in body.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    current = words[1]
                elif words[:1] == ["RECT"] and current in layers and layers[current]["type"] == "CUT":
                    cuts += 1
                    cut_layer = current
            if cut_layer:
                vias[match.group(1)] = (cut_layer, cuts)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2), re.M)
            if not size:
                continue
            pins = defaultdict(list)
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", match.group(2), re.M | re.S):
                layer = None
                for line in pin.group(2).splitlines():
                    words = line.replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and layer is not None:
                        pins[pin.group(1)].append((layer,) + tuple(float(word) for word in words[1:5]))
            sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)), pins)
    return vias, sizes


# Read the supply wiring
def def_sections(path):
    sections = {}
    name = None
    lines = []
    with open(path) as layout:
        for line in layout:
            stripped = line.strip()
            if name is None:
                words = stripped.split()
                if words and words[0] in ("VIAS", "SPECIALNETS", "COMPONENTS", "PINS"):
                    name = words[0]
                    lines = []
                elif words[:2] == ["UNITS", "DISTANCE"]:
                    sections["UNITS"] = float(words[3])
            elif stripped.startswith("END " + name):
                sections[name] = " ".join(lines)
                name = None
            else:
                lines.append(stripped)
    if "UNITS" not in sections or "SPECIALNETS" not in sections:
        fail(f"{path} has no UNITS or SPECIALNETS")
    return sections


def read_def_vias(text, layers, unit):
    vias = {}
    for statement in text.split(";"):
        words = statement.split()
        if not words or words[0] != "-":
            continue
        name = words[1]
        cut_layer = None
        cuts = 0
        if "LAYERS" in words:
            cut_layer = words[words.index("LAYERS") + 2]
            rows, columns = 1, 1
            if "ROWCOL" in words:
                at = words.index("ROWCOL")
                rows, columns = int(words[at + 1]), int(words[at + 2])
            cuts = rows * columns
        else:
            for at, word in enumerate(words):
                if word in ("RECT", "POLYGON") and words[at + 1] in layers and layers[words[at + 1]]["type"] == "CUT":
                    cut_layer = words[at + 1]
                    cuts += 1
        if cut_layer is None:
            fail(f"unparsed via {name} in the layout")
        vias[name] = (cut_layer, cuts)
    return vias


def read_special_nets(text, unit, nets):
    wires = defaultdict(list)
    placed_vias = defaultdict(list)
    for statement in text.split(" ;"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-" or words[1] not in nets:
            continue
        net = words[1]
        at = 2
        layer = None
        width = 0.0
        shape = "OTHER"
        last = None
        while at < len(words):
            word = words[at]
            if word in ("ROUTED", "NEW", "FIXED", "COVER", "SHIELD"):
                if word == "SHIELD":
                    at += 1
                layer = words[at + 1]
                width = float(words[at + 2]) / unit
                shape = "OTHER"
                last = None
                at += 3
            elif word == "+" and at + 1 < len(words) and words[at + 1] == "SHAPE":
                shape = words[at + 2]
                at += 3
            elif word == "+" and at + 1 < len(words) and words[at + 1] in ("STYLE", "MASK"):
                at += 3
            elif word == "+" and at + 1 < len(words) and words[at + 1] == "RECT":
                rect_layer = words[at + 2]
                x1, y1 = float(words[at + 4]), float(words[at + 5])
                x2, y2 = float(words[at + 8]), float(words[at + 9])
                wires[(net, rect_layer)].append((min(x1, x2) / unit, min(y1, y2) / unit,
                                                 max(x1, x2) / unit, max(y1, y2) / unit, shape))
                at += 11
            elif word == "(" and layer is not None:
                x = words[at + 1]
                y = words[at + 2]
                closing = words.index(")", at)
                x = last[0] if x == "*" else float(x) / unit
                y = last[1] if y == "*" else float(y) / unit
                if last is not None:
                    half = width / 2
                    wires[(net, layer)].append((min(last[0], x) - half, min(last[1], y) - half,
                                                max(last[0], x) + half, max(last[1], y) + half, shape))
                last = (x, y)
                at = closing + 1
            elif layer is not None and last is not None and word not in ("+", ")"):
                placed_vias[net].append((last[0], last[1], word, shape))
                at += 1
            else:
                at += 1
    return wires, placed_vias


def read_pins(text, unit, nets, wires):
    for statement in text.split(" ;"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if "NET" not in words:
            continue
        net = words[words.index("NET") + 1]
        if net not in nets:
            continue
        shapes = []
        origin = None
        at = 0
        while at < len(words):
            if words[at] == "LAYER":
                layer = words[at + 1]
                numbers = [float(word) for word in words[at + 2:at + 10] if word not in ("(", ")")]
                shapes.append((layer, numbers[:4]))
                at += 10
            elif words[at] in ("FIXED", "PLACED", "COVER"):
                origin = (float(words[at + 2]), float(words[at + 3]), words[at + 5])
                at += 6
            else:
                at += 1
            if origin is not None and shapes:
                x, y, orient = origin
                turn = ORIENTATIONS[orient]
                for layer, (x1, y1, x2, y2) in shapes:
                    (x1, y1), (x2, y2) = turn(x1, y1), turn(x2, y2)
                    wires[(net, layer)].append(((x + min(x1, x2)) / unit, (y + min(y1, y2)) / unit,
                                                (x + max(x1, x2)) / unit, (y + max(y1, y2)) / unit, "PIN"))
                shapes = []
                origin = None


def read_pad_boxes(text, unit, pattern, sizes):
    boxes = []
    for statement in text.split(" ;"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 3 or words[0] != "-" or not fnmatch.fnmatch(words[2], pattern):
            continue
        if words[2] not in sizes:
            fail(f"no size for pad cell {words[2]}: give its LEF with --cell-lef")
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                x, y = float(words[at + 2]) / unit, float(words[at + 3]) / unit
                orient = words[at + 5]
                width, height = sizes[words[2]][:2]
                if orient in ("E", "W", "FE", "FW"):
                    width, height = height, width
                boxes.append((x, y, x + width, y + height, words[1]))
    return boxes


# Add the pad ring pins
# Widen each pad's rail stub to the whole cell, because the kit's I/O cells draw
# the rails as stubs at the edges.
PLACE = {
    "N": lambda x, y, w, h: (x, y), "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y), "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x), "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x), "FE": lambda x, y, w, h: (h - y, w - x),
}


def add_cell_pins(special, components, unit, nets, sizes, pattern, blocks, wires):
    placed = {}
    for statement in components.split(" ;"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 3 or words[0] != "-" or words[2] not in sizes:
            continue
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                placed[words[1]] = (words[2], float(words[at + 2]) / unit, float(words[at + 3]) / unit, words[at + 5])
    added = 0
    for statement in special.split(" ;"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-" or words[1] not in nets:
            continue
        net = words[1]
        header = words[2:words.index("+")] if "+" in words else words[2:]
        for at in range(len(header) - 3):
            if header[at] != "(" or header[at + 3] != ")":
                continue
            instance, pin = header[at + 1], header[at + 2]
            names = [name for name, entry in placed.items() if pin in sizes[entry[0]][2]] if instance == "*" else [instance]
            for name in names:
                if name not in placed or pin not in sizes[placed[name][0]][2]:
                    continue
                master, x, y, orient = placed[name]
                width, height, pins = sizes[master]
                kind = "BLOCK" if master in blocks else "PADPIN" if fnmatch.fnmatch(master, pattern) else "PADRING"
                for layer, x1, y1, x2, y2 in pins[pin]:
                    if kind == "BLOCK":
                        pass
                    elif x2 - x1 < STUB and (x1 <= TOLERANCE or x2 >= width - TOLERANCE):
                        x1, x2 = 0.0, width
                    if y2 - y1 < STUB and (y1 <= TOLERANCE or y2 >= height - TOLERANCE):
                        y1, y2 = 0.0, height
                    (ax, ay), (bx, by) = PLACE[orient](x1, y1, width, height), PLACE[orient](x2, y2, width, height)
                    wires[(net, layer)].append((x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by), kind))
                    added += 1
    return added


def note_unmatched(entry, milliamps, x, y):
    entry[0] += 1
    if milliamps >= entry[1]:
        entry[1:] = [milliamps, x, y]


# Index rectangles by tile
def index(rectangles):
    tiles = defaultdict(list)
    for rectangle in rectangles:
        for column in range(int(math.floor(rectangle[0] / TILE)), int(math.floor(rectangle[2] / TILE)) + 1):
            for row in range(int(math.floor(rectangle[1] / TILE)), int(math.floor(rectangle[3] / TILE)) + 1):
                tiles[(column, row)].append(rectangle)
    return tiles


def inside(rectangle, x, y):
    return (rectangle[0] - TOLERANCE <= x <= rectangle[2] + TOLERANCE
            and rectangle[1] - TOLERANCE <= y <= rectangle[3] + TOLERANCE)


def covering(tiles, x0, y0, x1, y1):
    found = []
    for rectangle in tiles.get((int(math.floor(x0 / TILE)), int(math.floor(y0 / TILE))), []):
        if inside(rectangle, x0, y0) and inside(rectangle, x1, y1):
            found.append(rectangle)
    return found


# Cover a segment by rectangles
# The narrowest rectangle on the segment's line sets its width.
def covering_chain(tiles, x0, y0, x1, y1):
    along_x = abs(x1 - x0) >= abs(y1 - y0)
    low, high = (min(x0, x1), max(x0, x1)) if along_x else (min(y0, y1), max(y0, y1))
    line = y0 if along_x else x0
    spans = {}
    for step in range(int(math.floor(low / TILE)), int(math.floor(high / TILE)) + 1):
        key = (step, int(math.floor(line / TILE))) if along_x else (int(math.floor(line / TILE)), step)
        for rectangle in tiles.get(key, []):
            across = (rectangle[1], rectangle[3]) if along_x else (rectangle[0], rectangle[2])
            span = (rectangle[0], rectangle[2]) if along_x else (rectangle[1], rectangle[3])
            if across[0] - TOLERANCE <= line <= across[1] + TOLERANCE and span[1] >= low and span[0] <= high:
                spans[rectangle] = span
    reach = low
    for rectangle, span in sorted(spans.items(), key=lambda item: item[1][0]):
        if span[0] > reach + TOLERANCE:
            break
        reach = max(reach, span[1])
    if reach + TOLERANCE < high:
        return None
    narrowest = min(spans, key=lambda box: (box[3] - box[1]) if along_x else (box[2] - box[0]))
    return narrowest


def main():
    parser = argparse.ArgumentParser(description="Current density of supply nets against the LEF's limits")
    parser.add_argument("signoff_out", help="a sign-off output folder with ir/NET.current.csv and layout/final.def")
    parser.add_argument("--lef", required=True, help="technology LEF with DCCURRENTDENSITY")
    parser.add_argument("--cell-lef", action="append", default=[], help="LEF of pad cells and their vias")
    parser.add_argument("--block-lef", action="append", default=[], help="LEF of hardened blocks placed in the level")
    parser.add_argument("--pads", default="sg13g2_IOPad*", help="pad cell names whose area counts as pad pins")
    parser.add_argument("--report", required=True, help="table to write")
    parser.add_argument("--level", required=True, help="level name for the table")
    arguments = parser.parse_args()

    # Read the inputs
    layout_path = os.path.join(arguments.signoff_out, "layout", "final.def")
    currents = sorted(glob.glob(os.path.join(arguments.signoff_out, "ir", "*.current.csv")))
    for path in [arguments.lef, layout_path] + arguments.cell_lef + arguments.block_lef:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if not currents:
        fail(f"no ir/*.current.csv under {arguments.signoff_out}")
    nets = [os.path.basename(path)[:-len(".current.csv")] for path in currents]
    progress(f"{arguments.level}: nets {' '.join(nets)} from {arguments.signoff_out}")

    layers, order = read_lef_layers(arguments.lef)
    lef_vias, sizes = read_lef_vias_and_sizes([arguments.lef] + arguments.cell_lef, layers)
    block_vias, block_sizes = read_lef_vias_and_sizes(arguments.block_lef, layers)
    lef_vias.update(block_vias)
    sizes.update(block_sizes)
    sections = def_sections(layout_path)
    unit = sections["UNITS"]
    vias = dict(lef_vias)
    vias.update(read_def_vias(sections.get("VIAS", ""), layers, unit))
    wires, placed_vias = read_special_nets(sections["SPECIALNETS"], unit, set(nets))
    read_pins(sections.get("PINS", ""), unit, set(nets), wires)
    cell_pins = add_cell_pins(sections["SPECIALNETS"], sections.get("COMPONENTS", ""), unit, set(nets), sizes,
                              arguments.pads, set(block_sizes), wires)
    pad_boxes = read_pad_boxes(sections.get("COMPONENTS", ""), unit, arguments.pads, sizes)
    pad_tiles = index(pad_boxes)
    progress(f"{sum(len(value) for value in wires.values())} supply wires, "
             f"{sum(len(value) for value in placed_vias.values())} supply vias, {cell_pins} pin shapes of "
             f"pad ring cells, {len(pad_boxes)} pads")

    # Find the cut layer
    def cut_between(lower, upper):
        first, second = sorted((order.index(lower), order.index(upper)))
        cuts = [name for name in order[first + 1:second] if layers[name]["type"] == "CUT"]
        if len(cuts) != 1:
            fail(f"no single cut layer between {lower} and {upper}")
        return cuts[0]

    # Judge every segment
    worst = {}
    counts = defaultdict(int)
    unmatched = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for net, path in zip(nets, currents):
        tiles = {key[1]: index(value) for key, value in wires.items() if key[0] == net}
        via_at = defaultdict(list)
        for x, y, name, shape in placed_vias[net]:
            if name not in vias:
                fail(f"via {name} of {net} is defined nowhere")
            via_at[(int(math.floor(x / TILE)), int(math.floor(y / TILE)))].append((x, y, vias[name], shape))
        if not tiles:
            fail(f"{layout_path} has no wires of {net}")
        with open(path) as table:
            rows = csv.reader(table)
            header = next(rows, None)
            if header is None or len(header) != 7 or header[6].strip() != "Current":
                fail(f"{path}: unparsed header {header}")
            for row in rows:
                try:
                    layer0, x0, y0, layer1, x1, y1 = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5])
                    milliamps = abs(float(row[6])) * 1000.0
                except (ValueError, IndexError):
                    fail(f"{path}: unparsed line {row}")
                for layer in (layer0, layer1):
                    if layer not in layers:
                        fail(f"{path}: unknown layer {layer}")
                pad = any(inside(box, x0, y0) for box in pad_tiles.get((int(math.floor(x0 / TILE)), int(math.floor(y0 / TILE))), []))
                if layer0 == layer1:
                    candidates = covering(tiles.get(layer0, {}), x0, y0, x1, y1)
                    if not candidates:
                        chained = covering_chain(tiles.get(layer0, {}), x0, y0, x1, y1)
                        candidates = [chained] if chained else []
                    if not candidates:
                        note_unmatched(unmatched[(net, layer0)], milliamps, x0, y0)
                        continue
                    along_x = abs(x1 - x0) >= abs(y1 - y0)
                    best = max(candidates, key=lambda box: (box[4] != "DRCFILL", (box[3] - box[1]) if along_x else (box[2] - box[0])))
                    width = (best[3] - best[1]) if along_x else (best[2] - best[0])
                    use = milliamps / width / layers[layer0]["limit"]
                    kind = "PADPIN" if pad else best[4]
                    key = (net, kind, layer0)
                    counts[key] += 1
                    if key not in worst or use > worst[key][0]:
                        worst[key] = (use, milliamps / width, layers[layer0]["limit"], "mA/um", x0, y0)
                else:
                    cut = cut_between(layer0, layer1)
                    found = []
                    for column in range(int(math.floor((min(x0, x1) - REACH) / TILE)), int(math.floor((max(x0, x1) + REACH) / TILE)) + 1):
                        for row in range(int(math.floor((min(y0, y1) - REACH) / TILE)), int(math.floor((max(y0, y1) + REACH) / TILE)) + 1):
                            for x, y, definition, shape in via_at.get((column, row), []):
                                if (definition[0] == cut and min(x0, x1) - REACH <= x <= max(x0, x1) + REACH
                                        and min(y0, y1) - REACH <= y <= max(y0, y1) + REACH):
                                    found.append((abs(x - (x0 + x1) / 2) + abs(y - (y0 + y1) / 2), definition, shape))
                    found = [(definition, shape) for distance, definition, shape in sorted(found, key=lambda entry: entry[0])[:1]]
                    if not found:
                        note_unmatched(unmatched[(net, cut)], milliamps, x0, y0)
                        continue
                    (cut_layer, cuts), shape = found[0]
                    use = milliamps / cuts / layers[cut]["limit"]
                    kind = "PADPIN" if pad else shape
                    key = (net, kind, cut)
                    counts[key] += 1
                    if key not in worst or use > worst[key][0]:
                        worst[key] = (use, milliamps / cuts, layers[cut]["limit"], "mA/cut", x0, y0)
    if not worst:
        fail("no segment of any net lies on a supply wire or via of the layout")

    # Write the table
    names = {"RING": "ring", "STRIPE": "straps", "FOLLOWPIN": "rails", "PIN": "block pins",
             "COREWIRE": "core wires", "BLOCKWIRE": "block wires", "PADRING": "pad ring", "IOWIRE": "pad wires",
             "DRCFILL": "patches", "OTHER": "other", "PADPIN": "pad pins", "PADRING": "pad ring cells", "BLOCK": "block pins"}
    verdict = "PASS"
    power = "not in its report"
    report_path = os.path.join(arguments.signoff_out, "report.json")
    if os.path.isfile(report_path):
        with open(report_path) as report:
            figures = json.load(report).get("figures", {})
        if "power_mw" in figures:
            power = f"{figures['power_mw']:.2f} mW"
    lines = [f"Supply current density of {arguments.level}, generated by scripts/em_check.py",
             f"from {arguments.signoff_out}: sign-off's static IR currents at its workload power, {power}",
             "limits: the technology LEF's DCCURRENTDENSITY AVERAGE, mA/um of width or mA per cut",
             "",
             f"{'net':<8} {'where':<12} {'layer':<10} {'segments':>9} {'worst':>10} {'limit':>7} {'unit':<7} {'use %':>7}  at (um)"]
    for key in sorted(worst, key=lambda key: (key[0], names.get(key[1], key[1]), order.index(key[2]))):
        use, density, limit, unit_name, x, y = worst[key]
        if use > 1.0:
            verdict = "FAIL"
        lines.append(f"{key[0]:<8} {names.get(key[1], key[1]):<12} {key[2]:<10} {counts[key]:>9} {density:>10.4f} "
                     f"{limit:>7.2f} {unit_name:<7} {100 * use:>7.2f}  ({x:.2f}, {y:.2f})")
    lines.append("")
    for (net, layer), (number, milliamps, x, y) in sorted(unmatched.items()):
        lines.append(f"{net:<8} not on a supply wire of the layout (inside cells): {layer:<10} {number:>7} segments, "
                     f"largest {milliamps:.4f} mA at ({x:.2f}, {y:.2f})")
    lines.append("")
    lines.append(f"verdict {verdict}")
    os.makedirs(os.path.dirname(os.path.abspath(arguments.report)), exist_ok=True)
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")

    # Print the worst per net
    summary = defaultdict(lambda: (0.0, None))
    for key, value in worst.items():
        place = (key[0], names.get(key[1], key[1]))
        if value[0] >= summary[place][0]:
            summary[place] = (value[0], (key[2],) + value[1:])
    for (net, place), (use, detail) in sorted(summary.items()):
        layer, density, limit, unit_name, x, y = detail
        progress(f"{arguments.level} {net} {place}: {density:.4f} {unit_name} on {layer} at ({x:.1f}, {y:.1f}), "
                 f"limit {limit:g}, {100 * use:.1f}%")
    progress(f"{arguments.level}: wrote {arguments.report}: {verdict}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
