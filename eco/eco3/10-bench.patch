--- a/tb/tcf_tb.sv
+++ b/tb/tcf_tb.sv
@@ -745,15 +745,66 @@
   int transfer_number = 0;
   int longest_transfer = 0;
 
-  function automatic void note_transfer(input int started);
-    if (cycle - started > longest_transfer) begin
-      longest_transfer = cycle - started;
+  // Fields and outcome of each transfer, kept by its operation index. Sign-off's simulator keeps one copy, for all
+  // calls of a task, of every variable that a fork branch or a wait statement in the task reads. A process therefore
+  // knows its operation only by its index, and every check reads that operation's own record.
+  typedef struct {
+    logic [15:0] address;
+    logic [31:0] data;
+    logic [31:0] mask;
+    logic [3:0]  strobe;
+    bit          together;
+    bit          data_first;
+    bit          check_response;
+    logic [1:0]  expected_response;
+    bit          overflow_tally;
+    int          partner;
+    int          number;
+    int          begun;
+    bit          issued;
+    bit          checked;
+    logic [1:0]  response;
+    logic [31:0] read_data;
+    bit          answered;
+  } transfer_record;
+
+  // The bench's own reads at the end of a run use the last record
+  localparam int BENCH_TRANSFER = OPERATION_DEPTH;
+
+  transfer_record transfers [OPERATION_DEPTH + 1];
+  event           transfer_moved;
+
+  function automatic void open_transfer(input int index, input logic [127:0] operation);
+    transfers[index] = '{default: '0};
+    transfers[index].address = operation[79:64];
+    transfers[index].data = operation[63:32];
+    transfers[index].mask = operation[31:0];
+    transfers[index].strobe = operation[3:0];
+    transfers[index].together = operation[80 + FLAG_TOGETHER];
+    transfers[index].data_first = operation[80 + FLAG_DATA_FIRST];
+    transfers[index].check_response = operation[80 + FLAG_CHECK_RESPONSE];
+    transfers[index].expected_response = operation[82:81];
+    transfers[index].overflow_tally = operation[80 + FLAG_OVERFLOW_TALLY];
+    transfers[index].partner = -1;
+  endfunction
+
+  function automatic void issue_transfer(input int index);
+    transfer_number++;
+    transfers[index].number = transfer_number;
+    transfers[index].begun = cycle;
+    transfers[index].issued = 1'b1;
+    transfers[index].response = 2'b11;
+    transfers[index].read_data = '0;
+    transfers[index].answered = 1'b0;
+  endfunction
+
+  function automatic void note_transfer(input int index);
+    if (cycle - transfers[index].begun > longest_transfer) begin
+      longest_transfer = cycle - transfers[index].begun;
     end
   endfunction
 
-  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
-                           input bit together, input bit data_first, output logic [1:0] response,
-                           output bit answered);
+  task automatic axi_write(input int index);
     bit address_done;
     bit data_done;
     bit address_fire;
@@ -765,25 +816,22 @@
     int ready_delay;
     int lag;
     int elapsed;
-    int started;
 
-    started = cycle;
-    transfer_number++;
-    answered = 1'b0;
-    response = 2'b11;
+    issue_transfer(index);
+    -> transfer_moved;
     address_done = 1'b0;
     data_done = 1'b0;
-    if (address == CONTROL) begin
+    if (transfers[index].address == CONTROL) begin
       idle_seen = 1'b0;
     end
-    axi_awaddr = address;
-    axi_awvalid = !data_first;
-    axi_wdata = data;
-    axi_wstrb = strobe;
-    axi_wvalid = together || data_first;
+    axi_awaddr = transfers[index].address;
+    axi_awvalid = !transfers[index].data_first;
+    axi_wdata = transfers[index].data;
+    axi_wstrb = transfers[index].strobe;
+    axi_wvalid = transfers[index].together || transfers[index].data_first;
 
     // Unless both go together, the second part follows the first, whether or not that was taken
-    lag = (transfer_number % 3 == 0) ? 3 : 1 + transfer_number % 2;
+    lag = (transfers[index].number % 3 == 0) ? 3 : 1 + transfers[index].number % 2;
     elapsed = 0;
     while (!(address_done && data_done)) begin
       @(posedge clk_axi);
@@ -812,19 +860,19 @@
     end
 
     waited = 0;
