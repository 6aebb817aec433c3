#!/usr/bin/env python3
# Release run steps

import argparse
import os
import re
import sys

from signoff_excerpt import NAMES, Fail, fail, read_names, relative_text, renamed_note

STEP_LINE = re.compile(r"^signoff: (\S+): (\S+) (started|ended) (\d\d):(\d\d):(\d\d)(, exit (\d+))?$")
MEMORY_LINE = re.compile(r"^(\d\d):(\d\d):(\d\d) (\S+) peak (\d+(?:\.\d+)?) GB booked (\d+) GB "
                         r"(?:machine at peak (\d+(?:\.\d+)?) GB machine highest (\d+(?:\.\d+)?) GB )?"
                         r"wall (\d+) s waited (\d+) s exit (-?\d+)$")
OWN_VERDICT = re.compile(r"^\S.*\b(PASS|FAIL)\b")
DAY = 86400


def progress(message):
    print(f"release_record: {message}", flush=True)


# Times
def clock(seconds):
    seconds %= DAY
    return f"{seconds // 3600:02d}:{seconds // 60 % 60:02d}:{seconds % 60:02d}"


def duration(seconds):
    return f"{seconds} s ({seconds // 3600} h {seconds // 60 % 60:02d} min)"


# Steps of the console log
def read_steps(console):
    if not os.path.isfile(console):
        fail(f"{console} is missing")
    steps, order = {}, []
    day, last = 0, None
    with open(console, errors="replace") as f:
        for number, line in enumerate(f, 1):
            line = line.rstrip("\n")
            if not line.startswith("signoff: ") or not re.search(r" (started|ended) \d", line):
                continue
            match = STEP_LINE.match(line)
            if not match:
                fail(f"{console}:{number}: cannot parse: {line[:120]}")
            group, step, event = match.group(1), match.group(2), match.group(3)
            seconds = int(match.group(4)) * 3600 + int(match.group(5)) * 60 + int(match.group(6))

            # Carry past midnight
            if last is not None and seconds < last:
                day += 1
            last = seconds
            moment = day * DAY + seconds

            key = (group, step)
            if event == "started":
                if key in steps:
                    fail(f"{console}:{number}: {group} {step} starts a second time")
                steps[key] = {"group": group, "step": step, "start": moment}
                order.append(key)
            else:
                if key not in steps or "end" in steps[key]:
                    fail(f"{console}:{number}: {group} {step} ends without a start")
                if match.group(8) is None:
                    fail(f"{console}:{number}: no exit status: {line[:120]}")
                steps[key]["end"] = moment
                steps[key]["exit"] = int(match.group(8))
    if not order:
        fail(f"{console} has no 'signoff: GROUP: STEP started' lines")
    unfinished = [f"{group} {step}" for (group, step) in order if "end" not in steps[(group, step)]]
    if unfinished:
        fail(f"{console}: steps without an end: {', '.join(unfinished)}")
    return [steps[key] for key in order]


