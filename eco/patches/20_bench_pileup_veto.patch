diff -ruN a/design.json b/design.json
--- a/design.json
+++ b/design.json
@@ -48,7 +48,8 @@
       "+test=ring",
       "+test=backpressure",
       "+test=scanner",
-      "+test=capacity"
+      "+test=capacity",
+      "+test=pileup"
     ]
   },
   "spec": "doc/spec.rst",
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -44,6 +44,7 @@
     "close_phase": 2613,
     "lag_hold": 2614,
     "close_hold": 2615,
+    "pileup": 2610,
 }
 
 HIT_NS = 80
@@ -82,6 +83,7 @@
         self.notes = []
         self.exact_from = None
         self.sections = []
+        self.read_back = False
 
     # Stimulus lines
     def send(self, link, hit, time=None, exact=False):
@@ -970,10 +972,11 @@
     return case
 
 
-def case_scanner(nbins):
-    case = Case("scanner", nbins, "design-review cases DR-01 (interleaved groups, vetoed group head) "
-                "and DR-02 (veto and coincidence across a slice boundary, both directions), the "
-                "position windows of both stages, and a flush between consecutive slices")
+def case_scanner(nbins, case=None):
+    if case is None:
+        case = Case("scanner", nbins, "design-review cases DR-01 (interleaved groups, vetoed group head) "
+                    "and DR-02 (veto and coincidence across a slice boundary, both directions), the "
+                    "position windows of both stages, and a flush between consecutive slices")
     case.configure(400, veto_win=20, coinc_win=20, **RUN_CONFIG)
     state = {"time": 14000, "coarse": 100}
 
@@ -1224,9 +1227,140 @@
     case.send(1, case.random_hit(1, held + 2, time + 1000), time + 1000)
     return case
 