-    ready_delay = (rst_core_n && rst_axi_n) ? transfer_number % 3 : 0;
+    ready_delay = (rst_core_n && rst_axi_n) ? transfers[index].number % 3 : 0;
     axi_bready = ready_delay == 0;
     forever begin
       @(posedge clk_axi);
       response_fire = axi_bvalid && axi_bready;
       response_seen = axi_bvalid;
-      response = axi_bresp;
+      transfers[index].response = axi_bresp;
       aborted = !rst_axi_n;
       @(negedge clk_core);
       if (aborted || response_fire) begin
         axi_bready = 1'b0;
-        answered = response_fire;
-        note_transfer(started);
+        transfers[index].answered = response_fire;
+        note_transfer(index);
         return;
       end
       if (response_seen && !axi_bready) begin
@@ -833,28 +881,24 @@
       end
       waited++;
       if (waited > AXI_RESPONSE_LIMIT) begin
-        fail($sformatf("no write response to 0x%04h within %0d AXI cycles", address, AXI_RESPONSE_LIMIT));
+        fail($sformatf("no write response to 0x%04h within %0d AXI cycles", transfers[index].address,
+                       AXI_RESPONSE_LIMIT));
         return;
       end
     end
   endtask
 
-  task automatic axi_read(input logic [15:0] address, output logic [1:0] response, output logic [31:0] data,
-                          output bit answered);
+  task automatic axi_read(input int index);
     bit address_fire;
     bit response_fire;
     bit response_seen;
     bit aborted;
     int waited;
     int ready_delay;
-    int started;
 
-    started = cycle;
-    transfer_number++;
-    answered = 1'b0;
-    response = 2'b11;
-    data = '0;
-    axi_araddr = address;
+    issue_transfer(index);
+    -> transfer_moved;
+    axi_araddr = transfers[index].address;
     axi_arvalid = 1'b1;
     do begin
       @(posedge clk_axi);
@@ -869,21 +913,22 @@
     axi_arvalid = 1'b0;
 
     waited = 0;
-    ready_delay = (rst_core_n && rst_axi_n) ? transfer_number % 3 : 0;
+    ready_delay = (rst_core_n && rst_axi_n) ? transfers[index].number % 3 : 0;
     axi_rready = ready_delay == 0;
     forever begin
       @(posedge clk_axi);
       response_fire = axi_rvalid && axi_rready;
       response_seen = axi_rvalid;
-      response = axi_rresp;
-      data = axi_rdata;
+      transfers[index].response = axi_rresp;
+      transfers[index].read_data = axi_rdata;
       aborted = !rst_axi_n;
       @(negedge clk_core);
       if (aborted || response_fire) begin
         axi_rready = 1'b0;
-        answered = response_fire;
-        note_transfer(started);
-        if (response_fire && address == STATUS && response === OKAY && data[0]) begin
+        transfers[index].answered = response_fire;
+        note_transfer(index);
+        if (response_fire && transfers[index].address == STATUS && transfers[index].response === OKAY
+            && transfers[index].read_data[0]) begin
           idle_seen = 1'b1;
         end
         return;
@@ -894,12 +939,21 @@
       end
       waited++;
       if (waited > AXI_RESPONSE_LIMIT) begin
-        fail($sformatf("no read response from 0x%04h within %0d AXI cycles", address, AXI_RESPONSE_LIMIT));
+        fail($sformatf("no read response from 0x%04h within %0d AXI cycles", transfers[index].address,
+                       AXI_RESPONSE_LIMIT));
         return;
       end
     end
   endtask
 
+  // Read of a register outside the case's operations, into the record index given
+  task automatic bench_read(input int index, input logic [15:0] address);
+    transfers[index] = '{default: '0};
+    transfers[index].address = address;
+    transfers[index].partner = -1;
+    axi_read(index);
+  endtask
+
   // Map writes as the block must have taken them. A write cut short or answered near a reset may have been
   // committed or not, and a reset may have cleared the staged word, so the bench forgets what it cannot know.
   function automatic bit in_map(input logic [15:0] address);
@@ -949,15 +1003,21 @@
     staged_known = 1'b0;
   endfunction
 
-  // Response and data checks of one operation
-  task automatic check_write(input int index, input logic [127:0] operation, input logic [1:0] response, input bit answered,
-                             input bit disturbed);
+  // Response and data checks of one transfer, from its own record
+  function automatic void check_write(input int index);
     logic [15:0] address;
     logic [31:0] data;
     logic [3:0]  strobe;
