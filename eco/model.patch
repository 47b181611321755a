Revision 2 of the reference model, its tests and the case generator

diff --git a/model/gen_cases.py b/model/gen_cases.py
index f9d3916..0604536 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -161,9 +161,10 @@ def parallel_window(rng, tracks, spacing=48):
 # ============================================================================
 
 class Phase:
-    def __init__(self):
+    def __init__(self, joint_start=False):
         self.streams = [[] for _ in range(SECTORS)]
         self.actions = {}
+        self.joint_start = joint_start
 
     def words(self, sector, words, gap=0, rng=None, gap_chance=0.0, gap_max=0, at_close=False):
         for word in words:
@@ -193,8 +194,10 @@ class Case:
         self.script = []
         self.extra_us = 0.0
 
-    def phase(self):
-        phase = Phase()
+    def phase(self, joint_start=False):
+        """A new phase. With joint_start, every port takes the first word of
+        its stream at the same clock edge."""
+        phase = Phase(joint_start)
         self.phases.append(phase)
         return phase
 
@@ -223,6 +226,15 @@ def run_phase(phase, enables=0xF, cfg=(4, 16, 16), watch=None):
     model = m.Top(enables=enables, min_hits=cfg[0], tol_x=cfg[1], tol_t=cfg[2])
     position = [0] * SECTORS
     streams = phase.streams
+
+    # The sources start at the same edge after a core reset, so first words
+    # with no gap reach the ports together.
+    if phase.joint_start:
+        first = [stream[0] for stream in streams]
+        if any(entry[0] != "word" or entry[2] for entry in first):
+            raise ValueError("a joint start needs a word with no gap at the head of every stream")
+        model.feed_together([(sector, entry[1]) for sector, entry in enumerate(first)])
+        position = [1] * SECTORS
     while True:
         moved = False
         for sector in range(SECTORS):
@@ -1141,6 +1153,96 @@ def case_status_reset():
     finish(case, models)
 
 