+# Pile-up veto (configuration bit 55, release 1.2)
+# Windows of 20 fine units, lag_max 600 and idle_max 1500 core cycles: each phase ends in
+# an idle flush 12.8 us after its last hit, which empties the veto window before the next
+# load. The mid-slice loads land while the scanner waits with the last 8 hits of the stream
+# in the window, at least 1 us from every hit's arrival, close and departure.
+PILEUP_WINDOWS = dict(veto_win=20, coinc_win=20, lag_max=600, idle_max=1500)
+PILEUP_FILLER_FINE = 1000
+
+# Slices of link 0 hits (fine, channel, guard, pileup), each with a link 1 filler hit
+# (pile-up flag as given) at fine 1000 that keeps link 1's watermark moving
+PILEUP_PATTERN = (
+    # Isolated pile-up hits
+    ([(100, 40, 0, 1), (200, 80, 0, 0), (300, 120, 0, 1), (400, 160, 0, 0)], 0),
+    # A pile-up hit 10 fine units from a guard hit (vetoed once), and one far from it
+    ([(100, 40, 1, 0), (110, 300, 0, 1), (500, 200, 0, 1)], 0),
+    # A guard hit with its pile-up flag, and a plain hit far from it
+    ([(100, 40, 1, 1), (300, 100, 0, 0)], 0),
+    # A pile-up hit that would start a group of channels 50 to 52
+    ([(100, 50, 0, 1), (105, 51, 0, 0), (110, 52, 0, 0)], 0),
+    # A pile-up hit that would join channels 60 and 62 into one group
+    ([(100, 60, 0, 0), (105, 61, 0, 1), (110, 62, 0, 0)], 0),
+    # A pile-up hit that would join a group as its last member
+    ([(100, 20, 0, 0), (108, 21, 0, 1), (600, 220, 0, 0)], 0),
+    # Every hit vetoed with the bit at 1: pile-up hits, a guard hit, a pile-up filler
+    ([(100, 70, 0, 1), (300, 90, 0, 1), (600, 30, 1, 0)], 1),
+)
+
+
+def pileup_block(case, time, coarse, pattern=PILEUP_PATTERN):
+    """One slice a pattern entry from coarse on; returns the time after its last hit."""
+    for offset, (hits, filler_pileup) in enumerate(pattern):
+        slice_coarse = coarse + offset
+        case.send(1, make_hit(slice_coarse, PILEUP_FILLER_FINE, 900 + offset, case.energy(), 0, filler_pileup),
+                  time)
+        for fine, channel, guard, pileup in hits:
+            time = case.send(0, make_hit(slice_coarse, fine, channel, case.energy(), guard, pileup), time + 200)
+        time += 600
+    return max(case.link_free)
+
+
+def pileup_load(case, effect, **fields):
+    """Load a configuration whose effect lands at effect, at least 26.5 us after the previous
+    configuration's start, so that the bench shifts it on time after reading the status."""
+    start = int(effect - config_effect_ns(0))
+    configs = [event[0] for event in case.events if event[2].startswith("cfg ")]
+    if configs and start < max(configs) + READ_BACK_SPACING_NS:
+        raise RuntimeError("%s: configuration at %d ns too close to the one at %d ns"
+                           % (case.name, start, max(configs)))
+    return case.configure(start, **fields)
+
+
+def pileup_mid_slice(case, time, coarse, pileups, value):
+    """A slice of 12 link 0 hits with pile-up flags at the given stream positions, closed by
+    one hit of the next slice on each link. The scanner passes its first 4 hits and waits with
+    the last 8 in the window; a load sets pileup_veto to value 5 us after the close, and the
+    next slices' hits and the idle flush then push the 8 out. Returns a time 1.5 us after
+    the idle flush."""
+    for number in range(12):
+        hit = make_hit(coarse, 40 + 80 * number, 20 + 30 * number, case.energy(), 0,
+                       1 if number in pileups else 0)
+        time = case.send(0, hit, time) + 200
+    case.send(0, make_hit(coarse + 1, 100, 500, case.energy(), 0, 1), time)
+    closed = case.send(1, make_hit(coarse + 1, 600, 900, case.energy()), time + 200)
+    effect = pileup_load(case, closed + 5000, pileup_veto=value, **PILEUP_WINDOWS)
+    time = effect + 2000
+    for number in range(3):
+        case.send(0, make_hit(coarse + 2, 100 + 100 * number, 600 + 4 * number, case.energy(), 0,
+                              1 if number == 1 else 0), time + 200 * number)
+    case.send(1, make_hit(coarse + 2, 700, 901, case.energy()), time + 100)
+    case.send(0, make_hit(coarse + 3, 100, 700, case.energy(), 0, 1), time + 1000)
+    case.send(1, make_hit(coarse + 3, 700, 902, case.energy()), time + 1200)
+    return max(case.link_free) + 12800 + 1500
+
+
+def case_pileup(nbins):
+    case = Case("pileup", nbins, "the scanner run's stimulus, then pileup_veto (configuration bit 55) "
+                "at 0 and at 1: isolated pile-up hits, pile-up hits near guard hits, a guard hit with "
+                "its pile-up flag, pile-up hits that would start, bridge or join coincidence groups, a "
+                "slice whose hits are all vetoed; loads that change the bit while the last 8 hits of a "
+                "slice wait in the veto window (1 to 0 and 0 to 1); a reset with every clock running "
+                "and a reset of the ring alone, each with the bit at 1; every counter read back through "
+                "the ring after each phase")
+    case.read_back = True
+    fields = dict(pileup_veto=1, **PILEUP_WINDOWS)
+
+    # The scanner run's stimulus and seed, with pileup_veto at its reset value 0: its counters
+    # are read back after configuration 2, which brings out the snapshot of configuration 1
+    case_scanner(nbins, case)
+    start = max(case.link_free) + 12800 + 1500
+
+    # Configuration 1: the bit at 0; every pile-up hit is sent with its flag
+    time = case.configure(start, pileup_veto=0, **PILEUP_WINDOWS) + 4500
+    flush = pileup_block(case, time, 1100) + 12800
+
+    # Configuration 2: the bit at 1, 1.5 us after the idle flush
+    time = pileup_load(case, flush + 1500, **fields) + 2000
+    time = pileup_block(case, time, 1200) + 12800 + 1500
+
+    # Configuration 3: 1 to 0 while the last 8 hits of slice 1300 wait; positions 1 and 3
+    # leave before the load and are vetoed, positions 4, 7 and 11 after it and are sent
+    time = pileup_mid_slice(case, time, 1300, (1, 3, 4, 7, 11), 0)
+    # Configuration 4: 0 to 1 at slice 1400; positions 2 and 3 are sent, 4 and 9 vetoed
+    time = pileup_mid_slice(case, time + 5000, 1400, (2, 3, 4, 9), 1)
+
+    # Configurations 5 and 6 bring out the snapshots of loads 4 and 5
+    for _ in range(2):
+        time = pileup_load(case, time + 13000, **fields) + 14000
+
+    # A reset with every clock running: the bit reads 0 after it, under the reset windows
+    # (idle_max 8192 cycles, 69.7 us)
+    time = case.reset(time, 400) + 1000
+    time = pileup_block(case, time, 1500) + 69800 + 1500
+
+    # Configuration 7: the bit at 1 again; its read-back is the reset snapshot
+    # Configuration 8 brings out the snapshot of load 7 (block 1500), 9 that of load 8
+    time = pileup_load(case, time, **fields) + 2000
+    time = pileup_block(case, time, 1600) + 12800 + 1500
+    for _ in range(2):
+        time = pileup_load(case, time + 13000, **fields) + 14000
+
+    # The ring alone in reset: its clock stops around rst_n and restarts 15 us later; the
+    # bit reads 0 from the reset on, while the ring is held in reset and after
+    stop = case.bench_edges().edge_from("ring_clk", time) + 50
+    release = case.reset(stop + 200, 400)
+    restart = release + 15000
+    case.clock_stop(stop, "ring_clk", restart - stop)
+    pileup_block(case, release + 1000, 1700)
+    pileup_block(case, restart + 1000, 1710, PILEUP_PATTERN[:2])
+    return case
+
+
 CASES = (case_workload, case_short_slices, case_drops, case_links, case_jumps, case_idle,
          case_reset, case_domain_resets, case_ring, case_backpressure, case_scanner, case_capacity,
-         case_rate, case_close_phase, case_lag_hold, case_close_hold)
+         case_rate, case_close_phase, case_lag_hold, case_close_hold, case_pileup)
 
 
 def simulate(case, lines):
@@ -1249,6 +1383,8 @@
                 index += 1
             raise RuntimeError("%s: records differ under timing variant '%s' from record %d"
                                % (case.name, timing.name, index))