-    address = operation[79:64];
-    data = operation[63:32];
-    strobe = operation[3:0];
+    logic [1:0]  response;
+    bit          answered;
+    bit          disturbed;
+    address = transfers[index].address;
+    data = transfers[index].data;
+    strobe = transfers[index].strobe;
+    response = transfers[index].response;
+    answered = transfers[index].answered;
+    disturbed = reset_seen >= transfers[index].begun - RESET_REACH;
+    transfers[index].checked = 1'b1;
     if (in_map(address)) begin
       note_map_write(address, data, strobe, response, answered, disturbed);
     end
@@ -969,9 +1029,9 @@
     if (in_map(address) && response === OKAY) begin
       idle_seen = 1'b1;
     end
-    if (operation[80 + FLAG_CHECK_RESPONSE] && response !== operation[82:81]) begin
+    if (transfers[index].check_response && response !== transfers[index].expected_response) begin
       fail($sformatf("operation %0d, write 0x%08h to 0x%04h: response %0d, expected %0d",
-                     index, data, address, response, operation[82:81]));
+                     index, data, address, response, transfers[index].expected_response));
     end
     if (response === OKAY && address == LINK) begin
       for (int i = 0; i < 4; i++) begin
@@ -980,26 +1040,31 @@
         end
       end
     end
-  endtask
+  endfunction
 
-  task automatic check_read(input int index, input logic [127:0] operation, input logic [1:0] response,
-                            input logic [31:0] data, input bit answered);
+  function automatic void check_read(input int index);
     logic [15:0] address;
     logic [31:0] expected;
     logic [31:0] mask;
+    logic [31:0] data;
+    logic [1:0]  response;
     logic [31:0] written;
     int          node;
-    address = operation[79:64];
-    expected = operation[63:32];
-    mask = operation[31:0];
-    if (!answered) begin
+    address = transfers[index].address;
+    expected = transfers[index].data;
+    mask = transfers[index].mask;
+    data = transfers[index].read_data;
+    response = transfers[index].response;
+    transfers[index].checked = 1'b1;
+    if (!transfers[index].answered) begin
       return;
     end
     if (stall_first >= 0 && address == TRACKLET_OVERFLOW && expected == 0 && mask != 0) begin
       expected = overflow_expected;
     end
-    if (operation[80 + FLAG_CHECK_RESPONSE] && response !== operation[82:81]) begin
-      fail($sformatf("operation %0d, read of 0x%04h: response %0d, expected %0d", index, address, response, operation[82:81]));
+    if (transfers[index].check_response && response !== transfers[index].expected_response) begin
+      fail($sformatf("operation %0d, read of 0x%04h: response %0d, expected %0d",
+                     index, address, response, transfers[index].expected_response));
     end else if ((data & mask) !== (expected & mask)) begin
       fail($sformatf("operation %0d, read of 0x%04h: data 0x%08h, expected 0x%08h under mask 0x%08h",
                      index, address, data, expected, mask));
@@ -1018,7 +1083,7 @@
         end
       end
     end
-    if (operation[80 + FLAG_OVERFLOW_TALLY] && response === OKAY) begin
+    if (transfers[index].overflow_tally && response === OKAY) begin
       if (address == SEEDS_DROPPED || address == TRACKLET_OVERFLOW) begin
         tracklet_loss_read[address[2]] = data[15:0];
         tracklet_loss_known = 1'b1;
@@ -1027,7 +1092,7 @@
         overflow_known[address[3:2]] = 1'b1;
       end
     end
-  endtask
+  endfunction
 
   // Tracklet as a chain of delivered clusters, one per row, each inside the windows of the row before
   function automatic bit inside_window(input int difference, input int limit);
@@ -1234,55 +1299,84 @@
   bit axi_busy = 1'b0;
   int reset_released [2] = '{default: -1};
 
