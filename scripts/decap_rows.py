"""Decap cell blocks for the DRC deck"""

import os
import sys

import klayout.db as db

# Read the arguments
# GAP_UM breaks the row spacing, which makes the bad input.
if len(sys.argv) < 3:
    sys.exit("usage: decap_rows.py OUT.gds rows|neighbours [DECAP] [GAP_UM]")
out, mode = sys.argv[1], sys.argv[2]
decap = sys.argv[3] if len(sys.argv) > 3 else "sg13g2_decap_8"
gap = float(sys.argv[4]) if len(sys.argv) > 4 else 0.0
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")
NEIGHBOURS = ["sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_buf_2", "sg13g2_dfrbpq_1",
              "sg13g2_sdfrbpq_1", "sg13g2_a22oi_1", "sg13g2_mux2_1", "sg13g2_xnor2_1", "sg13g2_tielo",
              "sg13g2_tiehi", "sg13g2_decap_4", "sg13g2_decap_8", "sg13g2_fill_1", "sg13g2_fill_2",
              "sg13g2_dlygate4sd3_1", "sg13g2_slgcp_1"]
HEIGHT = 3.78

layout = db.Layout()
layout.read(kit)
top = layout.create_cell("decap_rows")
boundary = layout.layer(189, 4)


def place(name, x, row, flip):
    """Place a cell with its boundary's lower-left at x in a row; return its width."""
    cell = layout.cell(name)
    if cell is None:
        sys.exit("decap_rows: no cell %s in %s" % (name, kit))
    box = cell.dbbox_per_layer(boundary)
    if box.empty():
        box = cell.dbbox()
    y = row * HEIGHT
    if row % 2 == 0:
        trans = db.DCplxTrans(1, 180, True, x + box.right, y) if flip else db.DCplxTrans(1, 0, False, x - box.left, y)
    else:
        trans = db.DCplxTrans(1, 180, False, x + box.right, y + HEIGHT) if flip else \
            db.DCplxTrans(1, 0, True, x - box.left, y + HEIGHT)
    top.insert(db.DCellInstArray(cell.cell_index(), trans))
    return box.width()


# Draw the rows
count = 0
if mode == "rows":
    for row in (0, 1):
        x = 0.0
        for name in (decap, decap, "sg13g2_decap_4", "sg13g2_decap_4", "sg13g2_inv_1", decap):
            x += place(name, x, row, False) + gap
            count += 1
    rows = 2
elif mode == "neighbours":
    rows = 0
    for other in NEIGHBOURS:
        for flip in (False, True):
            x = 0.0
            for name, flipped in ((other, flip), (decap, flip), (other, not flip), (decap, not flip), (other, flip)):
                x += place(name, x, rows, flipped) + gap
                count += 1
            rows += 1
else:
    sys.exit("decap_rows: mode is rows or neighbours")

# Write the block
layout.write(out)
print("decap_rows: %s: %d cells in %d rows, %s, gap %.3f um" % (out, count, rows, decap, gap))
