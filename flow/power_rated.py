#!/usr/bin/env python3
"""Power at the rated duty, over the bench's settled window"""
import argparse
import json
import re
import sys
import tomllib
from pathlib import Path

THROUGHPUT = re.compile(r"^throughput: .* in slices (\d+) to (\d+) of (\d+), headers at ([\d.]+) and ([\d.]+) ns")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
HIT_RATE_GATES = ["u_merge.u_merge_gate", "u_merge.u_station_gate", "u_banks.u_read_data_gate"]

# The bench takes a record at the falling out_clk edge inside its third beat
BENCH_CAPTURE_BEATS = 2.5


def fail(message):
    print(f"power rated: FAIL {message}")
    sys.exit(1)


# Read a configuration and the files it includes
def read_config(path):
    config = tomllib.loads(Path(path).read_text())
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        parent = read_config(name)
        for key, value in parent.items():
            if isinstance(value, dict) and isinstance(config.get(key), dict):
                config[key] = {**value, **config[key]}
            elif isinstance(value, list) and isinstance(config.get(key), list):
                config[key] = value + config[key]
            else:
                config.setdefault(key, value)
    return config


# Split the pin changes into records
def read_headers(stream_path, host_ns):
    # Skip the lines on which only ring_out changes
    changes = []
    for number, line in enumerate(open(stream_path), 1):
        fields = line.split()
        if len(fields) != 4:
            fail(f"{stream_path}:{number}: unparsed line: {line.strip()}")
        if not changes or changes[-1][1:] != (fields[1], fields[2]):
            changes.append((float(fields[0]), fields[1], fields[2]))

    # Start at the first record, because the pins settle off the clock edges in reset
    changes = changes[next((index for index, change in enumerate(changes) if change[1] == "1"), len(changes)):]
    if len(changes) < 2:
        fail(f"{stream_path}: no record at the output pins")

    # Expand each change into the host_clk beats that it holds
    beats = []
    for index, (time, frame, data) in enumerate(changes[:-1]):
        count = (changes[index + 1][0] - time) / host_ns
        if abs(count - round(count)) > 0.01:
            fail(f"{stream_path}: a change at {time} ns is off the host_clk edges")
        beats += [(time + step * host_ns, frame) for step in range(round(count))]
    beats.append((changes[-1][0], changes[-1][1]))

    # Keep the first beat of each header
    headers = []
    index = 0
    while index < len(beats):
        time, frame = beats[index]
        if frame == "1":
            if index + 2 >= len(beats):
                fail(f"{stream_path}: a record is cut at {time} ns")
            if beats[index + 1][1] == "1":
                headers.append(time)
            index += 3
        else:
            index += 1
    return headers


def window(args):
    design = json.load(open(args.design))
    host_ns = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "host_clk")
    headers = read_headers(args.stream, host_ns)
    print(f"power rated: {len(headers)} headers at the output pins, first at {headers[0]:.1f} ns, last at {headers[-1]:.1f} ns")

    # Compare with the bench's own count and settled headers
    bench = [THROUGHPUT.match(line) for line in open(args.log)]
    bench = [match for match in bench if match]
    if len(bench) != 1:
        fail(f"{args.log}: no throughput line")
    first, last, total = (int(bench[0].group(number)) for number in (1, 2, 3))
    bench_times = (float(bench[0].group(4)), float(bench[0].group(5)))
    mine = (headers[first] + BENCH_CAPTURE_BEATS * host_ns, headers[last + 1] + BENCH_CAPTURE_BEATS * host_ns)
    print(f"power rated: bench has {total} headers, slice {first} at {bench_times[0]:.1f} ns and {last + 1} at {bench_times[1]:.1f} ns;"
          f" decoded {len(headers)}, {mine[0]:.1f} and {mine[1]:.1f} ns")
    if total != len(headers) or any(abs(a - b) > 0.05 for a, b in zip(mine, bench_times)):
        fail("the decoded headers differ from the bench's")

    # Compare with the configuration's window
    # The window runs between the capture edges of the bench's first and last
    # settled headers, the span of its throughput line.
    power = read_config(args.config).get("power", {})
    if "from_ns" not in power or "to_ns" not in power:
        fail(f"{args.config}: no power.from_ns or power.to_ns")
    print(f"power rated: {args.config} averages from {power['from_ns']} to {power['to_ns']} ns")
    if abs(power["from_ns"] - mine[0]) > 0.05 or abs(power["to_ns"] - mine[1]) > 0.05:
        fail(f"the window has moved to {mine[0]:.1f} to {mine[1]:.1f} ns: set it in {args.config}")
    Path(args.out).write_text(json.dumps({"from_ns": mine[0], "to_ns": mine[1], "first_slice": first,
                                          "last_slice": last, "slices": last - first + 1,
                                          "headers": len(headers)}) + "\n")


