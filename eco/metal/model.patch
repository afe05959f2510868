--- a/model/tansy_model.py
+++ b/model/tansy_model.py
@@ -18,6 +18,8 @@
 
 SLOTS = 256
 RETRY_DEPTH = 16
+IDENTIFICATION = (0x7A5E << 16) | (0x02 << 8) | RETRY_DEPTH
+OVERRUN = 1 << 24
 
 
 def weight(value):
@@ -109,6 +111,25 @@
         self.log_status = 0
         self.log_syndrome = 0
 
+    def rearm_log(self):
+        """A write to LOG_STATUS: the log and its overrun bit clear, the counters stay."""
+        self.log_status = 0
+        self.log_syndrome = 0
+
+    def log(self, status, syndrome):
+        """Keep the first error. Only a first attempt of class 2 replaces a logged class 1."""
+        reread = (status >> 30) & 1
+        if not self.log_status >> 31:
+            self.log_status = status
+            self.log_syndrome = syndrome
+            return
+        if reread:
+            return
+        if (status >> 28) & 3 == POISONED and (self.log_status >> 28) & 3 == CORRECTED:
+            self.log_status = status
+            self.log_syndrome = syndrome
+        self.log_status |= OVERRUN
+
     def count(self, name, amount=1):
         self.counters[name] = (self.counters[name] + amount) & 0xFFFFFFFF
 
@@ -202,9 +223,8 @@
         # The buffer word keeps the merge's class and a reread flag (bit 262), as the completion buffer does.
         self.buffer[slot] = (corrected_data, poison, klass, reread)
         if klass != CLEAN:
-            self.log_status = ((1 << 31) | (int(reread) << 30) | (klass << 28) | (severity << 26)
-                               | (uncorrectable << 20) | (corrected << 16) | slot)
-            self.log_syndrome = syndromes
+            self.log((1 << 31) | (int(reread) << 30) | (klass << 28) | (severity << 26)
+                     | (uncorrectable << 20) | (corrected << 16) | slot, syndromes)
         return outcome
 
     def free_entry(self):
@@ -395,8 +415,9 @@
     expect(failures, "merge: corrected data", retired[1][1:], (fixed_data, 0, CORRECTED))
     expect(failures, "merge: check-bit data", retired[2][1:], (checkbit_data, 0, CORRECTED))
     expect(failures, "merge: counters", [lane.register(i) for i in range(8)], [1, 4, 0, 0, 0, 0, 0, 0])
-    expect(failures, "merge: log slot", lane.log_status & 0xFF, slots[3])
+    expect(failures, "merge: log slot", lane.log_status & 0xFF, slots[4])
     expect(failures, "merge: log class", (lane.log_status >> 28) & 3, CORRECTED)
+    expect(failures, "merge: overrun", lane.log_status & OVERRUN, OVERRUN)
 
 
 def scenario_retry_then_clean(failures):
@@ -431,7 +452,7 @@
     record = lane.retire()
     expect(failures, "reread fails: mask", record[2:], (0b1000, POISONED))
     expect(failures, "reread fails: good words", record[1][:3], data[:3])
-    expect(failures, "reread fails: log reread bit", (lane.log_status >> 30) & 1, 1)
+    expect(failures, "reread fails: first attempt kept", lane.log_status, 0xA0100000 | slot)
     expect(failures, "reread fails: counters", [lane.register(i) for i in range(7)], [0, 0, 1, 1, 0, 0, 0])
 
 
@@ -595,12 +616,17 @@
     expect(failures, "reread classes: retired", lane.drain(), expected)
     expect(failures, "reread classes: counters", [lane.register(i) for i in range(7)], [1, 6, 8, 2, 0, 0, 0])
 
-    # the log keeps the merge's class 1 with the reread bit
+    # A corrected reread finds its first attempt in the log. After a re-arm, it logs class 1 with the
+    # reread bit.
     lane = Lane()
     slot, _ = retried_slot(lane, 0xA00, 310)
     _, words = sector_words(311, errors=[(0, 5)])
     lane.sector(slot, words)
