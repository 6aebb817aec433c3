#!/usr/bin/env python3
"""Link skew and short-slice sweeps"""

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import threading

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
STATUS_NAMES = ("late_cnt", "overflow_cnt", "busy_cnt", "jump_cnt", "forced_cnt", "frame_err0",
                "frame_err1", "overrun0", "overrun1", "lat_max", "lat_viol", "vetoed_cnt")
STEP_NS = 10
LIMIT_NS = 1500

# Skew series: NBINS, hits, late link, go on to the forced close
SKEW_SERIES = [(36, hits, 1, False) for hits in (4, 5, 6, 8, 10)] + [(36, 3, 1, True)]
SKEW_SERIES += [(nbins, hits, 1, False) for nbins in (16, 32, 48) for hits in (3, 4)]
SKEW_SERIES += [(nbins, hits, 0, False) for nbins in (16, 32, 36, 48) for hits in (3, 4)]

# Short slices: hits, spacing (ns), guard (%)
SHORT_STREAMS = [(2, 40, 50), (2, 40, 100), (1, 100, 0)]

print_lock = threading.Lock()


def say(text):
    with print_lock:
        print(text, flush=True)


def skew_name(hits, late_link, delay):
    return "skew%d_%s%d" % (hits, "d" if late_link == 1 else "m", delay)


def short_name(hits, spacing, guard):
    return "slices%d_s%d_g%d" % (hits, spacing, guard)


def expected_status(path):
    """Every status counter of an expected file; an unchecked one is an error."""
    status = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["X"]:
                raise RuntimeError("%s leaves %s unchecked" % (path, words[1]))
            if words[:1] == ["S"]:
                status[words[1]] = int(words[2])
    missing = [name for name in STATUS_NAMES if name not in status]
    if missing:
        raise RuntimeError("%s has no expected %s" % (path, ", ".join(missing)))
    return status


def rtl_status(log):
    """The status snapshot and conservation line that the testbench read from the RTL."""
    status = {}
    sent = None
    with open(log) as handle:
        for line in handle:
            match = re.match(r"status (\w+) = (\d+)(, not checked)?$", line.strip())
            if match:
                if match.group(3):
                    raise RuntimeError("%s: status %s not checked" % (log, match.group(1)))
                status[match.group(1)] = int(match.group(2))
            match = re.match(r"conservation: (\d+) events sent", line)
            if match:
                sent = int(match.group(1))
    return status, sent


