--- a/rtl/config_decoder.v
+++ b/rtl/config_decoder.v
@@ -5,6 +5,14 @@
 // again only when the whole packet has arrived and checked correctly. The decoder also
 // keeps the error counts and builds the status report, whose word 1 carries the block's revision
 // from eight revision_bit wrappers.
+//
+// Release 3.1, a change on metal: a thresholds packet whose timing or frequency ratio is 16 or
+// less (1.0 or less in sixteenths) is rejected as a bad field, and the detection thresholds take
+// new values after a core reset (thr_coarse 192, thr_timing 20, thr_freq 20, energy_floor 90).
+// A flop's reset value is in the base layers, so the four registers keep their names and their
+// release 3.0 reset values (128, 48, 48, 64) and store the changed bits inverted: each is loaded
+// with the new value XOR its mask and drives the outputs with the register XOR the same mask.
+// The next base-layer release goes back to plain reset values.
 
 // Revision of the block, given in bits [23:16] of word 1 of the status report
 `ifndef MUSKIE_REVISION
@@ -21,12 +29,12 @@
     input  wire         rx_last,
     input  wire         drained,
     output reg          search_enable,
-    output reg  [7:0]   thr_coarse,
-    output reg  [7:0]   thr_timing,
-    output reg  [7:0]   thr_freq,
+    output wire [7:0]   thr_coarse_value,
+    output wire [7:0]   thr_timing_value,
+    output wire [7:0]   thr_freq_value,
     output reg  [3:0]   plateau_min,
     output reg  [1:0]   backoff,
-    output reg  [15:0]  energy_floor,
+    output wire [15:0]  energy_floor_value,
     output reg  [7:0]   max_age,
     output reg  [3:0]   slot_shift,
     output reg  [3:0]   data_symbols,
@@ -63,6 +71,14 @@
 
     localparam [4:0] TAP_INVALID = 5'b10000;
 
+    // Bits of the thresholds that are stored inverted (release 3.1 defaults on release 3.0 flops)
+    localparam [7:0]  THR_COARSE_MASK = 8'h40;
+    localparam [7:0]  THR_TIMING_MASK = 8'h24;
+    localparam [7:0]  THR_FREQ_MASK = 8'h24;
+    localparam [15:0] ENERGY_FLOOR_MASK = 16'h001A;
+    // Ratios at or under 1.0 (16 sixteenths) are rejected
+    localparam [7:0]  RATIO_FLOOR = 8'd16;
+
     // mod 3 of a 16-bit length, from the alternating bit sum
     function [5:0] modulo3;
         input [15:0] value;
@@ -96,6 +112,10 @@
     reg  [15:0] rejected_searches;
     reg  [15:0] evictions;
     reg  [29:0] threshold_word1;
+    reg  [7:0]  thr_coarse;
+    reg  [7:0]  thr_timing;
+    reg  [7:0]  thr_freq;
+    reg  [15:0] energy_floor;
 
     wire        rx_take;
     wire [7:0]  header_type;
@@ -109,6 +129,7 @@
     wire        body_last_expected;
     wire        body_early;
     wire        body_missing_last;
+    wire        ratio_floor_bad;
     wire        body_field_bad;
     wire        body_complete;
     wire        reject_now;
@@ -141,10 +162,15 @@
     assign body_early = rx_last & ~body_last_expected;
     assign body_missing_last = ~rx_last & body_last_expected;
 
+    // The staged first word of a thresholds packet holds thr_timing in [21:14] and thr_freq in
+    // [13:6]; a ratio at or under the floor rejects the packet at its second word, beside the
+    // data_symbols check.
+    assign ratio_floor_bad = (threshold_word1[21:14] <= RATIO_FLOOR) | (threshold_word1[13:6] <= RATIO_FLOOR);
+
     assign body_field_bad = (((packet_type == TYPE_REFERENCE1) | (packet_type == TYPE_REFERENCE2))
                              & ((rx_data[9:5] == TAP_INVALID) | (rx_data[4:0] == TAP_INVALID)))
                           | ((packet_type == TYPE_THRESHOLDS) & (word_index == 16'd1)
-                             & ((rx_data[3:0] == 4'd0) | (rx_data[3:0] > 4'd8)))
+                             & ((rx_data[3:0] == 4'd0) | (rx_data[3:0] > 4'd8) | ratio_floor_bad))
                           | ((packet_type == TYPE_CONTROL) & rx_data[0] & ~tables_valid);
 
     assign body_complete = rx_last & body_last_expected & ~body_field_bad;
@@ -271,12 +297,12 @@
         end else begin
             status_request <= 1'b0;
             if (threshold_apply) begin
-                thr_coarse <= threshold_word1[29:22];
-                thr_timing <= threshold_word1[21:14];
-                thr_freq <= threshold_word1[13:6];
+                thr_coarse <= threshold_word1[29:22] ^ THR_COARSE_MASK;
+                thr_timing <= threshold_word1[21:14] ^ THR_TIMING_MASK;
+                thr_freq <= threshold_word1[13:6] ^ THR_FREQ_MASK;
                 backoff <= threshold_word1[5:4];
                 plateau_min <= threshold_word1[3:0];
-                energy_floor <= rx_data[31:16];
+                energy_floor <= rx_data[31:16] ^ ENERGY_FLOOR_MASK;
                 max_age <= rx_data[15:8];
                 slot_shift <= rx_data[7:4];
                 data_symbols <= rx_data[3:0];
@@ -288,6 +314,11 @@
         end
     end
 
+    assign thr_coarse_value = thr_coarse ^ THR_COARSE_MASK;
+    assign thr_timing_value = thr_timing ^ THR_TIMING_MASK;
+    assign thr_freq_value = thr_freq ^ THR_FREQ_MASK;
+    assign energy_floor_value = energy_floor ^ ENERGY_FLOOR_MASK;
+
     // first threshold word, staged
     wire threshold_word_load;
     wire threshold_word_clk;
--- a/rtl/muskie_sync.v
+++ b/rtl/muskie_sync.v
@@ -428,12 +428,12 @@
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
