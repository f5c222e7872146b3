--- a/design.json
+++ b/design.json
@@ -44,7 +44,7 @@
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 40,
-    "plusargs": ["+test=peak +tracklet_stall=500", "+test=random", "+test=map", "+test=core_reset", "+test=axi_reset", "+test=stop", "+test=restart", "+test=mbist +sram_faults=rotate", "+test=shapes", "+test=tracklets", "+test=backlog", "+test=peak_span"]
+    "plusargs": ["+test=peak_eco3 +tracklet_stall=500", "+test=random_eco3", "+test=map_eco3", "+test=core_reset_eco3", "+test=axi_reset_eco3", "+test=stop_eco3", "+test=restart_eco3", "+test=mbist_eco3 +sram_faults=rotate", "+test=shapes_eco3", "+test=tracklets_eco3", "+test=backlog_eco3", "+test=peak_span_eco3"]
   },
   "spec": "doc/plan.rst",
   "model": "model/tcf_model.py",
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -126,16 +126,46 @@
 SKEW_RUNS = ((0, 0, 0, 0), (0, 1, 1, 0), (6, 11, 2, 0), (6, 12, 2, 0), (6, 11, 2, 0))
 SKEW_BOUND = 11
 
+# The same for skew_eco3 at P = 20 (lane 1 latest), whose bound is 12
+# cycles with 28-cycle bins. A lane's pad count stays at P through the idle cycles at the end
+# of a bin, so three lanes can share a middle with a lane still in its previous bin. A lane
+# 13 cycles behind the others is then armed before its own bin start and starts a bin
+# earlier than they do.
+SKEW_RUNS_P20 = ((0, 0, 0, 0), (0, 1, 1, 0), (0, 12, 0, 0), (0, 13, 0, 0), (0, 12, 0, 0))
+SKEW_BOUND_P20 = 12
+
 # Lane skews of late_start_p28 (lane 2 earliest, lane 0 latest), inside the bound and at it.
 # Its runs time the write of run = 1 to the cycle, so every timing set takes the RTL's 8
 # cycles from the start of that write to the lanes' WAIT.
 LATE_SKEWS = ((5, 2, 0, 3), (11, 4, 0, 7))
 RUN_LATENCY = 8
 
+# The same for late_start_eco3 at P = 20, the second with lane 0 at the bound behind the others
+LATE_SKEWS_P20 = ((5, 2, 0, 3), (12, 0, 0, 0))
+
+# A write of run = 1 meant to be armed by the common middle of the bin under way is issued
+# this many cycles before the earliest lane's pad count reaches floor(P/2), so that the
+# slowest set still reaches WAIT before that middle begins. That is one cycle after the bin
+# start at P = 28, and three cycles before it at P = 20.
+MIDDLE_LEAD = SLOW.axi_latency + 1
+
 # Lane bin phases of arm_timeout_p28's first run, which leave no cycle of a bin in which all
 # four lanes report mid_bin
 TIMEOUT_SKEW = (0, 10, 20, 5)
 
+# The same at P = 20, where each lane is outside the middle for only 9 cycles of a bin, so the
+# four must be spread evenly over the bin, and the frame bins at which arm_timeout's runs start
+TIMEOUT_SKEW_P20 = (0, 7, 14, 21)
+TIMEOUT_FIRST_BINS = ((7, 7, 6, 7), (7, 7, 7, None), (8, 8, 8, None), (2, 2, 2, 2))
+TIMEOUT_FIRST_BINS_P20 = ((7, 7, 7, 6), (7, 7, 7, None), (8, 8, 8, None), (2, 2, 2, 2))
+
+# Cycles from the start of the write of run = 1 to the rising edge of mbist_start in the runs of
+# bist_run_eco3: BIST first, both taken in one cycle, and run first. The configuration unit
+# executes that write one cycle before the lanes see run (CONTROL_LEAD).
+BIST_RUN_OFFSETS = (4, 5, 6)
+BIST_BOTH = 5
+CONTROL_LEAD = 1
+
 # Cycles after the stop at which mbist_p28 releases tracklet_ready, and before the release of
 # cluster_ready at which it tries BIST again
 MBIST_TRACKLET_HOLD = 60
