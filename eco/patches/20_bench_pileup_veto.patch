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
@@ -1224,9 +1226,133 @@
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
+    """Load a configuration whose effect lands at effect (at least 13.3 us after the
+    previous configuration's start, so that the bench shifts it on time)."""
+    start = int(effect - config_effect_ns(0))
+    configs = [event[0] for event in case.events if event[2].startswith("cfg ")]
+    if configs and start < max(configs) + 13300:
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
+    time = case.configure(400, pileup_veto=0, **PILEUP_WINDOWS) + 1000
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
+    # Configurations 4 to 6 bring out the snapshots of loads 2 to 4
+    for _ in range(3):
+        time = pileup_load(case, time, **fields) + 13400
+
+    # A reset with every clock running: the bit reads 0 after it, under the reset windows
+    # (idle_max 8192 cycles, 69.7 us)
+    time = case.reset(time, 400) + 1000
+    time = pileup_block(case, time, 500) + 69800 + 1500
+
+    # Configuration 7: the bit at 1 again; 8 to 10 bring out the snapshots of loads 7 and 8
+    time = pileup_load(case, time, **fields) + 2000
+    time = pileup_block(case, time, 600) + 12800 + 1500
+    for _ in range(3):
+        time = pileup_load(case, time, **fields) + 13400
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
@@ -1249,6 +1375,8 @@
                 index += 1
             raise RuntimeError("%s: records differ under timing variant '%s' from record %d"
                                % (case.name, timing.name, index))