+def late_segments(words, merge_window):
+    """Segment records that a slice fed with words sends for windows before
+    merge_window, and its end records of those windows."""
+    slice_model = m.Slice()
+    segments = ends = 0
+    for word in words:
+        for record in slice_model.push(word):
+            if m.window_distance(m.record_window(record), merge_window) < 0:
+                if m.record_type(record) == m.RECORD_END:
+                    ends += 1
+                else:
+                    segments += 1
+    return segments, ends
+
+
+def case_late():
+    """Sectors 1 to 3 join at the same edge as sector 0, with earlier first
+    windows. The merger starts at sector 0's first window, so their records
+    of the windows before it are late, and LATE counts the segment records
+    among them but not the end records. In phase 0 the three sectors send
+    their late windows at once. In phase 1 they send them in turn, released
+    from barriers one sector after another. In each phase one sector is
+    disabled before its last late marker, and its late end record with the
+    leave flag must take it out of the merge, or the merger waits for it."""
+    rng = random.Random(4412)
+    case = Case("late")
+    plans = [
+        {"starts": (0x13, 0x10, 0x11, 0x10), "leaver": 3, "leave_barrier": 1,
+         "holds": {}, "after_late": {}},
+        {"starts": (0x40, 0x3D, 0x3E, 0x3C), "leaver": 2, "leave_barrier": 5,
+         "holds": {1: 2, 2: 4, 3: 6}, "after_late": {1: 3}},
+    ]
+    models = []
+    for number, plan in enumerate(plans):
+        phase = case.phase(joint_start=True)
+        merge_window = (plan["starts"][0] + 1) & 0xFF
+        last_late = (merge_window - 1) & 0xFF
+        ctrl = 0xF & ~(1 << plan["leaver"])
+        forwarded = [[] for _ in range(SECTORS)]
+        for sector, start in enumerate(plan["starts"]):
+            phase.words(sector, [m.pack_marker(start)])
+            forwarded[sector].append(m.pack_marker(start, start=True))
+            if sector in plan["holds"]:
+                phase.barrier(sector, plan["holds"][sector])
+            last = last_late if sector == plan["leaver"] else (merge_window + 1) & 0xFF
+            window = (start + 1) & 0xFF
+            while True:
+                words = soup_window(rng, 16, 3, 3, 1)
+                leave = sector == plan["leaver"] and window == last_late
+                phase.words(sector, words)
+                if leave:
+                    phase.barrier(sector, plan["leave_barrier"])
+                phase.words(sector, [m.pack_marker(window)])
+                forwarded[sector] += words + [m.pack_marker(window, leave=leave)]
+                if window == last_late and sector in plan["after_late"]:
+                    phase.barrier(sector, plan["after_late"][sector])
+                if window == last:
+                    break
+                window = (window + 1) & 0xFF
+
+        # words of a disabled sector, refused at its port
+        phase.words(plan["leaver"], soup_window(rng, 4, 1, 0, 1) + [m.pack_marker(merge_window)])
+        phase.action(plan["leave_barrier"], lambda model, value=ctrl: model.set_enables(value))
+        case.param(number, ctrl)
+        model = run_phase(phase)
+        models.append(model)
+
+        # the plan, and LATE against the slices' own records
+        late_count = late_ends = 0
+        for sector in range(1, SECTORS):
+            segments, ends = late_segments(forwarded[sector], merge_window)
+            late_count += segments
+            late_ends += ends
+        ends = [(e["window"], e["sectors"]) for e in map(m.unpack_record, model.end_records())]
+        if ends != [(merge_window, ctrl), ((merge_window + 1) & 0xFF, ctrl)]:
+            raise RuntimeError(f"late case phase {number}: end records not as planned: {ends}")
+        if late_ends < 6 or late_count == 0:
+            raise RuntimeError(f"late case phase {number}: {late_count} late segment and {late_ends} end records")
+        if model.counters()["LATE"] != late_count or model.status() != ctrl | ctrl << 4:
+            raise RuntimeError(f"late case phase {number}: LATE {model.counters()['LATE']} for {late_count} "
+                               f"late segment records, STATUS {model.status():02x}")
+        print(f"late          phase {number}: {late_count} late segment records, {late_ends} late end records")
+
+    case.extra_us = 400
+    case.check(TAG_PHASE0, models[0], COUNTER_REGS + STATE_REGS)
+    case.check(TAG_AFTER_RESET, m.Top(), ALL_REGS)
+    case.check(TAG_LAST_PHASE, models[1], COUNTER_REGS + STATE_REGS)
+    finish(case, models)
+
+
 # ============================================================================
 # Tested set and refill
 # ============================================================================
