#!/usr/bin/env python3
"""Gunnlod-EVB reference model

Usage:
    python3 model/gunnlod_model.py tests/cases/NAME.stim [--nbins N]
        prints the expected records and status of one stimulus file in the
        expected-file format, on the testbench's clocks; NBINS defaults to the
        core RTL's parameter
    from gunnlod_model import Chip, Timing, read_stim
        Chip(nbins, Timing()).run(events) returns a Result with records,
        status and the time at which the output goes quiet

The slice, sort and scanner rules are modelled exactly.  On the testbench's
clocks the merge, the closes and the sort's busy time follow the RTL cycle by
cycle: a hit is judged in the cycle of the third core_clk edge after its FIFO
write, and a ring position stays busy from its close to the end of its read
pass, so busy drops without output back-pressure are exact.  A lag close
comes in the cycle of the RTL's close less one, as every close does, and an
idle flush in the RTL's cycle, after a close of the cycle before.  The close
queue holds 8 closes and the descriptor queue 4, and a close waits in the
merge while both are full; the model refuses a forced close that would find
them full, since the RTL's close sequence then waits step by step.  The rest
of the timing (scanner, output FIFO and link, ring and reset latencies) is
approximate: it decides only busy drops behind a waiting output, the moment at
which a waiting close goes on, lag closes and idle flushes after a stalled
output, and the moment at which a configuration load or a reset takes effect.
Reset releases and clock stops are counted in clock edges, exactly as the
specification states them.
"""

import argparse
import bisect
import collections
import math
import os
import re
import sys

CORE_PERIOD_NS = 8.51
LINK_PERIOD_NS = 10.0
RING_PERIOD_NS = 100.0
HOST_PERIOD_NS = 10.0

HIT_BEATS = 8
RING_BITS = 128
FIFO_DEPTH = 8

# Close entries from the merge's close port to the scanner: the sort's close queue holds 8,
# the slice buffer's descriptor queue 4 (each entry until its first beat has left for the
# scanner and its last read is issued, which the 4 beats of the buffer's output pipe and FIFO
# allow), and the merge's close register one more, which waits while the close queue is full
CLOSE_QUEUE_DEPTH = 8
DESC_QUEUE_DEPTH = 4
SLICE_BUFFER_BEATS = 4
SLICE_HITS = 512
POSITIONS = 4
COARSE_RANGE = 4096
HALF_COARSE = 2048
TIME_RANGE = 1 << 22
WINDOW = 8

# Sort pipeline, in core cycles from the model's close step (the cycle in which the merge
# writes the hit that passes the slice; the RTL's close follows one cycle later): the prefix
# starts 3 cycles later and reads (NBINS + 3) / 4 groups, the read pass starts 2 cycles after
# the last group and reads one hit a cycle, and the position is free 5 cycles after the
# last read.
PREFIX_START_CYCLES = 3
PREFIX_TAIL_CYCLES = 2
READ_TAIL_CYCLES = 5

CLOCK_NAMES = ("core_clk", "lk0_clk", "lk1_clk", "host_clk", "ring_clk")
LINK_CLOCKS = ("lk0_clk", "lk1_clk")

# Testbench clocks: first rising edge in bench time; stimulus time starts at
# the bench's first rst_n release
BENCH_ORIGIN_NS = 650.0
BENCH_FIRST_EDGE_NS = {"core_clk": 2.0, "lk0_clk": 1.0, "lk1_clk": 6.0, "host_clk": 3.3,
                       "ring_clk": 30.0}

# Edges after a release: a domain leaves reset on the second, a port takes its first transfer on the third
RELEASE_EDGE = 2
ACCEPT_EDGE = 3

FLAG_LAG = 1
FLAG_FORCED = 2
FLAG_OVERFLOW = 4

STATUS_FIELDS = (
    ("late_cnt", 0, 12, "saturate"),
    ("overflow_cnt", 12, 12, "saturate"),
    ("busy_cnt", 24, 12, "saturate"),
    ("jump_cnt", 36, 12, "saturate"),
    ("forced_cnt", 48, 12, "saturate"),
    ("frame_err0", 60, 8, "saturate"),
    ("frame_err1", 68, 8, "saturate"),
    ("overrun0", 76, 8, "saturate"),
    ("overrun1", 84, 8, "saturate"),
    ("lat_max", 92, 3, "maximum"),
    ("lat_viol", 95, 8, "saturate"),
    ("vetoed_cnt", 103, 16, "wrap"),
)

SCATTER_LATENCY = 3

CORE_RTL = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "gunnlod_core.v")


def built_nbins():
    """NBINS as the core's RTL parameter sets it, the one place that holds the built value."""
    with open(CORE_RTL) as handle:
        match = re.search(r"parameter\s+NBINS\s*=\s*(\d+)", handle.read())
    if match is None:
        raise ValueError("no NBINS parameter in " + CORE_RTL)
    return int(match.group(1))


def coarse_of(hit):
    return (hit >> 36) & 0xFFF


def fine_of(hit):
    return (hit >> 26) & 0x3FF


def channel_of(hit):
    return (hit >> 16) & 0x3FF


def energy_of(hit):
    return (hit >> 2) & 0x3FFF


def guard_of(hit):
    return (hit >> 1) & 1


def pileup_of(hit):
    return hit & 1


def time_of(hit):
    return hit >> 26


def make_hit(coarse, fine, channel, energy=0, guard=0, pileup=0):
    return ((coarse & 0xFFF) << 36) | ((fine & 0x3FF) << 26) | ((channel & 0x3FF) << 16) \
        | ((energy & 0x3FFF) << 2) | ((guard & 1) << 1) | (pileup & 1)


