// Bin ages in the tracklet builder, and stops in a silent front end with their bin-length counts, on tcf28_top
// or, with TCF_TOP defined, on tcf_top
//
// Every run clears the map to zeros with BIST and uses the reset thresholds, RADIAL and LINK (G = 8,
// Wp = Wt = 32). A cluster is a single sample of 500 (400 in stop_whole_bins) with zeros around it, so with a
// zero map its word and its tracklet follow from its lane, pad and bin alone. The bench sees only the ports: it reads the run's
// first bin from the cluster words, and F, lane 0's bin count, from the bins that it has sent since then.
`timescale 1ns/1ps

`ifdef TCF_TOP
`define BUILDER_DUT tcf_top
`define BUILDER_PADS 20
`else
`define BUILDER_DUT tcf28_top
`define BUILDER_PADS 28
`endif

module tcf_builder_tb;

  localparam int PADS = `BUILDER_PADS;
  localparam int BIN_CYCLES = 28;
  localparam int LANE_QUEUE_DEPTH = (PADS + 2 + 3) / 4 + 1;
  localparam int CENTRE = 500;
  localparam int TRACK_PERIOD = 4;

  // Value of a cluster's single sample in the current run
  int centre_value = CENTRE;

  // Age in bins behind F from which the loader discards its open group and counts its seeds
  localparam int LOADER_DISCARD_AGE = 96;

  // A lane in STOPPING makes its own bin start after this many cycles without a sample. In stops with
  // the front end running, the drain from the lanes' stop to idle (the last windows, the flush search
  // and the emptied rows) took 29 to 44 cycles, and the STATUS poll adds an AXI read of about 12.
  localparam int SILENCE_STOP = 256;
  localparam int DRAIN_ALLOWANCE = 120;

  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] TIME_BIN = 16'h0018;
  localparam logic [15:0] BIN_ERROR_0 = 16'h0030;
  localparam logic [15:0] OVERFLOW_0 = 16'h0020;
  localparam logic [15:0] SEEDS_DROPPED = 16'h0040;
  localparam logic [15:0] MAP_LOW_0x259 = 16'h4000 + 16'h0259 * 16'd8;
  localparam logic [1:0] OKAY = 2'b00;

  localparam int WATCHDOG_CYCLES = 400_000;

  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic mbist_fail;

  logic [9:0] fe_sample [4];
  logic       fe_valid [4];
  logic       fe_bin_start [4];

  logic [63:0] cluster_data;
  logic        cluster_valid;
  logic        cluster_ready = 1'b1;
  logic [63:0] tracklet_data;
  logic        tracklet_valid;
  logic        tracklet_ready = 1'b1;

  logic [15:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = '0;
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

  `BUILDER_DUT dut (
    .clk_core       (clk_core),
    .clk_axi        (clk_axi),
    .rst_core_n     (rst_core_n),
    .rst_axi_n      (rst_axi_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail),
    .fe0_sample     (fe_sample[0]),
    .fe0_valid      (fe_valid[0]),
    .fe0_bin_start  (fe_bin_start[0]),
    .fe1_sample     (fe_sample[1]),
    .fe1_valid      (fe_valid[1]),
    .fe1_bin_start  (fe_bin_start[1]),
    .fe2_sample     (fe_sample[2]),
    .fe2_valid      (fe_valid[2]),
    .fe2_bin_start  (fe_bin_start[2]),
    .fe3_sample     (fe_sample[3]),
    .fe3_valid      (fe_valid[3]),
    .fe3_bin_start  (fe_bin_start[3]),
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
    .axi_wstrb      (4'hF),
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

  // clk_axi rises with every second clk_core edge
  always begin
    #3.571;
    clk_core = 1'b1;
    clk_axi = !clk_axi;
    #3.571;
    clk_core = 1'b0;
  end

  // Verdict
  string test_name;
  bit    judged = 1'b0;

  task automatic pass(input string summary);
    if (!judged) begin
      $display("%s: %s", test_name, summary);
      $display("BENCH PASS");
    end
    judged = 1'b1;
    $finish;
  endtask

  task automatic fail(input string reason);
    if (!judged) $display("BENCH FAIL %s: %s", test_name, reason);
    judged = 1'b1;
    $finish;
    forever @(negedge clk_core);
  endtask

  int cycle = 0;

  always @(posedge clk_core) begin
    cycle++;
    if (cycle > WATCHDOG_CYCLES) fail($sformatf("watchdog, no verdict after %0d cycles", WATCHDOG_CYCLES));
  end

  // Stimulus of the current run, as pad by lane and frame bin. Frame bins count the bins sent since
  // the run was started, and B = frame bin - origin.
  int placed [int];

  function automatic int place_key(input int lane, input int bin);
    return lane * 65536 + bin;
  endfunction

  function automatic void place(input int lane, input int bin, input int pad);
    placed[place_key(lane, bin)] = pad;
  endfunction

  function automatic void place_track(input int bin, input int pad);
    for (int lane = 0; lane < 4; lane++) place(lane, bin, pad);
  endfunction

  // Pads of the random tracks, from a generator of the bench's own so that no simulator seed moves them
  int unsigned pad_state = 32'd33;

  function automatic int random_pad();
    pad_state ^= pad_state << 13;
    pad_state ^= pad_state >> 17;
    pad_state ^= pad_state << 5;
    return 1 + int'(pad_state % (PADS - 2));
  endfunction

  // Front end
  int sent_bin = -1;
  int last_sample_cycle = 0;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      fe_sample[lane] = '0;
      fe_valid[lane] = 1'b0;
      fe_bin_start[lane] = 1'b0;
    end
  end

  // Frame bins first to last, P samples at the start of every 28 cycles
  task automatic send_bins(input int first, input int last);
    for (int bin = first; bin <= last; bin++) begin
      for (int slot = 0; slot < BIN_CYCLES; slot++) begin
        @(negedge clk_core);
        if (slot == 0) sent_bin = bin;
        for (int lane = 0; lane < 4; lane++) begin
          fe_valid[lane] = slot < PADS;
          fe_bin_start[lane] = slot == 0;
          fe_sample[lane] = '0;
          if (slot < PADS && placed.exists(place_key(lane, bin)) && placed[place_key(lane, bin)] == slot) begin
            fe_sample[lane] = 10'(centre_value);
          end
        end
        if (slot < PADS) last_sample_cycle = cycle + 1;
      end
    end
    @(negedge clk_core);
    for (int lane = 0; lane < 4; lane++) begin
      fe_valid[lane] = 1'b0;
      fe_bin_start[lane] = 1'b0;
      fe_sample[lane] = '0;
    end
  endtask

  // Slots first to last of frame bin, one sample per cycle on every lane, the bin start flag with slot 0
  task automatic send_slots(input int bin, input int first, input int last);
    for (int slot = first; slot <= last; slot++) begin
      @(negedge clk_core);
      if (slot == 0) sent_bin = bin;
      for (int lane = 0; lane < 4; lane++) begin
        fe_valid[lane] = 1'b1;
        fe_bin_start[lane] = slot == 0;
        fe_sample[lane] = '0;
        if (placed.exists(place_key(lane, bin)) && placed[place_key(lane, bin)] == slot) begin
          fe_sample[lane] = 10'(centre_value);
        end
      end
      last_sample_cycle = cycle + 1;
    end
    @(negedge clk_core);
    for (int lane = 0; lane < 4; lane++) begin
      fe_valid[lane] = 1'b0;
      fe_bin_start[lane] = 1'b0;
      fe_sample[lane] = '0;
    end
  endtask

  // Output streams. A cluster word gives its lane, pad and B, and must be a placed cluster. The
  // first word of a run fixes the run's origin, which the run start rule puts at frame bin 0 or 1.
  int origin = -1;
  int words_unplaced = 0;
  string first_unplaced = "";

  int cluster_lane [$];
  int cluster_bin [$];
  int cluster_pad [$];
  int cluster_cycle [$];
  int cluster_front [$];

  logic [63:0] tracklet_word [$];
  int          tracklet_cycle [$];

  function automatic logic [63:0] cluster_expected(input int lane, input int bin, input int pad);
    logic [63:0] word;
    word = '0;
    word[61:60] = 2'(lane);
    word[59:46] = 14'(centre_value);
    word[37:24] = 14'(pad * 256);
    word[23:0] = 24'(bin * 256);
    return word;
  endfunction

  function automatic void take_cluster(input logic [63:0] word);
    int lane;
    int bin;
    int pad;
    bit known;
    logic [63:0] expected;
    lane = int'(word[61:60]);
    bin = int'(word[23:8]);
    pad = int'(word[37:24]) / 256;
    if (origin < 0) begin
      for (int candidate = 0; candidate <= 1 && origin < 0; candidate++) begin
        if (placed.exists(place_key(lane, bin + candidate)) && placed[place_key(lane, bin + candidate)] == pad) begin
          origin = candidate;
        end
      end
    end
    expected = cluster_expected(lane, bin, pad);
    known = origin >= 0 && placed.exists(place_key(lane, bin + origin)) && placed[place_key(lane, bin + origin)] == pad
            && word[63:46] == expected[63:46] && word[37:0] == expected[37:0];
    if (!known) begin
      if (words_unplaced == 0) first_unplaced = $sformatf("0x%016h at cycle %0d", word, cycle);
      words_unplaced++;
      return;
    end
    cluster_lane.push_back(lane);
    cluster_bin.push_back(bin);
    cluster_pad.push_back(pad);
    cluster_cycle.push_back(cycle);
    cluster_front.push_back(sent_bin - origin);
  endfunction

  always @(posedge clk_core) begin
    if (cluster_valid && cluster_ready) take_cluster(cluster_data);
    if (tracklet_valid && tracklet_ready) begin
      tracklet_word.push_back(tracklet_data);
      tracklet_cycle.push_back(cycle);
    end
  end

  function automatic void clear_run();
    placed.delete();
    origin = -1;
    words_unplaced = 0;
    cluster_lane.delete();
    cluster_bin.delete();
    cluster_pad.delete();
    cluster_cycle.delete();
    cluster_front.delete();
    tracklet_word.delete();
    tracklet_cycle.delete();
  endfunction

  // Straight track of one pad in all four rows
  function automatic logic [63:0] track_word(input int bin, input int pad);
    logic [9:0] pad_field;
    pad_field = 10'(pad * 16);
    return {pad_field, 14'(bin * 16), pad_field, pad_field, pad_field, 10'd0};
  endfunction

  function automatic int seen_cluster(input int lane, input int bin);
    for (int index = 0; index < cluster_lane.size(); index++) begin
      if (cluster_lane[index] == lane && cluster_bin[index] == bin) return index;
    end
    return -1;
  endfunction

  // Index of the tracklet whose row 0 time is that of bin B (unique while a run stays under 1,024 bins)
  function automatic int tracklet_of(input int bin);
    for (int index = 0; index < tracklet_word.size(); index++) begin
      if (tracklet_word[index][53:40] == 14'(bin * 16)) return index;
    end
    return -1;
  endfunction

  // AXI transfers. Inputs change only at falling clk_core edges, and outputs are sampled at the
  // rising clk_axi edge, where the slave sees the same values.
  task automatic align();
    @(negedge clk_core);
    while (clk_axi) @(negedge clk_core);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_fire;
    bit data_fire;
    bit response_fire;
    align();
    axi_awaddr = address;
    axi_wdata = data;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    while (axi_awvalid || axi_wvalid) begin
      @(posedge clk_axi);
      address_fire = axi_awvalid && axi_awready;
      data_fire = axi_wvalid && axi_wready;
      @(negedge clk_core);
      if (address_fire) axi_awvalid = 1'b0;
      if (data_fire) axi_wvalid = 1'b0;
    end
    axi_bready = 1'b1;
    do begin
      @(posedge clk_axi);
      response_fire = axi_bvalid;
      response = axi_bresp;
      @(negedge clk_core);
    end while (!response_fire);
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    bit address_fire;
    bit response_fire;
    align();
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do begin
      @(posedge clk_axi);
      address_fire = axi_arready;
      @(negedge clk_core);
    end while (!address_fire);
    axi_arvalid = 1'b0;
    axi_rready = 1'b1;
    do begin
      @(posedge clk_axi);
      response_fire = axi_rvalid;
      data = axi_rdata;
      @(negedge clk_core);
    end while (!response_fire);
    axi_rready = 1'b0;
  endtask

  task automatic write_okay(input logic [15:0] address, input logic [31:0] data);
    logic [1:0] response;
    axi_write(address, data, response);
    if (response !== OKAY) fail($sformatf("write of 0x%08h to 0x%04h answered %b", data, address, response));
  endtask

  function automatic int field(input logic [31:0] data);
    return int'(data[15:0]);
  endfunction

  task automatic read_counter(input logic [15:0] address, output int value);
    logic [31:0] data;
    axi_read(address, data);
    value = field(data);
  endtask

  task automatic read_overflows(output int total);
    int value;
    total = 0;
    for (int lane = 0; lane < 4; lane++) begin
      read_counter(OVERFLOW_0 + 16'(4 * lane), value);
      total += value;
    end
  endtask

  // STATUS.idle within limit cycles of cycle since, else the run fails; gives the cycle of the read
  task automatic wait_idle(input int since, input int limit, input string what, output int idle_at);
    logic [31:0] status;
    do begin
      axi_read(STATUS, status);
      if (!status[0] && cycle - since > limit) begin
        fail($sformatf("STATUS reads 0x%0h, not idle, %0d cycles after %s (limit %0d)", status, cycle - since, what,
                       limit));
      end
    end while (!status[0]);
    idle_at = cycle;
  endtask

  // Reset, then BIST, which leaves every map node zero
  task automatic start_block();
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    repeat (20) @(negedge clk_core);
    mbist_start = 1'b1;
    repeat (2) @(negedge clk_core);
    mbist_start = 1'b0;
    while (!mbist_done) begin
      @(negedge clk_core);
      if (cycle > 10_000) fail("BIST did not finish");
    end
    if (mbist_fail) fail("BIST failed");
  endtask

  // run = 1 in the silence before a frame, lead cycles before it. Lanes that have no common middle are
  // armed by the time-out, 130 cycles after they wait, so 300 cycles leave the frame's first bin start to
  // them.
  task automatic start_run_lead(input int lead);
    int idle_at;
    wait_idle(cycle, 20_000, "the start of the run", idle_at);
    clear_run();
    write_okay(CONTROL, 32'd1);
    repeat (lead) @(negedge clk_core);
  endtask

  task automatic start_run();
    start_run_lead(300);
  endtask

  // BIN_ERROR_0 to _3 must each read expected
  task automatic check_bin_errors(input int expected, input string when);
    int value;
    for (int lane = 0; lane < 4; lane++) begin
      read_counter(BIN_ERROR_0 + 16'(4 * lane), value);
      if (value != expected) fail($sformatf("BIN_ERROR_%0d reads %0d %s, expected %0d", lane, value, when, expected));
    end
  endtask

  // TIME_BIN must read expected
  task automatic check_time_bin(input int expected, input string when);
    int value;
    read_counter(TIME_BIN, value);
    if (value != expected) fail($sformatf("TIME_BIN reads %0d %s, expected %0d", value, when, expected));
  endtask

  // run = 0 as frame bin stop_bin is sent, four more bins, then silence until idle
  task automatic send_and_stop(input int last_bin, input int stop_bin);
    int idle_at;
    fork
      send_bins(0, last_bin + 4);
      begin
        wait (sent_bin == stop_bin);
        write_okay(CONTROL, 32'd0);
      end
    join
    wait_idle(cycle, 20_000, "the last bin", idle_at);
  endtask

  // Every placed cluster left on the cluster stream, and no other word did
  function automatic string cluster_check(input bit all_placed);
    int missing;
    if (words_unplaced > 0) return $sformatf("%0d cluster words match no placed cluster, the first %s",
                                             words_unplaced, first_unplaced);
    if (!all_placed) return "";
    missing = 0;
    foreach (placed[key]) begin
      if (seen_cluster(key / 65536, key % 65536 - origin) < 0) missing++;
    end
    if (missing > 0) return $sformatf("%0d placed clusters never left on the cluster stream", missing);
    return "";
  endfunction

  // Tracks every fourth frame bin from bin 2 up to last, each at one random pad in all four rows
  function automatic void place_tracks(input int last);
    for (int bin = 2; bin <= last; bin += TRACK_PERIOD) place_track(bin, random_pad());
  endfunction

  // Tracklets of a run in which every placed track must give exactly its own
  function automatic string whole_run_check();
    int expected_count;
    int bin;
    int index;
    expected_count = 0;
    foreach (placed[key]) begin
      if (key < 65536) begin
        bin = key - origin;
        expected_count++;
        index = tracklet_of(bin);
        if (index < 0) return $sformatf("seed of bin %0d gave no tracklet", bin);
        if (tracklet_word[index] !== track_word(bin, placed[key])) begin
          return $sformatf("seed of bin %0d gave 0x%016h, expected 0x%016h", bin, tracklet_word[index],
                           track_word(bin, placed[key]));
        end
      end
    end
    if (tracklet_word.size() != expected_count) begin
      return $sformatf("%0d tracklets for %0d seeds", tracklet_word.size(), expected_count);
    end
    return "";
  endfunction

  // Sparse rows. One cluster at pad 5 in each row in bin 10, then none until row 0 alone has clusters in
  // bins 1,031 to 1,037. Only the tracklet of bin 10 may come out: no point of rows 1 to 3 lies
  // within G bins of the later seeds.
  task automatic run_sparse();
    string problem;
    int dropped;
    start_run();
    place_track(10, 5);
    for (int bin = 1031; bin <= 1037; bin += 2) place(0, bin, 5);
    send_and_stop(1043, 1043);
    read_counter(SEEDS_DROPPED, dropped);

    problem = cluster_check(1'b1);
    if (problem != "") fail(problem);
    if (tracklet_word.size() != 1 || tracklet_word[0] !== track_word(10 - origin, 5)) begin
      for (int index = 0; index < tracklet_word.size(); index++) begin
        $display("tracklet %0d: 0x%016h at cycle %0d", index, tracklet_word[index], tracklet_cycle[index]);
      end
      fail($sformatf("%0d tracklets, expected the tracklet of bin %0d alone (0x%016h)%s", tracklet_word.size(),
                     10 - origin, track_word(10 - origin, 5),
                     tracklet_word.size() > 1 ? $sformatf(", the second 0x%016h", tracklet_word[1]) : ""));
    end
    if (dropped != 0) fail($sformatf("SEEDS_DROPPED reads %0d, expected 0", dropped));
    pass($sformatf("the tracklet of bin 10 alone, SEEDS_DROPPED 0, run origin at frame bin %0d", origin));
  endtask

  // Sparse rows, one row at a time. For each row r of 1 to 3, one cluster at pad 5 in row r alone, and 1,025 bins
  // later clusters at pad 5 in every row but r. The later seed has no partner in row r within G bins, so no
  // tracklet may come out at all. A search of row r that read the old point (one bin behind, modulo 256 and in the
  // 14-bit times) would link it with the other rows' fresh points, so each row's own floor is seen.
  localparam int SPARSE_ROW_GAP = 1_100;

  task automatic run_sparse_rows();
    string problem;
    int dropped;
    int old_bin;
    start_run();
    for (int row = 1; row < 4; row++) begin
      old_bin = 10 + (row - 1) * SPARSE_ROW_GAP;
      place(row, old_bin, 5);
      for (int lane = 0; lane < 4; lane++) begin
        if (lane != row) place(lane, old_bin + 1025, 5);
      end
    end
    send_and_stop(10 + 2 * SPARSE_ROW_GAP + 1031, 10 + 2 * SPARSE_ROW_GAP + 1031);
    read_counter(SEEDS_DROPPED, dropped);

    problem = cluster_check(1'b1);
    if (problem != "") fail(problem);
    if (tracklet_word.size() != 0) begin
      fail($sformatf("%0d tracklets, expected none, the first 0x%016h at cycle %0d", tracklet_word.size(),
                     tracklet_word[0], tracklet_cycle[0]));
    end
    if (dropped != 0) fail($sformatf("SEEDS_DROPPED reads %0d, expected 0", dropped));
    pass($sformatf("no tracklet from the three seeds with an old partner in rows 1, 2 and 3, SEEDS_DROPPED 0"));
  endtask

  // A long cluster stall. cluster_ready low from bin 20 for CLUSTER_STALL cycles. The windows that lane queues
  // hold through the stall reach the builder only after cluster_ready rises, far behind F.
  localparam int CLUSTER_STALL = 5_800;

  task automatic run_cluster_stall();
    string problem;
    int dropped;
    int overflows;
    int stall_end;
    int stall_end_bin;
    int front_at_end;
    int traffic_end;
    int lane0 [$];
    int gap;
    int backlog_first;
    int expected_dropped;
    int checked;
    int missed;
    int first_missed;
    string wrong;
    int index;
    int seed_bin;

    start_run();
    stall_end_bin = 20 + CLUSTER_STALL / BIN_CYCLES;
    traffic_end = stall_end_bin + 200;
    place_tracks(traffic_end);
    fork
      send_and_stop(traffic_end + 8, traffic_end + 8);
      begin
        wait (sent_bin == 20);
        cluster_ready = 1'b0;
        repeat (CLUSTER_STALL) @(negedge clk_core);
        cluster_ready = 1'b1;
        stall_end = cycle;
        stall_end_bin = sent_bin;
      end
    join
    read_counter(SEEDS_DROPPED, dropped);
    read_overflows(overflows);

    problem = cluster_check(1'b0);
    if (problem != "") fail(problem);
    front_at_end = stall_end_bin - origin;

    // Lane 0's words in the order they left. Its queue was full through the stall, so the first
    // track that lane 0 lost marks the end of what the queue held, and the LANE_QUEUE_DEPTH words
    // before it are those that the queue held. The arbiter granted them only after cluster_ready
    // rose, so they reached the builder at F >= front_at_end, and at most at F of their own
    // handshake. A seed that reached the builder LOADER_DISCARD_AGE or more bins behind F is lost and
    // counted, whether row 0 refuses it (from 224 bins on) or the loader discards its group. A
    // seed less than 32 bins short of the discard could still reach it while the loader catches up,
    // so the run stops there as undecided. The words that the cluster queue held went into the
    // builder before the stall.
    for (int word = 0; word < cluster_lane.size(); word++) begin
      if (cluster_lane[word] == 0) lane0.push_back(word);
    end
    gap = -1;
    for (int position = 0; position < lane0.size() && gap < 0; position++) begin
      seed_bin = cluster_bin[lane0[position]] + origin;
      if (seed_bin != 2 + TRACK_PERIOD * position) gap = position;
    end
    if (gap < LANE_QUEUE_DEPTH || overflows == 0) begin
      fail($sformatf("lane 0 lost no track behind a full queue (first loss at word %0d, OVERFLOW total %0d)", gap,
                     overflows));
    end
    expected_dropped = 0;
    backlog_first = gap - LANE_QUEUE_DEPTH;
    for (int position = backlog_first; position < gap; position++) begin
      index = lane0[position];
      if (cluster_cycle[index] < stall_end) fail($sformatf("lane 0's word of bin %0d left during the stall",
                                                           cluster_bin[index]));
      if (front_at_end - cluster_bin[index] >= LOADER_DISCARD_AGE) expected_dropped++;
      else if (cluster_front[index] - cluster_bin[index] >= LOADER_DISCARD_AGE - 32) begin
        fail($sformatf("seed of bin %0d reached the builder between %0d and %0d bins behind F, too near the discard",
                       cluster_bin[index], front_at_end - cluster_bin[index], cluster_front[index] - cluster_bin[index]));
      end
    end
    $display("stall from frame bin 20 to %0d (cycle %0d), lane 0's queue held seeds of bins %0d to %0d, %0d of them lost",
             stall_end_bin, stall_end, cluster_bin[lane0[backlog_first]], cluster_bin[lane0[gap - 1]], expected_dropped);

    // Seeds from 20 bins after the stall on whose four clusters all left
    checked = 0;
    missed = 0;
    wrong = "";
    for (int bin = 2; bin <= traffic_end; bin += TRACK_PERIOD) begin
      bit complete;
      complete = 1'b1;
      for (int lane = 0; lane < 4; lane++) complete &= seen_cluster(lane, bin - origin) >= 0;
      if (bin >= stall_end_bin + 20 && complete) begin
        checked++;
        index = tracklet_of(bin - origin);
        if (index < 0) begin
          if (missed == 0) first_missed = bin - origin;
          missed++;
        end else if (tracklet_word[index] !== track_word(bin - origin, placed[place_key(0, bin)]) && wrong == "") begin
          wrong = $sformatf("seed of bin %0d gave 0x%016h, expected 0x%016h", bin - origin, tracklet_word[index],
                            track_word(bin - origin, placed[place_key(0, bin)]));
        end
      end
    end
    if (checked == 0) fail("no seed after the stall had all its clusters");
    if (missed > 0) begin
      fail($sformatf("%0d of the %0d seeds from bin %0d on gave no tracklet, the first of bin %0d", missed, checked,
                     stall_end_bin + 20 - origin, first_missed));
    end
    if (wrong != "") fail(wrong);
    for (int position = backlog_first; position < gap; position++) begin
      index = lane0[position];
      if (front_at_end - cluster_bin[index] >= LOADER_DISCARD_AGE && tracklet_of(cluster_bin[index]) >= 0) begin
        fail($sformatf("dropped seed of bin %0d gave a tracklet", cluster_bin[index]));
      end
    end
    if (dropped != expected_dropped) fail($sformatf("SEEDS_DROPPED reads %0d, expected %0d", dropped, expected_dropped));
    pass($sformatf("%0d seeds after the stall gave their tracklets, SEEDS_DROPPED %0d", checked, dropped));
  endtask

  // A long tracklet stall. tracklet_ready low from bin 10 for TRACKLET_STALL cycles
  localparam int TRACKLET_STALL = 7_250;

  task automatic run_tracklet_stall();
    string problem;
    int dropped;
    int dropped_after;
    int overflows;
    int stall_end_bin;
    int traffic_end;
    int seeds;
    int after;
    int missed;
    int first_missed;
    int previous;
    int bin;
    int index;

    start_run();
    stall_end_bin = 10 + TRACKLET_STALL / BIN_CYCLES;
    traffic_end = stall_end_bin + 200;
    place_tracks(traffic_end);
    fork
      send_and_stop(traffic_end + 8, traffic_end + 8);
      begin
        wait (sent_bin == 10);
        tracklet_ready = 1'b0;
        repeat (TRACKLET_STALL) @(negedge clk_core);
        tracklet_ready = 1'b1;
        stall_end_bin = sent_bin;
      end
    join
    read_counter(SEEDS_DROPPED, dropped);
    read_overflows(overflows);

    problem = cluster_check(1'b1);
    if (problem != "") fail(problem);
    if (overflows != 0) fail($sformatf("%0d windows lost at the lane queues", overflows));

    // Every delivered tracklet is the straight track of a seed, in seed order
    seeds = 0;
    for (int frame_bin = 2; frame_bin <= traffic_end; frame_bin += TRACK_PERIOD) seeds++;
    previous = -1;
    for (int word = 0; word < tracklet_word.size(); word++) begin
      bin = int'(tracklet_word[word][53:44]) + origin;
      if (!placed.exists(place_key(0, bin)) || tracklet_word[word] !== track_word(bin - origin, placed[place_key(0, bin)])
          || bin <= previous) begin
        fail($sformatf("tracklet %0d, 0x%016h, is not the straight track of a seed after the previous one", word,
                       tracklet_word[word]));
      end
      previous = bin;
    end
    after = 0;
    missed = 0;
    for (int frame_bin = 2; frame_bin <= traffic_end; frame_bin += TRACK_PERIOD) begin
      if (frame_bin >= stall_end_bin) begin
        after++;
        if (tracklet_of(frame_bin - origin) < 0) begin
          if (missed == 0) first_missed = frame_bin - origin;
          missed++;
        end
      end
    end
    if (missed > 0) begin
      fail($sformatf("%0d of the %0d seeds after the stall gave no tracklet, the first of bin %0d (%0d tracklets, SEEDS_DROPPED %0d, %0d seeds)",
                     missed, after, first_missed, tracklet_word.size(), dropped, seeds));
    end
    if (tracklet_word.size() + dropped != seeds) begin
      fail($sformatf("%0d tracklets and SEEDS_DROPPED %0d for %0d seeds", tracklet_word.size(), dropped, seeds));
    end
    $display("stall from frame bin 10 to %0d: %0d tracklets, SEEDS_DROPPED %0d, %0d seeds", stall_end_bin,
             tracklet_word.size(), dropped, seeds);

    // The next run, without stalls
    start_run();
    place_tracks(62);
    send_and_stop(70, 70);
    read_counter(SEEDS_DROPPED, dropped_after);
    problem = cluster_check(1'b1);
    if (problem == "") problem = whole_run_check();
    if (problem != "") fail({"next run: ", problem});
    if (dropped_after != dropped) fail($sformatf("next run: SEEDS_DROPPED went from %0d to %0d", dropped, dropped_after));
    pass($sformatf("%0d tracklets and %0d dropped seeds for %0d seeds, the next run whole", seeds - dropped, dropped,
                   seeds));
  endtask

  // A stop in a silent front end. A frame of 8 bins with one cluster in bin 3 of each lane, then silence, and run = 0
  // 100 cycles into it. STATUS.idle must rise within SILENCE_STOP + DRAIN_ALLOWANCE cycles of the
  // last sample. The map window must then be open, and a new run must start from run = 1 and a frame.
  task automatic silent_frame(input int pad, input string what, output int stopped_in, output int first_bin);
    int idle_at;
    string problem;
    place_track(3, pad);
    send_bins(0, 7);
    while (cycle < last_sample_cycle + 100) @(negedge clk_core);
    write_okay(CONTROL, 32'd0);
    wait_idle(last_sample_cycle, SILENCE_STOP + DRAIN_ALLOWANCE,
              $sformatf("the last sample of the %s, with run = 0 written 100 cycles into the silence", what), idle_at);
    stopped_in = idle_at - last_sample_cycle;
    first_bin = origin;
    if (stopped_in > SILENCE_STOP + DRAIN_ALLOWANCE) begin
      fail($sformatf("%s: idle read %0d cycles after the last sample, bound %0d", what, stopped_in,
                     SILENCE_STOP + DRAIN_ALLOWANCE));
    end
    problem = cluster_check(1'b1);
    if (problem == "") problem = whole_run_check();
    if (problem != "") fail({what, ": ", problem});
  endtask

  task automatic run_silent_stop();
    int first_stop;
    int second_stop;
    int first_origin;
    int second_origin;
    start_run();
    silent_frame(5, "first run", first_stop, first_origin);
    write_okay(MAP_LOW_0x259, 32'd0);
    write_okay(MAP_LOW_0x259 + 16'd4, 32'd0);
    start_run();
    silent_frame(9, "second run", second_stop, second_origin);
    pass($sformatf("idle %0d and %0d cycles after the last sample (bound %0d), map write OKAY, runs from frame bins %0d and %0d, both tracklets right",
                   first_stop, second_stop, SILENCE_STOP + DRAIN_ALLOWANCE, first_origin, second_origin));
  endtask

  // Stops after whole bins. Reset settings and a zero map. run = 1, and 200 cycles later a frame of 8 whole bins
  // with a single sample of 400 in bin 3 of each lane, then silence with run = 0 written 100 cycles into it. Each
  // lane takes its own bin start 257 cycles after its last sample. Then run = 1 again in the silence and the next
  // frame, of whole bins too, RESTART_LEADS cycles later, stopped in the same way. Every bin that the front end
  // sent held P samples, so BIN_ERROR_0 to _3 must read 0 after every frame. TIME_BIN counts the lane's own bin
  // start: 8 bin starts after the run's first, less the run's origin. The clusters and the tracklet of each frame
  // are checked whole, and a frame that begins after the time-out must start its run at its bin 0.
  localparam int RESTART_LEADS [3] = '{1, 200, 500};
  localparam int ARM_TIMEOUT_LEAD = 150;

  task automatic run_stop_whole_bins();
    int stopped_in;
    int first_bin;
    int lead;
    string origins;
    centre_value = 400;
    origins = "";
    for (int frame = 0; frame <= 3; frame++) begin
      lead = frame == 0 ? 200 : RESTART_LEADS[frame - 1];
      start_run_lead(lead);
      silent_frame(5 + frame, $sformatf("frame %0d", frame), stopped_in, first_bin);
      if (lead >= ARM_TIMEOUT_LEAD && first_bin != 0) begin
        fail($sformatf("frame %0d, %0d cycles after run = 1: the run started at its bin %0d, not at bin 0", frame, lead,
                       first_bin));
      end
      check_bin_errors(0, $sformatf("after frame %0d and its stop", frame));
      check_time_bin(8 - first_bin, $sformatf("after frame %0d and its stop", frame));
      if (frame > 0) origins = {origins, ", "};
      origins = {origins, $sformatf("%0d", first_bin)};
    end
    pass($sformatf("BIN_ERROR_0 to _3 read 0 after each of 4 frames, run = 1 written 200, 1, 200 and 500 cycles before them; runs from frame bins %s",
                   origins));
  endtask

  // Stops in mid-bin. Whole bins 0 to 5 with a cluster in bin 3, then the first m samples of bin 6 on each lane and
  // silence for 700 cycles, with run = 0 written 100 cycles into it; then the other P - m samples of bin 6 and the
  // whole bins 7 and 8. The stop cuts bin 6, which counts once, and nothing after it counts, so each round adds
  // exactly 1 to BIN_ERROR_0 to _3: once the lanes have stopped, and again after the front end's next bin starts.
  // Rounds at m = 3, P/2 and P - 4.
  localparam int CUT_SILENCE = 700;

  task automatic run_stop_mid_bin();
    int cuts [3];
    int idle_at;
    string problem;
    cuts = '{3, PADS / 2, PADS - 4};
    for (int round = 0; round < 3; round++) begin
      start_run();
      place_track(3, 5 + round);
      send_bins(0, 5);
      send_slots(6, 0, cuts[round] - 1);
      while (cycle < last_sample_cycle + 100) @(negedge clk_core);
      write_okay(CONTROL, 32'd0);
      wait_idle(last_sample_cycle, SILENCE_STOP + DRAIN_ALLOWANCE,
                $sformatf("the last sample, m = %0d, with run = 0 written 100 cycles into the silence", cuts[round]),
                idle_at);
      check_bin_errors(round + 1, $sformatf("once the lanes stopped in mid-bin at m = %0d", cuts[round]));
      check_time_bin(7 - origin, $sformatf("once the lanes stopped in mid-bin at m = %0d", cuts[round]));
      while (cycle < last_sample_cycle + CUT_SILENCE) @(negedge clk_core);
      send_slots(6, cuts[round], PADS - 1);
      send_bins(7, 8);
      check_bin_errors(round + 1, $sformatf("after the rest of the cut bin and two whole bins, m = %0d", cuts[round]));
      problem = cluster_check(1'b1);
      if (problem == "") problem = whole_run_check();
      if (problem != "") fail($sformatf("m = %0d: %s", cuts[round], problem));
    end
    pass($sformatf("BIN_ERROR_0 to _3 read 1, 2 and 3 after the rounds at m = 3, %0d and %0d, both once stopped and after the next bins, every tracklet right",
                   PADS / 2, PADS - 4));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    start_block();
    case (test_name)
      "sparse":         run_sparse();
      "sparse_rows":    run_sparse_rows();
      "cluster_stall":  run_cluster_stall();
      "tracklet_stall": run_tracklet_stall();
      "silent_stop":    run_silent_stop();
      "stop_whole_bins": run_stop_whole_bins();
      "stop_mid_bin":   run_stop_mid_bin();
      default:          fail($sformatf("no run named '%s' (sparse, sparse_rows, cluster_stall, tracklet_stall, silent_stop, stop_whole_bins, stop_mid_bin)",
                                       test_name));
    endcase
  end

endmodule