@@ -1339,6 +1441,7 @@ CASES = {
     "apb": case_apb,
     "merge_edge": case_merge_edge,
     "status_reset": case_status_reset,
+    "late": case_late,
     "straight": case_straight,
     "refill": case_refill,
     "one_previous": case_one_previous,
diff --git a/model/test_model.py b/model/test_model.py
index 05c45e1..695189a 100755
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -503,7 +503,7 @@ def test_join_at_close():
     ends = [m.unpack_record(w) for w in top.end_records()]
     check("closed window end records", [(e["window"], e["sectors"], e["count"]) for e in ends],
           [(31, 1, 1), (32, 3, 0)])
-    check("closed window late", top.read(m.REG_LATE), 2)
+    check("closed window late", top.read(m.REG_LATE), 1)
 
     try:
         m.Top().feed(0, m.pack_marker(1), at_close=True)
@@ -513,6 +513,45 @@ def test_join_at_close():
         pass
 
 
+# ============================================================================
+# Late records of sectors that join together
+# ============================================================================
+
+def test_late_records():
+    # Fed one at a time, sector 1's marker names a window that the merger
+    # has passed, so it is discarded.
+    top = m.Top(enables=0b0011, min_hits=1)
+    top.feed(0, m.pack_marker(10))
+    top.feed(1, m.pack_marker(8))
+    check("joins in turn", (top.read(m.REG_STATUS), top.read(m.REG_DISCARDED + 4)), (0x11, 1))
+
+    # Taken at one edge, all three join. The merger starts at sector 0's
+    # window 11, so sector 1's windows 9 and 10 and sector 2's window 10 are
+    # late. Their segment records count in LATE and their end records not.
+    top = m.Top(enables=0b0111, min_hits=1)
+    top.feed_together([(2, m.pack_marker(9)), (0, m.pack_marker(10)), (1, m.pack_marker(8))])
+    check("joint join", top.read(m.REG_STATUS), 0x77)
+    top.feed(1, cluster(0, 40, 100))
+    top.feed(1, m.pack_marker(9))
+    top.feed(1, cluster(0, 80, 100))
+    top.feed(1, cluster(0, 120, 100))
+    top.feed(1, m.pack_marker(10))
+    check("late segments", top.read(m.REG_LATE), 3)
+
+    # Sector 2's late end record carries the leave flag and still takes the
+    # sector out, so window 11 closes without it.
+    top.set_enables(0b0011)
+    top.feed(2, cluster(0, 8, 8))
+    top.feed(2, m.pack_marker(10))
+    check("late leave", (top.read(m.REG_STATUS), top.read(m.REG_LATE)), (0x33, 4))
+    top.feed(0, cluster(0, 60, 60))
+    top.feed(0, m.pack_marker(11))
+    top.feed(1, m.pack_marker(11))
+    ends = [m.unpack_record(w) for w in top.end_records()]
+    check("late end records", [(e["window"], e["sectors"], e["count"]) for e in ends], [(11, 3, 1)])
+    check("late counters", (top.read(m.REG_WINDOWS), top.read(m.REG_LATE)), (1, 4))
+
+
 # ============================================================================
 # Throughput formula
 # ============================================================================
diff --git a/model/tsf_model.py b/model/tsf_model.py
index 802b7ce..c9c3ba4 100644
--- a/model/tsf_model.py
+++ b/model/tsf_model.py
@@ -39,7 +39,7 @@ REG_DISCARDED = 0x040
 REG_SEGMENTS  = 0x050
 REG_WINDOWS   = 0x060
 REG_LATE      = 0x064
-ID_VALUE      = 0x54534601
+ID_VALUE      = 0x54534602
 
 
 # ============================================================================
@@ -507,13 +507,14 @@ class Top:
     # Distributor
     # ------------------------------------------------------------------------
 
-    def feed(self, sector, word, at_close=False):
+    def feed(self, sector, word, at_close=False, merge=True):
         """Take one word accepted at the cluster port of a sector, return the
         merged output that it releases.
 
         A word accepted at the clock edge at which the merger closes a window
         (at_close) is fed after the close, but a start marker among them is
-        judged against the window just closed."""
+        judged against the window just closed. With merge false the merger
+        does not act on the word yet."""
         sent = len(self.output)
         state = self.sectors[sector]
         enabled = (self.ctrl >> sector) & 1
@@ -546,6 +547,20 @@ class Top:
                 state.last_cluster = position
                 self._forward(sector, word)
 
+        if merge:
+            self._merge()
+        return self.output[sent:]
+
+    def feed_together(self, words):
+        """Take words accepted at several cluster ports at one clock edge, as
+        (sector, word) pairs, and return the merged output that they release.
+
+        Start markers among them are judged against the merge as it stood
+        before the edge, so sectors that join in one cycle join together, in
+        ascending sector order."""
+        sent = len(self.output)
+        for sector, word in sorted(words):
+            self.feed(sector, word, merge=False)
         self._merge()
         return self.output[sent:]
 
@@ -605,7 +620,8 @@ class Top:
                     progress = True
                     is_end = record_type(word) == RECORD_END
                     if distance < 0:
-                        self.late += 1
+                        if not is_end:
+                            self.late += 1
                         if is_end and _field(word, 16, 16):
                             self.joined[sector] = False
                             break
