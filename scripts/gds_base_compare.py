"""Base-layer comparison of two GDS files"""

import argparse
import collections
import datetime
import hashlib
import os
import re
import sys
import time
import traceback

import klayout.db as db

# List the metal and via layers
METAL_NAMES = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
               "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
KIT_TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")
started = time.time()


class CannotRun(Exception):
    pass


def say(text):
    print(f"base-compare: {text}", flush=True)


def read_map(path):
    """Layer number of each metal and via name in the kit's stream map."""
    numbers = collections.defaultdict(set)
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            name = words[1].split("/")[0] if words[0] == "NAME" and len(words) >= 4 else words[0]
            if name in METAL_NAMES and len(words) >= 4:
                if not (words[-2].isdigit() and words[-1].isdigit()):
                    raise CannotRun(f"{path}: unparsed map line: {line.strip()}")
                numbers[name].add(int(words[-2]))
    for name in METAL_NAMES:
        if len(numbers[name]) != 1:
            raise CannotRun(f"{path}: {name} has layer numbers {sorted(numbers[name])}, expected one")
    return {name: numbers[name].pop() for name in METAL_NAMES}


def read_lyp(path):
    """Name of each layer/datatype in the kit's layer properties."""
    text = open(path).read()
    names = {}
    for block in re.findall(r"<properties>(.*?)</properties>", text, re.S):
        name = re.search(r"<name>(.*?)</name>", block)
        source = re.search(r"<source>\s*(\d+)/(\d+)", block)
        if name and source:
            names[(int(source.group(1)), int(source.group(2)))] = name.group(1)
    if not names:
        raise CannotRun(f"{path}: no layer with a name and a source")
    return names


def check_map(metal, names, map_file, lyp_file):
    """Each metal/via name of the map lies on the properties' layer of that name, alone."""
    by_number = collections.defaultdict(set)
    for (number, _), name in names.items():
        by_number[number].add(name.split(".")[0])
    for name, number in metal.items():
        if by_number.get(number) != {name}:
            raise CannotRun(f"{map_file} gives {name} layer {number}; {lyp_file} names layer {number} "
                            f"{sorted(by_number.get(number, []))}")


def shape_key(shape):
    if shape.is_text():
        text = shape.text
        return f"T {text.string!r} {text.trans} {text.size}"
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon() or shape.is_path():
        return f"P {shape.polygon}"
    return f"O {shape}"


