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
+    "pileup": 2616,
 }
 
 HIT_NS = 80
@@ -82,6 +83,7 @@
         self.notes = []
         self.exact_from = None
         self.sections = []
+        self.read_back = False
 
     # Stimulus lines
     def send(self, link, hit, time=None, exact=False):
@@ -1224,9 +1226,134 @@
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
+    case = Case("pileup", nbins, "pileup_veto (configuration bit 55) at 0 and at 1: isolated pile-up "
+                "hits, pile-up hits near guard hits, a guard hit with its pile-up flag, pile-up hits "
+                "that would start, join or close coincidence groups, a slice whose hits are all vetoed; "
+                "loads that change the bit while the last 8 hits of a slice wait in the veto window (1 "
+                "to 0 and 0 to 1); a reset with every clock running and a reset of the ring alone, each "
+                "with the bit at 1; the status read back through the ring after each phase")
+    case.read_back = True
+    fields = dict(pileup_veto=1, **PILEUP_WINDOWS)
+
+    # Configuration 0: the bit at 0; every pile-up hit is sent with its flag
+    time = case.configure(400, pileup_veto=0, **PILEUP_WINDOWS) + 4500
+    flush = pileup_block(case, time, 100) + 12800
+
+    # Configuration 1: the bit at 1, 1.5 us after the idle flush
+    time = pileup_load(case, flush + 1500, **fields) + 2000
+    time = pileup_block(case, time, 200) + 12800 + 1500
+
+    # Configuration 2: 1 to 0 while the last 8 hits of slice 300 wait; positions 1 and 3
+    # leave before the load and are vetoed, positions 4, 7 and 11 after it and are sent
+    time = pileup_mid_slice(case, time, 300, (1, 3, 4, 7, 11), 0)
+    # Configuration 3: 0 to 1 at slice 400; positions 2 and 3 are sent, 4 and 9 vetoed
+    time = pileup_mid_slice(case, time + 5000, 400, (2, 3, 4, 9), 1)
+
+    # Configurations 4 and 5 bring out the snapshots of loads 3 and 4
+    for _ in range(2):
+        time = pileup_load(case, time + 13000, **fields) + 14000
+
+    # A reset with every clock running: the bit reads 0 after it, under the reset windows
+    # (idle_max 8192 cycles, 69.7 us)
+    time = case.reset(time, 400) + 1000
+    time = pileup_block(case, time, 500) + 69800 + 1500
+
+    # Configuration 6: the bit at 1 again; its read-back is the reset snapshot
+    # Configuration 7 brings out the snapshot of load 6 (block 500), 8 that of load 7
+    time = pileup_load(case, time, **fields) + 2000
+    time = pileup_block(case, time, 600) + 12800 + 1500
+    for _ in range(2):
+        time = pileup_load(case, time + 13000, **fields) + 14000
+
+    # The ring alone in reset: its clock stops around rst_n and restarts 15 us later; the
+    # bit reads 0 from the reset on, while the ring is held in reset and after
+    stop = case.bench_edges().edge_from("ring_clk", time) + 50
+    release = case.reset(stop + 200, 400)
+    restart = release + 15000
+    case.clock_stop(stop, "ring_clk", restart - stop)
+    pileup_block(case, release + 1000, 700)
+    pileup_block(case, restart + 1000, 710, PILEUP_PATTERN[:2])
+    return case
+
+
 CASES = (case_workload, case_short_slices, case_drops, case_links, case_jumps, case_idle,
          case_reset, case_domain_resets, case_ring, case_backpressure, case_scanner, case_capacity,
-         case_rate, case_close_phase, case_lag_hold, case_close_hold)
+         case_rate, case_close_phase, case_lag_hold, case_close_hold, case_pileup)
 
 
 def simulate(case, lines):
@@ -1249,6 +1376,8 @@
                 index += 1
             raise RuntimeError("%s: records differ under timing variant '%s' from record %d"
                                % (case.name, timing.name, index))
