diff --git a/design.json b/design.json
index 231f105..231eb62 100644
--- a/design.json
+++ b/design.json
@@ -44,7 +44,7 @@
     "inc": [],
     "data": ["tests/cases"],
     "seconds": 40,
-    "plusargs": ["+test=peak", "+test=random", "+test=map", "+test=core_reset", "+test=axi_reset", "+test=stop", "+test=restart", "+test=mbist +sram_faults=rotate", "+test=shapes", "+test=tracklets", "+test=backlog", "+test=peak_span"]
+    "plusargs": ["+test=peak +tracklet_stall=500", "+test=random", "+test=map", "+test=core_reset", "+test=axi_reset", "+test=stop", "+test=restart", "+test=mbist +sram_faults=rotate", "+test=shapes", "+test=tracklets", "+test=backlog", "+test=peak_span"]
   },
   "spec": "doc/plan.rst",
   "model": "model/tcf_model.py",
diff --git a/tb/tcf_tb.sv b/tb/tcf_tb.sv
index 4d4bbfc..1d6b88a 100644
--- a/tb/tcf_tb.sv
+++ b/tb/tcf_tb.sv
@@ -222,6 +222,24 @@ module tcf_tb;
   logic [15:0] tracklet_loss_read [2] = '{default: '0};
   bit          tracklet_loss_known = 1'b0;
 
+  // Tracklet stall laid over the case's tracklet_ready. It starts in the cycle after the handshake of the listed
+  // tracklet stall_after, and the figures expected at the end follow from it.
+  localparam int STALL_GROUP_SIZE = 6;
+  localparam int TIME_PER_BIN = 16;
+
+  int stall_cycles = 0;
+  int stall_after = -1;
+  int stall_first = -1;
+  int stall_last = -1;
+  bit stall_probe = 1'b0;
+  int overflow_expected = 0;
+  int seeds_expected = 0;
+  int missed_expected = 0;
+  int wrong_expected = 0;
+  int first_missed_expected = -1;
+  int first_missed = -1;
+  int last_tracklet_cycle = -1000000;
+
   // Map contents as committed by the writes answered OKAY, with the staged low word
   logic [31:0] map_low [MAP_NODES];
   logic [15:0] map_high [MAP_NODES];
@@ -293,6 +311,39 @@ module tcf_tb;
     return 1'b1;
   endfunction
 
+  // Groups in the model's list
+  // Seeds of one bin leave in arrival order, so their row 0 pads rise. A tracklet opens a new group when its pad
+  // does not rise or its row 0 time lies a bin or more from the one before.
+  function automatic bit group_opens(input int index);
+    logic [13:0] step;
+    int          distance;
+    if (index == 0) begin
+      return 1'b1;
+    end
+    step = tracklet_list[index][53:40] - tracklet_list[index - 1][53:40];
+    distance = int'($signed(step));
+    return tracklet_list[index][63:54] <= tracklet_list[index - 1][63:54]
+        || distance >= TIME_PER_BIN || distance <= -TIME_PER_BIN;
+  endfunction
+
+  // First tracklet of the first group of at least six from the middle of the list on
+  function automatic int stall_group_start();
+    int size;
+    for (int first = tracklet_count / 2; first < tracklet_count; first++) begin
+      if (!group_opens(first)) begin
+        continue;
+      end
+      size = 1;
+      while (first + size < tracklet_count && !group_opens(first + size)) begin
+        size++;
+      end
+      if (size >= STALL_GROUP_SIZE) begin
+        return first;
+      end
+    end
+    return -1;
+  endfunction
+
   // Case loading
   initial begin
     string folder;
@@ -350,6 +401,33 @@ module tcf_tb;
       lane_words[cluster_list[i][61:60]].push_back(cluster_list[i]);
       lane_index[cluster_list[i][61:60]].push_back(i);
     end
