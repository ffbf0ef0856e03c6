--- a/tests/unit/control_decoder_tb.v
+++ b/tests/unit/control_decoder_tb.v
@@ -48,12 +48,12 @@
         .rx_last(rx_last),
         .drained(drained),
         .search_enable(search_enable),
-        .thr_coarse(thr_coarse),
-        .thr_timing(thr_timing),
-        .thr_freq(thr_freq),
+        .thr_coarse_value(thr_coarse),
+        .thr_timing_value(thr_timing),
+        .thr_freq_value(thr_freq),
         .plateau_min(plateau_min),
         .backoff(backoff),
-        .energy_floor(energy_floor),
+        .energy_floor_value(energy_floor),
         .max_age(max_age),
         .slot_shift(slot_shift),
         .data_symbols(data_symbols),
@@ -194,6 +194,10 @@
         repeat (2) @(posedge clk);
         read_check;
         line_number = 0;
+        if (next_check == 0) begin
+            compare_state;
+            read_check;
+        end
         while ($fscanf(word_file, "%h %h %h %h %h\n", line_pulses, line_drained, line_present, line_last, line_word) == 5) begin
             gap = $random & 3;
             repeat (gap) @(posedge clk);
@@ -243,6 +247,21 @@
             $display("NOTE a reference table ended invalid, its taps were not compared");
         end
 
+        // every output again after a core reset
+        check_file = $fopen("tests/cases/control/decoder_reset.txt", "r");
+        read_check;
+        if (next_check < 0) begin
+            $display("FAIL no state after the core reset in decoder_reset.txt");
+            errors = errors + 1;
+        end else begin
+            @(negedge clk);
+            rst_n = 1'b0;
+            repeat (2) @(posedge clk);
+            #1 rst_n = 1'b1;
+            repeat (2) @(posedge clk);
+            compare_state;
+        end
+
         if (checks_done < 100) begin
             $display("FAIL only %0d checkpoints compared", checks_done);
             errors = errors + 1;
--- a/tests/unit/control_cases.py
+++ b/tests/unit/control_cases.py
@@ -14,6 +14,12 @@
 
 CASES = ROOT / "tests" / "cases" / "control"
 
+# Thresholds after a core reset, and the floor of the timing and frequency ratios (a thresholds
+# packet with either ratio at or under it is rejected), from the interface specification
+RESET_THRESHOLDS = dict(thr_coarse=192, thr_timing=20, thr_freq=20, backoff=2, plateau_min=8,
+                        energy_floor=90, max_age=4, slot_shift=10, data_symbols=4)
+RATIO_FLOOR = 16
+
 
 def header(kind, length, zero=0):
     return kind << 24 | zero << 16 | length
@@ -27,6 +33,10 @@
     return [tap(rng.randint(-15, 15), rng.randint(-15, 15)) for _ in range(64)]
 
 