class Side:
    """One GDS file: per cell name, its own base shapes and its base instances."""

    def __init__(self, label, path, metal_numbers):
        if not os.path.isfile(path):
            raise CannotRun(f"{label} GDS {path} does not exist")
        self.label = label
        self.path = path
        stat = os.stat(path)
        self.size = stat.st_size
        self.mtime = datetime.datetime.fromtimestamp(stat.st_mtime, datetime.timezone.utc)
        read_start = time.time()
        self.layout = db.Layout()
        self.layout.read(path)
        self.read_time = time.time() - read_start
        layout = self.layout
        self.dbu = layout.dbu
        self.names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
        if len(set(self.names.values())) != len(self.names):
            raise CannotRun(f"{path}: cell names are not unique")
        self.tops = sorted(cell.name for cell in layout.top_cells())
        self.layers = {}
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.base = {key: index for key, index in self.layers.items() if key[0] not in metal_numbers}
        self.metal = {key: index for key, index in self.layers.items() if key[0] in metal_numbers}

        # Hash own base shapes
        self.own = {}
        for cell in layout.each_cell():
            own = {}
            for key, index in self.base.items():
                shapes = cell.shapes(index)
                if shapes.size():
                    keys = sorted(shape_key(shape) for shape in shapes.each())
                    own[key] = (len(keys), hashlib.sha256("\n".join(keys).encode()).hexdigest())
            self.own[cell.name] = own

        # Count placements per child
        self.children = collections.defaultdict(collections.Counter)
        for cell in layout.each_cell():
            for instance in cell.each_inst():
                self.children[cell.cell_index()][instance.cell_index] += instance.size()
        self.bearing = set()
        for index in layout.each_cell_bottom_up():
            if self.own[self.names[index]] or any(child in self.bearing for child in self.children[index]):
                self.bearing.add(index)
        self.bearing_names = {self.names[index] for index in self.bearing}

        # Count placements in the tops
        self.placements = collections.Counter()
        for index in layout.each_cell_top_down():
            if layout.cell(index).is_top():
                self.placements[index] += 1
            for child, count in self.children[index].items():
                self.placements[child] += self.placements[index] * count

    def base_instances(self, name, bearing_names):
        """Instances of base cells in a cell, as a multiset of (cell name, transformation, array),
        and a digest of the other (metal/via-only) instances with their count."""
        instances = collections.Counter()
        skipped = []
        cell = self.layout.cell(name)
        for instance in cell.each_inst():
            child = self.names[instance.cell_index]
            key = f"{child} {instance.cplx_trans}"
            if instance.is_regular_array():
                key += f" array {instance.a} {instance.b} {instance.na}x{instance.nb}"
            if child in bearing_names:
                instances[key] += 1
            else:
                skipped.append(key)
        skipped.sort()
        return instances, (len(skipped), hashlib.sha256("\n".join(skipped).encode()).hexdigest())

    def metal_digest(self, name):
        """Own metal and via shapes of a cell, per layer: (count, digest). Information only."""
        cell = self.layout.cell(name)
        digest = {}
        for key, index in self.metal.items():
            shapes = cell.shapes(index)
            if shapes.size():
                keys = sorted(shape_key(shape) for shape in shapes.each())
                digest[key] = (len(keys), hashlib.sha256("\n".join(keys).encode()).hexdigest())
        return digest

    def own_shapes(self, name, key):
        index = self.base.get(key)
        if index is None:
            return []
        return sorted(shape_key(shape) for shape in self.layout.cell(name).shapes(index).each())

    def flat_count(self, key):
        index = self.layers.get(key)
        if index is None:
            return 0
        return sum(self.placements[cell.cell_index()] * cell.shapes(index).size() for cell in self.layout.each_cell())


