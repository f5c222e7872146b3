// mbist_start against a write of run = 1 on tcf28_top, or on tcf_top with TCF_TOP defined, the edge swept
// across the write
//
// Each trial writes a map node, then CONTROL = 1 from an idle block, and raises mbist_start a
// chosen number of cycles after the write starts. The bench finds the cycle in which the
// sequencer takes the edge (L) and the cycle in which the CONTROL write executes (X) and
// checks the outcome of the interface's table: L < X gives SLVERR and BIST, L = X takes both
// and starts the run after BIST, and a later edge is ignored.
`timescale 1ns/1ps

`ifdef TCF_TOP
`define BIST_RUN_DUT tcf_top
`define BIST_RUN_CORE dut
`else
`define BIST_RUN_DUT tcf28_top
`define BIST_RUN_CORE dut.u_tcf
`endif

module tcf_bist_run_tb;

  localparam logic [15:0] CONTROL = 16'h0000;
  localparam logic [15:0] NODE_LOW = 16'h4000 + 16'd8 * 16'd5;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [31:0] NODE_VALUE = 32'h0123_4567;

  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic mbist_fail;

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

  `BIST_RUN_DUT dut (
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
    .fe0_sample     (10'd0),
    .fe0_valid      (1'b0),
    .fe0_bin_start  (1'b0),
    .fe1_sample     (10'd0),
    .fe1_valid      (1'b0),
    .fe1_bin_start  (1'b0),
    .fe2_sample     (10'd0),
    .fe2_valid      (1'b0),
    .fe2_bin_start  (1'b0),
    .fe3_sample     (10'd0),
    .fe3_valid      (1'b0),
    .fe3_bin_start  (1'b0),
    .cluster_data   (),
    .cluster_valid  (),
    .cluster_ready  (1'b1),
    .tracklet_data  (),
    .tracklet_valid (),
    .tracklet_ready (1'b1),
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

  // Probes
  int   cycle = 0;
  int   launched_at;
  int   executed_at;
  int   busy_cycles;
  int   waiting_at;
  int   busy_fell_at;
  logic waited_in_bist;

  logic launch;
  logic control_execute;
  logic busy;
  logic [3:0] waiting;

  assign launch = `BIST_RUN_CORE.u_mbist.launch;
  assign control_execute = `BIST_RUN_CORE.u_config.state == 2'd1 && `BIST_RUN_CORE.u_config.command_write &&
                           `BIST_RUN_CORE.u_config.index == 5'd0;
  assign busy = `BIST_RUN_CORE.mbist_busy;
  assign waiting[0] = `BIST_RUN_CORE.g_lane[0].u_lane.waiting;
  assign waiting[1] = `BIST_RUN_CORE.g_lane[1].u_lane.waiting;
  assign waiting[2] = `BIST_RUN_CORE.g_lane[2].u_lane.waiting;
  assign waiting[3] = `BIST_RUN_CORE.g_lane[3].u_lane.waiting;

  always @(posedge clk_core) begin
    if (launch && launched_at < 0) launched_at = cycle;
    if (control_execute && executed_at < 0) executed_at = cycle;
    if (busy) busy_cycles++;
    if (busy && |waiting) waited_in_bist = 1'b1;
    if (!busy && busy_cycles > 0 && busy_fell_at < 0) busy_fell_at = cycle;
    if (&waiting && waiting_at < 0) waiting_at = cycle;
    cycle++;
  end

  // AXI transfers, issued at a falling clk_core edge just before a clk_axi edge
  task automatic align();
    @(negedge clk_core);
    while (clk_axi) @(negedge clk_core);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] response);
    axi_awaddr = address;
    axi_wdata = data;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    while (axi_awvalid || axi_wvalid) begin
      @(posedge clk_axi);
      if (axi_awready) axi_awvalid <= 1'b0;
      if (axi_wready) axi_wvalid <= 1'b0;
    end
    axi_bready = 1'b1;
    do @(posedge clk_axi); while (!axi_bvalid);
    response = axi_bresp;
    axi_bready <= 1'b0;
    @(negedge clk_core);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    axi_araddr = address;
    axi_arvalid = 1'b1;
    do @(posedge clk_axi); while (!axi_arready);
    axi_arvalid <= 1'b0;
    axi_rready = 1'b1;
    do @(posedge clk_axi); while (!axi_rvalid);
    data = axi_rdata;
    axi_rready <= 1'b0;
    @(negedge clk_core);
  endtask

  task automatic wait_idle();
    int polled;
    polled = 0;
    while (!(`BIST_RUN_CORE.idle && !busy)) begin
      @(negedge clk_core);
      polled++;
      if (polled > 20000) begin
        $display("BENCH FAIL the block never became idle");
        $finish;
      end
    end
  endtask

  int failures = 0;
  int trials = 0;
  int both_taken = 0;
  int refused = 0;
  int ignored = 0;

  // One trial: mbist_start rises offset cycles after the falling edge that starts the write
  task automatic trial(input int offset);
    logic [1:0] response;
    logic [1:0] dummy;
    logic [31:0] node;
    logic [31:0] run_read;
    int started;
    string outcome;
    logic bad;

    wait_idle();
    align();
    axi_write(NODE_LOW, NODE_VALUE, dummy);
    axi_write(NODE_LOW + 16'd4, 32'h0000_0089, dummy);
    launched_at = -1;
    executed_at = -1;
    busy_cycles = 0;
    waiting_at = -1;
    busy_fell_at = -1;
    waited_in_bist = 1'b0;

    align();
    started = cycle;
    fork
      axi_write(CONTROL, 32'd1, response);
      begin
        repeat (offset) @(negedge clk_core);
        mbist_start = 1'b1;
        repeat (2) @(negedge clk_core);
        mbist_start = 1'b0;
      end
    join
    repeat (3000) @(negedge clk_core);
    axi_read(CONTROL, run_read);

    // Back to idle and read the node that BIST may have overwritten
    axi_write(CONTROL, 32'd0, dummy);
    wait_idle();
    axi_read(NODE_LOW, node);

    bad = 1'b0;
    if (launched_at >= 0 && launched_at < executed_at) begin
      outcome = "BIST first";
      refused++;
      bad = response != SLVERR || run_read != 0 || busy_cycles == 0 || waiting_at >= 0 || node != 0;
    end else if (launched_at >= 0 && launched_at == executed_at) begin
      outcome = "both taken";
      both_taken++;
      bad = response != OKAY || run_read != 1 || busy_cycles == 0 || waited_in_bist || waiting_at < 0 ||
            waiting_at < busy_fell_at || node != 0 || mbist_fail;
    end else begin
      outcome = "run first";
      ignored++;
      bad = launched_at >= 0 || response != OKAY || run_read != 1 || busy_cycles != 0 || waiting_at < 0 ||
            node != NODE_VALUE;
    end
    trials++;
    if (bad) failures++;
    $display("%s offset %0d: %s, write from %0d executes at %0d, BIST taken at %0d, busy %0d cycles, response %0d, run %0d, lanes wait at %0d, node %h",
             bad ? "FAIL" : "pass", offset, outcome, started, executed_at, launched_at, busy_cycles, response, run_read,
             waiting_at, node);
  endtask

  initial begin
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    repeat (20) @(negedge clk_core);
    for (int offset = 0; offset <= 12; offset++) trial(offset);
    if (failures == 0 && both_taken == 1 && refused > 0 && ignored > 0) begin
      $display("BENCH PASS bist_run: %0d trials, BIST first %0d, both taken %0d, run first %0d", trials, refused,
               both_taken, ignored);
    end else begin
      $display("BENCH FAIL bist_run: %0d of %0d trials, BIST first %0d, both taken %0d, run first %0d", failures,
               trials, refused, both_taken, ignored);
    end
    $finish;
  end

endmodule