+def thresholds_packet(word1, word2):
+    return [header(model.TYPE_THRESHOLDS, 2), word1, word2]
+
+
 def pilot_packet(positions, signs=0):
     mask = sum(1 << p for p in positions)
     return [header(model.TYPE_PILOT, 4), mask & 0xFFFFFFFF, mask >> 32,
@@ -58,15 +68,42 @@
             m.rejected_searches = model.saturate(m.rejected_searches + (mask >> 2 & 1), 0xFFFF)
             m.evictions = model.saturate(m.evictions + (mask >> 3 & 1), 0xFFFF)
 
-    def checkpoint(self):
-        m = self.model
+    def state(self, m):
         t = m.thresholds
         valid_bits = m.search_enable << 3 | m.reference1_valid << 2 | m.reference2_valid << 1 | m.pilot_valid
         pilots = (m.pilot_mask, m.pilot_sign) if m.pilot_valid else (0, 0)
-        self.checks.append((len(self.lines), valid_bits, t["thr_coarse"], t["thr_timing"], t["thr_freq"],
-                            t["backoff"], t["plateau_min"], t["energy_floor"], t["max_age"],
-                            t["slot_shift"], t["data_symbols"], m.rejected_packets,
-                            pilots[0], pilots[1], len(m.seeds), len(m.status_reports)))
+        return (len(self.lines), valid_bits, t["thr_coarse"], t["thr_timing"], t["thr_freq"],
+                t["backoff"], t["plateau_min"], t["energy_floor"], t["max_age"],
+                t["slot_shift"], t["data_symbols"], m.rejected_packets,
+                pilots[0], pilots[1], len(m.seeds), len(m.status_reports))
+
+    def checkpoint(self):
+        self.checks.append(self.state(self.model))
+
+    def reset_state(self):
+        """State after a core reset at the end of the words: a new decoder's, with the seeds
+        and status reports that the bench has counted"""
+        fresh = model.Decoder(revision=self.model.revision, seeds=self.model.seeds,
+                              status_reports=self.model.status_reports)
+        if fresh.thresholds != RESET_THRESHOLDS:
+            raise SystemExit(f"decoder case: the model's thresholds after a core reset are {fresh.thresholds}")
+        return self.state(fresh)
+
+    def floor_packet(self, word1, word2, follow):
+        """A thresholds packet, then a good one. The first must be rejected, once and with the
+        thresholds kept, exactly when a ratio is at or under the floor or data_symbols is bad."""
+        m = self.model
+        rejected = m.rejected_packets
+        kept = dict(m.thresholds)
+        self.packet(thresholds_packet(word1, word2))
+        bad = min(word1 >> 16 & 0xFF, word1 >> 8 & 0xFF) <= RATIO_FLOOR or not 1 <= (word2 & 0xF) <= 8
+        where = f"decoder case: thresholds packet {word1:08x} {word2:08x}"
+        if m.rejected_packets != rejected + bad or (m.thresholds == kept) != bad:
+            raise SystemExit(f"{where}: the model counts {m.rejected_packets - rejected} rejected, "
+                             f"thresholds {'kept' if m.thresholds == kept else 'taken'}")
+        self.packet(thresholds_packet(*follow))
+        if m.rejected_packets != rejected + bad or m.thresholds["energy_floor"] != follow[1] >> 16:
+            raise SystemExit(f"{where}: the good packet after it was not taken")
 
     def write(self, name):
         with open(CASES / f"{name}_words.txt", "w") as out:
@@ -81,6 +118,8 @@
         with open(CASES / f"{name}_status.txt", "w") as out:
             for words in self.model.status_reports:
                 out.write(" ".join(f"{w:08x}" for w in words) + "\n")
+        with open(CASES / f"{name}_reset.txt", "w") as out:
+            out.write(" ".join(f"{value:x}" for value in self.reset_state()) + "\n")
         with open(CASES / f"{name}_tables.txt", "w") as out:
             for a, b in zip(self.model.reference1, self.model.reference2):
                 out.write(f"{a:03x} {b:03x}\n")
@@ -95,6 +134,8 @@
     control = lambda value: [header(model.TYPE_CONTROL, 1), value]
     pilots = list(range(7, 32, 4)) + [32 + 1] + list(range(37, 58, 4))
 
+    # outputs after the first core reset
+    case.checkpoint()
     # searching refused while tables are invalid, status shows it
     case.packet(control(0b11))
     case.packet(control(0b10))
@@ -109,6 +150,15 @@
     case.packet([header(0x00, 0)])
     case.packet([header(model.TYPE_THRESHOLDS, 2)])
     case.packet(thresholds(0x4020_1036, 0x0100_0a43) + [7, 8])
+    # ratio floor: 15, 16 and 17 in each ratio, both at 17, and a ratio of 16 with a bad data_symbols
+    floor_words = [0xC014_1428 & ~(0xFF << shift) | ratio << shift for shift in (16, 8) for ratio in (15, 16, 17)]
+    floor_words.append(0xC011_1128)
+    for number, word1 in enumerate(floor_words):
+        follow = (0x8030_2820 | number, (0x0060 + number) << 16 | 0x0836)
+        case.floor_packet(word1, (0x0050 + number) << 16 | 0x00A3, follow)
+    case.floor_packet(0xC010_1428, 0x0070_04A9, (0x9030_2025, 0x0040_0854))
+    # three words with good fields, rejected for the length alone
+    case.packet([header(model.TYPE_THRESHOLDS, 3), 0xC014_1428, 0x0050_00A3, 0x0060_0836])
     # tables
     case.packet([header(model.TYPE_REFERENCE1, 64)] + random_reference(rng))
     bad = random_reference(rng)
@@ -174,6 +224,8 @@
         if rng.random() < 0.1:
             words = words + [rng.getrandbits(32)]
         case.packet(words, drained=drained, last_at=last_at)
+    # thresholds away from every reset value, ahead of the core reset at the end
+    case.packet(thresholds(0x3355_6617, 0x1234_0956))
     case.packet(control(0b10))
     return case
 
--- a/tests/unit/gates_control_tb.v
+++ b/tests/unit/gates_control_tb.v
@@ -129,12 +129,12 @@
         .rx_last(rx_last),
         .drained(1'b1),
         .search_enable(search_enable),
-        .thr_coarse(thr_coarse),
-        .thr_timing(thr_timing),
-        .thr_freq(thr_freq),
+        .thr_coarse_value(thr_coarse),
+        .thr_timing_value(thr_timing),
+        .thr_freq_value(thr_freq),
         .plateau_min(plateau_min),
         .backoff(backoff),
-        .energy_floor(energy_floor),
+        .energy_floor_value(energy_floor),
         .max_age(max_age),
         .slot_shift(slot_shift),
         .data_symbols(data_symbols),