class Sweep:
    def __init__(self, arguments):
        self.out = os.path.abspath(arguments.out)
        self.rtl = dict(zip(arguments.nbins, arguments.rtl))
        self.model_nbins = arguments.model_nbins
        self.lock = threading.Lock()
        self.runs = 0

    def run(self, nbins, name, folder):
        """Generate one run with the model, run it on the RTL, and return its figures."""
        model_nbins = self.model_nbins or nbins
        cases = os.path.join(self.out, "nbins%d" % nbins, "cases")
        bench = os.path.join(self.out, "nbins%d" % nbins, folder)
        generate = subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_sweeps.py"), "--out", cases,
                                   "--nbins", str(model_nbins), name], cwd=ROOT, capture_output=True, text=True)
        if generate.returncode != 0:
            raise RuntimeError("model failed on %s at NBINS %d: %s" % (name, model_nbins, generate.stderr.strip()))
        expected = expected_status(os.path.join(cases, name + ".exp"))
        environment = dict(os.environ, THREADS="1")
        bench_run = subprocess.run(["scripts/bench_runs.sh", "--level", "rtl", "--rtl", self.rtl[nbins],
                                    "--cases", cases, "--runs", name, "--out", bench],
                                   cwd=ROOT, capture_output=True, text=True, env=environment)
        log = os.path.join(ROOT, bench, name + ".log")
        status, sent = rtl_status(log) if os.path.exists(log) else ({}, None)
        passed = bench_run.returncode == 0 and "%s PASS" % name in bench_run.stdout
        differ = [field for field in STATUS_NAMES if status.get(field) != expected[field]]
        with open(os.path.join(cases, name + ".exp")) as handle:
            hits = int(re.search(r"(\d+) hits offered", handle.read()).group(1))
        figures = dict(nbins=nbins, name=name, hits=hits, sent=sent, passed=passed and not differ and sent is not None,
                       status=status, error="")
        if not figures["passed"]:
            lines = [line for line in open(log) if line.startswith(("ERROR", "BENCH FAIL"))] if os.path.exists(log) else []
            tail = bench_run.stdout.strip().splitlines() or ["no bench output"]
            figures["error"] = lines[0].strip() if lines else tail[-1]
            if differ:
                figures["error"] = "RTL and model differ in %s; %s" % (", ".join(differ), figures["error"])
        with self.lock:
            self.runs += 1
        return figures

    def skew_series(self, nbins, hits, late_link, until_forced):
        """Step the late link's delay by 10 ns until busy drops start (and forced closes, if asked)."""
        label = "NBINS %d, %d hits, link %d late" % (nbins, hits, late_link)
        folder = "skew%d_%d" % (hits, late_link)
        result = dict(nbins=nbins, hits=hits, late_link=late_link, runs=[], tolerated=None, first_busy=None,
                      first_forced=None, error="")
        baseline = None
        delay = 0
        while delay <= LIMIT_NS:
            figures = self.run(nbins, skew_name(hits, late_link, delay), folder)
            figures["delay"] = delay
            result["runs"].append(figures)
            if not figures["passed"]:
                result["error"] = "%s at %d ns: %s" % (label, delay, figures["error"])
                say("sweeps: %s FAIL" % result["error"])
                return result
            status = figures["status"]
            if baseline is None:
                baseline = status["forced_cnt"]
            if result["first_busy"] is None and status["busy_cnt"] > 0:
                result["first_busy"] = figures
                result["tolerated"] = delay - STEP_NS
                say("sweeps: %s: no busy drop to %d ns, %d of %d hits at %d ns"
                    % (label, delay - STEP_NS, status["busy_cnt"], figures["hits"], delay))
            if status["forced_cnt"] > baseline:
                result["first_forced"] = figures
                say("sweeps: %s: forced closes from %d ns (%d forced, %d late)"
                    % (label, delay, status["forced_cnt"], status["late_cnt"]))
            if result["first_busy"] and (not until_forced or result["first_forced"]):
                return result
            delay += STEP_NS
        result["error"] = "%s: no %s up to %d ns" % (label, "forced close" if result["first_busy"] else "busy drop",
                                                       LIMIT_NS)
        say("sweeps: %s FAIL" % result["error"])
        return result

    def short_stream(self, nbins, hits, spacing, guard):
        figures = self.run(nbins, short_name(hits, spacing, guard), "short")
        figures.update(hits_a_slice=hits, spacing=spacing, guard=guard)
        label = "NBINS %d, %d-hit slices every %d ns, %d%% guard" % (nbins, hits, hits * spacing, guard)
        if figures["passed"]:
            say("sweeps: %s: PASS, %d of %d hits busy" % (label, figures["status"]["busy_cnt"], figures["hits"]))
        else:
            say("sweeps: %s: FAIL %s" % (label, figures["error"]))
        return figures


# Read the specification's figures
def spec_text(path):
    return " ".join(open(path).read().split())


def grouped(number):
    return "{:,}".format(number)