@@ -249,6 +279,7 @@
         self.unsettled = []
         self.axi_latency = None
         self.map_write_busy = None
+        self.control_lead = None
 
     # Stimulus
 
@@ -416,6 +447,7 @@
             model = Model(self.pads, timing, allow_overflow=self.allow_overflow,
                           allow_row_drop=self.allow_row_drop, sram_faults=self.sram_faults)
             model.map_write_busy = self.map_write_busy
+            model.control_lead = self.control_lead
             try:
                 outcomes[label] = model.execute(stimulus, self.operations)
             except ModelError as error:
@@ -964,10 +996,11 @@
     case.read_counters()
     case.read(SEEDS_DROPPED, value=0)
 
-    # Second run from a mid-bin write, with test_mode raised in its traffic, which must change
-    # nothing while the reset pin is high
+    # Second run from a write just ahead of the middle of a bin, with test_mode raised in its
+    # traffic, which must change nothing while the reset pin is high
     case.write(RADIAL, SHARED_ROWS)
-    case.write(CONTROL, 1, at=starts[0][44] + 1, deadline=starts[0][44] + 1)
+    at = middle_write(case, starts[0][44])
+    case.write(CONTROL, 1, at=at, deadline=at)
     case.test_mode(1, at=starts[0][50])
     case.write(CONTROL, 0, at=starts[0][62] + 4)
     case.wait_idle(starts[0][63] + 3000)
@@ -1218,8 +1251,9 @@
     case.write(CONTROL, 0, at=paused + 100)
     case.wait_idle(starts[0][60])
 
-    # Restart from a mid-bin write
-    case.write(CONTROL, 1, at=starts[0][63] + 1, deadline=starts[0][63] + 1)
+    # Restart from a write just ahead of the middle of a bin
+    at = middle_write(case, starts[0][63])
+    case.write(CONTROL, 1, at=at, deadline=at)
     case.write(CONTROL, 0, at=starts[0][85] + 4)
 
     # Lanes skewed by up to 5 cycles, run rising between their bin starts
@@ -1239,6 +1273,11 @@
     return case
 
 
+def middle_write(case, bin_start):
+    """Cycle of a write of run = 1 that every timing set takes before the bin's common middle."""
+    return bin_start + case.pads // 2 - MIDDLE_LEAD
+
+
 def first_bins(case, run, starts):
     """Frame bin at which each lane started its run, from the windows of its clusters."""
     found = [set() for _ in range(LANES)]
