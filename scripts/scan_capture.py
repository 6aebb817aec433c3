#!/usr/bin/env python3
"""Scan capture check"""

import argparse
import json
import os
import random
import re
import sys

CHAINS = 8
FLOP = re.compile(r"^sg13g2_sdfrbpq_\d+$")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
LATCH = re.compile(r"^sg13g2_dllrq_\d+$")
MUX = re.compile(r"^sg13g2_mux2_\d+$")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\);\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
REGISTER = re.compile(r"\$_[A-Z0-9_]+_$")
SET_REGISTER = re.compile(r"\$_DFFE?_[PN][PN]1[PN]?_$")


def entry_port(chain):
    return "lk0_d[%d]" % chain if chain < 6 else "lk1_d[%d]" % (chain - 6)


def read_netlist(path):
    """Cells of a flat netlist: name to (cell type, pins), and each net's driving cell."""
    with open(path) as handle:
        text = handle.read()
    body = text[text.index(";", text.index("module ")) + 1:]
    cells = {}
    drivers = {}
    for statement in body.split(";\n"):
        match = INSTANCE.match(statement + ";")
        if not match or match.group(1) in ("input", "output", "wire", "module", "endmodule"):
            continue
        kind, name = match.group(1), match.group(2).strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3) + " ")}
        cells[name] = (kind, pins)
        for output in ("Q", "X", "Y"):
            if output in pins:
                drivers[pins[output]] = name
    return cells, drivers


def source_of(net, cells, drivers):
    """The scan flop or input port that drives net through buffers, inverter pairs and lockup
    latches; an odd number of inverters names the inverter instead."""
    inverted = False
    for _ in range(100):
        name = drivers.get(net)
        if name is None:
            return ("port", net) if not inverted else ("inverted", net)
        kind, pins = cells[name]
        if FLOP.match(kind):
            return ("flop", name) if not inverted else ("inverted", name)
        if BUFFER.match(kind):
            net = pins["A"]
        elif INVERTER.match(kind):
            net = pins["A"]
            inverted = not inverted
        elif LATCH.match(kind):
            net = pins["D"]
        else:
            return ("cell", name)
    return ("loop", net)


def trace_chains(cells, drivers, spares=frozenset()):
    """Every chain from its entry port, head first, and the flop behind each out_d bit.
    Tied spare flops share their tie nets and stand on no chain."""
    successor = {}
    for name, (kind, pins) in cells.items():
        if FLOP.match(kind) and name not in spares:
            source = source_of(pins["SCD"], cells, drivers)
            if source in successor:
                raise SystemExit("scan capture: %s and %s both shift from %s"
                                 % (successor[source], name, source[1]))
            successor[source] = name
    chains = []
    for chain in range(CHAINS):
        order = []
        current = successor.get(("port", entry_port(chain)))
        while current is not None and len(order) <= len(cells):
            order.append(current)
            current = successor.get(("flop", current))
        chains.append(order)

    # Find the scan-out mux tails
    tails = []
    for chain in range(CHAINS):
        net = "out_d[%d]" % chain
        name = drivers.get(net)
        while name is not None and BUFFER.match(cells[name][0]):
            net = cells[name][1]["A"]
            name = drivers.get(net)
        if name is None or not MUX.match(cells[name][0]):
            tails.append(None)
            continue
        pins = cells[name][1]
        tails.append([source_of(pins[pin], cells, drivers) for pin in ("A0", "A1")])
    return chains, tails


def spare_flops(cells):
    """Spare flops (spare_*) whose D, SCD and SCE sit on tie cells and whose Q drives nothing."""
    ties = {pins[pin] for kind, pins in cells.values() if kind.startswith("sg13g2_tie")
            for pin in ("L_LO", "L_HI") if pin in pins}
    loads = {}
    for kind, pins in cells.values():
        for pin, net in pins.items():
            loads[net] = loads.get(net, 0) + 1
    spares = set()
    for name, (kind, pins) in cells.items():
        if not FLOP.match(kind) or not name.startswith("spare_"):
            continue
        if all(pins.get(pin) in ties for pin in ("D", "SCD", "SCE")) and loads.get(pins.get("Q"), 1) <= 1:
            spares.add(name)
    return spares