def check_spec(results, path):
    """Compare every skew and envelope figure that the specification states with the measured one."""
    text = spec_text(path)
    skew = {(series["nbins"], series["hits"], series["late_link"]): series for series in results["skew"]}
    short = {(run["nbins"], run["hits_a_slice"], run["guard"]): run for run in results["short"]}
    misses = []

    def compare(what, stated, measured):
        if stated != measured:
            misses.append("%s: the specification states %s, measured %s" % (what, stated, measured))

    def find(pattern, what):
        match = re.search(pattern, text)
        if match is None:
            misses.append("%s: sentence not found in the specification" % what)
        return match

    # Read the skew table
    rows = re.findall(r"(\d+) (\d+) ns (\d+) ns (\d+) ns, ([\d,]+) of ([\d,]+) hits", text)
    stated = {int(row[0]): row for row in rows}
    for hits in (3, 4, 5, 6, 8, 10):
        series = skew[(36, hits, 1)]
        first = series["first_busy"]
        if hits not in stated:
            misses.append("skew table: no row for %d hits" % hits)
            continue
        row = stated[hits]
        compare("skew table, %d hits, slice length" % hits, row[1] + " ns", "%d ns" % (40 * hits))
        compare("skew table, %d hits, tolerated D" % hits, row[2] + " ns", "%s ns" % series["tolerated"])
        compare("skew table, %d hits, first busy drops" % hits, "%s ns, %s of %s hits" % row[3:6],
                "%d ns, %s of %s hits" % (first["delay"], grouped(first["status"]["busy_cnt"]), grouped(first["hits"]))
                if first else None)
    if sorted(stated) != [3, 4, 5, 6, 8, 10]:
        misses.append("skew table: rows for %s hits" % sorted(stated))

    # Read the other NBINS
    match = find(r"tolerate (\d+) and (\d+) ns at NBINS 16, (\d+) and (\d+) ns at 32, and (\d+) and (\d+) ns at 48",
                 "3 and 4 hits at NBINS 16, 32 and 48")
    if match:
        measured = [skew[(nbins, hits, 1)]["tolerated"] for nbins in (16, 32, 48) for hits in (3, 4)]
        compare("3 and 4 hits at NBINS 16, 32 and 48", [int(group) for group in match.groups()], measured)

    # Read link 0 late
    match = find(r"With link 0 behind link 1 at NBINS 36 they tolerate (\d+) ns( or more)? \(3 hits\) "
                 r"and (\d+) ns( or more)? \(4 hits\)", "link 0 late at NBINS 36")
    if match:
        compare("link 0 late at NBINS 36", [match.group(1) + (match.group(2) or ""), match.group(3) + (match.group(4) or "")],
                [str(skew[(36, 3, 0)]["tolerated"]), str(skew[(36, 4, 0)]["tolerated"])])

    # Read the forced closes
    match = find(r"With 3 hits a slice at NBINS 36 this starts at ``D`` = (\d+) ns \((\d+) forced closes and "
                 r"(\d+) late drops of ([\d,]+) hits\)", "forced closes, 3 hits at NBINS 36")
    forced = skew[(36, 3, 1)]["first_forced"]
    if match:
        compare("forced closes, 3 hits at NBINS 36", list(match.groups()),
                [str(forced["delay"]), str(forced["status"]["forced_cnt"]), str(forced["status"]["late_cnt"]),
                 grouped(forced["hits"])] if forced else None)

    # Read the throughput envelope
    match = find(r"neither link more than (\d+) ns behind the other", "envelope skew")
    if match:
        compare("envelope skew", int(match.group(1)), min(series["tolerated"] for series in results["skew"]))
    match = find(r"3-hit slices tolerate falls from (\d+) ns at NBINS 16 to (\d+) ns at 48", "3-hit tolerance at 16 and 48")
    if match:
        compare("3-hit tolerance at 16 and 48", [int(group) for group in match.groups()],
                [skew[(16, 3, 1)]["tolerated"], skew[(48, 3, 1)]["tolerated"]])

    # Read the two-hit losses
    match = find(r"Slices of 2 hits every 80 ns .{0,200}? lose no hit at NBINS 16, 32 and 36, and lose about half "
                 r"of them busy at 48", "2-hit slices")
    if match:
        for guard in (50, 100):
            lost = [short[(nbins, 2, guard)]["status"]["busy_cnt"] for nbins in (16, 32, 36)]
            compare("2-hit slices, %d%% guard, hits lost at NBINS 16, 32, 36" % guard, [0, 0, 0], lost)
            run = short[(48, 2, guard)]
            share = run["status"]["busy_cnt"] / run["hits"]
            if not 0.4 <= share <= 0.6:
                misses.append("2-hit slices, %d%% guard, NBINS 48: the specification states about half lost, "
                              "measured %d of %d" % (guard, run["status"]["busy_cnt"], run["hits"]))
    return misses


