"""Hand-off check of the files"""

import argparse
import hashlib
import json
import os
import re
import sys

import klayout.db

MODE_CASES = {"func": ("0", "0"), "shift": ("1", "1"), "capture": ("1", "0")}
failures = []


def report(level, text):
    print(f"handoff-check: {level}: {text}", flush=True)
    if text.startswith("FAIL"):
        failures.append(text)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def lef_size(path):
    match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", open(path).read(), re.M)
    return (float(match.group(1)), float(match.group(2))) if match else None


def fingerprint(layout, cell):
    """Hash of a cell's own shapes and of its instances' places, by layer."""
    digest = hashlib.sha256()
    for index in sorted(layout.layer_indexes(), key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
        shapes = cell.shapes(index)
        if shapes.size():
            digest.update(str(layout.get_info(index)).encode())
            digest.update("\n".join(sorted(str(shape) for shape in shapes.each())).encode())
    digest.update("\n".join(sorted(f"{inst.cell.name} {inst.trans}" for inst in cell.each_inst())).encode())
    return digest.hexdigest()


def check_gds(level, path, lef):
    """The level's top cell, at the abstract's size."""
    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        report(level, f"FAIL {path} has top cells {tops}, not {level}")
        return None
    box = layout.top_cell().dbbox()
    report(level, f"GDS top cell {level}, {box.width():.2f} x {box.height():.2f} um, {layout.cells()} cells")
    size = lef_size(lef) if os.path.isfile(lef) else None
    if size is None:
        report(level, f"FAIL no SIZE in {lef}")
    elif abs(size[0] - box.width()) > 0.005 or abs(size[1] - box.height()) > 0.005:
        report(level, f"FAIL the GDS measures {box.width():.2f} x {box.height():.2f} um, the abstract "
               f"{size[0]:.2f} x {size[1]:.2f} um")
    return layout


def check_sdc(level, path):
    """The mode in the file's name is the one that its case analysis selects."""
    mode = path.rsplit("_", 1)[1].removesuffix(".sdc")
    text = open(path).read()
    found = []
    for port in ("test_mode", "scan_en"):
        match = re.search(r"^set_case_analysis (\S+) .*\b" + port + r"\b", text, re.M)
        found.append(match.group(1) if match else None)
    if tuple(found) != MODE_CASES[mode]:
        report(level, f"FAIL {path} holds test_mode and scan_en at {found}, not {list(MODE_CASES[mode])}")


def check_built_on(entries, levels):
    """Which views each level was merged, routed and signed off on.

    The abstract and the GDS must be the ones handed off. Routing may have
    read another Liberty than the one handed off only where the level's
    sign-off judged it with the one handed off, and the check says so.
    """
    signed = {(entry["level"], entry["file"]): entry for entry in entries if entry.get("kind") == "signed_off"}
    for entry in entries:
        level, path, kind = entry["level"], entry["file"], entry.get("kind", "merged")
        if level not in levels:
            continue
        if kind == "merged":
            if entry["held"]:
                report(level, f"merged with {path} ({entry['stamp']})")
            else:
                report(level, f"FAIL built on another {path} ({entry['stamp']} does not hold it)")
        elif kind == "signed_off":
            if entry["held"]:
                report(level, f"signed off on {path} (read as {', '.join(entry['judged_as'])} by {entry['report']})")
            else:
                report(level, f"FAIL {entry['report']} did not judge {path}")
        elif entry["routed_on"] is None:
            report(level, f"FAIL {entry['stamp']} names no view like {path}")
        elif entry["held"]:
            report(level, f"routed on {entry['routed_on']}, equal byte for byte to {path}")
        elif path.endswith(".lib") and signed.get((level, path), {}).get("held"):
            report(level, f"routed on {entry['routed_on']}, timed and signed off on {path}, whose content differs")
        else:
            report(level, f"FAIL routed on {entry['routed_on']}, which differs from {path}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--manifest", required=True)
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar="LEVEL FOLDER VIEW")
    args = parser.parse_args()

    # Read the manifest
    manifest = {}
    if os.path.isfile(args.manifest):
        manifest = json.load(open(args.manifest))
    else:
        report("manifest", f"FAIL {args.manifest} is missing")
    listed = {view["file"]: view for view in manifest.get("views", [])}
    levels = [level for level, *_ in args.level]
    if manifest:
        check_built_on(manifest.get("built_on", []), levels)

    layouts = {}
    for level, folder, *names in args.level:
        # Check presence and manifest
        for name in names:
            path = os.path.join(folder, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                report(level, f"FAIL missing or empty {path}")
                continue
            view = listed.get(path)
            if manifest and view is None:
                report(level, f"FAIL {path} is not in the manifest")
            elif view and (view["bytes"] != os.path.getsize(path) or view["sha256"] != sha256(path)):
                report(level, f"FAIL {path} differs from its manifest entry")
        for name in sorted(set(os.listdir(folder)) - set(names)) if os.path.isdir(folder) else []:
            report(level, f"FAIL {os.path.join(folder, name)} is no hand-off view")

        # Read GDS and constraint modes
        for name in names:
            path = os.path.join(folder, name)
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                continue
            if name.endswith(".gds"):
                layouts[level] = check_gds(level, path, os.path.join(folder, f"{level}.lef"))
            elif name.endswith(".sdc"):
                check_sdc(level, path)
        report(level, f"{len(names)} views checked")

    # Check the nested GDS
    # The chip's copy of the core must hold the core's own wires and cells,
    # whatever the stamps say.
    for level, layout in layouts.items():
        for inner, inner_layout in layouts.items():
            if inner == level or layout is None or inner_layout is None or not layout.has_cell(inner):
                continue
            if fingerprint(layout, layout.cell(inner)) != fingerprint(inner_layout, inner_layout.top_cell()):
                report(level, f"FAIL its GDS holds another {inner} than the one handed off")
            else:
                report(level, f"GDS holds the {inner} handed off")

    if failures:
        sys.exit(1)


if __name__ == "__main__":
    main()