+
+    // Stall plusargs
+    if ($value$plusargs("tracklet_stall=%d", stall_cycles) && stall_cycles > 0) begin
+      if (!$value$plusargs("tracklet_stall_after=%d", stall_after)) begin
+        stall_after = stall_group_start();
+      end
+      if (stall_after < 0 || stall_after >= tracklet_count) begin
+        fail($sformatf("no tracklet %0d in the list of %0d to start the stall after", stall_after, tracklet_count));
+      end
+      overflow_expected = (stall_cycles > 2) ? stall_cycles - 2 : 0;
+      if (overflow_expected > 16'hFFFF) begin
+        overflow_expected = 16'hFFFF;
+      end
+      stall_probe = $test$plusargs("stall_probe");
+      void'($value$plusargs("seeds_dropped=%d", seeds_expected));
+      void'($value$plusargs("tracklets_missed=%d", missed_expected));
+      void'($value$plusargs("tracklets_wrong=%d", wrong_expected));
+      void'($value$plusargs("first_missed=%d", first_missed_expected));
+      $display("tracklet stall of %0d cycles after tracklet %0d, TRACKLET_OVERFLOW expected %0d",
+               stall_cycles, stall_after, overflow_expected);
+
+      // A probe counts what a stall loses, so a case that lists its tracklets exactly is checked as complete
+      if (stall_probe && check_flags[TRACKLETS_EXACT]) begin
+        check_flags[TRACKLETS_EXACT] = 1'b0;
+        check_flags[TRACKLETS_COMPLETE] = 1'b1;
+      end
+    end
     loaded = 1'b1;
   end
 
@@ -365,7 +443,7 @@ module tcf_tb;
     {fe2_bin_start, fe2_valid, fe2_sample} <= word[35:24];
     {fe3_bin_start, fe3_valid, fe3_sample} <= word[47:36];
     cluster_ready <= word[48];
-    tracklet_ready <= word[49];
+    tracklet_ready <= word[49] && !(stall_first >= 0 && cycle >= stall_first && cycle <= stall_last);
   end
 
   // Cluster and tracklet words
@@ -408,6 +486,20 @@ module tcf_tb;
     int index;
     seen_tracklets.push_back(word);
     seen_tracklet_link.push_back(link_value);
+
+    // Stall start
+    if (stall_cycles > 0 && stall_first < 0 && word === tracklet_list[stall_after]) begin
+      if (last_tracklet_cycle >= cycle - 1) begin
+        fail($sformatf("tracklet %0d at cycle %0d follows another one at once, so it opens no group",
+                       stall_after, cycle));
+        return;
+      end
+      stall_first = cycle + 1;
+      stall_last = cycle + stall_cycles;
+      $display("tracklet_ready held low from cycle %0d to %0d", stall_first, stall_last);
+    end
+    last_tracklet_cycle = cycle;
+
     if (check_flags[TRACKLETS_EXACT]) begin
       if (tracklet_next >= tracklet_count) begin
         fail($sformatf("tracklet at cycle %0d: %0d expected, seen one more: %h", cycle, tracklet_count, word));
@@ -443,6 +535,10 @@ module tcf_tb;
                    cycle, word, tracklet_count - tracklet_next);
         end
       end else begin
+        if (index > tracklet_next && first_missed < 0) begin
+          first_missed = tracklet_next;
+          $display("tracklet %0d of the list missing, next one seen at cycle %0d", first_missed, cycle);
+        end
         tracklet_next = index + 1;
         tracklets_matched++;
       end
@@ -899,6 +995,9 @@ module tcf_tb;
     if (!answered) begin
       return;
     end
+    if (stall_first >= 0 && address == TRACKLET_OVERFLOW && expected == 0 && mask != 0) begin
+      expected = overflow_expected;
+    end
     if (operation[80 + FLAG_CHECK_RESPONSE] && response !== operation[82:81]) begin
       fail($sformatf("operation %0d, read of 0x%04h: response %0d, expected %0d", index, address, response, operation[82:81]));
     end else if ((data & mask) !== (expected & mask)) begin
@@ -1062,15 +1161,16 @@ module tcf_tb;
       end
     end
 
-    // A dropped seed may have had no tracklet, so delivered tracklets and the losses must reach the expected count,
-    // and equal it where every seed of the case has a tracklet
+    // A dropped seed may have had no tracklet, so delivered tracklets and the dropped seeds must reach the expected
+    // count, and equal it where every seed of the case has a tracklet. Stage 3 holds a tracklet at a full queue
+    // rather than drop it, so TRACKLET_OVERFLOW counts cycles and no losses.
     if (check_flags[TRACKLETS_SUBSEQUENCE] && tracklet_loss_known) begin