+        if case.read_back and result.snapshots != nominal.snapshots:
+            raise RuntimeError("%s: status snapshots differ under timing variant '%s'" % (case.name, timing.name))
         for name, _, _, _ in STATUS_FIELDS:
             if result.status[name] != nominal.status[name] and name not in case.unchecked:
                 case.uncheck(name, "differs across the model's timing variants (%d and %d)"
@@ -1294,9 +1430,41 @@
                 handle.write("X %s\n" % name)
             else:
                 handle.write("S %s %d\n" % (name, nominal.status[name]))
+        if case.read_back:
+            for number, name, value in read_back_lines(body, nominal):
+                handle.write("R %d %s %d\n" % (number, name, value))
     return nominal, end_time
 
 
+def read_back_lines(lines, result):
+    """Status fields that leave the ring in the 128 shifts right after each load.
+
+    The load puts the snapshot of the load before it into the shift register. It is checked
+    only where both loads were taken and no reset lies between them; the bench then shifts
+    the word out before the next configuration, which must start 26.5 us after this one."""
+    events = read_stim_lines(lines)
+    configs = [event[1] for event in events if event[0] == "cfg"]
+    resets = [event[1] for event in events if event[0] == "reset"]
+    found = []
+    for number in range(1, len(configs)):
+        if number - 1 not in result.snapshots or number not in result.snapshots:
+            continue
+        if any(configs[number - 1] <= reset <= configs[number] + RING_SHIFT_NS for reset in resets):
+            continue
+        if number + 1 < len(configs) and configs[number + 1] - configs[number] < READ_BACK_SPACING_NS:
+            raise RuntimeError("configuration %d at %d ns starts before the read-back of %d ends"
+                               % (number + 1, configs[number + 1], number))
+        snapshot = result.snapshots[number - 1]
+        found.extend((number, name, snapshot[name]) for name, _, _, _ in STATUS_FIELDS)
+    if not found:
+        raise RuntimeError("no status can be read back")
+    return found
+
+
+RING_SHIFT_NS = 130 * 100
+READ_BACK_SPACING_NS = 26500
+
+
 def main():
     parser = argparse.ArgumentParser(description="Gunnlod-EVB testbench vectors")
     parser.add_argument("--out", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
diff -ruN a/model/gunnlod_model.py b/model/gunnlod_model.py
--- a/model/gunnlod_model.py
+++ b/model/gunnlod_model.py
@@ -167,13 +167,14 @@
     """Configuration registers, bits 127:0 of the ring word."""
 
     def __init__(self, link_en=3, veto_win=16, coinc_win=16, lag_max=1024, idle_max=8192,
-                 clear_status=0):
+                 clear_status=0, pileup_veto=0):
         self.link_en = link_en
         self.veto_win = veto_win
         self.coinc_win = coinc_win
         self.lag_max = lag_max
         self.idle_max = idle_max
         self.clear_status = clear_status
+        self.pileup_veto = pileup_veto
 
     @classmethod
     def from_word(cls, word):
@@ -182,12 +183,14 @@
                    coinc_win=(word >> 12) & 0x3FF,
                    lag_max=(word >> 22) & 0xFFFF,
                    idle_max=(word >> 38) & 0xFFFF,
-                   clear_status=(word >> 54) & 1)
+                   clear_status=(word >> 54) & 1,
+                   pileup_veto=(word >> 55) & 1)
 
     def word(self):
         return (self.link_en & 0x3) | ((self.veto_win & 0x3FF) << 2) \
             | ((self.coinc_win & 0x3FF) << 12) | ((self.lag_max & 0xFFFF) << 22) \
-            | ((self.idle_max & 0xFFFF) << 38) | ((self.clear_status & 1) << 54)
+            | ((self.idle_max & 0xFFFF) << 38) | ((self.clear_status & 1) << 54) \
+            | ((self.pileup_veto & 1) << 55)
 
     def enabled(self, link):
         return (self.link_en >> link) & 1 == 1
@@ -396,6 +399,7 @@
         self.lag_closes = 0
         self.held_closes = 0
         self.refused_loads = []
+        self.snapshots = {}
         self.trace = []
 
 
@@ -600,9 +604,11 @@
     def ring_schedule(self, events, resets):
         loads = []
         previous_load = -1e9
+        number = -1
         for event in events:
             if event[0] != "cfg":
                 continue
+            number += 1
             first_edge = self.clocks.edge_from("ring_clk", event[1])
             load_edge = first_edge + RING_BITS * RING_PERIOD_NS
             if self.clocks.overlaps_stop("ring_clk", event[1], load_edge + RING_PERIOD_NS):
@@ -622,7 +628,7 @@
             if refused:
                 self.result.refused_loads.append(load_edge)
             else:
-                loads.append((load_edge + 3 * CORE_PERIOD_NS, Config.from_word(event[2])))
+                loads.append((load_edge + 3 * CORE_PERIOD_NS, Config.from_word(event[2]), number))
         return loads
 
     def simulate(self, arrivals, frame_errors, loads, resets, end_time):
@@ -665,7 +671,7 @@
 
             # Apply configuration loads
             while load_index < len(loads) and loads[load_index][0] <= now:
-                self.apply_load(loads[load_index][1])
+                self.apply_load(loads[load_index][1], loads[load_index][2])
                 load_index += 1
 
             # Count frame errors
@@ -729,8 +735,11 @@
                 self.result.events -= 1
             self.result.trace.append((assert_time, "record cut " + format_record(record)))
 
-    def apply_load(self, config):
+    def apply_load(self, config, number=None):
         self.result.trace.append((0.0, "load %X" % config.word()))
+        # The core copies every counter into the holding register on the load's edge; the
+        # word leaves the ring while the configuration after next is shifted in.
+        self.result.snapshots[number] = dict(self.counters)
         was_enabled = [self.config.enabled(0), self.config.enabled(1)]
         self.config = config
         for link in (0, 1):
@@ -1073,17 +1082,22 @@
                     self.scan_index = 0
                     self.buffer_used[buffer] = False
                     self.scan_queue.popleft()
-        if not blocked and self.position - self.decided >= WINDOW:
+        # A hit leaves the window when the eighth hit after it arrives, or when a flush token
+        # empties the window; the pile-up veto reads the configuration at that moment.
+        if not blocked and self.position - self.decided > WINDOW:
             self.decide(now)
 
     def decide(self, now):
-        """Decide the oldest undecided entry once it sees 7 entries on each side."""
+        """Decide the oldest undecided entry as it leaves, having seen 7 entries on each side."""
         offset = self.decided - self.window[0][0]
         position, hit, item, first = self.window[offset]
         self.decided += 1
         if first:
             self.emit(("H", item.coarse, len(item.hits), item.flags), now)
         vetoed = guard_of(hit) == 1
+        # Pile-up veto (configuration bit 55): a non-guard hit with its pile-up flag
+        if not vetoed and self.config.pileup_veto and pileup_of(hit):
+            vetoed = True
         if not vetoed:
             for other_position, other, _, _ in self.window:
                 if guard_of(other) and abs(other_position - position) < WINDOW \
