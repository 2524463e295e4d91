--- a/model/bcdr_model.py
+++ b/model/bcdr_model.py
@@ -176,6 +176,8 @@
         self.cycle = 0
         self.trace = None
         self.events = None
+        # lock counter of every report shown on rpt_data, with the cycle that shows it
+        self.report_lock_counts = []
         # the response for the ring keeps its value through a core reset
         self.hold_status = 0
         self.hold_data = 0
@@ -463,10 +465,11 @@
             end_record_next = [burst.onu, difference, self.frequency, burst.changed]
             writeback_next = [burst.onu, state_word(difference, self.frequency), burst.changed]
             energy_field = min(self.energy >> 12, 0xFFFF)
-            lock = 1 if self.lock_count == 63 else 0
-            report_next = ((burst.onu << 56) | (((difference >> 8) & 0xFFFFF) << 36)
+            lock = 1 if self.lock_count >= 16 else 0
+            report_word = ((burst.onu << 56) | (((difference >> 8) & 0xFFFFF) << 36)
                            | (((self.frequency >> 8) & 0xFFFF) << 20) | (energy_field << 4)
                            | (lock << 3) | (burst.ptype << 1) | burst.source)
+            report_next = (report_word, self.lock_count)
             last_end_next = n
             ended_next = True
             if self.events is not None:
@@ -672,7 +675,8 @@
         remaining = len(fifo) - popped
         if not self.rpt_valid and remaining > 0:
             rpt_valid_next = 1
-            rpt_data_next = fifo[popped]
+            rpt_data_next, lock_count = fifo[popped]
+            self.report_lock_counts.append((n + 1, lock_count))
         else:
             rpt_valid_next = 0
             rpt_data_next = 0
