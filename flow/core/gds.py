# Core GDS

import os
import sys

import klayout.db as db

core_dir = os.environ["CORE_DIR"]
platform = os.environ["PLATFORM_DIR"]
design = os.environ["DESIGN"]
def_file = os.path.join(core_dir, "final.def")
gds_file = os.path.join(core_dir, "final.gds")
lef_files = [os.environ["TECH_LEF"], os.environ["SC_LEF"]] + os.environ["MACRO_LEFS"].split()
cell_gds = os.environ["CELL_GDS_FILES"].split()
empty_allowed = os.environ["GDS_EMPTY_CELLS"].split()

# Read the kit's layer map
# Give the LEF and map paths in full, because vias are lost without a warning
# where the technology misses them.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.read_lef_with_def = False
lefdef.paths_relative_to_cwd = True

# Use the kit's GDS
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.abspath(path) for path in cell_gds]

# Read the layout
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}, {layout.cells()} cells")
if top.name != design:
    sys.exit(f"gds: top cell {top.name}, expected {design}")

# Check every cell's layout
# The SRAMs' GDS holds a few empty bit-cell kit cells.
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() and cell.child_cells() == 0:
        if not any(cell.name.startswith(prefix) for prefix in empty_allowed):
            empty.append(cell.name)
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")

# Move fill to the top
# Sign-off takes added shapes only in the top cell.
fill_cell = layout.cell(f"{design}_DEF_FILL")
if fill_cell is None:
    sys.exit(f"gds: no {design}_DEF_FILL cell after reading {def_file}")
for instance in list(top.each_inst()):
    if instance.cell_index == fill_cell.cell_index():
        for layer_index in layout.layer_indexes():
            top.shapes(layer_index).insert(fill_cell.shapes(layer_index), instance.cplx_trans)
layout.delete_cell(fill_cell.cell_index())

# Check the fill is streamed
def_fills = 0
with open(def_file) as stream:
    for line in stream:
        if line.startswith("FILLS "):
            def_fills = int(line.split()[1])
            break
if def_fills == 0:
    sys.exit(f"gds: {def_file} holds no metal fill")
streamed = 0
for name, number in (("Metal1", 8), ("Metal2", 10), ("Metal3", 30), ("Metal4", 50), ("Metal5", 67)):
    shapes = top.shapes(layout.layer(number, 22)).size()
    print(f"gds: {name} fill, {shapes} shapes")
    if shapes == 0:
        sys.exit(f"gds: no {name} fill in the stream")
    streamed += shapes
if streamed != def_fills:
    sys.exit(f"gds: {streamed} fill shapes streamed of {def_fills} in the DEF")

# Count the instances
instances = {}
for instance in top.each_inst():
    name = instance.cell.name
    instances[name] = instances.get(name, 0) + 1
print(f"gds: {sum(instances.values())} instances of {len(instances)} cells")

# Write the stream
layout.write(gds_file)
print(f"gds: written {gds_file}")