-    expect(failures, "reread log", lane.log_status, 0xD0010000 | slot)
+    expect(failures, "reread log", lane.log_status, 0xA0200000 | slot)
+    slot, _ = retried_slot(lane, 0xA01, 312)
+    lane.rearm_log()
+    lane.sector(slot, words)
+    expect(failures, "reread log after re-arm", lane.log_status, 0xD0010000 | slot)
 
 
 def scenario_reread_cancelled(failures):
@@ -628,6 +654,66 @@
     expect(failures, "overflow class: data", retired[1][1][2], received[2])
 
 
+def scenario_first_error(failures):
+    lane = Lane()
+    lane.allocate(0xD00)
+    slot = lane.allocate(0xD01)
+    _, first = sector_words(400, errors=[(0, 2), (0, 3)])
+    expect(failures, "first error: retry", lane.sector(slot, first), "retry")
+    expect(failures, "first error: logged", lane.log_status, 0xA0100001)
+    lane.step()
+    lane.accept_retry()
+    _, fixed = sector_words(401, errors=[(0, 4)])
+    expect(failures, "first error: reread", lane.sector(slot, fixed), "reread")
+    expect(failures, "first error: reread kept", lane.log_status, 0xA0100001)
+    second = lane.allocate(0xD02)
+    lane.sector(second, fixed)
+    expect(failures, "first error: overrun", lane.log_status, 0xA1100001)
+    expect(failures, "first error: syndrome", lane.log_syndrome, first_syndromes(first))
+
+    # a class 2 first attempt replaces a logged class 1, and every later first attempt sets bit 24
+    lane.rearm_log()
+    expect(failures, "re-arm: counters", [lane.register(i) for i in range(7)], [0, 2, 1, 0, 0, 0, 0])
+    expect(failures, "re-arm: log", (lane.register(8), lane.register(9)), (0, 0))
+    corrected_slot = lane.allocate(0xD03)
+    lane.sector(corrected_slot, fixed, severity=1)
+    expect(failures, "empty log: corrected", lane.log_status, 0x94010000 | corrected_slot)
+    _, uncorrectable = sector_words(402, errors=[(3, 0), (3, 1)])
+    retried = lane.allocate(0xD04)
+    lane.sector(retried, uncorrectable)
+    expect(failures, "class 2 over class 1", lane.log_status, 0xA1800000 | retried)
+    lane.step()
+    lane.accept_retry()
+    lane.sector(retried, uncorrectable)
+    expect(failures, "failed reread kept", lane.log_status, 0xA1800000 | retried)
+
+    # overflow over a logged class 1, and a re-armed log taking a reread
+    lane = Lane(retry_depth=1)
+    held = lane.allocate(0xE00)
+    lane.sector(held, uncorrectable)
+    lane.rearm_log()
+    corrected_slot = lane.allocate(0xE01)
+    lane.sector(corrected_slot, fixed)
+    overflow = lane.allocate(0xE02)
+    expect(failures, "overflow: outcome", lane.sector(overflow, uncorrectable), "overflow")
+    expect(failures, "overflow over class 1", lane.log_status, 0xA1800000 | overflow)
+    lane.step()
+    lane.accept_retry()
+    lane.rearm_log()
+    lane.sector(held, uncorrectable)
+    expect(failures, "reread into a re-armed log", lane.log_status, 0xE0800000 | held)
+    lane.clear()
+    expect(failures, "clear", (lane.register(8), lane.register(9)), (0, 0))
+    expect(failures, "ID", IDENTIFICATION, 0x7A5E0210)
+
+
+def first_syndromes(words):
+    syndromes = 0
+    for w, (data, check) in enumerate(words):
+        syndromes |= decode(data, check)[2] << (8 * w)
+    return syndromes
+
+
 SCENARIOS = [
     scenario_merge_classes,
     scenario_retry_then_clean,
@@ -643,6 +729,7 @@
     scenario_reread_classes,
     scenario_reread_cancelled,
     scenario_overflow_not_reread,
+    scenario_first_error,
 ]
 
 
