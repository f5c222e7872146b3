// Memory BIST on the netlist with the kit's SRAM models
`timescale 1ns/1ps

// The block under test, tcf_top unless a file ahead of this one names another
`ifndef TB_DUT
`define TB_DUT tcf_top
`endif

module mbist_tb;

  localparam real CORE_PERIOD_NS = 7.142;
  localparam int RESET_CYCLES = 24;
  localparam int MBIST_LIMIT = 4000;
  localparam int SRAM_PORTS = 16;

  // Counters at the BIST pins of every SRAM. March C- over 256 words has five
  // elements that write each word and five that read it. The two-port
  // buffers write on port A and read on port B.
  bind RM_IHPSG13_1P_256x48_c2_bm_bist sram_access_counter #(
    .EXPECTED_WRITES (5 * 256),
    .EXPECTED_READS  (5 * 256)
  ) port_a_count (
    .clock         (A_BIST_CLK),
    .bist_enable   (A_BIST_EN),
    .memory_enable (A_BIST_MEN),
    .write_enable  (A_BIST_WEN),
    .read_enable   (A_BIST_REN)
  );

  bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_access_counter #(
    .EXPECTED_WRITES (5 * 256),
    .EXPECTED_READS  (0)
  ) port_a_count (
    .clock         (A_BIST_CLK),
    .bist_enable   (A_BIST_EN),
    .memory_enable (A_BIST_MEN),
    .write_enable  (A_BIST_WEN),
    .read_enable   (A_BIST_REN)
  );

  bind RM_IHPSG13_2P_256x32_c2_bm_bist sram_access_counter #(
    .EXPECTED_WRITES (0),
    .EXPECTED_READS  (5 * 256)
  ) port_b_count (
    .clock         (B_BIST_CLK),
    .bist_enable   (B_BIST_EN),
    .memory_enable (B_BIST_MEN),
    .write_enable  (B_BIST_WEN),
    .read_enable   (B_BIST_REN)
  );

  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_axi_n = 1'b0;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic mbist_fail;
  logic report = 1'b0;
  int   ports_reported = 0;
  int   port_errors = 0;

  initial begin
    forever begin
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(CORE_PERIOD_NS / 2.0);
      clk_core = 1'b0;
    end
  end

  `TB_DUT dut (
    .fe0_sample     ('0),
    .fe0_valid      (1'b0),
    .fe0_bin_start  (1'b0),
    .fe1_sample     ('0),
    .fe1_valid      (1'b0),
    .fe1_bin_start  (1'b0),
    .fe2_sample     ('0),
    .fe2_valid      (1'b0),
    .fe2_bin_start  (1'b0),
    .fe3_sample     ('0),
    .fe3_valid      (1'b0),
    .fe3_bin_start  (1'b0),
    .cluster_data   (),
    .cluster_valid  (),
    .cluster_ready  (1'b1),
    .tracklet_data  (),
    .tracklet_valid (),
    .tracklet_ready (1'b1),
    .axi_awaddr     ('0),
    .axi_awvalid    (1'b0),
    .axi_awready    (),
    .axi_wdata      ('0),
    .axi_wstrb      ('0),
    .axi_wvalid     (1'b0),
    .axi_wready     (),
    .axi_bresp      (),
    .axi_bvalid     (),
    .axi_bready     (1'b0),
    .axi_araddr     ('0),
    .axi_arvalid    (1'b0),
    .axi_arready    (),
    .axi_rdata      (),
    .axi_rresp      (),
    .axi_rvalid     (),
    .axi_rready     (1'b0),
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
    .mbist_fail     (mbist_fail)
  );

  initial begin
    int cycles = 0;
    int errors = 0;

    repeat (RESET_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_axi_n = 1'b1;
    repeat (32) @(posedge clk_core);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0) begin
      $error("after reset mbist_done = %b and mbist_fail = %b, both 0 expected", mbist_done, mbist_fail);
      errors++;
    end

    @(negedge clk_core);
    mbist_start = 1'b1;
    repeat (4) @(negedge clk_core);
    mbist_start = 1'b0;
    while (mbist_done !== 1'b1 && cycles < MBIST_LIMIT) begin
      @(posedge clk_core);
      cycles++;
    end
    @(negedge clk_core);

    if (mbist_done !== 1'b1) begin
      $error("mbist_done did not rise within %0d cycles of mbist_start", MBIST_LIMIT);
      errors++;
    end else if (mbist_fail !== 1'b0) begin
      $error("mbist_fail = %b with mbist_done, after %0d cycles", mbist_fail, cycles);
      errors++;
    end else begin
      $display("mbist_done after %0d cycles, mbist_fail = 0", cycles);
    end

    report = 1'b1;
    #1;
    if (ports_reported != SRAM_PORTS) begin
      $error("%0d SRAM ports reported their accesses, %0d expected", ports_reported, SRAM_PORTS);
      errors++;
    end
    errors += port_errors;
    if (errors == 0) begin
      $display("MBIST PASS: 12 SRAMs written and read");
    end else begin
      $display("MBIST FAIL");
    end
    $finish;
  end

endmodule
