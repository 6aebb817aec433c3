#!/usr/bin/env python3
"""Memory budget of a step"""

import argparse
import fcntl
import os
import signal
import subprocess
import sys
import time


# Sum a process tree
def tree_rss_kb(root):
    children = {}
    rss = {}
    for name in os.listdir("/proc"):
        if not name.isdigit():
            continue
        try:
            with open(f"/proc/{name}/stat") as f:
                fields = f.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{name}/statm") as f:
                pages = int(f.read().split()[1])
        except (OSError, IndexError, ValueError):
            continue
        pid = int(name)
        children.setdefault(int(fields[1]), []).append(pid)
        rss[pid] = pages * os.sysconf("SC_PAGE_SIZE") // 1024
    total, todo = 0, [root]
    while todo:
        pid = todo.pop()
        total += rss.get(pid, 0)
        todo.extend(children.get(pid, []))
    return total


# Machine memory in use
def machine_used_kb():
    fields = {}
    with open("/proc/meminfo") as f:
        for line in f:
            name, _, rest = line.partition(":")
            fields[name] = rest.split()
    try:
        return int(fields["MemTotal"][0]) - int(fields["MemAvailable"][0])
    except (KeyError, IndexError, ValueError):
        raise OSError("/proc/meminfo gives no MemTotal or MemAvailable")


# Change the live bookings under the lock
def update(pool, change):
    with open(pool, "a+") as f:
        fcntl.flock(f, fcntl.LOCK_EX)
        f.seek(0)
        entries = [line.split() for line in f if line.strip()]
        entries = [e for e in entries if os.path.exists(f"/proc/{e[0]}")]
        result = change(entries)
        f.seek(0)
        f.truncate()
        f.write("".join(" ".join(e) + "\n" for e in entries))
        return result


# Queue, then book in turn
def take(pool, budget, need, label):
    me = str(os.getpid())
    update(pool, lambda entries: entries.append([me, str(need), "wait", str(time.time_ns()), label]))

    # Start first in line, with room
    def start(entries):
        running = sum(int(e[1]) for e in entries if e[2] == "run")
        queue = sorted((e for e in entries if e[2] == "wait"), key=lambda e: int(e[3]))
        if queue and queue[0][0] == me and (running + need <= budget or running == 0):
            queue[0][2] = "run"
            return running
        return None

    waited = 0
    while True:
        running = update(pool, start)
        if running is not None:
            return running, waited
        time.sleep(10)
        waited += 10


# Return the booking
def give(pool):
    me = str(os.getpid())
    update(pool, lambda entries: entries.__setitem__(slice(None), [e for e in entries if e[0] != me]))


def main():
    ap = argparse.ArgumentParser(description=__doc__)
    ap.add_argument("--gb", type=int, required=True, help="the step's measured peak with headroom; 0 books nothing")
    ap.add_argument("--budget", type=int, default=0, help="GB shared by every step of the pool; 0 runs at once")
    ap.add_argument("--pool", default="build/mem_budget.pool", help="file that books the pool")
    ap.add_argument("--label", required=True, help="the step's name in the pool and the log")
    ap.add_argument("--log", default="build/mem_budget.log", help="file that gets one line a step")
    ap.add_argument("command", nargs=argparse.REMAINDER)
    args = ap.parse_args()
    if not args.command or args.command[0] != "--" or len(args.command) < 2:
        sys.exit("mem_budget: FAIL no command after --")
    if args.budget and args.gb > args.budget:
        sys.exit(f"mem_budget: FAIL {args.label} needs {args.gb} GB, over the budget of {args.budget} GB")
    os.makedirs(os.path.dirname(os.path.abspath(args.log)), exist_ok=True)
    try:
        machine_used_kb()
    except OSError as error:
        sys.exit(f"mem_budget: FAIL {error}")

    waited = 0
    if args.budget and args.gb:
        used, waited = take(args.pool, args.budget, args.gb, args.label)
        print(f"mem_budget: {args.label} starts with {args.gb} GB booked, {used} GB already booked "
              f"of {args.budget} GB, after {waited} s", flush=True)
    start = time.time()
    proc = subprocess.Popen(args.command[1:], start_new_session=False)
    signal.signal(signal.SIGTERM, lambda *_: proc.terminate())

    # Sample the step and the machine
    # The first sample is taken before the exit is polled, so that a step
    # which ends at once still logs the machine's use.
    samples = []
    while True:
        samples.append((tree_rss_kb(proc.pid), machine_used_kb()))
        if proc.poll() is not None:
            break
        time.sleep(5)
    peak, machine_at_peak = max(samples, key=lambda sample: sample[0])
    machine_highest = max(machine for _, machine in samples)
    if args.budget and args.gb:
        give(args.pool)
    peak_gb = peak / 1048576
    line = (f"{args.label} peak {peak_gb:.1f} GB booked {args.gb} GB "
            f"machine at peak {machine_at_peak / 1048576:.1f} GB machine highest {machine_highest / 1048576:.1f} GB "
            f"wall {time.time() - start:.0f} s waited {waited} s exit {proc.returncode}")
    with open(args.log, "a") as f:
        f.write(time.strftime("%H:%M:%S ", time.gmtime()) + line + "\n")
    print(f"mem_budget: {line}", flush=True)
    if args.gb and peak_gb > args.gb:
        print(f"mem_budget: WARN {args.label} peaked above its booking", flush=True)
    sys.exit(proc.returncode)


if __name__ == "__main__":
    main()
