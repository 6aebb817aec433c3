#!/usr/bin/env python3
# Sign-off excerpt

import argparse
import hashlib
import json
import math
import os
import re
import sys

WORST_COUNT = 10
FIGURE_KEYS = [
    ("setup_slack_ns", "worst setup slack", "ns"),
    ("hold_slack_ns", "worst hold slack", "ns"),
    ("period_ns", "clock period", "ns"),
    ("power_mw", "power", "mW"),
    ("ir_drop_mv", "IR drop", "mV"),
    ("ir_drop_pct", "IR drop", "%"),
    ("die_area_um2", "die area", "um2"),
    ("core_area_um2", "core area", "um2"),
    ("cell_area_um2", "cell area", "um2"),
    ("utilisation_pct", "utilisation", "%"),
    ("drc_violations", "DRC violations", ""),
]

CHECK_LINE = re.compile(r"^([A-Z][A-Z/]*)\s+([a-z_]+)\s+(\S.*)$")
COUNT_TEXT = re.compile(r"^(\d+) of (\d+) items passed")
DETAIL_LINE = re.compile(r"^\s{4,}[a-z]+( [^:]+)?: \S")
HEADER_LINE = re.compile(r"^signoff \S+: (\S+) ")
VERDICT_LINE = re.compile(r"^SIGNOFF (PASS|OPEN|FAIL|PARTIAL) (\S+?):? ")
OWN_CHECK_LINE = re.compile(r"^[a-z_]+: (PASS|FAIL)\b")
ABSOLUTE = re.compile(r"(^|[\s'\"=(,])(/[A-Za-z0-9_.-]+){2,}")


NAMES = {}
RENAMED = [0]


class Fail(Exception):
    pass


def fail(message):
    raise Fail(message)


def progress(message):
    print(f"signoff_excerpt: {message}", flush=True)