diff -ruN a/tb/gunnlod_tb.sv b/tb/gunnlod_tb.sv
--- a/tb/gunnlod_tb.sv
+++ b/tb/gunnlod_tb.sv
@@ -124,6 +124,10 @@
     string     status_name [$];
     longint    status_value [$];
     string     ignored_name [$];
+    int        readback_config [$];
+    string     readback_name [$];
+    longint    readback_value [$];
+    int        readback_checked;
 
     // Received output
     bit        got_header [$];
@@ -345,6 +349,7 @@
         bit [35:0] record;
         longint    value;
         bit        ok;
+        int        beats;
 
         file = $fopen(path, "r");
         if (file == 0) begin
@@ -393,6 +398,17 @@
                     status_name.push_back(name);
                     status_value.push_back(value);
                 end
+                "R": begin
+                    fields = $sscanf(line, "%s %d %s %s", word, beats, name, text);
+                    value = number_of(text, ok);
+                    if (fields != 4 || !ok || beats < 0 || field_index(name) < 0) begin
+                        reject(path, line_number, line);
+                        continue;
+                    end
+                    readback_config.push_back(beats);
+                    readback_name.push_back(name);
+                    readback_value.push_back(value);
+                end
                 "X": begin
                     fields = $sscanf(line, "%s %s", word, name);
                     if (fields != 2 || field_index(name) < 0) begin
@@ -869,6 +885,31 @@
         end
     endtask
 
+    // Check the status that leaves the ring right after a configuration's load
+    // The load puts the snapshot of the load before it into the shift register, and the
+    // 128 shifts that follow the load edge bring it out. An R line names the configuration
+    // by its number in the stimulus, from 0; the bench reads only after those loads.
+    task automatic check_readback(input int config_index, input logic [127:0] captured);
+        int  field;
+        bit  checked;
+
+        foreach (readback_config[index]) begin
+            if (readback_config[index] != config_index)
+                continue;
+            if (!checked && $isunknown(captured))
+                fail($sformatf("ring_out unknown after configuration %0d: %h", config_index, captured));
+            checked = 1'b1;
+            readback_checked++;
+            field = field_index(readback_name[index]);
+            if (status_field(captured, field) != readback_value[index])
+                fail($sformatf("status read back after configuration %0d: %s is %0d, expected %0d", config_index,
+                               readback_name[index], status_field(captured, field), readback_value[index]));
+            else if (readback_name[index] == "vetoed_cnt")
+                $display("status read back after configuration %0d: vetoed_cnt = %0d", config_index,
+                         status_field(captured, field));
+        end
+    endtask
+
     // Check that every hit offered is accounted for
     task automatic check_conservation();
         longint events;