+        if case.read_back and result.snapshots != nominal.snapshots:
+            raise RuntimeError("%s: status snapshots differ under timing variant '%s'" % (case.name, timing.name))
         for name, _, _, _ in STATUS_FIELDS:
             if result.status[name] != nominal.status[name] and name not in case.unchecked:
                 case.uncheck(name, "differs across the model's timing variants (%d and %d)"
@@ -1294,9 +1423,41 @@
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
@@ -0,0 +1,287 @@
+# Generated by model/gen_cases.py from the reference model; do not edit.
+# run pileup: pileup_veto (configuration bit 55) at 0 and at 1: isolated pile-up hits, pile-up hits near guard hits, a guard hit with its pile-up flag, pile-up hits that would start, join or close coincidence groups, a slice whose hits are all vetoed; loads that change the bit while the last 8 hits of a slice wait in the veto window (1 to 0 and 0 to 1); a reset with every clock running and a reset of the ring alone, each with the bit at 1; the status read back through the ring after each phase
+# NBINS 36, seed 2616, 189 hits offered, 142 events, 47 vetoed or guard, 187 records
+O exact
+H 064 005 0
+E 19028AA3B
+E 32050CDA1
+E 4B078AA57
+E 640A0F7C9
+E FA3847B01
+H 065 004 0
+E 7D0C85487
+E FA38507BD
+H 066 003 0
+E 4B064F8B5
+E FA3867B49
+H 067 004 0
+E 190329B63
+E 1A433E9F0
+E 1B83472FC
+E FA3877DA1
+H 068 004 0
+E 1903C63D5
+E 1A43DF846
+E 1B83EF514
+E FA3882D39
+H 069 004 0
+E 190146CBD
+E 1B015D742
+E 960DC74A9
+E FA3894E09
+H 06A 004 2
+E 1904638D3
+E 4B05AD75B
+E FA38ABC7B
+H 0C8 005 0
+E 32050725D
+E 640A0C415
+E FA3845729
+H 0C9 004 0
+E FA385B2A5
+H 0CA 003 0
+E 4B06490C5
+E FA386B3C5
+H 0CB 004 0
+E 1A4337E3D
+E 1B834B5EC
+E FA3874C55
+H 0CC 004 0
+E 1903CE451
+E 1B83E6885
+E FA38881E5
+H 0CD 004 0
+E 19014D559
+E 960DC8735
+E FA389E345
+H 0CE 004 2
+H 12C 00C 0
+E 0A0148815
+E 32050C1A9
+E 5A08C052F
+E 6E0AABA91
+E 820C8A24D
+E 960E6C393
+E AA104F62D
+E BE1228065
+E D21400CF9
+E E615E1C3B
+H 12D 002 0
+E 191F4C8A7
+E 96384F1FD
+H 12E 004 0
+E 192586879
+E 3225C5BF7
+E 4B2602611
+E AF385EAA9
+H 12F 002 2
+E 192BC6C8B
+E AF3863B01
+H 190 00C 0
+E 0A0140461
+E 1E0326E81
+E 32050F2B7
+E 4606EB46F
+E 6E0AABD55
+E 820C8DF05
+E 960E664D9
+E AA1047041
+E D21400845
+E E615EA6B9
+H 191 002 0
+E 96384ECF5
+H 192 004 0
+E 192582355
+E 4B260E12D
+E AF385E961
+H 193 002 2
+E AF386C1D1
+H 1F4 005 0
+E 19028B0AB
+E 3205087F9
+E 4B0781677
+E 640A0F77D
+E FA384397D
+H 1F5 004 0
+E 7D0C8AA83
+E FA3856CB9
+H 1F6 003 0
+E 4B064F7AD
+E FA3865E4D
+H 1F7 004 0
+E 190320AD3
+E 1A433F6A4
+E 1B834B7BC
+E FA38764F1
+H 1F8 004 0
+E 1903C5385
+E 1A43D3136
+E 1B83EC0EC
+E FA3889AAD
+H 1F9 004 0
+E 19014725D
+E 1B01532AA
+E 960DC1B45
+E FA3897C49
+H 1FA 004 2
+E 190469FCF
+E 4B05AADC7
+E FA38A7A3F
+H 258 005 0
+E 32050C531
+E 640A0D999
+E FA3842B15
+H 259 004 0
+E FA385795D
+H 25A 003 0
+E 4B0647BB5
+E FA386ED05
+H 25B 004 0
+E 1A43388ED
+E 1B8349694
+E FA387CDA5
+H 25C 004 0
+E 1903C9B41
+E 1B83EBB79
+E FA388E91D
+H 25D 004 0
+E 190149E91
+E 960DCC341
+E FA389F715
+H 25E 004 2
+H 2BC 005 0
+E 1902849B7
+E 32050D4ED
+E 4B078AA3F
+E 640A08939
+E FA384EF0D
+H 2BD 004 0
+E 7D0C84D2F
+E FA38503F9
+H 2BE 003 0
+E 4B064BE41
+E FA3864221
+H 2BF 004 0
+E 19032E427
+E 1A4333178
+E 1B834E1F4
+E FA3870BD5
+H 2C0 004 0
+E 1903CD9A5
+E 1A43D9BB6
+E 1B83E80E4
+E FA3880F31
+H 2C1 004 0
+E 1901476B5
+E 1B01527C6
+E 960DC6D71
+E FA389A1A5
+H 2C2 004 2
+E 19046778B
+E 4B05A2493
+E FA38AAA17
+H 2C6 005 0
+E 1902806F3
+E 320501019
+E 4B07883F7
+E 640A08ABD
+E FA38493B5
+H 2C7 004 2
+E 7D0C82107
+E FA385D675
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
+R 2 forced_cnt 1
+R 2 frame_err0 0
+R 2 frame_err1 0
+R 2 overrun0 0
+R 2 overrun1 0
+R 2 lat_max 3
+R 2 lat_viol 0
+R 2 vetoed_cnt 4
+R 3 late_cnt 0
+R 3 overflow_cnt 0
+R 3 busy_cnt 0
+R 3 jump_cnt 0
+R 3 forced_cnt 2
+R 3 frame_err0 0
+R 3 frame_err1 0
+R 3 overrun0 0
+R 3 overrun1 0
+R 3 lat_max 3
+R 3 lat_viol 0
+R 3 vetoed_cnt 19
+R 4 late_cnt 0
+R 4 overflow_cnt 0
+R 4 busy_cnt 0
+R 4 jump_cnt 0
+R 4 forced_cnt 3
+R 4 frame_err0 0
+R 4 frame_err1 0
+R 4 overrun0 0
+R 4 overrun1 0
+R 4 lat_max 3
+R 4 lat_viol 0
+R 4 vetoed_cnt 19
+R 5 late_cnt 0
+R 5 overflow_cnt 0
+R 5 busy_cnt 0
+R 5 jump_cnt 0
+R 5 forced_cnt 4
+R 5 frame_err0 0
+R 5 frame_err1 0
+R 5 overrun0 0
+R 5 overrun1 0
+R 5 lat_max 3
+R 5 lat_viol 0
+R 5 vetoed_cnt 24
+R 7 late_cnt 0
+R 7 overflow_cnt 0
+R 7 busy_cnt 0
+R 7 jump_cnt 0
+R 7 forced_cnt 1
+R 7 frame_err0 0
+R 7 frame_err1 0
+R 7 overrun0 0
+R 7 overrun1 0
+R 7 lat_max 3
+R 7 lat_viol 0
+R 7 vetoed_cnt 4
+R 8 late_cnt 0
+R 8 overflow_cnt 0
+R 8 busy_cnt 0
+R 8 jump_cnt 0
+R 8 forced_cnt 2
+R 8 frame_err0 0
+R 8 frame_err1 0
+R 8 overrun0 0
+R 8 overrun1 0
+R 8 lat_max 3
+R 8 lat_viol 0
+R 8 vetoed_cnt 17
diff -ruN a/tests/cases/pileup.stim b/tests/cases/pileup.stim
--- a/tests/cases/pileup.stim
+++ b/tests/cases/pileup.stim
@@ -0,0 +1,204 @@
+# Generated by model/gen_cases.py from the reference model; do not edit.
+# run pileup: pileup_veto (configuration bit 55) at 0 and at 1: isolated pile-up hits, pile-up hits near guard hits, a guard hit with its pile-up flag, pile-up hits that would start, join or close coincidence groups, a slice whose hits are all vetoed; loads that change the bit while the last 8 hits of a slice wait in the veto window (1 to 0 and 0 to 1); a reset with every clock running and a reset of the ring alone, each with the bit at 1; the status read back through the ring after each phase
+cfg 400 0001770096014053
+hit 17830 1 064FA3847B00
+hit 18030 0 06419028AA39
+hit 18230 0 06432050CDA0
+hit 18430 0 0644B078AA55
+hit 18630 0 064640A0F7C8
+hit 19230 1 065FA38507BC
+hit 19430 0 06519028C0F2
+hit 19630 0 0651B92CCA45
+hit 19830 0 0657D0C85485
+hit 20430 1 066FA3867B48
+hit 20630 0 06619028C9D7
+hit 20830 0 0664B064F8B4
+hit 21430 1 067FA3877DA0
+hit 21630 0 067190329B61
+hit 21830 0 0671A433E9F0
+hit 22030 0 0671B83472FC
+hit 22630 1 068FA3882D38
+hit 22830 0 0681903C63D4
+hit 23030 0 0681A43DF845
+hit 23230 0 0681B83EF514
+hit 23830 1 069FA3894E08
+hit 24030 0 069190146CBC
+hit 24230 0 0691B015D741
+hit 24430 0 069960DC74A8
+hit 25030 1 06AFA38ABC79
+hit 25230 0 06A1904638D1
+hit 25430 0 06A4B05AD759
+hit 25630 0 06A9601E81F2
+cfg 27084 0081770096014053
+hit 42010 1 0C8FA3845728
+hit 42210 0 0C81902837A9
+hit 42410 0 0C832050725C
+hit 42610 0 0C84B0789B8D
+hit 42810 0 0C8640A0C414
+hit 43410 1 0C9FA385B2A4
+hit 43610 0 0C919028F87E
+hit 43810 0 0C91B92C2A51
+hit 44010 0 0C97D0C87245
+hit 44610 1 0CAFA386B3C4
+hit 44810 0 0CA1902899B7
+hit 45010 0 0CA4B06490C4
+hit 45610 1 0CBFA3874C54
+hit 45810 0 0CB190329C99
+hit 46010 0 0CB1A4337E3C
+hit 46210 0 0CB1B834B5EC
+hit 46810 1 0CCFA38881E4
+hit 47010 0 0CC1903CE450
+hit 47210 0 0CC1A43DE02D
+hit 47410 0 0CC1B83E6884
+hit 48010 1 0CDFA389E344
+hit 48210 0 0CD19014D558
+hit 48410 0 0CD1B01571B1
+hit 48610 0 0CD960DC8734
+hit 49210 1 0CEFA38A581D
+hit 49410 0 0CE19046F0D1
+hit 49610 0 0CE4B05A9EE1
+hit 49810 0 0CE9601E2206
+cfg 58864 0001770096014053
+hit 64190 0 12C0A0148814
+hit 64390 0 12C1E032DE21
+hit 64590 0 12C32050C1A8
+hit 64790 0 12C4606E7611
+hit 64990 0 12C5A08C052D
+hit 65190 0 12C6E0AABA90
+hit 65390 0 12C820C8A24C
+hit 65590 0 12C960E6C391
+hit 65790 0 12CAA104F62C
+hit 65990 0 12CBE1228064
+hit 66190 0 12CD21400CF8
+hit 66390 0 12CE615E1C39
+hit 66590 0 12D191F4C8A5
+hit 66790 1 12D96384F1FC
+hit 73790 0 12E192586878
+hit 73890 1 12EAF385EAA8
+hit 73990 0 12E3225C5BF5
+hit 74190 0 12E4B2602610
+hit 74790 0 12F192BC6C89
+hit 74990 1 12FAF3863B00
+cfg 89044 0081770096014053
+hit 94370 0 1900A0140460
+hit 94570 0 1901E0326E80
+hit 94770 0 19032050F2B5
+hit 94970 0 1904606EB46D
+hit 95170 0 1905A08CD7C5
+hit 95370 0 1906E0AABD54
+hit 95570 0 190820C8DF04
+hit 95770 0 190960E664D8
+hit 95970 0 190AA1047040
+hit 96170 0 190BE122E6B1
+hit 96370 0 190D21400844
+hit 96570 0 190E615EA6B8
+hit 96770 0 191191F47549
+hit 96970 1 19196384ECF4
+hit 103970 0 192192582354
+hit 104070 1 192AF385E960
+hit 104170 0 1923225CE959
+hit 104370 0 1924B260E12C
+hit 104970 0 193192BCDA35
+hit 105170 1 193AF386C1D0
+cfg 119624 0081770096014053
+cfg 146624 0081770096014053
+reset 173549.5 400
+hit 174950 1 1F4FA384397C
+hit 175150 0 1F419028B0A9
+hit 175350 0 1F43205087F8
+hit 175550 0 1F44B0781675
+hit 175750 0 1F4640A0F77C
+hit 176350 1 1F5FA3856CB8
+hit 176550 0 1F519028B4AA
+hit 176750 0 1F51B92C9BD1
+hit 176950 0 1F57D0C8AA81
+hit 177550 1 1F6FA3865E4C
+hit 177750 0 1F61902865EB
+hit 177950 0 1F64B064F7AC
+hit 178550 1 1F7FA38764F0
+hit 178750 0 1F7190320AD1
+hit 178950 0 1F71A433F6A4
+hit 179150 0 1F71B834B7BC
+hit 179750 1 1F8FA3889AAC
+hit 179950 0 1F81903C5384
+hit 180150 0 1F81A43D3135
+hit 180350 0 1F81B83EC0EC
+hit 180950 1 1F9FA3897C48
+hit 181150 0 1F919014725C
+hit 181350 0 1F91B01532A9
+hit 181550 0 1F9960DC1B44
+hit 182150 1 1FAFA38A7A3D
+hit 182350 0 1FA190469FCD
+hit 182550 0 1FA4B05AADC5
+hit 182750 0 1FA9601E71A6
+cfg 241204 0081770096014053
+hit 256130 1 258FA3842B14
+hit 256330 0 25819028DF81
+hit 256530 0 25832050C530
+hit 256730 0 2584B0784D29
+hit 256930 0 258640A0D998
+hit 257530 1 259FA385795C
+hit 257730 0 25919028F246
+hit 257930 0 2591B92C40F9
+hit 258130 0 2597D0C8C1B9
+hit 258730 1 25AFA386ED04
+hit 258930 0 25A190286527
+hit 259130 0 25A4B0647BB4
+hit 259730 1 25BFA387CDA4
+hit 259930 0 25B19032C935
+hit 260130 0 25B1A43388EC
+hit 260330 0 25B1B8349694
+hit 260930 1 25CFA388E91C
+hit 261130 0 25C1903C9B40
+hit 261330 0 25C1A43DCAD1
+hit 261530 0 25C1B83EBB78
+hit 262130 1 25DFA389F714
+hit 262330 0 25D190149E90
+hit 262530 0 25D1B015CCF5
+hit 262730 0 25D960DCC340
+hit 263330 1 25EFA38A6389
+hit 263530 0 25E190466681
+hit 263730 0 25E4B05A1CC1
+hit 263930 0 25E9601E7CCA
+cfg 278384 0081770096014053
+cfg 305384 0081770096014053
+clkstop 332430 ring_clk 15600
+reset 332630 400
+hit 334030 1 2BCFA384EF0C
+hit 334230 0 2BC1902849B5
+hit 334430 0 2BC32050D4EC
+hit 334630 0 2BC4B078AA3D
+hit 334830 0 2BC640A08938
+hit 335430 1 2BDFA38503F8
+hit 335630 0 2BD19028B2F2
+hit 335830 0 2BD1B92CAB89
+hit 336030 0 2BD7D0C84D2D
+hit 336630 1 2BEFA3864220
+hit 336830 0 2BE19028CEDB
+hit 337030 0 2BE4B064BE40
+hit 337630 1 2BFFA3870BD4
+hit 337830 0 2BF19032E425
+hit 338030 0 2BF1A4333178
+hit 338230 0 2BF1B834E1F4
+hit 338830 1 2C0FA3880F30
+hit 339030 0 2C01903CD9A4
+hit 339230 0 2C01A43D9BB5
+hit 339430 0 2C01B83E80E4
+hit 340030 1 2C1FA389A1A4
+hit 340230 0 2C11901476B4
+hit 340430 0 2C11B01527C5
+hit 340630 0 2C1960DC6D70
+hit 341230 1 2C2FA38AAA15
+hit 341430 0 2C2190467789
+hit 341630 0 2C24B05A2491
+hit 341830 0 2C29601E5366
+hit 349030 1 2C6FA38493B4
+hit 349230 0 2C61902806F1
+hit 349430 0 2C6320501018
+hit 349630 0 2C64B07883F5
+hit 349830 0 2C6640A08ABC
+hit 350430 1 2C7FA385D674
+hit 350630 0 2C7190286B3E
+hit 350830 0 2C71B92CC47D
+hit 351030 0 2C77D0C82105
+end 422400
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