def time_distance(first, second):
    difference = (time_of(first) - time_of(second)) % TIME_RANGE
    if difference >= TIME_RANGE // 2:
        difference = TIME_RANGE - difference
    return difference


def make_event(hit, group_start):
    return (fine_of(hit) << 26) | (channel_of(hit) << 16) | (energy_of(hit) << 2) \
        | (pileup_of(hit) << 1) | group_start


def bin_of(hit, nbins):
    return (fine_of(hit) * nbins) >> 10


class Config:
    """Configuration registers, bits 127:0 of the ring word."""

    def __init__(self, link_en=3, veto_win=16, coinc_win=16, lag_max=1024, idle_max=8192,
                 clear_status=0):
        self.link_en = link_en
        self.veto_win = veto_win
        self.coinc_win = coinc_win
        self.lag_max = lag_max
        self.idle_max = idle_max
        self.clear_status = clear_status

    @classmethod
    def from_word(cls, word):
        return cls(link_en=word & 0x3,
                   veto_win=(word >> 2) & 0x3FF,
                   coinc_win=(word >> 12) & 0x3FF,
                   lag_max=(word >> 22) & 0xFFFF,
                   idle_max=(word >> 38) & 0xFFFF,
                   clear_status=(word >> 54) & 1)

    def word(self):
        return (self.link_en & 0x3) | ((self.veto_win & 0x3FF) << 2) \
            | ((self.coinc_win & 0x3FF) << 12) | ((self.lag_max & 0xFFFF) << 22) \
            | ((self.idle_max & 0xFFFF) << 38) | ((self.clear_status & 1) << 54)

    def enabled(self, link):
        return (self.link_en >> link) & 1 == 1


class Timing:
    """Approximate timing of the parts that the testbench does not control."""

    def __init__(self, core_phase=0.0, link_phase=(0.0, 0.0), link_sync=(3, 3), ring_phase=0.0,
                 sort_extra=0, framer_depth=8, framer_latency=2, scan_ahead=5, name="nominal"):
        self.core_phase = core_phase
        self.link_phase = link_phase
        self.link_sync = link_sync
        self.ring_phase = ring_phase
        self.host_first_edge = BENCH_FIRST_EDGE_NS["host_clk"] - BENCH_ORIGIN_NS
        self.sort_extra = sort_extra
        self.framer_depth = framer_depth
        self.framer_latency = framer_latency
        self.scan_ahead = scan_ahead
        self.name = name

    def with_bench_clocks(self):
        """The same latencies on the testbench's own clock phases."""
        def phase(clock, period):
            return (BENCH_FIRST_EDGE_NS[clock] - BENCH_ORIGIN_NS) % period

        return Timing(core_phase=phase("core_clk", CORE_PERIOD_NS),
                      link_phase=(phase("lk0_clk", LINK_PERIOD_NS), phase("lk1_clk", LINK_PERIOD_NS)),
                      link_sync=self.link_sync, ring_phase=phase("ring_clk", RING_PERIOD_NS),
                      sort_extra=self.sort_extra, framer_depth=self.framer_depth,
                      framer_latency=self.framer_latency, scan_ahead=self.scan_ahead,
                      name=self.name + ", bench clocks")


TIMING_VARIANTS = (
    Timing(),
    Timing(core_phase=4.0, link_phase=(3.0, 7.0), link_sync=(2, 4), ring_phase=50.0,
           sort_extra=2, framer_depth=4, framer_latency=3, scan_ahead=4, name="late link 1"),
    Timing(core_phase=7.5, link_phase=(9.0, 1.0), link_sync=(4, 2), ring_phase=99.0,
           sort_extra=0, framer_depth=16, framer_latency=1, scan_ahead=6, name="late link 0"),
    Timing(core_phase=2.0, link_phase=(5.0, 5.0), link_sync=(3, 3), ring_phase=20.0,
           sort_extra=1, framer_depth=6, framer_latency=3, scan_ahead=3, name="slow framer"),
)


class StimulusError(Exception):
    pass


class Clocks:
    """Rising edges of every clock in stimulus time; a stopped span has none."""

    def __init__(self, timing, stops, host_changes):
        self.stops = stops
        self.grid = {"core_clk": (CORE_PERIOD_NS, timing.core_phase),
                     "lk0_clk": (LINK_PERIOD_NS, timing.link_phase[0]),
                     "lk1_clk": (LINK_PERIOD_NS, timing.link_phase[1]),
                     "ring_clk": (RING_PERIOD_NS, timing.ring_phase)}
        self.host_changes = sorted(host_changes)
        self.host_edges = [timing.host_first_edge]

    def stopped(self, clock, time):
        return any(start - 1e-6 <= time <= end + 1e-6 for start, end in self.stops.get(clock, ()))

    def overlaps_stop(self, clock, start, end):
        return any(start - 1e-6 <= stop_end and stop_start <= end + 1e-6
                   for stop_start, stop_end in self.stops.get(clock, ()))

    def host_period(self, time):
        period = HOST_PERIOD_NS
        for start, value in self.host_changes:
            if start <= time:
                period = value
        return period

    # The host clock follows the testbench: each half period takes the period set when it starts
    def extend_host(self, time):
        while self.host_edges[-1] <= time:
            rise = self.host_edges[-1]
            fall = rise + self.host_period(rise) / 2.0
            self.host_edges.append(fall + self.host_period(fall) / 2.0)

    def grid_edges(self, clock, time):
        """Edges from the first one strictly after time, stopped ones included."""
        if clock == "host_clk":
            self.extend_host(time + 1.0)
            index = bisect.bisect_right(self.host_edges, time + 1e-6)
            while True:
                self.extend_host(self.host_edges[-1] + 1.0)
                yield self.host_edges[index]
                index += 1
        period, phase = self.grid[clock]
        number = math.floor((time - phase) / period + 1e-9) + 1
        while True:
            yield phase + number * period
            number += 1

    def edges_after(self, clock, time, count):
        """The first count running edges strictly after time."""
        edges = []
        for edge in self.grid_edges(clock, time):
            if edge <= time + 1e-6 or self.stopped(clock, edge):
                continue
            edges.append(edge)
            if len(edges) == count:
                return edges

    def edge_from(self, clock, time):
        """The first running edge at or after time."""
        return self.edges_after(clock, time - 1e-3, 1)[0]