# Write the record
def table(header, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - %s" % row[0])
        lines.extend("     - %s" % cell for cell in row[1:])
    return lines


def section(results, misses):
    skew_rows = []
    for series in sorted(results["skew"], key=lambda item: (item["late_link"] == 0, item["nbins"], item["hits"])):
        first = series["first_busy"]
        skew_rows.append([str(series["nbins"]), str(series["hits"]), "link %d" % series["late_link"],
                          str(len(series["runs"])), "%s ns" % series["tolerated"] if first else "none",
                          "%d ns, %s of %s" % (first["delay"], grouped(first["status"]["busy_cnt"]), grouped(first["hits"]))
                          if first else series["error"]])
    short_rows = []
    for run in sorted(results["short"], key=lambda item: (item["hits_a_slice"], -item["guard"], item["nbins"])):
        status = run["status"]
        stream = "%d %s every %d ns, %d%% guard" % (run["hits_a_slice"], "hit" if run["hits_a_slice"] == 1 else "hits",
                                                   run["hits_a_slice"] * run["spacing"], run["guard"])
        short_rows.append([str(run["nbins"]), stream,
                           "PASS" if run["passed"] else "FAIL", grouped(run["hits"]),
                           str(status.get("busy_cnt")), str(status.get("forced_cnt")), str(status.get("late_cnt"))])
    forced = next(series["first_forced"] for series in results["skew"]
                  if (series["nbins"], series["hits"], series["late_link"]) == (36, 3, 1))
    total = sum(len(series["runs"]) for series in results["skew"]) + len(results["short"])
    passed = sum(run["passed"] for series in results["skew"] for run in series["runs"])
    passed += sum(run["passed"] for run in results["short"])

    lines = [".. Generated by scripts/skew_sweep.py (make bench-sweeps); do not edit.", "",
             "Link skew and short slices against NBINS", "----------------------------------------", ""]
    lines += ["Each run below is one testbench run on the RTL at its NBINS, with the",
              "vectors and every expected record and status counter generated by the",
              "reference model (model/gen_sweeps.py) at the same NBINS on the testbench's",
              "clocks. A run passes when the records and all twelve counters are equal.",
              "%d of %d runs pass." % (passed, total), ""]
    lines += ["Skew runs send 300 slices at 25 Mhits/s, the links alternating every",
              "40 ns, with every hit of the late link delayed by ``D``. ``D`` steps by",
              "10 ns from 0 until the first busy drop. The tolerated skew is the last",
              "step without one.", ""]
    lines += table(["NBINS", "Hits a slice", "Late link", "Runs", "Tolerated D", "First busy drops (of hits)"],
                   skew_rows)
    lines += [""]
    if forced:
        lines += ["With 3 hits a slice, link 1 late, at NBINS 36 the first forced closes",
                  "appear at ``D`` = %d ns: ``forced_cnt`` %d, ``late_cnt`` %d, ``busy_cnt`` %d of %s hits."
                  % (forced["delay"], forced["status"]["forced_cnt"], forced["status"]["late_cnt"],
                     forced["status"]["busy_cnt"], grouped(forced["hits"])), ""]
    lines += ["Short slices run 300 slices, the links alternating, with neither link",
              "late. Guard hits send no record, so the output link keeps up with the",
              "2-hit streams.", ""]
    lines += table(["NBINS", "Stream", "Result", "Hits", "busy_cnt", "forced_cnt", "late_cnt"], short_rows)
    lines += ["", "The sweep compares each figure that the specification states in",
              "Throughput and Timing-dependent outputs with the measured one."]
    if misses:
        lines += ["These differ:", ""] + ["- %s" % miss for miss in misses]
    else:
        lines += ["Every one is equal."]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Link skew and short-slice sweeps")
    parser.add_argument("--out", required=True)
    parser.add_argument("--nbins", type=int, nargs="+", default=[16, 32, 36, 48])
    parser.add_argument("--rtl", nargs="+", help="RTL folder of each NBINS, in the same order")
    parser.add_argument("--model-nbins", type=int, help="generate every run at this NBINS (fault run)")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--spec", default=os.path.join(ROOT, "doc", "spec.rst"))
    parser.add_argument("--section", help="write the record section here")
    parser.add_argument("--results", help="judge the results saved by an earlier sweep; run nothing")
    arguments = parser.parse_args()

    if arguments.results:
        results = json.load(open(arguments.results))
    else:
        if not arguments.rtl or len(arguments.rtl) != len(arguments.nbins):
            parser.error("--rtl needs one folder for each NBINS")
        sweep = Sweep(arguments)
        skew_jobs = [series for series in SKEW_SERIES if series[0] in arguments.nbins]
        short_jobs = [(nbins,) + stream for nbins in arguments.nbins for stream in SHORT_STREAMS]
        say("sweeps: %d skew series and %d short-slice runs at NBINS %s, %d at a time"
            % (len(skew_jobs), len(short_jobs), " ".join(map(str, arguments.nbins)), arguments.jobs))

        # Run the longest series first
        skew_jobs.sort(key=lambda series: -series[1])
        with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
            skew_futures = [pool.submit(sweep.skew_series, *series) for series in skew_jobs]
            short_futures = [pool.submit(sweep.short_stream, *stream) for stream in short_jobs]
            results = dict(skew=[future.result() for future in skew_futures],
                           short=[future.result() for future in short_futures])
        with open(os.path.join(arguments.out, "results.json"), "w") as handle:
            json.dump(results, handle, indent=1)
        say("sweeps: %d runs, results in %s" % (sweep.runs, os.path.join(arguments.out, "results.json")))

    # Judge the runs and figures
    failed = [series["error"] for series in results["skew"] if series["error"]]
    failed += ["NBINS %d %s: %s" % (run["nbins"], run["name"], run["error"]) for run in results["short"] if not run["passed"]]
    complete = {(series["nbins"], series["hits"], series["late_link"]) for series in results["skew"]} \
        == {series[:3] for series in SKEW_SERIES} and not failed
    misses = check_spec(results, arguments.spec) if complete else ["not compared: the sweep is incomplete or failed"]
    for miss in failed + misses:
        say("sweeps: %s" % miss)
    if arguments.section:
        with open(arguments.section, "w") as handle:
            handle.write(section(results, misses if complete else []) if complete else
                         ".. Generated by scripts/skew_sweep.py (make bench-sweeps); do not edit.\n\n"
                         "The link skew and short-slice sweep failed:\n\n"
                         + "".join("- %s\n" % line for line in failed + misses))
    if failed or misses:
        say("SKEW SWEEP FAIL")
        return 1
    say("SKEW SWEEP PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