def compare(release_path, eco_path, map_file, lyp_file, max_diffs):
    metal = read_map(map_file)
    names = read_lyp(lyp_file)
    check_map(metal, names, map_file, lyp_file)
    metal_numbers = {number: name for name, number in metal.items()}
    say(f"layer map {map_file}: " + ", ".join(f"{name} {number}" for name, number in metal.items()))
    say(f"layer names {lyp_file}: {len(names)} layers; every datatype of those 13 numbers is skipped")

    sides = [Side("release", release_path, metal_numbers), Side("eco", eco_path, metal_numbers)]
    for side in sides:
        say(f"{side.label:7s} {side.path}: {side.size} bytes, {side.mtime:%Y-%m-%d %H:%M} UTC, "
            f"read in {side.read_time:.1f} s, {len(side.names)} cells, top {' '.join(side.tops)}")
    release, eco = sides
    if release.dbu != eco.dbu:
        raise CannotRun(f"database units differ: release {release.dbu} um, eco {eco.dbu} um")

    diffs = []

    def differ(text):
        diffs.append(text)

    # Compare the top cells
    if release.tops != eco.tops:
        differ(f"top cells: release {release.tops}, eco {eco.tops}")

    # Find the base-bearing cells
    bearing = release.bearing_names | eco.bearing_names
    cells = sorted(bearing)
    instances_compared = [0, 0]
    instances_skipped = [0, 0]
    metal_changed = []
    for name in sorted(set(release.own) | set(eco.own)):
        present = [name in side.own for side in sides]
        if not all(present):
            where = "release" if present[0] else "eco"
            if name in bearing:
                differ(f"cell {name}: only in {where}, holds base shapes")
            else:
                metal_changed.append(f"{name} (only in {where})")
            continue
        if name not in bearing:
            if release.metal_digest(name) != eco.metal_digest(name) or \
                    release.base_instances(name, bearing)[1] != eco.base_instances(name, bearing)[1]:
                metal_changed.append(name)
            continue
        own = [side.own[name] for side in sides]
        for key in sorted(set(own[0]) | set(own[1])):
            if own[0].get(key) != own[1].get(key):
                before, after = (side.own_shapes(name, key) for side in sides)
                gone = sorted((collections.Counter(before) - collections.Counter(after)).elements())
                new = sorted((collections.Counter(after) - collections.Counter(before)).elements())
                differ(f"cell {name} layer {layer_name(key, names)}: {len(before)} shapes release, "
                       f"{len(after)} eco; {len(gone)} only in release, {len(new)} only in eco")
                for shape in gone[:3]:
                    differ(f"  only in release: {shape}")
                for shape in new[:3]:
                    differ(f"  only in eco: {shape}")
        placed = []
        others = []
        for number, side in enumerate(sides):
            instances, skipped = side.base_instances(name, bearing)
            instances_compared[number] += sum(instances.values())
            instances_skipped[number] += skipped[0]
            placed.append(instances)
            others.append(skipped)
        if others[0] != others[1] or release.metal_digest(name) != eco.metal_digest(name):
            metal_changed.append(name)
        if placed[0] != placed[1]:
            gone = sorted((placed[0] - placed[1]).elements())
            new = sorted((placed[1] - placed[0]).elements())
            differ(f"cell {name} instances of base cells: {sum(placed[0].values())} release, "
                   f"{sum(placed[1].values())} eco; {len(gone)} only in release, {len(new)} only in eco")
            for instance in gone[:5]:
                differ(f"  only in release: {instance}")
            for instance in new[:5]:
                differ(f"  only in eco: {instance}")

    # Summarise the differences
    metal_only = [len(side.names) - len(side.bearing) for side in sides]
    say(f"cells compared: {len(cells)} holding base shapes; cells with metal and vias only "
        f"(not compared): {metal_only[0]} release, {metal_only[1]} eco")
    say(f"instances compared: {instances_compared[0]} release, {instances_compared[1]} eco; instances of "
        f"metal/via-only cells skipped: {instances_skipped[0]} release, {instances_skipped[1]} eco")
    base_keys = sorted(set(release.base) | set(eco.base))
    say(f"base layers compared: {len(base_keys)}")
    for key in base_keys:
        counts = [side.flat_count(key) for side in sides]
        say(f"  base  {layer_name(key, names):28s} flat shapes {counts[0]:>9d} release {counts[1]:>9d} eco")
    metal_keys = sorted(set(release.metal) | set(eco.metal))
    say(f"metal/via layers skipped: {len(metal_keys)} (information)")
    for key in metal_keys:
        counts = [side.flat_count(key) for side in sides]
        say(f"  metal {layer_name(key, names):28s} flat shapes {counts[0]:>9d} release {counts[1]:>9d} eco "
            f"({counts[1] - counts[0]:+d})")
    say(f"metal/via content changed (information): {len(metal_changed)} cells"
        + (": " + ", ".join(metal_changed[:20]) if metal_changed else "")
        + (f", ... {len(metal_changed) - 20} more" if len(metal_changed) > 20 else ""))
    return diffs


def layer_name(key, names):
    return f"{names.get(key, '?')} {key[0]}/{key[1]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("release_gds")
    parser.add_argument("eco_gds")
    parser.add_argument("--map", default=os.path.join(KIT_TECH, "sg13g2.map"), help="kit's GDS layer map")
    parser.add_argument("--lyp", default=os.path.join(KIT_TECH, "sg13g2.lyp"), help="kit's layer properties")
    parser.add_argument("--max-diffs", type=int, default=40, help="differences listed")
    args = parser.parse_args()
    try:
        diffs = compare(args.release_gds, args.eco_gds, args.map, args.lyp, args.max_diffs)
    except (CannotRun, OSError) as error:
        say(f"FAIL: cannot compare: {error} ({time.time() - started:.1f} s)")
        return 2
    except Exception:
        traceback.print_exc()
        say(f"FAIL: cannot compare: the comparison stopped ({time.time() - started:.1f} s)")
        return 2
    if diffs:
        for line in diffs[:args.max_diffs]:
            say(f"difference: {line}")
        if len(diffs) > args.max_diffs:
            say(f"difference: ... {len(diffs) - args.max_diffs} more lines")
        say(f"FAIL: base layers differ ({sum(1 for line in diffs if not line.startswith(' '))} differences, "
            f"{time.time() - started:.1f} s)")
        return 1
    say(f"PASS: every base layer identical ({time.time() - started:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
