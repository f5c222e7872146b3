// Top-level testbench of the cluster finder, run once per generated case (+test=NAME)
`timescale 1ns/1ps

// The P = 28 build sets the pad count by a define, because -G reaches only the bench's own top module.
`ifdef TB_PADS_PER_LANE
`define TB_DUT_PARAMETERS #(.PADS_PER_LANE(`TB_PADS_PER_LANE))
`else
`define TB_DUT_PARAMETERS
`endif

module tcf_tb;

  // Case storage
  localparam int STIMULUS_DEPTH = 65536;
  localparam int OPERATION_DEPTH = 4096;
  localparam int CLUSTER_DEPTH = 65536;
  localparam int TRACKLET_DEPTH = 16384;
  localparam int META_DEPTH = 16;

  // Run limits, in clk_core cycles unless named otherwise
  localparam int RESET_CYCLES = 48;
  localparam int AXI_RESET_RELEASE = 32;
  localparam int AXI_RESPONSE_LIMIT = 64;
  localparam int RESET_SETTLE = 8;
  localparam int AXI_RESET_SETTLE = 3;
  localparam int QUIET_CYCLES = 256;
  localparam int MBIST_LIMIT = 2700;
  localparam int MARCH_CYCLES = 2560;
  localparam int MARCH_OVERHEAD = 40;
  localparam int RESET_REACH = 16;

  // A builder far behind its seeds takes tens of thousands of cycles to flush, and its run must still end with its
  // figures.
  localparam int WATCHDOG_MARGIN = 100000;

  // Operation kinds
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_CORE_RESET = 8'h03;
  localparam logic [7:0] OP_AXI_RESET = 8'h04;
  localparam logic [7:0] OP_MBIST_START = 8'h05;
  localparam logic [7:0] OP_WAIT_IDLE = 8'h06;
  localparam logic [7:0] OP_WAIT_MBIST = 8'h07;
  localparam logic [7:0] OP_END = 8'h08;
  localparam logic [7:0] OP_AFTER_RESET = 8'h09;
  localparam logic [7:0] OP_TEST_MODE = 8'h0A;

  // Operation flags
  localparam int FLAG_CHECK_RESPONSE = 0;
  localparam int FLAG_TOGETHER = 3;
  localparam int FLAG_COLLIDE = 4;
  localparam int FLAG_CONCURRENT = 5;
  localparam int FLAG_OVERFLOW_TALLY = 6;
  localparam int FLAG_DATA_FIRST = 7;

  // Check flags of the case
  localparam int CLUSTERS_EXACT = 0;
  localparam int TRACKLETS_EXACT = 1;
  localparam int CLUSTERS_SUBSEQUENCE = 2;
  localparam int TRACKLETS_CHAINED = 3;
  localparam int MEASURE_THROUGHPUT = 4;
  localparam int TRACKLETS_SUBSEQUENCE = 5;
  localparam int TRACKLETS_COMPLETE = 6;
  localparam int DROPS_SHOWN = 7;
  localparam int LOSSES_EXACT = 8;

  // Registers the bench follows
  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] LINK = 16'h0014;
  localparam logic [15:0] SEEDS_DROPPED = 16'h0040;
  localparam logic [15:0] TRACKLET_OVERFLOW = 16'h0044;
  localparam logic [31:0] LINK_RESET = 32'h0008_2020;
  localparam int MAP_NODES = 2048;

  localparam logic [1:0] OKAY = 2'b00;

  // Clocks and resets
  real  period_ns = 7.142;
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;

  // Test ports
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic       mbist_start = 1'b0;
  logic       mbist_done;
  logic       mbist_fail;

  // Sample streams
  logic [9:0] fe0_sample = '0;
  logic       fe0_valid = 1'b0;
  logic       fe0_bin_start = 1'b0;
  logic [9:0] fe1_sample = '0;
  logic       fe1_valid = 1'b0;
  logic       fe1_bin_start = 1'b0;
  logic [9:0] fe2_sample = '0;
  logic       fe2_valid = 1'b0;
  logic       fe2_bin_start = 1'b0;
  logic [9:0] fe3_sample = '0;
  logic       fe3_valid = 1'b0;
  logic       fe3_bin_start = 1'b0;

  // Output streams
  logic [63:0] cluster_data;
  logic        cluster_valid;
  logic        cluster_ready = 1'b1;
  logic [63:0] tracklet_data;
  logic        tracklet_valid;
  logic        tracklet_ready = 1'b1;

  // AXI4-Lite
  logic [15:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [15:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;

  tcf_top `TB_DUT_PARAMETERS dut (
    .clk_core       (clk_core),
    .clk_axi        (clk_axi),
    .rst_core_n     (rst_core_n),
    .rst_axi_n      (rst_axi_n),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .fe0_sample     (fe0_sample),
    .fe0_valid      (fe0_valid),
    .fe0_bin_start  (fe0_bin_start),
    .fe1_sample     (fe1_sample),
    .fe1_valid      (fe1_valid),
    .fe1_bin_start  (fe1_bin_start),
    .fe2_sample     (fe2_sample),
    .fe2_valid      (fe2_valid),
    .fe2_bin_start  (fe2_bin_start),
    .fe3_sample     (fe3_sample),
    .fe3_valid      (fe3_valid),
    .fe3_bin_start  (fe3_bin_start),
    .cluster_data   (cluster_data),
    .cluster_valid  (cluster_valid),
    .cluster_ready  (cluster_ready),
    .tracklet_data  (tracklet_data),
    .tracklet_valid (tracklet_valid),
    .tracklet_ready (tracklet_ready),
    .axi_awaddr     (axi_awaddr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready)
  );

  // Case contents
  string        test_name = "";
  logic [63:0]  stimulus [STIMULUS_DEPTH];
  logic [127:0] operations [OPERATION_DEPTH];
  logic [63:0]  cluster_list [CLUSTER_DEPTH];
  logic [63:0]  tracklet_list [TRACKLET_DEPTH];
  logic [31:0]  meta [META_DEPTH];
  int           stimulus_lines = 0;
  int           operation_count = 0;
  int           cluster_count = 0;
  int           tracklet_count = 0;
  logic [31:0]  check_flags = '0;
  int           window_first = 0;
  int           window_last = 0;
  int           steady_first = 0;
  int           steady_last = 0;
  int           watchdog_limit = 1000000;
  bit           loaded = 1'b0;

  // Expected clusters split by lane, with their index in the case
  logic [63:0] lane_words [4][$];
  int          lane_index [4][$];
  int          lane_next [4] = '{default: 0};
  int          delivered [4] = '{default: 0};

  // What the streams delivered
  logic [63:0] seen_clusters [4][$];
  int          handshake_cycles [$];
  int          tracklet_next = 0;
  int          tracklets_matched = 0;
  int          tracklets_wrong = 0;
  logic [63:0] seen_tracklets [$];
  logic [31:0] seen_tracklet_link [$];

  // Register shadows
  logic [31:0] link_value = LINK_RESET;
  logic [15:0] overflow_read [4] = '{default: '0};
  bit          overflow_known [4] = '{default: 1'b0};
  logic [15:0] tracklet_loss_read [2] = '{default: '0};
  bit          tracklet_loss_known = 1'b0;

  // Map contents as committed by the writes answered OKAY, with the staged low word
  logic [31:0] map_low [MAP_NODES];
  logic [15:0] map_high [MAP_NODES];
  bit          map_known [MAP_NODES];
  bit          staged_valid = 1'b0;
  bit          staged_known = 1'b1;
  logic [10:0] staged_node = '0;
  logic [31:0] staged_word = '0;
  int          map_reads_checked = 0;
  int          reset_seen = -1000000;

  // Run state
  int    cycle = -RESET_CYCLES;
  bit    finished = 1'b0;
  string waiting_for = "reset";
  bit    bist_started = 1'b1;
  bit    idle_seen = 1'b0;

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.142;
    end
    forever begin
      #(period_ns / 2.0);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // The cycle count reads the number of the rising edge being handled, and from the falling edge on the number of
  // the next one. Even cycles are clk_axi rising edges.
  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // Edges of the steady window, for the power window
  real steady_first_ns = 0.0;
  real steady_last_ns = 0.0;

  always @(posedge clk_core) begin
    if (loaded && steady_last > 0) begin
      if (cycle == steady_first) begin
        steady_first_ns = $realtime;
      end
      if (cycle == steady_last) begin
        steady_last_ns = $realtime;
      end
    end
  end

  function automatic void fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endfunction

  function automatic bit readable(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) begin
      return 1'b0;
    end
    $fclose(file);
    return 1'b1;
  endfunction

  // Case loading
  initial begin
    string folder;
    int latest;
    for (int i = 0; i < META_DEPTH; i++) begin
      meta[i] = '0;
    end
    for (int i = 0; i < OPERATION_DEPTH; i++) begin
      operations[i] = '1;
    end

    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
    end
    folder = {"tests/cases/", test_name, "/"};
    if (!readable({folder, "meta.hex"}) || !readable({folder, "ops.hex"})) begin
      fail($sformatf("no case in %s", folder));
    end

    $readmemh({folder, "meta.hex"}, meta);
    cluster_count = meta[0];
    tracklet_count = meta[1];
    check_flags = meta[2];
    stimulus_lines = meta[3];
    window_first = meta[4];
    window_last = meta[5];
    steady_first = meta[6];
    steady_last = meta[7];
    if (stimulus_lines > STIMULUS_DEPTH || cluster_count > CLUSTER_DEPTH || tracklet_count > TRACKLET_DEPTH) begin
      fail($sformatf("case %s is larger than the bench holds", test_name));
    end

    if (stimulus_lines > 0) begin
      $readmemh({folder, "stim.hex"}, stimulus, 0, stimulus_lines - 1);
    end
    if (cluster_count > 0) begin
      $readmemh({folder, "clusters.hex"}, cluster_list, 0, cluster_count - 1);
    end
    if (tracklet_count > 0) begin
      $readmemh({folder, "tracklets.hex"}, tracklet_list, 0, tracklet_count - 1);
    end
    $readmemh({folder, "ops.hex"}, operations);

    // An all-ones word marks the end of the operations
    latest = stimulus_lines;
    while (operation_count < OPERATION_DEPTH && operations[operation_count][95:88] != 8'hFF) begin
      if (int'(operations[operation_count][127:96]) > latest) begin
        latest = operations[operation_count][127:96];
      end
      operation_count++;
    end
    watchdog_limit = latest + WATCHDOG_MARGIN;

    for (int i = 0; i < cluster_count; i++) begin
      lane_words[cluster_list[i][61:60]].push_back(cluster_list[i]);
      lane_index[cluster_list[i][61:60]].push_back(i);
    end
    loaded = 1'b1;
  end

  // Sample streams and output readies from stim.hex
  always @(negedge clk_core) begin
    logic [63:0] word;
    word = 64'h0003_0000_0000_0000;
    if (loaded && cycle >= 0 && cycle < stimulus_lines) begin
      word = stimulus[cycle];
    end
    {fe0_bin_start, fe0_valid, fe0_sample} <= word[11:0];
    {fe1_bin_start, fe1_valid, fe1_sample} <= word[23:12];
    {fe2_bin_start, fe2_valid, fe2_sample} <= word[35:24];
    {fe3_bin_start, fe3_valid, fe3_sample} <= word[47:36];
    cluster_ready <= word[48];
    tracklet_ready <= word[49];
  end

  // Cluster and tracklet words
  function automatic void take_cluster(input logic [63:0] word);
    int lane;
    int index;
    lane = int'(word[61:60]);
    seen_clusters[lane].push_back(word);
    handshake_cycles.push_back(cycle);
    delivered[lane]++;

    if (check_flags[CLUSTERS_EXACT]) begin
      index = lane_next[lane];
      if (index >= lane_words[lane].size()) begin
        fail($sformatf("cluster at cycle %0d: lane %0d had %0d expected words, seen one more: %h",
                       cycle, lane, lane_words[lane].size(), word));
        return;
      end
      if (word !== lane_words[lane][index]) begin
        fail($sformatf("cluster at cycle %0d: lane %0d word %0d (case index %0d) expected %h, seen %h",
                       cycle, lane, index, lane_index[lane][index], lane_words[lane][index], word));
        return;
      end
      lane_next[lane] = index + 1;
    end else if (check_flags[CLUSTERS_SUBSEQUENCE]) begin
      index = lane_next[lane];
      while (index < lane_words[lane].size() && lane_words[lane][index] !== word) begin
        index++;
      end
      if (index >= lane_words[lane].size()) begin
        fail($sformatf("cluster at cycle %0d: lane %0d word %h is not among its %0d remaining expected words",
                       cycle, lane, word, lane_words[lane].size() - lane_next[lane]));
        return;
      end
      lane_next[lane] = index + 1;
    end
  endfunction

  function automatic void take_tracklet(input logic [63:0] word);
    int index;
    seen_tracklets.push_back(word);
    seen_tracklet_link.push_back(link_value);
    if (check_flags[TRACKLETS_EXACT]) begin
      if (tracklet_next >= tracklet_count) begin
        fail($sformatf("tracklet at cycle %0d: %0d expected, seen one more: %h", cycle, tracklet_count, word));
        return;
      end
      if (word !== tracklet_list[tracklet_next]) begin
        fail($sformatf("tracklet at cycle %0d: word %0d expected %h, seen %h",
                       cycle, tracklet_next, tracklet_list[tracklet_next], word));
        return;
      end
      tracklet_next++;
    end else if (check_flags[TRACKLETS_SUBSEQUENCE]) begin
      index = tracklet_next;
      while (index < tracklet_count && tracklet_list[index] !== word) begin
        index++;
      end
      if (index >= tracklet_count) begin
        fail($sformatf("tracklet at cycle %0d: %h is not among the %0d remaining expected words",
                       cycle, word, tracklet_count - tracklet_next));
        return;
      end
      tracklet_next = index + 1;
    end else if (check_flags[TRACKLETS_COMPLETE]) begin
      // A word outside the expected list is counted, not fatal, so that the run still gives its figures
      index = tracklet_next;
      while (index < tracklet_count && tracklet_list[index] !== word) begin
        index++;
      end
      if (index >= tracklet_count) begin
        tracklets_wrong++;
        if (tracklets_wrong == 1) begin
          $display("tracklet at cycle %0d: %h is not among the %0d remaining expected words",
                   cycle, word, tracklet_count - tracklet_next);
        end
      end else begin
        tracklet_next = index + 1;
        tracklets_matched++;
      end
    end
  endfunction

  // Port monitor
  int          core_reset_low = 0;
  int          core_reset_since = 1000000;
  int          axi_reset_low = 0;
  int          axi_reset_since = 1000000;
  int          quiet = 0;
  bit          cluster_waiting = 1'b0;
  logic [63:0] cluster_held = '0;
  bit          tracklet_waiting = 1'b0;
  logic [63:0] tracklet_held = '0;
  bit          write_response_waiting = 1'b0;
  logic [1:0]  write_response_held = '0;
  bit          read_response_waiting = 1'b0;
  logic [33:0] read_response_held = '0;
  int          address_count = 0;
  int          data_count = 0;
  int          write_response_count = 0;
  int          read_address_count = 0;
  int          read_response_count = 0;
  bit          bist_done_before = 1'b0;
  int          bist_started_at = -1;
  int          start_since = 1000000;
  int          test_reset_edges = 0;

  always @(posedge clk_core) begin
    bit in_core_reset;
    bit axi_edge;
    bit axi_settling;

    if (loaded && !finished && cycle >= 0) begin
      axi_edge = (cycle[0] == 1'b0);

      // Reset pins
      if (!rst_core_n || !rst_axi_n) begin
        reset_seen = cycle;
      end
      if (!rst_core_n) begin
        core_reset_low++;
        core_reset_since = 0;
      end else begin
        core_reset_low = 0;
        core_reset_since++;
      end
      in_core_reset = (core_reset_low > 0) || (core_reset_since <= RESET_SETTLE);
      if (axi_edge) begin
        if (!rst_axi_n) begin
          axi_reset_low++;
          axi_reset_since = 0;
        end else begin
          axi_reset_low = 0;
          axi_reset_since++;
        end
      end
      axi_settling = (axi_reset_low > 0) || (axi_reset_since <= 2);

      if (cycle > watchdog_limit) begin
        fail($sformatf("watchdog at cycle %0d, waiting for %s", cycle, waiting_for));
      end

      // Outputs known after reset
      if ($isunknown({cluster_valid, tracklet_valid, mbist_done, mbist_fail})) begin
        fail($sformatf("cycle %0d: unknown valid or BIST output", cycle));
      end
      if ((cluster_valid && $isunknown(cluster_data)) || (tracklet_valid && $isunknown(tracklet_data))) begin
        fail($sformatf("cycle %0d: unknown data on a valid output stream", cycle));
      end
      if (cycle == 0 && (cluster_valid || tracklet_valid || mbist_done || mbist_fail)) begin
        fail("valid or BIST outputs not cleared by the reset");
      end

      // Core reset seen at the ports. In test mode the pin reaches every region without a synchronizer.
      if (core_reset_low >= RESET_SETTLE && (cluster_valid || tracklet_valid || mbist_done || mbist_fail)) begin
        fail($sformatf("cycle %0d: an output stream or BIST output is active during the core reset", cycle));
      end
      if (test_mode && !rst_core_n && (cluster_valid || tracklet_valid || mbist_done || mbist_fail)) begin
        fail($sformatf("cycle %0d: an output stream or BIST output is active in a core reset in test mode", cycle));
      end

      // Nothing leaves the block between a STATUS read that shows it idle and the next CONTROL write
      if (idle_seen && (cluster_valid || tracklet_valid)) begin
        fail($sformatf("cycle %0d: output after STATUS showed the block idle", cycle));
      end

      // Output streams hold valid and data until ready
      if (cluster_waiting && !in_core_reset) begin
        if (!cluster_valid) begin
          fail($sformatf("cycle %0d: cluster_valid fell before cluster_ready", cycle));
        end else if (cluster_data !== cluster_held) begin
          fail($sformatf("cycle %0d: cluster_data changed from %h to %h while waiting", cycle, cluster_held, cluster_data));
        end
      end
      if (tracklet_waiting && !in_core_reset) begin
        if (!tracklet_valid) begin
          fail($sformatf("cycle %0d: tracklet_valid fell before tracklet_ready", cycle));
        end else if (tracklet_data !== tracklet_held) begin
          fail($sformatf("cycle %0d: tracklet_data changed from %h to %h while waiting", cycle, tracklet_held, tracklet_data));
        end
      end
      if (!finished && cluster_valid && cluster_ready) begin
        take_cluster(cluster_data);
      end
      if (!finished && tracklet_valid && tracklet_ready) begin
        take_tracklet(tracklet_data);
      end
      cluster_waiting = cluster_valid && !cluster_ready;
      cluster_held = cluster_data;
      tracklet_waiting = tracklet_valid && !tracklet_ready;
      tracklet_held = tracklet_data;
      quiet = (cluster_valid || tracklet_valid) ? 0 : quiet + 1;

      // BIST done falls only on a start and rises once the march has run
      if (mbist_start && start_since > 0) begin
        bist_started_at = cycle;
      end
      start_since = mbist_start ? 0 : start_since + 1;
      if (core_reset_low > 0) begin
        bist_started_at = -1;
      end
      if (mbist_fail && !mbist_done) begin
        fail($sformatf("cycle %0d: mbist_fail without mbist_done", cycle));
      end
      if (bist_done_before && !mbist_done && !in_core_reset && start_since > RESET_SETTLE) begin
        fail($sformatf("cycle %0d: mbist_done fell without mbist_start", cycle));
      end
      if (!bist_done_before && mbist_done && bist_started_at >= 0
          && (cycle - bist_started_at < MARCH_CYCLES || cycle - bist_started_at > MARCH_CYCLES + MARCH_OVERHEAD)) begin
        fail($sformatf("cycle %0d: BIST took %0d cycles from mbist_start, expected %0d to %0d",
                       cycle, cycle - bist_started_at, MARCH_CYCLES, MARCH_CYCLES + MARCH_OVERHEAD));
      end
      bist_done_before = mbist_done;
      if (mbist_done === 1'b0) begin
        bist_started = 1'b1;
      end

      if (axi_edge && !finished) begin
        if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) begin
          fail($sformatf("cycle %0d: unknown AXI ready or valid", cycle));
        end
        if ((axi_bvalid && $isunknown(axi_bresp)) || (axi_rvalid && $isunknown({axi_rresp, axi_rdata}))) begin
          fail($sformatf("cycle %0d: unknown AXI response", cycle));
        end

        // No transfer is taken while the logic behind the port is in reset. In test mode the readies close at the
        // first clk_axi edge that sees the pin low, so the second one must find them low.
        if (core_reset_low >= RESET_SETTLE && (axi_awready || axi_wready || axi_arready)) begin
          fail($sformatf("cycle %0d: AXI ready during the core reset", cycle));
        end
        test_reset_edges = (test_mode && !rst_core_n) ? test_reset_edges + 1 : 0;
        if (test_reset_edges >= 2 && (axi_awready || axi_wready || axi_arready)) begin
          fail($sformatf("cycle %0d: AXI ready during a core reset in test mode", cycle));
        end
        if (axi_reset_low >= AXI_RESET_SETTLE && (axi_awready || axi_wready || axi_arready || axi_bvalid || axi_rvalid)) begin
          fail($sformatf("cycle %0d: AXI ready or valid during the AXI reset", cycle));
        end

        // Responses hold until ready and never come without a request
        if (!axi_settling) begin
          if (write_response_waiting && (!axi_bvalid || axi_bresp !== write_response_held)) begin
            fail($sformatf("cycle %0d: write response dropped or changed before axi_bready", cycle));
          end
          if (read_response_waiting && (!axi_rvalid || {axi_rresp, axi_rdata} !== read_response_held)) begin
            fail($sformatf("cycle %0d: read response dropped or changed before axi_rready", cycle));
          end
          if (axi_bvalid && write_response_count >= ((address_count < data_count) ? address_count : data_count)) begin
            fail($sformatf("cycle %0d: write response without a write", cycle));
          end
          if (axi_rvalid && read_response_count >= read_address_count) begin
            fail($sformatf("cycle %0d: read response without a read", cycle));
          end
        end
        write_response_waiting = axi_bvalid && !axi_bready;
        write_response_held = axi_bresp;
        read_response_waiting = axi_rvalid && !axi_rready;
        read_response_held = {axi_rresp, axi_rdata};

        if (!rst_axi_n) begin
          address_count = 0;
          data_count = 0;
          write_response_count = 0;
          read_address_count = 0;
          read_response_count = 0;
        end else begin
          address_count += int'(axi_awvalid && axi_awready);
          data_count += int'(axi_wvalid && axi_wready);
          write_response_count += int'(axi_bvalid && axi_bready);
          read_address_count += int'(axi_arvalid && axi_arready);
          read_response_count += int'(axi_rvalid && axi_rready);
        end
      end
    end
  end

  // AXI4-Lite master. Every task starts and ends on a clk_core falling edge and samples on clk_axi rising edges.
  // The second part of a write follows the first by one to three AXI cycles, and the response ready rises zero to two
  // AXI cycles after the response is seen, both in turn, so the slave must wait for the parts and hold its response.
  // The longest lag comes with an undelayed ready. During a reset the ready is not held back, so that a transfer cut
  // short by the reset ends with it.
  int transfer_number = 0;
  int longest_transfer = 0;

  function automatic void note_transfer(input int started);
    if (cycle - started > longest_transfer) begin
      longest_transfer = cycle - started;
    end
  endfunction

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           input bit together, input bit data_first, output logic [1:0] response,
                           output bit answered);
    bit address_done;
    bit data_done;
    bit address_fire;
    bit data_fire;
    bit response_fire;
    bit response_seen;
    bit aborted;
    int waited;
    int ready_delay;
    int lag;
    int elapsed;
    int started;

    started = cycle;
    transfer_number++;
    answered = 1'b0;
    response = 2'b11;
    address_done = 1'b0;
    data_done = 1'b0;
    if (address == CONTROL) begin
      idle_seen = 1'b0;
    end
    axi_awaddr = address;
    axi_awvalid = !data_first;
    axi_wdata = data;
    axi_wstrb = strobe;
    axi_wvalid = together || data_first;

    // Unless both go together, the second part follows the first, whether or not that was taken
    lag = (transfer_number % 3 == 0) ? 3 : 1 + transfer_number % 2;
    elapsed = 0;
    while (!(address_done && data_done)) begin
      @(posedge clk_axi);
      address_fire = axi_awvalid && axi_awready;
      data_fire = axi_wvalid && axi_wready;
      aborted = !rst_axi_n;
      @(negedge clk_core);
      elapsed++;
      if (aborted) begin
        axi_awvalid = 1'b0;
        axi_wvalid = 1'b0;
        return;
      end
      if (address_fire) begin
        axi_awvalid = 1'b0;
        address_done = 1'b1;
      end else if (!address_done && elapsed >= lag) begin
        axi_awvalid = 1'b1;
      end
      if (data_fire) begin
        axi_wvalid = 1'b0;
        data_done = 1'b1;
      end else if (!data_done && elapsed >= lag) begin
        axi_wvalid = 1'b1;
      end
    end

    waited = 0;
    ready_delay = (rst_core_n && rst_axi_n) ? transfer_number % 3 : 0;
    axi_bready = ready_delay == 0;
    forever begin
      @(posedge clk_axi);
      response_fire = axi_bvalid && axi_bready;
      response_seen = axi_bvalid;
      response = axi_bresp;
      aborted = !rst_axi_n;
      @(negedge clk_core);
      if (aborted || response_fire) begin
        axi_bready = 1'b0;
        answered = response_fire;
        note_transfer(started);
        return;
      end
      if (response_seen && !axi_bready) begin
        ready_delay--;
        axi_bready = ready_delay <= 0 || !rst_core_n;
      end
      waited++;
      if (waited > AXI_RESPONSE_LIMIT) begin
        fail($sformatf("no write response to 0x%04h within %0d AXI cycles", address, AXI_RESPONSE_LIMIT));
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [1:0] response, output logic [31:0] data,
                          output bit answered);
    bit address_fire;
    bit response_fire;
    bit response_seen;
    bit aborted;
    int waited;
    int ready_delay;
    int started;

    started = cycle;
    transfer_number++;
    answered = 1'b0;
    response = 2'b11;
    data = '0;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do begin
      @(posedge clk_axi);
      address_fire = axi_arvalid && axi_arready;
      aborted = !rst_axi_n;
      @(negedge clk_core);
      if (aborted) begin
        axi_arvalid = 1'b0;
        return;
      end
    end while (!address_fire);
    axi_arvalid = 1'b0;

    waited = 0;
    ready_delay = (rst_core_n && rst_axi_n) ? transfer_number % 3 : 0;
    axi_rready = ready_delay == 0;
    forever begin
      @(posedge clk_axi);
      response_fire = axi_rvalid && axi_rready;
      response_seen = axi_rvalid;
      response = axi_rresp;
      data = axi_rdata;
      aborted = !rst_axi_n;
      @(negedge clk_core);
      if (aborted || response_fire) begin
        axi_rready = 1'b0;
        answered = response_fire;
        note_transfer(started);
        if (response_fire && address == STATUS && response === OKAY && data[0]) begin
          idle_seen = 1'b1;
        end
        return;
      end
      if (response_seen && !axi_rready) begin
        ready_delay--;
        axi_rready = ready_delay <= 0 || !rst_core_n;
      end
      waited++;
      if (waited > AXI_RESPONSE_LIMIT) begin
        fail($sformatf("no read response from 0x%04h within %0d AXI cycles", address, AXI_RESPONSE_LIMIT));
        return;
      end
    end
  endtask

  // Map writes as the block must have taken them. A write cut short or answered near a reset may have been
  // committed or not, and a reset may have cleared the staged word, so the bench forgets what it cannot know.
  function automatic bit in_map(input logic [15:0] address);
    return address[15:14] == 2'b01;
  endfunction

  function automatic void note_map_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                         input logic [1:0] response, input bit answered, input bit disturbed);
    int node;
    node = int'(address[13:3]);
    if (!answered || response !== OKAY) begin
      if (!answered || disturbed) begin
        map_known[node] = 1'b0;
        staged_known = 1'b0;
      end
      return;
    end
    if (strobe != 4'hF) begin
      fail($sformatf("map write to 0x%04h with WSTRB %b answered OKAY", address, strobe));
      return;
    end

    if (!address[2]) begin
      staged_valid = 1'b1;
      staged_known = 1'b1;
      staged_node = address[13:3];
      staged_word = data;
    end else begin
      if (staged_known && !(staged_valid && staged_node == address[13:3])) begin
        fail($sformatf("map write to 0x%04h answered OKAY without the low word of node %0d staged", address, node));
        return;
      end
      map_known[node] = staged_known;
      map_low[node] = staged_word;
      map_high[node] = data[15:0];
      staged_valid = 1'b0;
    end
    if (disturbed) begin
      staged_known = 1'b0;
    end
  endfunction

  function automatic void forget_map();
    for (int node = 0; node < MAP_NODES; node++) begin
      map_known[node] = 1'b0;
    end
    staged_known = 1'b0;
  endfunction

  // Response and data checks of one operation
  task automatic check_write(input int index, input logic [127:0] operation, input logic [1:0] response, input bit answered,
                             input bit disturbed);
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    address = operation[79:64];
    data = operation[63:32];
    strobe = operation[3:0];
    if (in_map(address)) begin
      note_map_write(address, data, strobe, response, answered, disturbed);
    end
    if (!answered) begin
      return;
    end

    // A map access is taken only while the block is idle
    if (in_map(address) && response === OKAY) begin
      idle_seen = 1'b1;
    end
    if (operation[80 + FLAG_CHECK_RESPONSE] && response !== operation[82:81]) begin
      fail($sformatf("operation %0d, write 0x%08h to 0x%04h: response %0d, expected %0d",
                     index, data, address, response, operation[82:81]));
    end
    if (response === OKAY && address == LINK) begin
      for (int i = 0; i < 4; i++) begin
        if (strobe[i]) begin
          link_value[8*i +: 8] = data[8*i +: 8];
        end
      end
    end
  endtask

  task automatic check_read(input int index, input logic [127:0] operation, input logic [1:0] response,
                            input logic [31:0] data, input bit answered);
    logic [15:0] address;
    logic [31:0] expected;
    logic [31:0] mask;
    logic [31:0] written;
    int          node;
    address = operation[79:64];
    expected = operation[63:32];
    mask = operation[31:0];
    if (!answered) begin
      return;
    end
    if (operation[80 + FLAG_CHECK_RESPONSE] && response !== operation[82:81]) begin
      fail($sformatf("operation %0d, read of 0x%04h: response %0d, expected %0d", index, address, response, operation[82:81]));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("operation %0d, read of 0x%04h: data 0x%08h, expected 0x%08h under mask 0x%08h",
                     index, address, data, expected, mask));
    end

    // Every map read returns what the writes answered OKAY left there, whatever the case expects
    if (in_map(address) && response === OKAY) begin
      idle_seen = 1'b1;
      node = int'(address[13:3]);
      if (map_known[node]) begin
        written = address[2] ? {16'h0000, map_high[node]} : map_low[node];
        map_reads_checked++;
        if (data !== written) begin
          fail($sformatf("operation %0d, read of 0x%04h: data 0x%08h, but the writes answered OKAY left 0x%08h",
                         index, address, data, written));
        end
      end
    end
    if (operation[80 + FLAG_OVERFLOW_TALLY] && response === OKAY) begin
      if (address == SEEDS_DROPPED || address == TRACKLET_OVERFLOW) begin
        tracklet_loss_read[address[2]] = data[15:0];
        tracklet_loss_known = 1'b1;
      end else begin
        overflow_read[address[3:2]] = data[15:0];
        overflow_known[address[3:2]] = 1'b1;
      end
    end
  endtask

  // Tracklet as a chain of delivered clusters, one per row, each inside the windows of the row before
  function automatic bit inside_window(input int difference, input int limit);
    return (difference <= limit) && (difference >= -limit);
  endfunction

  function automatic int time_step(input logic [13:0] later, input logic [13:0] earlier);
    logic [13:0] difference;
    difference = later - earlier;
    return int'($signed(difference));
  endfunction

  function automatic bit chained(input logic [63:0] tracklet, input logic [31:0] link);
    int time_window;
    logic [13:0] time0;
    logic [13:0] time1;
    logic [13:0] time2;
    logic [13:0] time3;
    logic [13:0] span;
    time_window = int'(link[14:8]);

    for (int first = 0; first < seen_clusters[0].size(); first++) begin
      time0 = seen_clusters[0][first][17:4];
      if (seen_clusters[0][first][37:28] != tracklet[63:54] || time0 != tracklet[53:40]) begin
        continue;
      end
      for (int second = 0; second < seen_clusters[1].size(); second++) begin
        time1 = seen_clusters[1][second][17:4];
        if (seen_clusters[1][second][37:28] != tracklet[39:30] || !inside_window(time_step(time1, time0), time_window)) begin
          continue;
        end
        for (int third = 0; third < seen_clusters[2].size(); third++) begin
          time2 = seen_clusters[2][third][17:4];
          if (seen_clusters[2][third][37:28] != tracklet[29:20] || !inside_window(time_step(time2, time1), time_window)) begin
            continue;
          end
          for (int fourth = 0; fourth < seen_clusters[3].size(); fourth++) begin
            time3 = seen_clusters[3][fourth][17:4];
            span = time3 - time0;
            if (seen_clusters[3][fourth][37:28] == tracklet[19:10] && inside_window(time_step(time3, time2), time_window)
                && span[9:0] == tracklet[9:0]) begin
              return 1'b1;
            end
          end
        end
      end
    end
    return 1'b0;
  endfunction

  function automatic bit pads_inside(input logic [63:0] tracklet, input logic [31:0] link);
    int pad_window;
    pad_window = int'(link[6:0]);
    return inside_window(int'(tracklet[39:30]) - int'(tracklet[63:54]), pad_window)
        && inside_window(int'(tracklet[29:20]) - int'(tracklet[39:30]), pad_window)
        && inside_window(int'(tracklet[19:10]) - int'(tracklet[29:20]), pad_window);
  endfunction

  // Streams drained and, where the case lists them exactly, every word seen
  function automatic bit streams_done();
    if (cycle < stimulus_lines || cluster_valid || tracklet_valid || quiet < QUIET_CYCLES) begin
      return 1'b0;
    end
    if (check_flags[CLUSTERS_EXACT]) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_next[lane] < lane_words[lane].size()) begin
          return 1'b0;
        end
      end
    end
    if (check_flags[TRACKLETS_EXACT] && tracklet_next < tracklet_count) begin
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic finish_run();
    int first_cycle;
    int last_cycle;
    int count;

    for (int lane = 0; lane < 4; lane++) begin
      if (check_flags[CLUSTERS_EXACT] && lane_next[lane] < lane_words[lane].size()) begin
        fail($sformatf("lane %0d delivered %0d of %0d clusters, next expected %h",
                       lane, lane_next[lane], lane_words[lane].size(), lane_words[lane][lane_next[lane]]));
        return;
      end
    end
    if (check_flags[TRACKLETS_EXACT] && tracklet_next < tracklet_count) begin
      fail($sformatf("%0d of %0d tracklets delivered, next expected %h", tracklet_next, tracklet_count, tracklet_list[tracklet_next]));
      return;
    end

    // Steady window between two cluster handshakes, counted in arrival order
    if (check_flags[MEASURE_THROUGHPUT]) begin
      if (window_last >= handshake_cycles.size() || window_first > window_last) begin
        fail($sformatf("throughput window %0d to %0d, but %0d clusters delivered",
                       window_first, window_last, handshake_cycles.size()));
        return;
      end
      first_cycle = handshake_cycles[window_first];
      last_cycle = handshake_cycles[window_last];
      count = window_last - window_first + 1;
      $display("throughput window: %0d clusters in cycles %0d to %0d", count, first_cycle, last_cycle);
      $display("FIGURE clusters_per_cycle %.4f", real'(count) / real'(last_cycle - first_cycle + 1));
    end
    if (steady_last > 0) begin
      $display("steady state from cycle %0d to %0d", steady_first, steady_last);
      $display("FIGURE steady_start_ns %.3f", steady_first_ns);
      $display("FIGURE steady_end_ns %.3f", steady_last_ns);
    end

    // Every tracklet must be built from clusters that left the block
    if (check_flags[TRACKLETS_CHAINED]) begin
      foreach (seen_tracklets[i]) begin
        if (!pads_inside(seen_tracklets[i], seen_tracklet_link[i]) || !chained(seen_tracklets[i], seen_tracklet_link[i])) begin
          fail($sformatf("tracklet %0d (%h) is no chain of delivered clusters within the windows", i, seen_tracklets[i]));
          return;
        end
      end
    end

    // Clusters dropped under back pressure must show up as lane queue overflows
    if (check_flags[CLUSTERS_SUBSEQUENCE]) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (overflow_known[lane] && delivered[lane] + int'(overflow_read[lane]) != lane_words[lane].size()) begin
          fail($sformatf("lane %0d: %0d clusters expected, %0d delivered and %0d overflows counted",
                         lane, lane_words[lane].size(), delivered[lane], overflow_read[lane]));
          return;
        end
      end
    end

    // A dropped seed may have had no tracklet, so delivered tracklets and the losses must reach the expected count,
    // and equal it where every seed of the case has a tracklet
    if (check_flags[TRACKLETS_SUBSEQUENCE] && tracklet_loss_known) begin
      $display("tracklets: %0d delivered, %0d seeds dropped, %0d lost to a full queue, %0d expected",
               seen_tracklets.size(), tracklet_loss_read[0], tracklet_loss_read[1], tracklet_count);
      count = seen_tracklets.size() + int'(tracklet_loss_read[0]) + int'(tracklet_loss_read[1]);
      if (count < tracklet_count || (check_flags[LOSSES_EXACT] && count != tracklet_count)) begin
        fail($sformatf("%0d tracklets expected, %0d delivered, %0d seeds dropped and %0d lost to a full queue",
                       tracklet_count, seen_tracklets.size(), tracklet_loss_read[0], tracklet_loss_read[1]));
        return;
      end
      if (check_flags[DROPS_SHOWN] && tracklet_loss_read[0] == 0) begin
        fail("no seed dropped, where the case is built to make the builder drop seeds");
        return;
      end
    end

    // Every expected tracklet delivered, no other word, and nothing counted as lost
    if (check_flags[TRACKLETS_COMPLETE]) begin
      if (!tracklet_loss_known) begin
        fail("SEEDS_DROPPED and TRACKLET_OVERFLOW were not read");
        return;
      end
      $display("tracklets: %0d delivered, %0d of %0d expected, %0d not expected, %0d lost to a full queue",
               seen_tracklets.size(), tracklets_matched, tracklet_count, tracklets_wrong, tracklet_loss_read[1]);
      $display("FIGURE seeds_dropped %0d", tracklet_loss_read[0]);
      $display("FIGURE tracklets_missed %0d", tracklet_count - tracklets_matched);
      if (tracklet_loss_read[0] != 0 || tracklets_matched != tracklet_count || tracklets_wrong != 0
          || tracklet_loss_read[1] != 0) begin
        fail($sformatf("%0d seeds dropped, %0d of %0d tracklets missed, %0d not expected, %0d lost to a full queue",
                       tracklet_loss_read[0], tracklet_count - tracklets_matched, tracklet_count, tracklets_wrong,
                       tracklet_loss_read[1]));
        return;
      end
    end

    $display("delivered %0d clusters (lanes %0d %0d %0d %0d) and %0d tracklets", handshake_cycles.size(),
             delivered[0], delivered[1], delivered[2], delivered[3], seen_tracklets.size());
    $display("%0d AXI transfers, the longest in %0d cycles, %0d map reads checked against the writes",
             transfer_number, longest_transfer, map_reads_checked);
    $display("FIGURE cycles %0d", cycle);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // One AXI transfer, reset or BIST start, run beside the operations that may follow it
  int running = 0;
  bit axi_busy = 1'b0;
  int reset_released [2] = '{default: -1};

  task automatic run_operation(input int index);
    logic [127:0] operation;
    logic [127:0] partner;
    logic [31:0]  data;
    logic [1:0]   response;
    logic [1:0]   read_response;
    logic [31:0]  read_data;
    bit           answered;
    bit           read_answered;
    int           begun;

    operation = operations[index];
    data = operation[63:32];
    case (operation[95:88])
      OP_WRITE: begin
        claim_master();
        begun = cycle;
        partner = operations[index + 1];
        if (index + 1 < operation_count && partner[95:88] == OP_READ && partner[80 + FLAG_COLLIDE]) begin
          fork
            axi_write(operation[79:64], data, operation[3:0], operation[80 + FLAG_TOGETHER],
                      operation[80 + FLAG_DATA_FIRST], response, answered);
            axi_read(partner[79:64], read_response, read_data, read_answered);
          join
          check_write(index, operation, response, answered, reset_seen >= begun - RESET_REACH);
          check_read(index + 1, partner, read_response, read_data, read_answered);
        end else begin
          axi_write(operation[79:64], data, operation[3:0], operation[80 + FLAG_TOGETHER],
                    operation[80 + FLAG_DATA_FIRST], response, answered);
          check_write(index, operation, response, answered, reset_seen >= begun - RESET_REACH);
        end
        axi_busy = 1'b0;
      end

      OP_READ: begin
        claim_master();
        axi_read(operation[79:64], read_response, read_data, read_answered);
        check_read(index, operation, read_response, read_data, read_answered);
        axi_busy = 1'b0;
      end

      // A reset of no cycles is a pulse between two clk_core edges, which only test mode passes on
      OP_CORE_RESET: begin
        staged_valid = 1'b0;
        rst_core_n = 1'b0;
        if (data == 0) begin
          #(period_ns / 4.0);
        end
        repeat (data) begin
          @(negedge clk_core);
        end
        rst_core_n = 1'b1;
        reset_released[0] = cycle;
        link_value = LINK_RESET;
      end

      OP_AXI_RESET: begin
        rst_axi_n = 1'b0;
        repeat (2 * data) begin
          @(negedge clk_core);
        end
        rst_axi_n = 1'b1;
        reset_released[1] = cycle;
      end

      OP_TEST_MODE: begin
        test_mode = data[0];
      end

      // BIST leaves the map unknown, and the bench cannot see whether a start was taken
      OP_MBIST_START: begin
        forget_map();
        bist_started = 1'b0;
        mbist_start = 1'b1;
        repeat (data) begin
          @(negedge clk_core);
        end
        mbist_start = 1'b0;
      end

      default: begin
        fail($sformatf("operation %0d has an unknown kind %0d", index, operation[95:88]));
      end
    endcase
    running--;
  endtask

  task automatic claim_master();
    while (axi_busy) begin
      @(negedge clk_core);
    end
    axi_busy = 1'b1;
  endtask

  // Operations in order. Each starts on the clk_core falling edge before its earliest cycle, once the ones before it
  // are done, unless it is marked to run beside them. Waits and the end are handled here and hold back the rest.
  initial begin
    logic [127:0] operation;
    logic [7:0]   kind;
    logic [1:0]   response;
    logic [31:0]  status;
    bit           answered;
    bit           right_after_reset;
    int           released_at;
    int           index;
    int           earliest;
    int           waited;

    // Power-on reset: the AXI side leaves reset first, so the core reset handshake can complete
    wait (loaded);
    while (cycle < -AXI_RESET_RELEASE) begin
      @(negedge clk_core);
    end
    rst_axi_n = 1'b1;
    while (cycle < 0) begin
      @(negedge clk_core);
    end
    rst_core_n = 1'b1;

    right_after_reset = 1'b0;
    index = 0;
    while (index < operation_count && !finished) begin
      operation = operations[index];
      kind = operation[95:88];
      waiting_for = $sformatf("operation %0d (kind %0d)", index, kind);
      if (!operation[80 + FLAG_CONCURRENT]) begin
        wait (running == 0);
      end
      if (right_after_reset && cycle != released_at) begin
        fail($sformatf("operation %0d: issued %0d cycles after the reset ended, not in its first AXI cycle",
                       index, cycle - released_at));
      end
      earliest = right_after_reset ? 0 : int'(operation[127:96]);
      right_after_reset = 1'b0;
      while (cycle < earliest) begin
        @(negedge clk_core);
      end

      case (kind)
        OP_AFTER_RESET: begin
          right_after_reset = 1'b1;
          released_at = (operation[63:32] == 32'd2) ? reset_released[1] : reset_released[0];
        end

        OP_WAIT_IDLE: begin
          claim_master();
          do begin
            axi_read(STATUS, response, status, answered);
            if (answered && response !== OKAY) begin
              fail($sformatf("operation %0d: STATUS read answered %0d", index, response));
            end
          end while (!finished && !(answered && status[0]));
          axi_busy = 1'b0;
        end

        OP_WAIT_MBIST: begin
          waited = 0;
          while (!bist_started && !finished) begin
            @(posedge clk_core);
            bist_started = bist_started || (mbist_done === 1'b0);
            waited++;
            if (waited > RESET_SETTLE) begin
              fail($sformatf("operation %0d: mbist_done did not fall after mbist_start", index));
            end
          end
          while (mbist_done !== 1'b1 && !finished) begin
            @(posedge clk_core);
            waited++;
            if (waited > MBIST_LIMIT) begin
              fail($sformatf("operation %0d: BIST not done within %0d cycles", index, MBIST_LIMIT));
            end
          end
          if (mbist_fail !== operation[32]) begin
            fail($sformatf("operation %0d: mbist_fail is %b, expected %b", index, mbist_fail, operation[32]));
          end
          @(negedge clk_core);
        end

        OP_END: begin
          break;
        end

        default: begin
          running++;
          fork
            automatic int number = index;
            run_operation(number);
          join_none
          if (kind == OP_WRITE && index + 1 < operation_count && operations[index + 1][95:88] == OP_READ
              && operations[index + 1][80 + FLAG_COLLIDE]) begin
            index++;
          end
        end
      endcase
      index++;
    end

    wait (running == 0);
    waiting_for = "the output streams to drain";
    while (!finished && !streams_done()) begin
      @(posedge clk_core);
    end
    finish_run();
  end

endmodule
