--- a/model/tcf_model.py
+++ b/model/tcf_model.py
@@ -610,6 +610,13 @@
         self.bist_busy_until = -1
         self.map_write_busy = None
         self.map_busy_until = -1
+
+        # With control_lead set, the configuration unit executes a CONTROL write that many cycles
+        # before its effect, and a BIST start in that very cycle takes both: the write is
+        # answered OKAY and sets run, and BIST runs first.
+        self.control_lead = None
+        self.bist_began = None
+
         self.drained_at = 0
         self.run = None
         self.runs = []
@@ -700,7 +707,9 @@
             return (current & ~bytes_mask | data & bytes_mask) & 0xFFFFFFFF
 
         if word == CONTROL:
-            if self.bist_busy(cycle):
+            together = (self.control_lead is not None
+                        and cycle - self.control_lead == self.bist_began)
+            if self.bist_busy(cycle) and not together:
                 return SLVERR
             self.run_bit = merged(self.run_bit) & 1
             return OKAY
@@ -918,6 +927,7 @@
             if self.run_bit or not self.drained(cycle) or cycle < self.map_busy_until:
                 return
             self.bist_busy_until = cycle + timing.bist_cycles
+            self.bist_began = cycle
             self.mbist_done = 0
             self.mbist_fail = 0
             self.map.scramble()
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -269,6 +269,67 @@
                 self.assertEqual(bins, [5] * 4, f"pause {pause}, write at {write_at}")
 
 
+def lane_starts_p20(skew, write_at, early_idle=(0, 0, 0, 0)):
+    """Cycle of each lane's run start at P = 20, with a bin every 28 cycles.
+
+    Each lane sends its bin start sample, then early_idle of the bin's 8 idle cycles, then
+    pads 1 to 19 and the rest of the idle cycles.
+    """
+    stimulus = Stimulus(FIRST_LINE + max(skew) + 28 * BINS)
+    for lane in range(4):
+        for number in range(BINS):
+            first = FIRST_LINE + skew[lane] + 28 * number
+            lines = [first] + [first + early_idle[lane] + pad for pad in range(1, 20)]
+            for line in lines:
+                stimulus.valid[lane][line] = 1
+                stimulus.start[lane][line] = int(line == first)
+    model = Model(20)
+    model.lanes = [StartLane(lane, 20) for lane in range(4)]
+    stop_at = FIRST_LINE + 28 * (BINS - 2)
+    model.execute(stimulus, [Operation(WRITE, write_at, 0, CONTROL, 1, 0xF),
+                             Operation(WRITE, stop_at, 0, CONTROL, 0, 0xF)])
+    return [lane.started for lane in model.lanes]
+
+
+class ArmingP20(unittest.TestCase):
+    """Run starts at P = 20 in every cycle of a bin, from the run-control sweep's cases."""
+
+    def first_bins(self, skew, early_idle=(0, 0, 0, 0)):
+        return [frame_bins(skew, lane_starts_p20(skew, FIRST_LINE + 56 + offset, early_idle))
+                for offset in range(28)]
+
+    def test_same_bin_at_the_bound(self):
+        for skew in ((12, 4, 0, 8), (0, 12, 0, 0), (0, 12, 12, 0)):
+            for offset, bins in enumerate(self.first_bins(skew)):
+                self.assertEqual(len(set(bins)), 1, f"skew {skew}, offset {offset}: {bins}")
+
+    def test_lane_behind_the_middle_past_the_bound(self):
+        # Lanes 0, 2 and 3 share a middle with lane 1 still in the idle end of its bin, and
+        # arming reaches lane 1 before its bin start, so it starts a bin before the others.
+        runs = self.first_bins((0, 13, 0, 0))
+        split = [bins for bins in runs if len(set(bins)) > 1]
+        self.assertTrue(split)
+        for bins in split:
+            self.assertEqual(bins, [bins[1] + 1, bins[1], bins[1] + 1, bins[1] + 1])
+
+    def test_idle_cycles_before_pad_10(self):
+        idle = (0, 0, 0, 8)
+        for offset, bins in enumerate(self.first_bins((0, 0, 0, 7), idle)):
+            self.assertEqual(len(set(bins)), 1, f"offset {offset}: {bins}")
+        for offset, bins in enumerate(self.first_bins((0, 0, 0, 8), idle)):
+            self.assertEqual(bins, [bins[3] + 1] * 3 + [bins[3]], f"offset {offset}")
+
+    def test_time_out_without_a_common_middle(self):
+        skew = (0, 7, 14, 21)
+        write_at = FIRST_LINE + 50
+        armed = write_at + Arming.latency + ARM_TIMEOUT + 3
+        starts = lane_starts_p20(skew, write_at)
+        for lane, started in enumerate(starts):
+            first = min(line + 1 for line in range(FIRST_LINE + skew[lane], 28 * BINS, 28)
+                        if line + 1 >= armed)
+            self.assertEqual(started, first, f"lane {lane}")
+
+
 def point(run_bin, pad, offset=0):
     """Buffer entry of a run bin, pad in 1/16 pad, time offset in 1/16 bin."""
     return Point(pad, (run_bin * 16 + offset) % (1 << 14), run_bin & 0xFF, run_bin)
