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


def stamp_lines(path):
    """Lines of a stamp, or none where it is missing."""
    if not os.path.isfile(path):
        return []
    return [line for line in open(path) if line.strip()]


def timed_instead(entry, built_on):
    """A Liberty that routing did not read but that sign-off judged the level with."""
    return entry["kind"] == "routed" and entry["file"].endswith(".lib") and entry["routed_on"] is not None and any(
        other["kind"] == "signed_off" and other["held"] and other["level"] == entry["level"]
        and other["file"] == entry["file"] for other in built_on)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sources", required=True, help="level, view, sources (comma-separated), stamp and log a line")
    parser.add_argument("--built-on", nargs="+", action="append", default=[],
                        metavar="LEVEL STAMP FILE", help="files whose content a level's layout merge stamp must hold")
    parser.add_argument("--routed-on", nargs="+", action="append", default=[],
                        metavar="LEVEL STAMP FILE", help="views handed off beside the core views that routing read")
    parser.add_argument("--signed-off", nargs="+", action="append", default=[],
                        metavar="LEVEL REPORT FILE", help="files whose content a sign-off report lists as inputs")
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

    # Check the views built on
    built_on = []
    for level, stamp, *files in args.built_on:
        held = {line.split()[0] for line in stamp_lines(stamp)}
        for path in files:
            digest = hashes.get(path) or sha256(path)
            built_on.append({"level": level, "kind": "merged", "stamp": stamp, "file": path, "held": digest in held})
            print(f"manifest: {level} stamp {stamp} {'held' if digest in held else 'NOT held'}: {path}")

    # Find routing's core views
    for level, stamp, *files in args.routed_on:
        read = {os.path.basename(words[1]): words for words in (line.split() for line in stamp_lines(stamp))
                if len(words) == 2}
        for path in files:
            digest = hashes.get(path) or sha256(path)
            routed_sha, routed = read.get(os.path.basename(path), (None, None))
            built_on.append({"level": level, "kind": "routed", "stamp": stamp, "file": path, "routed_on": routed,
                             "routed_sha256": routed_sha, "held": routed_sha == digest})
            state = "none" if routed is None else ("equal" if routed_sha == digest else "differs")
            print(f"manifest: {level} routed on {routed} ({state}): {path}")

    # Find each judged file
    for level, report, *files in args.signed_off:
        judged = {}
        if os.path.isfile(report):
            judged = json.load(open(report)).get("inputs", {})
        for path in files:
            digest = hashes.get(path) or sha256(path)
            names = sorted(name for name, value in judged.items() if value == digest)
            built_on.append({"level": level, "kind": "signed_off", "report": report, "file": path,
                             "judged_as": names, "held": bool(names)})
            print(f"manifest: {level} sign-off {report} {'judged' if names else 'did NOT judge'}: {path}")

    # Record the commit and state
    dirty = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    manifest = {
        "generator": "flow/handoff/manifest.py, run by make handoff",
        "written": datetime.datetime.now(datetime.timezone.utc).isoformat(timespec="seconds"),
        "commit": git("rev-parse", "HEAD").strip(),
        "dirty": bool(dirty),
        "dirty_files": dirty,
        "views": views,
        "built_on": built_on,
        "coherent": all(entry["held"] or timed_instead(entry, built_on) for entry in built_on),
    }
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(manifest, handle, indent=1)
        handle.write("\n")
    print(f"manifest: {len(views)} views, commit {manifest['commit'][:12]}"
          f"{' with a dirty tree' if dirty else ''}, written {args.out}")


if __name__ == "__main__":
    main()