# Take a power run's figure and check
def read_run(folder):
    path = Path(folder) / "report.json"
    if not path.is_file():
        fail(f"{path} is missing")
    report = json.load(open(path))
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        fail(f"{path}: the power check did not pass")
    return report["figures"]


# Measure the share of core_clk edges that the hit-rate gates pass
def read_duty(folder):
    path = Path(folder) / "activity" / "activity.tcl"
    if not path.is_file():
        fail(f"{path} is missing")
    rates = {}
    for line in open(path):
        match = ACTIVITY.match(line)
        if match:
            rates[match.group(1)] = float(match.group(2))
    shares = []
    for gate in HIT_RATE_GATES:
        clock, gated = rates.get(f"{gate}.u_cell.CLK"), rates.get(f"{gate}.u_cell.GCLK")
        if not clock or gated is None:
            fail(f"{path}: no activity on {gate}")
        shares.append(gated / clock)
    return sum(shares) / len(shares)


def chip_config(args):
    core = read_run(args.core_run)
    text = (f"# Generated by flow/power_rated.py from {args.core_run}\n"
            f"include = \"{args.config}\"\n\n"
            f"[power]\nmacro_mw.gunnlod_core = {core['power_mw']:.6f}\n")
    Path(args.out).write_text(text)
    print(f"power rated: chip counts the core at {core['power_mw']:.3f} mW")


def report(args):
    span = json.load(open(args.window))
    rows = []
    for level, rated, whole, config in (("core", args.core_rated, args.core_whole, args.core_config),
                                        ("chip", args.chip_rated, args.chip_whole, args.chip_config)):
        rated_figures, whole_figures = read_run(rated), read_run(whole)
        goal = next((goal["max"] for goal in read_config(config).get("goal", []) if goal["figure"] == "power_mw"), None)
        rows.append((level, whole_figures["power_mw"], rated_figures["power_mw"], goal, rated_figures["workload_ns"]))
    core_rated = read_run(args.core_rated)["power_mw"]
    chip_core = read_run(args.chip_rated).get("macro_power_mw")
    if chip_core is None or abs(chip_core - core_rated) > 0.001:
        fail(f"the chip's rated run counts {chip_core} mW for its macros, not the core's {core_rated:.3f} mW")
    for level, whole, rated, goal, averaged in rows:
        if abs(averaged - (span["to_ns"] - span["from_ns"])) > 1.0:
            fail(f"the {level}'s rated run averages {averaged} ns, not the window")
    duty_rated, duty_whole = read_duty(args.core_rated), read_duty(args.core_whole)

    # Write the report
    # Sign-off judges the goals on the whole run, and this report judges none.
    lines = [f"Power of {args.label} at the rated duty",
             "",
             f"window: {span['from_ns']:.1f} to {span['to_ns']:.1f} ns, slices {span['first_slice']} to {span['last_slice']}"
             f" ({span['slices']} of {span['headers']}), the bench's settled window",
             f"hit-rate gates pass {100 * duty_rated:.1f}% of core_clk edges in the window, {100 * duty_whole:.1f}% over the whole run",
             "",
             f"{'level':6} {'whole run':>10} {'window':>10} {'goal':>6} {'averaged':>12}",
             f"{'':6} {'mW':>10} {'mW':>10} {'mW':>6} {'ns':>12}"]
    for level, whole, rated, goal, averaged in rows:
        lines.append(f"{level:6} {whole:10.3f} {rated:10.3f} {goal if goal else '-':>6} {averaged:12.1f}")
    lines += ["",
              "This report judges no goal. Sign-off judges the power goals on its own figure over the whole run,",
              "and the goal column is there for comparison.",
              "",
              f"rated runs: {args.core_rated}, {args.chip_rated} (make compact-power-rated at {args.commit})",
              f"whole runs: {args.core_whole}, {args.chip_whole}",
              "The chip's duty is the core's, because the chip counts the core at its figure in the window."]
    Path(args.out).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("window")
    command.add_argument("--stream", required=True)
    command.add_argument("--log", required=True)
    command.add_argument("--design", required=True)
    command.add_argument("--config", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=window)

    command = commands.add_parser("chip-config")
    command.add_argument("--core-run", required=True)
    command.add_argument("--config", required=True)
    command.add_argument("--out", required=True)
    command.set_defaults(run=chip_config)

    command = commands.add_parser("report")
    for name in ("window", "core-rated", "core-whole", "chip-rated", "chip-whole", "core-config", "chip-config",
                 "label", "commit", "out"):
        command.add_argument(f"--{name}", required=True)
    command.set_defaults(run=report)

    args = parser.parse_args()
    args.run(args)


if __name__ == "__main__":
    main()