class ResetTimes:
    """Edges at which each domain and port comes out of one rst_n pulse."""

    def __init__(self, clocks, assert_time, release):
        self.assert_time = assert_time
        self.release = release
        self.domain = {clock: clocks.edges_after(clock, release, RELEASE_EDGE)[-1] for clock in CLOCK_NAMES}
        core = self.domain["core_clk"]

        # Link frame beats, and FIFO writes once the link domain sees the core alive
        self.link_accept = [clocks.edges_after(clock, release, ACCEPT_EDGE)[-1] for clock in LINK_CLOCKS]
        self.fifo_accept = [clocks.edges_after(clock, core, ACCEPT_EDGE)[-1] for clock in LINK_CLOCKS]

        # Ring shifts, and loads once the ring domain sees the core alive
        self.ring_accept = clocks.edges_after("ring_clk", release, ACCEPT_EDGE)[-1]
        self.load_accept = clocks.edges_after("ring_clk", core, ACCEPT_EDGE)[-1]

        # Output records once the core sees the host domain alive
        host_seen = clocks.edges_after("core_clk", self.domain["host_clk"], ACCEPT_EDGE)[-1]
        self.record_accept = max(host_seen, clocks.edges_after("core_clk", core, 1)[0])


def read_stim(path):
    with open(path) as handle:
        return read_stim_lines(handle)


def read_stim_lines(lines):
    events = []
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        kind = words[0]
        time = float(words[1])
        if kind == "hit":
            events.append((kind, time, int(words[2]), int(words[3], 16)))
        elif kind == "ferr":
            events.append((kind, time, int(words[2]), int(words[3])))
        elif kind == "cfg":
            events.append((kind, time, int(words[2], 16)))
        elif kind == "hostclk":
            events.append((kind, time, float(words[2])))
        elif kind == "reset":
            events.append((kind, time, float(words[2])))
        elif kind == "clkstop":
            if words[2] not in CLOCK_NAMES:
                raise StimulusError("unknown clock: " + line.strip())
            events.append((kind, time, words[2], float(words[3])))
        elif kind == "mode":
            events.append((kind, time, int(words[2]), int(words[3])))
        elif kind == "end":
            events.append((kind, time))
        else:
            raise StimulusError("unknown stimulus line: " + line.strip())
    return events


def format_record(record):
    if record[0] == "H":
        return "H %03X %03X %X" % (record[1], record[2], record[3])
    return "E %09X" % record[1]


class StepFlush(str):
    """An empty ring position passed by a forced close: the model queues a flush for it, the
    RTL's close sequence sends nothing, so it holds no close-queue entry."""


class Slice:
    def __init__(self, coarse, position, hits, flags):
        self.coarse = coarse
        self.position = position
        self.hits = hits
        self.flags = flags
        self.close_time = 0.0
        self.close_cycle = 0
        self.array = 0
        self.prefix_end = 0
        self.free_cycle = 0


class Result:
    def __init__(self):
        self.records = []
        self.record_times = []
        self.status = {}
        self.quiet_ns = 0.0
        self.offered = 0
        self.written = 0
        self.events = 0
        self.vetoed = 0
        self.busy_times = []
        self.lag_closes = 0
        self.held_closes = 0
        self.refused_loads = []
        self.trace = []