@@ -1261,13 +1300,13 @@
     """
     starts = case.lay(first, frame, skew)
     earliest = min(range(LANES), key=lambda lane: skew[lane])
-    bin_start = starts[earliest][1]
-    case.write(CONTROL, 1, at=bin_start + 1, deadline=bin_start + 1)
+    at = middle_write(case, starts[earliest][1])
+    case.write(CONTROL, 1, at=at, deadline=at)
     case.write(CONTROL, 0, at=starts[earliest][1 + bins_run] + 13)
     return starts
 
 
-def skew(name="skew_p28", pads=28):
+def skew(name="skew_p28", pads=28, runs=SKEW_RUNS, bound=SKEW_BOUND):
     case = Case(name, pads, seed=31)
     pads = case.pads
     values = random_map(case.rng, 300, 300, 300)
@@ -1279,7 +1318,7 @@
     # loses some and labels the rest one bin early.
     traffic = case.clock + 60
     laid = []
-    for skew_vector in SKEW_RUNS:
+    for skew_vector in runs:
         frame = case.quiet(24)
         scatter(case, frame, range(1, 20), 3)
         track(frame, 4, 8, case.rng)
@@ -1297,20 +1336,19 @@
     case.end()
     case.build()
 
-    # Within the bound every lane starts at the same bin. One cycle past it the earliest
-    # lane starts one bin after the others.
-    for skew_vector, starts, run in zip(SKEW_RUNS, laid, case.result.runs):
+    # Within the bound every lane starts at the same bin. One cycle past it every lane that
+    # leads the latest by more than the bound starts one bin after it.
+    for skew_vector, starts, run in zip(runs, laid, case.result.runs):
         origins = first_bins(case, run, starts)
-        earliest = min(range(LANES), key=lambda lane: skew_vector[lane])
-        spread = max(skew_vector) - min(skew_vector)
-        expected = [origins[earliest] - (spread > SKEW_BOUND and lane != earliest)
+        latest = max(range(LANES), key=lambda lane: skew_vector[lane])
+        expected = [origins[latest] + (skew_vector[latest] - skew_vector[lane] > bound)
                     for lane in range(LANES)]
         if None in origins or origins != expected:
-            raise ModelError(f"{name}: skew {spread} starts the lanes at bins {origins}")
+            raise ModelError(f"{name}: skew {skew_vector} starts the lanes at bins {origins}")
     return case
 
 
-def late_start(name="late_start_p28", pads=28):
+def late_start(name="late_start_p28", pads=28, skews=LATE_SKEWS):
     case = Case(name, pads, seed=41)
     case.axi_latency = RUN_LATENCY
     pads = case.pads
@@ -1322,12 +1360,12 @@
     case.load_map(values, needed_nodes(SHARED_ROWS, range(LANES), (0, pads - 1), (0, 12)))
 
     # For each skew one run for every cycle of a bin in which run = 1 can reach the lanes,
-    # from the earliest lane's pad count 14 on. A write starts on a clk_axi edge, an even
+    # from the earliest lane's pad count floor(P/2) on. A write starts on a clk_axi edge, an even
     # cycle, so the frame is laid one cycle later for odd offsets.
     lead = FRONT_END_BIN - pads // 2 + RUN_LATENCY
     traffic = case.clock + 60
     laid = []
-    for skew_vector in LATE_SKEWS:
+    for skew_vector in skews:
         earliest = min(range(LANES), key=lambda lane: skew_vector[lane])
         for offset in range(FRONT_END_BIN):
             first = traffic + (traffic + skew_vector[earliest] - lead + offset) % 2
@@ -1355,7 +1393,7 @@
     return case
 
 
-def arm_timeout(name="arm_timeout_p28", pads=28):
+def arm_timeout(name="arm_timeout_p28", pads=28, skew=TIMEOUT_SKEW, first=TIMEOUT_FIRST_BINS):
     case = Case(name, pads, seed=43)
     case.axi_latency = RUN_LATENCY
     pads = case.pads
@@ -1389,9 +1427,9 @@
         laid.append(starts)
 
     # Run 1: lane bin phases with no cycle in which all four are past the middle of their
-    # bins. The time-out arms them between the bin starts of lanes 1 and 2, and each lane
-    # starts at its own next bin start, lane 2 one frame bin before the others.
-    timed_run(TIMEOUT_SKEW, 6, 15)
+    # bins. The time-out arms them between two lanes' bin starts, and each lane starts at its
+    # own next bin start, one lane a frame bin before the others.
+    timed_run(skew, 6, 15)
 
     # Runs 2 and 3: lane 3 sends its samples without bin_start flags, so its pad count stays
     # past the end of a bin and it never reports mid_bin. The other lanes are aligned and
@@ -1407,7 +1445,8 @@
     track(frame, 6, 9, case.rng)
     starts = case.lay(case.clock + 400, frame)
     laid.append(starts)
-    case.write(CONTROL, 1, at=starts[0][1] + 4, deadline=starts[0][1] + 4)
+    at = starts[0][1] + pads // 2 - RUN_LATENCY - 2
+    case.write(CONTROL, 1, at=at, deadline=at)
     case.write(CONTROL, 0, at=starts[0][20] + 4)
     case.wait_idle(max(case.ends(starts, frame)) + 600)
     case.read_counters()
@@ -1415,10 +1454,9 @@
     case.build()
 
     # Frame bins at which the lanes must start. Lane 3 of runs 2 and 3 never starts.
-    expected = [[7, 7, 6, 7], [7, 7, 7, None], [8, 8, 8, None], [2, 2, 2, 2]]
     for number, (starts, run) in enumerate(zip(laid, case.result.runs)):
         origins = first_bins(case, run, starts)
-        if origins != expected[number]:
+        if origins != list(first[number]):
             raise ModelError(f"{name}: run {number + 1} starts the lanes at bins {origins}")
     return case
 
@@ -1460,7 +1498,8 @@
     track(frame, 6, 9, case.rng)
     track(frame, 14, 21, case.rng)
     starts = case.lay(case.clock + 200, frame)
-    case.write(CONTROL, 1, at=starts[0][1] + 1, deadline=starts[0][1] + 1)
+    at = middle_write(case, starts[0][1])
+    case.write(CONTROL, 1, at=at, deadline=at)
     case.write(CONTROL, 0, at=starts[0][20] + 4)
     case.wait_idle(starts[0][23] + 800)
     case.read_counters()
@@ -1469,6 +1508,97 @@
     return case
 
 
+def arming_errors(name="arming_errors_eco3", pads=20):
+    case = Case(name, pads, seed=47)
+    pads = case.pads
+    values = random_map(case.rng, 300, 300, 300)
+    case.write(RADIAL, SHARED_ROWS)
+    case.write(LINK, link_word(32, 32, 4))
+    case.load_map(values, needed_nodes(SHARED_ROWS, range(LANES), (0, pads - 1), (0, 16)))
+
+    # Three runs, each written just ahead of the common middle of frame bin 0, in which lane 1
+    # has a bin of the wrong length or loses its flag. A long bin (21 samples) and a bin that
+    # loses the sample of pad 5 are found only after arming, so every lane starts at bin 1. A
+    # lost flag of bin 0 leaves lane 1 outside the middle for that bin, and the next common
+    # middle arms all four lanes for bin 2. The lost flag comes after a run, since a lane
+    # that has seen no bin start since reset ignores the samples and counts no error.
+    skew_vector = (0, 3, 1, 2)
+    laid = []
+    for fault in ("long", "sample", "flag"):
+        frame = case.quiet(16)
+        scatter(case, frame, range(1, 14), 3)
+        track(frame, 5, 8, case.rng)
+        if fault == "long":
+            frame[1][0] = frame[1][0] + [7]
+        starts = case.lay(case.clock + 300, frame, skew_vector)
+        if fault == "sample":
+            del case.samples[1][starts[1][0] + 5]
+        if fault == "flag":
+            sample, _ = case.samples[1][starts[1][0]]
+            case.samples[1][starts[1][0]] = (sample, False)
+        laid.append(starts)
+        at = middle_write(case, starts[0][0])
+        case.write(CONTROL, 1, at=at, deadline=at)
+        case.write(CONTROL, 0, at=starts[0][13] + 4)
+        case.wait_idle(max(case.ends(starts, frame)) + 600)
+    for lane, errors in enumerate((0, 3, 0, 0)):
+        case.read(BIN_ERROR + 4 * lane, mask=0xFFFF, value=errors)
+    case.read_counters()
+    case.end()
+    case.build()
+
+    expected = [[1] * LANES, [1] * LANES, [2] * LANES]
+    for number, (starts, run) in enumerate(zip(laid, case.result.runs)):
+        origins = first_bins(case, run, starts)
+        if origins != expected[number]:
+            raise ModelError(f"{name}: run {number + 1} starts the lanes at bins {origins}")
+    return case
+
+
+def bist_run(name="bist_run_eco3", pads=20):
+    case = Case(name, pads, seed=53)
+    case.axi_latency = RUN_LATENCY
+    case.control_lead = CONTROL_LEAD
+    node = 5
+    low, high = map_words((0x4567, 0x0123, 0x0089))
+
+    # One run for each cycle of mbist_start, each from an idle block with a map node written.
+    # The frame comes after the slowest set's BIST, its samples all below threshold, since a
+    # run over the map that BIST leaves must find nothing to correct. TIME_BIN shows whether
+    # the lanes ran.
+    bins = []
+    for offset in BIST_RUN_OFFSETS:
+        case.wait_idle(case.clock + 100)
+        case.write(MAP_BASE + 8 * node, low, same_cycle=False)
+        case.write(MAP_BASE + 8 * node + 4, high)
+        at = case.clock + 40
+        at += at % 2
+        taken = offset >= BIST_BOTH
+        case.write(CONTROL, 1, at=at, deadline=at, response=OKAY if taken else SLVERR)
+        case.mbist_start(2, at=at + offset, concurrent=True)
+        frame = case.quiet(12)
+        starts = case.lay(at + 3000, frame)
+        case.read(CONTROL, at=starts[0][2], value=int(taken))
+        case.write(CONTROL, 0, at=starts[0][8] + 4)
+        case.wait_idle(max(case.ends(starts, frame)) + 300)
+        bins.append(case.read(TIME_BIN, mask=0xFFFF))
+        if offset > BIST_BOTH:
+            case.read(MAP_BASE + 8 * node, value=low)
+        else:
+            case.read(MAP_BASE + 8 * node, mask=0)
+    case.read_counters()
+    case.end()
+    case.build()
+
+    # The lanes run after BIST in the run that takes both, and without BIST in the last run.
+    # BIST clears the lanes' pad counts, so the time-out arms the first of these two runs
+    # before its frame, and it counts bin 0, which the other run does not.
+    counts = [case.result.operations[index].data for index in bins]
+    if counts != [0, 9, 8]:
+        raise ModelError(f"{name}: TIME_BIN reads {counts}")
+    return case
+
+
 def mbist(name="mbist", pads=20, seed=23, queue_only=False):
     case = Case(name, pads, seed=seed)
     case.sram_faults = "rotate"
@@ -2199,6 +2329,27 @@
     "bin_errors_p28": bin_errors,
     "late_start_p28": late_start,
     "arm_timeout_p28": arm_timeout,
+
+    # Release 1.3 at P = 20, in folders of their own: release 2.0's run start moves the runs
+    # after a gap, and releases 1.1 and 1.2 keep reading the cases above.
+    "peak_eco3": lambda: sustained_peak("peak_eco3", 20, 20),
+    "random_eco3": lambda: random_traffic("random_eco3"),
+    "map_eco3": lambda: map_access("map_eco3"),
+    "core_reset_eco3": lambda: core_reset("core_reset_eco3"),
+    "axi_reset_eco3": lambda: axi_reset("axi_reset_eco3"),
+    "stop_eco3": lambda: stop("stop_eco3"),
+    "restart_eco3": lambda: restart("restart_eco3"),
+    "mbist_eco3": lambda: mbist("mbist_eco3"),
+    "shapes_eco3": lambda: shapes("shapes_eco3"),
+    "tracklets_eco3": lambda: tracklets("tracklets_eco3"),
+    "backlog_eco3": lambda: backlog("backlog_eco3"),
+    "peak_span_eco3": lambda: sustained_peak("peak_span_eco3", 20, 31, span=31),
+    "skew_eco3": lambda: skew("skew_eco3", 20, SKEW_RUNS_P20, SKEW_BOUND_P20),
+    "late_start_eco3": lambda: late_start("late_start_eco3", 20, LATE_SKEWS_P20),
+    "arm_timeout_eco3": lambda: arm_timeout("arm_timeout_eco3", 20, TIMEOUT_SKEW_P20,
+                                            TIMEOUT_FIRST_BINS_P20),
+    "arming_errors_eco3": arming_errors,
+    "bist_run_eco3": bist_run,
 }
 
 
