"""Hand-off manifest"""

import argparse
import datetime
import hashlib
import json
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], check=True, capture_output=True, text=True).stdout


def described(path):
    """Path, size and hash of a file that a view came from, or its absence."""
    if not os.path.isfile(path):
        return {"path": path, "present": False}
    return {"path": path, "present": True, "bytes": os.path.getsize(path), "sha256": sha256(path),
            "modified": datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
            .isoformat(timespec="seconds")}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", required=True, help="level, view, sources (comma-separated), stamp and log a line")
    parser.add_argument("--built-on", nargs="+", action="append", default=[],
                        metavar="LEVEL STAMP FILE", help="files whose content a level's stamp must hold")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Describe each view
    views = []
    hashes = {}
    with open(args.sources) as handle:
        for line in handle:
            level, path, source, stamp, log = line.rstrip("\n").split("\t")
            if not os.path.isfile(path) or os.path.getsize(path) == 0:
                sys.exit(f"manifest: {path} is missing or empty")
            hashes[path] = sha256(path)
            views.append({"level": level, "file": path, "bytes": os.path.getsize(path), "sha256": hashes[path],
                          "sources": [described(one) for one in source.split(",")],
                          "stamp": described(stamp), "log": described(log)})
            print(f"manifest: {path} {views[-1]['bytes']} bytes")

    # Check that a level was built on the views handed off beside it
    # A stamp holds the sha256 of every input of its stage.
    built_on = []
    for level, stamp, *files in args.built_on:
        held = set()
        if os.path.isfile(stamp):
            held = {line.split()[0] for line in open(stamp) if line.strip()}
        for path in files:
            digest = hashes.get(path) or sha256(path)
            built_on.append({"level": level, "stamp": stamp, "file": path, "held": digest in held})
            state = "held" if digest in held else "NOT held"
            print(f"manifest: {level} stamp {stamp} {state}: {path}")

    # Record the commit and the tree's state
    dirty = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    manifest = {
        "generator": "flow/handoff/manifest.py, run by make handoff",
        "written": datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds"),
        "commit": git("rev-parse", "HEAD").strip(),
        "dirty": bool(dirty),
        "dirty_files": dirty,
        "views": views,
        "built_on": built_on,
        "coherent": all(entry["held"] for entry in built_on),
    }
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(manifest, handle, indent=1)
        handle.write("\n")
    print(f"manifest: {len(views)} views, commit {manifest['commit'][:12]}"
          f"{' with a dirty tree' if dirty else ''}, written {args.out}")


if __name__ == "__main__":
    main()