class Chip:
    """Whole-chip model from the link pads to the output link."""

    def __init__(self, nbins=None, timing=None):
        if nbins is None:
            nbins = built_nbins()
        if not 16 <= nbins <= 48:
            raise ValueError("NBINS must be 16 to 48")
        self.nbins = nbins
        self.timing = timing or Timing()

    # Reset of every domain
    def reset_state(self):
        self.config = Config()
        self.counters = {name: 0 for name, _, _, _ in STATUS_FIELDS}
        self.fifo = [collections.deque(), collections.deque()]
        self.base = 0
        self.base_valid = False
        self.watermark = [0, 0]
        self.watermark_valid = [False, False]
        self.held = [0, 0]
        self.held_valid = [False, False]
        self.pending = collections.deque()
        self.count = [0] * POSITIONS
        self.slice_hits = [[] for _ in range(POSITIONS)]
        self.overflow_flag = [False] * POSITIONS
        self.busy = [False] * POSITIONS
        self.lag_count = 0
        self.idle_count = 0
        self.close_queue = collections.deque()
        self.read_queue = collections.deque()
        self.sorted_queue = collections.deque()
        self.next_array = 0
        self.prefix_free = 0
        self.array_free = [0, 0]
        self.read_free = 0
        self.buffer_used = [False, False]
        self.close_stall = False
        self.closed_last = False
        self.close_waiting = False
        self.held_from = 0
        self.merge_resume = 0
        self.scan_queue = collections.deque()
        self.scan_index = 0
        self.window = collections.deque()
        self.position = 0
        self.decided = 0
        self.history = []
        self.framer_starts = collections.deque()
        self.framer_free = 0.0
        self.framer_exact = False

    # Counter steps
    def count_event(self, name, amount=1):
        self.result.trace.append((0.0, "count " + name))
        for field, _, width, kind in STATUS_FIELDS:
            if field == name:
                limit = (1 << width) - 1
                if kind == "wrap":
                    self.counters[name] = (self.counters[name] + amount) & limit
                else:
                    self.counters[name] = min(limit, self.counters[name] + amount)
                return
        raise KeyError(name)

    # Host clock period at a time
    def host_period(self, time):
        return self.clocks.host_period(time)

    def run(self, events):
        self.result = Result()
        self.reset_state()
        self.host_changes = [(event[1], event[2]) for event in events if event[0] == "hostclk"]
        stops = collections.defaultdict(list)
        for event in events:
            if event[0] == "clkstop":
                stops[event[2]].append((event[1], event[1] + event[3]))
        self.clocks = Clocks(self.timing, stops, self.host_changes)
        resets = [ResetTimes(self.clocks, event[1], event[1] + event[2]) for event in events if event[0] == "reset"]
        end_times = [event[1] for event in events if event[0] == "end"]
        if len(end_times) != 1:
            raise StimulusError("exactly one end line is needed")
        self.check_order(events)
        self.test_spans = self.test_mode_spans(events)
        arrivals, frame_errors = self.link_schedule(events, resets)
        loads = self.ring_schedule(events, resets)
        self.simulate(arrivals, frame_errors, loads, resets, end_times[0])
        self.result.status = dict(self.counters)
        return self.result

    def check_order(self, events):
        previous = -1.0
        for event in events:
            if event[1] < previous:
                raise StimulusError("stimulus times must ascend: %r" % (event,))
            previous = event[1]

    # Test mode spans
    # Test mode puts every domain on core_clk and passes rst_n straight to every flip-flop.
    # The model takes a span only while the chip is idle: no hit completes, no record leaves
    # and the ring is not used, and a frame cut inside it is cut by a reset.
    def test_mode_spans(self, events):
        spans = []
        start = None
        for event in events:
            if event[0] != "mode":
                continue
            if event[3] != 0:
                raise StimulusError("scan shift (scan_en = 1) at %g is not modelled" % event[1])
            if event[2] and start is None:
                start = event[1]
            elif not event[2] and start is not None:
                spans.append((start, event[1]))
                start = None
        if start is not None:
            raise StimulusError("test mode entered at %g is not left" % start)
        for low, high in spans:
            for event in events:
                if event[0] in ("hit", "hostclk", "clkstop") and low - HIT_BEATS * LINK_PERIOD_NS <= event[1] <= high:
                    raise StimulusError("%s at %g inside test mode" % (event[0], event[1]))
                if event[0] == "ferr" and low <= event[1] <= high and not any(event[1] < reset_event[1] <= high for reset_event in events
                                                  if reset_event[0] == "reset"):
                    raise StimulusError("frame at %g in test mode is not cut by a reset" % event[1])
                if event[0] == "cfg" and event[1] - RING_PERIOD_NS <= high \
                        and low <= event[1] + (RING_BITS + 2) * RING_PERIOD_NS:
                    raise StimulusError("configuration at %g meets test mode" % event[1])
        return spans

    # Link beats to FIFO arrivals
    def link_schedule(self, events, resets):
        arrivals = []
        frame_errors = []
        for link in (0, 1):
            clock = LINK_CLOCKS[link]
            sync = self.timing.link_sync[link]
            free = -1e9
            partial = False
            partial_time = 0.0
            for event in events:
                if event[0] not in ("hit", "ferr") or event[2] != link:
                    continue
                start = self.clocks.edge_from(clock, event[1])
                if start < free - 1e-6:
                    raise StimulusError("link %d event at %g overlaps the previous hit" % (link, event[1]))
                beats = HIT_BEATS if event[0] == "hit" else event[3]
                free = start + beats * LINK_PERIOD_NS
                if self.clocks.overlaps_stop(clock, event[1], free):
                    raise StimulusError("link %d event at %g meets a stop of %s" % (link, event[1], clock))

                # Frame beats before the link's third edge after a release are lost
                accepted = True
                for reset in resets:
                    if reset.assert_time <= start < reset.link_accept[link]:
                        accepted = False
                    if partial and partial_time < reset.assert_time <= start:
                        partial = False
                if not accepted:
                    continue
                if event[0] == "ferr":
                    if partial:
                        if start - partial_time >= HIT_BEATS * LINK_PERIOD_NS - 1e-6:
                            raise StimulusError("link %d partial hit at %g is completed by idle beats"
                                                % (link, partial_time))
                        self.add_frame_error(frame_errors, link, start, resets)
                    partial = True
                    partial_time = start
                    continue
                if partial:
                    if start - partial_time >= HIT_BEATS * LINK_PERIOD_NS - 1e-6:
                        raise StimulusError("link %d partial hit at %g is completed by idle beats"
                                            % (link, partial_time))
                    self.add_frame_error(frame_errors, link, start, resets)
                    partial = False
                self.result.offered += 1

                # The FIFO write follows the last beat; the core must be alive in the link domain
                write = start + HIT_BEATS * LINK_PERIOD_NS
                visible = write + sync * CORE_PERIOD_NS
                lost = any(start <= reset.assert_time < visible + CORE_PERIOD_NS
                           or reset.assert_time <= write < reset.fifo_accept[link] for reset in resets)
                # The merge judges the hit in the cycle of the sync-th core edge after the write
                if not lost:
                    arrive = self.clocks.edges_after("core_clk", write, sync)[-1]
                    arrivals.append((arrive, link, event[3], start))
            if partial and not any(partial_time < reset.assert_time for reset in resets):
                raise StimulusError("link %d partial hit at %g is completed by idle beats"
                                    % (link, partial_time))
        arrivals.sort(key=lambda item: (item[0], item[1]))
        frame_errors.sort()
        return arrivals, frame_errors

    def add_frame_error(self, frame_errors, link, start, resets):
        """Count a frame error unless the link domain sees the core in reset when it steps."""
        step = start + LINK_PERIOD_NS
        if not any(reset.assert_time <= step < reset.fifo_accept[link] for reset in resets):
            frame_errors.append((step, link))

    # Ring shifts to configuration loads
    def ring_schedule(self, events, resets):
        loads = []
        previous_load = -1e9
        for event in events:
            if event[0] != "cfg":
                continue
            first_edge = self.clocks.edge_from("ring_clk", event[1])
            load_edge = first_edge + RING_BITS * RING_PERIOD_NS
            if self.clocks.overlaps_stop("ring_clk", event[1], load_edge + RING_PERIOD_NS):
                raise StimulusError("configuration at %g meets a stop of ring_clk" % event[1])

            # Shifts must all be taken; a load is refused while the ring sees the core in reset
            refused = False
            for reset in resets:
                if first_edge - RING_PERIOD_NS <= reset.assert_time <= load_edge \
                        or reset.assert_time < first_edge < reset.ring_accept:
                    raise StimulusError("configuration at %g overlaps a reset" % event[1])
                if reset.assert_time <= load_edge < reset.load_accept:
                    refused = True
            if load_edge - previous_load < 8 * RING_PERIOD_NS:
                raise StimulusError("configuration loads closer than 8 ring cycles")
            previous_load = load_edge
            if refused:
                self.result.refused_loads.append(load_edge)
            else:
                loads.append((load_edge + 3 * CORE_PERIOD_NS, Config.from_word(event[2])))
        return loads

    def simulate(self, arrivals, frame_errors, loads, resets, end_time):
        timing = self.timing
        arrival_index = 0
        error_index = 0
        load_index = 0
        reset_index = 0
        core_release = -1e9
        self.record_blocks = [(reset.assert_time, reset.record_accept) for reset in resets]
        cycle = 0
        last_input = max([item[0] for item in arrivals] + [item[0] for item in loads] + [0.0])
        while True:
            now = timing.core_phase + cycle * CORE_PERIOD_NS
            self.cycle = cycle
            cycle += 1

            # Apply a reset, which clears every domain at once
            if reset_index < len(resets) and resets[reset_index].assert_time <= now:
                reset = resets[reset_index]
                reset_index += 1
                self.check_quiet_at_reset(reset.assert_time)
                self.reset_state()
                core_release = reset.domain["core_clk"]
                while arrival_index < len(arrivals) and arrivals[arrival_index][0] < reset.release:
                    arrival_index += 1
                while error_index < len(frame_errors) and frame_errors[error_index][0] < reset.release:
                    error_index += 1
                while load_index < len(loads) and loads[load_index][0] < reset.release:
                    load_index += 1

            # Enter test mode only with the chip idle
            for low, _ in self.test_spans:
                if low <= now < low + CORE_PERIOD_NS and not (self.empty() and self.quiet_before(low)):
                    raise StimulusError("test mode at %g while the chip is busy" % low)

            # Run no cycle while the core clock stops or the core is in reset
            if now <= core_release or self.clocks.stopped("core_clk", now):
                continue

            # Apply configuration loads
            while load_index < len(loads) and loads[load_index][0] <= now:
                self.apply_load(loads[load_index][1])
                load_index += 1

            # Count frame errors
            while error_index < len(frame_errors) and frame_errors[error_index][0] <= now:
                self.count_event("frame_err%d" % frame_errors[error_index][1])
                error_index += 1

            # Fill the link FIFOs
            while arrival_index < len(arrivals) and arrivals[arrival_index][0] <= now + 1e-6:
                _, link, hit, _ = arrivals[arrival_index]
                arrival_index += 1
                if len(self.fifo[link]) >= FIFO_DEPTH:
                    self.count_event("overrun%d" % link)
                else:
                    self.fifo[link].append(hit)

            self.merge_step(now)
            self.close_step(now)
            self.sort_step(now)
            self.scan_step(now)

            # Stop once every input is in and the chip is empty
            if now > last_input and arrival_index >= len(arrivals) and reset_index >= len(resets) \
                    and self.empty():
                break
            if now > end_time + 1e6:
                raise StimulusError("the model did not go quiet")
        last_record = max([item[1] for item in self.result.record_times] + [0.0])
        self.result.quiet_ns = max(now, last_record)

    def empty(self):
        return not (self.base_valid or any(self.held_valid) or self.pending or self.fifo[0] or self.fifo[1]
                    or self.close_queue or self.read_queue or self.sorted_queue or self.scan_queue
                    or self.decided < self.position)

    def quiet_before(self, time):
        return all(received < time - 100.0 for _, _, received, _ in self.result.record_times[-1:])

    def check_quiet_at_reset(self, assert_time):
        if any(isinstance(item, Slice) for queue in (self.close_queue, self.read_queue, self.sorted_queue)
               for item in queue) \
                or any(item[0] == "slice" for item in self.scan_queue):
            raise StimulusError("reset at %g while slices wait for the output" % assert_time)
        if self.decided < self.position:
            raise StimulusError("reset at %g while the veto window holds hits" % assert_time)

        # Drop records that the reset cuts off or that never left the FIFO
        # A record timed from a host clock restart is exact; any other needs 100 ns of margin.
        while self.result.record_times:
            start, end, received, exact = self.result.record_times[-1]
            if exact and abs(received - assert_time) < 1.0:
                raise StimulusError("reset at %g within 1 ns of a record's last beat" % assert_time)
            if received < assert_time - (0.0 if exact else 100.0):
                break
            if not exact:
                raise StimulusError("reset at %g while the output link is busy (last record ends %g)"
                                    % (assert_time, end))
            record = self.result.records.pop()
            self.result.record_times.pop()
            if record[0] == "E":
                self.result.events -= 1
            self.result.trace.append((assert_time, "record cut " + format_record(record)))

    def apply_load(self, config):
        self.result.trace.append((0.0, "load %X" % config.word()))
        was_enabled = [self.config.enabled(0), self.config.enabled(1)]
        self.config = config
        for link in (0, 1):
            if was_enabled[link] and not config.enabled(link):
                self.watermark_valid[link] = False
                self.held_valid[link] = False
        if config.clear_status:
            for name in self.counters:
                self.counters[name] = 0

    # Merge: one hit per cycle, older coarse time first
    def merge_step(self, now):
        for link in (0, 1):
            if not self.config.enabled(link):
                self.fifo[link].clear()
        heads = [self.fifo[link][0] if self.fifo[link] else None for link in (0, 1)]

        # A close of the slice step before stalls the merge for one cycle
        stall = self.close_stall
        self.close_stall = False
        if stall and (self.pending or heads != [None, None]):
            return
        if self.pending:
            self.judge_pending(now)
            return
        if self.cycle < self.merge_resume and heads != [None, None]:
            return
        if heads[0] is None and heads[1] is None:
            self.idle_count += 1

            # A close in the cycle before, which is the RTL's close cycle, goes first; the
            # flush follows a cycle later, unless a hit is taken in between
            if self.idle_count >= self.config.idle_max and not self.closed_last:
                self.idle_count = 0
                self.idle_flush(now)
            return
        if heads[0] is not None and heads[1] is not None:
            difference = (coarse_of(heads[1]) - coarse_of(heads[0])) % COARSE_RANGE
            link = 1 if difference >= HALF_COARSE else 0
        else:
            link = 0 if heads[0] is not None else 1
        hit = self.fifo[link].popleft()
        self.idle_count = 0
        self.take(link, hit, now)

    def far_ahead(self, hit):
        if not self.base_valid:
            return False
        distance = (coarse_of(hit) - self.base) % COARSE_RANGE
        return POSITIONS <= distance < HALF_COARSE

    def take(self, link, hit, now):
        if self.held_valid[link]:
            held = self.held[link]
            self.held_valid[link] = False
            if not self.far_ahead(held):
                self.judge(link, held, now)
            elif (coarse_of(hit) - coarse_of(held)) % COARSE_RANGE < HALF_COARSE:
                self.force_close(now)
                self.count_event("forced_cnt")
                self.base_valid = False
                self.watermark_valid = [False, False]
                self.pending.append((link, held, True))
                self.pending.append((link, hit, False))
                return
            else:
                self.count_event("jump_cnt")

            # The held hit takes the cycle, and the link's next hit is judged in the next one
            self.pending.append((link, hit, False))
            self.merge_resume = self.cycle + 1
            return
        if not self.base_valid:
            self.pending.append((link, hit, False))
            self.judge_pending(now)
            return
        self.judge(link, hit, now)

    def judge_pending(self, now):
        """Judge one waiting hit; a hit that loads the base waits while its position is busy."""
        link, hit, held = self.pending[0]

        # Held hits follow the forced close's sequence, and the merge resumes two cycles after
        # the last of them
        if self.cycle < (self.held_from if held else self.merge_resume):
            return
        if not self.base_valid and self.busy[coarse_of(hit) % POSITIONS]:
            return
        self.pending.popleft()
        if held:
            self.merge_resume = self.cycle + 2
        self.judge(link, hit, now)

    def judge(self, link, hit, now):
        coarse = coarse_of(hit)
        self.result.trace.append((now, "judge link %d coarse %d base %s" % (
            link, coarse, self.base if self.base_valid else "-")))
        if not self.base_valid:
            self.base = coarse
            self.base_valid = True
            self.lag_count = 0
        distance = (coarse - self.base) % COARSE_RANGE
        if distance >= HALF_COARSE:
            self.count_event("late_cnt")
            return
        if distance >= POSITIONS:
            self.held[link] = hit
            self.held_valid[link] = True
            return
        position = coarse % POSITIONS
        if self.busy[position]:
            self.count_event("busy_cnt")
            self.result.busy_times.append(now)
            return
        if self.count[position] == SLICE_HITS:
            self.count_event("overflow_cnt")
            self.overflow_flag[position] = True
            return
        self.count[position] += 1
        self.slice_hits[position].append(hit)
        self.watermark[link] = coarse
        self.watermark_valid[link] = True
        self.result.written += 1
        self.counters["lat_max"] = max(self.counters["lat_max"], SCATTER_LATENCY)

    # Close of the base slice
    def close_base(self, flags, now, close_cycle=None, step=False):
        position = self.base % POSITIONS
        self.result.trace.append((now, "close %d count %d flags %d" % (self.base, self.count[position], flags)))
        if self.count[position] > 0:
            if self.overflow_flag[position]:
                flags |= FLAG_OVERFLOW
            item = Slice(self.base, position, self.slice_hits[position], flags)
            item.close_time = now
            item.close_cycle = self.cycle if close_cycle is None else close_cycle
            self.close_queue.append(item)
            self.busy[position] = True
            if flags & FLAG_LAG:
                self.result.lag_closes += 1
        else:
            self.close_queue.append(StepFlush("flush") if step else "flush")
        self.count[position] = 0
        self.slice_hits[position] = []
        self.overflow_flag[position] = False
        self.base = (self.base + 1) % COARSE_RANGE
        self.lag_count = 0

    def close_entries(self):
        """Closes not yet handed on to the scanner, as the RTL holds them: the sort's close
        queue, the descriptor queue beyond its depth, and the merge's close register."""
        waiting = sum(1 for queue in (self.close_queue, self.read_queue, self.sorted_queue)
                      for item in queue if not isinstance(item, StepFlush))
        unstarted = 0
        for index, item in enumerate(self.scan_queue):
            if isinstance(item[0], StepFlush):
                continue
            if item[0] == "flush" or index > 0:
                unstarted += 1
            elif len(item[3]) - self.scan_index > SLICE_BUFFER_BEATS:
                # The slice at the scanner holds its entry until its last read is issued,
                # while more beats remain than the slice buffer's output holds
                unstarted += 1
        return waiting + max(0, unstarted - DESC_QUEUE_DEPTH)

    def force_close(self, now):
        """Close the open slices as the RTL's sequence does from the next cycle: one ring position
        a cycle, a close at most every other cycle, then the flush token, then the held hits."""
        had_hits = any(self.count)
        closes = sum(1 for count in self.count if count > 0) + 1
        if self.close_entries() + closes > CLOSE_QUEUE_DEPTH + 1:
            raise StimulusError("a forced close at %g meets a close queue of %d entries, which the model "
                                "does not follow" % (now, self.close_entries()))
        cycle = self.cycle + 1
        last_close = None
        for _ in range(POSITIONS):
            has_hits = self.count[self.base % POSITIONS] > 0
            if has_hits and last_close is not None and cycle == last_close + 1:
                cycle += 1
            if has_hits:
                last_close = cycle
            self.close_base(FLAG_FORCED, now, close_cycle=cycle - 1, step=True)
            cycle += 1
        if last_close is not None and cycle == last_close + 1:
            cycle += 1
        self.close_queue.append("flush")
        self.held_from = cycle + 1
        self.merge_resume = cycle + 2
        return had_hits

    def idle_flush(self, now):
        if not self.base_valid and not any(self.held_valid):
            return
        if self.base_valid:
            if self.force_close(now):
                self.count_event("forced_cnt")
        self.base_valid = False
        self.watermark_valid = [False, False]
        order = [link for link in (0, 1) if self.held_valid[link]]
        if len(order) == 2 and (coarse_of(self.held[1]) - coarse_of(self.held[0])) % COARSE_RANGE >= HALF_COARSE:
            order.reverse()
        for link in order:
            self.held_valid[link] = False
            self.pending.append((link, self.held[link], True))

    def passed(self, link):
        if not (self.config.enabled(link) and self.watermark_valid[link]):
            return False
        distance = (self.watermark[link] - self.base) % COARSE_RANGE
        return 1 <= distance < HALF_COARSE

    def close_due(self):
        if not self.base_valid:
            return False
        enabled = [link for link in (0, 1) if self.config.enabled(link)]
        passed = [link for link in enabled if self.passed(link)]
        if enabled and len(passed) == len(enabled):
            return True
        return bool(passed) and self.lag_count + 1 > self.config.lag_max

    def close_step(self, now):
        closed_last = self.closed_last
        self.closed_last = False
        if not self.base_valid:
            self.lag_count = 0
            return
        enabled = [link for link in (0, 1) if self.config.enabled(link)]
        passed = [link for link in enabled if self.passed(link)]

        # The close port takes one close every other cycle
        if closed_last:
            self.lag_count = self.lag_count + 1 if passed else 0
            return

        # A close waits while the close queue is full and the merge's close register holds
        # the last one; the lag timer runs on
        if self.close_entries() > CLOSE_QUEUE_DEPTH and passed:
            self.lag_count += 1
            if not self.close_waiting:
                self.result.held_closes += 1
                self.result.trace.append((now, "close %d waits for the close queue" % self.base))
            self.close_waiting = True
            return
        self.close_waiting = False
        if enabled and len(passed) == len(enabled):
            self.close_base(0, now)
            self.closed_last = True
            self.close_stall = True
        elif passed:
            self.lag_count += 1
            if self.lag_count > self.config.lag_max:
                self.close_base(FLAG_LAG, now)
                self.closed_last = True
                self.close_stall = True
        else:
            self.lag_count = 0

    # Counting sort: prefix, read pass and free, cycle by cycle as the RTL runs them
    # The prefix reads (NBINS + 3) / 4 groups and takes the next slice in the cycle of its
    # last group; the two offset arrays and slice buffers alternate in slice order, and an
    # array takes its next prefix once its read pass has returned its last hit.
    def sort_step(self, now):
        cycle = self.cycle
        groups = (self.nbins + 3) // 4

        # Free the position and hand the slice to the scanner
        while self.sorted_queue:
            item = self.sorted_queue[0]
            if item == "flush":
                self.sorted_queue.popleft()
                self.scan_queue.append((item,))
                continue
            if cycle < item.free_cycle:
                break
            self.sorted_queue.popleft()
            self.busy[item.position] = False
            self.result.trace.append((now, "free %d" % item.position))
            ordered = sorted(item.hits, key=lambda hit: bin_of(hit, self.nbins))
            self.scan_queue.append(("slice", item.array, item, ordered))

        # Start a prefix
        while self.close_queue:
            item = self.close_queue[0]
            if item == "flush":
                self.close_queue.popleft()
                self.read_queue.append(item)
                continue
            if cycle < max(item.close_cycle + PREFIX_START_CYCLES, self.prefix_free,
                           self.array_free[self.next_array]):
                break
            self.close_queue.popleft()
            item.array = self.next_array
            self.next_array ^= 1
            self.array_free[item.array] = float("inf")
            self.prefix_free = cycle + groups
            item.prefix_end = cycle + groups + PREFIX_TAIL_CYCLES
            self.read_queue.append(item)
            break

        # Start a read pass
        while self.read_queue:
            item = self.read_queue[0]
            if item == "flush":
                self.read_queue.popleft()
                self.sorted_queue.append(item)
                continue
            if cycle < max(item.prefix_end, self.read_free) or self.buffer_used[item.array]:
                break
            self.read_queue.popleft()
            hits = len(item.hits)
            self.buffer_used[item.array] = True
            self.read_free = cycle + hits + 1
            item.free_cycle = cycle + hits + READ_TAIL_CYCLES + self.timing.sort_extra
            self.array_free[item.array] = item.free_cycle
            self.sorted_queue.append(item)
            break

    # Scanner: veto stage, then coincidence stage
    def scan_step(self, now):
        blocked = self.framer_occupancy(now) >= self.timing.framer_depth
        if self.scan_queue:
            head = self.scan_queue[0]
            if head[0] == "flush":
                if self.decided < self.position and any(start <= now < end for start, end in self.record_blocks):
                    return
                self.scan_queue.popleft()
                while self.decided < self.position:
                    self.decide(now)
                self.window.clear()
                self.history = []
                return

            # Read ahead into the window and the scanner's input pipeline while the output waits
            if not blocked or self.position - self.decided < WINDOW + self.timing.scan_ahead:
                _, buffer, item, ordered = head
                hit = ordered[self.scan_index]
                self.window.append((self.position, hit, item, self.scan_index == 0))
                self.position += 1
                self.scan_index += 1
                if self.scan_index == len(ordered):
                    self.scan_index = 0
                    self.buffer_used[buffer] = False
                    self.scan_queue.popleft()
        if not blocked and self.position - self.decided >= WINDOW:
            self.decide(now)

    def decide(self, now):
        """Decide the oldest undecided entry once it sees 7 entries on each side."""
        offset = self.decided - self.window[0][0]
        position, hit, item, first = self.window[offset]
        self.decided += 1
        if first:
            self.emit(("H", item.coarse, len(item.hits), item.flags), now)
        vetoed = guard_of(hit) == 1
        if not vetoed:
            for other_position, other, _, _ in self.window:
                if guard_of(other) and abs(other_position - position) < WINDOW \
                        and time_distance(hit, other) <= self.config.veto_win:
                    vetoed = True
                    break
        if vetoed:
            self.count_event("vetoed_cnt")
            self.result.vetoed += 1
        else:
            group_start = 1
            for previous in self.history:
                if abs(channel_of(previous) - channel_of(hit)) <= 1 \
                        and time_distance(previous, hit) <= self.config.coinc_win:
                    group_start = 0
                    break
            self.history.append(hit)
            del self.history[:-WINDOW]
            self.emit(("E", make_event(hit, group_start)), now)
            self.result.events += 1
        while self.window and self.window[0][0] < self.decided - (WINDOW - 1):
            self.window.popleft()

    # Framer: three host cycles a record
    def framer_occupancy(self, now):
        if any(start <= now < end for start, end in self.record_blocks):
            return self.timing.framer_depth
        while self.framer_starts and self.framer_starts[0] <= now:
            self.framer_starts.popleft()
        return len(self.framer_starts)

    def emit(self, record, now):
        period = self.host_period(now)
        start = max(now + self.timing.framer_latency * period, self.framer_free)
        exact = False

        # A record written while the host clock stops leaves on the third edge after the restart
        for stop_start, stop_end in self.clocks.stops.get("host_clk", ()):
            if stop_start <= now <= stop_end:
                restart = self.clocks.edges_after("host_clk", stop_end, ACCEPT_EDGE)[-1]
                exact = self.framer_free <= restart or self.framer_exact
                start = max(restart, self.framer_free)
            elif now < stop_start <= start + 3 * self.host_period(start) + 100.0:
                raise StimulusError("host_clk stops at %g while a record is on the output link" % stop_start)
        period = self.host_period(start)
        end = start + 3 * period

        # The testbench takes the last beat on the falling edge before the host's capture edge
        received = start + 2.5 * period
        self.framer_free = end
        self.framer_exact = exact
        self.framer_starts.append(start)
        self.result.records.append(record)
        self.result.record_times.append((start, end, received, exact))


def main():
    parser = argparse.ArgumentParser(description="Gunnlod-EVB reference model")
    parser.add_argument("stim")
    parser.add_argument("--nbins", type=int, default=None)
    arguments = parser.parse_args()
    result = Chip(arguments.nbins, Timing().with_bench_clocks()).run(read_stim(arguments.stim))
    for record in result.records:
        print(format_record(record))
    for name, _, _, _ in STATUS_FIELDS:
        print("S %s %d" % (name, result.status[name]))
    print("# quiet at %.0f ns" % result.quiet_ns, file=sys.stderr)


if __name__ == "__main__":
    main()