# Memory log
# Lines written before the machine's use was logged are read with no machine
# figures, and the table shows them as not logged.
def read_memory(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    entries = []
    with open(path, errors="replace") as f:
        for number, line in enumerate(f, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            match = MEMORY_LINE.match(line)
            if not match:
                fail(f"{path}:{number}: cannot parse: {line[:120]}")
            entries.append({
                "time": int(match.group(1)) * 3600 + int(match.group(2)) * 60 + int(match.group(3)),
                "label": match.group(4), "peak": float(match.group(5)), "booked": int(match.group(6)),
                "machine_at_peak": float(match.group(7)) if match.group(7) else None,
                "machine_highest": float(match.group(8)) if match.group(8) else None,
                "wall": int(match.group(9)), "waited": int(match.group(10)), "exit": int(match.group(11)),
            })
    if not entries:
        fail(f"{path} holds no lines")
    return entries


# Time of day inside a span
def within(time_of_day, start, end):
    if end - start >= DAY:
        return True
    first, last = start % DAY, end % DAY
    if first <= last:
        return first <= time_of_day <= last
    return time_of_day >= first or time_of_day <= last


# Verdict line of a step log
# Shell lines that make echoes can hold PASS or FAIL in a grep pattern, so
# they are passed over, as are the memory lines.
def verdict_line(log):
    if not os.path.isfile(log):
        fail(f"{log} is missing")
    with open(log, errors="replace") as f:
        lines = [line.rstrip("\n") for line in f if line.strip() and not line.startswith("mem_budget: ")]
    if not lines:
        fail(f"{log} is empty")
    signoff = [line for line in lines if line.startswith("SIGNOFF ")]
    if signoff:
        return signoff[-1]
    own = [line for line in lines if OWN_VERDICT.match(line) and "grep" not in line and "$" not in line]
    return own[-1] if own else lines[-1]


# Memory cells
def gigabytes(value):
    return "not logged" if value is None else f"{value:.1f} GB"


# Table cells
def cell(text):
    if not text:
        return ""
    if "``" not in text and text == text.strip():
        return f"``{text}``"
    return re.sub(r"([\\*`|_])", r"\\\1", text)


# List table
def list_table(header, widths, rows):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(map(str, widths))}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {value}" for value in row[1:]]
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write the table of a make signoff run's steps.")
    parser.add_argument("--console", required=True, help="make signoff's own console log")
    parser.add_argument("--steps", default="build/signoff_run", help="folder of the step logs")
    parser.add_argument("--memory", default="build/signoff_run/mem.log")
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--generated-by", default="scripts/release_record.py")
    parser.add_argument("--names", help="file of tool names, each with the step it stands for")
    args = parser.parse_args()

    try:
        NAMES.update(read_names(args.names))
        progress(f"reading {args.console}")
        steps = read_steps(args.console)
        progress(f"{len(steps)} steps; reading {args.memory}")
        memory = read_memory(args.memory)
        run_start = min(step["start"] for step in steps)
        run_end = max(step["end"] for step in steps)

        # Match peaks to steps
        # The memory log is appended to by every run, so a line counts for a step
        # only when its label is the step and its time falls inside the step.
        used = set()
        for step in steps:
            matched = [n for n, entry in enumerate(memory)
                       if entry["label"] == f"{step['group']}:{step['step']}" and within(entry["time"], step["start"], step["end"])]
            if matched:
                step["memory"] = memory[matched[-1]]
                used.update(matched)
        others = [entry for n, entry in enumerate(memory)
                  if n not in used and within(entry["time"], run_start, run_end)]
        outside = len(memory) - len(used) - len(others)
        in_run = [memory[n] for n in used] + others
        if not in_run:
            fail(f"{args.memory} has no line within the run ({clock(run_start)} to {clock(run_end)})")
        highest = max(in_run, key=lambda entry: entry["peak"])
        machine_logged = [entry for entry in in_run if entry["machine_highest"] is not None]
        machine_highest = max(machine_logged, key=lambda entry: entry["machine_highest"]) if machine_logged else None
        over = [entry for entry in sorted(in_run, key=lambda entry: entry["time"])
                if entry["booked"] and entry["peak"] > entry["booked"]]

        # Read each verdict
        rows = []
        for step in steps:
            log = os.path.join(args.steps, f"{step['group']}_{step['step']}.log")
            progress(f"{step['group']} {step['step']}: exit {step['exit']}")
            verdict = relative_text(verdict_line(log), ".")
            peak = f"{step['memory']['peak']:.1f} GB" if "memory" in step else ""
            machine = gigabytes(step["memory"]["machine_at_peak"]) if "memory" in step else ""
            rows.append([step["group"], step["step"], clock(step["start"]), clock(step["end"]),
                         str(step["exit"]), peak, machine, cell(verdict)])
        failed = sum(1 for step in steps if step["exit"] != 0)
    except Fail as error:
        print(f"release_record: FAIL {error}", file=sys.stderr)
        sys.exit(1)

    # Write the table
    title = f"Steps of the release run, generated by {args.generated_by}"
    lines = [title, "=" * len(title), ""]
    lines.append(f"The run of make signoff at commit {args.commit} took {duration(run_end - run_start)} "
                 f"from the first step's start at {clock(run_start)} UTC to the last step's end at "
                 f"{clock(run_end)} UTC. Of its {len(steps)} steps, {failed} ended with a nonzero exit status. "
                 f"The highest memory peak was {highest['peak']:.1f} GB ({highest['label']}, "
                 f"{highest['booked']} GB booked).")
    if machine_highest:
        lines[-1] += (f" The machine's memory in use reached {machine_highest['machine_highest']:.1f} GB "
                      f"(during {machine_highest['label']}).")
    unlogged = len(in_run) - len(machine_logged)
    if unlogged == len(in_run):
        lines[-1] += " The memory log of this run predates the machine figures, so none are given."
    elif unlogged:
        noun = "line gives" if unlogged == 1 else "lines give"
        lines[-1] += f" {unlogged} of the run's {len(in_run)} memory {noun} no machine figures."
    lines.append("")
    lines.append("Each verdict is the step log's last SIGNOFF line, else its last PASS or FAIL line, "
                 "else its last line. A step shows a memory peak where the memory log has a line with "
                 "the step's name that ended within the step. The machine column gives the whole "
                 "machine's memory in use (MemTotal less MemAvailable) when the step's peak was sampled.")
    lines.append("")
    lines += list_table(["Group", "Step", "Start", "End", "Exit", "Peak", "Machine", "Verdict"],
                        [8, 14, 6, 6, 4, 6, 6, 50], rows)
    if others:
        lines += ["", "Lines of the memory log that name no step and ended during the run are listed "
                  "below with their own labels.", ""]
        lines += list_table(["Label", "End", "Wall", "Waited", "Peak", "Booked", "Machine", "Exit"],
                            [22, 8, 8, 8, 8, 8, 8, 6],
                            [[cell(entry["label"]), clock(entry["time"]), f"{entry['wall']} s",
                              f"{entry['waited']} s", f"{entry['peak']:.1f} GB", f"{entry['booked']} GB",
                              gigabytes(entry["machine_at_peak"]), str(entry["exit"])] for entry in others])

    # List peaks over their booking
    lines += ["", "Peaks over their booking", "-" * len("Peaks over their booking"), ""]
    if over:
        lines += [f"{len(over)} of the run's booked steps peaked above their booking.", ""]
        lines += list_table(["Label", "Peak", "Booked", "Machine at peak", "Machine highest"],
                            [36, 16, 16, 16, 16],
                            [[cell(entry["label"]), f"{entry['peak']:.1f} GB", f"{entry['booked']} GB",
                              gigabytes(entry["machine_at_peak"]), gigabytes(entry["machine_highest"])]
                             for entry in over])
    else:
        lines.append("No step peaked above its booking.")
    lines += ["", "Steps that book nothing (0 GB) run on what the budget leaves, and are not compared."]
    if outside:
        noun = "line" if outside == 1 else "lines"
        lines += ["", f"The memory log holds {outside} further {noun} from outside this run, which are left out."]
    lines += renamed_note(args.names)
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output, "w") as f:
        f.write("\n".join(lines) + "\n")

    print(f"release_record: total wall time {duration(run_end - run_start)}, "
          f"from {clock(run_start)} to {clock(run_end)} UTC", flush=True)
    print(f"release_record: highest peak {highest['peak']:.1f} GB ({highest['label']})", flush=True)
    if machine_highest:
        print(f"release_record: machine's highest use {machine_highest['machine_highest']:.1f} GB "
              f"({machine_highest['label']})", flush=True)
    print(f"release_record: {len(over)} peaks over their booking", flush=True)
    print(f"release_record: written {args.output} ({len(steps)} steps, {failed} failed)", flush=True)


if __name__ == "__main__":
    main()