# Tool names and the steps they run
def read_names(path):
    names = {}
    if not path:
        return names
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as f:
        for number, line in enumerate(f, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split(None, 1)
            if len(fields) != 2:
                fail(f"{path}:{number}: cannot parse: {line.strip()}")
            names[fields[0]] = fields[1].strip()
    if not names:
        fail(f"{path} names no tool")
    return names


# Name the step, not the tool
def rename(line, names):
    for name, step in names.items():
        line, count = re.subn(rf"(?<![\w-]){re.escape(name)}(?![\w-])", step, line)
        RENAMED[0] += count
    return line


# Note of renamed tools
def renamed_note(names_file):
    if not RENAMED[0]:
        return []
    return ["", f"Tool names in quoted lines are given as the step that each tool runs ({names_file})."]


# Paths below the checkout
# Sign-off writes some paths as absolute and some relative to its own folder
# (../../...), so both are cut back to build/. Any absolute path left fails.
def relative_text(line, root, names=None):
    line = rename(line, names or NAMES)
    # Name the lock folder in words
    line = re.sub(r"(?<![\w/.])\.\./[^\s/]+/lock\b[^\s,;]*", "[the lock folder beside the checkout]", line)
    starts = r"(?<![^\s'\"=(,\[])"
    line = re.sub(starts + r"(/|(\.\./)+)[^\s'\",;()\[\]]*?/build/", "build/", line)
    for prefix in sorted({os.path.realpath(root), os.path.abspath(root)}, key=len, reverse=True):
        line = re.sub(starts + r"(\.\./)*" + re.escape(prefix.rstrip("/") + "/"), "", line)
    pdk_root = os.environ.get("PDK_ROOT")
    if pdk_root:
        line = re.sub(starts + re.escape(pdk_root.rstrip("/") + "/"), "$PDK_ROOT/", line)
    if ABSOLUTE.search(line):
        fail(f"an absolute path is left in: {line.strip()}")
    return line


# Report of the run
def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    try:
        with open(path) as f:
            report = json.load(f)
    except (OSError, ValueError) as error:
        fail(f"{path} cannot be read: {error}")
    for key in ("name", "verdict", "checks", "figures", "inputs", "not_run"):
        if key not in report:
            fail(f"{path} has no '{key}'")
    return report


# Passed and all items
def item_counts(check):
    items = check.get("items", [])
    return sum(1 for item in items if item.get("status") == "pass"), len(items)


# Summary block of the step log
def summary_from_log(log_path, report, root):
    if not os.path.isfile(log_path):
        fail(f"{log_path} is missing")
    with open(log_path, errors="replace") as f:
        lines = [line.rstrip("\n") for line in f]

    # Last header line of this configuration and the verdict after it
    starts = [n for n, line in enumerate(lines)
              if HEADER_LINE.match(line) and HEADER_LINE.match(line).group(1) == report["name"]]
    if not starts:
        fail(f"{log_path} has no 'signoff ...: {report['name']}' line")
    start = starts[-1]
    ends = [n for n in range(start, len(lines)) if lines[n].startswith("SIGNOFF ")]
    if not ends:
        fail(f"{log_path} has no SIGNOFF line after its header")
    block = lines[start:ends[0] + 1]

    # Parse every line of the block
    seen = {}
    for line in block[1:-1]:
        match = CHECK_LINE.match(line)
        if match:
            seen[match.group(2)] = (match.group(1), match.group(3))
        elif not (DETAIL_LINE.match(line) or line.startswith("figures: ")):
            fail(f"{log_path}: cannot parse summary line: {line[:120]}")
    verdict = VERDICT_LINE.match(block[-1])
    if not verdict:
        fail(f"{log_path}: cannot parse verdict line: {block[-1][:120]}")
    if verdict.group(1) != report["verdict"] or verdict.group(2) != report["name"]:
        fail(f"{log_path}: verdict line '{block[-1][:80]}' disagrees with report.json "
             f"({report['verdict']} {report['name']})")

    # Compare check lines with report.json
    for name, check in report["checks"].items():
        if name in report["not_run"]:
            continue
        if name not in seen:
            fail(f"{log_path}: no line for the check '{name}' of report.json")
        status, text = seen[name]
        if status.lower() != check["status"].lower():
            fail(f"{log_path}: {name} is {status} in the log and {check['status']} in report.json")
        counted = COUNT_TEXT.match(text)
        if counted:
            passed, total = item_counts(check)
            if (int(counted.group(1)), int(counted.group(2))) != (passed, total):
                fail(f"{log_path}: {name} says '{counted.group(0)}', report.json has {passed} of {total}")
    extra = set(seen) - set(report["checks"])
    if extra:
        fail(f"{log_path}: checks not in report.json: {', '.join(sorted(extra))}")
    after = [line for line in lines[ends[0] + 1:] if OWN_CHECK_LINE.match(line)]
    return [relative_text(line, root) for line in block], [relative_text(line, root) for line in after]


# Summary lines from report.json
def summary_from_report(report, root):
    lines = []
    for name, check in report["checks"].items():
        if name in report["not_run"]:
            continue
        status = check.get("status", "")
        if status == "n/a":
            note = (check.get("notes") or [""])[0]
            lines.append(f"{'N/A':<5} {name:<12} {note}")
            continue
        passed, total = item_counts(check)
        lines.append(f"{status.upper():<5} {name:<12} {passed} of {total} items passed, "
                     f"{check.get('seconds', 0):.0f} s")
        for item in check.get("items", []):
            if item.get("status") != "pass":
                pending = f" [open: {item['pending']}]" if item.get("pending") else ""
                lines.append(f"        {item['status']} {item['name']}: {item.get('text', '')}{pending}")
        for note in check.get("notes", []):
            lines.append(f"        note: {note}")
    not_run = ", ".join(report["not_run"])
    verdict = f"SIGNOFF {report['verdict']} {report['name']}"
    lines.append(verdict + (f"; not run: {not_run}" if not_run else ""))
    return [relative_text(line, root) for line in lines]


# Key figures
def key_figures(report):
    rows = []
    for key, label, unit in FIGURE_KEYS:
        if key in report["figures"]:
            value = report["figures"][key]
            if not isinstance(value, (int, float)) or (isinstance(value, float) and math.isnan(value)):
                fail(f"report.json figure {key} is not a number: {value!r}")
            rows.append(f"  {label:<20} {value:>14.6g} {unit:<4} ({key})")
    return rows


# Path type of a check
# Setup, output setup, latch setup and recovery are max checks, hold, output
# hold and removal min checks.
def path_type(check):
    last = check.split()[-1] if check.split() else ""
    return {"setup": "max", "recovery": "max", "hold": "min", "removal": "min"}.get(last)


# Worst slack of each endpoint, setup (max) and hold (min)
def read_slacks(tsv):
    worst = {"max": {}, "min": {}}
    stated = {}
    with open(tsv, errors="replace") as f:
        for number, line in enumerate(f, 1):
            if line.startswith("worst\t"):
                fields = line.rstrip("\n").split("\t")
                try:
                    stated[fields[1]] = float(fields[2])
                except (IndexError, ValueError):
                    fail(f"{tsv}:{number}: cannot parse: {line.strip()[:120]}")
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in worst:
                fail(f"{tsv}:{number}: cannot parse: {line.strip()[:120]}")
            if path_type(fields[2]) != fields[1]:
                fail(f"{tsv}:{number}: check '{fields[2]}' is not of path type {fields[1]}")
            try:
                slack = float(fields[4])
            except ValueError:
                fail(f"{tsv}:{number}: slack is not a number: {fields[4]}")
            endpoint = fields[5]
            kept = worst[fields[1]].get(endpoint)
            if kept is None or slack < kept[0]:
                worst[fields[1]][endpoint] = (slack, fields[2], fields[6])
    for kind in ("max", "min"):
        if not worst[kind]:
            fail(f"{tsv} has no {kind} slack rows")
        if kind not in stated:
            fail(f"{tsv} has no 'worst {kind}' line")
    return worst, stated


# Lowest slack and paths of each type in a path report
def report_worst(rpt):
    if not os.path.isfile(rpt):
        fail(f"{rpt} is missing")
    slacks = []
    types = {"max": 0, "min": 0}
    with open(rpt, errors="replace") as f:
        for line in f:
            match = re.match(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
            if match:
                slacks.append(float(match.group(1)))
            match = re.match(r"^Path Type: (max|min)\s*$", line)
            if match:
                types[match.group(1)] += 1
    if not slacks:
        fail(f"{rpt} has no slack lines")
    return min(slacks), types


# Worst endpoints of each mode and corner
def timing_section(folder, shown, report):
    figures = report["figures"]
    timed = {}
    for key in figures:
        match = re.match(r"^setup_slack_([a-z]+)_(.+)_ns$", key)
        if match:
            timed[(match.group(1), match.group(2))] = key
    if not timed:
        fail("report.json has no setup_slack_<mode>_<corner>_ns figures")
    timing = os.path.join(folder, "timing")
    if not os.path.isdir(timing):
        fail(f"{timing} is missing")
    on_disk = {(mode, corner) for mode in os.listdir(timing) if os.path.isdir(os.path.join(timing, mode))
               for corner in os.listdir(os.path.join(timing, mode))
               if os.path.isdir(os.path.join(timing, mode, corner))}
    if on_disk != set(timed):
        missing = sorted(set(timed) - on_disk)
        extra = sorted(on_disk - set(timed))
        fail(f"{timing}: mode and corner folders differ from report.json (missing {missing}, extra {extra})")

    lines = []
    for mode in dict.fromkeys(mode for mode, _ in timed):
        for corner in [corner for m, corner in timed if m == mode]:
            here = os.path.join(timing, mode, corner)
            progress(f"timing {mode} {corner}")
            tsv = os.path.join(here, "sta.tsv")
            if not os.path.isfile(tsv):
                fail(f"{tsv} is missing")
            worst, stated = read_slacks(tsv)

            # Compare with the figures and path reports
            reported = {}
            for kind, name, rpt in (("max", "setup", "setup.rpt"), ("min", "hold", "hold.rpt")):
                lowest = min(entry[0] for entry in worst[kind].values())
                figure = figures.get(f"{name}_slack_{mode}_{corner}_ns")
                if figure is None:
                    fail(f"report.json has no {name}_slack_{mode}_{corner}_ns")
                if abs(lowest - stated[kind]) > 1e-6 or abs(lowest - figure) > 1e-6:
                    fail(f"{tsv}: worst {name} {lowest} differs from its 'worst {kind}' line "
                         f"{stated[kind]} or report.json's {figure}")
                in_report, types = report_worst(os.path.join(here, rpt))
                if abs(in_report - lowest) > 6e-5:
                    fail(f"{os.path.join(here, rpt)}: worst slack {in_report} differs from {tsv}'s {lowest}")
                reported[kind] = (rpt, types[kind])

            # List the worst endpoints of each path type
            # A list short of ten stops the excerpt when the path report holds
            # more paths of its type than the list.
            for kind, name in (("max", "setup"), ("min", "hold")):
                ranked = sorted(worst[kind].items(), key=lambda entry: (entry[1][0], entry[0]))[:WORST_COUNT]
                rpt, paths = reported[kind]
                if len(ranked) < WORST_COUNT and paths > len(ranked):
                    fail(f"{tsv}: only {len(ranked)} {name} endpoints, while {rpt} holds {paths} {name} paths")
                lines.append("")
                lines.append(f"Worst {name} endpoints, mode {mode}, corner {corner} "
                             f"({len(worst[kind])} endpoints, {shown}/timing/{mode}/{corner}/sta.tsv)")
                lines.append(f"  {'slack ns':>10}  {'check':<13} endpoint")
                for endpoint, (slack, check, _) in ranked:
                    lines.append(f"  {slack:>10.4f}  {check:<13} {endpoint}")
    return lines


# DRC-only runs
def drc_section(report):
    check = report["checks"].get("drc")
    if not check or "drc" in report["not_run"]:
        fail("report.json has no drc check that ran")
    lines = ["", "DRC"]
    passed, total = item_counts(check)
    seconds = check.get("seconds", 0)
    lines.append(f"  status {check['status']}, {passed} of {total} items passed, {seconds:.0f} s")
    if "drc_violations" in report["figures"]:
        lines.append(f"  drc_violations {report['figures']['drc_violations']}")
    failing = [item for item in check.get("items", []) if item.get("status") != "pass"]
    lines.append("")
    lines.append(f"Failing rules ({len(failing)})")
    if not failing:
        lines.append("  none")
    for item in failing:
        match = re.match(r"^(\d+) of '([^']*)'", item.get("text", ""))
        if not item["name"].startswith("rule/") or not match:
            fail(f"drc item {item['name']} cannot be parsed: {item.get('text', '')[:120]}")
        state = "open" if item.get("pending") else item["status"]
        lines.append(f"  {match.group(1):>8}  {item['name'][5:]:<24} {state}  {match.group(2)}")
    return lines


# File digest
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as f:
        for block in iter(lambda: f.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Judged GDS and DEF
# A file rebuilt since the run fails, since its digest would not be the one
# that sign-off judged.
def layout_section(report, root):
    judged = sorted(path for path in report["inputs"] if path.endswith((".gds", ".def")))
    if not any(path.endswith(".gds") for path in judged):
        fail("report.json lists no GDS among its inputs")
    lines = ["", "Judged layout (sha256 from report.json, compared with the file)"]
    for path in judged:
        recorded = report["inputs"][path]
        if os.path.isabs(path):
            fail(f"report.json input {path} is absolute")
        if not re.fullmatch(r"[0-9a-f]{64}", recorded or ""):
            fail(f"report.json input {path} has no full sha256: {recorded!r}")
        on_disk = os.path.join(root, path)
        if not os.path.isfile(on_disk):
            fail(f"{path} is not in the checkout's build, so its sha256 cannot be confirmed")
        progress(f"sha256 {path}")
        if sha256(on_disk) != recorded:
            fail(f"{path} has changed since the run judged it")
        lines.append(f"  {recorded}  {path}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write an excerpt of one sign-off run.")
    parser.add_argument("folder", help="the run's --out folder (report.json and check folders)")
    parser.add_argument("--output", required=True)
    parser.add_argument("--config", help="the configuration's short name in the release")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--step", required=True, help="make step that ran it")
    parser.add_argument("--command", required=True, help="command line of make signoff")
    parser.add_argument("--log", help="the step's log, whose summary lines are quoted")
    parser.add_argument("--rc", help="exit status file of a background run")
    parser.add_argument("--root", default=".", help="checkout that holds build/")
    parser.add_argument("--generated-by", default="scripts/signoff_excerpt.py")
    parser.add_argument("--names", help="file of tool names, each with the step it stands for")
    args = parser.parse_args()

    try:
        NAMES.update(read_names(args.names))
        root = args.root
        folder = args.folder.rstrip("/")
        shown = os.path.relpath(os.path.abspath(folder), os.path.abspath(root))
        if shown.startswith(".."):
            fail(f"{args.folder} is not below {root}")
        progress(f"reading {shown}/report.json")
        report = read_report(folder)
        drc_only = "slack" in report["not_run"]

        # Write the header
        title = report["name"] + (f" ({args.config})" if args.config else "")
        lines = [f"Sign-off excerpt of {title}, generated by {args.generated_by}", ""]
        lines.append(f"  configuration  {report['name']} (top {report.get('top', '?')}, "
                     f"sign-off {report.get('version', '?')})")
        lines.append(f"  commit         {args.commit}")
        lines.append(f"  make step      {args.step}")
        lines.append(f"  command        {args.command}")
        lines.append(f"  run folder     {shown}")
        if args.rc:
            try:
                with open(args.rc) as f:
                    status = int(f.read().strip())
            except (OSError, ValueError):
                fail(f"{args.rc} is missing or holds no exit status")
            rc_shown = os.path.relpath(os.path.abspath(args.rc), os.path.abspath(root))
            lines.append(f"  exit status    {status} ({rc_shown})")

        # Quote the summary lines
        if args.log:
            progress(f"summary lines from {args.log}")
            summary, after = summary_from_log(args.log, report, root)
            logged = re.search(r"; logs in (\S+)$", summary[0])
            if not logged or logged.group(1).rstrip("/") != shown:
                fail(f"{args.log}: its run wrote to {logged.group(1) if logged else '?'}, not {shown}")
            source = os.path.relpath(os.path.abspath(args.log), os.path.abspath(root))
            lines += ["", f"Summary lines as the run printed them ({source})"]
            if after:
                summary += ["", "Project checks after the run, in the same log"] + after
        else:
            progress("summary lines from report.json")
            summary = summary_from_report(report, root)
            lines += ["", f"Summary lines written from {shown}/report.json (no step log given)"]
        lines += summary

        # Add figures, then timing or DRC
        if drc_only:
            lines += drc_section(report)
        else:
            figures = key_figures(report)
            if not figures:
                fail("report.json has none of the key figures")
            lines += ["", "Key figures (report.json)"] + figures
            lines += timing_section(folder, shown, report)
        lines += layout_section(report, root)
        lines = [relative_text(line, root) for line in lines]
        lines += renamed_note(args.names)
    except Fail as error:
        print(f"signoff_excerpt: FAIL {error}", file=sys.stderr)
        sys.exit(1)

    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as f:
        f.write("\n".join(lines) + "\n")
    progress(f"written {args.output} ({report['name']}, {report['verdict']})")


if __name__ == "__main__":
    main()
