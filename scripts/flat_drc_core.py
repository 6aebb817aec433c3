#!/usr/bin/env python3
"""Core coverage of a chip DRC run"""
import json
import sys


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    path = sys.argv[1]
    macro = sys.argv[2] if len(sys.argv) == 3 else "gunnlod_core"
    report = json.load(open(path))
    drc = report.get("checks", {}).get("drc")
    if not isinstance(drc, dict) or not drc.get("items"):
        sys.exit(f"flat_drc_core: FAIL {path}: no drc check with items")
    if not any(item.get("name") == "deck" for item in drc["items"]):
        sys.exit(f"flat_drc_core: FAIL {path}: the drc check has no deck item")
    for note in drc.get("notes", []):
        if note.startswith("black boxes, not checked inside:"):
            boxes = note.split(":", 1)[1].split("(")[0]
            if macro in [name.strip() for name in boxes.split(",")]:
                sys.exit(f"flat_drc_core: FAIL {path}: {macro} was a black box: {note}")
    print(f"flat_drc_core: PASS {path}: {macro} checked inside the chip "
          f"(drc {drc.get('status')}, {drc.get('seconds')} s)")


if __name__ == "__main__":
    main()