@@ -1180,6 +1221,10 @@
             ring_load_cycle();
             config_written = {64'd0, config_word[index]};
             config_written[CLEAR_BIT] = 1'b0;
+            if (readback_config.size() > 0 && index inside {readback_config}) begin
+                ring_shift({64'd0, config_word[index]}, captured);
+                check_readback(index, captured);
+            end
             ring_idle_cycle();
             $display("configuration %016h loaded at %0.1f ns", config_word[index], $realtime - RING_SAMPLE_NS);
             ring_free_ns = $realtime;
@@ -1213,6 +1258,8 @@
         else
             compare_exact();
         check_status();
+        if (readback_checked != readback_config.size())
+            fail($sformatf("%0d of %0d status read-back lines checked", readback_checked, readback_config.size()));
         check_conservation();
         if (test_name == "rate")
             check_rate_loss();
diff -ruN a/tests/cases/pileup.exp b/tests/cases/pileup.exp
--- a/tests/cases/pileup.exp
+++ b/tests/cases/pileup.exp
@@ -0,0 +1,386 @@
+# Generated by model/gen_cases.py from the reference model; do not edit.
+# run pileup: the scanner run's stimulus, then pileup_veto (configuration bit 55) at 0 and at 1: isolated pile-up hits, pile-up hits near guard hits, a guard hit with its pile-up flag, pile-up hits that would start, bridge or join coincidence groups, a slice whose hits are all vetoed; loads that change the bit while the last 8 hits of a slice wait in the veto window (1 to 0 and 0 to 1); a reset with every clock running and a reset of the ring alone, each with the bit at 1; every counter read back through the ring after each phase
+# NBINS 36, seed 2610, 289 hits offered, 212 events, 77 vetoed or guard, 274 records
+O exact
+H 064 009 0
+E 190288211
+E 1965863A1
+E 19C2920EC
+E 4B0C8AB29
+E 4BABCA96D
+E 4C4C96EFC
+E 4CABDC688
+E 7D12E1CDD
+E 8C322D94D
+H 066 005 0
+E 38829CD35
+E 7D1302D81
+E 8C3248661
+H 068 00B 0
+E 660F039B1
+E 7D132C01D
+E 8C3261381
+H 06A 00B 0
+E 64464B709
+E 7D12D9785
+E 8C32128F9
+H 06C 00C 0
+E 7D12F6CC9
+E 8C323CA15
+E 96032FB65
+E 9647807AD
+E 9688CF2DD
+E 96CA02EA1
+E 970B40DD9
+E 974C83EB9
+E 978DC24ED
+E 97CF06B41
+E 981044E5D
+E 9843320AD
+H 06D 00B 0
+E 7D1302769
+E 8C32497C1
+E 9603C32D1
+E 96478B6A5
+E 9688C1465
+E 96CA035AD
+E 970B493A1
+E 974C89ABD
+E 978DCF075
+E 97CF0BF65
+E 9803D1C90
+H 06F 003 0
+E 7D132A929
+E 8C326A455
+H 070 003 0
+E 7D12C622D
+E 8C3201D85
+H 072 003 0
+E 7D12ED59D
+E 8C32281AD
+H 073 003 0
+E 7D12FAF69
+E 8C323D63D
+H 075 004 0
+E 7D1317325
+E 8C32582A1
+E FE864BDC5
+E FE096BDC9
+H 076 004 0
+E 01065340C
+E 018951D2C
+E 7D132BF75
+E 8C326BE5D
+H 078 003 0
+E 7D12D20B1
+E 8C3212259
+E FC9FF92F9
+H 079 003 0
+E 016001C9C
+E 7D12E2A2D
+E 8C3227E71
+H 07B 00A 2
+E 8C3242261
+E FC0C80191
+H 07C 003 0
+E 010C90199
+E 0052D019D
+E 8C32564E5
+H 07D 002 2
+E 7D1323139
+E 8C3263C75
+H 44C 005 0
+E 190286C6B
+E 32050B699
+E 4B07816CF
+E 640A054D5
+E FA3847AE9
+H 44D 004 0
+E 7D0C8D6DB
+E FA3856EE1
+H 44E 003 0
+E 4B06421C1
+E FA3862281
+H 44F 004 0
+E 190325BBF
+E 1A433D638
+E 1B8349F68
+E FA38798FD
+H 450 004 0
+E 1903CFBED
+E 1A43D9E82
+E 1B83ED6FC
+E FA38820F1
+H 451 004 0
+E 190142161
+E 1B0159D4E
+E 960DCC775
+E FA3891B41
+H 452 004 2
+E 19046B90F
+E 4B05A2E7B
+E FA38A86B3
+H 4B0 005 0
+E 32050BF45
+E 640A05FC1
+E FA38425BD
+H 4B1 004 0
+E FA38594F9
+H 4B2 003 0
+E 4B06422D5
+E FA38616D9
+H 4B3 004 0
+E 1A4330339
+E 1B8348EF0
+E FA3872AFD
+H 4B4 004 0
+E 1903CA0C1
+E 1B83ED3D9
+E FA3880ABD
+H 4B5 004 0
+E 190142335
+E 960DC8D29
+E FA389C69D
+H 4B6 004 2
+H 514 00C 0
+E 0A0146F0D
+E 32050BAB1
+E 5A08CF073
+E 6E0AA6EA1
+E 820C84DD9
+E 960E64A4B
+E AA104DA49
+E BE122C52D
+E D2140BD69
+E E615E4DFB
+H 515 002 0
+E 191F46F27
+E 963846DDD
+H 516 004 0
+E 19258869D
+E 3225C53E7
+E 4B2605B21
+E AF38578CD
+H 517 002 2
+E 192BCA65B
+E AF38671FD
+H 578 00C 0
+E 0A014A24D
+E 1E032EBC5
+E 32050144F
+E 4606E1EDB
+E 6E0AA34C1
+E 820C86D49
+E 960E683F1
+E AA10404A1
+E D214039D1
+E E615E6405
+H 579 002 0
+E 96384CED1
+H 57A 004 0
+E 1925870E1
+E 4B2606D95
+E AF385E481
+H 57B 002 2
+E AF386FEF9
+H 5DC 005 0
+E 190284F9F
+E 32050BBB9
+E 4B078296F
+E 640A0F39D
+E FA38473D5
+H 5DD 004 0
+E 7D0C8530B
+E FA385A381
+H 5DE 003 0
+E 4B064BF55
+E FA386B9B1
+H 5DF 004 0
+E 19032B623
+E 1A433F5FC
+E 1B8344720
+E FA387F9F1
+H 5E0 004 0
+E 1903C77AD
+E 1A43D0A92
+E 1B83EA0BC
+E FA3883A65
+H 5E1 004 0
+E 1901418F1
+E 1B0158B26
+E 960DC3F55
+E FA389A861
+H 5E2 004 2
+E 19046F6CB
+E 4B05AFF93
+E FA38AEF5B
+H 640 005 0
+E 320503855
+E 640A036E1
+E FA38440FD
+H 641 004 0
+E FA3851F91
+H 642 003 0
+E 4B064E775
+E FA3861BDD
+H 643 004 0
+E 1A433B6B9
+E 1B834F3C4
+E FA38765DD
+H 644 004 0
+E 1903C76A1
+E 1B83E8CC9
+E FA3883B4D
+H 645 004 0
+E 19014452D
+E 960DCFEDD
+E FA3894A0D
+H 646 004 2
+H 6A4 005 0
+E 1902838DF
+E 320508839
+E 4B0787063
+E 640A00C19
+E FA3846AD5
+H 6A5 004 0
+E 7D0C892EF
+E FA3859109
+H 6A6 003 0
+E 4B064DBA9
+E FA386E36D
+H 6A7 004 0
+E 19032C8DF
+E 1A4335F64
+E 1B8347C48
+E FA3879F51
+H 6A8 004 0
+E 1903CBC69
+E 1A43D166A
+E 1B83E2434
+E FA388340D
+H 6A9 004 0
+E 190141BC9
+E 1B015A10A
+E 960DCCEE1
+E FA389F0FD
+H 6AA 004 2
+E 1904645D3
+E 4B05A9D97
+E FA38A4653
+H 6AE 005 0
+E 190284CC7
+E 32050A88D
+E 4B078519F
+E 640A01B61
+E FA3849795
+H 6AF 004 2
+E 7D0C83FBB
+E FA385F8A9
+S late_cnt 0
+S overflow_cnt 0
+S busy_cnt 0
+S jump_cnt 0
+S forced_cnt 2
+S frame_err0 0
+S frame_err1 0
+S overrun0 0
+S overrun1 0
+S lat_max 3
+S lat_viol 0
+S vetoed_cnt 6
+R 1 late_cnt 0
+R 1 overflow_cnt 0
+R 1 busy_cnt 0
+R 1 jump_cnt 0
+R 1 forced_cnt 0
+R 1 frame_err0 0
+R 1 frame_err1 0
+R 1 overrun0 0
+R 1 overrun1 0
+R 1 lat_max 0
+R 1 lat_viol 0
+R 1 vetoed_cnt 0
+R 2 late_cnt 0
+R 2 overflow_cnt 0
+R 2 busy_cnt 0
+R 2 jump_cnt 0
+R 2 forced_cnt 2
+R 2 frame_err0 0
+R 2 frame_err1 0
+R 2 overrun0 0
+R 2 overrun1 0
+R 2 lat_max 3
+R 2 lat_viol 0
+R 2 vetoed_cnt 30
+R 3 late_cnt 0
+R 3 overflow_cnt 0
+R 3 busy_cnt 0
+R 3 jump_cnt 0
+R 3 forced_cnt 3
+R 3 frame_err0 0
+R 3 frame_err1 0
+R 3 overrun0 0
+R 3 overrun1 0
+R 3 lat_max 3
+R 3 lat_viol 0
+R 3 vetoed_cnt 34
+R 4 late_cnt 0
+R 4 overflow_cnt 0
+R 4 busy_cnt 0
+R 4 jump_cnt 0
+R 4 forced_cnt 4
+R 4 frame_err0 0
+R 4 frame_err1 0
+R 4 overrun0 0
+R 4 overrun1 0
+R 4 lat_max 3
+R 4 lat_viol 0
+R 4 vetoed_cnt 49
+R 5 late_cnt 0
+R 5 overflow_cnt 0
+R 5 busy_cnt 0
+R 5 jump_cnt 0
+R 5 forced_cnt 5
+R 5 frame_err0 0
+R 5 frame_err1 0
+R 5 overrun0 0
+R 5 overrun1 0
+R 5 lat_max 3
+R 5 lat_viol 0
+R 5 vetoed_cnt 49
+R 6 late_cnt 0
+R 6 overflow_cnt 0
+R 6 busy_cnt 0
+R 6 jump_cnt 0
+R 6 forced_cnt 6
+R 6 frame_err0 0
+R 6 frame_err1 0
+R 6 overrun0 0
+R 6 overrun1 0
+R 6 lat_max 3
+R 6 lat_viol 0
+R 6 vetoed_cnt 54
+R 8 late_cnt 0
+R 8 overflow_cnt 0
+R 8 busy_cnt 0
+R 8 jump_cnt 0
+R 8 forced_cnt 1
+R 8 frame_err0 0
+R 8 frame_err1 0
+R 8 overrun0 0
+R 8 overrun1 0
+R 8 lat_max 3
+R 8 lat_viol 0
+R 8 vetoed_cnt 4
+R 9 late_cnt 0
+R 9 overflow_cnt 0
+R 9 busy_cnt 0
+R 9 jump_cnt 0
+R 9 forced_cnt 2
+R 9 frame_err0 0
+R 9 frame_err1 0
+R 9 overrun0 0
+R 9 overrun1 0
+R 9 lat_max 3
+R 9 lat_viol 0
+R 9 vetoed_cnt 17
diff -ruN a/tests/cases/pileup.stim b/tests/cases/pileup.stim
--- a/tests/cases/pileup.stim
+++ b/tests/cases/pileup.stim
@@ -0,0 +1,305 @@
+# Generated by model/gen_cases.py from the reference model; do not edit.
+# run pileup: the scanner run's stimulus, then pileup_veto (configuration bit 55) at 0 and at 1: isolated pile-up hits, pile-up hits near guard hits, a guard hit with its pile-up flag, pile-up hits that would start, bridge or join coincidence groups, a slice whose hits are all vetoed; loads that change the bit while the last 8 hits of a slice wait in the veto window (1 to 0 and 0 to 1); a reset with every clock running and a reset of the ring alone, each with the bit at 1; every counter read back through the ring after each phase
+cfg 400 0001770096014053
+hit 14000 1 0648C322D94C
+hit 14200 0 064190288210
+hit 14400 1 0641965863A0
+hit 14600 0 06419C2920EC
+hit 14800 0 0644B0C8AB28
+hit 15000 1 0644BABCA96C
+hit 15200 0 0644C4C96EFC
+hit 15400 1 0644CABDC688
+hit 15600 0 0647D12E1CDC
+hit 16400 1 0668C3248660
+hit 16600 0 06632027623A
+hit 16800 0 0663502811D8
+hit 17000 0 06638829CD34
+hit 17200 0 0667D1302D80
+hit 18000 1 0688C3261380
+hit 18200 0 0686400A2776
+hit 18400 0 06864464F0C0
+hit 18600 0 068648781C84
+hit 18800 0 06864C8CB904
+hit 19000 0 068650A0C1E4
+hit 19200 0 068654B4401C
+hit 19400 0 068658C829A4
+hit 19600 0 06865CDC0500
+hit 19800 0 068660F039B0
+hit 20000 0 0687D132C01C
+hit 20800 1 06A8C32128F8
+hit 21000 0 06A64464B708
+hit 21200 0 06A64878E418
+hit 21400 0 06A64C8CFC60
+hit 21600 0 06A650A0B28C
+hit 21800 0 06A654B4A9E4
+hit 22000 0 06A658C882D8
+hit 22200 0 06A65CDC74D8
+hit 22400 0 06A660F0C8F4
+hit 22600 0 06A6640A5C6A
+hit 22800 0 06A7D12D9784
+hit 23600 1 06C8C323CA14
+hit 23800 0 06C96032FB64
+hit 24000 0 06C9647807AC
+hit 24200 0 06C9688CF2DC
+hit 24400 0 06C96CA02EA0
+hit 24600 0 06C970B40DD8
+hit 24800 0 06C974C83EB8
+hit 25000 0 06C978DC24EC
+hit 25200 0 06C97CF06B40
+hit 25400 0 06C981044E5C
+hit 25600 0 06C9843320AC
+hit 25800 0 06C7D12F6CC8
+hit 26200 1 06D8C32497C0
+hit 26400 0 06D9603C32D0
+hit 26600 0 06D96478B6A4
+hit 26800 0 06D9688C1464
+hit 27000 0 06D96CA035AC
+hit 27200 0 06D970B493A0
+hit 27400 0 06D974C89ABC
+hit 27600 0 06D978DCF074
+hit 27800 0 06D97CF0BF64
+hit 28000 0 06D9803D1C90
+hit 28200 0 06D7D1302768
+hit 29000 1 06F8C326A454
+hit 29200 0 06FFF0286A44
+hit 29400 0 06F7D132A928
+hit 29800 1 0708C3201D84
+hit 30000 0 07000829637E
+hit 30200 0 0707D12C622C
+hit 31000 1 0728C32281AC
+hit 31200 0 072FF8295532
+hit 31400 0 0727D12ED59C
+hit 31800 1 0738C323D63C
+hit 32000 0 07300C286D30
+hit 32200 0 0737D12FAF68
+hit 33000 1 0758C32582A0
+hit 33200 0 075FE864BDC4
+hit 33400 0 075FE096BDC8
+hit 33600 0 0757D1317324
+hit 34000 1 0768C326BE5C
+hit 34200 0 07601065340C
+hit 34400 0 076018951D2C
+hit 34600 0 0767D132BF74
+hit 35400 1 0788C3212258
+hit 35600 0 078FC9FF92F8
+hit 35800 0 0787D12D20B0
+hit 36200 1 0798C3227E70
+hit 36400 1 079016001C9C
+hit 36600 0 0797D12E2A2C
+hit 37400 1 07B8C3242260
+hit 37600 0 07BFC0C80190
+hit 37680 0 07BFC59001B8
+hit 37760 0 07BFC9A401BC
+hit 37840 0 07BFCDB801C0
+hit 37920 0 07BFD1CC01C4
+hit 38000 0 07BFD5E001C8
+hit 38080 0 07BFD9F401CC
+hit 38160 0 07BFDE0801D0
+hit 38240 0 07BFFD2C0196
+hit 54240 0 07C010C90198
+hit 54440 0 07C0052D019C
+hit 54840 1 07C8C32564E4
+hit 55240 0 07D7D1323138
+hit 55440 1 07D8C3263C74
+cfg 69820 0001770096014053
+hit 87250 1 44CFA3847AE8
+hit 87450 0 44C190286C69
+hit 87650 0 44C32050B698
+hit 87850 0 44C4B07816CD
+hit 88050 0 44C640A054D4
+hit 88650 1 44DFA3856EE0
+hit 88850 0 44D19028E636
+hit 89050 0 44D1B92C7ADD
+hit 89250 0 44D7D0C8D6D9
+hit 89850 1 44EFA3862280
+hit 90050 0 44E190287483
+hit 90250 0 44E4B06421C0
+hit 90850 1 44FFA38798FC
+hit 91050 0 44F190325BBD
+hit 91250 0 44F1A433D638
+hit 91450 0 44F1B8349F68
+hit 92050 1 450FA38820F0
+hit 92250 0 4501903CFBEC
+hit 92450 0 4501A43D9E81
+hit 92650 0 4501B83ED6FC
+hit 93250 1 451FA3891B40
+hit 93450 0 451190142160
+hit 93650 0 4511B0159D4D
+hit 93850 0 451960DCC774
+hit 94450 1 452FA38A86B1
+hit 94650 0 45219046B90D
+hit 94850 0 4524B05A2E79
+hit 95050 0 4529601EE63E
+cfg 96504 0081770096014053
+hit 111430 1 4B0FA38425BC
+hit 111630 0 4B019028CC81
+hit 111830 0 4B032050BF44
+hit 112030 0 4B04B078C349
+hit 112230 0 4B0640A05FC0
+hit 112830 1 4B1FA38594F8
+hit 113030 0 4B11902819AE
+hit 113230 0 4B11B92C609D
+hit 113430 0 4B17D0C88975
+hit 114030 1 4B2FA38616D8
+hit 114230 0 4B219028C577
+hit 114430 0 4B24B06422D4
+hit 115030 1 4B3FA3872AFC
+hit 115230 0 4B3190324449
+hit 115430 0 4B31A4330338
+hit 115630 0 4B31B8348EF0
+hit 116230 1 4B4FA3880ABC
+hit 116430 0 4B41903CA0C0
+hit 116630 0 4B41A43DB63D
+hit 116830 0 4B41B83ED3D8
+hit 117430 1 4B5FA389C69C
+hit 117630 0 4B5190142334
+hit 117830 0 4B51B01562F5
+hit 118030 0 4B5960DC8D28
+hit 118630 1 4B6FA38AC799
+hit 118830 0 4B619046D2ED
+hit 119030 0 4B64B05A3D7D
+hit 119230 0 4B69601E7896
+cfg 128284 0001770096014053
+hit 133610 0 5140A0146F0C
+hit 133810 0 5141E0323571
+hit 134010 0 51432050BAB0
+hit 134210 0 5144606EC28D
+hit 134410 0 5145A08CF071
+hit 134610 0 5146E0AA6EA0
+hit 134810 0 514820C84DD8
+hit 135010 0 514960E64A49
+hit 135210 0 514AA104DA48
+hit 135410 0 514BE122C52C
+hit 135610 0 514D2140BD68
+hit 135810 0 514E615E4DF9
+hit 136010 0 515191F46F25
+hit 136210 1 515963846DDC
+hit 143210 0 51619258869C
+hit 143310 1 516AF38578CC
+hit 143410 0 5163225C53E5
+hit 143610 0 5164B2605B20
+hit 144210 0 517192BCA659
+hit 144410 1 517AF38671FC
+cfg 158464 0081770096014053
+hit 163790 0 5780A014A24C
+hit 163990 0 5781E032EBC4
+hit 164190 0 57832050144D
+hit 164390 0 5784606E1ED9
+hit 164590 0 5785A08C8FFD
+hit 164790 0 5786E0AA34C0
+hit 164990 0 578820C86D48
+hit 165190 0 578960E683F0
+hit 165390 0 578AA10404A0
+hit 165590 0 578BE1220415
+hit 165790 0 578D214039D0
+hit 165990 0 578E615E6404
+hit 166190 0 579191F4A641
+hit 166390 1 57996384CED0
+hit 173390 0 57A1925870E0
+hit 173490 1 57AAF385E480
+hit 173590 0 57A3225C4C39
+hit 173790 0 57A4B2606D94
+hit 174390 0 57B192BC3F55
+hit 174590 1 57BAF386FEF8
+cfg 189044 0081770096014053
+cfg 216044 0081770096014053
+reset 242969.5 400
+hit 244370 1 5DCFA38473D4
+hit 244570 0 5DC190284F9D
+hit 244770 0 5DC32050BBB8
+hit 244970 0 5DC4B078296D
+hit 245170 0 5DC640A0F39C
+hit 245770 1 5DDFA385A380
+hit 245970 0 5DD19028D702
+hit 246170 0 5DD1B92C4E85
+hit 246370 0 5DD7D0C85309
+hit 246970 1 5DEFA386B9B0
+hit 247170 0 5DE19028ED23
+hit 247370 0 5DE4B064BF54
+hit 247970 1 5DFFA387F9F0
+hit 248170 0 5DF19032B621
+hit 248370 0 5DF1A433F5FC
+hit 248570 0 5DF1B8344720
+hit 249170 1 5E0FA3883A64
+hit 249370 0 5E01903C77AC
+hit 249570 0 5E01A43D0A91
+hit 249770 0 5E01B83EA0BC
+hit 250370 1 5E1FA389A860
+hit 250570 0 5E11901418F0
+hit 250770 0 5E11B0158B25
+hit 250970 0 5E1960DC3F54
+hit 251570 1 5E2FA38AEF59
+hit 251770 0 5E219046F6C9
+hit 251970 0 5E24B05AFF91
+hit 252170 0 5E29601E543A
+cfg 310624 0081770096014053
+hit 325550 1 640FA38440FC
+hit 325750 0 64019028B801
+hit 325950 0 640320503854
+hit 326150 0 6404B0784305
+hit 326350 0 640640A036E0
+hit 326950 1 641FA3851F90
+hit 327150 0 6411902858FA
+hit 327350 0 6411B92C9845
+hit 327550 0 6417D0C80B0D
+hit 328150 1 642FA3861BDC
+hit 328350 0 64219028B33F
+hit 328550 0 6424B064E774
+hit 329150 1 643FA38765DC
+hit 329350 0 64319032EE35
+hit 329550 0 6431A433B6B8
+hit 329750 0 6431B834F3C4
+hit 330350 1 644FA3883B4C
+hit 330550 0 6441903C76A0
+hit 330750 0 6441A43D0E55
+hit 330950 0 6441B83E8CC8
+hit 331550 1 645FA3894A0C
+hit 331750 0 64519014452C
+hit 331950 0 6451B015521D
+hit 332150 0 645960DCFEDC
+hit 332750 1 646FA38A3369
+hit 332950 0 64619046436D
+hit 333150 0 6464B05AFF25
+hit 333350 0 6469601EA92E
+cfg 347804 0081770096014053
+cfg 374804 0081770096014053
+clkstop 401830 ring_clk 15600
+reset 402030 400
+hit 403430 1 6A4FA3846AD4
+hit 403630 0 6A41902838DD
+hit 403830 0 6A4320508838
+hit 404030 0 6A44B0787061
+hit 404230 0 6A4640A00C18
+hit 404830 1 6A5FA3859108
+hit 405030 0 6A5190286E22
+hit 405230 0 6A51B92C3441
+hit 405430 0 6A57D0C892ED
+hit 406030 1 6A6FA386E36C
+hit 406230 0 6A6190283DC3
+hit 406430 0 6A64B064DBA8
+hit 407030 1 6A7FA3879F50
+hit 407230 0 6A719032C8DD
+hit 407430 0 6A71A4335F64
+hit 407630 0 6A71B8347C48
+hit 408230 1 6A8FA388340C
+hit 408430 0 6A81903CBC68
+hit 408630 0 6A81A43D1669
+hit 408830 0 6A81B83E2434
+hit 409430 1 6A9FA389F0FC
+hit 409630 0 6A9190141BC8
+hit 409830 0 6A91B015A109
+hit 410030 0 6A9960DCCEE0
+hit 410630 1 6AAFA38A4651
+hit 410830 0 6AA1904645D1
+hit 411030 0 6AA4B05A9D95
+hit 411230 0 6AA9601EC45E
+hit 418430 1 6AEFA3849794
+hit 418630 0 6AE190284CC5
+hit 418830 0 6AE32050A88C
+hit 419030 0 6AE4B078519D
+hit 419230 0 6AE640A01B60
+hit 419830 1 6AFFA385F8A8
+hit 420030 0 6AF1902876DE
+hit 420230 0 6AF1B92C1E45
+hit 420430 0 6AF7D0C83FB9
+end 491800
diff -ruN a/tests/cases/rate.stim b/tests/cases/rate.stim
--- a/tests/cases/rate.stim
+++ b/tests/cases/rate.stim
@@ -1801,4 +1801,4 @@
 hit 72880 1 FEF84F3CFD6C
 hit 72920 0 FEF6198D6EE8
 hit 72960 1 FEF42AC2537C
-end 87700
+end 87800
diff -ruN a/tests/cases/reset.stim b/tests/cases/reset.stim
--- a/tests/cases/reset.stim
+++ b/tests/cases/reset.stim
@@ -564,4 +564,4 @@
 ferr 514790 0 3
 hit 514820 0 640028050024
 hit 515100 1 643E12BC0024
-end 529500
+end 529600
diff -ruN a/tests/cases/workload.stim b/tests/cases/workload.stim
--- a/tests/cases/workload.stim
+++ b/tests/cases/workload.stim
@@ -2001,4 +2001,4 @@
 hit 80880 1 067757804BC8
 hit 80920 0 067B1C6674B5
 hit 80960 1 0675E773D044
-end 95700
+end 95800
