--- a/model/tansy_model.py
+++ b/model/tansy_model.py
@@ -14,7 +14,7 @@
 CLEAN = 0
 CORRECTED = 1
 POISONED = 2
-RESERVED = 3
+REREAD_CORRECTED = 3
 
 SLOTS = 256
 RETRY_DEPTH = 16
@@ -199,7 +199,8 @@
             self.slot_state[slot] = "DONE"
             self.count("clean")
 
-        self.buffer[slot] = (corrected_data, poison, klass)
+        # The buffer word keeps the merge's class and a reread flag (bit 262), as the completion buffer does.
+        self.buffer[slot] = (corrected_data, poison, klass, reread)
         if klass != CLEAN:
             self.log_status = ((1 << 31) | (int(reread) << 30) | (klass << 28) | (severity << 26)
                                | (uncorrectable << 20) | (corrected << 16) | slot)
@@ -269,7 +270,9 @@
         slot = self.head
         if self.slot_state[slot] != "DONE":
             return None
-        data, poison, klass = self.buffer[slot]
+        data, poison, klass, reread = self.buffer[slot]
+        if reread and klass == CORRECTED:
+            klass = REREAD_CORRECTED
         if self.poison_all[slot]:
             poison = 0xF
             klass = POISONED
@@ -553,6 +556,78 @@
     expect(failures, "clear: registers", [lane.register(i) for i in range(64)], [0] * 64)
 
 
+def retried_slot(lane, address, seed):
+    """Allocate a slot, send its first attempt to retry and accept the request."""
+    slot = lane.allocate(address)
+    _, bad = sector_words(seed, errors=[(1, 7), (1, 8)])
+    if lane.sector(slot, bad) != "retry":
+        raise ProtocolError(f"slot {slot} was not sent to retry")
+    lane.step()
+    lane.accept_retry()
+    return slot, [word for word, _ in bad]
+
+
+def scenario_reread_classes(failures):
+    lane = Lane()
+    # name, errors, severity, class, poison, words left as received
+    cases = [
+        ("clean", {}, 0, CLEAN, 0, 0),
+        ("clean, severity 1", {}, 1, REREAD_CORRECTED, 0, 0),
+        ("clean, severity 2", {}, 2, REREAD_CORRECTED, 0, 0),
+        ("data bit", {"errors": [(0, 5)]}, 0, REREAD_CORRECTED, 0, 0),
+        ("check bit", {"check_errors": [(2, 7)]}, 0, REREAD_CORRECTED, 0, 0),
+        ("data bit, severity 2", {"errors": [(3, 60)]}, 2, REREAD_CORRECTED, 0, 0),
+        ("double", {"errors": [(1, 0), (1, 1)]}, 1, POISONED, 0b0010, 0b0010),
+        ("severity 3", {"errors": [(2, 9)]}, 3, POISONED, 0xF, 0),
+    ]
+    expected = []
+    for index, (name, errors, severity, klass, poison, raw) in enumerate(cases):
+        slot, _ = retried_slot(lane, 0x900 + index, 100 + index)
+        data, words = sector_words(200 + index, **errors)
+        expect(failures, f"reread {name}: outcome", lane.sector(slot, words, severity=severity), "reread")
+        received = [word for word, _ in words]
+        result = [received[w] if (raw >> w) & 1 else data[w] for w in range(WORDS)]
+        expected.append((slot, result, poison, klass))
+    first_slot = lane.allocate(0x9F0)
+    first_data, first_words = sector_words(300, errors=[(0, 5)])
+    lane.sector(first_slot, first_words)
+    expected.append((first_slot, first_data, 0, CORRECTED))
+    expect(failures, "reread classes: retired", lane.drain(), expected)
+    expect(failures, "reread classes: counters", [lane.register(i) for i in range(7)], [1, 6, 8, 2, 0, 0, 0])
+
+    # the log keeps the merge's class 1 with the reread bit
+    lane = Lane()
+    slot, _ = retried_slot(lane, 0xA00, 310)
+    _, words = sector_words(311, errors=[(0, 5)])
+    lane.sector(slot, words)
+    expect(failures, "reread log", lane.log_status, 0xD0010000 | slot)
+
+
+def scenario_reread_cancelled(failures):
+    lane = Lane()
+    slot, first = retried_slot(lane, 0xB00, 320)
+    expect(failures, "cancelled reread: count", lane.write(0xB00), 1)
+    _, words = sector_words(321, errors=[(0, 5)])
+    expect(failures, "cancelled reread: dropped", lane.sector(slot, words), "dropped")
+    expect(failures, "cancelled reread: retire", lane.retire(), (slot, first, 0xF, POISONED))
+
+
+def scenario_overflow_not_reread(failures):
+    lane = Lane(retry_depth=1)
+    slots = [lane.allocate(0xC00 + i) for i in range(2)]
+    _, bad = sector_words(330, errors=[(2, 3), (2, 4)])
+    received = [word for word, _ in bad]
+    expect(failures, "overflow class: outcomes", [lane.sector(slot, bad) for slot in slots], ["retry", "overflow"])
+    lane.step()
+    lane.accept_retry()
+    _, words = sector_words(331, errors=[(1, 1)])
+    lane.sector(slots[0], words)
+    retired = lane.drain()
+    expect(failures, "overflow class: reread", retired[0][2:], (0, REREAD_CORRECTED))
+    expect(failures, "overflow class: overflow", retired[1][2:], (0b0100, POISONED))
+    expect(failures, "overflow class: data", retired[1][1][2], received[2])
+
+
 SCENARIOS = [
     scenario_merge_classes,
     scenario_retry_then_clean,
@@ -565,6 +640,9 @@
     scenario_strays,
     scenario_scheduler_rule,
     scenario_alloc_and_clear,
+    scenario_reread_classes,
+    scenario_reread_cancelled,
+    scenario_overflow_not_reread,
 ]
 
 
