diff --git a/tb/tcf_stall_tb.sv b/tb/tcf_stall_tb.sv
new file mode 100644
index 0000000..f210c70
--- /dev/null
+++ b/tb/tcf_stall_tb.sv
@@ -0,0 +1,1129 @@
+// Testbench of the held tracklet push under tracklet_ready stalls, one scenario per run (+test=NAME)
+`timescale 1ns/1ps
+
+module tcf_stall_tb;
+
+  // Traffic
+  localparam int PADS = 20;
+  localparam int BIN_CYCLES = 28;
+  localparam int QUIET = 19;
+  localparam int DISCARD_AGE = 96;
+
+  // Limits, in clk_core cycles unless named otherwise
+  localparam int WATCHDOG_CYCLES = 1000000;
+  localparam int AXI_LIMIT = 64;
+  localparam int ANSWER_LIMIT = 24;
+  localparam int IDLE_LIMIT = 20000;
+  localparam int RESET_REACH = 16;
+  localparam int TRAFFIC_LEAD = 40;
+  localparam int MBIST_WAIT = 3000;
+
+  // Registers
+  localparam logic [15:0] CONTROL = 16'h0000;
+  localparam logic [15:0] STATUS = 16'h0004;
+  localparam logic [15:0] COUNTER_CLEAR = 16'h001C;
+  localparam logic [15:0] SEEDS_DROPPED = 16'h0040;
+  localparam logic [15:0] TRACKLET_OVERFLOW = 16'h0044;
+  localparam logic [15:0] MAP_BASE = 16'h4000;
+
+  localparam logic [1:0] OKAY = 2'b00;
+  localparam logic [1:0] SLVERR = 2'b10;
+
+  // Map nodes loaded with zero displacement, in every row
+  localparam int MAP_PAD_NODES = 11;
+  localparam int MAP_DRIFT_NODES = 6;
+
+  // Clocks and resets
+  real  period_ns = 7.142;
+  logic clk_core = 1'b0;
+  logic clk_axi = 1'b0;
+  logic rst_core_n = 1'b0;
+  logic rst_axi_n = 1'b0;
+
+  // Test ports
+  logic       scan_en = 1'b0;
+  logic       test_mode = 1'b0;
+  logic [7:0] scan_in = 8'h00;
+  logic [7:0] scan_out;
+  logic       mbist_start = 1'b0;
+  logic       mbist_done;
+  logic       mbist_fail;
+
+  // Sample streams
+  logic [9:0] fe_sample [4];
+  logic       fe_valid [4];
+  logic       fe_bin_start [4];
+
+  // Output streams
+  logic [63:0] cluster_data;
+  logic        cluster_valid;
+  logic        cluster_ready = 1'b1;
+  logic [63:0] tracklet_data;
+  logic        tracklet_valid;
+  logic        tracklet_ready = 1'b1;
+
+  // AXI4-Lite
+  logic [15:0] axi_awaddr = '0;
+  logic        axi_awvalid = 1'b0;
+  logic        axi_awready;
+  logic [31:0] axi_wdata = '0;
+  logic [3:0]  axi_wstrb = '0;
+  logic        axi_wvalid = 1'b0;
+  logic        axi_wready;
+  logic [1:0]  axi_bresp;
+  logic        axi_bvalid;
+  logic        axi_bready = 1'b0;
+  logic [15:0] axi_araddr = '0;
+  logic        axi_arvalid = 1'b0;
+  logic        axi_arready;
+  logic [31:0] axi_rdata;
+  logic [1:0]  axi_rresp;
+  logic        axi_rvalid;
+  logic        axi_rready = 1'b0;
+
+  tcf_top dut (
+    .clk_core       (clk_core),
+    .clk_axi        (clk_axi),
+    .rst_core_n     (rst_core_n),
+    .rst_axi_n      (rst_axi_n),
+    .scan_en        (scan_en),
+    .test_mode      (test_mode),
+    .scan_in        (scan_in),
+    .scan_out       (scan_out),
+    .mbist_start    (mbist_start),
+    .mbist_done     (mbist_done),
+    .mbist_fail     (mbist_fail),
+    .fe0_sample     (fe_sample[0]),
+    .fe0_valid      (fe_valid[0]),
+    .fe0_bin_start  (fe_bin_start[0]),
+    .fe1_sample     (fe_sample[1]),
+    .fe1_valid      (fe_valid[1]),
+    .fe1_bin_start  (fe_bin_start[1]),
+    .fe2_sample     (fe_sample[2]),
+    .fe2_valid      (fe_valid[2]),
+    .fe2_bin_start  (fe_bin_start[2]),
+    .fe3_sample     (fe_sample[3]),
+    .fe3_valid      (fe_valid[3]),
+    .fe3_bin_start  (fe_bin_start[3]),
+    .cluster_data   (cluster_data),
+    .cluster_valid  (cluster_valid),
+    .cluster_ready  (cluster_ready),
+    .tracklet_data  (tracklet_data),
+    .tracklet_valid (tracklet_valid),
+    .tracklet_ready (tracklet_ready),
+    .axi_awaddr     (axi_awaddr),
+    .axi_awvalid    (axi_awvalid),
+    .axi_awready    (axi_awready),
+    .axi_wdata      (axi_wdata),
+    .axi_wstrb      (axi_wstrb),
+    .axi_wvalid     (axi_wvalid),
+    .axi_wready     (axi_wready),
+    .axi_bresp      (axi_bresp),
+    .axi_bvalid     (axi_bvalid),
+    .axi_bready     (axi_bready),
+    .axi_araddr     (axi_araddr),
+    .axi_arvalid    (axi_arvalid),
+    .axi_arready    (axi_arready),
+    .axi_rdata      (axi_rdata),
+    .axi_rresp      (axi_rresp),
+    .axi_rvalid     (axi_rvalid),
+    .axi_rready     (axi_rready)
+  );
+
+  string test_name = "";
+  bit    finished = 1'b0;
+  string step = "reset";
+
+  // Clocks
+  initial begin
+    forever begin
+      #(period_ns / 2.0);
+      clk_core = 1'b1;
+      clk_axi = ~clk_axi;
+      #(period_ns / 2.0);
+      clk_core = 1'b0;
+    end
+  end
+
+  // Cycle count. At a falling edge it already holds the number of the next rising edge, and clk_axi rises on even
+  // cycles.
+  int cycle = -48;
+
+  always @(posedge clk_core) begin
+    cycle <= cycle + 1;
+  end
+
+  function automatic void fail(input string reason);
+    if (!finished) begin
+      finished = 1'b1;
+      $display("BENCH FAIL %s", reason);
+      $finish;
+    end
+  endfunction
+
+  function automatic void pass();
+    if (!finished) begin
+      finished = 1'b1;
+      $display("FIGURE cycles %0d", cycle);
+      $display("BENCH PASS");
+      $finish;
+    end
+  endfunction
+
+  function automatic void note(input string text);
+    $display("cycle %0d: %s", cycle, text);
+  endfunction
+
+  task automatic wait_until(input int target);
+    while (cycle < target && !finished) begin
+      @(negedge clk_core);
+    end
+  endtask
+
+  task automatic wait_cycles(input int count);
+    wait_until(cycle + count);
+  endtask
+
+  // Watchdog
+  always @(posedge clk_core) begin
+    if (cycle > WATCHDOG_CYCLES) begin
+      fail($sformatf("watchdog at cycle %0d in step: %s", cycle, step));
+    end
+  end
+
+  // Traffic patterns
+  // Samples are a hash of lane, bin and pad, so that a phase and its reference see the same frame.
+  localparam int PATTERN_NONE = 0;
+  localparam int PATTERN_PEAK = 1;
+  localparam int PATTERN_TRACKS = 2;
+
+  int pattern = PATTERN_NONE;
+  int traffic_origin = 0;
+  int track_bin [$];
+  int track_pad [$];
+
+  function automatic int unsigned mix(input int unsigned value);
+    value = value ^ (value >> 16);
+    value = value * 32'h7FEB352D;
+    value = value ^ (value >> 15);
+    value = value * 32'h846CA68B;
+    value = value ^ (value >> 16);
+    return value;
+  endfunction
+
+  function automatic int draw(input int lane, input int time_bin, input int pad, input int low, input int high);
+    int unsigned key;
+    key = mix(32'(lane) * 32'd1000003 + 32'(time_bin) * 32'd1009 + 32'(pad) * 32'd7 + 32'd12345);
+    return low + int'(key % 32'(high - low + 1));
+  endfunction
+
+  // Maxima on every odd pad in even bins from bin 2, each even pad below both its neighbours
+  function automatic int peak_sample(input int lane, input int time_bin, input int pad);
+    int lowest;
+    if (time_bin < 2 || time_bin % 2 == 1) begin
+      return draw(lane, time_bin, pad, 0, QUIET);
+    end
+    if (pad % 2 == 1) begin
+      return draw(lane, time_bin, pad, 300, 1023);
+    end
+    lowest = 1023;
+    if (pad > 0) begin
+      lowest = draw(lane, time_bin, pad - 1, 300, 1023);
+    end
+    if (pad < PADS - 1 && draw(lane, time_bin, pad + 1, 300, 1023) < lowest) begin
+      lowest = draw(lane, time_bin, pad + 1, 300, 1023);
+    end
+    return draw(lane, time_bin, pad, QUIET + 2, lowest - 1);
+  endfunction
+
+  // A straight track puts one cluster into every lane at its bin and pad
+  function automatic int track_sample(input int lane, input int time_bin, input int pad);
+    foreach (track_bin[i]) begin
+      if (time_bin == track_bin[i] && pad == track_pad[i]) begin
+        return draw(lane, time_bin, pad, 600, 1000);
+      end
+      if (time_bin >= track_bin[i] - 1 && time_bin <= track_bin[i] + 1 && pad >= track_pad[i] - 1
+          && pad <= track_pad[i] + 1) begin
+        return draw(lane, time_bin, pad, 150, 250);
+      end
+    end
+    return draw(lane, time_bin, pad, 0, QUIET);
+  endfunction
+
+  // Front end: bins of 28 cycles, 20 samples and 8 without, from traffic_origin on
+  always @(negedge clk_core) begin
+    int offset;
+    int time_bin;
+    int pad;
+    offset = cycle - traffic_origin;
+    time_bin = offset / BIN_CYCLES;
+    pad = offset % BIN_CYCLES;
+    for (int lane = 0; lane < 4; lane++) begin
+      if (pattern == PATTERN_NONE || offset < 0 || pad >= PADS) begin
+        fe_sample[lane] <= '0;
+        fe_valid[lane] <= 1'b0;
+        fe_bin_start[lane] <= 1'b0;
+      end else begin
+        fe_sample[lane] <= 10'(pattern == PATTERN_PEAK ? peak_sample(lane, time_bin, pad)
+                                                        : track_sample(lane, time_bin, pad));
+        fe_valid[lane] <= 1'b1;
+        fe_bin_start[lane] <= pad == 0;
+      end
+    end
+  end
+
+  // Falling edge before pad `offset` of frame bin `time_bin`
+  function automatic int bin_cycle(input int time_bin, input int offset);
+    return traffic_origin + time_bin * BIN_CYCLES + offset;
+  endfunction
+
+  // Output streams
+  logic [63:0] seen_clusters [$];
+  int          seen_cluster_cycles [$];
+  logic [63:0] seen_tracklets [$];
+  int          seen_tracklet_cycles [$];
+  logic [63:0] reference_clusters [$];
+  int          reference_cluster_offsets [$];
+  logic [63:0] reference_tracklets [$];
+  int          reference_tracklet_cycles [$];
+
+  bit          cluster_waiting = 1'b0;
+  logic [63:0] cluster_held;
+  bit          tracklet_waiting = 1'b0;
+  logic [63:0] tracklet_held;
+  int          core_reset_seen = -1000000;
+  int          held_cycles = 0;
+  bit          bist_done_allowed = 1'b1;
+
+  always @(posedge clk_core) begin
+    bit in_core_reset;
+    if (!rst_core_n) begin
+      core_reset_seen = cycle;
+    end
+    in_core_reset = cycle - core_reset_seen <= RESET_REACH;
+
+    if (cycle >= 0 && !finished) begin
+      if ($isunknown({cluster_valid, tracklet_valid, mbist_done, mbist_fail})) begin
+        fail($sformatf("cycle %0d: unknown valid or BIST output", cycle));
+      end
+      if ((cluster_valid && $isunknown(cluster_data)) || (tracklet_valid && $isunknown(tracklet_data))) begin
+        fail($sformatf("cycle %0d: unknown data on a valid output stream", cycle));
+      end
+      if (!bist_done_allowed && mbist_done) begin
+        fail($sformatf("cycle %0d: mbist_done rose, but no BIST start was allowed", cycle));
+      end
+
+      // Valid and data hold until ready, except in a core reset
+      if (cluster_waiting && !in_core_reset && (!cluster_valid || cluster_data !== cluster_held)) begin
+        fail($sformatf("cycle %0d: cluster word %h withdrawn or changed before cluster_ready", cycle, cluster_held));
+      end
+      if (tracklet_waiting && !in_core_reset && (!tracklet_valid || tracklet_data !== tracklet_held)) begin
+        fail($sformatf("cycle %0d: tracklet word %h withdrawn or changed before tracklet_ready", cycle, tracklet_held));
+      end
+
+      if (cluster_valid && cluster_ready) begin
+        seen_clusters.push_back(cluster_data);
+        seen_cluster_cycles.push_back(cycle);
+      end
+      if (tracklet_valid && tracklet_ready) begin
+        seen_tracklets.push_back(tracklet_data);
+        seen_tracklet_cycles.push_back(cycle);
+      end
+      if (tracklet_valid && !tracklet_ready) begin
+        held_cycles++;
+      end
+      cluster_waiting = cluster_valid && !cluster_ready;
+      cluster_held = cluster_data;
+      tracklet_waiting = tracklet_valid && !tracklet_ready;
+      tracklet_held = tracklet_data;
+    end
+  end
+
+  // AXI4-Lite master. Address and data go together, and every task starts and ends on a clk_core falling edge.
+  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response,
+                           output int took);
+    bit address_done;
+    bit data_done;
+    bit response_fire;
+    int waited;
+    int started;
+
+    started = cycle;
+    response = 2'b11;
+    address_done = 1'b0;
+    data_done = 1'b0;
+    axi_awaddr = address;
+    axi_wdata = data;
+    axi_wstrb = 4'hF;
+    axi_awvalid = 1'b1;
+    axi_wvalid = 1'b1;
+    waited = 0;
+    while (!(address_done && data_done)) begin
+      @(posedge clk_axi);
+      address_done = address_done || (axi_awvalid && axi_awready);
+      data_done = data_done || (axi_wvalid && axi_wready);
+      @(negedge clk_core);
+      axi_awvalid = !address_done;
+      axi_wvalid = !data_done;
+      waited++;
+      if (waited > AXI_LIMIT) begin
+        fail($sformatf("write to 0x%04h not taken within %0d AXI cycles", address, AXI_LIMIT));
+        return;
+      end
+    end
+
+    axi_bready = 1'b1;
+    do begin
+      @(posedge clk_axi);
+      response_fire = axi_bvalid && axi_bready;
+      response = axi_bresp;
+      @(negedge clk_core);
+      waited++;
+      if (waited > AXI_LIMIT) begin
+        fail($sformatf("no write response from 0x%04h within %0d AXI cycles", address, AXI_LIMIT));
+        return;
+      end
+    end while (!response_fire);
+    axi_bready = 1'b0;
+    took = cycle - started;
+  endtask
+
+  task automatic axi_read(input logic [15:0] address, output logic [1:0] response, output logic [31:0] data,
+                          output int took);
+    bit address_fire;
+    bit response_fire;
+    int waited;
+    int started;
+
+    started = cycle;
+    response = 2'b11;
+    data = '0;
+    axi_araddr = address;
+    axi_arvalid = 1'b1;
+    waited = 0;
+    do begin
+      @(posedge clk_axi);
+      address_fire = axi_arvalid && axi_arready;
+      @(negedge clk_core);
+      waited++;
+      if (waited > AXI_LIMIT) begin
+        fail($sformatf("read of 0x%04h not taken within %0d AXI cycles", address, AXI_LIMIT));
+        return;
+      end
+    end while (!address_fire);
+    axi_arvalid = 1'b0;
+
+    axi_rready = 1'b1;
+    do begin
+      @(posedge clk_axi);
+      response_fire = axi_rvalid && axi_rready;
+      response = axi_rresp;
+      data = axi_rdata;
+      @(negedge clk_core);
+      waited++;
+      if (waited > AXI_LIMIT) begin
+        fail($sformatf("no read response from 0x%04h within %0d AXI cycles", address, AXI_LIMIT));
+        return;
+      end
+    end while (!response_fire);
+    axi_rready = 1'b0;
+    took = cycle - started;
+  endtask
+
+  // Checked accesses
+  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [1:0] expected);
+    logic [1:0] response;
+    int took;
+    axi_write(address, data, response, took);
+    if (response !== expected) begin
+      fail($sformatf("cycle %0d: write of %h to 0x%04h answered %b, expected %b", cycle, data, address, response,
+                     expected));
+    end
+  endtask
+
+  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
+    logic [1:0] response;
+    int took;
+    axi_read(address, response, data, took);
+    if (response !== OKAY) begin
+      fail($sformatf("cycle %0d: read of 0x%04h answered %b", cycle, address, response));
+    end
+  endtask
+
+  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input string what);
+    logic [31:0] data;
+    read_register(address, data);
+    if (data !== expected) begin
+      fail($sformatf("cycle %0d: %s reads %h, expected %h", cycle, what, data, expected));
+    end
+  endtask
+
+  // A refused access must come back as quickly as any other, not wait for the stall
+  task automatic refused_write(input logic [15:0] address, input logic [31:0] data);
+    logic [1:0] response;
+    int took;
+    axi_write(address, data, response, took);
+    note($sformatf("write of %h to 0x%04h answered %b in %0d cycles", data, address, response, took));
+    if (response !== SLVERR || took > ANSWER_LIMIT) begin
+      fail($sformatf("cycle %0d: write to 0x%04h in the stall answered %b after %0d cycles, expected SLVERR within %0d",
+                     cycle, address, response, took, ANSWER_LIMIT));
+    end
+  endtask
+
+  // Resets
+  task automatic core_reset(input int axi_cycles);
+    rst_core_n = 1'b0;
+    repeat (2 * axi_cycles) begin
+      @(negedge clk_core);
+    end
+    rst_core_n = 1'b1;
+  endtask
+
+  task automatic wait_idle(input int limit, output int seen_at);
+    logic [31:0] status;
+    int started;
+    started = cycle;
+    do begin
+      read_register(STATUS, status);
+      if (cycle - started > limit) begin
+        fail($sformatf("cycle %0d: STATUS.idle not set within %0d cycles", cycle, limit));
+        return;
+      end
+    end while (!status[0] && !finished);
+    seen_at = cycle;
+  endtask
+
+  // Zero displacement for every node that the traffic reaches
+  task automatic load_map();
+    int node;
+    for (int row = 0; row < 8; row++) begin
+      for (int pad = 0; pad < MAP_PAD_NODES; pad++) begin
+        for (int drift = 0; drift < MAP_DRIFT_NODES; drift++) begin
+          node = 256 * row + 16 * pad + drift;
+          write_expect(MAP_BASE + 16'(8 * node), 32'h0, OKAY);
+          write_expect(MAP_BASE + 16'(8 * node + 4), 32'h0, OKAY);
+        end
+      end
+    end
+    note("map loaded");
+  endtask
+
+  // A phase starts from a core reset, with the streams' records cleared and the front end silent
+  task automatic begin_phase(input string name);
+    step = name;
+    pattern = PATTERN_NONE;
+    tracklet_ready = 1'b1;
+    cluster_ready = 1'b1;
+    @(negedge clk_core);
+    core_reset(3);
+    wait_cycles(16);
+    seen_clusters.delete();
+    seen_cluster_cycles.delete();
+    seen_tracklets.delete();
+    seen_tracklet_cycles.delete();
+    held_cycles = 0;
+    note($sformatf("phase %s", name));
+  endtask
+
+  // The lanes have seen no bin start since the reset, so the run starts at frame bin 1
+  task automatic start_run(input int kind);
+    write_expect(CONTROL, 32'h1, OKAY);
+    wait_cycles(1 + cycle % 2);
+    traffic_origin = cycle + TRAFFIC_LEAD;
+    pattern = kind;
+  endtask
+
+  task automatic keep_reference();
+    reference_clusters = seen_clusters;
+    reference_cluster_offsets.delete();
+    foreach (seen_cluster_cycles[i]) begin
+      reference_cluster_offsets.push_back(seen_cluster_cycles[i] - traffic_origin);
+    end
+    reference_tracklets = seen_tracklets;
+    reference_tracklet_cycles = seen_tracklet_cycles;
+    note($sformatf("reference: %0d clusters, %0d tracklets", reference_clusters.size(), reference_tracklets.size()));
+  endtask
+
+  // Word for word, in order, the first `count` words of each stream. A tracklet stall must not move a cluster by
+  // a single cycle.
+  function automatic void compare_clusters(input int count);
+    if (seen_clusters.size() < count) begin
+      fail($sformatf("%0d clusters delivered, %0d expected", seen_clusters.size(), count));
+      return;
+    end
+    for (int i = 0; i < count; i++) begin
+      if (seen_clusters[i] !== reference_clusters[i]) begin
+        fail($sformatf("cluster %0d at cycle %0d is %h, the reference has %h", i, seen_cluster_cycles[i],
+                       seen_clusters[i], reference_clusters[i]));
+        return;
+      end
+      if (seen_cluster_cycles[i] - traffic_origin != reference_cluster_offsets[i]) begin
+        fail($sformatf("cluster %0d at cycle %0d, %0d cycles after the traffic began, and after %0d in the reference",
+                       i, seen_cluster_cycles[i], seen_cluster_cycles[i] - traffic_origin,
+                       reference_cluster_offsets[i]));
+        return;
+      end
+    end
+  endfunction
+
+  function automatic void compare_tracklets(input logic [63:0] expected [$]);
+    if (seen_tracklets.size() < expected.size()) begin
+      fail($sformatf("%0d tracklets delivered, %0d expected, next expected %h", seen_tracklets.size(),
+                     expected.size(), expected[seen_tracklets.size()]));
+      return;
+    end
+    foreach (expected[i]) begin
+      if (seen_tracklets[i] !== expected[i]) begin
+        fail($sformatf("tracklet %0d at cycle %0d is %h, expected %h", i, seen_tracklet_cycles[i], seen_tracklets[i],
+                       expected[i]));
+        return;
+      end
+    end
+  endfunction
+
+  // Run bin of a tracklet's row 0 point, from its time in 1/16 bin
+  function automatic int tracklet_bin(input logic [63:0] word);
+    return (int'(word[53:40]) + 8) / 16;
+  endfunction
+
+  // Peak traffic with a stop, no stall, for the tracklets that a stalled run must deliver
+  task automatic reference_peak(input int stop_bin);
+    int idle_at;
+    begin_phase("reference");
+    start_run(PATTERN_PEAK);
+    wait_until(bin_cycle(stop_bin, 6));
+    write_expect(CONTROL, 32'h0, OKAY);
+    wait_idle(IDLE_LIMIT, idle_at);
+    read_expect(SEEDS_DROPPED, 32'h0, "SEEDS_DROPPED of the reference");
+    read_expect(TRACKLET_OVERFLOW, 32'h0, "TRACKLET_OVERFLOW of the reference");
+    keep_reference();
+  endtask
+
+  // Stall across the stop: refused map access, ignored BIST edge, a pending run
+  localparam int STOP_STALL_BIN = 20;
+  localparam int STOP_BIN = 24;
+  localparam int STOP_STALL_CYCLES = 2000;
+  localparam int MAP_PROBE = 256 * 2 + 16 * 3 + 1;
+
+  task automatic pending_run_phase();
+    logic [31:0] status;
+    logic [31:0] data;
+    logic [1:0]  response;
+    int          took;
+    int          stall_start;
+    int          last_tracklet;
+    int          started_at;
+    int          idle_at;
+
+    begin_phase("stall across the stop with a pending run");
+    bist_done_allowed = 1'b0;
+    start_run(PATTERN_PEAK);
+    stall_start = bin_cycle(STOP_STALL_BIN, 0);
+    wait_until(stall_start);
+    tracklet_ready = 1'b0;
+    note("tracklet_ready low");
+    wait_until(bin_cycle(STOP_BIN, 6));
+    write_expect(CONTROL, 32'h0, OKAY);
+    note("run = 0 in the stall");
+
+    // Lanes stopped, block not idle
+    wait_until(bin_cycle(STOP_BIN + 3, 0));
+    read_register(STATUS, status);
+    if (status[1:0] !== 2'b10) begin
+      fail($sformatf("cycle %0d: STATUS %h in the stall, expected lanes stopped and not idle", cycle, status));
+    end
+
+    // Map window shut
+    refused_write(MAP_BASE + 16'(8 * MAP_PROBE), 32'h1234_5678);
+    refused_write(MAP_BASE + 16'(8 * MAP_PROBE + 4), 32'h0000_4321);
+    axi_read(MAP_BASE + 16'(8 * MAP_PROBE), response, data, took);
+    if (response !== SLVERR || data !== 32'h0 || took > ANSWER_LIMIT) begin
+      fail($sformatf("cycle %0d: map read in the stall answered %b with %h after %0d cycles", cycle, response, data,
+                     took));
+    end
+
+    // BIST edge while not drained
+    mbist_start = 1'b1;
+    wait_cycles(6);
+    mbist_start = 1'b0;
+    wait_cycles(20);
+    read_register(STATUS, status);
+    if (status[4:0] !== 5'b00010 || mbist_done) begin
+      fail($sformatf("cycle %0d: STATUS %h after an mbist_start edge in the stall", cycle, status));
+    end
+
+    // run = 1 answered at once, lanes held
+    axi_write(CONTROL, 32'h1, response, took);
+    note($sformatf("run = 1 answered %b in %0d cycles", response, took));
+    if (response !== OKAY || took > ANSWER_LIMIT) begin
+      fail($sformatf("cycle %0d: run = 1 in the stall answered %b after %0d cycles", cycle, response, took));
+    end
+    read_expect(CONTROL, 32'h1, "CONTROL after run = 1 in the stall");
+    while (cycle < stall_start + STOP_STALL_CYCLES && !finished) begin
+      read_register(STATUS, status);
+      if (status[2:0] !== 3'b010) begin
+        fail($sformatf("cycle %0d: STATUS %h with run pending in the stall, expected lanes stopped", cycle, status));
+      end
+      wait_cycles(50);
+    end
+    if (!tracklet_valid) begin
+      fail($sformatf("cycle %0d: no tracklet waits at the end of the stall", cycle));
+    end
+    if (seen_clusters.size() != reference_clusters.size()) begin
+      fail($sformatf("cycle %0d: %0d clusters in the stall, the stopped run had %0d", cycle, seen_clusters.size(),
+                     reference_clusters.size()));
+    end
+
+    // Release: the stopped run's tracklets, then the pending run
+    tracklet_ready = 1'b1;
+    note($sformatf("tracklet_ready high after %0d cycles, %0d held", cycle - stall_start, held_cycles));
+    started_at = -1;
+    while (started_at < 0 && !finished) begin
+      read_register(STATUS, status);
+      if (!status[1]) begin
+        started_at = cycle;
+      end
+      if (cycle > stall_start + STOP_STALL_CYCLES + IDLE_LIMIT) begin
+        fail("the pending run did not start after the stall");
+      end
+    end
+    wait_cycles(400);
+    compare_tracklets(reference_tracklets);
+    compare_clusters(reference_clusters.size());
+    last_tracklet = seen_tracklet_cycles[reference_tracklets.size() - 1];
+    note($sformatf("last tracklet of the stopped run at cycle %0d, lanes running from the read at cycle %0d",
+                   last_tracklet, started_at));
+    if (started_at <= last_tracklet) begin
+      fail($sformatf("the pending run started by cycle %0d, before the last tracklet at cycle %0d", started_at,
+                     last_tracklet));
+    end
+    if (seen_clusters.size() > reference_clusters.size()
+        && seen_cluster_cycles[reference_clusters.size()] <= last_tracklet) begin
+      fail($sformatf("cluster of the pending run at cycle %0d, before the last tracklet at cycle %0d",
+                     seen_cluster_cycles[reference_clusters.size()], last_tracklet));
+    end
+
+    // Stop the pending run, then the map and the staging are as before the stall
+    write_expect(CONTROL, 32'h0, OKAY);
+    wait_idle(IDLE_LIMIT, idle_at);
+    read_expect(MAP_BASE + 16'(8 * MAP_PROBE), 32'h0, "MAP_LOW of the probed node");
+    read_expect(MAP_BASE + 16'(8 * MAP_PROBE + 4), 32'h0, "MAP_HIGH of the probed node");
+    write_expect(MAP_BASE + 16'(8 * MAP_PROBE + 4), 32'h0000_4321, SLVERR);
+    read_expect(MAP_BASE + 16'(8 * MAP_PROBE + 4), 32'h0, "MAP_HIGH after a write with nothing staged");
+    wait_cycles(MBIST_WAIT);
+    read_expect(STATUS, 32'h3, "STATUS long after the ignored mbist_start edge");
+    bist_done_allowed = 1'b1;
+  endtask
+
+  // Same stall without the pending run, STATUS read throughout. STATUS.idle stays 0 while run is 1, so the phase
+  // with the pending run cannot show when idle rises.
+  task automatic idle_phase();
+    logic [31:0] status;
+    int          stall_start;
+    int          idle_at;
+    int          polls;
+    logic [31:0] count;
+
+    begin_phase("stall across the stop, idle watched");
+    start_run(PATTERN_PEAK);
+    stall_start = bin_cycle(STOP_STALL_BIN, 0);
+    wait_until(stall_start);
+    tracklet_ready = 1'b0;
+    wait_until(bin_cycle(STOP_BIN, 6));
+    write_expect(CONTROL, 32'h0, OKAY);
+    polls = 0;
+    idle_at = -1;
+    while (idle_at < 0 && !finished) begin
+      if (cycle >= stall_start + STOP_STALL_CYCLES && !tracklet_ready) begin
+        tracklet_ready = 1'b1;
+        note($sformatf("tracklet_ready high, %0d tracklets so far", seen_tracklets.size()));
+      end
+      read_register(STATUS, status);
+      polls++;
+      if (status[0]) begin
+        idle_at = cycle;
+      end
+      if (cycle > stall_start + STOP_STALL_CYCLES + IDLE_LIMIT) begin
+        fail("STATUS.idle not set after the stall");
+      end
+    end
+    compare_tracklets(reference_tracklets);
+    compare_clusters(reference_clusters.size());
+    note($sformatf("idle read at cycle %0d after %0d polls, last tracklet at cycle %0d", idle_at, polls,
+                   seen_tracklet_cycles[seen_tracklets.size() - 1]));
+    if (!tracklet_ready || seen_tracklets.size() != reference_tracklets.size()) begin
+      fail($sformatf("STATUS.idle read at cycle %0d with %0d of %0d tracklets delivered", idle_at,
+                     seen_tracklets.size(), reference_tracklets.size()));
+    end
+    read_expect(SEEDS_DROPPED, 32'h0, "SEEDS_DROPPED after the stall");
+    read_register(TRACKLET_OVERFLOW, count);
+    note($sformatf("TRACKLET_OVERFLOW %0d, %0d cycles with a word waiting at the port", count, held_cycles));
+    if (count == 0 || count > 32'(held_cycles + 1)) begin
+      fail($sformatf("TRACKLET_OVERFLOW %0d after a stall with %0d cycles of a word waiting", count, held_cycles));
+    end
+  endtask
+
+  task automatic stall_stop();
+    int ahead;
+    reference_peak(STOP_BIN);
+    ahead = 0;
+    foreach (reference_tracklet_cycles[i]) begin
+      ahead += int'(reference_tracklet_cycles[i] < bin_cycle(STOP_STALL_BIN, 0));
+    end
+    note($sformatf("reference: %0d tracklets before the stall point, %0d after", ahead,
+                   reference_tracklets.size() - ahead));
+    if (ahead == 0 || reference_tracklets.size() - ahead < 40) begin
+      fail("the reference does not straddle the stall point with tracklets");
+    end
+    pending_run_phase();
+    idle_phase();
+  endtask
+
+  // Core reset with a tracklet waiting
+  task automatic stall_core_reset();
+    logic [31:0] data;
+    logic [1:0]  response;
+    int          took;
+    int          count;
+    int          reset_at;
+    int          fall_at;
+
+    begin_phase("stall and core reset");
+    start_run(PATTERN_PEAK);
+    wait_until(bin_cycle(STOP_STALL_BIN, 0));
+    tracklet_ready = 1'b0;
+    wait_cycles(300);
+    read_register(TRACKLET_OVERFLOW, data);
+    note($sformatf("TRACKLET_OVERFLOW reads %0d before the reset", data));
+    if (!tracklet_valid || data == 0) begin
+      fail($sformatf("cycle %0d: no tracklet held before the reset (TRACKLET_OVERFLOW %0d)", cycle, data));
+    end
+    count = seen_tracklets.size();
+
+    reset_at = cycle;
+    rst_core_n = 1'b0;
+    fall_at = -1;
+    repeat (8) begin
+      @(negedge clk_core);
+      if (fall_at < 0 && !tracklet_valid) begin
+        fall_at = cycle;
+      end
+    end
+    rst_core_n = 1'b1;
+    axi_read(STATUS, response, data, took);
+    note($sformatf("STATUS read issued with the reset release answered %b, %h in %0d cycles", response, data, took));
+    if (response !== OKAY || data !== 32'h3) begin
+      fail($sformatf("cycle %0d: first access after the core reset answered %b with %h", cycle, response, data));
+    end
+    while (fall_at < 0 && cycle < reset_at + 40) begin
+      @(negedge clk_core);
+      if (!tracklet_valid) begin
+        fall_at = cycle;
+      end
+    end
+    note($sformatf("tracklet_valid low from cycle %0d, %0d cycles after rst_core_n fell", fall_at, fall_at - reset_at));
+    if (fall_at < 0) begin
+      fail("tracklet_valid stayed high through the core reset");
+    end
+
+    read_expect(TRACKLET_OVERFLOW, 32'h0, "TRACKLET_OVERFLOW after the core reset");
+    read_expect(SEEDS_DROPPED, 32'h0, "SEEDS_DROPPED after the core reset");
+    read_expect(CONTROL, 32'h0, "CONTROL after the core reset");
+    tracklet_ready = 1'b1;
+    wait_cycles(3000);
+    if (seen_tracklets.size() != count) begin
+      fail($sformatf("tracklet %h delivered at cycle %0d after the core reset", seen_tracklets[count],
+                     seen_tracklet_cycles[count]));
+    end
+    read_expect(STATUS, 32'h3, "STATUS after the core reset");
+  endtask
+
+  // AXI reset in mid-stall
+  localparam int AXI_STALL_BIN = 20;
+  localparam int AXI_STOP_BIN = 44;
+  localparam int AXI_STALL_CYCLES = 600;
+  localparam int AXI_RESET_AFTER = 250;
+
+  task automatic stall_axi_reset();
+    logic [31:0] first_count;
+    logic [31:0] after;
+    logic [31:0] final_count;
+    logic [31:0] again;
+    int          stall_start;
+    int          reset_at;
+    int          released_at;
+    int          idle_at;
+
+    reference_peak(AXI_STOP_BIN);
+    begin_phase("stall with an AXI reset");
+    start_run(PATTERN_PEAK);
+    stall_start = bin_cycle(AXI_STALL_BIN, 0);
+    wait_until(stall_start);
+    tracklet_ready = 1'b0;
+    wait_until(stall_start + AXI_RESET_AFTER);
+    read_register(TRACKLET_OVERFLOW, first_count);
+
+    reset_at = cycle;
+    rst_axi_n = 1'b0;
+    repeat (8) begin
+      @(negedge clk_core);
+    end
+    rst_axi_n = 1'b1;
+    released_at = cycle;
+    read_register(TRACKLET_OVERFLOW, after);
+    note($sformatf("TRACKLET_OVERFLOW %0d before the AXI reset at cycle %0d, %0d after it at cycle %0d", first_count,
+                   reset_at, after, cycle));
+    if (first_count == 0 || after < first_count || after > first_count + 32'(cycle - reset_at + 8)) begin
+      fail($sformatf("TRACKLET_OVERFLOW %0d before the AXI reset and %0d after it", first_count, after));
+    end
+    read_expect(CONTROL, 32'h1, "CONTROL after the AXI reset");
+    if (!tracklet_valid) begin
+      fail($sformatf("cycle %0d: no tracklet waits after the AXI reset", cycle));
+    end
+
+    wait_until(stall_start + AXI_STALL_CYCLES);
+    tracklet_ready = 1'b1;
+    note($sformatf("tracklet_ready high, %0d cycles with a word waiting", held_cycles));
+    wait_until(bin_cycle(AXI_STOP_BIN, 6));
+    write_expect(CONTROL, 32'h0, OKAY);
+    wait_idle(IDLE_LIMIT, idle_at);
+    compare_tracklets(reference_tracklets);
+    compare_clusters(reference_clusters.size());
+    if (seen_tracklets.size() != reference_tracklets.size() || seen_clusters.size() != reference_clusters.size()) begin
+      fail($sformatf("%0d clusters and %0d tracklets, the reference has %0d and %0d", seen_clusters.size(),
+                     seen_tracklets.size(), reference_clusters.size(), reference_tracklets.size()));
+    end
+    read_expect(SEEDS_DROPPED, 32'h0, "SEEDS_DROPPED");
+    read_register(TRACKLET_OVERFLOW, final_count);
+    read_register(TRACKLET_OVERFLOW, again);
+    note($sformatf("TRACKLET_OVERFLOW %0d at the end, %0d cycles with a word waiting at the port", final_count,
+                   held_cycles));
+    if (final_count < after || final_count > 32'(held_cycles + 1) || again != final_count) begin
+      fail($sformatf("TRACKLET_OVERFLOW %0d then %0d at the end, %0d after the AXI reset, %0d cycles waited",
+                     final_count, again, after, held_cycles));
+    end
+  endtask
+
+  // Sparse tracks, a stall past the 96-bin discard of the loader's open group
+  localparam int DISCARD_GROUP_BIN = 16;
+  localparam int DISCARD_STALL_END = 124;
+  localparam int DISCARD_STOP = 130;
+  localparam int DISCARD_SWEEP = 8;
+
+  task automatic sparse_tracks();
+    int group_bins [6] = '{4, 8, 12, DISCARD_GROUP_BIN, 40, 44};
+    int pads [6][5] = '{'{1, 5, 9, 13, 17}, '{3, 11, -1, -1, -1}, '{7, 15, -1, -1, -1}, '{2, 10, 18, -1, -1},
+                        '{6, 14, -1, -1, -1}, '{9, -1, -1, -1, -1}};
+    track_bin.delete();
+    track_pad.delete();
+    for (int group = 0; group < 6; group++) begin
+      for (int i = 0; i < 5; i++) begin
+        if (pads[group][i] >= 0) begin
+          track_bin.push_back(group_bins[group] + 1);
+          track_pad.push_back(pads[group][i]);
+        end
+      end
+    end
+  endtask
+
+  task automatic reference_tracks(input int stop_bin, input int expected);
+    int idle_at;
+    begin_phase("reference");
+    start_run(PATTERN_TRACKS);
+    wait_until(bin_cycle(stop_bin + 1, 6));
+    write_expect(CONTROL, 32'h0, OKAY);
+    wait_idle(IDLE_LIMIT, idle_at);
+    read_expect(SEEDS_DROPPED, 32'h0, "SEEDS_DROPPED of the reference");
+    keep_reference();
+    if (reference_tracklets.size() != expected) begin
+      fail($sformatf("the reference has %0d tracklets, one for each of the %0d tracks", reference_tracklets.size(),
+                     expected));
+    end
+  endtask
+
+  task automatic stall_discard();
+    logic [63:0] expected [$];
+    int          discarded;
+    int          idle_at;
+
+    sparse_tracks();
+    reference_tracks(DISCARD_STOP, track_bin.size());
+    discarded = 0;
+    foreach (reference_tracklets[i]) begin
+      if (tracklet_bin(reference_tracklets[i]) == DISCARD_GROUP_BIN) begin
+        discarded++;
+      end else begin
+        expected.push_back(reference_tracklets[i]);
+      end
+    end
+    note($sformatf("group of run bin %0d holds %0d seeds", DISCARD_GROUP_BIN, discarded));
+
+    // Run bin B is frame bin B + 1, and F reaches the discard age at its bin start
+    begin_phase("stall past the discard");
+    tracklet_ready = 1'b0;
+    start_run(PATTERN_TRACKS);
+    wait_until(bin_cycle(DISCARD_GROUP_BIN + DISCARD_AGE, 12));
+    read_expect(SEEDS_DROPPED, 32'h0, "SEEDS_DROPPED one bin before the discard age");
+    wait_until(bin_cycle(DISCARD_GROUP_BIN + DISCARD_AGE + 2, 12));
+    read_expect(SEEDS_DROPPED, 32'(discarded), "SEEDS_DROPPED one bin after the discard age");
+    wait_until(bin_cycle(DISCARD_STALL_END + 1, 0));
+    if (seen_tracklets.size() != 0 || !tracklet_valid) begin
+      fail($sformatf("cycle %0d: %0d tracklets delivered and tracklet_valid %b in the stall", cycle,
+                     seen_tracklets.size(), tracklet_valid));
+    end
+    tracklet_ready = 1'b1;
+    note($sformatf("tracklet_ready high after %0d cycles", cycle - traffic_origin));
+    wait_until(bin_cycle(DISCARD_STOP + 1, 6));
+    write_expect(CONTROL, 32'h0, OKAY);
+    wait_idle(IDLE_LIMIT, idle_at);
+    compare_tracklets(expected);
+    compare_clusters(reference_clusters.size());
+    if (seen_tracklets.size() != expected.size()) begin
+      fail($sformatf("%0d tracklets delivered, %0d expected", seen_tracklets.size(), expected.size()));
+    end
+    read_expect(SEEDS_DROPPED, 32'(discarded), "SEEDS_DROPPED at the end");
+
+    // Release around the discard. The group is either discarded and counted or searched, never both or neither.
+    for (int offset = -DISCARD_SWEEP; offset <= DISCARD_SWEEP && !finished; offset++) begin
+      logic [31:0] dropped;
+      begin_phase($sformatf("release %0d cycles from the bin start of the discard", offset));
+      tracklet_ready = 1'b0;
+      start_run(PATTERN_TRACKS);
+      wait_until(bin_cycle(DISCARD_GROUP_BIN + DISCARD_AGE + 1, offset));
+      tracklet_ready = 1'b1;
+      wait_until(bin_cycle(DISCARD_STOP + 1, 6));
+      write_expect(CONTROL, 32'h0, OKAY);
+      wait_idle(IDLE_LIMIT, idle_at);
+      read_register(SEEDS_DROPPED, dropped);
+      note($sformatf("release at offset %0d: %0d seeds dropped, %0d tracklets", offset, dropped,
+                     seen_tracklets.size()));
+      if (dropped == 0) begin
+        compare_tracklets(reference_tracklets);
+      end else if (dropped == 32'(discarded)) begin
+        compare_tracklets(expected);
+      end else begin
+        fail($sformatf("release at offset %0d: SEEDS_DROPPED %0d, the group has %0d seeds", offset, dropped,
+                       discarded));
+      end
+      if (seen_tracklets.size() != (dropped == 0 ? reference_tracklets.size() : expected.size())) begin
+        fail($sformatf("release at offset %0d: %0d tracklets and %0d seeds dropped", offset, seen_tracklets.size(),
+                       dropped));
+      end
+    end
+  endtask
+
+  // One group of five tracklets, four in the queue and one held for over 65,536 cycles
+  localparam int SATURATE_STOP = 8;
+  localparam int SATURATE_FIRST_READ = 30000;
+  localparam int SATURATE_SECOND_READ = 40000;
+
+  task automatic stall_saturate();
+    logic [31:0] first;
+    logic [31:0] second;
+    logic [31:0] value;
+    int          first_at;
+    int          second_at;
+    int          hold_start;
+    int          clear_at;
+    int          idle_at;
+
+    track_bin = '{5, 5, 5, 5, 5};
+    track_pad = '{1, 5, 9, 13, 17};
+    reference_tracks(SATURATE_STOP, 5);
+
+    begin_phase("long stall");
+    tracklet_ready = 1'b0;
+    start_run(PATTERN_TRACKS);
+    wait_until(bin_cycle(SATURATE_STOP + 1, 6));
+    write_expect(CONTROL, 32'h0, OKAY);
+
+    // Count rate from two reads
+    wait_until(traffic_origin + SATURATE_FIRST_READ);
+    read_register(TRACKLET_OVERFLOW, first);
+    first_at = cycle;
+    wait_until(traffic_origin + SATURATE_SECOND_READ);
+    read_register(TRACKLET_OVERFLOW, second);
+    second_at = cycle;
+    note($sformatf("TRACKLET_OVERFLOW %0d and %0d, %0d cycles apart", first, second, second_at - first_at));
+    if (second - first != 32'(second_at - first_at)) begin
+      fail($sformatf("TRACKLET_OVERFLOW rose by %0d in %0d cycles of a held push", second - first,
+                     second_at - first_at));
+    end
+    hold_start = second_at - int'(second);
+
+    // Saturation
+    wait_until(hold_start + 65535 - 100);
+    read_register(TRACKLET_OVERFLOW, value);
+    note($sformatf("TRACKLET_OVERFLOW %h", value));
+    if (value < 32'hFF00 || value == 32'hFFFF) begin
+      fail($sformatf("cycle %0d: TRACKLET_OVERFLOW %h, expected just under 0xFFFF", cycle, value));
+    end
+    wait_until(hold_start + 65535 + 200);
+    read_expect(TRACKLET_OVERFLOW, 32'hFFFF, "TRACKLET_OVERFLOW past 65,535 held cycles");
+    wait_cycles(3000);
+    read_expect(TRACKLET_OVERFLOW, 32'hFFFF, "TRACKLET_OVERFLOW 3,000 cycles later");
+    if (!tracklet_valid || seen_tracklets.size() != 0) begin
+      fail($sformatf("cycle %0d: the stall ended early", cycle));
+    end
+
+    // Clear in the stall
+    clear_at = cycle;
+    write_expect(COUNTER_CLEAR, 32'h1, OKAY);
+    read_register(TRACKLET_OVERFLOW, first);
+    first_at = cycle;
+    wait_cycles(500);
+    read_register(TRACKLET_OVERFLOW, second);
+    second_at = cycle;
+    note($sformatf("after COUNTER_CLEAR at cycle %0d: %0d, then %0d", clear_at, first, second));
+    if (first > 32'(first_at - clear_at) || second <= first || second - first != 32'(second_at - first_at)) begin
+      fail($sformatf("TRACKLET_OVERFLOW %0d and %0d after the clear at cycle %0d, read at cycles %0d and %0d", first,
+                     second, clear_at, first_at, second_at));
+    end
+
+    tracklet_ready = 1'b1;
+    wait_idle(IDLE_LIMIT, idle_at);
+    compare_tracklets(reference_tracklets);
+    if (seen_tracklets.size() != reference_tracklets.size()) begin
+      fail($sformatf("%0d tracklets delivered, %0d expected", seen_tracklets.size(), reference_tracklets.size()));
+    end
+    read_register(TRACKLET_OVERFLOW, first);
+    wait_cycles(200);
+    read_expect(TRACKLET_OVERFLOW, first, "TRACKLET_OVERFLOW after the stall");
+  endtask
+
+  // Scenario
+  initial begin
+    for (int lane = 0; lane < 4; lane++) begin
+      fe_sample[lane] = '0;
+      fe_valid[lane] = 1'b0;
+      fe_bin_start[lane] = 1'b0;
+    end
+    if (!$value$plusargs("test=%s", test_name)) begin
+      fail("no +test=NAME given");
+    end
+
+    // Power-on reset: the AXI side leaves reset first, so the core reset handshake can complete
+    while (cycle < -32) begin
+      @(negedge clk_core);
+    end
+    rst_axi_n = 1'b1;
+    while (cycle < 0) begin
+      @(negedge clk_core);
+    end
+    rst_core_n = 1'b1;
+    wait_cycles(16);
+    step = "map load";
+    load_map();
+
+    case (test_name)
+      "stall_stop": stall_stop();
+      "stall_core_reset": stall_core_reset();
+      "stall_axi_reset": stall_axi_reset();
+      "stall_discard": stall_discard();
+      "stall_saturate": stall_saturate();
+      default: fail($sformatf("unknown test %s", test_name));
+    endcase
+    pass();
+  end
+
+endmodule