# Map chained spares
ALIASES = {}


def rtl_name(flop):
    """The RTL register bit of a netlist flop, as a path below the core."""
    name = flop[1:] if flop.startswith("\\") else flop
    if name in ALIASES:
        return ALIASES[name]
    return REGISTER.sub("", name).replace("/", ".")


def inverted(flop):
    """A register that resets to 1 sits in a reset-to-0 flop that holds its complement."""
    return SET_REGISTER.search(flop) is not None


def read_lengths(report):
    lengths = {}
    with open(report) as handle:
        for line in handle:
            alias = re.match(r"^scan: spare (spare_\w+) in chain \d+ as (\S+)$", line)
            if alias:
                ALIASES[alias.group(1)] = alias.group(2).replace("/", ".")
            match = re.match(r"^scan: chain (\d+) from (\S+) to out_d\[(\d+)\], (\d+) flops", line)
            if match and match.group(2) == entry_port(int(match.group(1))) \
                    and match.group(1) == match.group(3):
                lengths[int(match.group(1))] = int(match.group(4))
    return lengths


def prepare(arguments):
    cells, drivers = read_netlist(arguments.netlist)
    spares = spare_flops(cells)
    flops = sum(1 for name, (kind, _) in cells.items() if FLOP.match(kind) and name not in spares)
    chains, tails = trace_chains(cells, drivers, spares)
    lengths = read_lengths(arguments.report)
    print("scan capture: %d cells, %d scan flops in %s, %d tied spare flops apart"
          % (len(cells), flops, arguments.netlist, len(spares)))

    # Hold chains to the report
    faults = 0
    for chain, order in enumerate(chains):
        tail_ok = tails[chain] is not None and order and ("flop", order[-1]) in tails[chain]
        print("scan capture: chain %d from %s, %d flops traced, %s in the stitch report, tail %s at out_d[%d]"
              % (chain, entry_port(chain), len(order), lengths.get(chain, "none"),
                 rtl_name(order[-1]) if order else "-", chain))
        if len(order) != lengths.get(chain) or not tail_ok:
            print("scan capture: chain %d does not match the stitch report or its output" % chain)
            faults += 1
    if sum(len(order) for order in chains) != flops:
        print("scan capture: the chains hold %d of %d scan flops" % (sum(len(order) for order in chains), flops))
        faults += 1
    if faults:
        raise SystemExit("scan capture: %d chain faults" % faults)

    # Draw the pattern
    longest = max(len(order) for order in chains)
    generator = random.Random(arguments.seed)
    pattern = [[generator.randint(0, 1) for _ in range(CHAINS)] for _ in range(longest)]
    os.makedirs(arguments.out, exist_ok=True)
    header = "// Generated by scripts/scan_capture.py from %s; do not edit.\n" % arguments.netlist
    with open(os.path.join(arguments.out, "pattern.mem"), "w") as handle:
        handle.write(header)
        for bits in pattern:
            handle.write("".join(str(bits[chain]) for chain in reversed(range(CHAINS))) + "\n")

    # Place the loaded bits
    loaded = {}
    with open(os.path.join(arguments.out, "capture_load.svh"), "w") as load, \
            open(os.path.join(arguments.out, "capture_dump.svh"), "w") as dump:
        load.write(header)
        dump.write(header)
        for chain, order in enumerate(chains):
            for position, flop in enumerate(order):
                value = pattern[longest - 1 - position][chain]
                loaded[(chain, position)] = value
                invert = "~" if inverted(flop) else ""
                load.write("dut.%s = 1'b%d;\n" % (rtl_name(flop), value ^ inverted(flop)))
                dump.write('$display("capture %d %d %%b", %sdut.%s);\n' % (chain, position, invert, rtl_name(flop)))
    with open(os.path.join(arguments.out, "chains.json"), "w") as handle:
        json.dump({"longest": longest, "seed": arguments.seed,
                   "chains": [[rtl_name(flop) for flop in order] for order in chains],
                   "loaded": [[loaded[(chain, position)] for position in range(len(order))]
                              for chain, order in enumerate(chains)]}, handle)
    with open(os.path.join(arguments.out, "lengths.f"), "w") as handle:
        for chain, order in enumerate(chains):
            handle.write("+length_%d=%d\n" % (chain, len(order)))
        handle.write("+pattern=%s\n" % os.path.join(arguments.out, "pattern.mem"))
    print("scan capture: pattern of %d cycles, seed %d; %d flops hold their register's complement"
          % (longest, arguments.seed, sum(inverted(flop) for order in chains for flop in order)))


