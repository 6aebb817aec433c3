"""Guide drift after placement"""

import re
import statistics
import sys

# Release 1.1 guide boxes (um)
# Incremental placement after the guides are released can move units out of
# them.
GUIDES = (
    ("ring, shift register", (372, 490, 529, 620), (r"u_ring/shift_register",)),
    ("ring unit", (372, 490, 529, 620), (r"u_ring/",)),
    ("station registers", (798, 1001, 878, 1163), (r"u_banks/rd_data",)),
)

# Read the placed components
if len(sys.argv) != 2:
    sys.exit("usage: guide_drift.py PLACED.def")
def_file = sys.argv[1]
dbu = None
places = []
in_components = False
for line in open(def_file):
    if line.startswith("UNITS DISTANCE MICRONS"):
        dbu = int(line.split()[3])
    elif line.startswith("COMPONENTS"):
        in_components = True
    elif line.startswith("END COMPONENTS"):
        break
    elif in_components:
        match = re.match(r"\s*- (\S+) (\S+) \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
        if match:
            places.append((match.group(1).replace("\\", ""), int(match.group(3)), int(match.group(4))))
if dbu is None or not places:
    sys.exit("guide_drift: no units or placed components in %s" % def_file)

# Count cells outside each box
failed = False
for name, box, prefixes in GUIDES:
    cells = [(x / dbu, y / dbu) for inst, x, y in places if inst.startswith(prefixes)]
    if not cells:
        print("guide_drift: %s: no cell found" % name)
        failed = True
        continue
    x0, y0, x1, y1 = box
    outside = sum(1 for x, y in cells if not (x0 <= x <= x1 and y0 <= y <= y1))
    mx = statistics.median(x for x, _ in cells)
    my = statistics.median(y for _, y in cells)
    inside = x0 <= mx <= x1 and y0 <= my <= y1
    print("guide_drift: %-22s %4d cells, median (%.0f, %.0f) um, box (%d, %d) to (%d, %d) um: median %s, %d cells (%.0f%%) outside"
          % (name, len(cells), mx, my, x0, y0, x1, y1, "inside" if inside else "outside", outside,
             100.0 * outside / len(cells)))
sys.exit(1 if failed else 0)
