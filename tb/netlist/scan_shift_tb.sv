// Scan shift through every chain of the netlist at the 40 ns shift period
`timescale 1ns/1ps

// The block under test, tcf_top unless a file ahead of this one names another
`ifndef TB_DUT
`define TB_DUT tcf_top
`endif

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;
  localparam int MAX_LENGTH = 4096;
  localparam int COMPARE_SHIFTS = 256;

  logic clk = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  int length [CHAINS];
  logic pattern [CHAINS][MAX_LENGTH + COMPARE_SHIFTS];
  int longest = 0;
  int seed = 1;
  int errors = 0;

  // Both clocks run in phase at the shift period. The resets stay high, so
  // test_mode hands them to the pins and no flop is cleared while shifting.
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
    .cluster_ready  (1'b0),
    .tracklet_data  (),
    .tracklet_valid (),
    .tracklet_ready (1'b0),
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
    .clk_core       (clk),
    .clk_axi        (clk),
    .rst_core_n     (1'b1),
    .rst_axi_n      (1'b1),
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .mbist_start    (1'b0),
    .mbist_done     (),
    .mbist_fail     ()
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // Chain lengths and pattern
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("no +length%0d given", chain);
        $finish;
      end
      if (length[chain] < 2 || length[chain] > MAX_LENGTH) begin
        $error("chain %0d: length %0d out of range", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      for (int shift = 0; shift < MAX_LENGTH + COMPARE_SHIFTS; shift++) begin
        pattern[chain][shift] = 1'($urandom());
      end
    end
  end

  // Shift and compare
  // Bit s is driven after falling edge s and taken at the next rising edge.
  // A chain of n flops shows it at scan_out at falling edge s + n, and a
  // chain one flop longer or shorter fails about half of the compared bits.
  initial begin
    int mismatches [CHAINS];
    int from;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
    end

    for (int edge_count = 0; edge_count < longest + COMPARE_SHIFTS; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        from = edge_count - length[chain];
        if (from >= 0 && from < COMPARE_SHIFTS && scan_out[chain] !== pattern[chain][from]) begin
          mismatches[chain]++;
        end
        scan_in[chain] = pattern[chain][edge_count];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        $error("chain %0d: %0d of %0d bits wrong at scan_out after %0d shifts", chain, mismatches[chain],
               COMPARE_SHIFTS, length[chain]);
        errors++;
      end else begin
        $display("chain %0d: pattern out after exactly %0d shifts", chain, length[chain]);
      end
    end
    if (errors == 0) begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

endmodule
