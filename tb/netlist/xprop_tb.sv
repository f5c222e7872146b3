// Four-state run from reset: no control output may be unknown once reset is released
`timescale 1ns/1ps

// The block under test and its pads per lane, tcf_top at 20 unless a file ahead
// of this one names another
`ifndef TB_DUT
`define TB_DUT tcf_top
`endif
`ifndef TB_PADS_PER_LANE
`define TB_PADS_PER_LANE 20
`endif

module xprop_tb;

  localparam real CORE_PERIOD_NS = 7.142;
  localparam int PADS = `TB_PADS_PER_LANE;
  localparam int BIN_CYCLES = 28;
  localparam int RESET_CYCLES = 24;
  localparam int TRAFFIC_BINS = 24;
  localparam int AXI_LIMIT = 64;
  localparam int IDLE_LIMIT = 2000;
  localparam int MBIST_LIMIT = 4000;
  localparam int MAP_NODES = 2048;

  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] THRESHOLD_01 = 16'h0008;
  localparam logic [15:0] THRESHOLD_23 = 16'h000C;
  localparam logic [15:0] MAP_BASE = 16'h4000;

  // Clocks: clk_axi rises with every second clk_core edge
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1'b0;
    end
  end

  // Ports
  logic [9:0]  fe_sample [4];
  logic [3:0]  fe_valid = '0;
  logic [3:0]  fe_bin_start = '0;
  logic [63:0] cluster_data;
  logic        cluster_valid;
  logic        cluster_ready = 1'b0;
  logic [63:0] tracklet_data;
  logic        tracklet_valid;
  logic        tracklet_ready = 1'b0;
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
  logic [7:0]  scan_out;
  logic        mbist_start = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      fe_sample[lane] = '0;
    end
  end

  `TB_DUT dut (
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
    .axi_rready     (axi_rready),
    .clk_core       (clk_core),
    .clk_axi        (clk_axi),
    .rst_core_n     (rst_core_n),
    .rst_axi_n      (rst_axi_n),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out),
    .mbist_start    (mbist_start),
    .mbist_done     (mbist_done),
    .mbist_fail     (mbist_fail)
  );

  bit checking = 1'b0;
  int unknowns = 0;
  int clusters = 0;
  int tracklets = 0;
  int cycle = 0;

  function automatic void expect_known(input string name, input logic value);
    if ($isunknown(value)) begin
      if (unknowns < 10) begin
        $error("%s is %b in cycle %0d", name, value, cycle);
      end
      unknowns++;
    end
  endfunction

  // Start state. Ahead of the first clock edge every flop is still unknown, so
  // an output that is known there shows a model that starts its flops at a value.
  bit started_unknown = 1'b0;

  initial begin
    #(CORE_PERIOD_NS / 4.0);
    started_unknown = $isunknown({cluster_valid, tracklet_valid, axi_awready, axi_wready, axi_arready, axi_bvalid,
                                  axi_rvalid, mbist_done, mbist_fail});
    if (!started_unknown) begin
      $error("every control output is known ahead of reset, so the run did not start from an unknown state");
    end
  end

  // Every output changes at a rising edge, so each is looked at on the falling edge.
  always @(negedge clk_core) begin
    cycle <= cycle + 1;
    if (checking) begin
      expect_known("cluster_valid", cluster_valid);
      expect_known("tracklet_valid", tracklet_valid);
      expect_known("axi_awready", axi_awready);
      expect_known("axi_wready", axi_wready);
      expect_known("axi_arready", axi_arready);
      expect_known("axi_bvalid", axi_bvalid);
      expect_known("axi_rvalid", axi_rvalid);
      expect_known("mbist_done", mbist_done);
      expect_known("mbist_fail", mbist_fail);
    end
  end

  // Sinks with random back pressure
  always @(posedge clk_core) begin
    if (cluster_valid === 1'b1 && cluster_ready) begin
      clusters <= clusters + 1;
    end
    if (tracklet_valid === 1'b1 && tracklet_ready) begin
      tracklets <= tracklets + 1;
    end
  end

  always @(negedge clk_core) begin
    if (checking) begin
      cluster_ready <= ($urandom_range(3) != 0);
      tracklet_ready <= ($urandom_range(1) != 0);
    end
  end

  // AXI4-Lite master, driving after clk_axi edges
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    bit address_taken = 1'b0;
    bit data_taken = 1'b0;
    int waited = 0;
    axi_awaddr <= address;
    axi_awvalid <= 1'b1;
    axi_wdata <= data;
    axi_wstrb <= 4'hF;
    axi_wvalid <= 1'b1;
    axi_bready <= 1'b1;
    while (!(address_taken && data_taken)) begin
      @(posedge clk_axi);
      if (axi_awready === 1'b1) begin
        address_taken = 1'b1;
        axi_awvalid <= 1'b0;
      end
      if (axi_wready === 1'b1) begin
        data_taken = 1'b1;
        axi_wvalid <= 1'b0;
      end
      if (++waited > AXI_LIMIT) begin
        $fatal(1, "write to 0x%04h not accepted", address);
      end
    end
    do begin
      @(posedge clk_axi);
      if (++waited > AXI_LIMIT) begin
        $fatal(1, "write to 0x%04h not answered", address);
      end
    end while (axi_bvalid !== 1'b1);
    response = axi_bresp;
    axi_bready <= 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    int waited = 0;
    axi_araddr <= address;
    axi_arvalid <= 1'b1;
    axi_rready <= 1'b1;
    do begin
      @(posedge clk_axi);
      if (++waited > AXI_LIMIT) begin
        $fatal(1, "read of 0x%04h not accepted", address);
      end
    end while (axi_arready !== 1'b1);
    axi_arvalid <= 1'b0;
    do begin
      @(posedge clk_axi);
      if (++waited > AXI_LIMIT) begin
        $fatal(1, "read of 0x%04h not answered", address);
      end
    end while (axi_rvalid !== 1'b1);
    data = axi_rdata;
    axi_rready <= 1'b0;
  endtask

  // Front end: bins of PADS samples in BIN_CYCLES cycles, with a few peaks
  task automatic send_bins(input int count);
    for (int bin = 0; bin < count; bin++) begin
      for (int slot = 0; slot < BIN_CYCLES; slot++) begin
        @(posedge clk_core);
        for (int lane = 0; lane < 4; lane++) begin
          fe_valid[lane] <= slot < PADS;
          fe_bin_start[lane] <= slot == 0;
          if ($urandom_range(9) == 0) begin
            fe_sample[lane] <= 10'($urandom_range(400, 120));
          end else begin
            fe_sample[lane] <= 10'($urandom_range(12));
          end
        end
      end
    end
    @(posedge clk_core);
    fe_valid <= '0;
    fe_bin_start <= '0;
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    int waited = 0;
    do begin
      axi_read(STATUS, status);
      if (++waited > IDLE_LIMIT) begin
        $fatal(1, "block not idle after the run stopped (STATUS 0x%08h)", status);
      end
    end while (status[0] !== 1'b1);
  endtask

  // Sequence
  initial begin
    logic [1:0]  response;
    logic [31:0] data;
    int waited;

    void'($urandom(7));

    // Assertions would trip on the unknown state ahead of reset.
    $assertoff;
    repeat (RESET_CYCLES) @(posedge clk_core);
    $asserton;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    checking = 1'b1;
    repeat (16) @(posedge clk_core);

    // Map of zeros, so that no unknown displacement reaches the tracklet builder
    for (int node = 0; node < MAP_NODES; node++) begin
      axi_write(MAP_BASE + 16'(8 * node), 32'h0, response);
      axi_write(MAP_BASE + 16'(8 * node + 4), 32'h0, response);
    end
    axi_write(THRESHOLD_01, 32'h0064_0064, response);
    axi_write(THRESHOLD_23, 32'h0064_0064, response);
    axi_read(STATUS, data);
    axi_write(CONTROL, 32'h1, response);

    // Traffic, with register reads in between
    fork
      send_bins(TRAFFIC_BINS);
      repeat (8) begin
        repeat (40) @(posedge clk_core);
        axi_read(STATUS, data);
      end
    join
    // The lanes stop at the next bin start after run falls.
    axi_write(CONTROL, 32'h0, response);
    send_bins(2);
    wait_idle();

    // Memory BIST
    @(posedge clk_core);
    mbist_start <= 1'b1;
    repeat (4) @(posedge clk_core);
    mbist_start <= 1'b0;
    waited = 0;
    while (mbist_done !== 1'b1 && waited < MBIST_LIMIT) begin
      @(posedge clk_core);
      waited++;
    end
    repeat (8) @(posedge clk_core);

    if (mbist_done !== 1'b1) begin
      $error("mbist_done did not rise within %0d cycles", MBIST_LIMIT);
    end
    if (clusters == 0) begin
      $error("no cluster came out, so the traffic did not reach the outputs");
    end
    $display("%0d cycles, %0d clusters, %0d tracklets, %0d unknown control outputs", cycle, clusters, tracklets,
             unknowns);
    if (started_unknown && unknowns == 0 && mbist_done === 1'b1 && clusters != 0) begin
      $display("XPROP PASS");
    end else begin
      $display("XPROP FAIL");
    end
    $finish;
  end

endmodule
