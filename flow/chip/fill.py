# Chip fill

import json
import os
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from device_fill import Filler  # noqa: E402

chip_dir = os.environ["CHIP_DIR"]
sealed_file = os.path.join(chip_dir, "sealed.gds")
gds_file = os.path.join(chip_dir, "final.gds")
lef_files = [os.environ[name] for name in ("TECH_LEF", "SC_LEF", "CHIP_IO_LEF", "CHIP_BOND_LEF", "CHIP_CORE_LEF")]
seal_margin = float(os.environ["CHIP_FILL_SEAL_MARGIN"])
cell_margin = float(os.environ["CHIP_FILL_CELL_MARGIN"])
started = time.time()


def say(text):
    print(f"fill: {text} ({time.time() - started:.0f} s)", flush=True)


# Read the sealed chip
layout = db.Layout()
layout.read(sealed_file)
top = layout.top_cell()
unit = 1 / layout.dbu
say(f"read {sealed_file}, top cell {top.name}")


def layer(number, datatype):
    return layout.layer(number, datatype)


def flat(*layers, skip=()):
    region = db.Region()
    for number, datatype in layers:
        shapes = top.begin_shapes_rec(layer(number, datatype))
        shapes.unselect_cells([cell.cell_index() for cell in skip])
        region += db.Region(shapes)
    return region.merged()


def um(value):
    return round(value * unit)


# Find the seal ring's inside
edge_seal = flat((39, 0))
inside = edge_seal.holes()
if inside.is_empty():
    sys.exit("fill: no seal ring with an inner edge in the top cell")
inside = inside.sized(-um(seal_margin))
say(f"inside the seal ring: {inside.area() / unit**2 / 1e6:.3f} mm2")

# Find the placed cells
macros = set()
for path in lef_files:
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])
outlines = db.Region()
core = db.Region()
for instance in top.each_inst():
    if instance.cell.name in macros:
        outlines.insert(instance.bbox())
        if instance.cell.name == "gunnlod_core":
            core.insert(instance.bbox())
if core.is_empty():
    sys.exit("fill: the top cell holds no gunnlod_core")
say(f"{outlines.count()} placed cells")

# Fill Activ and GatPoly
filler = Filler(layout, top)
device_cell, step_x, step_y = filler.device_cell("chip_fill_device", os.environ["CHIP_FILL_DEVICE"])
device_region = inside - outlines.sized(um(cell_margin))
filler.fill(device_region, device_cell, step_x, step_y)
say(f"Activ and GatPoly fill over {device_region.area() / unit**2 / 1e6:.3f} mm2")

# Read the metal fill spacings
# Keep chip fill off the core by the larger of MFil.b and MFil.c, because the
# core carries its own fill.
with open(os.environ["CHIP_FILL_KIT_RULES"]) as stream:
    kit_rules = json.load(stream)["drc_rules"]
core_spacing = max(kit_rules["MFil_b"], kit_rules["MFil_c"])
say(f"metal fill {core_spacing} um off the core's outline")

# Fill the metals
core_cell = layout.cell("gunnlod_core")
for entry in os.environ["CHIP_FILL_METALS"].split():
    name, number, size, step, small, small_step, spacing = entry.split(":")
    number, size, step, spacing = int(number), float(size), float(step), float(spacing)
    blocked = flat((number, 0), (number, 2), (number, 23), (160, 0), skip=[core_cell]).sized(um(spacing))
    blocked += flat((26, 0)).sized(um(max(spacing, 1.0)))
    blocked += (outlines - core).sized(um(cell_margin))
    blocked += core.sized(um(max(core_spacing, spacing)))
    region = inside - blocked
    cell = filler.cell(f"chip_fill_{name}", [((number, 22), (0, 0, size, size))])
    left = filler.fill(region, cell, step, step, step - size)
    say(f"{name} fill, {size} um squares at {step} um, over {region.area() / unit**2 / 1e6:.3f} mm2")
    if small != "-":
        small, small_step = float(small), float(small_step)
        cell = filler.cell(f"chip_fill_{name}_small", [((number, 22), (0, 0, small, small))])
        filler.fill(left, cell, small_step, small_step)
        say(f"{name} fill, {small} um squares at {small_step} um, over {left.area() / unit**2 / 1e6:.3f} mm2 left")

# Check the core clearance
near_core = core.sized(um(core_spacing))
for entry in os.environ["CHIP_FILL_METALS"].split():
    name, number = entry.split(":")[:2]
    shapes = top.begin_shapes_rec_touching(layer(int(number), 22), near_core.bbox())
    shapes.unselect_cells([core_cell.cell_index()])
    chip_fill = db.Region(shapes) & near_core
    if not chip_fill.is_empty():
        sys.exit(f"fill: {name} fill of the chip within {core_spacing} um of the core: "
                 f"{chip_fill.count()} shapes within {chip_fill.bbox().to_dtype(layout.dbu)} um")
say("no chip metal fill within the core's outline and its spacing")

# Report the densities
die = top.bbox()
die_area = die.area()
for name, number in (("Activ", 1), ("GatPoly", 5), ("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50),
                     ("Metal5", 67), ("TopMetal1", 126), ("TopMetal2", 134)):
    total = flat((number, 0), (number, 22))
    share = total.area() / die_area
    core_share = (total & core).area() / core.area()
    say(f"{name:9s} {100 * share:5.1f}% of the die, {100 * core_share:5.1f}% over the core")

# Write the stream
layout.write(gds_file)
say(f"written {gds_file}")
