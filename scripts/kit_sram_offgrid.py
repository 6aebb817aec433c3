#!/usr/bin/env python3
"""Off-grid pins of a kit SRAM"""
import hashlib
import sys

import klayout.db as db

METAL1_PIN = (8, 2)


def count(path, grid_nm):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"kit_sram_offgrid: {path}: {len(tops)} top cells")
    top = tops[0]
    grid = round(grid_nm * 1e-3 / layout.dbu)
    if abs(grid * layout.dbu - grid_nm * 1e-3) > 1e-12:
        sys.exit(f"kit_sram_offgrid: {path}: grid {grid_nm} nm is no multiple of the database unit {layout.dbu} um")
    layer = layout.find_layer(*METAL1_PIN)
    if layer is None:
        sys.exit(f"kit_sram_offgrid: {path}: no layer {METAL1_PIN[0]}/{METAL1_PIN[1]}")
    shapes = off = edges_off = 0
    first = None
    it = top.begin_shapes_rec(layer)
    while not it.at_end():
        shape = it.shape()
        if shape.is_box() or shape.is_polygon() or shape.is_path():
            polygon = shape.polygon.transformed(it.trans())
            shapes += 1
            points = list(polygon.each_point_hull())
            bad = [(p.x % grid != 0) or (p.y % grid != 0) for p in points]
            if any(bad):
                off += 1
                edges_off += sum(1 for i in range(len(points)) if bad[i] or bad[(i + 1) % len(points)])
                if first is None:
                    first = (it.cell().name, polygon.bbox())
        it.next()
    if shapes == 0:
        sys.exit(f"kit_sram_offgrid: {path}: no Metal1 pin shapes")
    digest = hashlib.sha256(open(path, "rb").read()).hexdigest()[:16]
    where = f"; first in cell {first[0]} at {first[1].to_dtype(layout.dbu)} um" if first else ""
    print(f"kit_sram_offgrid: {path} (sha256 {digest}) top {top.name}: {off} of {shapes} Metal1 pin shapes "
          f"(8/2) off the {grid_nm} nm grid, {edges_off} of their edges{where}")


def main():
    args = sys.argv[1:]
    grid_nm = 5
    if args[:1] == ["--grid"]:
        grid_nm = int(args[1])
        args = args[2:]
    if not args:
        sys.exit(__doc__)
    for path in args:
        count(path, grid_nm)


if __name__ == "__main__":
    main()