-      $display("tracklets: %0d delivered, %0d seeds dropped, %0d lost to a full queue, %0d expected",
+      $display("tracklets: %0d delivered, %0d seeds dropped, %0d cycles held at a full queue, %0d expected",
                seen_tracklets.size(), tracklet_loss_read[0], tracklet_loss_read[1], tracklet_count);
-      count = seen_tracklets.size() + int'(tracklet_loss_read[0]) + int'(tracklet_loss_read[1]);
+      count = seen_tracklets.size() + int'(tracklet_loss_read[0]);
       if (count < tracklet_count || (check_flags[LOSSES_EXACT] && count != tracklet_count)) begin
-        fail($sformatf("%0d tracklets expected, %0d delivered, %0d seeds dropped and %0d lost to a full queue",
-                       tracklet_count, seen_tracklets.size(), tracklet_loss_read[0], tracklet_loss_read[1]));
+        fail($sformatf("%0d tracklets expected, %0d delivered and %0d seeds dropped",
+                       tracklet_count, seen_tracklets.size(), tracklet_loss_read[0]));
         return;
       end
       if (check_flags[DROPS_SHOWN] && tracklet_loss_read[0] == 0) begin
@@ -1079,21 +1179,40 @@ module tcf_tb;
       end
     end
 
-    // Every expected tracklet delivered, no other word, and nothing counted as lost
+    // Every expected tracklet delivered in order and no other word. Without a stall nothing may be counted, with one
+    // TRACKLET_OVERFLOW must show the stall and the losses must be the ones the plusargs name.
     if (check_flags[TRACKLETS_COMPLETE]) begin
       if (!tracklet_loss_known) begin
         fail("SEEDS_DROPPED and TRACKLET_OVERFLOW were not read");
         return;
       end
-      $display("tracklets: %0d delivered, %0d of %0d expected, %0d not expected, %0d lost to a full queue",
+      if (first_missed < 0 && tracklets_matched < tracklet_count) begin
+        first_missed = tracklet_next;
+      end
+      $display("tracklets: %0d delivered, %0d of %0d expected, %0d not expected, %0d cycles held at a full queue",
                seen_tracklets.size(), tracklets_matched, tracklet_count, tracklets_wrong, tracklet_loss_read[1]);
       $display("FIGURE seeds_dropped %0d", tracklet_loss_read[0]);
       $display("FIGURE tracklets_missed %0d", tracklet_count - tracklets_matched);
-      if (tracklet_loss_read[0] != 0 || tracklets_matched != tracklet_count || tracklets_wrong != 0
-          || tracklet_loss_read[1] != 0) begin
-        fail($sformatf("%0d seeds dropped, %0d of %0d tracklets missed, %0d not expected, %0d lost to a full queue",
-                       tracklet_loss_read[0], tracklet_count - tracklets_matched, tracklet_count, tracklets_wrong,
-                       tracklet_loss_read[1]));
+      if (stall_cycles > 0) begin
+        $display("FIGURE tracklet_overflow %0d", tracklet_loss_read[1]);
+        $display("STALL_RESULT %0d %0d/%0d %0d %0d first_missed %0d wrong %0d stall_from %0d",
+                 stall_cycles, tracklets_matched, tracklet_count, tracklet_loss_read[0], tracklet_loss_read[1],
+                 first_missed, tracklets_wrong, stall_first);
+      end
+      if (stall_cycles > 0 && stall_first < 0) begin
+        fail($sformatf("tracklet %0d never came, so the stall did not start", stall_after));
+        return;
+      end
+      if (!stall_probe && (int'(tracklet_loss_read[0]) != seeds_expected
+                           || tracklet_count - tracklets_matched != missed_expected
+                           || tracklets_wrong != wrong_expected
+                           || int'(tracklet_loss_read[1]) != overflow_expected
+                           || (first_missed_expected >= 0 && first_missed != first_missed_expected))) begin
+        fail($sformatf({"%0d seeds dropped (%0d expected), %0d of %0d tracklets missed (%0d expected, the first %0d), ",
+                        "%0d not expected (%0d expected), %0d cycles held at a full queue (%0d expected)"},
+                       tracklet_loss_read[0], seeds_expected, tracklet_count - tracklets_matched, tracklet_count,
+                       missed_expected, first_missed, tracklets_wrong, wrong_expected, tracklet_loss_read[1],
+                       overflow_expected));
         return;
       end
     end
@@ -1317,6 +1436,19 @@ module tcf_tb;
     while (!finished && !streams_done()) begin
       @(posedge clk_core);
     end
+
+    // A stalled case that reads no counters gets them read here
+    if (stall_cycles > 0 && !tracklet_loss_known && !finished) begin
+      @(negedge clk_core);
+      claim_master();
+      axi_read(SEEDS_DROPPED, response, status, answered);
+      tracklet_loss_read[0] = status[15:0];
+      tracklet_loss_known = answered && response === OKAY;
+      axi_read(TRACKLET_OVERFLOW, response, status, answered);
+      tracklet_loss_read[1] = status[15:0];
+      tracklet_loss_known &= answered && response === OKAY;
+      axi_busy = 1'b0;
+    end
     finish_run();
   end
 
