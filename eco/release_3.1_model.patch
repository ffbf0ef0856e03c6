--- a/model/control.py
+++ b/model/control.py
@@ -16,8 +16,12 @@
 TABLE_TYPES = (TYPE_REFERENCE1, TYPE_REFERENCE2, TYPE_PILOT, TYPE_SEED)
 LENGTHS = {TYPE_THRESHOLDS: 2, TYPE_CONTROL: 1, TYPE_REFERENCE1: 64, TYPE_REFERENCE2: 64, TYPE_PILOT: 4}
 
-DEFAULTS = dict(thr_coarse=128, thr_timing=48, thr_freq=48, backoff=2, plateau_min=8,
-                energy_floor=64, max_age=4, slot_shift=10, data_symbols=4)
+DEFAULTS = dict(thr_coarse=192, thr_timing=20, thr_freq=20, backoff=2, plateau_min=8,
+                energy_floor=90, max_age=4, slot_shift=10, data_symbols=4)
+
+# A thresholds packet whose thr_timing or thr_freq is at or under this, in sixteenths, has a
+# bad field (release 3.1).
+RATIO_FLOOR = 16
 
 # Revision in bits [23:16] of status word 1, release 2.0. A decoder made with another
 # revision stands for a run of the RTL at that value.
@@ -131,7 +135,9 @@
         if kind in (TYPE_REFERENCE1, TYPE_REFERENCE2):
             return (data >> 5 & 0x1F) == 0x10 or (data & 0x1F) == 0x10
         if kind == TYPE_THRESHOLDS and self.index == 1:
-            return not 1 <= (data & 0xF) <= 8
+            first = self.staged[0]
+            ratios = (first >> 16 & 0xFF, first >> 8 & 0xFF)
+            return not 1 <= (data & 0xF) <= 8 or min(ratios) <= RATIO_FLOOR
         if kind == TYPE_CONTROL:
             return bool(data & 1) and not self.tables_valid()
         return False
