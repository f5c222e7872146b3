diff -ru a/rtl/tcf_corrector.sv b/rtl/tcf_corrector.sv
--- a/rtl/tcf_corrector.sv
+++ b/rtl/tcf_corrector.sv
@@ -123,8 +123,8 @@
 
   // Corrected point exactly CORRECTION_LATENCY cycles after the centroid output register
   // A core reset in between flushes the point, so the forward check asks for the reset to have
-  // stayed released over the ten cycles between. Verilator takes no sequence after an
-  // implication, so those cycles are listed one by one and must follow the latency.
+  // stayed released over the ten cycles between. The cycles are listed one by one, as immediate
+  // assertions of past values, and must follow the latency.
   always_ff @(posedge clk) begin
     if (rst_n) begin
       latency_from_centroid: assert (out_valid | !$past(centroid_valid, CORRECTION_LATENCY)
diff -ru a/rtl/tcf_row_advancer.sv b/rtl/tcf_row_advancer.sv
--- a/rtl/tcf_row_advancer.sv
+++ b/rtl/tcf_row_advancer.sv
@@ -37,22 +37,32 @@
   logic       found;
   logic       drop_at_middle;
   logic       restart;
+  logic       drop_sent;
+  logic       drop_sampled;
+  logic       drop_captured;
   logic [7:0] middle_next;
 
   assign retarget = target_valid != target_set | target_bin != target;
   assign advance = decided & older;
   assign found = decided & !older;
   assign drop_at_middle = drop & middle == oldest;
-  assign restart = retarget | found | drop_at_middle;
+  assign restart = retarget | found;
   assign middle_next = middle + 8'(advance | drop_at_middle);
 
+  // The oldest read in flight is the read of the entry under the pointer. A drop of that entry
+  // discards this read alone, unless it is decided in the same cycle.
+  assign drop_captured = drop_at_middle & !decided & captured;
+  assign drop_sampled = drop_at_middle & !decided & !captured & sampled;
+  assign drop_sent = drop_at_middle & !decided & !captured & !sampled & sent;
+
   assign read_valid = target_set & !checked & !write & read_pointer != write_pointer;
   assign read_address = read_pointer;
   assign in_place = target_set & (checked | middle == write_pointer);
 
-  // A new target, a drop of the entry under the pointer and the entry that places it discard the
-  // reads in flight. Entries arrive in bin order, so the entry after a dropped one that was not
-  // older is not older either, and the pointer stays checked.
+  // A new target and the entry that places it discard the reads in flight. A drop of the entry under
+  // the pointer moves it on and discards only that entry's read, so a row that is written and drops
+  // faster than a read decides cannot hold the pointer back. Entries arrive in bin order, so the
+  // entry after a dropped one that was not older is not older either, and the pointer stays checked.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       target_set <= 1'b0;
@@ -78,11 +88,12 @@
       target <= target_bin;
       checked <= !retarget & (checked | found);
       middle <= middle_next;
-      read_pointer <= restart ? middle_next : read_pointer + 8'(read_valid);
+      read_pointer <= restart | drop_at_middle & read_pointer == middle ? middle_next
+                    : read_pointer + 8'(read_valid);
       sent <= read_valid & !restart;
-      sampled <= sent & !restart;
-      captured <= sampled & !restart;
-      decided <= captured & !restart;
+      sampled <= sent & !restart & !drop_sent;
+      captured <= sampled & !restart & !drop_sampled;
+      decided <= captured & !restart & !drop_captured;
     end
   end
 
diff -ru a/rtl/tcf_tracklet_builder.sv b/rtl/tcf_tracklet_builder.sv
--- a/rtl/tcf_tracklet_builder.sv
+++ b/rtl/tcf_tracklet_builder.sv
@@ -4,7 +4,8 @@
 // gathers the row 0 points of one bin into a group, and the group passes three search stages, one
 // each for rows 1, 2 and 3, which read their row once for all seeds of the group. An advancer per row
 // keeps a middle pointer on the first entry of the next group's bin, where the stage starts. Stage 3
-// pushes the tracklets of a group in slot order into the tracklet queue.
+// pushes the tracklets of a group in slot order into the tracklet queue, and holds a tracklet that
+// finds the queue full until the queue takes it.
 module tcf_tracklet_builder
   import tcf_pkg::*;
 #(
@@ -211,6 +212,7 @@
   logic [SLOTS-1:0]            release_first;
   logic [SLOTS-1:0]            release_second;
   logic [SLOTS-1:0]            push_slot;
+  logic [SLOTS-1:0]            release_third;
   logic [SLOTS-1:0][23:0]      chain_first;
   logic [SLOTS-1:0][47:0]      chain_second;
   logic [SLOTS-1:0][57:0]      chain_third;
@@ -342,7 +344,7 @@
     .finished       (finished[3]),
     .free           (free[3]),
     .group_bin      (stage_bin[3]),
-    .release_slots  (push_slot),
+    .release_slots  (release_third),
     .match          (match[3]),
     .chain          (chain_third),
     .candidate_pad  (candidate_pad[3]),
@@ -350,7 +352,10 @@
   );
 
   // Tracklets of stage 3, one per cycle in slot order
+  // A slot is released only when the queue takes its tracklet. At a full queue stage 3 holds the
+  // tracklet, stays busy, and the groups behind it wait at each hand-over.
   logic        produce;
+  logic        queue_full;
   logic [57:0] chosen_chain;
   logic [9:0]  chosen_pad;
   logic [9:0]  chosen_time;
@@ -376,15 +381,18 @@
   end
 
   assign produce = |push_slot;
+  assign release_third = queue_full ? '0 : push_slot;
   assign tracklet = {chosen_chain[57:14], chosen_pad, chosen_time - chosen_chain[43:34]};
 
   // Tracklet queue
+  // A pop makes room from the next cycle on, so a push held at a full queue waits one cycle more.
   logic       queue_push;
   logic       queue_popped;
   logic       queue_empty;
   logic [2:0] queue_count;
 
-  assign queue_push = produce & queue_count != 3'd4;
+  assign queue_full = queue_count == 3'd4;
+  assign queue_push = produce & !queue_full;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -435,7 +443,8 @@
       tracklet_overflows <= '0;
     end else begin
       seeds_dropped <= seeds_sum[16] ? 16'hFFFF : seeds_sum[15:0];
-      if (produce & queue_count == 3'd4 & tracklet_overflows != 16'hFFFF) begin
+      // Cycles in which stage 3 holds a tracklet at a full queue
+      if (produce & queue_full & tracklet_overflows != 16'hFFFF) begin
         tracklet_overflows <= tracklet_overflows + 1'b1;
       end
     end
@@ -444,6 +453,10 @@
   // The rows are emptied at the end of a flush, so no point may arrive during one.
   flush_without_points: assert property (@(posedge clk) disable iff (!rst_n) flush |-> !point_valid);
 
+  // A tracklet held at a full queue stays, with its slot, until the queue takes it.
+  held_push_stays: assert property (@(posedge clk) disable iff (!rst_n)
+    produce & queue_full & !clear |=> produce & push_slot == $past(push_slot) & tracklet == $past(tracklet));
+
   // A group enters a stage only when the row's middle pointer was placed for its bin.
   stage1_target: assert property (@(posedge clk) disable iff (!rst_n)
     load[1] |-> $past(target_valid[1]) & $past(target_bin[1]) == loader_bin);
