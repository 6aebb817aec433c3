#!/usr/bin/env python3
"""Worst paths through rerouted clock nets"""

import argparse
import glob
import os
import re
import sys


class TraceError(Exception):
    pass


def read_liberty(paths):
    directions = {}
    clock_pins = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if match and cell is None:
                    cell = match.group(1)
                    cell_depth = depth
                    directions.setdefault(cell, {})
                match = re.match(r'pin\s*\(\s*"?([^")\s]+)"?\s*\)', text)
                if match and cell is not None and pin is None:
                    pin = match.group(1)
                    pin_depth = depth
                if pin is not None:
                    match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                    if match:
                        directions[cell][pin] = match.group(1)
                    if re.match(r'clock\s*:\s*"?true"?', text):
                        clock_pins.setdefault(cell, []).append(pin)
                depth += text.count("{") - text.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    if not directions:
        raise TraceError("no cells read from %s" % " ".join(paths))
    return directions, clock_pins


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    ports = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = clean(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports["%s[%d]" % (name, bit)] = kind
            else:
                ports[name] = kind
    instances = {}
    loads = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
    for cell, name, body in statement.findall(text):
        if cell in ("module", "input", "output", "wire"):
            continue
        pins = {}
        for pin, net in connection.findall(body):
            if net.startswith("{"):
                # Split a bus, MSB first
                bits = [clean(bit) for bit in re.findall(r"\\\S+\s|[^,{}\s]+", net)]
                for index, bit in enumerate(bits):
                    pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
            else:
                pins[pin] = clean(net)
        instances[clean(name)] = (cell, pins)
        for pin, net in pins.items():
            loads.setdefault(net, []).append((clean(name), pin))
    if not instances:
        raise TraceError("no instances read from %s" % path)
    return ports, instances, loads


def read_case_values(sdc):
    values = {}
    with open(sdc) as handle:
        for line in handle:
            match = re.match(r"set_case_analysis\s+(\d)\s+\[get_ports\s+\{?([^}\]]+)\}?\]", line)
            if match:
                values[match.group(2).strip()] = int(match.group(1))
    return values


class Design:
    def __init__(self, ports, instances, loads, directions, clock_pins):
        self.ports = ports
        self.instances = instances
        self.loads = loads
        self.directions = directions
        self.clock_pins = clock_pins

    def is_output(self, inst, pin):
        cell = self.instances[inst][0]
        base = re.sub(r"\[\d+\]$", "", pin)
        direction = self.directions.get(cell, {}).get(pin) or self.directions.get(cell, {}).get(base)
        return direction == "output"

    def driver(self, net):
        if self.ports.get(net) == "input":
            return None
        drivers = [(inst, pin) for inst, pin in self.loads.get(net, []) if self.is_output(inst, pin)]
        if len(drivers) != 1:
            raise TraceError("net %s has %d drivers" % (net, len(drivers)))
        return drivers[0]

    def constant(self, net, case_values):
        inverted = 0
        for _ in range(64):
            if self.ports.get(net) == "input":
                if net not in case_values:
                    raise TraceError("select %s has no case value" % net)
                return case_values[net] ^ inverted
            inst, pin = self.driver(net)
            cell, pins = self.instances[inst]
            if cell.startswith("sg13g2_buf_"):
                net = pins["A"]
            elif cell.startswith("sg13g2_inv_"):
                net = pins["A"]
                inverted ^= 1
            elif cell.startswith("sg13g2_tiehi"):
                return 1 ^ inverted
            elif cell.startswith("sg13g2_tielo"):
                return 0 ^ inverted
            else:
                raise TraceError("select net %s is driven by %s (%s)" % (net, inst, cell))
        raise TraceError("select net %s does not end" % net)

    def clock_nets(self, inst, case_values, data_pin=""):
        cell, pins = self.instances[inst]
        clocks = [pin for pin in self.clock_pins.get(cell, []) if pin in pins]
        if not clocks:
            raise TraceError("%s (%s) has no connected clock pin" % (inst, cell))

        # Pick the data pin's clock
        # An SRAM has a functional and a BIST clock, so take the one sharing the
        # longest prefix.
        def shared(clock):
            return len(os.path.commonprefix([clock, data_pin]))
        clocks.sort(key=lambda clock: (-shared(clock), len(clock)))
        net = pins[clocks[0]]
        nets = []
        for _ in range(64):
            nets.append(net)
            if self.ports.get(net) == "input":
                return nets
            driver, _pin = self.driver(net)
            cell, pins = self.instances[driver]
            if re.match(r"sg13g2_(buf|inv|dlygate)", cell):
                net = pins["A"]
            elif "gcp" in cell:
                net = pins["CLK"]
            elif cell.startswith("sg13g2_mux2_"):
                net = pins["A1"] if self.constant(pins["S"], case_values) else pins["A0"]
            else:
                raise TraceError("clock of %s passes %s (%s)" % (inst, driver, cell))
        raise TraceError("clock of %s does not reach a port" % inst)


def read_report(path, design):
    with open(path) as handle:
        text = handle.read()
    paths = []
    line_pin = re.compile(r"[\^v] (\S+) \(([^)]+)\)\s*$")
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        match = re.search(r"^Endpoint: (\S+)", block, re.M)
        layout = (block.count("data arrival time"), block.count("data required time"), block.count("slack ("))
        if not match or layout != (2, 2, 1):
            raise TraceError("%s: a path of %s cannot be read" % (path, start))
        end = match.group(1)
        arrival, required = block.split("data arrival time", 1)
        sections = {"launch": [], "data": [], "capture": []}
        section = "data" if start in design.ports else "launch"
        for line in arrival.splitlines():
            match = line_pin.search(line)
            if not match:
                continue
            pin, cell = match.groups()
            sections[section].append((pin, cell))
            if section == "launch" and "/" in pin:
                inst, name = pin.rsplit("/", 1)
                if inst in design.instances and name in design.clock_pins.get(design.instances[inst][0], []):
                    section = "data"
        for line in required.split("data required time")[0].splitlines():
            match = line_pin.search(line)
            if match:
                sections["capture"].append(match.groups())
        if section == "launch":
            raise TraceError("%s: no clock pin found on the launch path of %s" % (path, start))
        slack = float(re.search(r"(-?\d+\.\d+)\s+slack \(", block).group(1))
        nets = {name: report_nets(design, pins, path) for name, pins in sections.items()}
        endpoint = sections["data"][-1][0] if sections["data"] else end
        paths.append({"start": start, "end": end, "endpoint": endpoint, "slack": slack, "nets": nets})
    if not paths:
        raise TraceError("no path in %s" % path)
    return paths


def report_nets(design, pins, path):
    nets = []
    for pin, cell in pins:
        if cell in ("in", "out"):
            nets.append(pin)
            continue
        inst, name = pin.rsplit("/", 1)
        if inst not in design.instances or name not in design.instances[inst][1]:
            raise TraceError("%s: pin %s is not in the netlist" % (path, pin))
        net = design.instances[inst][1][name]
        if net not in nets:
            nets.append(net)
    return nets


def worst_endpoints(tsv, side, count):
    rows = []
    with open(tsv) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == side:
                if len(fields) < 7:
                    raise TraceError("%s: slack line cannot be read: %s" % (tsv, line.strip()))
                rows.append((float(fields[4]), fields[5], fields[6], fields[2]))
    rows.sort()
    chosen = []
    seen = set()
    for row in rows:
        if row[1] not in seen:
            seen.add(row[1])
            chosen.append(row)
        if len(chosen) == count:
            break
    if len(chosen) < count:
        raise TraceError("%s: %d %s endpoints, %d wanted" % (tsv, len(chosen), side, count))
    return chosen


def read_listed_nets(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"net_changes: \d+ of the changed are touched, (\d+) other: (.*)$", line)
            if match:
                nets = match.group(2).split()
                if len(nets) != int(match.group(1)):
                    raise TraceError("%s: %s nets counted, %d named" % (path, match.group(1), len(nets)))
                return [net for net in nets if net.startswith("clknet_")]
    raise TraceError("%s has no list of other changed nets" % path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--timing", required=True, help="sign-off timing folder, MODE/CORNER below it")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--nets", required=True, help="eco-net-changes report")
    parser.add_argument("--count", type=int, default=10)
    args = parser.parse_args()

    try:
        listed = read_listed_nets(args.nets)
        print("clock_paths: %d rerouted clock nets: %s" % (len(listed), " ".join(listed)))
        directions, clock_pins = read_liberty(args.liberty)
        design = Design(*read_netlist(args.netlist), directions, clock_pins)
        print("clock_paths: %d instances in %s" % (len(design.instances), args.netlist))
        folders = sorted(glob.glob(os.path.join(args.timing, "*", "*", "sta.tsv")))
        if not folders:
            raise TraceError("no MODE/CORNER/sta.tsv under %s" % args.timing)
    except (OSError, TraceError) as error:
        print("clock_paths: FAIL: %s" % error)
        return 1

    failures = 0
    hits = 0
    judged = 0
    reported_hits = 0
    reported = 0
    compared = 0
    for tsv in folders:
        folder = os.path.dirname(tsv)
        scene = os.path.relpath(folder, args.timing)
        try:
            case_values = read_case_values(os.path.join(folder, "effective.sdc"))
            for side, word in (("max", "setup"), ("min", "hold")):
                paths = read_report(os.path.join(folder, word + ".rpt"), design)

                # Check the trace
                for path in paths:
                    reported += 1
                    for part, inst in (("launch", path["start"]), ("capture", path["end"])):
                        report = set(path["nets"][part])
                        if inst in design.ports or len(report) < 2:
                            continue
                        pin = path["endpoint"].rsplit("/", 1)[-1] if part == "capture" else ""
                        traced = set(design.clock_nets(inst, case_values, pin))
                        compared += 1
                        if traced != report:
                            raise TraceError("%s %s: %s clock of %s traced over %s, reported over %s"
                                             % (scene, word, part, inst, sorted(traced), sorted(report)))
                    through = sorted(set(listed) & set(sum(path["nets"].values(), [])))
                    if through:
                        reported_hits += 1

                # Judge the worst endpoints
                for slack, endpoint, startpoint, role in worst_endpoints(tsv, side, args.count):
                    judged += 1
                    launch = []
                    if "/" in startpoint:
                        inst, pin = startpoint.rsplit("/", 1)
                        launch = design.clock_nets(inst, case_values, pin)
                    if "/" not in endpoint:
                        raise TraceError("%s %s: endpoint %s is a port" % (scene, word, endpoint))
                    inst, pin = endpoint.rsplit("/", 1)
                    capture = design.clock_nets(inst, case_values, pin)
                    data = "not in the report"
                    for path in paths:
                        if path["endpoint"] == endpoint and abs(path["slack"] - slack) < 0.001:
                            data = ", ".join(sorted(set(listed) & set(path["nets"]["data"]))) or "-"
                    through_launch = [net for net in launch if net in listed]
                    through_capture = [net for net in capture if net in listed]
                    if through_launch or through_capture:
                        hits += 1
                    print("clock_paths: %s %s %+.4f %s from %s: launch %s; capture %s; data %s"
                          % (scene, role, slack, endpoint, startpoint,
                             " ".join(through_launch) or "-", " ".join(through_capture) or "-", data))
        except (OSError, TraceError, KeyError, ValueError) as error:
            print("clock_paths: FAIL: %s: %s" % (scene, error))
            failures += 1

    print("clock_paths: %d of %d worst endpoints (%d a side in %d scenes) have a launch or capture clock "
          "through a rerouted clock net" % (hits, judged, args.count, len(folders)))
    print("clock_paths: %d of %d reported paths run through one; %d reported clock paths agree with the trace"
          % (reported_hits, reported, compared))
    if failures:
        print("clock_paths: FAIL, %d scenes could not be read or traced" % failures)
        return 1
    print("clock_paths: PASS, every worst path read and traced")
    return 0


if __name__ == "__main__":
    sys.exit(main())
