#!/usr/bin/env python3
# Commit of a release run

import argparse
import re
import subprocess
import sys

SHORT = 7


def progress(message):
    print(f"checkout_record: {message}", file=sys.stderr, flush=True)


def fail(message):
    print(f"checkout_record: FAIL {message}", file=sys.stderr, flush=True)
    sys.exit(1)


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(arguments)}: {result.stderr.strip() or f'exit {result.returncode}'}")
    return result.stdout


# Write the checkout's commit and changes
def write(path):
    commit = git("rev-parse", "--verify", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    with open(path, "w") as f:
        f.write(f"commit {commit}\n")
        f.write(f"uncommitted {len(changes)}\n")
        f.writelines(f"    {line}\n" for line in changes)
    state = "clean" if not changes else f"{len(changes)} uncommitted changes"
    progress(f"checkout at {commit[:SHORT]}, {state}, written {path}")


# Read the record and compare
def check(path, expected):
    try:
        with open(path) as f:
            lines = f.read().splitlines()
    except OSError:
        fail(f"{path} is missing, so the run's commit is unknown")
    commit = re.fullmatch(r"commit ([0-9a-f]{40})", lines[0]) if lines else None
    count = re.fullmatch(r"uncommitted (\d+)", lines[1]) if len(lines) > 1 else None
    if not commit or not count:
        fail(f"{path} cannot be parsed")
    recorded = commit.group(1)
    progress(f"run at {recorded[:SHORT]} ({path})")
    if int(count.group(1)):
        fail(f"the run's checkout had {count.group(1)} uncommitted changes: "
             + ", ".join(line.strip() for line in lines[2:]))
    if expected:
        if not re.fullmatch(r"[0-9a-f]{7,40}", expected):
            fail(f"RECORD_COMMIT {expected} is not a commit hash of 7 to 40 digits")
        if not recorded.startswith(expected):
            fail(f"RECORD_COMMIT {expected} differs from the run's commit {recorded[:SHORT]}")
    print(recorded[:SHORT])


def main():
    parser = argparse.ArgumentParser(description="Write or check the commit that make signoff ran at.")
    parser.add_argument("action", choices=["write", "check"])
    parser.add_argument("record", help="the run's commit file")
    parser.add_argument("--expect", default="", help="commit that the caller names; empty takes the record's")
    args = parser.parse_args()
    if args.action == "write":
        write(args.record)
    else:
        check(args.record, args.expect)


if __name__ == "__main__":
    main()
