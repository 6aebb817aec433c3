# Chip GDS merge

import os
import sys

import klayout.db as db

chip_dir = os.environ["CHIP_DIR"]
platform = os.environ["PLATFORM_DIR"]
def_file = os.path.join(chip_dir, "final.def")
gds_file = os.path.join(chip_dir, "merged.gds")
lef_files = [os.environ[name] for name in ("TECH_LEF", "SC_LEF", "CHIP_IO_LEF", "CHIP_BOND_LEF", "CHIP_CORE_LEF")]
cell_gds = os.environ["CHIP_CELL_GDS"].split()
core_gds = os.environ["CHIP_CORE_GDS"]
core_name = "gunnlod_core"
empty_allowed = os.environ["CHIP_GDS_EMPTY_CELLS"].split()

# Read the kit's layer map
# Give paths in full, because vias are dropped without an error where the
# technology misses them.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.lef_files = [os.path.abspath(path) for path in lef_files]
lefdef.read_lef_with_def = False
lefdef.paths_relative_to_cwd = True

# Use the kit's layouts
lefdef.macro_resolution_mode = 2
lefdef.macro_layout_files = [os.path.abspath(path) for path in cell_gds]

# Read the chip
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
print(f"gds: read {def_file}, top cell {top.name}, {layout.cells()} cells")
if top.name != "gunnlod":
    sys.exit(f"gds: top cell {top.name}, expected gunnlod")
core = layout.cell(core_name)
if core is None or not core.is_ghost_cell():
    sys.exit(f"gds: {core_name} is not an empty ghost cell after the DEF")

# Read the core's layout
if not os.path.exists(core_gds):
    sys.exit(f"gds: no core layout {core_gds}")
chip_names = {cell.name for cell in layout.each_cell()}
core_layout = db.Layout()
core_layout.read(core_gds)
core_names = {cell.name for cell in core_layout.each_cell()}


def drawn_differently(chip_cell, core_cell):
    """Returns the first layer on which two cells, flattened, differ."""
    infos = {core_layout.get_info(index) for index in core_layout.layer_indexes()}
    infos |= {layout.get_info(index) for index in layout.layer_indexes()}
    for info in sorted(infos, key=lambda info: (info.layer, info.datatype)):
        chip_index = layout.find_layer(info)
        core_index = core_layout.find_layer(info)
        chip_shapes = db.Region(chip_cell.begin_shapes_rec(chip_index)) if chip_index is not None else db.Region()
        core_shapes = db.Region(core_cell.begin_shapes_rec(core_index)) if core_index is not None else db.Region()
        if not (chip_shapes ^ core_shapes).is_empty():
            return f"{info.layer}/{info.datatype}"
    return None


# Stop on a cell-name clash
# The merge keeps the chip's copy of a shared cell, so both copies must be drawn
# the same.
shared = sorted((chip_names & core_names) - {core_name})
clashes = []
for name in shared:
    layer_name = drawn_differently(layout.cell(name), core_layout.cell(name))
    if layer_name is not None:
        clashes.append(f"{name} ({layer_name})")
print(f"gds: {len(shared)} cells named in both layouts, {len(clashes)} drawn differently")
if clashes:
    sys.exit(f"gds: cell-name clash between chip and core, drawn differently: {' '.join(clashes[:20])}")

# Fill the core's ghost
core_options = db.LoadLayoutOptions()
core_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.SkipNewCell
layout.read(core_gds, core_options)
tops = [cell.name for cell in layout.top_cells()]
if tops != ["gunnlod"]:
    sys.exit(f"gds: top cells after the core's layout: {' '.join(tops)}")
core = layout.cell(core_name)
print(f"gds: read {core_gds}, {core_name} holds {core.child_cells()} cells")

# Check every cell's layout
# The SRAMs' layouts hold a few empty bit-cell kit cells.
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_ghost_cell() or (cell.is_empty() and cell.child_cells() == 0):
        if not any(cell.name.startswith(prefix) for prefix in empty_allowed):
            empty.append(cell.name)
renamed = [cell.name for cell in layout.each_cell() if cell.name not in chip_names | core_names]
if empty:
    sys.exit(f"gds: {len(empty)} cells have no layout: {' '.join(sorted(empty)[:20])}")
if renamed:
    sys.exit(f"gds: {len(renamed)} cells were renamed on merging: {' '.join(sorted(renamed)[:20])}")

# Count the instances
instances = {}
for instance in top.each_inst():
    name = instance.cell.name
    instances[name] = instances.get(name, 0) + 1
print(f"gds: {sum(instances.values())} instances of {len(instances)} cells in the top cell")

# Write the stream
layout.write(gds_file)
print(f"gds: written {gds_file}")
