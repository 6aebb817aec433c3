# Core stream with TopMetal1 and Activ fill

import os
import subprocess
import sys
import time

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from device_fill import Filler  # noqa: E402

if len(sys.argv) != 2:
    sys.exit("stream_fill: give the stream script")
core_dir = os.environ["CORE_DIR"]
def_file = os.path.join(core_dir, "final.def")
gds_file = os.path.join(core_dir, "final.gds")
stream_dir = os.path.join(core_dir, "stream")
device_pattern = os.environ.get("CORE_FILL_ACTIV_PATTERN", "")
device_margin = float(os.environ.get("CORE_FILL_ACTIV_MARGIN", "0"))
started = time.time()


def say(text):
    print(f"stream_fill: {text} ({time.time() - started:.0f} s)", flush=True)


# Split the TopMetal1 fill off
# The stream script holds its fill to the DEF's FILLS count, so it reads a copy
# without TopMetal1 fill.
os.makedirs(stream_dir, exist_ok=True)
top_fill = []
kept = []
die = None
in_fills = False
with open(def_file) as source:
    lines = source.readlines()
for line in lines:
    words = line.split()
    if words[:1] == ["DIEAREA"]:
        die = [int(words[index]) for index in (2, 3, 6, 7)]
    if words[:1] == ["FILLS"]:
        in_fills = True
        fills_index = len(kept)
    elif words[:2] == ["END", "FILLS"]:
        in_fills = False
    elif in_fills and words[:3] == ["-", "LAYER", "TopMetal1"]:
        if words[3:5] != ["RECT", "("] or len(words) != 13:
            sys.exit(f"stream_fill: unexpected TopMetal1 fill line in {def_file}: {line.strip()}")
        top_fill.append(db.Box(int(words[5]), int(words[6]), int(words[9]), int(words[10])))
        continue
    kept.append(line)
if die is None:
    sys.exit(f"stream_fill: no DIEAREA in {def_file}")
if top_fill:
    count = int(kept[fills_index].split()[1]) - len(top_fill)
    kept[fills_index] = f"FILLS {count} ;\n"
with open(os.path.join(stream_dir, "final.def"), "w") as target:
    target.writelines(kept)
say(f"{len(top_fill)} TopMetal1 fill boxes taken from {def_file}")

# Stream the rest
environment = dict(os.environ, CORE_DIR=stream_dir)
subprocess.run([sys.executable, sys.argv[1]], env=environment, check=True)

# Read the stream
layout = db.Layout()
layout.read(os.path.join(stream_dir, "final.gds"))
top = layout.top_cell()
if abs(layout.dbu - 0.001) > 1e-9:
    sys.exit(f"stream_fill: database unit {layout.dbu} um, the DEF's is 0.001 um")
filler = Filler(layout, top)
die_box = db.Box(*die)
die_area = die_box.area()

# Add the TopMetal1 fill
top_layer = layout.layer(126, 22)
for box in top_fill:
    top.shapes(top_layer).insert(box)
streamed = top.shapes(top_layer).size()
if streamed != len(top_fill):
    sys.exit(f"stream_fill: {streamed} TopMetal1 fill shapes in the stream, {len(top_fill)} in the DEF")
if top_fill:
    share = db.Region(top.shapes(top_layer)).area() / die_area
    say(f"TopMetal1 fill, {streamed} shapes, {100 * share:.2f}% of the block")

# Fill Activ off every cell
# Via cells hold no base layer and are passed over.
if device_pattern:
    base_layers = [layout.layer(number, 0) for number in (1, 5, 6, 7, 14, 26, 31, 32)]
    device_cells = {cell.cell_index() for cell in layout.each_cell()
                    if any(not cell.bbox(index).empty() for index in base_layers)}
    cells = db.Region()
    for instance in top.each_inst():
        if instance.cell_index in device_cells:
            cells.insert(instance.bbox())
    free = db.Region(die_box.enlarged(-filler.um(device_margin), -filler.um(device_margin)))
    free -= cells.sized(filler.um(device_margin))
    say(f"{cells.count()} cells, {free.area() / 1e6:.0f} um2 free of cells")
    cell, step_x, step_y = filler.device_cell("gunnlod_core_fill_device", device_pattern)
    footprint = cell.bbox()
    filler.fill_narrow(free, cell, step_x, step_y, min(step_x - footprint.width() * layout.dbu,
                                                        step_y - footprint.height() * layout.dbu))
    activ = db.Region(top.begin_shapes_rec(layout.layer(1, 22)))
    placed = activ.count()
    if placed == 0:
        sys.exit("stream_fill: no Activ fill placed")
    say(f"Activ fill, {placed} squares, {activ.area() / 1e6:.0f} um2, {100 * activ.area() / die_area:.2f}% of the block")

# Write the stream
layout.write(gds_file)
say(f"written {gds_file}")
