"""Room for Activ fill"""

import os
import re
import sys

import klayout.db as db

# Read the arguments
if len(sys.argv) < 2:
    sys.exit("usage: activ_room.py FINAL.def [HALO_UM] [ACTIV_PERCENT]")
def_file = sys.argv[1]
halo_um = float(sys.argv[2]) if len(sys.argv) > 2 else 10.0
activ_percent = float(sys.argv[3]) if len(sys.argv) > 3 else None
lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")

# Read rows, SRAMs and die
sizes = {}
rows = db.Region()
macros = db.Region()
core = None
block = None
for line in open(def_file):
    words = line.split()
    if line.startswith("UNITS DISTANCE MICRONS"):
        dbu = int(words[3])
    elif line.startswith("DIEAREA"):
        block = db.Box(int(words[2]), int(words[3]), int(words[6]), int(words[7]))
    elif line.startswith("ROW "):
        x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
        rows.insert(db.Box(x, y, x + count * step, y + round(3.78 * dbu)))
    match = re.match(r"\s*- (\S+) (RM_IHPSG13\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
    if match:
        master = match.group(2)
        if master not in sizes:
            text = open(os.path.join(lef_dir, master + ".lef")).read()
            width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups()
            sizes[master] = (round(float(width) * dbu), round(float(height) * dbu))
        width, height = sizes[master]
        if match.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(match.group(3)), int(match.group(4))
        macros.insert(db.Box(x, y, x + width, y + height))
if block is None or rows.is_empty() or macros.is_empty():
    sys.exit("activ_room: no die area, rows or SRAMs in %s" % def_file)

# Split the free area
# Clearances to cells are not taken off, so the figures are upper bounds.
rows.merge()
macros.merge()
core = db.Region(rows.bbox() + macros.bbox())
block_region = db.Region(block)
area = lambda region: region.area() / dbu ** 2
free = block_region - rows - macros
halos = ((macros.sized(round(halo_um * dbu)) & core) - macros) - rows
margin = block_region - core
rest = free - halos - margin
print("activ_room: %s: block %.0f um2, core area %.0f um2, rows %.0f um2, %d SRAMs %.0f um2"
      % (def_file, area(block_region), area(core), area(rows), macros.count(), area(macros)))
print("activ_room: free of rows and SRAMs %.0f um2: SRAM halos (%.1f um) %.0f um2, block margin %.0f um2, rest %.0f um2"
      % (area(free), halo_um, area(halos), area(margin), area(rest)))

# Compare with AFil.g's need
# The chip's pattern (4.6 um squares on a 9.6 x 5.4 um step) covers 40.8% of the
# area it fills.
if activ_percent is not None:
    need = (35.0 - activ_percent) / 100.0 * area(block_region)
    print("activ_room: AFil.g needs %.0f um2 more Activ at %.2f%%; the chip's pattern (40.8%%) needs %.0f um2 of fill area"
          % (need, activ_percent, need / (4.6 * 4.6 / (9.6 * 5.4))))