+  // Operations whose process has started and not yet ended
+  bit active [OPERATION_DEPTH] = '{default: 1'b0};
+
+  // With +plant_overlap the bench corrupts the expected response of the first transfer that a later operation
+  // overlaps, which its own check must then report.
+  bit plant_overlap = 1'b0;
+  int planted = -1;
+
+  function automatic bit collides_with_next(input int index);
+    return operations[index][95:88] == OP_WRITE && index + 1 < operation_count
+        && operations[index + 1][95:88] == OP_READ && operations[index + 1][80 + FLAG_COLLIDE];
+  endfunction
+
+  // Record of an operation about to start, and the plant in the earliest operation still running beside it
+  function automatic void prepare_operation(input int index);
+    if (operations[index][95:88] == OP_WRITE || operations[index][95:88] == OP_READ) begin
+      open_transfer(index, operations[index]);
+    end
+    if (!plant_overlap || planted >= 0) begin
+      return;
+    end
+    for (int earlier = 0; earlier < index; earlier++) begin
+      if (active[earlier] && (operations[earlier][95:88] == OP_WRITE || operations[earlier][95:88] == OP_READ)
+          && transfers[earlier].check_response) begin
+        planted = earlier;
+        transfers[earlier].expected_response ^= 2'b10;
+        $display("planted: operation %0d, which operation %0d overlaps, now expects response %0d", earlier, index,
+                 transfers[earlier].expected_response);
+        return;
+      end
+    end
+  endfunction
+
+  // A write and the read that collides with it start in the same cycle on one claim of the master. Each checks its
+  // own record, the write first, since a read of a map node must see the write's effect on the bench's copy. The
+  // partners wait for each other in loops on an event rather than in wait statements, for the reason given at the
+  // records.
   task automatic run_operation(input int index);
-    logic [127:0] operation;
-    logic [127:0] partner;
-    logic [31:0]  data;
-    logic [1:0]   response;
-    logic [1:0]   read_response;
-    logic [31:0]  read_data;
-    bit           answered;
-    bit           read_answered;
-    int           begun;
-
-    operation = operations[index];
-    data = operation[63:32];
-    case (operation[95:88])
+    int partner;
+    partner = transfers[index].partner;
+    case (operations[index][95:88])
       OP_WRITE: begin
         claim_master();
-        begun = cycle;
-        partner = operations[index + 1];
-        if (index + 1 < operation_count && partner[95:88] == OP_READ && partner[80 + FLAG_COLLIDE]) begin
-          fork
-            axi_write(operation[79:64], data, operation[3:0], operation[80 + FLAG_TOGETHER],
-                      operation[80 + FLAG_DATA_FIRST], response, answered);
-            axi_read(partner[79:64], read_response, read_data, read_answered);
-          join
-          check_write(index, operation, response, answered, reset_seen >= begun - RESET_REACH);
-          check_read(index + 1, partner, read_response, read_data, read_answered);
-        end else begin
-          axi_write(operation[79:64], data, operation[3:0], operation[80 + FLAG_TOGETHER],
-                    operation[80 + FLAG_DATA_FIRST], response, answered);
-          check_write(index, operation, response, answered, reset_seen >= begun - RESET_REACH);
+        axi_write(index);
+        check_write(index);
+        -> transfer_moved;
+        while (partner >= 0 && !transfers[partner].checked && !finished) begin
+          @(transfer_moved);
         end
         axi_busy = 1'b0;
       end
 
       OP_READ: begin
-        claim_master();
-        axi_read(operation[79:64], read_response, read_data, read_answered);
-        check_read(index, operation, read_response, read_data, read_answered);
-        axi_busy = 1'b0;
+        if (partner < 0) begin
+          claim_master();
+        end
+        while (partner >= 0 && !transfers[partner].issued) begin
+          @(transfer_moved);
+        end
+        axi_read(index);
+        while (partner >= 0 && !transfers[partner].checked && !finished) begin
+          @(transfer_moved);
+        end
+        check_read(index);
+        -> transfer_moved;
+        if (partner < 0) begin
+          axi_busy = 1'b0;
+        end
       end
 
       // A reset of no cycles is a pulse between two clk_core edges, which only test mode passes on
       OP_CORE_RESET: begin
         staged_valid = 1'b0;
         rst_core_n = 1'b0;
-        if (data == 0) begin
+        if (operations[index][63:32] == 0) begin
           #(period_ns / 4.0);
         end
-        repeat (data) begin
+        repeat (operations[index][63:32]) begin
           @(negedge clk_core);
         end
         rst_core_n = 1'b1;
@@ -1292,7 +1386,7 @@
 
       OP_AXI_RESET: begin
         rst_axi_n = 1'b0;
