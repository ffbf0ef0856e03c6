--- a/tb/muskie_sync_tb.sv
+++ b/tb/muskie_sync_tb.sv
@@ -1337,6 +1337,43 @@
         finish_run();
     endtask
 
+    // Searching at the thresholds that the core reset left, with no thresholds packet. The case
+    // holds those values as its own thresholds, which the bench needs for its expectations.
+    task automatic run_threshold_defaults;
+        if (thresholds1 != 32'hc014_1428 || thresholds2 != 32'h005a_04a4)
+            fail($sformatf("case thresholds %08h %08h are not the values after a core reset",
+                           thresholds1, thresholds2));
+        send_table(8'h03, 0, -1, 64, 1'b0);
+        send_table(8'h04, 64, -1, 64, 1'b0);
+        send_map(0);
+        enable_search(1'b1);
+        check_status(1'b1, -1, 3'b111, 0, 0);
+
+        // a timing ratio of 16 is rejected
+        wait_position(0, params[6]);
+        if (!burst_reported[0])
+            fail("burst 0 not acquired at the thresholds of the core reset");
+        send_thresholds({thresholds1[31:24], 8'd16, thresholds1[15:0]}, thresholds2);
+        expect_rejected = 1;
+        check_status(1'b1, -1, 3'b111, expect_rejected, 0);
+
+        // Three words with good fields are rejected for their length alone. The malformed packets of
+        // the tables run carry a ratio of 0 and now fail the floor as well.
+        send_word(32'h0100_0003, 1'b0);
+        send_word(thresholds1, 1'b0);
+        send_word(thresholds2, 1'b0);
+        send_word(params[7], 1'b1);
+        expect_rejected = 2;
+        check_status(1'b1, -1, 3'b111, expect_rejected, 0);
+
+        // The good packet sets the slot shift and the data symbols of burst 1.
+        send_thresholds(thresholds1, params[7]);
+        slot_shift = params[7][7:4];
+        max_age = params[7][15:8];
+        check_status(1'b1, -1, 3'b111, expect_rejected, 0);
+        finish_run();
+    endtask
+
     // End of a run: all samples fed, everything expected has come out.
     task automatic finish_run;
         integer b;
@@ -1386,6 +1423,9 @@
         if (!$value$plusargs("test=%s", test))
             test = "workload";
         folder = {"tests/cases/", test, "/"};
+        // release 3.1's case, in a folder apart from the locked runs' cases
+        if (test == "threshold_defaults")
+            folder = "tests/cases/release31_threshold_defaults/";
         for (s = 0; s < 16; s = s + 1)
             params[s] = 32'd0;
         $readmemh({folder, "params.hex"}, params);
@@ -1452,6 +1492,7 @@
             "tables": run_tables();
             "fractional": run_fractional();
             "slotmap": run_slotmap();
+            "threshold_defaults": run_threshold_defaults();
             default: fail({"unknown test ", test});
         endcase
 
--- a/design.json
+++ b/design.json
@@ -76,7 +76,8 @@
       "+test=tables",
       "+test=fractional",
       "+test=slotmap",
-      "+test=queue_full"
+      "+test=queue_full",
+      "+test=threshold_defaults"
     ],
     "defines": {
       "EXPECTED_REVISION": "8'h40"
