#!/usr/bin/env python3
"""Flat chip DRC figures"""
import glob
import os
import re
import sys

import klayout.db as db
import klayout.rdb as rdb

SRAM_TOP = re.compile(r"RM_IHPSG13_1P_\d+x\d+_c\d_bm_bist$")


def core_outline(def_path, instance):
    units = None
    place = None
    macro = None
    with open(def_path) as f:
        for line in f:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            m = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
            if m and m.group(1) == instance:
                macro, place = m.group(2), (int(m.group(3)), int(m.group(4)), m.group(5))
    if units is None or place is None:
        sys.exit(f"flat_drc_record: {def_path}: no UNITS or no component {instance}")
    if place[2] != "N":
        sys.exit(f"flat_drc_record: {instance} is placed {place[2]}; only N is read")
    return macro, place[0] / units, place[1] / units


def macro_size(lef_paths, macro):
    for path in lef_paths:
        inside = False
        with open(path) as f:
            for line in f:
                words = line.split()
                if words[:2] == ["MACRO", macro]:
                    inside = True
                elif inside and words[:1] == ["SIZE"]:
                    return float(words[1]), float(words[3])
                elif inside and words[:2] == ["END", macro]:
                    inside = False
    sys.exit(f"flat_drc_record: no SIZE of {macro} in {', '.join(lef_paths) or 'no LEF'}")


def outline(run, def_path, instance):
    macro, x, y = core_outline(def_path, instance)
    lefs = glob.glob(os.path.join(run, "..", "views", macro + ".lef")) + \
        glob.glob(os.path.join(os.path.dirname(def_path), "..", "core", "views", macro + ".lef"))
    w, h = macro_size(lefs, macro)
    return macro, db.DBox(x, y, x + w, y + h)


def srams(gds_path):
    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"flat_drc_record: {gds_path}: {len(top)} top cells")
    top = top[0]
    targets = [c.cell_index() for c in layout.each_cell() if SRAM_TOP.match(c.name)]
    boxes = []
    it = db.RecursiveInstanceIterator(layout, top)
    it.targets = targets
    while not it.at_end():
        cell = layout.cell(it.inst_cell().cell_index())
        if SRAM_TOP.match(cell.name):
            trans = it.trans() * it.current_inst_element().specific_cplx_trans()
            boxes.append((cell.name, cell.bbox().transformed(trans).to_dtype(layout.dbu)))
        it.next()
    return boxes


def marker_box(item):
    box = db.DBox()
    for value in item.each_value():
        for kind in ("polygon", "box", "edge", "edge_pair", "path", "text"):
            if getattr(value, "is_" + kind)():
                shape = getattr(value, kind)()
                box += shape.bbox() if hasattr(shape, "bbox") else db.DBox(shape.x, shape.y, shape.x, shape.y)
                break
    return box


def markers(run, def_path, gds_path, instance):
    macro, core = outline(run, def_path, instance)
    sram_boxes = srams(gds_path)
    print(f"core {macro} outline {core} um; {len(sram_boxes)} SRAM instances in {gds_path}")
    reports = sorted(glob.glob(os.path.join(run, "drc", "*.lyrdb")))
    if not reports:
        sys.exit(f"flat_drc_record: no *.lyrdb in {run}/drc")
    total = 0
    for path in reports:
        db_ = rdb.ReportDatabase("")
        db_.load(path)
        counts = {}
        for item in db_.each_item():
            category = db_.category_by_id(item.category_id()).name()
            box = marker_box(item)
            c = box.center()
            if core.contains(c):
                place = "inside the core, outside the SRAMs"
                for name, sbox in sram_boxes:
                    if sbox.contains(c):
                        place = f"inside the core, in {name} at ({sbox.left:.3f}, {sbox.bottom:.3f})"
                        break
            else:
                place = "outside the core"
            entry = counts.setdefault((category, place), [0, []])
            entry[0] += 1
            if len(entry[1]) < 3:
                entry[1].append(box)
            total += 1
        name = os.path.basename(path)
        if not counts:
            print(f"{name}: 0 markers")
        for (category, place), (n, examples) in sorted(counts.items()):
            shown = "; ".join(str(b) for b in examples)
            print(f"{name}: {category}: {n} {place}: {shown}")
    print(f"markers in all: {total}")


def areas(run, def_path, gds_path, instance):
    macro, core = outline(run, def_path, instance)
    checked = os.path.join(run, "drc", "checked.gds")
    if not os.path.exists(checked):
        sys.exit(f"flat_drc_record: no {checked}")
    figures = {}
    for label, path in (("delivered", gds_path), ("checked", checked)):
        layout = db.Layout()
        layout.read(path)
        top = layout.top_cells()
        if len(top) != 1:
            sys.exit(f"flat_drc_record: {path}: {len(top)} top cells")
        top = top[0]
        box = core.to_itype(layout.dbu)
        for li in layout.layer_indexes():
            info = layout.get_info(li)
            region = db.Region(top.begin_shapes_rec_touching(li, box)) & db.Region(box)
            area = region.area() * layout.dbu * layout.dbu
            figures.setdefault((info.layer, info.datatype), {})[label] = area
    print(f"core {macro} outline {core} um; areas in um2, delivered {gds_path} against checked {checked}")
    differ = 0
    for key in sorted(figures):
        a = figures[key].get("delivered", 0.0)
        b = figures[key].get("checked", 0.0)
        if a == 0.0 and b == 0.0:
            continue
        mark = "equal" if abs(a - b) < 0.0005 else "DIFFERS"
        differ += mark != "equal"
        print(f"layer {key[0]}/{key[1]}: delivered {a:.4f} checked {b:.4f} difference {b - a:+.4f} {mark}")
    print(f"layers that differ inside the core's outline: {differ}")


def main():
    if len(sys.argv) not in (5, 6) or sys.argv[1] not in ("markers", "areas"):
        sys.exit(__doc__)
    instance = sys.argv[5] if len(sys.argv) == 6 else "u_core"
    {"markers": markers, "areas": areas}[sys.argv[1]](sys.argv[2], sys.argv[3], sys.argv[4], instance)


if __name__ == "__main__":
    main()