-        repeat (2 * data) begin
+        repeat (2 * operations[index][63:32]) begin
           @(negedge clk_core);
         end
         rst_axi_n = 1'b1;
@@ -1300,7 +1394,7 @@
       end
 
       OP_TEST_MODE: begin
-        test_mode = data[0];
+        test_mode = operations[index][32];
       end
 
       // BIST leaves the map unknown, and the bench cannot see whether a start was taken
@@ -1308,16 +1402,17 @@
         forget_map();
         bist_started = 1'b0;
         mbist_start = 1'b1;
-        repeat (data) begin
+        repeat (operations[index][63:32]) begin
           @(negedge clk_core);
         end
         mbist_start = 1'b0;
       end
 
       default: begin
-        fail($sformatf("operation %0d has an unknown kind %0d", index, operation[95:88]));
+        fail($sformatf("operation %0d has an unknown kind %0d", index, operations[index][95:88]));
       end
     endcase
+    active[index] = 1'b0;
     running--;
   endtask
 
@@ -1333,15 +1428,15 @@
   initial begin
     logic [127:0] operation;
     logic [7:0]   kind;
-    logic [1:0]   response;
-    logic [31:0]  status;
-    bit           answered;
     bit           right_after_reset;
     int           released_at;
     int           index;
+    int           last;
     int           earliest;
     int           waited;
 
+    plant_overlap = $test$plusargs("plant_overlap");
+
     // Power-on reset: the AXI side leaves reset first, so the core reset handshake can complete
     wait (loaded);
     while (cycle < -AXI_RESET_RELEASE) begin
@@ -1381,11 +1476,11 @@
         OP_WAIT_IDLE: begin
           claim_master();
           do begin
-            axi_read(STATUS, response, status, answered);
-            if (answered && response !== OKAY) begin
-              fail($sformatf("operation %0d: STATUS read answered %0d", index, response));
+            bench_read(index, STATUS);
+            if (transfers[index].answered && transfers[index].response !== OKAY) begin
+              fail($sformatf("operation %0d: STATUS read answered %0d", index, transfers[index].response));
             end
-          end while (!finished && !(answered && status[0]));
+          end while (!finished && !(transfers[index].answered && transfers[index].read_data[0]));
           axi_busy = 1'b0;
         end
 
@@ -1416,16 +1511,22 @@
           break;
         end
 
+        // Every operation runs as a process of its own, which it knows only by its index
         default: begin
-          running++;
-          fork
-            automatic int number = index;
-            run_operation(number);
-          join_none
-          if (kind == OP_WRITE && index + 1 < operation_count && operations[index + 1][95:88] == OP_READ
-              && operations[index + 1][80 + FLAG_COLLIDE]) begin
-            index++;
+          last = collides_with_next(index) ? index + 1 : index;
+          for (int number = index; number <= last; number++) begin
+            prepare_operation(number);
+            if (last > index) begin
+              transfers[number].partner = (number == index) ? last : index;
+            end
+            active[number] = 1'b1;
+            running++;
+            fork
+              automatic int own = number;
+              run_operation(own);
+            join_none
           end
+          index = last;
         end
       endcase
       index++;
@@ -1441,12 +1542,12 @@
     if (stall_cycles > 0 && !tracklet_loss_known && !finished) begin
       @(negedge clk_core);
       claim_master();
-      axi_read(SEEDS_DROPPED, response, status, answered);
-      tracklet_loss_read[0] = status[15:0];
-      tracklet_loss_known = answered && response === OKAY;
-      axi_read(TRACKLET_OVERFLOW, response, status, answered);
-      tracklet_loss_read[1] = status[15:0];
-      tracklet_loss_known &= answered && response === OKAY;
+      bench_read(BENCH_TRANSFER, SEEDS_DROPPED);
+      tracklet_loss_read[0] = transfers[BENCH_TRANSFER].read_data[15:0];
+      tracklet_loss_known = transfers[BENCH_TRANSFER].answered && transfers[BENCH_TRANSFER].response === OKAY;
+      bench_read(BENCH_TRANSFER, TRACKLET_OVERFLOW);
+      tracklet_loss_read[1] = transfers[BENCH_TRANSFER].read_data[15:0];
+      tracklet_loss_known &= transfers[BENCH_TRANSFER].answered && transfers[BENCH_TRANSFER].response === OKAY;
       axi_busy = 1'b0;
     end
     finish_run();