+        if case.read_back and result.snapshots != nominal.snapshots:
+            raise RuntimeError("%s: status snapshots differ under timing variant '%s'" % (case.name, timing.name))
         for name, _, _, _ in STATUS_FIELDS:
             if result.status[name] != nominal.status[name] and name not in case.unchecked:
                 case.uncheck(name, "differs across the model's timing variants (%d and %d)"
@@ -1294,9 +1422,36 @@
                 handle.write("X %s\n" % name)
             else:
                 handle.write("S %s %d\n" % (name, nominal.status[name]))
+        if case.read_back:
+            for number, name, value in read_back_lines(body, nominal):
+                handle.write("R %d %s %d\n" % (number, name, value))
     return nominal, end_time
 
 
+def read_back_lines(lines, result):
+    """Status fields that leave the ring while each configuration is shifted in.
+
+    The word is the snapshot of the load before the previous one. It is checked only where
+    both loads were taken and no reset lies between the first of them and this shift."""
+    events = read_stim_lines(lines)
+    configs = [event[1] for event in events if event[0] == "cfg"]
+    resets = [event[1] for event in events if event[0] == "reset"]
+    found = []
+    for number in range(2, len(configs)):
+        if number - 2 not in result.snapshots or number - 1 not in result.snapshots:
+            continue
+        if any(configs[number - 2] <= reset <= configs[number] + RING_SHIFT_NS for reset in resets):
+            continue
+        snapshot = result.snapshots[number - 2]
+        found.extend((number, name, snapshot[name]) for name, _, _, _ in STATUS_FIELDS)
+    if not found:
+        raise RuntimeError("no status can be read back")
+    return found
+
+
+RING_SHIFT_NS = 130 * 100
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
@@ -869,6 +885,30 @@
         end
     endtask
 
+    // Check the status that leaves the ring while a configuration is shifted in
+    // It is the snapshot of the load before the previous one; an R line names the
+    // configuration by its number in the stimulus, from 0.
+    task automatic check_readback(input int config_index, input logic [127:0] captured);
+        int  field;
+        bit  checked;
+
+        foreach (readback_config[index]) begin
+            if (readback_config[index] != config_index)
+                continue;
+            if (!checked && $isunknown(captured))
+                fail($sformatf("ring_out unknown while configuration %0d is shifted in: %h", config_index, captured));
+            checked = 1'b1;
+            readback_checked++;
+            field = field_index(readback_name[index]);
+            if (status_field(captured, field) != readback_value[index])
+                fail($sformatf("status read back during configuration %0d: %s is %0d, expected %0d", config_index,
+                               readback_name[index], status_field(captured, field), readback_value[index]));
+            else if (readback_name[index] == "vetoed_cnt")
+                $display("status read back during configuration %0d: vetoed_cnt = %0d", config_index,
+                         status_field(captured, field));
+        end
+    endtask
+
     // Check that every hit offered is accounted for
     task automatic check_conservation();
         longint events;
@@ -1177,6 +1217,7 @@
             if (start_ns > $realtime)
                 #(start_ns - $realtime);
             ring_shift({64'd0, config_word[index]}, captured);
+            check_readback(index, captured);
             ring_load_cycle();
             config_written = {64'd0, config_word[index]};
             config_written[CLEAR_BIT] = 1'b0;
@@ -1213,6 +1254,8 @@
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
+R 2 late_cnt 0
+R 2 overflow_cnt 0
+R 2 busy_cnt 0
+R 2 jump_cnt 0
+R 2 forced_cnt 0
+R 2 frame_err0 0
+R 2 frame_err1 0
+R 2 overrun0 0
+R 2 overrun1 0
+R 2 lat_max 0
+R 2 lat_viol 0
+R 2 vetoed_cnt 0
+R 3 late_cnt 0
+R 3 overflow_cnt 0
+R 3 busy_cnt 0
+R 3 jump_cnt 0
+R 3 forced_cnt 1
+R 3 frame_err0 0
+R 3 frame_err1 0
+R 3 overrun0 0
+R 3 overrun1 0
+R 3 lat_max 3
+R 3 lat_viol 0
+R 3 vetoed_cnt 4
+R 4 late_cnt 0
+R 4 overflow_cnt 0
+R 4 busy_cnt 0
+R 4 jump_cnt 0
+R 4 forced_cnt 2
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
+R 5 forced_cnt 3
+R 5 frame_err0 0
+R 5 frame_err1 0
+R 5 overrun0 0
+R 5 overrun1 0
+R 5 lat_max 3
+R 5 lat_viol 0
+R 5 vetoed_cnt 19
+R 6 late_cnt 0
+R 6 overflow_cnt 0
+R 6 busy_cnt 0
+R 6 jump_cnt 0
+R 6 forced_cnt 4
+R 6 frame_err0 0
+R 6 frame_err1 0
+R 6 overrun0 0
+R 6 overrun1 0
+R 6 lat_max 3
+R 6 lat_viol 0
+R 6 vetoed_cnt 24
+R 9 late_cnt 0
+R 9 overflow_cnt 0
+R 9 busy_cnt 0
+R 9 jump_cnt 0
+R 9 forced_cnt 1
+R 9 frame_err0 0
+R 9 frame_err1 0
+R 9 overrun0 0
+R 9 overrun1 0
+R 9 lat_max 3
+R 9 lat_viol 0
+R 9 vetoed_cnt 4
+R 10 late_cnt 0
+R 10 overflow_cnt 0
+R 10 busy_cnt 0
+R 10 jump_cnt 0
+R 10 forced_cnt 2
+R 10 frame_err0 0
+R 10 frame_err1 0
+R 10 overrun0 0
+R 10 overrun1 0
+R 10 lat_max 3
+R 10 lat_viol 0
+R 10 vetoed_cnt 17
diff -ruN a/tests/cases/pileup.stim b/tests/cases/pileup.stim
--- a/tests/cases/pileup.stim
+++ b/tests/cases/pileup.stim
@@ -0,0 +1,206 @@
+# Generated by model/gen_cases.py from the reference model; do not edit.
+# run pileup: pileup_veto (configuration bit 55) at 0 and at 1: isolated pile-up hits, pile-up hits near guard hits, a guard hit with its pile-up flag, pile-up hits that would start, join or close coincidence groups, a slice whose hits are all vetoed; loads that change the bit while the last 8 hits of a slice wait in the veto window (1 to 0 and 0 to 1); a reset with every clock running and a reset of the ring alone, each with the bit at 1; the status read back through the ring after each phase
+cfg 400 0001770096014053
+hit 14330 1 064FA3847B00
+hit 14530 0 06419028AA39
+hit 14730 0 06432050CDA0
+hit 14930 0 0644B078AA55
+hit 15130 0 064640A0F7C8
+hit 15730 1 065FA38507BC
+hit 15930 0 06519028C0F2
+hit 16130 0 0651B92CCA45
+hit 16330 0 0657D0C85485
+hit 16930 1 066FA3867B48
+hit 17130 0 06619028C9D7
+hit 17330 0 0664B064F8B4
+hit 17930 1 067FA3877DA0
+hit 18130 0 067190329B61
+hit 18330 0 0671A433E9F0
+hit 18530 0 0671B83472FC
+hit 19130 1 068FA3882D38
+hit 19330 0 0681903C63D4
+hit 19530 0 0681A43DF845
+hit 19730 0 0681B83EF514
+hit 20330 1 069FA3894E08
+hit 20530 0 069190146CBC
+hit 20730 0 0691B015D741
+hit 20930 0 069960DC74A8
+hit 21530 1 06AFA38ABC79
+hit 21730 0 06A1904638D1
+hit 21930 0 06A4B05AD759
+hit 22130 0 06A9601E81F2
+cfg 23584 0081770096014053
+hit 38510 1 0C8FA3845728
+hit 38710 0 0C81902837A9
+hit 38910 0 0C832050725C
+hit 39110 0 0C84B0789B8D
+hit 39310 0 0C8640A0C414
+hit 39910 1 0C9FA385B2A4
+hit 40110 0 0C919028F87E
+hit 40310 0 0C91B92C2A51
+hit 40510 0 0C97D0C87245
+hit 41110 1 0CAFA386B3C4
+hit 41310 0 0CA1902899B7
+hit 41510 0 0CA4B06490C4
+hit 42110 1 0CBFA3874C54
+hit 42310 0 0CB190329C99
+hit 42510 0 0CB1A4337E3C
+hit 42710 0 0CB1B834B5EC
+hit 43310 1 0CCFA38881E4
+hit 43510 0 0CC1903CE450
+hit 43710 0 0CC1A43DE02D
+hit 43910 0 0CC1B83E6884
+hit 44510 1 0CDFA389E344
+hit 44710 0 0CD19014D558
+hit 44910 0 0CD1B01571B1
+hit 45110 0 0CD960DC8734
+hit 45710 1 0CEFA38A581D
+hit 45910 0 0CE19046F0D1
+hit 46110 0 0CE4B05A9EE1
+hit 46310 0 0CE9601E2206
+cfg 55364 0001770096014053
+hit 60690 0 12C0A0148814
+hit 60890 0 12C1E032DE21
+hit 61090 0 12C32050C1A8
+hit 61290 0 12C4606E7611
+hit 61490 0 12C5A08C052D
+hit 61690 0 12C6E0AABA90
+hit 61890 0 12C820C8A24C
+hit 62090 0 12C960E6C391
+hit 62290 0 12CAA104F62C
+hit 62490 0 12CBE1228064
+hit 62690 0 12CD21400CF8
+hit 62890 0 12CE615E1C39
+hit 63090 0 12D191F4C8A5
+hit 63290 1 12D96384F1FC
+hit 70290 0 12E192586878
+hit 70390 1 12EAF385EAA8
+hit 70490 0 12E3225C5BF5
+hit 70690 0 12E4B2602610
+hit 71290 0 12F192BC6C89
+hit 71490 1 12FAF3863B00
+cfg 85544 0081770096014053
+hit 90870 0 1900A0140460
+hit 91070 0 1901E0326E80
+hit 91270 0 19032050F2B5
+hit 91470 0 1904606EB46D
+hit 91670 0 1905A08CD7C5
+hit 91870 0 1906E0AABD54
+hit 92070 0 190820C8DF04
+hit 92270 0 190960E664D8
+hit 92470 0 190AA1047040
+hit 92670 0 190BE122E6B1
+hit 92870 0 190D21400844
+hit 93070 0 190E615EA6B8
+hit 93270 0 191191F47549
+hit 93470 1 19196384ECF4
+hit 100470 0 192192582354
+hit 100570 1 192AF385E960
+hit 100670 0 1923225CE959
+hit 100870 0 1924B260E12C
+hit 101470 0 193192BCDA35
+hit 101670 1 193AF386C1D0
+cfg 103124 0081770096014053
+cfg 116524 0081770096014053
+cfg 129924 0081770096014053
+reset 156249.5 400
+hit 157650 1 1F4FA384397C
+hit 157850 0 1F419028B0A9
+hit 158050 0 1F43205087F8
+hit 158250 0 1F44B0781675
+hit 158450 0 1F4640A0F77C
+hit 159050 1 1F5FA3856CB8
+hit 159250 0 1F519028B4AA
+hit 159450 0 1F51B92C9BD1
+hit 159650 0 1F57D0C8AA81
+hit 160250 1 1F6FA3865E4C
+hit 160450 0 1F61902865EB
+hit 160650 0 1F64B064F7AC
+hit 161250 1 1F7FA38764F0
+hit 161450 0 1F7190320AD1
+hit 161650 0 1F71A433F6A4
+hit 161850 0 1F71B834B7BC
+hit 162450 1 1F8FA3889AAC
+hit 162650 0 1F81903C5384
+hit 162850 0 1F81A43D3135
+hit 163050 0 1F81B83EC0EC
+hit 163650 1 1F9FA3897C48
+hit 163850 0 1F919014725C
+hit 164050 0 1F91B01532A9
+hit 164250 0 1F9960DC1B44
+hit 164850 1 1FAFA38A7A3D
+hit 165050 0 1FA190469FCD
+hit 165250 0 1FA4B05AADC5
+hit 165450 0 1FA9601E71A6
+cfg 223904 0081770096014053
+hit 238830 1 258FA3842B14
+hit 239030 0 25819028DF81
+hit 239230 0 25832050C530
+hit 239430 0 2584B0784D29
+hit 239630 0 258640A0D998
+hit 240230 1 259FA385795C
+hit 240430 0 25919028F246
+hit 240630 0 2591B92C40F9
+hit 240830 0 2597D0C8C1B9
+hit 241430 1 25AFA386ED04
+hit 241630 0 25A190286527
+hit 241830 0 25A4B0647BB4
+hit 242430 1 25BFA387CDA4
+hit 242630 0 25B19032C935
+hit 242830 0 25B1A43388EC
+hit 243030 0 25B1B8349694
+hit 243630 1 25CFA388E91C
+hit 243830 0 25C1903C9B40
+hit 244030 0 25C1A43DCAD1
+hit 244230 0 25C1B83EBB78
+hit 244830 1 25DFA389F714
+hit 245030 0 25D190149E90
+hit 245230 0 25D1B015CCF5
+hit 245430 0 25D960DCC340
+hit 246030 1 25EFA38A6389
+hit 246230 0 25E190466681
+hit 246430 0 25E4B05A1CC1
+hit 246630 0 25E9601E7CCA
+cfg 248084 0081770096014053
+cfg 261484 0081770096014053
+cfg 274884 0081770096014053
+clkstop 301330 ring_clk 15600
+reset 301530 400
+hit 302930 1 2BCFA384EF0C
+hit 303130 0 2BC1902849B5
+hit 303330 0 2BC32050D4EC
+hit 303530 0 2BC4B078AA3D
+hit 303730 0 2BC640A08938
+hit 304330 1 2BDFA38503F8
+hit 304530 0 2BD19028B2F2
+hit 304730 0 2BD1B92CAB89
+hit 304930 0 2BD7D0C84D2D
+hit 305530 1 2BEFA3864220
+hit 305730 0 2BE19028CEDB
+hit 305930 0 2BE4B064BE40
+hit 306530 1 2BFFA3870BD4
+hit 306730 0 2BF19032E425
+hit 306930 0 2BF1A4333178
+hit 307130 0 2BF1B834E1F4
+hit 307730 1 2C0FA3880F30
+hit 307930 0 2C01903CD9A4
+hit 308130 0 2C01A43D9BB5
+hit 308330 0 2C01B83E80E4
+hit 308930 1 2C1FA389A1A4
+hit 309130 0 2C11901476B4
+hit 309330 0 2C11B01527C5
+hit 309530 0 2C1960DC6D70
+hit 310130 1 2C2FA38AAA15
+hit 310330 0 2C2190467789
+hit 310530 0 2C24B05A2491
+hit 310730 0 2C29601E5366
+hit 317930 1 2C6FA38493B4
+hit 318130 0 2C61902806F1
+hit 318330 0 2C6320501018
+hit 318530 0 2C64B07883F5
+hit 318730 0 2C6640A08ABC
+hit 319330 1 2C7FA385D674
+hit 319530 0 2C7190286B3E
+hit 319730 0 2C71B92CC47D
+hit 319930 0 2C77D0C82105
+end 391300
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