def read_bits(path, word):
    bits = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 4 and fields[0] == word:
                bits[(int(fields[1]), int(fields[2]))] = fields[3].lower()
    return bits


def judge(arguments):
    with open(os.path.join(arguments.out, "chains.json")) as handle:
        plan = json.load(handle)
    predicted = read_bits(os.path.join(arguments.out, "rtl.log"), "capture")
    unloaded = read_bits(os.path.join(arguments.out, "netlist.log"), "unload")
    if arguments.flip:
        chain, position = (int(part) for part in arguments.flip.split(":"))
        value = predicted.get((chain, position))
        predicted[(chain, position)] = {"0": "1", "1": "0"}.get(value, value)
        print("scan capture: predicted bit of chain %d position %d flipped" % (chain, position))

    # Compare the unloaded bits
    passed = 0
    failed = 0
    totals = [0, 0, 0]
    for chain, order in enumerate(plan["chains"]):
        length = len(order)
        compared = unknown = wrong = changed = 0
        shown = 0
        for position in range(length):
            expected = predicted.get((chain, position))
            seen = unloaded.get((chain, length - 1 - position))
            if expected is None or seen is None:
                wrong += 1
                if shown < 4:
                    print("FAULT chain %d position %d (%s): no %s" % (chain, position, order[position],
                          "prediction" if expected is None else "unloaded bit"))
                    shown += 1
                continue
            if expected not in ("0", "1"):
                unknown += 1
                continue
            compared += 1
            if expected != str(plan["loaded"][chain][position]):
                changed += 1
            if seen != expected:
                wrong += 1
                if shown < 4:
                    print("FAULT chain %d position %d (%s): unloaded %s, RTL predicts %s"
                          % (chain, position, order[position], seen, expected))
                    shown += 1
        ok = wrong == 0 and compared > 0 and changed > 0
        print("chain %d: %d flops, %d bits compared, %d changed by the capture, %d unknown in the RTL, %d wrong: %s"
              % (chain, length, compared, changed, unknown, wrong, "pass" if ok else "FAIL"))
        totals[0] += compared
        totals[1] += changed
        totals[2] += unknown
        passed += ok
        failed += not ok
    print("scan capture: %d bits compared, %d changed by the capture, %d left unknown by the RTL"
          % tuple(totals))
    print("%d passed, %d failed" % (passed, failed))
    return 0 if failed == 0 else 1


def main():
    parser = argparse.ArgumentParser(description="Scan capture check")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("prepare", help="trace every chain, draw a pattern and write the files that both simulations read")
    command.add_argument("--netlist", required=True)
    command.add_argument("--report", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--seed", type=int, default=1)
    command = commands.add_parser("judge", help="compare the bits unloaded from the netlist with the RTL's prediction")
    command.add_argument("--out", required=True)
    command.add_argument("--flip", help="CHAIN:POSITION, one predicted bit inverted to see the check fail")
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
